// Tri-state output pad of the kit's 3.3 V ring, 16 mA drive.
module pad_tristate (
  input  logic from_core,
  input  logic output_enable,
  output wire  pad
);

  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (from_core),
    .c2p_en (output_enable)
  );

endmodule
