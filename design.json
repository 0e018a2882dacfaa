{
  "top": "olifants",
  "files": [
    "rtl/olifants_pkg.sv",
    "rtl/interp_coefficients_pkg.sv",
    "rtl/adc_frame_rx.sv",
    "rtl/adc_rx.sv",
    "rtl/adder_tree.sv",
    "rtl/apodize.sv",
    "rtl/chan_slice.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/firing_ctrl.sv",
    "rtl/focal_law.sv",
    "rtl/interp.sv",
    "rtl/law_mem.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/olifants.sv",
    "rtl/olifants_core.sv",
    "rtl/out_link.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_tristate.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "olifants_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/adc_link_driver.sv",
      "tb/link_monitor.sv",
      "tb/olifants_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=ranges +seed=3",
      "+test=collide +seed=4",
      "+test=phases +seed=5",
      "+test=offset +seed=6",
      "+test=resets +seed=7",
      "+test=mbist +seed=8",
      "+test=testmode +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/olifants_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sum",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
