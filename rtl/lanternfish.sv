module lanternfish (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       lane0_clk,
  input  logic [7:0] lane0_data,
  input  logic       lane1_clk,
  input  logic [7:0] lane1_data,
  input  logic       lane2_clk,
  input  logic [7:0] lane2_data,
  input  logic       lane3_clk,
  input  logic [7:0] lane3_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       status_lock,
  output logic       status_alert
);

  logic            core_clk;
  logic            core_rst_n;
  logic            core_test_mode;
  logic            core_scan_en;
  logic [3:0]      core_lane_clk;
  logic [3:0][7:0] core_lane_data;
  logic            core_spi_sclk;
  logic            core_spi_cs_n;
  logic            core_spi_mosi;
  logic            core_spi_miso;
  logic            core_out_clk;
  logic [7:0]      core_out_data;
  logic            core_out_valid;
  logic            core_status_lock;
  logic            core_status_alert;

  // clock, reset and test
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // lane 0
  sg13g2_IOPadIn u_pad_lane0_clk (.pad(lane0_clk), .p2c(core_lane_clk[0]));
  sg13g2_IOPadIn u_pad_lane0_data_0 (.pad(lane0_data[0]), .p2c(core_lane_data[0][0]));
  sg13g2_IOPadIn u_pad_lane0_data_1 (.pad(lane0_data[1]), .p2c(core_lane_data[0][1]));
  sg13g2_IOPadIn u_pad_lane0_data_2 (.pad(lane0_data[2]), .p2c(core_lane_data[0][2]));
  sg13g2_IOPadIn u_pad_lane0_data_3 (.pad(lane0_data[3]), .p2c(core_lane_data[0][3]));
  sg13g2_IOPadIn u_pad_lane0_data_4 (.pad(lane0_data[4]), .p2c(core_lane_data[0][4]));
  sg13g2_IOPadIn u_pad_lane0_data_5 (.pad(lane0_data[5]), .p2c(core_lane_data[0][5]));
  sg13g2_IOPadIn u_pad_lane0_data_6 (.pad(lane0_data[6]), .p2c(core_lane_data[0][6]));
  sg13g2_IOPadIn u_pad_lane0_data_7 (.pad(lane0_data[7]), .p2c(core_lane_data[0][7]));

  // lane 1
  sg13g2_IOPadIn u_pad_lane1_clk (.pad(lane1_clk), .p2c(core_lane_clk[1]));
  sg13g2_IOPadIn u_pad_lane1_data_0 (.pad(lane1_data[0]), .p2c(core_lane_data[1][0]));
  sg13g2_IOPadIn u_pad_lane1_data_1 (.pad(lane1_data[1]), .p2c(core_lane_data[1][1]));
  sg13g2_IOPadIn u_pad_lane1_data_2 (.pad(lane1_data[2]), .p2c(core_lane_data[1][2]));
  sg13g2_IOPadIn u_pad_lane1_data_3 (.pad(lane1_data[3]), .p2c(core_lane_data[1][3]));
  sg13g2_IOPadIn u_pad_lane1_data_4 (.pad(lane1_data[4]), .p2c(core_lane_data[1][4]));
  sg13g2_IOPadIn u_pad_lane1_data_5 (.pad(lane1_data[5]), .p2c(core_lane_data[1][5]));
  sg13g2_IOPadIn u_pad_lane1_data_6 (.pad(lane1_data[6]), .p2c(core_lane_data[1][6]));
  sg13g2_IOPadIn u_pad_lane1_data_7 (.pad(lane1_data[7]), .p2c(core_lane_data[1][7]));

  // lane 2
  sg13g2_IOPadIn u_pad_lane2_clk (.pad(lane2_clk), .p2c(core_lane_clk[2]));
  sg13g2_IOPadIn u_pad_lane2_data_0 (.pad(lane2_data[0]), .p2c(core_lane_data[2][0]));
  sg13g2_IOPadIn u_pad_lane2_data_1 (.pad(lane2_data[1]), .p2c(core_lane_data[2][1]));
  sg13g2_IOPadIn u_pad_lane2_data_2 (.pad(lane2_data[2]), .p2c(core_lane_data[2][2]));
  sg13g2_IOPadIn u_pad_lane2_data_3 (.pad(lane2_data[3]), .p2c(core_lane_data[2][3]));
  sg13g2_IOPadIn u_pad_lane2_data_4 (.pad(lane2_data[4]), .p2c(core_lane_data[2][4]));
  sg13g2_IOPadIn u_pad_lane2_data_5 (.pad(lane2_data[5]), .p2c(core_lane_data[2][5]));
  sg13g2_IOPadIn u_pad_lane2_data_6 (.pad(lane2_data[6]), .p2c(core_lane_data[2][6]));
  sg13g2_IOPadIn u_pad_lane2_data_7 (.pad(lane2_data[7]), .p2c(core_lane_data[2][7]));

  // lane 3
  sg13g2_IOPadIn u_pad_lane3_clk (.pad(lane3_clk), .p2c(core_lane_clk[3]));
  sg13g2_IOPadIn u_pad_lane3_data_0 (.pad(lane3_data[0]), .p2c(core_lane_data[3][0]));
  sg13g2_IOPadIn u_pad_lane3_data_1 (.pad(lane3_data[1]), .p2c(core_lane_data[3][1]));
  sg13g2_IOPadIn u_pad_lane3_data_2 (.pad(lane3_data[2]), .p2c(core_lane_data[3][2]));
  sg13g2_IOPadIn u_pad_lane3_data_3 (.pad(lane3_data[3]), .p2c(core_lane_data[3][3]));
  sg13g2_IOPadIn u_pad_lane3_data_4 (.pad(lane3_data[4]), .p2c(core_lane_data[3][4]));
  sg13g2_IOPadIn u_pad_lane3_data_5 (.pad(lane3_data[5]), .p2c(core_lane_data[3][5]));
  sg13g2_IOPadIn u_pad_lane3_data_6 (.pad(lane3_data[6]), .p2c(core_lane_data[3][6]));
  sg13g2_IOPadIn u_pad_lane3_data_7 (.pad(lane3_data[7]), .p2c(core_lane_data[3][7]));

  // spi
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));

  // symbol output
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(core_out_clk));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(core_out_data[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(core_out_data[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(core_out_data[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(core_out_data[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(core_out_data[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(core_out_data[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(core_out_data[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(core_out_data[7]));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(core_out_valid));

  // status
  sg13g2_IOPadOut16mA u_pad_status_lock (.pad(status_lock), .c2p(core_status_lock));
  sg13g2_IOPadOut16mA u_pad_status_alert (.pad(status_alert), .c2p(core_status_alert));

  // supplies
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  lf_core u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .lane_clk     (core_lane_clk),
    .lane_data    (core_lane_data),
    .spi_sclk     (core_spi_sclk),
    .spi_cs_n     (core_spi_cs_n),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .out_clk      (core_out_clk),
    .out_data     (core_out_data),
    .out_valid    (core_out_valid),
    .status_lock  (core_status_lock),
    .status_alert (core_status_alert)
  );

endmodule
