// Olifants-RBF chip top: the pad ring around the core.
module olifants (
  input  wire        adc_clk,
  input  wire        adc_frame,
  input  wire [23:0] adc_data,
  output wire        out_frame,
  output wire        out_clk,
  output wire [7:0]  out_data,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        clk_core,
  output wire        spi_miso,
  input  wire        trig,
  input  wire        rst_n,
  output wire        irq
);

  // CORE SIDE OF THE PADS
  logic        adc_clk_p2c;
  logic        adc_frame_p2c;
  logic [23:0] adc_data_p2c;
  logic        out_frame_c2p;
  logic        out_clk_c2p;
  logic [7:0]  out_data_c2p;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic        spi_sclk_p2c;
  logic        spi_cs_n_p2c;
  logic        spi_mosi_p2c;
  logic        clk_core_p2c;
  logic        spi_miso_c2p;
  logic        spi_miso_c2p_en;
  logic        trig_p2c;
  logic        rst_n_p2c;
  logic        irq_c2p;

  // Pad names give the edge and the position along it (west to east, or south to north), so
  // that the floorplan can place the ring by query. Supply pins of every pad are left open here
  // because the ring abutment joins them in the layout.

  // SOUTH EDGE
  pad_input u_pad_s00_adc_clk (.pad (adc_clk), .to_core (adc_clk_p2c));
  pad_input u_pad_s01_adc_frame (.pad (adc_frame), .to_core (adc_frame_p2c));
  pad_input u_pad_s02_adc_data0 (.pad (adc_data[0]), .to_core (adc_data_p2c[0]));
  pad_input u_pad_s03_adc_data1 (.pad (adc_data[1]), .to_core (adc_data_p2c[1]));
  pad_input u_pad_s04_adc_data2 (.pad (adc_data[2]), .to_core (adc_data_p2c[2]));
  pad_input u_pad_s05_adc_data3 (.pad (adc_data[3]), .to_core (adc_data_p2c[3]));
  pad_input u_pad_s06_adc_data4 (.pad (adc_data[4]), .to_core (adc_data_p2c[4]));
  pad_input u_pad_s07_adc_data5 (.pad (adc_data[5]), .to_core (adc_data_p2c[5]));
  pad_input u_pad_s08_adc_data6 (.pad (adc_data[6]), .to_core (adc_data_p2c[6]));
  pad_input u_pad_s09_adc_data7 (.pad (adc_data[7]), .to_core (adc_data_p2c[7]));
  pad_input u_pad_s10_adc_data8 (.pad (adc_data[8]), .to_core (adc_data_p2c[8]));
  pad_input u_pad_s11_adc_data9 (.pad (adc_data[9]), .to_core (adc_data_p2c[9]));
  pad_input u_pad_s12_adc_data10 (.pad (adc_data[10]), .to_core (adc_data_p2c[10]));
  pad_input u_pad_s13_adc_data11 (.pad (adc_data[11]), .to_core (adc_data_p2c[11]));
  pad_input u_pad_s14_adc_data12 (.pad (adc_data[12]), .to_core (adc_data_p2c[12]));
  pad_input u_pad_s15_adc_data13 (.pad (adc_data[13]), .to_core (adc_data_p2c[13]));
  pad_input u_pad_s16_adc_data14 (.pad (adc_data[14]), .to_core (adc_data_p2c[14]));
  pad_input u_pad_s17_adc_data15 (.pad (adc_data[15]), .to_core (adc_data_p2c[15]));
  pad_input u_pad_s18_adc_data16 (.pad (adc_data[16]), .to_core (adc_data_p2c[16]));
  pad_input u_pad_s19_adc_data17 (.pad (adc_data[17]), .to_core (adc_data_p2c[17]));
  pad_input u_pad_s20_adc_data18 (.pad (adc_data[18]), .to_core (adc_data_p2c[18]));
  pad_input u_pad_s21_adc_data19 (.pad (adc_data[19]), .to_core (adc_data_p2c[19]));
  pad_input u_pad_s22_adc_data20 (.pad (adc_data[20]), .to_core (adc_data_p2c[20]));
  pad_input u_pad_s23_adc_data21 (.pad (adc_data[21]), .to_core (adc_data_p2c[21]));
  pad_input u_pad_s24_adc_data22 (.pad (adc_data[22]), .to_core (adc_data_p2c[22]));
  pad_input u_pad_s25_adc_data23 (.pad (adc_data[23]), .to_core (adc_data_p2c[23]));
  pad_output #(.DRIVE_MA (30)) u_pad_s26_out_frame (.from_core (out_frame_c2p), .pad (out_frame));
  pad_output #(.DRIVE_MA (30)) u_pad_s27_out_clk (.from_core (out_clk_c2p), .pad (out_clk));
  pad_output #(.DRIVE_MA (30)) u_pad_s28_out_data0 (.from_core (out_data_c2p[0]), .pad (out_data[0]));
  pad_output #(.DRIVE_MA (30)) u_pad_s29_out_data1 (.from_core (out_data_c2p[1]), .pad (out_data[1]));
  pad_output #(.DRIVE_MA (30)) u_pad_s30_out_data2 (.from_core (out_data_c2p[2]), .pad (out_data[2]));
  pad_output #(.DRIVE_MA (30)) u_pad_s31_out_data3 (.from_core (out_data_c2p[3]), .pad (out_data[3]));
  pad_output #(.DRIVE_MA (30)) u_pad_s32_out_data4 (.from_core (out_data_c2p[4]), .pad (out_data[4]));
  pad_output #(.DRIVE_MA (30)) u_pad_s33_out_data5 (.from_core (out_data_c2p[5]), .pad (out_data[5]));
  pad_output #(.DRIVE_MA (30)) u_pad_s34_out_data6 (.from_core (out_data_c2p[6]), .pad (out_data[6]));
  pad_output #(.DRIVE_MA (30)) u_pad_s35_out_data7 (.from_core (out_data_c2p[7]), .pad (out_data[7]));

  // WEST EDGE
  (* keep *) sg13g2_IOPadIOVss u_pad_w00_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w01_iovdd ();
  (* keep *) sg13g2_IOPadVss u_pad_w02_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_w03_vdd ();
  pad_input u_pad_w04_test_mode (.pad (test_mode), .to_core (test_mode_p2c));
  pad_input u_pad_w05_scan_en (.pad (scan_en), .to_core (scan_en_p2c));
  (* keep *) sg13g2_IOPadVss u_pad_w06_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_w07_vdd ();

  // NORTH EDGE
  (* keep *) sg13g2_IOPadIOVdd u_pad_n00_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n01_iovss ();
  pad_input u_pad_n02_spi_sclk (.pad (spi_sclk), .to_core (spi_sclk_p2c));
  pad_input u_pad_n03_spi_cs_n (.pad (spi_cs_n), .to_core (spi_cs_n_p2c));
  pad_input u_pad_n04_spi_mosi (.pad (spi_mosi), .to_core (spi_mosi_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_n05_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_n06_vss ();
  pad_input u_pad_n07_clk_core (.pad (clk_core), .to_core (clk_core_p2c));
  (* keep *) sg13g2_IOPadVss u_pad_n08_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_n09_vdd ();
  pad_tristate u_pad_n10_spi_miso (.from_core (spi_miso_c2p), .output_enable (spi_miso_c2p_en), .pad (spi_miso));
  pad_input u_pad_n11_trig (.pad (trig), .to_core (trig_p2c));
  pad_input u_pad_n12_rst_n (.pad (rst_n), .to_core (rst_n_p2c));
  pad_output #(.DRIVE_MA (16)) u_pad_n13_irq (.from_core (irq_c2p), .pad (irq));

  // EAST EDGE
  (* keep *) sg13g2_IOPadIOVss u_pad_e00_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e01_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e02_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e03_iovdd ();
  (* keep *) sg13g2_IOPadVss u_pad_e04_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_e05_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_e06_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_e07_vdd ();

  // CORE
  olifants_core u_core (
    .adc_clk         (adc_clk_p2c),
    .adc_frame       (adc_frame_p2c),
    .adc_data        (adc_data_p2c),
    .out_frame       (out_frame_c2p),
    .out_clk         (out_clk_c2p),
    .out_data        (out_data_c2p),
    .test_mode       (test_mode_p2c),
    .scan_en         (scan_en_p2c),
    .spi_sclk        (spi_sclk_p2c),
    .spi_cs_n        (spi_cs_n_p2c),
    .spi_mosi        (spi_mosi_p2c),
    .clk_core        (clk_core_p2c),
    .spi_miso        (spi_miso_c2p),
    .spi_miso_enable (spi_miso_c2p_en),
    .trig            (trig_p2c),
    .rst_n           (rst_n_p2c),
    .irq             (irq_c2p)
  );

endmodule
