// APB reset testbench of raa_enc_lanes4 (LANES = 4) or raa_enc
`timescale 1ns/1ps

module apb_reset_tb #(
  parameter int LANES = 4
);

  localparam logic [11:0] AddrCtrl = 12'h000;
  localparam logic [11:0] AddrApbStatus = 12'h004;
  localparam logic [11:0] AddrConfig = 12'h008;
  localparam logic [11:0] AddrDropped = 12'h01C;
  localparam logic [31:0] ConfigValue = 32'h0100_4020 + 32'(LANES);

  localparam real ClkPeriod = 1.0;
  localparam real PclkPeriod = 10.0;

  logic                clk;
  logic                rst_n;
  logic                apb_psel;
  logic                in_valid;
  logic                in_start;
  logic [16*LANES-1:0] in_data;
  logic                out_valid;
  logic                out_start;
  logic [64*LANES-1:0] out_data;
  logic                pclk;
  logic                apb_pclk_o;
  logic                presetn;
  logic                apb_presetn_o;
  logic [11:0]         apb_paddr;
  logic [11:0]         apb_paddr_o;
  logic                apb_pwrite;
  logic                apb_pwrite_o;
  logic                apb_penable;
  logic                apb_penable_o;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_pwdata_o;
  logic [31:0]         apb_prdata_o;
  logic                apb_pready_o;
  logic                apb_pslverr_o;
  logic                scan_en_o;
  logic [15:0]         scan_out;

  // first stage of the APB reset synchroniser, held low while hold_first_stage is 1
  logic                hold_first_stage;
  logic                first_stage;

  if (LANES == 4) begin : g_lanes4
    raa_enc_lanes4 dut (
      .*,
      .apb_pclk_i    (pclk),
      .apb_presetn_i (presetn),
      .apb_paddr_i   (apb_paddr),
      .apb_pwrite_i  (apb_pwrite),
      .apb_penable_i (apb_penable),
      .apb_pwdata_i  (apb_pwdata),
      .apb_prdata_i  (32'd0),
      .apb_pready_i  (1'b0),
      .apb_pslverr_i (1'b0),
      .scan_en_i     (1'b0),
      .scan_in       (16'd0)
    );

    assign first_stage = dut.u_raa_enc.u_apb_regs.u_presetn_sync.stage1_q;

    always @(hold_first_stage) begin
      if (hold_first_stage) force dut.u_raa_enc.u_apb_regs.u_presetn_sync.stage1_q = 1'b0;
      else release dut.u_raa_enc.u_apb_regs.u_presetn_sync.stage1_q;
    end
  end else begin : g_full
    raa_enc #(
      .LANES(LANES)
    ) dut (
      .*,
      .apb_pclk_i    (pclk),
      .apb_presetn_i (presetn),
      .apb_paddr_i   (apb_paddr),
      .apb_pwrite_i  (apb_pwrite),
      .apb_penable_i (apb_penable),
      .apb_pwdata_i  (apb_pwdata),
      .apb_prdata_i  (32'd0),
      .apb_pready_i  (1'b0),
      .apb_pslverr_i (1'b0),
      .scan_en_i     (1'b0),
      .scan_in       (16'd0)
    );

    assign first_stage = dut.u_apb_regs.u_presetn_sync.stage1_q;

    always @(hold_first_stage) begin
      if (hold_first_stage) force dut.u_apb_regs.u_presetn_sync.stage1_q = 1'b0;
      else release dut.u_apb_regs.u_presetn_sync.stage1_q;
    end
  end

  // clocks, pclk offset so that no edges meet
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(ClkPeriod / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(PclkPeriod / 2.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    #(200_000.0);
    fail("watchdog: run did not finish within 200 us");
  end

  task automatic fail(input string msg);
    $display("TEST FAIL %s (time %0t)", msg, $realtime);
    $fatal(1, "stopped at the first failed check");
  endtask

  `include "apb_master.svh"

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic apb_ok(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic slverr;
    int waits;
    apb_transfer(write, addr, wdata, rdata, slverr, waits);
    if (slverr !== 1'b0) fail($sformatf("%s of 0x%03h did not end OKAY", access_name(write), addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_ok(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_ok(1'b0, addr, '0, data);
  endtask

  // Software waits for CORE_RESET = 0 before its first core-side access.
  task automatic wait_core_ready();
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      apb_read(AddrApbStatus, data);
      reads++;
      if (reads > 10) fail("APB_STATUS.CORE_RESET stays 1");
    end while (data[0] !== 1'b0);
  endtask

  // valid beats from a start, dropped while CTRL.EN = 0
  task automatic push_beats(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_start = (k == 0);
      for (int lane = 0; lane < LANES; lane++) in_data[16*lane +: 16] = 16'($urandom);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    #(5.0 * PclkPeriod);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
  endtask

  // One round: clear DROPPED_BEATS, drop some beats, reset the APB side and read the
  // count back. Counters are on the core side and keep their value through an APB reset.
  task automatic round(input int beats);
    logic [31:0] data;
    apb_write(AddrDropped, 32'h0);
    push_beats(beats);
    apb_reset_pulse();
    apb_read(AddrDropped, data);
    $display("DROPPED_BEATS after the APB reset: %0d, expected %0d", data, beats);
    if (data !== 32'(beats))
      fail($sformatf("DROPPED_BEATS read %0d after an APB reset, %0d beats were dropped since its clear",
                     data, beats));
  endtask

  // A first stage that resolved late: it still holds 0 after the first edge that samples the
  // rise and takes the 1 at the second, so the reset ends at the third edge.
  task automatic resolve_late();
    hold_first_stage = 1'b1;
    @(posedge pclk);
    @(negedge pclk);
    hold_first_stage = 1'b0;
    #(0.1);
    if (first_stage !== 1'b0) fail("bench: the first stage did not keep its held 0 after the release");
    @(negedge pclk);
    if (first_stage !== 1'b1) fail("bench: the first stage did not take the 1 at the second edge");
  endtask

  // With the master on falling edges, a rise 6.2 ns after a falling edge (just after a rising
  // one) lets the first setup phase reach edge 1, and a rise 1.7 ns after one makes it edge 2.
  // The setup edge is the rising edge that samples psel high with penable low.
  task automatic reset_then_wait(input bit late, input int setup_edge, input real phase);
    int delay;
    delay = setup_edge - ((phase > PclkPeriod / 2.0) ? 1 : 2);
    if (delay < 0) fail("bench: setup edge too early for the rise phase");
    @(negedge pclk);
    presetn = 1'b0;
    #(5.0 * PclkPeriod + phase);
    presetn = 1'b1;
    if (late) begin
      fork
        resolve_late();
      join_none
    end
    repeat (delay) @(negedge pclk);
  endtask

  function automatic string case_name(input bit late);
    if (late) return "three-edge";
    return "two-edge";
  endfunction

  function automatic string outcome_name(input logic slverr);
    if (slverr) return "PSLVERR";
    return "OKAY";
  endfunction

  // The interface gives, for the reset ending at edge E and a setup phase at edge S, one wait
  // state per edge waited: E + 1 - S on the APB side, none from edge E + 1 on. A core-side
  // access adds the same to its two to six wait states.
  function automatic int edges_waited(input int reset_edge, input int setup_edge);
    return (setup_edge > reset_edge) ? 0 : reset_edge + 1 - setup_edge;
  endfunction

  int dropped_held;
  bit stale_expect;
  int waits_seen [2][4][4];

  task automatic access_after_reset(input bit late, input int setup_edge, input int kind);
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] check;
    logic        slverr;
    logic        slverr_expected;
    int          waits;
    int          waited;
    int          waits_min;
    int          waits_max;
    bit          write;
    string       what;

    case (kind)
      0: begin write = 1'b1; addr = AddrCtrl; wdata = 32'h1; value = '0; slverr_expected = 1'b0; end
      1: begin write = 1'b1; addr = AddrApbStatus; wdata = 32'hFFFF_FFFF; value = '0; slverr_expected = 1'b1; end
      2: begin write = 1'b0; addr = AddrConfig; wdata = '0; value = ConfigValue; slverr_expected = 1'b0; end
      default: begin write = 1'b0; addr = AddrDropped; wdata = '0; value = 32'(dropped_held); slverr_expected = 1'b0; end
    endcase
    what = $sformatf("%s reset, %s of 0x%03h with its setup phase at edge %0d", case_name(late),
                     access_name(write), addr, setup_edge);

    waited = edges_waited((late && !stale_expect) ? 3 : 2, setup_edge);
    waits_min = waited;
    waits_max = waited;
    if (kind == 3) begin
      waits_min += 2;
      waits_max += 6;
    end

    reset_then_wait(late, setup_edge, (kind[0] || setup_edge == 1) ? 6.2 : 1.7);
    apb_transfer(write, addr, wdata, rdata, slverr, waits);
    $display("- %s: %s after %0d wait states", what, outcome_name(slverr), waits);
    if (waits < waits_min || waits > waits_max) begin
      if (waits_min == waits_max) fail($sformatf("%s: %0d wait states, expected %0d", what, waits, waits_min));
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, waits, waits_min, waits_max));
    end
    if (slverr !== slverr_expected) fail($sformatf("%s: ended %s", what, outcome_name(slverr)));
    if (rdata !== value) fail($sformatf("%s: read data 0x%08h, expected 0x%08h", what, rdata, value));

    // effect: CTRL.EN from the write, CTRL still clear after the refused write
    if (kind < 2) begin
      apb_read(AddrCtrl, check);
      if (check !== {31'd0, kind == 0}) fail($sformatf("%s: CTRL reads 0x%08h after it", what, check));
    end
    waits_seen[late][kind][setup_edge - 1] = waits;
  endtask

  function automatic string waits_list(input int waits [4]);
    return $sformatf("%0d %0d %0d %0d", waits[0], waits[1], waits[2], waits[3]);
  endfunction

  initial begin
    stale_expect = $test$plusargs("stale_expect");
    hold_first_stage = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;

    // both resets after power-up
    #(5.0 * PclkPeriod);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    wait_core_ready();

    // The first round's APB reset comes one core-side access after the reset before it,
    // the second's two, so it meets the request toggle in both states.
    round(10);
    round(13);
    dropped_held = 13;

    // An access after an APB reset that ends at the second edge, then at the third, with
    // its setup phase at edges 1 to 4: CTRL write, APB_STATUS write, CONFIG read and a
    // core-side read of DROPPED_BEATS.
    for (int late = 0; late < 2; late++) begin
      for (int setup_edge = 1; setup_edge <= 4; setup_edge++) begin
        for (int kind = 0; kind < 4; kind++) access_after_reset(late[0], setup_edge, kind);
      end
      $display("WAITS %s reset, setup at edges 1 to 4: CTRL write %s, APB_STATUS write %s, CONFIG read %s, DROPPED_BEATS read %s",
               case_name(late[0]), waits_list(waits_seen[late][0]), waits_list(waits_seen[late][1]),
               waits_list(waits_seen[late][2]), waits_list(waits_seen[late][3]));
    end

    $display("TEST PASS");
    $finish;
  end

endmodule
