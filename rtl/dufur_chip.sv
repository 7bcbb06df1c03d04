// ============================================================================
// dufur_chip.sv
// Pad ring around the phase meter core
// ============================================================================

module dufur_chip (
  input  wire         adc_clk,
  input  wire  [13:0] adc_data,
  input  wire         host_clk,
  input  wire  [3:0]  host_data,
  input  wire         host_valid,
  output wire  [15:0] out_data,
  output wire         out_valid,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en
);

  logic        adc_clk_core;
  logic [13:0] adc_data_core;
  logic        host_clk_core;
  logic [3:0]  host_data_core;
  logic        host_valid_core;
  logic [15:0] out_data_core;
  logic        out_valid_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;

  // Every pad is kept, so that the ring keeps its 63 places whatever the core
  // uses. Pad supplies are not connected here: the kit's timing views carry
  // them as supply pins, and the ring joins them by abutment.

  // ==========================================================================
  // West: ADC
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadIn pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_0 (
    .pad (adc_data[0]),
    .p2c (adc_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_1 (
    .pad (adc_data[1]),
    .p2c (adc_data_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_2 (
    .pad (adc_data[2]),
    .p2c (adc_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_3 (
    .pad (adc_data[3]),
    .p2c (adc_data_core[3])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_4 (
    .pad (adc_data[4]),
    .p2c (adc_data_core[4])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_5 (
    .pad (adc_data[5]),
    .p2c (adc_data_core[5])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_6 (
    .pad (adc_data[6]),
    .p2c (adc_data_core[6])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_7 (
    .pad (adc_data[7]),
    .p2c (adc_data_core[7])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_8 (
    .pad (adc_data[8]),
    .p2c (adc_data_core[8])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_9 (
    .pad (adc_data[9]),
    .p2c (adc_data_core[9])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_10 (
    .pad (adc_data[10]),
    .p2c (adc_data_core[10])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_11 (
    .pad (adc_data[11]),
    .p2c (adc_data_core[11])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_12 (
    .pad (adc_data[12]),
    .p2c (adc_data_core[12])
  );

  (* keep *)
  sg13g2_IOPadIn pad_adc_data_13 (
    .pad (adc_data[13]),
    .p2c (adc_data_core[13])
  );

  (* keep *)
  sg13g2_IOPadVdd pad_west_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss pad_west_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_west_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_west_iovss0 ();


  // ==========================================================================
  // North: host input
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadIn pad_host_clk (
    .pad (host_clk),
    .p2c (host_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIn pad_host_data_0 (
    .pad (host_data[0]),
    .p2c (host_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_host_data_1 (
    .pad (host_data[1]),
    .p2c (host_data_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_host_data_2 (
    .pad (host_data[2]),
    .p2c (host_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_host_data_3 (
    .pad (host_data[3]),
    .p2c (host_data_core[3])
  );

  (* keep *)
  sg13g2_IOPadIn pad_host_valid (
    .pad (host_valid),
    .p2c (host_valid_core)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_north_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_north_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss pad_north_vss0 ();

  (* keep *)
  sg13g2_IOPadVss pad_north_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_north_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_north_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_north_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_north_iovss1 ();


  // ==========================================================================
  // East: output link
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (out_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (out_data_core[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (out_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (out_data_core[3])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (out_data_core[4])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (out_data_core[5])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (out_data_core[6])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (out_data_core[7])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_8 (
    .pad (out_data[8]),
    .c2p (out_data_core[8])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_9 (
    .pad (out_data[9]),
    .c2p (out_data_core[9])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_10 (
    .pad (out_data[10]),
    .c2p (out_data_core[10])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_11 (
    .pad (out_data[11]),
    .c2p (out_data_core[11])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_12 (
    .pad (out_data[12]),
    .c2p (out_data_core[12])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_13 (
    .pad (out_data[13]),
    .c2p (out_data_core[13])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_14 (
    .pad (out_data[14]),
    .c2p (out_data_core[14])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_data_15 (
    .pad (out_data[15]),
    .c2p (out_data_core[15])
  );

  (* keep *)
  sg13g2_IOPadOut30mA pad_out_valid (
    .pad (out_valid),
    .c2p (out_valid_core)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_east_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss pad_east_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_east_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_east_iovss0 ();


  // ==========================================================================
  // South: core clock, reset and test
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadIn pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIn pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadIn pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *)
  sg13g2_IOPadIn pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_south_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss pad_south_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_south_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_south_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_south_iovss1 ();


  // ==========================================================================
  // Core
  // ==========================================================================

  dufur_core u_core (
    .core_clk   (core_clk_core),
    .adc_clk    (adc_clk_core),
    .host_clk   (host_clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .adc_data   (adc_data_core),
    .host_data  (host_data_core),
    .host_valid (host_valid_core),
    .out_data   (out_data_core),
    .out_valid  (out_valid_core)
  );

endmodule
