// Four-lane derivative of the row encoder: raa_enc at LANES = 4 with every port passed through.
module raa_enc_lanes4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [255:0] out_data,
  input  logic        apb_pclk_i,
  output logic        apb_pclk_o,
  input  logic        apb_presetn_i,
  output logic        apb_presetn_o,
  input  logic [11:0] apb_paddr_i,
  output logic [11:0] apb_paddr_o,
  input  logic        apb_pwrite_i,
  output logic        apb_pwrite_o,
  input  logic        apb_penable_i,
  output logic        apb_penable_o,
  input  logic [31:0] apb_pwdata_i,
  output logic [31:0] apb_pwdata_o,
  input  logic [31:0] apb_prdata_i,
  output logic [31:0] apb_prdata_o,
  input  logic        apb_pready_i,
  output logic        apb_pready_o,
  input  logic        apb_pslverr_i,
  output logic        apb_pslverr_o,
  input  logic        scan_en_i,
  output logic        scan_en_o,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  raa_enc #(
    .LANES(4)
  ) u_raa_enc (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_psel      (apb_psel),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_data      (out_data),
    .apb_pclk_i    (apb_pclk_i),
    .apb_pclk_o    (apb_pclk_o),
    .apb_presetn_i (apb_presetn_i),
    .apb_presetn_o (apb_presetn_o),
    .apb_paddr_i   (apb_paddr_i),
    .apb_paddr_o   (apb_paddr_o),
    .apb_pwrite_i  (apb_pwrite_i),
    .apb_pwrite_o  (apb_pwrite_o),
    .apb_penable_i (apb_penable_i),
    .apb_penable_o (apb_penable_o),
    .apb_pwdata_i  (apb_pwdata_i),
    .apb_pwdata_o  (apb_pwdata_o),
    .apb_prdata_i  (apb_prdata_i),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_i  (apb_pready_i),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_i (apb_pslverr_i),
    .apb_pslverr_o (apb_pslverr_o),
    .scan_en_i     (scan_en_i),
    .scan_en_o     (scan_en_o),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
