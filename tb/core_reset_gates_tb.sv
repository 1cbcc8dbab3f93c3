// Core resets at every phase of word assembly and in both stages, for the clock gate check
`timescale 1ns/1ps

module core_reset_gates_tb #(
  parameter int LANES = 8
);

  localparam int IN_W = 16 * LANES;
  localparam int OUT_W = 64 * LANES;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_APB_STATUS = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_INDEX = 12'h400;

  // IDLE and EN_SYNC set, PROTO_ERR clear
  localparam logic [31:0] STATUS_ENABLED = 32'h0000_0005;

  localparam int LATENCY = 522;
  // The interface asks for 40 ns. We hold 60 cycles of the 1 ns clk.
  localparam int RESET_CYCLES = 60;
  localparam int GAP_CYCLES = 40;
  localparam int FIRST_RESET_BEAT = 16;
  localparam int STAGE1_RESET = 300;
  localparam int STAGE2_RESET = 600;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             apb_psel = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_start = 1'b0;
  logic [IN_W-1:0]  in_data = '0;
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

  raa_enc #(.LANES(LANES)) dut (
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

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) $display("GATES FAIL %s (at %0.3f ns)", message, $realtime);
    failed = 1'b1;
  endtask

  // clk at 1 ns, pclk at 10 ns with an offset so that no edges meet
  initial begin
    fork
      forever #0.5 clk = ~clk;
      begin
        #2.7;
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

  initial begin
    #200_000.0;
    fail("watchdog: the run did not finish within 200 us");
    $fatal(1, "watchdog");
  end

  `include "apb_master.svh"

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b1, addr, value, data, error, waits);
    if (error) fail($sformatf("write of 0x%03h ended with PSLVERR", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, addr, '0, data, error, waits);
    if (error || data !== expected)
      fail($sformatf("%s: read 0x%08h%s, expected 0x%08h", what, data, error ? " with PSLVERR" : "", expected));
  endtask

  // One group, with rst_n low from cycle reset_at for RESET_CYCLES. Cycle 0 carries beat 0.
  // Words may go on for up to four cycles from the fall, until the core reset takes hold.
  task automatic group_with_reset(input int reset_at, input bit outputs, input string what);
    int last = (reset_at + RESET_CYCLES > 255 ? reset_at + RESET_CYCLES : 255) + GAP_CYCLES;
    for (int c = 0; c <= last; c++) begin
      @(negedge clk);
      in_valid = c < 256;
      in_start = c == 0;
      in_data = c < 256 ? {LANES{16'(c * 16'h0101 + 16'h1357)}} : '0;
      if (c == reset_at) rst_n = 1'b0;
      if (c == reset_at + RESET_CYCLES) rst_n = 1'b1;

      if (c < reset_at || c >= reset_at + 4) begin
        if (out_valid !== (outputs && c >= LATENCY && c < reset_at))
          fail($sformatf("%s: out_valid %b in cycle %0d", what, out_valid, c));
        if (out_start !== (outputs && c == LATENCY))
          fail($sformatf("%s: out_start %b in cycle %0d", what, out_start, c));
      end
    end
  endtask

  // out_data holds the last word while out_valid is low, across every core reset
  logic [OUT_W-1:0] last_word;
  bit               word_seen = 1'b0;

  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      last_word <= out_data;
      word_seen <= 1'b1;
    end else if (word_seen && out_data !== last_word) begin
      fail("out_data changed while out_valid is low");
    end
  end

  initial begin
    logic [31:0] data;
    bit error;
    int waits;

    // both resets for five pclk periods
    #50.0;
    rst_n = 1'b1;
    presetn = 1'b1;

    do begin
      apb_transfer(1'b0, A_APB_STATUS, '0, data, error, waits);
    end while (data !== 32'h0 && $realtime < 1000.0);
    if (data !== 32'h0) fail("APB_STATUS.CORE_RESET never cleared");

    // identity permutation, so that stage 2 reads only words that stage 1 wrote
    for (int i = 0; i < 256; i++) write_ok(A_INDEX + 12'(4 * i), (32'(i) << 8) | 32'(i >> 2));

    write_ok(A_CTRL, 32'h1);
    repeat (4) @(negedge pclk);
    read_expect(A_STATUS, STATUS_ENABLED, "STATUS with EN set");
    repeat (20) @(negedge clk);

    // the core reset takes hold at each phase of the four-beat word
    for (int p = 0; p < 8; p++) group_with_reset(FIRST_RESET_BEAT + p, 1'b0, $sformatf("reset at beat %0d", FIRST_RESET_BEAT + p));

    group_with_reset(STAGE1_RESET, 1'b0, "reset in stage 1");
    group_with_reset(STAGE2_RESET, 1'b1, "reset in the output");
    if (!word_seen) fail("no word came out");

    if (failed) $fatal(1, "core reset gate bench failed");
    $display("GATES PASS");
    $finish;
  end

endmodule
