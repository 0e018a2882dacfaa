`timescale 1ns/1ps

// GATED CLOCK COUNTER
module gate_probe (
  input wire GCLK
);

  string name = "";

  initial begin
    name = $sformatf("%m");
    olifants_tb.gate_edges[name] = 0;
  end

  always @(posedge GCLK) begin
    if (name != "") olifants_tb.gate_edges[name]++;
  end

endmodule

// STUCK READ BITS
// Even memory numbers get a bit stuck at 0 and odd ones a bit stuck at 1, so that both read
// polarities of the March are used.
module buffer_fault;

  int   number = -1;
  logic stuck;

  initial begin
    number = olifants_tb.memory_number($sformatf("%m"));
    stuck = number[0];
    olifants_tb.fault_probes++;
    forever begin
      if (olifants_tb.fault_memory == number) force RM_IHPSG13_2P_512x16_c2_bm_bist.B_DOUT[3] = stuck;
      else release RM_IHPSG13_2P_512x16_c2_bm_bist.B_DOUT[3];
      @(olifants_tb.fault_memory);
    end
  end

endmodule

module law_fault;

  int   number = -1;
  logic stuck;

  initial begin
    number = olifants_tb.memory_number($sformatf("%m"));
    stuck = number[0];
    olifants_tb.fault_probes++;
    forever begin
      if (olifants_tb.fault_memory == number) force RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[37] = stuck;
      else release RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[37];
      @(olifants_tb.fault_memory);
    end
  end

endmodule

// Kit cells and macros keep their instance names through synthesis and layout, so these binds
// find the same 23 clock gates and ten memories in the RTL and in both netlists run with the
// kit's cell models. A netlist whose cells are replaced by their Liberty functions, as the
// sign-off netlist runs do, leaves no clock gate to bind, and the gates test stops at its
// probe count there. The macros stay whole, so the fault runs work on it.
bind sg13g2_slgcp_1 gate_probe u_gate_probe (.GCLK(GCLK));
bind RM_IHPSG13_2P_512x16_c2_bm_bist buffer_fault u_fault ();
bind RM_IHPSG13_1P_1024x64_c2_bm_bist law_fault u_fault ();
