// Quiet idle: both clocks and resets up, CTRL.EN set, then nothing moves
`timescale 1ns/1ps

`ifndef POWER_IDLE_DUT
`define POWER_IDLE_DUT raa_enc
`endif

module power_idle_tb #(
  parameter int LANES = 8
);

  localparam int IN_W = 16 * LANES;
  localparam int OUT_W = 64 * LANES;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_APB_STATUS = 12'h004;
  localparam logic [11:0] A_CONFIG = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_GROUPS_IN = 12'h014;
  localparam logic [11:0] A_GROUPS_OUT = 12'h018;
  localparam logic [11:0] A_DROPPED = 12'h01C;
  localparam logic [11:0] A_PROTO_ERRORS = 12'h024;

  localparam logic [31:0] CONFIG_VALUE = 32'h0100_4020 + 32'(LANES);
  // IDLE and EN_SYNC set, PROTO_ERR clear
  localparam logic [31:0] STATUS_ENABLED = 32'h0000_0005;
  localparam logic [15:0] IDLE_SLICE = 16'hA5C3;

  // clk cycles at least from the last setup access to the window, and in the window
  localparam int SETTLE_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 1000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             apb_psel = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_start = 1'b0;
  logic [IN_W-1:0]  in_data = {LANES{IDLE_SLICE}};
  logic             out_valid;
  logic             out_start;
  logic [OUT_W-1:0] out_data;
  logic             pclk = 1'b0;
  logic             presetn = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic             apb_pwrite = 1'b0;
  logic             apb_penable = 1'b0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata_o;
  logic             apb_pready_o;
  logic             apb_pslverr_o;
  logic             apb_pclk_o;
  logic             apb_presetn_o;
  logic [11:0]      apb_paddr_o;
  logic             apb_pwrite_o;
  logic             apb_penable_o;
  logic [31:0]      apb_pwdata_o;
  logic             scan_en_o;
  logic [15:0]      scan_out;

  `POWER_IDLE_DUT dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_psel      (apb_psel),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_data      (out_data),
    .apb_pclk_i    (pclk),
    .apb_pclk_o    (apb_pclk_o),
    .apb_presetn_i (presetn),
    .apb_presetn_o (apb_presetn_o),
    .apb_paddr_i   (apb_paddr),
    .apb_paddr_o   (apb_paddr_o),
    .apb_pwrite_i  (apb_pwrite),
    .apb_pwrite_o  (apb_pwrite_o),
    .apb_penable_i (apb_penable),
    .apb_penable_o (apb_penable_o),
    .apb_pwdata_i  (apb_pwdata),
    .apb_pwdata_o  (apb_pwdata_o),
    .apb_prdata_i  (32'h0),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_i  (1'b0),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_i (1'b0),
    .apb_pslverr_o (apb_pslverr_o),
    .scan_en_i     (1'b0),
    .scan_en_o     (scan_en_o),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  real clk_period;
  real pclk_period = 10.0;
  real window_from;
  real window_to;
  bit  failed = 1'b0;
  longint window_cycles = 0;

  task automatic fail(input string message);
    if (!failed) $display("POWER IDLE FAIL %s (at %0.3f ns)", message, $realtime);
    failed = 1'b1;
  endtask

  // clk at the level's period, pclk at 100 MHz with an offset
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(2.7);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    #(100_000.0);
    fail("watchdog: the run did not finish within 100 us");
    $fatal(1, "watchdog");
  end

  `include "apb_master.svh"

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, addr, '0, data, error, waits);
    if (error || data !== expected)
      fail($sformatf("%s: read 0x%08h%s at 0x%03h, expected 0x%08h", what, data, error ? " with PSLVERR" : "",
                     addr, expected));
  endtask

  // in the window the stream outputs stay low and the block answers no APB access
  always @(negedge clk) begin
    if ($realtime > window_from && $realtime < window_to) begin
      window_cycles++;
      if (out_valid !== 1'b0) fail("out_valid not low in the window");
      if (out_start !== 1'b0) fail("out_start not low in the window");
      if (apb_pready_o !== 1'b0 || apb_pslverr_o !== 1'b0 || apb_prdata_o !== 32'h0)
        fail("the block answers APB in the window");
    end
  end

  initial begin
    logic [31:0] data;
    logic [OUT_W-1:0] held;
    bit error;
    int waits;
    realtime settled;

    if (!$value$plusargs("window_from_ns=%f", window_from) || !$value$plusargs("window_to_ns=%f", window_to)) begin
      fail("no +window_from_ns and +window_to_ns given");
      $fatal(1, "no window");
    end

    // both resets for five pclk periods with both clocks running
    #(5.0 * pclk_period);
    rst_n = 1'b1;
    presetn = 1'b1;

    // software waits for CORE_RESET to clear before any core-side access
    do begin
      apb_transfer(1'b0, A_APB_STATUS, '0, data, error, waits);
      if (error) fail("APB_STATUS read ended with PSLVERR");
    end while (data !== 32'h0 && $realtime < 1000.0);
    if (data !== 32'h0) fail($sformatf("APB_STATUS reads 0x%08h, CORE_RESET never cleared", data));

    read_expect(A_CONFIG, CONFIG_VALUE, "CONFIG");
    apb_transfer(1'b1, A_CTRL, 32'h1, data, error, waits);
    if (error || waits != 0) fail($sformatf("CTRL write: PSLVERR %0b after %0d wait states", error, waits));
    read_expect(A_CTRL, 32'h1, "CTRL after the write");
    repeat (4) @(negedge pclk);
    read_expect(A_STATUS, STATUS_ENABLED, "STATUS with EN set");

    settled = $realtime;
    held = out_data;
    $display("setup done at %0.3f ns, window %0.3f to %0.3f ns", settled, window_from, window_to);
    if (settled + SETTLE_CYCLES * clk_period > window_from)
      fail($sformatf("the window starts %0.3f ns after the setup, less than %0d clk cycles", window_from - settled,
                     SETTLE_CYCLES));

    #(window_to - $realtime);
    @(negedge pclk);
    if (out_data !== held) fail("out_data changed while out_valid was low");
    $display("window: %0d clk cycles", window_cycles);
    if (window_cycles < WINDOW_CYCLES) fail($sformatf("the window holds %0d clk cycles only", window_cycles));

    // no group went in or out, none was dropped, and no error was raised
    read_expect(A_STATUS, STATUS_ENABLED, "STATUS after the window");
    read_expect(A_GROUPS_IN, 32'h0, "GROUPS_IN");
    read_expect(A_GROUPS_OUT, 32'h0, "GROUPS_OUT");
    read_expect(A_DROPPED, 32'h0, "DROPPED_BEATS");
    read_expect(A_PROTO_ERRORS, 32'h0, "PROTO_ERRORS");

    if (failed) $fatal(1, "quiet idle bench failed");
    $display("POWER IDLE PASS");
    $finish;
  end

endmodule
