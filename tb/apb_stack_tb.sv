// Four raa_enc copies on one APB bus, chained as on the chip
`timescale 1ns/1ps

module apb_stack_tb #(
  parameter int LANES = 8
);

  localparam int COPIES = 4;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_APB_STATUS = 12'h004;
  localparam logic [11:0] A_CONFIG = 12'h008;
  localparam logic [11:0] A_UNMAPPED = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;

  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h2, 4'(LANES)};

  logic               clk;
  logic               rst_n;
  logic               pclk;
  logic               presetn;
  logic [COPIES-1:0]  psel;
  logic [11:0]        paddr;
  logic               pwrite;
  logic               penable;
  logic [31:0]        pwdata;
  logic               scan_en;

  // Bus segments: index k enters copy k from the north, index COPIES leaves the last copy.
  logic [COPIES:0]        seg_pclk;
  logic [COPIES:0]        seg_presetn;
  logic [COPIES:0][11:0]  seg_paddr;
  logic [COPIES:0]        seg_pwrite;
  logic [COPIES:0]        seg_penable;
  logic [COPIES:0][31:0]  seg_pwdata;
  logic [COPIES:0][31:0]  seg_prdata;
  logic [COPIES:0]        seg_pready;
  logic [COPIES:0]        seg_pslverr;
  logic [COPIES:0]        seg_scan_en;

  assign seg_pclk[0] = pclk;
  assign seg_presetn[0] = presetn;
  assign seg_paddr[0] = paddr;
  assign seg_pwrite[0] = pwrite;
  assign seg_penable[0] = penable;
  assign seg_pwdata[0] = pwdata;
  assign seg_prdata[0] = '0;
  assign seg_pready[0] = 1'b0;
  assign seg_pslverr[0] = 1'b0;
  assign seg_scan_en[0] = scan_en;

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic                out_valid;
    logic                out_start;
    logic [64*LANES-1:0] out_data;
    logic [15:0]         scan_out;

    raa_enc #(.LANES(LANES)) u_enc (
      .clk           (clk),
      .rst_n         (rst_n),
      .apb_psel      (psel[k]),
      .in_valid      (1'b0),
      .in_start      (1'b0),
      .in_data       ('0),
      .out_valid     (out_valid),
      .out_start     (out_start),
      .out_data      (out_data),
      .apb_pclk_i    (seg_pclk[k]),
      .apb_pclk_o    (seg_pclk[k+1]),
      .apb_presetn_i (seg_presetn[k]),
      .apb_presetn_o (seg_presetn[k+1]),
      .apb_paddr_i   (seg_paddr[k]),
      .apb_paddr_o   (seg_paddr[k+1]),
      .apb_pwrite_i  (seg_pwrite[k]),
      .apb_pwrite_o  (seg_pwrite[k+1]),
      .apb_penable_i (seg_penable[k]),
      .apb_penable_o (seg_penable[k+1]),
      .apb_pwdata_i  (seg_pwdata[k]),
      .apb_pwdata_o  (seg_pwdata[k+1]),
      .apb_prdata_i  (seg_prdata[k]),
      .apb_prdata_o  (seg_prdata[k+1]),
      .apb_pready_i  (seg_pready[k]),
      .apb_pready_o  (seg_pready[k+1]),
      .apb_pslverr_i (seg_pslverr[k]),
      .apb_pslverr_o (seg_pslverr[k+1]),
      .scan_en_i     (seg_scan_en[k]),
      .scan_en_o     (seg_scan_en[k+1]),
      .scan_in       (16'h0),
      .scan_out      (scan_out)
    );
  end

  string fail_message;
  bit failed;
  bit bus_check_on;
  int transfers;
  logic [63:0] rng;
  bit ctrl_model [COPIES];

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  function automatic string access_kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic fail(input string msg);
    if (!failed) begin
      fail_message = msg;
      failed = 1'b1;
    end
  endtask

  initial begin
    #(0.01);
    wait (failed === 1'b1);
    $display("BENCH FAIL %s (time %0t)", fail_message, $realtime);
    $fatal(1, "stopped at the first failed check");
  end

  // clocks as in the top-level testbench
  real clk_period;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(5.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    #(200_000.0);
    fail("watchdog: run did not finish within 200 us");
  end

  // A copy that is not selected adds nothing: checked at every segment, a quarter period
  // after each falling pclk edge, when the master's signals and the registered answers are stable.
  always @(negedge pclk) begin
    #(2.5);
    if (bus_check_on) check_segments();
  end

  task automatic check_segments();
    for (int k = 0; k < COPIES; k++) begin
      if (seg_pclk[k+1] !== seg_pclk[k]) fail($sformatf("apb_pclk_o of copy %0d does not follow its input", k));
      if (seg_presetn[k+1] !== seg_presetn[k] || seg_paddr[k+1] !== seg_paddr[k] || seg_pwrite[k+1] !== seg_pwrite[k]
          || seg_penable[k+1] !== seg_penable[k] || seg_pwdata[k+1] !== seg_pwdata[k])
        fail($sformatf("copy %0d does not pass the master's signals on", k));
      if (psel[k] !== 1'b1) begin
        if (seg_prdata[k+1] !== seg_prdata[k]) fail($sformatf("copy %0d changes read data while not selected", k));
        if (seg_pready[k+1] !== seg_pready[k]) fail($sformatf("copy %0d changes pready while not selected", k));
        if (seg_pslverr[k+1] !== seg_pslverr[k]) fail($sformatf("copy %0d changes pslverr while not selected", k));
      end
    end
  endtask

  // One transfer to copy target. The answer is taken at the bottom of the stack and must
  // appear unchanged below the target and nowhere above it.
  task automatic transfer(input int target, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    psel[target] = 1'b1;
    penable = 1'b0;
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : rand32();
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (seg_pready[COPIES] !== 1'b1) begin
      if (seg_pready[COPIES] !== 1'b0) fail("pready unknown at the bottom of the stack");
      waits++;
      if (waits > 60) fail($sformatf("transfer to 0x%03h of copy %0d never completed", addr, target));
      @(negedge pclk);
    end
    rdata = seg_prdata[COPIES];
    error = seg_pslverr[COPIES];
    for (int k = 0; k <= COPIES; k++) begin
      if (k <= target && (seg_prdata[k] !== '0 || seg_pready[k] !== 1'b0 || seg_pslverr[k] !== 1'b0))
        fail($sformatf("answer of copy %0d seen above it, at the input of copy %0d", target, k));
      if (k > target && (seg_prdata[k] !== rdata || seg_pready[k] !== 1'b1 || seg_pslverr[k] !== error))
        fail($sformatf("answer of copy %0d changed on its way down, at segment %0d", target, k));
    end
    transfers++;
    @(posedge pclk);
    @(negedge pclk);
    psel = '0;
    penable = 1'b0;
  endtask

  // outcome, wait states and read data of an APB-side or unmapped address
  task automatic expect_answer(input int target, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input bit error_expected, input logic [31:0] rdata_expected);
    logic [31:0] rdata;
    bit error;
    int waits;
    transfer(target, write, addr, wdata, rdata, error, waits);
    if (error !== error_expected || waits != 0 || rdata !== rdata_expected)
      fail($sformatf("copy %0d, %s of 0x%03h: pslverr %b after %0d wait states, data 0x%08h, expected %b, 0, 0x%08h",
                     target, access_kind(write), addr, error, waits, rdata, error_expected, rdata_expected));
    if (write && addr[11:2] == A_CTRL[11:2]) ctrl_model[target] = wdata[0];
  endtask

  // CTRL of every copy against the model
  task automatic check_all_ctrl();
    for (int k = 0; k < COPIES; k++) expect_answer(k, 1'b0, A_CTRL, '0, 1'b0, {31'h0, ctrl_model[k]});
  endtask

  // Each write carries the inverse of the target's EN in bit 0, so a read-only or unmapped
  // write that reached CTRL would flip it.
  task automatic exercise_copy(input int target);
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    int waits;
    data = rand32();
    data[0] = ~ctrl_model[target];
    expect_answer(target, 1'b1, A_CTRL, data, 1'b0, 32'h0);
    expect_answer(target, 1'b0, A_CTRL, '0, 1'b0, {31'h0, ctrl_model[target]});
    data[0] = ~ctrl_model[target];
    expect_answer(target, 1'b1, A_APB_STATUS, data, 1'b1, 32'h0);
    expect_answer(target, 1'b0, A_APB_STATUS, '0, 1'b0, 32'h0);
    expect_answer(target, 1'b1, A_CONFIG, data, 1'b1, 32'h0);
    expect_answer(target, 1'b0, A_CONFIG, '0, 1'b0, CONFIG_VALUE);
    expect_answer(target, 1'b1, A_UNMAPPED, data, 1'b1, 32'h0);
    expect_answer(target, 1'b0, A_UNMAPPED, '0, 1'b1, 32'h0);

    // a core-side read, with the wait states of the handshake
    transfer(target, 1'b0, A_STATUS, '0, rdata, error, waits);
    if (error !== 1'b0 || waits < 2 || waits > 6 || rdata !== {29'h0, ctrl_model[target], 2'b01})
      fail($sformatf("copy %0d, STATUS read: pslverr %b after %0d wait states, data 0x%08h", target, error, waits, rdata));
    expect_answer(target, 1'b0, A_CTRL, '0, 1'b0, {31'h0, ctrl_model[target]});
    check_all_ctrl();
  endtask

  initial begin
    int seed;
    failed = 1'b0;
    bus_check_on = 1'b0;
    transfers = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = '0;
    paddr = '0;
    pwrite = 1'b0;
    penable = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    for (int k = 0; k < COPIES; k++) ctrl_model[k] = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    // both resets for four pclk periods, the minimum
    #(40.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    bus_check_on = 1'b1;

    check_all_ctrl();
    for (int k = 0; k < COPIES; k++) exercise_copy(k);
    for (int k = COPIES - 1; k >= 0; k--) exercise_copy(k);

    bus_check_on = 1'b0;
    $display("%0d APB transfers through %0d copies", transfers, COPIES);
    if (!failed) $display("BENCH PASS");
    #(0.01);
    $finish;
  end

endmodule
