r20: timing exceptions re-read, rst_n timed in mode shift
=========================================================

The sign-off of the frozen views counted 8,889 excepted endpoints of 31,182.
The timer's audit of each exception at slow showed where they came from:

::

    covers  set_max_delay   constraints/shift.sdc:48  4289
    covers  set_false_path  constraints/shift.sdc:49  4289
    covers  set_max_delay   constraints/shift.sdc:45    12
    covers  set_false_path  constraints/shift.sdc:46    12
    covers  set_max_delay   constraints/shift.sdc:38     1
    recovery/shift/slow_1p08V_125C  2.1086 ns, rst_n to u_core.u_law_east.u_sram.read_data[28]$_DFF_PN0_/RESET_B

Lines 48 and 49 are the 10 ns bound on ``rst_n`` and its cut hold check. In
test mode ``rst_n`` passes the reset synchronizers and reaches all 4,247 flops,
so these two lines alone held 8,578 of the endpoints. The bound counted from
the pin with no clock latency, and removal was not checked at all. Yet the pin
is driven by the tester like any other input, and its release decides
what the flops capture. The other two shift exceptions (the 5 ns SPI and
``trig`` bound with its hold cut, and the 12 ns bound on ``spi_miso``) leaned on
the SPI half period and the SPI master. Neither exists in test mode, because a
20 MHz scan clock can't sample a 12.5 MHz SPI.

The interface gives no tester timing. We derived a window from the 50 ns
shift period in the plan (section Port timing, Scan shift). It is the one the
SDC already used for the scan pins: inputs 5 to 15 ns after the rising edge
and outputs strobed 10 ns before the next one. Mode shift now gives ``rst_n``,
the SPI inputs and ``trig`` that input window and puts ``spi_miso`` with the
tester outputs. Mode shift keeps no path exception, only the case analysis
on ``test_mode``. Recovery then binds at the falling-edge ADC flops, which
leave the pad and the reset tree 7.5 ns plus their clock latency:

::

    recovery/shift/slow_1p08V_125C  3.8424 ns, rst_n to u_core.g_adc[7].u_adc_rx.data_fall[2]$_DFF_NN0_/RESET_B
    removal/shift/slow_1p08V_125C   3.8314 ns, rst_n to u_core.u_sample_fifo.u_write_reset.second_stage$_DFF_PN0_/RESET_B

In mode func every exception still holds and none could be narrower in a
way that counts. The SPI, ``trig`` and ``rst_n`` bounds end at their
synchronizers. The crossings check proves that structure
(synchroniser/spi_sclk, 4 crossings, and reset/rst_n, 12). The other endpoints
they count are the pins' bond pads, antenna diodes and the dead inputs of the
bypass muxes. The two ADC and core
bounds cover the FIFO words, the Gray pointers and the reset and ready
synchronizers. They also cover eight scan paths from the ADC side into the
core tree, which the old comment did not mention. These are dead in func,
since ``test_mode`` holds all 4,247 scan enables at 0 there, and mode shift
times them on one clock. The comment now says so. Gray coding and word
stability are left to the bench, as before.

Nine endpoints fewer are timed in all. The bounds in mode shift had made the
bond pads of the five pins and the antenna diodes of four of them into
endpoints, and a clocked input does not.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - exceptions (func / shift)
     - 10 / 6
     - 10 / 1
   * - excepted endpoints (func / shift)
     - 286 / 8,603
     - 286 / 0
   * - timed endpoints
     - 31,182
     - 31,173
   * - func setup, slow / typical / fast (ns)
     - +1.108 / +0.534 / +0.251
     - unchanged
   * - func hold, slow / typical / fast (ns)
     - +0.150 / +0.084 / +0.018
     - unchanged
   * - func recovery / removal at slow (ns)
     - +3.350 / +0.555
     - unchanged
   * - func recovery / removal at fast (ns)
     - +7.146 / +0.170
     - unchanged
   * - shift register setup, slow / typical / fast (ns)
     - +2.832 / +3.869 / +4.265
     - +3.515 / +5.086 / +5.948
   * - shift output setup, slow / typical / fast (ns)
     - +2.106 / +5.922 / +7.908
     - unchanged
   * - shift hold, slow / typical / fast (ns)
     - +0.227 / +0.084 / +0.018
     - unchanged
   * - shift output hold, slow / typical / fast (ns)
     - +6.852 / +3.990 / +2.617
     - +4.995 / +2.975 / +1.999
   * - shift recovery, slow / typical / fast (ns)
     - +2.109 / +5.121 / +6.833 (10 ns bound)
     - +3.842 / +5.193 / +5.920
   * - shift removal, slow / typical / fast (ns)
     - not checked
     - +3.831 / +4.236 / +4.492

The figures come from sign-off runs of slack, sdc, constrained, exceptions,
crossings, clocks and electrical on the frozen routed views, with nothing
rebuilt. With the committed configuration the sdc check fails on the new
ports. It wants a ``[[timing.port]]`` budget for every clocked pin, and the
shift entries name only the scan pins and ``irq``. Adding ``rst_n``,
``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` and ``trig`` to the shift input entry,
and ``spi_miso`` to the ``irq`` entry, made all seven checks pass. The shift
entry for ``rst_n`` in the crossing list still gives the old reason, that the
tester holds the pin steady. The crossings check lists that entry without
verifying it. The record check will differ from the recorded figures until
they are recorded again.

The flow repairs with both SDCs. The new shift checks all have more than
1.9 ns of slack on this layout, so we expect no new repair buffers. The reset
tree is now held to the falling-edge flops' budget instead of a flat 10 ns.
A new layout whose reset tree grows by more than about 3.8 ns at slow would fail
recovery there. No layout was built on the new constraints.
