// Fixed delay in the forwarded clock path, built from the kit's delay cells.
module delay_line #(
  parameter int STAGES = 2                     // about 0.55 ns each at the slow corner
) (
  input  logic signal_in,
  output logic signal_out
);

  logic [STAGES:0] tap;

  assign tap[0] = signal_in;

  // The cells are kept by name so that synthesis and repair never size or remove them
  generate
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
      (* keep *) sg13g2_dlygate4sd3_1 u_cell (
        .A (tap[i]),
        .X (tap[i + 1])
      );
    end
  endgenerate

  assign signal_out = tap[STAGES];

endmodule
