// Output pad of the kit's 3.3 V ring, 16 mA or 30 mA drive.
module pad_output #(
  parameter int DRIVE_MA = 16                  // 16 or 30
) (
  input  logic from_core,
  output wire  pad
);

  generate
    if (DRIVE_MA == 30) begin : g_driver
      sg13g2_IOPadOut30mA u_cell (
        .pad (pad),
        .c2p (from_core)
      );
    end else begin : g_driver
      sg13g2_IOPadOut16mA u_cell (
        .pad (pad),
        .c2p (from_core)
      );
    end
  endgenerate

endmodule
