// Self-checking top-level testbench of raa_enc
`timescale 1ns/1ps

module raa_enc_tb #(
  parameter int LANES = 8
);

  localparam int IN_W = 16 * LANES;
  localparam int OUT_W = 64 * LANES;
  localparam int LATENCY = 522;
  localparam int RING = 8;
  localparam int MAX_CASE_GROUPS = 8;
  localparam logic [63:0] P = 64'hFFFF_FFFF_0000_0001;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_APB_STATUS = 12'h004;
  localparam logic [11:0] A_CONFIG = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_GROUPS_IN = 12'h014;
  localparam logic [11:0] A_GROUPS_OUT = 12'h018;
  localparam logic [11:0] A_DROPPED = 12'h01C;
  localparam logic [11:0] A_NONCANON = 12'h020;
  localparam logic [11:0] A_PROTO_ERRORS = 12'h024;
  localparam logic [11:0] A_ERR_INFO = 12'h028;
  localparam logic [11:0] A_INDEX = 12'h400;

  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h2, 4'(LANES)};

  // outcome of one APB transfer
  localparam int XFER_OKAY = 0;
  localparam int XFER_ERROR = 1;
  localparam int XFER_ABANDONED = 2;

  // assembler states of the reference model
  localparam int AS_WAIT = 0;
  localparam int AS_OUTSIDE = 1;
  localparam int AS_GROUP = 2;
  localparam int AS_DROP = 3;

  // commands of the stimulus and register process
  localparam int OP_FILL = 0;
  localparam int OP_RANGE = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_READ_EXPECT = 3;
  localparam int OP_COUNTERS = 4;
  localparam int OP_WRITE = 5;
  localparam int OP_READ = 6;
  localparam int OP_WRITE_INDEX = 7;
  localparam int OP_READBACK = 8;
  localparam int OP_PROGRAM = 9;

  typedef logic [OUT_W-1:0] word_t;
  typedef logic [IN_W-1:0] beat_t;

  typedef struct packed {
    logic valid;
    logic start;
    beat_t data;
  } beat_entry_t;

  // ---------------------------------------------------------------------------
  // design under test

  logic                clk;
  logic                rst_n;
  logic                apb_psel;
  logic                in_valid;
  logic                in_start;
  logic [IN_W-1:0]     in_data;
  logic                out_valid;
  logic                out_start;
  logic [OUT_W-1:0]    out_data;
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
  logic [31:0]         apb_prdata_i;
  logic [31:0]         apb_prdata_o;
  logic                apb_pready_i;
  logic                apb_pready_o;
  logic                apb_pslverr_i;
  logic                apb_pslverr_o;
  logic                scan_en;
  logic                scan_en_o;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  // The design stands with its default LANES here. Runs at other lane counts build a copy of
  // this file in which the instance passes LANES on (tb/run_bench.sh).
  raa_enc dut (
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
    .apb_prdata_i  (apb_prdata_i),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_i  (apb_pready_i),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_i (apb_pslverr_i),
    .apb_pslverr_o (apb_pslverr_o),
    .scan_en_i     (scan_en),
    .scan_en_o     (scan_en_o),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // bench state

  string test_name;
  int seed;
  real clk_period;
  real pclk_period;
  longint cycle;
  bit started;
  bit failed;
  string fail_message;

  logic [63:0] rng;

  // stimulus queue, one entry per clk cycle
  beat_entry_t beat_q[$];
  longint pushed;
  longint driven;

  // group buffer the stimulus commands fill
  word_t grp [64];

  // reference model: index table and assembler
  logic [31:0] table_model [256];
  bit table_known [256];
  int asm_state;
  int asm_beats;
  longint asm_c0;
  word_t asm_raw [64];
  bit en_model;
  bit en_settling;
  longint en_guard_until;

  // reference model: counters
  int unsigned m_groups_in;
  int unsigned m_groups_out;
  int unsigned m_dropped;
  int unsigned m_noncanon;
  int unsigned m_proto;
  bit m_proto_flag;
  logic [9:0] m_err_info;

  // expected output groups
  word_t exp_words [RING][256];
  longint exp_start [RING];
  int ring_head;
  int ring_count;
  word_t case_expect [256];
  bit case_expect_valid;

  // output monitor
  bit mon_on;
  bit hold_known;
  word_t held;
  longint lat_c0_q[$];
  int lat_min;
  int lat_max;
  int lat_count;
  longint out_starts[$];
  longint valid_cycles;

  // core reset, in clk cycles
  bit rst_low;
  longint rst_fall_cycle;
  longint rst_rise_cycle;
  bit flush_pending;
  longint flush_cycle;

  // APB bus
  bit bus_check_on;
  realtime bus_skip_until;
  longint apb_xfers;
  int sweep_outcomes [3];

  // ---------------------------------------------------------------------------
  // helpers

  function automatic logic [63:0] rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int unsigned rand_below(input int unsigned n);
    logic [63:0] r;
    r = rand64();
    return int'({1'b0, r[62:0]} % 64'(n));
  endfunction

  function automatic logic [31:0] rand32();
    logic [63:0] r;
    r = rand64();
    return r[47:16];
  endfunction

  function automatic logic [63:0] gf_add(input logic [63:0] a, input logic [63:0] b);
    logic [64:0] s;
    s = {1'b0, a} + {1'b0, b};
    if (s >= {1'b0, P}) s = s - {1'b0, P};
    return s[63:0];
  endfunction

  // The first failure ends the run from its own process, so the caller stays small.
  task automatic fail(input string msg);
    if (!failed) begin
      fail_message = msg;
      failed = 1'b1;
    end
  endtask

  initial begin
    #(0.01);
    wait (failed === 1'b1);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", fail_message, test_name, cycle, $realtime);
    $fatal(1, "stopped at the first failed check");
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_pclk(input int n);
    repeat (n) @(negedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // clocks and watchdog

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    pclk_period = 10.0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        // odd offset, so pclk edges never meet clk edges
        #(3.3);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Every wait loop has its own limit as well.
  initial begin
    #(1_000_000.0);
    fail("watchdog: run did not finish within 1 ms");
  end

  // ---------------------------------------------------------------------------
  // stimulus driver and assembler model, at clk falling edges

  always @(negedge clk) begin
    if (started) drive_cycle();
  end

  task automatic drive_cycle();
    beat_entry_t entry;
    if (beat_q.size() > 0) begin
      entry = beat_q.pop_front();
      driven++;
    end else begin
      entry.valid = 1'b0;
      entry.start = 1'b0;
      entry.data = beat_t'({rand64(), rand64()});
    end
    in_valid = entry.valid;
    in_start = entry.start;
    in_data = entry.data;
    model_step(cycle, entry.valid, entry.start, entry.data);
  endtask

  // The core is in reset from two edges after rst_n falls to two edges after it
  // rises, so beats presented from the cycle after the fall to the cycle after the
  // rise are never accepted.
  function automatic bit beat_in_reset(input longint c);
    if (rst_fall_cycle == NEVER) return 1'b0;
    if (c < rst_fall_cycle + 1) return 1'b0;
    if (rst_low) return 1'b1;
    return c <= rst_rise_cycle + 1;
  endfunction

  task automatic model_clear();
    asm_state = AS_WAIT;
    asm_beats = 0;
    m_groups_in = 0;
    m_groups_out = 0;
    m_dropped = 0;
    m_noncanon = 0;
    m_proto = 0;
    m_proto_flag = 1'b0;
    m_err_info = '0;
  endtask

  // ERR_INFO keeps the first error until PROTO_ERR is cleared
  task automatic proto_error(input int kind, input int beat);
    m_proto++;
    if (!m_proto_flag) m_err_info = {2'(kind), 8'(beat)};
    m_proto_flag = 1'b1;
  endtask

  task automatic take_beat(input beat_t d);
    int w;
    int k;
    w = asm_beats >> 2;
    k = asm_beats & 3;
    for (int r = 0; r < LANES; r++) asm_raw[w][64*r + 16*k +: 16] = d[16*r +: 16];
    asm_beats++;
  endtask

  task automatic begin_group(input longint c, input beat_t d);
    if (en_settling || c <= en_guard_until) fail("bench timing: group start while CTRL.EN settles");
    if (en_model) begin
      asm_state = AS_GROUP;
      asm_beats = 0;
      asm_c0 = c;
      take_beat(d);
    end else begin
      asm_state = AS_DROP;
      m_dropped++;
    end
  endtask

  task automatic model_step(input longint c, input logic v, input logic s, input beat_t d);
    if (beat_in_reset(c)) begin
      model_clear();
      return;
    end
    case (asm_state)
      AS_GROUP: begin
        if (!v) begin
          proto_error(1, asm_beats);
          asm_state = AS_OUTSIDE;
        end else if (s) begin
          proto_error(2, asm_beats);
          begin_group(c, d);
        end else begin
          take_beat(d);
          if (asm_beats == 256) commit_group();
        end
      end
      AS_DROP: begin
        if (v && s) begin_group(c, d);
        else if (v) m_dropped++;
      end
      AS_OUTSIDE: begin
        if (v && s) begin_group(c, d);
        else if (v) proto_error(3, 0);
      end
      default: begin
        if (v && s) begin_group(c, d);
      end
    endcase
  endtask

  // Encode a committed group as the specification defines it: reduce, repeat,
  // permute by index field 1, prefix-sum, store at index field 2, prefix-sum in
  // address order.
  task automatic commit_group();
    word_t msg [64];
    logic [63:0] x;
    logic [63:0] acc;
    logic [63:0] bank [256];
    int slot;
    for (int w = 0; w < 64; w++) begin
      for (int r = 0; r < LANES; r++) begin
        x = asm_raw[w][64*r +: 64];
        if (x >= P) begin
          x = x - P;
          m_noncanon++;
        end
        msg[w][64*r +: 64] = x;
      end
    end
    if (ring_count == RING) fail("bench: expected-output ring overflow");
    slot = (ring_head + ring_count) % RING;
    for (int r = 0; r < LANES; r++) begin
      acc = '0;
      for (int i = 0; i < 256; i++) begin
        x = msg[table_model[i][5:0]][64*r +: 64];
        acc = (i == 0) ? x : gf_add(acc, x);
        bank[table_model[i][15:8]] = acc;
      end
      for (int j = 0; j < 256; j++) begin
        acc = (j == 0) ? bank[j] : gf_add(acc, bank[j]);
        exp_words[slot][j][64*r +: 64] = acc;
      end
    end
    if (case_expect_valid) begin
      for (int j = 0; j < 256; j++) begin
        if (exp_words[slot][j] !== case_expect[j]) begin
          $display("word %0d bench scoreboard %h", j, exp_words[slot][j]);
          $display("word %0d reference model %h", j, case_expect[j]);
          fail("bench scoreboard and reference-model vectors disagree");
        end
      end
      case_expect_valid = 1'b0;
    end
    exp_start[slot] = asm_c0 + longint'(LATENCY);
    ring_count++;
    lat_c0_q.push_back(asm_c0);
    m_groups_in++;
    asm_state = AS_OUTSIDE;
  endtask

  // ---------------------------------------------------------------------------
  // output monitor, at clk falling edges

  always @(negedge clk) begin
    if (mon_on) monitor_cycle();
  end

  task automatic monitor_cycle();
    longint c;
    bit expect_word;
    int j;
    c = cycle;

    // A core reset clears the pipelines at the edge closing cycle fall+2.
    if (flush_pending && c >= flush_cycle) begin
      ring_count = 0;
      lat_c0_q.delete();
      m_groups_out = 0;
      flush_pending = 1'b0;
    end

    expect_word = 1'b0;
    j = 0;
    if (ring_count > 0) begin
      if (c >= exp_start[ring_head]) begin
        expect_word = 1'b1;
        j = int'(c - exp_start[ring_head]);
      end
    end

    if (flush_pending) begin
      // until the flush the stream may go on or stop
      if (out_valid === 1'b1) begin
        if (!expect_word) fail("out_valid high with no group due (core reset window)");
        else check_word(j);
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end else if (hold_known && out_data !== held) begin
        fail("out_data changed at a core reset");
      end
    end else if (expect_word) begin
      if (out_valid !== 1'b1) begin
        $display("word %0d of the group due at cycle %0d", j, exp_start[ring_head]);
        fail("out_valid low where an output word is due");
      end
      check_word(j);
    end else begin
      if (out_valid !== 1'b0) fail("out_valid high with no group due");
      if (out_start !== 1'b0) fail("out_start high while out_valid is low");
      if (hold_known && out_data !== held) fail("out_data changed while out_valid is low");
    end

    // latency of every group that comes out, measured from its first beat
    if (out_valid === 1'b1 && out_start === 1'b1) begin
      out_starts.push_back(c);
      if (lat_c0_q.size() > 0) note_latency(int'(c - lat_c0_q.pop_front()));
    end
    if (out_valid === 1'b1) valid_cycles++;

    held = out_data;
    hold_known = 1'b1;
    if (expect_word && j == 255) begin
      ring_head = (ring_head + 1) % RING;
      ring_count--;
      m_groups_out++;
    end
  endtask

  task automatic check_word(input int j);
    if (out_start !== (j == 0)) begin
      $display("word %0d: out_start %b", j, out_start);
      fail("out_start not exactly with word 0");
    end
    if (out_data !== exp_words[ring_head][j]) begin
      for (int r = 0; r < LANES; r++) begin
        if (out_data[64*r +: 64] !== exp_words[ring_head][j][64*r +: 64])
          $display("word %0d row %0d: got %h expected %h", j, r, out_data[64*r +: 64],
                   exp_words[ring_head][j][64*r +: 64]);
      end
      fail("output word mismatch");
    end
  endtask

  task automatic note_latency(input int latency);
    if (lat_count == 0) begin
      lat_min = latency;
      lat_max = latency;
    end
    if (latency < lat_min) lat_min = latency;
    if (latency > lat_max) lat_max = latency;
    lat_count++;
    if (latency != LATENCY) begin
      $display("FIGURE latency_cycles %0d", latency);
      fail($sformatf("latency %0d cycles, the specification fixes %0d", latency, LATENCY));
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB bus checks, a quarter period after each pclk falling edge. The master
  // drives at falling edges, so this sees its signals and the own response of
  // the same pclk cycle.

  always @(negedge pclk) begin
    #(pclk_period / 4.0);
    if (started) check_bus();
  end

  always @(posedge pclk) begin
    #(pclk_period / 4.0);
    if (started) check_feedthrough();
  end

  task automatic check_feedthrough();
    if (apb_pclk_o !== pclk) fail("apb_pclk_o does not follow apb_pclk_i");
    if (apb_presetn_o !== presetn) fail("apb_presetn_o does not follow apb_presetn_i");
    if (apb_paddr_o !== apb_paddr) fail("apb_paddr_o does not follow apb_paddr_i");
    if (apb_pwrite_o !== apb_pwrite) fail("apb_pwrite_o does not follow apb_pwrite_i");
    if (apb_penable_o !== apb_penable) fail("apb_penable_o does not follow apb_penable_i");
    if (apb_pwdata_o !== apb_pwdata) fail("apb_pwdata_o does not follow apb_pwdata_i");
    if (scan_en_o !== scan_en) fail("scan_en_o does not follow scan_en_i");
  endtask

  task automatic check_bus();
    check_feedthrough();
    if (!bus_check_on || $realtime < bus_skip_until) return;
    if (apb_psel !== 1'b1) begin
      if (apb_prdata_o !== apb_prdata_i) fail("own read data not zero while not selected");
      if (apb_pready_o !== apb_pready_i) fail("own pready not zero while not selected");
      if (apb_pslverr_o !== apb_pslverr_i) fail("own pslverr not zero while not selected");
    end else if (apb_penable !== 1'b1) begin
      if (apb_pready_o !== apb_pready_i) fail("own pready high in a setup phase");
      if (apb_pslverr_o !== apb_pslverr_i) fail("own pslverr high in a setup phase");
    end else if (apb_pready_o !== 1'b1) begin
      if (apb_prdata_o !== apb_prdata_i) fail("own read data not zero during a wait state");
      if (apb_pslverr_o !== apb_pslverr_i) fail("own pslverr high during a wait state");
    end else if (apb_pwrite === 1'b1) begin
      if (apb_prdata_o !== apb_prdata_i) fail("own read data not zero at the end of a write");
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master. One process performs every transfer. It drives at pclk falling
  // edges, so the response it sees there is what the next rising edge samples,
  // and it abandons a transfer when presetn falls, as a master on that reset would.

  bit req_valid;
  bit req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] req_bus;
  bit req_idle_after;
  logic [31:0] rsp_rdata;
  int rsp_outcome;
  int rsp_waits;

  initial begin
    req_valid = 1'b0;
    forever begin
      wait (req_valid === 1'b1);
      apb_transfer();
      req_valid = 1'b0;
    end
  end

  function automatic bit core_side(input logic [11:0] addr);
    return (addr[11:10] == 2'b01) || (addr[11:2] >= 10'h004 && addr[11:2] <= 10'h00A);
  endfunction

  task automatic apb_transfer();
    rsp_waits = 0;
    rsp_rdata = '0;
    rsp_outcome = XFER_ABANDONED;
    @(negedge pclk);
    while (presetn !== 1'b1) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = req_addr;
    apb_pwrite = req_write;
    apb_pwdata = req_write ? req_wdata : rand32();
    apb_prdata_i = req_bus;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    forever begin
      if (presetn !== 1'b1) begin
        apb_idle();
        return;
      end
      if (apb_pready_o === 1'b1) break;
      if (apb_pready_o !== 1'b0) fail("apb_pready_o unknown in an access phase");
      rsp_waits++;
      if (rsp_waits > 60) fail($sformatf("APB transfer to 0x%03h never completed", req_addr));
      @(negedge pclk);
    end
    rsp_rdata = apb_prdata_o;
    // At 1 GHz and 100 MHz no access takes more than six wait states (interface, APB timing).
    // A seventh means the request crossed twice.
    if (rsp_waits > 6)
      fail($sformatf("APB transfer to 0x%03h took %0d wait states", req_addr, rsp_waits));
    // An answer from the core needs the request and the acknowledge to cross, two wait states at least.
    if (apb_pslverr_o === 1'b0 && core_side(req_addr) && rsp_waits < 2)
      fail($sformatf("core-side transfer to 0x%03h answered after %0d wait states", req_addr, rsp_waits));
    if (apb_pslverr_o === 1'b1) rsp_outcome = XFER_ERROR;
    else if (apb_pslverr_o === 1'b0) rsp_outcome = XFER_OKAY;
    else fail("apb_pslverr_o unknown at the end of a transfer");
    if (!req_write && rsp_outcome == XFER_OKAY && ^rsp_rdata === 1'bx)
      fail($sformatf("read data unknown at 0x%03h", req_addr));
    apb_xfers++;
    @(posedge pclk);
    if (req_idle_after) begin
      @(negedge pclk);
      apb_idle();
    end
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_prdata_i = '0;
  endtask

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [31:0] bus_rdata, input bit idle_after,
                          output logic [31:0] rdata, output int outcome, output int waits);
    if (req_valid) fail("bench: two APB transfers at once");
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_bus = bus_rdata;
    req_idle_after = idle_after;
    req_valid = 1'b1;
    wait (req_valid === 1'b0);
    rdata = rsp_rdata;
    outcome = rsp_outcome;
    waits = rsp_waits;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output int outcome);
    logic [31:0] unused;
    int waits;
    apb_xfer(1'b1, addr, data, '0, 1'b1, unused, outcome, waits);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output int outcome);
    int waits;
    apb_xfer(1'b0, addr, '0, '0, 1'b1, data, outcome, waits);
  endtask

  // APB-side registers answer with no wait state
  task automatic apb_side(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int outcome;
    int waits;
    apb_xfer(write, addr, wdata, '0, 1'b1, rdata, outcome, waits);
    if (outcome != XFER_OKAY) fail($sformatf("APB-side register 0x%03h did not end OKAY", addr));
    if (waits != 0) fail($sformatf("APB-side register 0x%03h took %0d wait states", addr, waits));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    int outcome;
    int waits;
    apb_xfer(write, addr, wdata, '0, 1'b1, data, outcome, waits);
    if (outcome != XFER_ERROR) fail($sformatf("transfer to 0x%03h ended without PSLVERR", addr));
    if (!write && data !== 32'h0) fail($sformatf("unmapped read of 0x%03h returned 0x%08h", addr, data));
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      XFER_OKAY: return "OKAY";
      XFER_ERROR: return "PSLVERR";
      default: return "abandoned";
    endcase
  endfunction

  function automatic string access_kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic logic [31:0] apb_side_value(input logic [11:0] addr);
    case (addr[11:2])
      A_CTRL[11:2]: return {31'h0, en_model};
      A_APB_STATUS[11:2]: return 32'h0;
      default: return CONFIG_VALUE;
    endcase
  endfunction

  // An APB-side register with the core out of reset. A write to APB_STATUS or CONFIG ends
  // with PSLVERR and changes nothing, every other access ends OKAY, and only a read returns
  // data. A CTRL write moves the model of EN with it.
  task automatic apb_side_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                input bit idle_after, input int waits_expected, input string what);
    logic [31:0] data;
    logic [31:0] value;
    int outcome;
    int waits;
    int expected;
    bit ctrl_write;
    ctrl_write = write && addr[11:2] == A_CTRL[11:2];
    expected = (write && !ctrl_write) ? XFER_ERROR : XFER_OKAY;
    value = write ? 32'h0 : apb_side_value(addr);
    if (ctrl_write) begin
      en_settling = 1'b1;
      en_model = wdata[0];
    end
    apb_xfer(write, addr, wdata, '0, idle_after, data, outcome, waits);
    if (ctrl_write) begin
      en_guard_until = cycle + 20;
      en_settling = 1'b0;
    end
    if (outcome != expected || waits != waits_expected)
      fail($sformatf("%s: %s of 0x%03h ended %s after %0d wait states, expected %s after %0d", what,
                     access_kind(write), addr, outcome_name(outcome), waits, outcome_name(expected),
                     waits_expected));
    if (data !== value)
      fail($sformatf("%s: %s of 0x%03h returned 0x%08h, expected 0x%08h", what, access_kind(write), addr, data,
                     value));
  endtask

  // ---------------------------------------------------------------------------
  // Command process: stimulus building and register checks run here, once, and
  // the tests call them through small wrappers.

  bit cmd_valid;
  int cmd_op;
  int cmd_a;
  int cmd_b;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_data;
  string cmd_what;

  initial begin
    cmd_valid = 1'b0;
    forever begin
      wait (cmd_valid === 1'b1);
      case (cmd_op)
        OP_FILL: do_fill_group(cmd_a, cmd_b);
        OP_RANGE: do_push_range(cmd_a, cmd_b);
        OP_IDLE: do_push_idle(cmd_a);
        OP_READ_EXPECT: do_read_expect(cmd_addr, cmd_data, cmd_what);
        OP_COUNTERS: do_check_counters(cmd_what);
        OP_WRITE: do_write_ok(cmd_addr, cmd_data);
        OP_READ: do_read_ok(cmd_addr, cmd_data);
        OP_WRITE_INDEX: do_write_index(cmd_a, cmd_data);
        OP_READBACK: do_readback(cmd_a);
        OP_PROGRAM: do_program_table(cmd_a);
        default: fail("bench: unknown command");
      endcase
      cmd_valid = 1'b0;
    end
  end

  task automatic command(input int op, input int a, input int b, input logic [11:0] addr,
                         input logic [31:0] data, input string what);
    if (cmd_valid) fail("bench: two commands at once");
    cmd_op = op;
    cmd_a = a;
    cmd_b = b;
    cmd_addr = addr;
    cmd_data = data;
    cmd_what = what;
    cmd_valid = 1'b1;
    wait (cmd_valid === 1'b0);
  endtask

  task automatic fill_group(input int noncanon_rate, input int special_rate);
    command(OP_FILL, noncanon_rate, special_rate, '0, '0, "");
  endtask

  task automatic push_range(input int first, input int last);
    command(OP_RANGE, first, last, '0, '0, "");
  endtask

  task automatic push_idle(input int n);
    command(OP_IDLE, n, 0, '0, '0, "");
  endtask

  task automatic push_group(input int noncanon_rate, input int special_rate);
    command(OP_FILL, noncanon_rate, special_rate, '0, '0, "");
    command(OP_RANGE, 0, 256, '0, '0, "");
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    command(OP_READ_EXPECT, 0, 0, addr, expected, what);
  endtask

  task automatic check_counters(input string what);
    command(OP_COUNTERS, 0, 0, '0, '0, what);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    command(OP_WRITE, 0, 0, addr, data, "");
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    command(OP_READ, 0, 0, addr, '0, "");
    data = cmd_data;
  endtask

  task automatic write_index(input int i, input logic [31:0] value);
    command(OP_WRITE_INDEX, i, 0, '0, value, "");
  endtask

  // count 256 reads every entry, fewer reads the first, the last and random ones
  task automatic readback_table(input int count);
    command(OP_READBACK, count, 0, '0, '0, "");
  endtask

  task automatic program_table(input int readbacks);
    command(OP_PROGRAM, readbacks, 0, '0, '0, "");
  endtask

  // ---------------------------------------------------------------------------
  // command bodies

  task automatic do_write_ok(input logic [11:0] addr, input logic [31:0] data);
    int outcome;
    apb_write(addr, data, outcome);
    if (outcome != XFER_OKAY) fail($sformatf("write to 0x%03h did not end OKAY (outcome %0d)", addr, outcome));
  endtask

  task automatic do_read_ok(input logic [11:0] addr, output logic [31:0] data);
    int outcome;
    apb_read(addr, data, outcome);
    if (outcome != XFER_OKAY) fail($sformatf("read of 0x%03h did not end OKAY (outcome %0d)", addr, outcome));
  endtask

  task automatic do_read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    do_read_ok(addr, data);
    if (data !== expected) fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, addr, expected));
  endtask

  function automatic logic [31:0] status_expect();
    return {29'h0, en_model, m_proto_flag, 1'b1};
  endfunction

  // Counters are read only while nothing is in flight, so each value is exact.
  task automatic do_check_counters(input string what);
    wait_quiet();
    do_read_expect(A_STATUS, status_expect(), {what, ": STATUS"});
    do_read_expect(A_GROUPS_IN, m_groups_in, {what, ": GROUPS_IN"});
    do_read_expect(A_GROUPS_OUT, m_groups_out, {what, ": GROUPS_OUT"});
    do_read_expect(A_DROPPED, m_dropped, {what, ": DROPPED_BEATS"});
    do_read_expect(A_NONCANON, m_noncanon, {what, ": NONCANON"});
    do_read_expect(A_PROTO_ERRORS, m_proto, {what, ": PROTO_ERRORS"});
    do_read_expect(A_ERR_INFO, 32'(m_err_info), {what, ": ERR_INFO"});
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (beat_q.size() > 0 || asm_state == AS_GROUP || ring_count > 0 || flush_pending) begin
      @(negedge clk);
      guard++;
      if (guard > 200_000) fail("watchdog: stream never drained");
    end
    wait_cycles(8);
  endtask

  task automatic do_write_index(input int i, input logic [31:0] value);
    do_write_ok(A_INDEX + 12'(4 * i), value);
    table_model[i] = value;
    table_known[i] = 1'b1;
  endtask

  task automatic do_readback(input int count);
    int i;
    for (int n = 0; n < count; n++) begin
      if (count >= 256) i = n;
      else i = (n == 0) ? 0 : (n == 1) ? 255 : int'(rand_below(256));
      do_read_expect(A_INDEX + 12'(4 * i), table_model[i], $sformatf("INDEX[%0d] read-back", i));
    end
  endtask

  task automatic make_permutation(output int perm [256]);
    int j;
    int t;
    for (int i = 0; i < 256; i++) perm[i] = i;
    for (int i = 255; i > 0; i--) begin
      j = int'(rand_below(i + 1));
      t = perm[i];
      perm[i] = perm[j];
      perm[j] = t;
    end
  endtask

  // Random pi1 and pi2, Fisher-Yates on the bench generator; the unused bits of
  // each entry get random values, which must read back.
  task automatic do_program_table(input int readbacks);
    int pi1 [256];
    int pi2 [256];
    int t [256];
    logic [31:0] entry;
    make_permutation(pi1);
    make_permutation(pi2);
    for (int j = 0; j < 256; j++) t[pi2[j]] = j;
    for (int i = 0; i < 256; i++) begin
      entry = rand32();
      entry[5:0] = 6'(pi1[i] >> 2);
      entry[15:8] = 8'(t[i]);
      do_write_index(i, entry);
    end
    do_readback(readbacks);
  endtask

  function automatic logic [63:0] special_element();
    case (rand_below(12))
      0: return 64'h0;
      1: return 64'h1;
      2: return P - 1;
      3: return P - 2;
      4: return 64'hFFFF_FFFF_0000_0000;
      5: return 64'h0000_0000_FFFF_FFFF;
      6: return 64'h0000_0001_0000_0000;
      7: return 64'h8000_0000_0000_0000;
      8: return 64'h7FFF_FFFF_8000_0000;
      9: return P - 64'h1_0000_0000;
      10: return 64'hFFFF_FFFE_FFFF_FFFF;
      default: return P >> 1;
    endcase
  endfunction

  function automatic logic [63:0] noncanon_element();
    case (rand_below(4))
      0: return P;
      1: return 64'hFFFF_FFFF_FFFF_FFFF;
      2: return P + 1;
      default: return P + {32'h0, 32'(rand_below(32'hFFFF_FFFE))};
    endcase
  endfunction

  // rates are per 1000 elements
  task automatic do_fill_group(input int noncanon_rate, input int special_rate);
    logic [63:0] x;
    for (int w = 0; w < 64; w++) begin
      for (int r = 0; r < LANES; r++) begin
        x = rand64();
        if (x >= P) x = x - P;
        if (rand_below(1000) < special_rate) x = special_element();
        if (rand_below(1000) < noncanon_rate) x = noncanon_element();
        grp[w][64*r +: 64] = x;
      end
    end
  endtask

  task automatic push_beat(input logic v, input logic s, input beat_t d);
    beat_entry_t entry;
    entry.valid = v;
    entry.start = s;
    entry.data = d;
    beat_q.push_back(entry);
    pushed++;
  endtask

  // beats [first, last) of grp; beat 0 carries the start
  task automatic do_push_range(input int first, input int last);
    beat_t beat;
    int w;
    int k;
    for (int b = first; b < last; b++) begin
      w = b >> 2;
      k = b & 3;
      for (int r = 0; r < LANES; r++) beat[16*r +: 16] = grp[w][64*r + 16*k +: 16];
      push_beat(1'b1, b == 0, beat);
    end
  endtask

  task automatic do_push_idle(input int n);
    for (int i = 0; i < n; i++) push_beat(1'b0, 1'b0, beat_t'({rand64(), rand64()}));
  endtask

  // index in the stream of the next beat pushed
  function automatic longint next_index();
    return pushed;
  endfunction

  task automatic wait_driven(input longint index);
    int guard;
    guard = 0;
    while (driven <= index) begin
      @(negedge clk);
      guard++;
      if (guard > 200_000) fail("watchdog: beat never driven");
    end
  endtask

  // Returns early in cycle c, so a beat pushed now is presented in cycle c.
  task automatic wait_cycle(input longint c);
    if (cycle >= c) fail("bench: target cycle already passed");
    while (cycle < c) begin
      @(posedge clk);
      #(0.1 * clk_period);
    end
    if (beat_q.size() != 0) fail("bench: stream busy at a timed start");
  endtask

  task automatic set_en(input bit en);
    logic [31:0] unused;
    en_settling = 1'b1;
    en_model = en;
    apb_side(1'b1, A_CTRL, {31'h0, en}, unused);
    en_guard_until = cycle + 20;
    en_settling = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // resets, the minimum length of four pclk periods unless a test asks for more

  task automatic core_reset_pulse(input int periods = 4);
    rst_n = 1'b0;
    rst_low = 1'b1;
    rst_fall_cycle = cycle;
    flush_pending = 1'b1;
    flush_cycle = cycle + 3;
    #(periods * pclk_period);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    rst_low = 1'b0;
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    bus_skip_until = $realtime + 3.0 * pclk_period;
    en_model = 1'b0;
    en_settling = 1'b1;
    #(4.0 * pclk_period);
    presetn = 1'b1;
    en_guard_until = cycle + 10;
    en_settling = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // start and end of every run

  initial begin
    failed = 1'b0;
    started = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_prdata_i = '0;
    apb_pready_i = 1'b0;
    apb_pslverr_i = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    pushed = 0;
    driven = 0;
    asm_state = AS_WAIT;
    asm_beats = 0;
    asm_c0 = 0;
    en_model = 1'b0;
    en_settling = 1'b0;
    en_guard_until = -1;
    ring_head = 0;
    ring_count = 0;
    case_expect_valid = 1'b0;
    mon_on = 1'b0;
    hold_known = 1'b0;
    lat_min = 0;
    lat_max = 0;
    lat_count = 0;
    valid_cycles = 0;
    rst_low = 1'b1;
    rst_fall_cycle = 0;
    rst_rise_cycle = NEVER;
    flush_pending = 1'b0;
    flush_cycle = NEVER;
    bus_check_on = 1'b0;
    bus_skip_until = 0.0;
    apb_xfers = 0;
    for (int i = 0; i < 256; i++) begin
      table_model[i] = '0;
      table_known[i] = 1'b0;
    end
    model_clear();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(rand64());

    // Both resets from time zero for exactly the minimum length, out of an unknown state.
    started = 1'b1;
    #(4.0 * pclk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_rise_cycle = cycle;
    rst_low = 1'b0;
    mon_on = 1'b1;
    bus_check_on = 1'b1;
    wait_pclk(4);

    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "gaps": run_gaps();
      "protocol": run_protocol();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_sweep_write": run_reset_sweep(1'b0);
      "reset_sweep_read": run_reset_sweep(1'b1);
      "err_info": run_err_info();
      "err_info_sweep": run_err_info_sweep();
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_quiet();
    if (lat_count > 0) begin
      $display("FIGURE latency_cycles %0d", lat_max);
      if (lat_min != lat_max) fail($sformatf("latency varies from %0d to %0d", lat_min, lat_max));
    end

    // Scan enable goes last: it opens the clock gates, and in a netlist with scan chains it
    // shifts every register, so only the feedthroughs are checked from here on.
    mon_on = 1'b0;
    bus_check_on = 1'b0;
    @(negedge pclk);
    scan_en = 1'b1;
    wait_pclk(2);
    scan_en = 1'b0;
    wait_pclk(2);
    $display("%0d groups checked, %0d APB transfers, %0d cycles", lat_count, apb_xfers, cycle);
    if (!failed) $display("BENCH PASS");
    #(0.01);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained full load

  task automatic run_workload();
    int groups;
    longint gap;
    longint max_gap;
    longint window;
    groups = 8;
    program_table(16);
    set_en(1'b1);
    wait_cycles(30);
    for (int g = 0; g < groups; g++) push_group(0, 0);
    check_counters("workload");

    if (out_starts.size() != groups) fail($sformatf("%0d output groups seen, %0d sent", out_starts.size(), groups));
    max_gap = 0;
    for (int g = 1; g < groups; g++) begin
      gap = out_starts[g] - out_starts[g-1];
      if (gap > max_gap) max_gap = gap;
    end
    $display("FIGURE group_cycles %0d", max_gap);
    if (max_gap != 256) fail($sformatf("groups come out every %0d cycles at full load, not 256", max_gap));

    // the window runs from the first word of the first group to the last word of the last
    window = out_starts[groups-1] + 256 - out_starts[0];
    $display("FIGURE out_bits_per_cycle %0d", (valid_cycles * OUT_W) / window);
    if (valid_cycles != window) fail("out_valid not continuously high at full load");
  endtask

  // ---------------------------------------------------------------------------
  // vectors of the reference model

  task automatic run_vectors();
    string dir;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    set_en(1'b1);
    run_case({dir, "/basic"});
    run_case({dir, "/noncanon"});
    run_case({dir, "/corners"});
  endtask

  task automatic run_case(input string dir);
    logic [31:0] entries [256];
    beat_t beats [256 * MAX_CASE_GROUPS];
    word_t words [256 * MAX_CASE_GROUPS];
    bit seen [256];
    int groups;
    for (int i = 0; i < 256 * MAX_CASE_GROUPS; i++) words[i] = '1;
    for (int i = 0; i < 256; i++) entries[i] = 'x;
    $readmemh({dir, "/index.hex"}, entries);
    $readmemh({dir, "/beats.hex"}, beats);
    $readmemh({dir, "/out.hex"}, words);
    for (int i = 0; i < 256; i++) if (^entries[i] === 1'bx) fail({"cannot read ", dir, "/index.hex"});

    // canonical outputs never hold all ones, so the first such word ends the file
    groups = 0;
    while (groups < MAX_CASE_GROUPS && words[256 * groups][63:0] !== 64'hFFFF_FFFF_FFFF_FFFF) groups++;
    if (groups == 0) fail({"no output words in ", dir, "/out.hex"});
    $display("case %s: %0d groups", dir, groups);

    wait_quiet();
    for (int i = 0; i < 256; i++) seen[i] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      if (seen[entries[i][15:8]]) fail("reference vectors: index field 2 is not a permutation");
      seen[entries[i][15:8]] = 1'b1;
      write_index(i, entries[i]);
    end
    readback_table(8);
    write_ok(A_NONCANON, 32'h0);
    m_noncanon = 0;
    for (int g = 0; g < groups; g++) begin
      // the scoreboard compares itself with the file when the group commits
      wait (asm_state != AS_GROUP && beat_q.size() == 0 && !case_expect_valid);
      for (int j = 0; j < 256; j++) case_expect[j] = words[256 * g + j];
      case_expect_valid = 1'b1;
      for (int b = 0; b < 256; b++) push_beat(1'b1, b == 0, beats[256 * g + b]);
      push_idle(int'(rand_below(24)));
    end
    check_counters({dir, " counters"});
  endtask

  // ---------------------------------------------------------------------------
  // random gaps between groups

  task automatic run_gaps();
    int groups;
    int gap;
    groups = 14;
    program_table(16);
    set_en(1'b1);
    wait_cycles(30);
    for (int g = 0; g < groups; g++) begin
      push_group(15, 60);
      case (rand_below(6))
        0: gap = 0;
        1: gap = 1;
        2: gap = 2 + int'(rand_below(6));
        3: gap = 8 + int'(rand_below(120));
        4: gap = 250 + int'(rand_below(20));
        default: gap = 500 + int'(rand_below(400));
      endcase
      push_idle(gap);
    end
    check_counters("gaps");
    if (m_noncanon == 0) fail("bench: gaps run produced no non-canonical element");
    write_ok(A_NONCANON, 32'h1234);
    m_noncanon = 0;
    check_counters("after NONCANON clear");
  endtask

  // ---------------------------------------------------------------------------
  // group protocol and CTRL.EN

  task automatic run_protocol();
    int k;
    longint at;
    logic [31:0] data;
    int k_valid_low [4];
    int k_restart [4];
    k_valid_low = '{1, 255, 0, 0};
    k_restart = '{1, 254, 0, 0};
    program_table(8);

    // after reset every beat is ignored until a start, enabled or not
    push_idle(3);
    fill_group(0, 0);
    push_range(5, 40);
    push_idle(10);
    check_counters("beats before the first start, EN low");
    set_en(1'b1);
    wait_cycles(30);
    push_range(7, 9);
    push_idle(4);
    check_counters("beats before the first start, EN high");

    // valid low inside a group at beat 1, 255 and random beats
    push_group(0, 0);
    push_idle(3);
    for (int n = 0; n < 4; n++) begin
      k = (k_valid_low[n] == 0) ? 2 + int'(rand_below(250)) : k_valid_low[n];
      fill_group(0, 0);
      push_range(0, k);
      push_idle(6);
      push_group(0, 0);
      push_idle(int'(rand_below(4)));
    end
    check_counters("valid low inside a group");

    // a start inside a group discards it and begins the next
    for (int n = 0; n < 4; n++) begin
      k = (k_restart[n] == 0) ? 2 + int'(rand_below(250)) : k_restart[n];
      fill_group(0, 0);
      push_range(0, k);
      push_group(0, 0);
      push_idle(int'(rand_below(3)));
    end
    check_counters("start inside a group");

    // start on beat 255, back to back with whole groups
    push_group(0, 0);
    fill_group(0, 0);
    push_range(0, 255);
    push_group(0, 0);
    push_group(0, 0);
    check_counters("start on beat 255");

    // single beats without a start after a whole group
    for (int n = 0; n < 3; n++) begin
      push_group(0, 0);
      push_idle(1 + n * 5);
      fill_group(0, 0);
      push_range(10 + n, 11 + n);
      push_idle(3);
    end
    push_group(0, 0);
    check_counters("beat without a start");

    // PROTO_ERR is sticky and write-one-to-clear; the counter clears on any write
    write_ok(A_STATUS, 32'hFFFF_FFFD);
    check_counters("STATUS written with bit 1 clear");
    write_ok(A_STATUS, 32'h0000_0002);
    m_proto_flag = 1'b0;
    m_err_info = '0;
    check_counters("STATUS PROTO_ERR cleared");
    write_ok(A_PROTO_ERRORS, 32'hFFFF_FFFF);
    m_proto = 0;
    check_counters("PROTO_ERRORS cleared");

    // EN low: beats are dropped and counted with no checks, across gaps and stray beats
    set_en(1'b0);
    wait_cycles(30);
    fill_group(0, 0);
    push_range(0, 100);
    push_idle(7);
    push_range(100, 256);
    push_idle(20);
    push_range(30, 33);
    push_idle(5);
    push_range(0, 256);
    check_counters("EN low");

    // EN raised while a dropped group streams in: the whole group is dropped, and
    // stray beats before the next start still belong to it
    fill_group(0, 0);
    at = next_index();
    push_range(0, 256);
    wait_driven(at + 40);
    set_en(1'b1);
    push_idle(30);
    push_range(3, 9);
    push_idle(10);
    push_group(0, 0);
    check_counters("EN raised inside a dropped group");

    // EN cleared inside a group: that group completes, the next one is dropped
    fill_group(0, 0);
    at = next_index();
    push_range(0, 256);
    wait_driven(at + 30);
    set_en(1'b0);
    push_idle(30);
    push_group(0, 0);
    check_counters("EN cleared inside a group");

    // a start inside a group after EN fell begins a dropped group
    set_en(1'b1);
    wait_cycles(30);
    fill_group(0, 0);
    at = next_index();
    push_range(0, 200);
    wait_driven(at + 10);
    set_en(1'b0);
    wait_driven(at + 150);
    push_group(0, 0);
    check_counters("restart after EN fell");

    // a start inside a dropped group after EN rose begins a processed group
    fill_group(0, 0);
    at = next_index();
    push_range(0, 200);
    wait_driven(at + 10);
    set_en(1'b1);
    wait_driven(at + 150);
    push_group(0, 0);
    push_idle(2);
    push_group(0, 0);
    check_counters("restart after EN rose");

    // read-only bits of STATUS ignore writes
    write_ok(A_STATUS, 32'hFFFF_FFF9);
    check_counters("STATUS read-only bits");
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h1) fail("CTRL lost EN");
  endtask

  // ---------------------------------------------------------------------------
  // APB registers, index table, bus sharing

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] bus;
    logic [31:0] value;
    int outcome;
    int waits;
    logic [11:0] addr;
    string what;
    logic [11:0] unmapped [10];
    unmapped = '{12'h00C, 12'h038, 12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC, 12'hC10};

    // reset values, APB-side registers with no wait state
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h0) fail("CTRL reset value");
    apb_side(1'b0, A_APB_STATUS, '0, data);
    if (data !== 32'h0) fail("APB_STATUS shows the core in reset after reset ended");
    apb_side(1'b0, A_CONFIG, '0, data);
    if (data !== CONFIG_VALUE) fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", data, CONFIG_VALUE));
    check_counters("reset values");

    apb_side(1'b1, A_CTRL, 32'hFFFF_FFFF, data);
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h1) fail("CTRL reads other than bit 0 after writing all ones");
    apb_side(1'b1, A_CTRL, 32'hFFFF_FFFE, data);
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h0) fail("CTRL.EN not cleared");

    // writes to the read-only registers
    apb_side_check(1'b1, A_APB_STATUS, 32'hFFFF_FFFF, 1'b1, 0, "APB_STATUS written");
    apb_side_check(1'b1, A_CONFIG, 32'hFFFF_FFFF, 1'b1, 0, "CONFIG written");
    apb_side_check(1'b0, A_CONFIG, '0, 1'b1, 0, "CONFIG after a write");
    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, "APB_STATUS after a write");
    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, "CTRL after writes to APB_STATUS and CONFIG");

    // Every byte offset of the three registers: a read, a write and a read at the next offset,
    // then CTRL. Each write carries the inverse of EN in bit 0, so CTRL flips on its own
    // write and a read-only write that reached CTRL would show.
    for (int offset = 0; offset < 4; offset++) begin
      for (int r = 0; r < 3; r++) begin
        addr = 12'(4 * r + offset);
        value = rand32();
        value[0] = ~en_model;
        what = $sformatf("register 0x%03h at byte offset %0d", 4 * r, offset);
        apb_side_check(1'b0, addr, '0, 1'b1, 0, what);
        apb_side_check(1'b1, addr, value, 1'b1, 0, what);
        apb_side_check(1'b0, 12'(4 * r + (offset + 1) % 4), '0, 1'b1, 0, {what, ", read after the write"});
        apb_side_check(1'b0, A_CTRL | 12'(offset), '0, 1'b1, 0, {what, ", CTRL after the write"});
      end
      check_counters($sformatf("EN_SYNC after the writes at byte offset %0d", offset));
    end
    apb_side_check(1'b1, A_CTRL, 32'h0, 1'b1, 0, "CTRL cleared");

    // own read data is ORed into apb_prdata_i
    for (int n = 0; n < 4; n++) begin
      bus = rand32();
      apb_xfer(1'b0, A_CONFIG, '0, bus, 1'b1, data, outcome, waits);
      if (outcome != XFER_OKAY || data !== (CONFIG_VALUE | bus)) fail("apb_prdata_o is not apb_prdata_i OR own data");
      bus = rand32();
      apb_xfer(1'b1, (n[0] ? A_CONFIG : A_APB_STATUS) | 12'(n), rand32(), bus, 1'b1, data, outcome, waits);
      if (outcome != XFER_ERROR || waits != 0 || data !== bus)
        fail($sformatf("read-only write with apb_prdata_i 0x%08h: %s after %0d wait states, apb_prdata_o 0x%08h",
                       bus, outcome_name(outcome), waits, data));
    end

    // index table while idle, every entry read back, byte offsets ignored
    program_table(256);
    value = table_model[0];
    write_index(0, value ^ 32'h00F0_0000);
    write_ok(A_INDEX | 12'h1, value ^ 32'h0F00_0000);
    read_expect(A_INDEX, value ^ 32'h0F00_0000, "INDEX[0] written at byte offset 1");
    write_index(0, value);
    read_expect(A_INDEX + 12'h3FD, table_model[255], "INDEX[255] read at byte offset 1");

    // unmapped addresses: PSLVERR, read data 0, no effect
    set_en(1'b1);
    for (int n = 0; n < 10; n++) begin
      expect_slverr(1'b0, unmapped[n], '0);
      expect_slverr(1'b1, unmapped[n], 32'h0);
    end
    read_expect(A_ERR_INFO, 32'h0, "ERR_INFO before any error");
    write_ok(A_ERR_INFO, 32'hFFFF_FFFF);
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h1) fail("a write to an unmapped address changed CTRL");
    readback_table(256);
    check_counters("after unmapped writes");

    // another instance's transfers leave this one alone and pass the bus through
    for (int n = 0; n < 6; n++) foreign_xfer(n);
    for (int n = 0; n < 6; n++) foreign_read_only(n);
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h1) fail("a transfer for another instance changed CTRL");
    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, "APB_STATUS after other instances' transfers");
    apb_side_check(1'b0, A_CONFIG, '0, 1'b1, 0, "CONFIG after other instances' transfers");
    for (int n = 1; n < 6; n += 2) read_expect(A_INDEX + 12'(4 * n), table_model[n], "entry after another instance's transfer");
    check_counters("after other instances' transfers");

    // counters and their clear on write, each clear alone
    wait_cycles(30);
    push_group(0, 0);
    push_idle(40);
    push_group(20, 0);
    check_counters("two groups");
    write_ok(A_GROUPS_IN, 32'hFFFF_FFFF);
    m_groups_in = 0;
    check_counters("GROUPS_IN cleared");
    write_ok(A_GROUPS_OUT, 32'h0);
    m_groups_out = 0;
    check_counters("GROUPS_OUT cleared");
    write_ok(A_NONCANON, 32'h5);
    m_noncanon = 0;
    check_counters("NONCANON cleared");
    set_en(1'b0);
    wait_cycles(30);
    push_group(0, 0);
    push_idle(5);
    fill_group(0, 0);
    push_range(0, 17);
    check_counters("dropped beats");
    write_ok(A_DROPPED, 32'h0);
    m_dropped = 0;
    set_en(1'b1);
    wait_cycles(30);
    push_group(0, 0);
    push_idle(3);
    push_range(40, 41);
    check_counters("DROPPED_BEATS cleared, one protocol error");
    write_ok(A_PROTO_ERRORS, 32'h0);
    m_proto = 0;
    check_counters("PROTO_ERRORS cleared, PROTO_ERR still set");
    write_ok(A_STATUS, 32'h2);
    m_proto_flag = 1'b0;
    m_err_info = '0;

    // the core is busy from a group's first beat to its last output word
    for (int n = 0; n < 4; n++) busy_access(n);
    readback_table(256);
    check_counters("after accesses while busy");

    // back-to-back transfers with no idle cycle between them
    apb_xfer(1'b0, A_CONFIG, '0, '0, 1'b0, data, outcome, waits);
    if (data !== CONFIG_VALUE) fail("back-to-back CONFIG");
    value = table_model[4] ^ 32'h00FF_0000;
    apb_xfer(1'b1, A_INDEX + 12'h10, value, '0, 1'b0, data, outcome, waits);
    if (outcome != XFER_OKAY) fail("back-to-back index write");
    table_model[4] = value;
    apb_xfer(1'b0, A_INDEX + 12'h10, '0, '0, 1'b0, data, outcome, waits);
    if (data !== value) fail("back-to-back index read");
    apb_xfer(1'b0, A_STATUS, '0, '0, 1'b1, data, outcome, waits);
    if (data !== status_expect()) fail("back-to-back STATUS read");

    // back-to-back around the PSLVERR of a read-only write, each transfer with its own answer
    apb_side_check(1'b1, A_CONFIG, 32'hFFFF_FFFE, 1'b0, 0, "back-to-back CONFIG write");
    apb_side_check(1'b0, A_CONFIG, '0, 1'b0, 0, "back-to-back CONFIG read after its write");
    apb_side_check(1'b1, A_CTRL, 32'h0, 1'b0, 0, "back-to-back CTRL write after PSLVERR");
    apb_side_check(1'b1, A_APB_STATUS, 32'hFFFF_FFFF, 1'b0, 0, "back-to-back APB_STATUS write");
    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b0, 0, "back-to-back APB_STATUS read after its write");
    apb_side_check(1'b0, A_CTRL, '0, 1'b0, 0, "back-to-back CTRL read");
    apb_side_check(1'b1, A_CONFIG | 12'h2, 32'hFFFF_FFFF, 1'b0, 0, "back-to-back CONFIG write at offset 2");
    apb_side_check(1'b1, A_CTRL | 12'h1, 32'h1, 1'b0, 0, "back-to-back CTRL write at offset 1");
    apb_side_check(1'b1, A_APB_STATUS | 12'h3, 32'hFFFF_FFFE, 1'b0, 0, "back-to-back APB_STATUS write at offset 3");
    value = table_model[5] ^ 32'h0F0F_0000;
    apb_xfer(1'b1, A_INDEX + 12'h14, value, '0, 1'b0, data, outcome, waits);
    if (outcome != XFER_OKAY) fail("back-to-back index write after PSLVERR");
    table_model[5] = value;
    apb_side_check(1'b1, A_CONFIG, 32'hFFFF_FFFE, 1'b0, 0, "back-to-back CONFIG write after an index write");
    apb_xfer(1'b0, A_INDEX + 12'h14, '0, '0, 1'b0, data, outcome, waits);
    if (outcome != XFER_OKAY || data !== value) fail("back-to-back index read after PSLVERR");
    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, "back-to-back CTRL read at the end");
    wait_cycles(30);

    // the table still encodes correctly after all of this
    push_group(0, 20);
    push_idle(1);
    push_group(0, 20);
    check_counters("APB run end");
  endtask

  // A transfer to another instance: psel stays low, that instance answers on the
  // _i inputs.
  task automatic foreign_xfer(input int n);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = (n % 2 == 0) ? A_CTRL : A_INDEX + 12'(4 * n);
    apb_pwrite = (n < 4);
    apb_pwdata = (n % 2 == 0) ? 32'h0 : ~table_model[n];
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (n % 3) @(negedge pclk);
    apb_pready_i = 1'b1;
    apb_prdata_i = rand32();
    apb_pslverr_i = n[0];
    @(negedge pclk);
    apb_penable = 1'b0;
    apb_pready_i = 1'b0;
    apb_prdata_i = '0;
    apb_pslverr_i = 1'b0;
  endtask

  // Another instance's transfer to APB_STATUS or CONFIG: writes with its answer OKAY and
  // PSLVERR, then reads. This instance must pass the answer through unchanged.
  task automatic foreign_read_only(input int n);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = (n[0] ? A_CONFIG : A_APB_STATUS) | 12'(n % 4);
    apb_pwrite = (n < 4);
    apb_pwdata = 32'hFFFF_FFFE;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (n % 2) @(negedge pclk);
    apb_pready_i = 1'b1;
    apb_prdata_i = (n < 4) ? 32'h0 : rand32();
    apb_pslverr_i = n[1];
    #(pclk_period / 4.0);
    if (apb_pready_o !== 1'b1 || apb_pslverr_o !== n[1] || apb_prdata_o !== apb_prdata_i)
      fail($sformatf("%s of 0x%03h for another instance: pready %b, pslverr %b, prdata 0x%08h for 0x%08h",
                     access_kind(n < 4), apb_paddr, apb_pready_o, apb_pslverr_o, apb_prdata_o, apb_prdata_i));
    @(negedge pclk);
    apb_penable = 1'b0;
    apb_pready_i = 1'b0;
    apb_prdata_i = '0;
    apb_pslverr_i = 1'b0;
  endtask

  // Index accesses while a group is in the assembler, stage 1 and stage 2: each
  // ends with PSLVERR and leaves the entry and the output alone.
  task automatic busy_access(input int n);
    longint at;
    int offsets [4];
    int e;
    logic [31:0] data;
    int outcome;
    offsets = '{60, 300, 480, 520};
    e = int'(rand_below(256));
    check_counters("before an access while busy");
    fill_group(0, 0);
    at = next_index();
    push_range(0, 256);
    wait_driven(at);
    wait_cycles(offsets[n]);
    read_ok(A_STATUS, data);
    if (data[0] !== 1'b0) fail("STATUS.IDLE set while a group is in flight");
    apb_write(A_INDEX + 12'(4 * e), ~table_model[e], outcome);
    if (outcome != XFER_ERROR) fail("index write while busy did not end with PSLVERR");
    apb_read(A_INDEX + 12'(4 * e), data, outcome);
    if (outcome != XFER_ERROR) fail("index read while busy did not end with PSLVERR");
    check_counters("after an access while busy");
    read_expect(A_INDEX + 12'(4 * e), table_model[e], "entry after an access while busy");
  endtask

  // ---------------------------------------------------------------------------
  // core reset alone

  task automatic run_core_reset();
    longint at;
    logic [31:0] data;
    int outcome;
    int waits;
    program_table(8);
    set_en(1'b1);
    wait_cycles(30);

    // counters with something in them, then a reset in mid-traffic at full load
    push_group(30, 0);
    fill_group(0, 0);
    push_range(0, 5);
    push_idle(2);
    push_range(9, 10);
    push_idle(10);
    at = next_index();
    for (int g = 0; g < 6; g++) push_group(0, 0);
    wait_driven(at + 2 * 256 + 100);
    @(posedge pclk);
    #(0.7);
    fork
      core_reset_pulse();
      begin
        // Setup phases sampled from the third to the sixth pclk edge after the
        // fall see the core in reset on the APB side for certain.
        wait_pclk(2);
        apb_xfer(1'b0, A_APB_STATUS, '0, '0, 1'b0, data, outcome, waits);
        if (outcome != XFER_OKAY || waits != 0 || data !== 32'h1) fail("APB_STATUS.CORE_RESET not set during core reset");
        apb_xfer(1'b0, A_STATUS, '0, '0, 1'b1, data, outcome, waits);
        if (outcome != XFER_ERROR || waits != 0) fail("core-side read during core reset did not fail at once");
      end
    join
    check_counters("after a core reset at full load");
    apb_side(1'b0, A_APB_STATUS, '0, data);
    if (data !== 32'h0) fail("APB_STATUS.CORE_RESET still set after reset");
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h1) fail("core reset changed CTRL");
    readback_table(16);

    // APB_STATUS written while it reads 1, then read back to back
    @(posedge pclk);
    #(0.7);
    fork
      core_reset_pulse();
      begin
        wait_pclk(2);
        apb_xfer(1'b1, A_APB_STATUS, 32'h0, '0, 1'b0, data, outcome, waits);
        if (outcome != XFER_ERROR || waits != 0 || data !== 32'h0)
          fail($sformatf("APB_STATUS write during core reset: %s after %0d wait states, data 0x%08h",
                         outcome_name(outcome), waits, data));
        apb_xfer(1'b0, A_APB_STATUS, '0, '0, 1'b1, data, outcome, waits);
        if (outcome != XFER_OKAY || waits != 0 || data !== 32'h1) fail("APB_STATUS.CORE_RESET not kept after a write");
      end
    join
    check_counters("after a core reset with APB_STATUS written");
    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, "APB_STATUS after a core reset");
    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, "CTRL after APB_STATUS written in a core reset");

    // reset while a group is only in the output stage
    at = next_index();
    push_group(0, 0);
    wait_driven(at);
    wait_cycles(600);
    #(0.81 * clk_period);
    core_reset_pulse();
    wait_cycles(20);
    push_group(0, 0);
    check_counters("after a core reset during output");

    // reset while a group is in the assembler and another in stage 1
    push_group(0, 0);
    at = next_index();
    push_group(0, 0);
    wait_driven(at + 20);
    #(0.52 * clk_period);
    core_reset_pulse();
    check_counters("after a core reset during input");

    // starts inside the reset, in the first and in the third cycle after it
    for (int n = 0; n < 3; n++) first_cycle_group(n);

    // an index write in the first pclk cycle after rst_n rises
    for (int n = 0; n < 3; n++) access_after_core_reset(n);
    push_group(0, 0);
    check_counters("core reset run end");
  endtask

  // Case 0 starts a group inside the reset and case 1 in the first cycle after
  // rst_n rises; both are ignored. Case 2 starts three cycles after the rise and
  // is processed. A whole group follows each.
  task automatic first_cycle_group(input int n);
    longint target;
    check_counters("before a start near a core reset");
    @(negedge clk);
    #(0.3 * clk_period);
    fork
      core_reset_pulse();
    join_none
    #(0.01);
    if (n == 0) begin
      target = rst_fall_cycle + 12;
    end else begin
      wait (rst_n === 1'b1);
      target = rst_rise_cycle + ((n == 1) ? 1 : 3);
    end
    wait_cycle(target);
    fill_group(0, 0);
    push_range(0, 256);
    push_group(0, 0);
    wait (rst_n === 1'b1);
    check_counters($sformatf("group starting %0d cycles after rst_n rose", target - rst_rise_cycle));
  endtask

  task automatic access_after_core_reset(input int n);
    int e;
    logic [31:0] value;
    logic [31:0] data;
    int outcome;
    e = 10 + n;
    value = rand32();
    value[15:0] = table_model[e][15:0];
    check_counters("before an access after a core reset");
    @(negedge pclk);
    #((2.1 + 3.1 * n) * clk_period);
    core_reset_pulse();
    apb_write(A_INDEX + 12'(4 * e), value, outcome);
    if (outcome == XFER_ABANDONED) fail("bench: access abandoned without an APB reset");
    wait_pclk(6);
    read_ok(A_INDEX + 12'(4 * e), data);
    if (outcome == XFER_OKAY && data !== value) fail("index write right after core reset ended OKAY without effect");
    if (outcome == XFER_ERROR && data !== table_model[e]) fail("index write right after core reset had effect despite PSLVERR");
    table_model[e] = data;
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone

  task automatic run_apb_reset();
    longint at;
    logic [31:0] data;
    logic [31:0] value;
    int outcome;
    int e;
    program_table(8);
    set_en(1'b1);
    wait_cycles(30);
    push_group(20, 0);
    push_idle(50);
    at = next_index();
    for (int g = 0; g < 5; g++) push_group(0, 0);

    // reset while the third group streams in: it completes, later ones are dropped
    wait_driven(at + 2 * 256 + 100);
    #(0.43 * clk_period);
    fork
      apb_reset_pulse();
      begin
        // a select during the reset gets no response and has no effect
        wait_pclk(3);
        apb_psel = 1'b1;
        apb_paddr = A_CTRL;
        apb_pwrite = 1'b1;
        apb_pwdata = 32'h1;
        @(negedge pclk);
        apb_penable = 1'b1;
        @(negedge pclk);
        if (apb_pready_o !== 1'b0) fail("own pready during APB reset");
        apb_idle();
      end
    join
    wait_pclk(3);
    apb_side(1'b0, A_CTRL, '0, data);
    if (data !== 32'h0) fail("APB reset did not clear CTRL");
    check_counters("after an APB reset in mid-traffic");
    set_en(1'b1);
    wait_cycles(30);
    push_group(0, 0);
    push_group(0, 0);
    check_counters("traffic after the APB reset");

    // an access in the first pclk cycle after presetn rises, APB side and core side
    for (int n = 0; n < 4; n++) begin
      check_counters("before an access after an APB reset");
      @(negedge pclk);
      #((1.3 + 2.3 * n) * clk_period);
      apb_reset_pulse();
      if (n < 2) begin
        apb_write(A_CTRL, 32'h1, outcome);
        if (outcome == XFER_ABANDONED) fail("bench: access abandoned after the reset");
        wait_pclk(2);
        apb_side(1'b0, A_CTRL, '0, data);
        if (outcome == XFER_OKAY && data !== 32'h1) fail("CTRL write right after APB reset ended OKAY without effect");
        if (outcome == XFER_ERROR && data !== 32'h0) fail("CTRL write right after APB reset had effect despite PSLVERR");
        en_model = data[0];
        en_guard_until = cycle + 20;
      end else begin
        e = 20 + n;
        value = table_model[e] ^ 32'hA5A5_0000;
        apb_write(A_INDEX + 12'(4 * e), value, outcome);
        if (outcome == XFER_ABANDONED) fail("bench: access abandoned after the reset");
        wait_pclk(4);
        read_ok(A_INDEX + 12'(4 * e), data);
        if (outcome == XFER_OKAY && data !== value) fail("index write right after APB reset ended OKAY without effect");
        if (outcome == XFER_ERROR && data !== table_model[e]) fail("index write right after APB reset had effect despite PSLVERR");
        table_model[e] = data;
      end
    end

    // APB-side accesses with the setup phase at the first, second and third pclk edge after
    // presetn rises, from two phases of the rise. The block's reset ends at the second edge,
    // so setups at the first two are taken up at the third edge, in their access phase.
    for (int n = 0; n < 5; n++) begin
      for (int a = 0; a < 5; a++) access_after_apb_reset(n, a);
    end

    set_en(1'b1);
    wait_cycles(30);
    push_group(0, 0);
    check_counters("APB reset run end");
  endtask

  // Timing n: presetn rises 1.7 ns or 6.2 ns after a falling pclk edge, before or after the
  // rising edge, and the master waits 0 to 2 cycles before its setup phase. Access a: writes
  // to APB_STATUS and CONFIG, then reads of both and a CTRL write at the same timing.
  task automatic access_after_apb_reset(input int n, input int a);
    real rise_phase [5];
    int delays [5];
    logic [11:0] addr;
    int setup_edge;
    string what;
    rise_phase = '{6.2, 1.7, 6.2, 1.7, 6.2};
    delays = '{0, 0, 1, 1, 2};
    setup_edge = delays[n] + ((rise_phase[n] < 5.0) ? 2 : 1);
    addr = (a == 4) ? A_CTRL : a[0] ? A_CONFIG : A_APB_STATUS;
    what = $sformatf("%s of 0x%03h with its setup phase at edge %0d after presetn rose", access_kind(a < 2 || a == 4),
                     addr, setup_edge);
    @(negedge pclk);
    #(rise_phase[n]);
    apb_reset_pulse();
    repeat (delays[n]) @(negedge pclk);
    apb_side_check(a < 2 || a == 4, addr, 32'hFFFF_FFFF, 1'b1, (setup_edge < 3) ? 3 - setup_edge : 0, what);
    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, {what, ", CTRL after it"});
    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, {what, ", APB_STATUS after it"});
    apb_side_check(1'b0, A_CONFIG, '0, 1'b1, 0, {what, ", CONFIG after it"});
  endtask

  // ---------------------------------------------------------------------------
  // resets in each pclk cycle of an index write or a STATUS read

  task automatic run_reset_sweep(input bit is_read);
    real phases [3];
    logic [31:0] data;
    int outcome;
    int waits;
    phases = '{0.35, 3.65, 7.15};
    for (int n = 0; n < 3; n++) sweep_outcomes[n] = 0;

    // the sweep covers the transfer from its setup phase to beyond its end
    write_index(0, 32'h0);
    if (is_read) apb_xfer(1'b0, A_STATUS, '0, '0, 1'b1, data, outcome, waits);
    else apb_xfer(1'b1, A_INDEX, 32'h0, '0, 1'b1, data, outcome, waits);
    if (outcome != XFER_OKAY) fail("reference transfer before the reset sweep did not end OKAY");
    if (waits + 2 > 8) fail("bench: the reset sweep is shorter than the transfer");
    $display("transfer without reset: %0d pclk cycles", waits + 2);

    for (int kind = 0; kind < 5; kind++) begin
      for (int k = 0; k < 8; k++) begin
        for (int ph = 0; ph < 3; ph++) sweep_one(is_read, kind, k, phases[ph]);
      end
    end
    $display("transfers across a reset: %0d OKAY, %0d PSLVERR, %0d abandoned",
             sweep_outcomes[XFER_OKAY], sweep_outcomes[XFER_ERROR], sweep_outcomes[XFER_ABANDONED]);
    if (sweep_outcomes[XFER_OKAY] == 0 || sweep_outcomes[XFER_ERROR] == 0)
      fail("bench: the reset sweep never reached both outcomes");
    program_table(8);
    set_en(1'b1);
    wait_cycles(30);
    push_group(0, 0);
    push_group(0, 0);
    check_counters("reset sweep end");
  endtask

  // kind 0 core reset, 1 APB reset, 2 both together, 3 core first, 4 APB first;
  // the reset falls k pclk periods plus phase after the setup phase is driven
  task automatic sweep_one(input bit is_read, input int kind, input int k, input real phase);
    int e;
    int f;
    logic [31:0] value;
    logic [31:0] value_f;
    logic [31:0] data;
    logic [31:0] rdata;
    int outcome;
    int outcome_f;
    int waits;
    e = int'(rand_below(256));
    f = (e + 1 + int'(rand_below(255))) % 256;
    value = rand32();
    value_f = rand32();
    if (!table_known[e]) write_index(e, rand32());
    if (!table_known[f]) write_index(f, rand32());
    fork
      begin
        if (is_read) apb_xfer(1'b0, A_STATUS, '0, '0, 1'b1, rdata, outcome, waits);
        else apb_xfer(1'b1, A_INDEX + 12'(4 * e), value, '0, 1'b1, rdata, outcome, waits);
      end
      begin
        @(negedge pclk);
        #(k * pclk_period + phase);
        case (kind)
          0: core_reset_pulse();
          1: apb_reset_pulse();
          2: fork
               core_reset_pulse();
               apb_reset_pulse();
             join
          3: fork
               core_reset_pulse();
               begin
                 #(13.7);
                 apb_reset_pulse();
               end
             join
          default: fork
               apb_reset_pulse();
               begin
                 #(17.3);
                 core_reset_pulse();
               end
             join
        endcase
      end
    join

    sweep_outcomes[outcome]++;

    // the first access after the last reset rises
    apb_write(A_INDEX + 12'(4 * f), value_f, outcome_f);
    if (outcome_f == XFER_ABANDONED) fail("bench: first access after reset abandoned");
    wait_pclk(8);

    if (is_read) begin
      if (outcome == XFER_OKAY && rdata !== 32'h1) fail($sformatf("STATUS read across a reset returned 0x%08h", rdata));
    end else begin
      read_ok(A_INDEX + 12'(4 * e), data);
      if (outcome == XFER_OKAY && data !== value) fail("index write across a reset ended OKAY without effect");
      if (outcome == XFER_ERROR && data !== table_model[e]) fail("index write across a reset had effect despite PSLVERR");
      if (outcome == XFER_ABANDONED && data !== table_model[e] && data !== value)
        fail("abandoned index write left neither the old nor the new value");
      table_model[e] = data;
    end
    read_ok(A_INDEX + 12'(4 * f), data);
    if (outcome_f == XFER_OKAY && data !== value_f) fail("first index write after a reset ended OKAY without effect");
    if (outcome_f == XFER_ERROR && data !== table_model[f]) fail("first index write after a reset had effect despite PSLVERR");
    table_model[f] = data;
    read_expect(A_STATUS, 32'h1, "STATUS after a reset");
    read_expect(A_APB_STATUS, 32'h0, "APB_STATUS after a reset");
  endtask

  // ---------------------------------------------------------------------------
  // ERR_INFO: the first protocol error, its clear, resets and the register's address

  task automatic clear_proto_err();
    wait_quiet();
    write_ok(A_STATUS, 32'h2);
    m_proto_flag = 1'b0;
    m_err_info = '0;
  endtask

  // the bench model against a value written out, then the design against both
  task automatic expect_err_info(input logic [9:0] value, input string what);
    wait_quiet();
    if (m_err_info !== value) fail($sformatf("bench model holds ERR_INFO 0x%03h, expected 0x%03h (%s)", m_err_info, value, what));
    check_counters(what);
  endtask

  // in_valid low at beat k of a new group, with PROTO_ERR cleared before
  task automatic make_error(input int k);
    clear_proto_err();
    push_range(0, k);
    push_idle(2);
    wait_quiet();
    if (m_err_info !== {2'd1, 8'(k)}) fail("bench model missed in_valid low inside a group");
    read_expect(A_ERR_INFO, {22'h0, 2'd1, 8'(k)}, $sformatf("in_valid low at beat %0d", k));
  endtask

  // Back-to-back ERR_INFO reads from the moment the last reset rises. While the APB side
  // still sees the core in reset each ends with PSLVERR at once, so the first OKAY is the
  // first access after the reset ended. After an APB reset the first one may be taken up
  // in its access phase, one wait state late.
  task automatic reads_after_reset(input logic [9:0] expected, input bit core, input bit apb, input string what);
    logic [31:0] data;
    int outcome;
    int waits;
    int refused;
    refused = 0;
    do begin
      apb_xfer(1'b0, A_ERR_INFO, '0, '0, 1'b0, data, outcome, waits);
      if (outcome == XFER_ERROR) begin
        refused++;
        if (!core) fail({what, ": ERR_INFO read refused after an APB reset alone"});
        if (data !== 32'h0) fail({what, ": ERR_INFO read with PSLVERR returned data"});
        if (waits > ((apb && refused == 1) ? 1 : 0))
          fail($sformatf("%s: refused ERR_INFO read took %0d wait states", what, waits));
        if (refused > 8) fail({what, ": ERR_INFO reads refused long after the reset"});
      end else if (outcome != XFER_OKAY) begin
        fail({what, ": ERR_INFO read after the reset abandoned"});
      end
    end while (outcome != XFER_OKAY);
    if (data !== 32'(expected))
      fail($sformatf("%s: first ERR_INFO read after the reset returned 0x%08h, expected 0x%03h", what, data, expected));
    @(negedge pclk);
    apb_idle();
    $display("%s: %0d ERR_INFO reads refused before the first OKAY", what, refused);
  endtask

  task automatic run_err_info();
    int ks [4];
    logic [31:0] data;
    logic [9:0] held;
    int outcome;
    int waits;
    int pending_outcomes [2][3];
    bit is_write;
    string access_name;
    int answer_waits;
    program_table(4);
    set_en(1'b1);
    wait_cycles(30);

    // beats before the first start raise no error
    fill_group(0, 0);
    push_range(3, 9);
    push_idle(2);
    push_range(20, 21);
    expect_err_info(10'h000, "beats before the first start");

    // in_valid low at beat k
    ks = '{1, 37, 255, 2 + int'(rand_below(250))};
    for (int n = 0; n < 4; n++) begin
      clear_proto_err();
      fill_group(0, 0);
      push_range(0, ks[n]);
      push_idle(4);
      expect_err_info({2'd1, 8'(ks[n])}, $sformatf("in_valid low at beat %0d", ks[n]));
    end

    // a start at beat k discards the group, and the group it begins must come out
    ks = '{1, 200, 2 + int'(rand_below(250)), 255};
    for (int n = 0; n < 4; n++) begin
      clear_proto_err();
      fill_group(0, 0);
      push_range(0, ks[n]);
      push_group(0, 0);
      expect_err_info({2'd2, 8'(ks[n])}, $sformatf("start at beat %0d", ks[n]));
    end

    // later errors of every kind are counted, ERR_INFO keeps the first
    fill_group(0, 0);
    push_range(0, 9);
    push_idle(3);
    push_range(7, 8);
    push_range(0, 30);
    push_range(0, 256);
    expect_err_info(10'h2FF, "errors while PROTO_ERR is set");
    write_ok(A_STATUS, 32'hFFFF_FFFD);
    expect_err_info(10'h2FF, "STATUS written with bit 1 at 0");

    // 0x028 to 0x02B reach ERR_INFO through the core, and writes there change nothing
    for (int a = 0; a < 4; a++) begin
      apb_xfer(1'b0, A_ERR_INFO | 12'(a), '0, '0, 1'b1, data, outcome, waits);
      if (outcome != XFER_OKAY || waits < 2 || data !== 32'h2FF)
        fail($sformatf("read of 0x%03h: outcome %0d after %0d wait states, data 0x%08h",
                       A_ERR_INFO | 12'(a), outcome, waits, data));
      apb_xfer(1'b1, A_ERR_INFO | 12'(a), (a == 1) ? 32'h2 : (a == 2) ? 32'h0 : 32'hFFFF_FFFF, '0, 1'b1,
               data, outcome, waits);
      if (outcome != XFER_OKAY || waits < 2)
        fail($sformatf("write to 0x%03h: outcome %0d after %0d wait states", A_ERR_INFO | 12'(a), outcome, waits));
    end
    for (int w = 0; w < 2; w++) begin
      apb_xfer(w[0], 12'h02C, 32'hFFFF_FFFF, '0, 1'b1, data, outcome, waits);
      if (outcome != XFER_ERROR || waits != 0 || data !== 32'h0)
        fail($sformatf("0x02C: outcome %0d after %0d wait states, data 0x%08h", outcome, waits, data));
    end
    expect_err_info(10'h2FF, "after writes to 0x028 to 0x02C");

    // a beat without a start right after a committed group, both stages busy
    clear_proto_err();
    fill_group(0, 0);
    push_range(0, 256);
    push_range(7, 8);
    expect_err_info(10'h300, "beat without a start after a committed group");

    // the same with no group in flight and both stages idle, after a committed
    // and after a discarded group
    for (int n = 0; n < 2; n++) begin
      fill_group(0, 0);
      push_range(0, (n == 0) ? 256 : 6);
      push_idle(2);
      clear_proto_err();
      check_counters("idle before a beat without a start");
      wait_cycles(40);
      push_range(7, 8);
      expect_err_info(10'h300, "beat without a start while idle");
    end

    // errors in consecutive cycles
    clear_proto_err();
    push_range(0, 17);
    push_idle(1);
    push_range(7, 8);
    expect_err_info(10'h111, "in_valid low at beat 17, then a beat without a start");
    clear_proto_err();
    push_range(0, 50);
    push_range(0, 1);
    push_idle(1);
    expect_err_info(10'h232, "start at beat 50, then in_valid low at beat 1");
    clear_proto_err();
    push_range(7, 9);
    expect_err_info(10'h300, "two beats without a start");

    // dropping periods raise no error and leave ERR_INFO alone, held or clear
    for (int n = 0; n < 2; n++) begin
      set_en(1'b0);
      wait_cycles(30);
      push_group(0, 0);
      push_idle(3);
      push_range(7, 9);
      push_range(0, 40);
      push_idle(2);
      push_range(50, 52);
      expect_err_info((n == 0) ? 10'h300 : 10'h000, "dropping period");
      set_en(1'b1);
      wait_cycles(30);
      push_group(0, 0);
      clear_proto_err();
    end

    // core reset alone clears ERR_INFO, and beats before the next start raise nothing
    make_error(77);
    core_reset_pulse();
    reads_after_reset(10'h000, 1'b1, 1'b0, "core reset");
    push_range(7, 12);
    push_idle(2);
    push_range(7, 8);
    expect_err_info(10'h000, "beats after a core reset before the first start");

    // APB reset alone keeps it
    make_error(99);
    apb_reset_pulse();
    reads_after_reset(10'h163, 1'b0, 1'b1, "APB reset");
    expect_err_info(10'h163, "after an APB reset");
    set_en(1'b1);
    wait_cycles(30);

    // both together
    make_error(128);
    fork
      core_reset_pulse();
      apb_reset_pulse();
    join
    reads_after_reset(10'h000, 1'b1, 1'b1, "both resets");
    expect_err_info(10'h000, "after both resets");
    set_en(1'b1);
    wait_cycles(30);

    // a write and a read of ERR_INFO while APB_STATUS.CORE_RESET = 1
    for (int n = 0; n < 2; n++) begin
      make_error(5 + n);
      @(posedge pclk);
      #(0.7);
      fork
        core_reset_pulse();
        begin
          wait_pclk(2);
          apb_xfer(1'b0, A_APB_STATUS, '0, '0, 1'b0, data, outcome, waits);
          if (outcome != XFER_OKAY || waits != 0 || data !== 32'h1) fail("APB_STATUS.CORE_RESET not set during core reset");
          apb_xfer(n == 0, A_ERR_INFO, 32'hFFFF_FFFF, '0, 1'b1, data, outcome, waits);
          if (outcome != XFER_ERROR || waits != 0 || data !== 32'h0)
            fail($sformatf("ERR_INFO %s during core reset: outcome %0d after %0d wait states", (n == 0) ? "write" : "read",
                           outcome, waits));
        end
      join
      wait_pclk(6);
      expect_err_info(10'h000, "after an ERR_INFO access during core reset");
    end

    // A write or a read of ERR_INFO pending when rst_n falls. The first pair sends its request
    // into a core already in reset and held there past six wait states, so it must be refused.
    // The last pair lets rst_n fall after the answer is registered, so it must end OKAY. The
    // core reset clears ERR_INFO anyway, so a write is checked for no effect on CTRL and the table.
    for (int w = 0; w < 2; w++)
      for (int o = 0; o < 3; o++) pending_outcomes[w][o] = 0;
    for (int n = 0; n < 10; n++) begin
      is_write = n[0];
      access_name = is_write ? "write" : "read";
      held = {2'd1, 8'(3 + n)};
      make_error(3 + n);
      fork
        apb_xfer(is_write, A_ERR_INFO, 32'hFFFF_FFFE, '0, 1'b1, data, outcome, waits);
        begin
          @(negedge pclk);
          if (n >= 8) begin
            answer_waits = 0;
            while (apb_pready_o !== 1'b1 && answer_waits < 10) begin
              answer_waits++;
              @(negedge pclk);
            end
            if (apb_pready_o !== 1'b1) fail("bench: no answer to wait for before rst_n falls");
            #(2.1);
            core_reset_pulse();
          end else begin
            #((n / 2) * pclk_period + 2.1);
            core_reset_pulse((n < 2) ? 8 : 4);
          end
        end
      join
      if (outcome == XFER_ABANDONED) fail("bench: access abandoned without an APB reset");
      pending_outcomes[is_write][outcome]++;

      // forced outcomes
      if (n < 2 && outcome != XFER_ERROR)
        fail({"ERR_INFO ", access_name, " sent into a core in reset ended OKAY"});
      if (n >= 8 && outcome != XFER_OKAY)
        fail({"ERR_INFO ", access_name, " answered before rst_n fell ended with PSLVERR"});

      // OKAY with its effect, or PSLVERR without
      if (outcome == XFER_ERROR && data !== 32'h0) fail("ERR_INFO access refused at a core reset returned data");
      if (outcome == XFER_OKAY && !is_write && data !== 32'(held) && (n >= 8 || data !== 32'h0))
        fail($sformatf("ERR_INFO read across a core reset returned 0x%08h, held 0x%03h", data, held));
      wait_pclk(8);
      expect_err_info(10'h000, "after an ERR_INFO access pending at a core reset");
      if (is_write) begin
        apb_side(1'b0, A_CTRL, '0, data);
        if (data !== 32'h1) fail("a write to ERR_INFO pending at a core reset changed CTRL");
        read_expect(A_INDEX + 12'(4 * 10), table_model[10], "INDEX[10] after a write to ERR_INFO at a core reset");
      end
    end
    $display("ERR_INFO accesses pending at a core reset: reads %0d OKAY, %0d PSLVERR, writes %0d OKAY, %0d PSLVERR",
             pending_outcomes[0][XFER_OKAY], pending_outcomes[0][XFER_ERROR],
             pending_outcomes[1][XFER_OKAY], pending_outcomes[1][XFER_ERROR]);
    if (pending_outcomes[0][XFER_OKAY] == 0 || pending_outcomes[0][XFER_ERROR] == 0)
      fail("ERR_INFO reads pending at a core reset did not end both ways");
    if (pending_outcomes[1][XFER_OKAY] == 0 || pending_outcomes[1][XFER_ERROR] == 0)
      fail("ERR_INFO writes pending at a core reset did not end both ways");
    readback_table(256);

    push_group(0, 0);
    check_counters("err_info run end");
  endtask

  // ---------------------------------------------------------------------------
  // ERR_INFO at the edges where it loads and clears

  localparam int SWEEP_COUNT = 0;
  localparam int SWEEP_CLEAR = 1;
  localparam int SWEEP_CLEAR_FREE = 2;
  localparam int SWEEP_READ_STRAY = 3;
  localparam int SWEEP_READ_STATUS = 4;
  localparam int SWEEP_READ_LOW = 5;
  localparam int SWEEP_KINDS = 6;
  localparam int SWEEP_FIRST = 16;
  localparam int SWEEP_LAST = 92;

  // Each case issues one core-side access at a fixed point after a pclk falling edge and
  // puts one protocol error into cycle c0 + offset. The access commits at some edge that the
  // bench cannot see; late is 1 when that edge is at or before the one that counts the error.
  //   count        PROTO_ERRORS written, a beat without a start
  //   clear        STATUS bit 1 cleared while ERR_INFO holds 0x105, a beat without a start
  //   clear_free   STATUS bit 1 cleared while PROTO_ERR is 0, a beat without a start
  //   read_stray   ERR_INFO read, a beat without a start
  //   read_status  STATUS read, a beat without a start
  //   read_low     ERR_INFO read, in_valid low at beat 2
  task automatic sweep_case(input int kind, input int offset, output bit late);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] info;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [9:0] error;
    logic [11:0] addr;
    int outcome;
    int waits;
    int pre_beats;
    longint c0;

    if (kind == SWEEP_CLEAR) make_error(5);
    else if (kind != SWEEP_COUNT) clear_proto_err();
    pre_beats = (kind == SWEEP_READ_LOW) ? 2 : 0;
    error = (kind == SWEEP_READ_LOW) ? 10'h102 : 10'h300;
    case (kind)
      SWEEP_COUNT: addr = A_PROTO_ERRORS;
      SWEEP_CLEAR, SWEEP_CLEAR_FREE, SWEEP_READ_STATUS: addr = A_STATUS;
      default: addr = A_ERR_INFO;
    endcase

    @(negedge pclk);
    c0 = cycle;
    fork
      begin
        wait_pclk(1);
        apb_xfer(kind <= SWEEP_CLEAR_FREE, addr, (kind == SWEEP_COUNT) ? rand32() : 32'h2, '0, 1'b1, data, outcome, waits);
      end
      begin
        wait_cycle(c0 + longint'(offset - pre_beats));
        if (pre_beats > 0) push_range(0, pre_beats);
        else push_range(7, 8);
      end
    join
    if (outcome != XFER_OKAY) fail($sformatf("sweep access to 0x%03h did not end OKAY", addr));
    wait_quiet();

    case (kind)
      SWEEP_COUNT: begin
        read_ok(A_PROTO_ERRORS, data);
        if (data !== 32'h0 && data !== 32'h1)
          fail($sformatf("PROTO_ERRORS written against an error %0d cycles on reads %0d", offset, data));
        late = data[0];
        m_proto = data;
      end
      SWEEP_CLEAR, SWEEP_CLEAR_FREE: begin
        read_ok(A_STATUS, status);
        read_ok(A_ERR_INFO, info);
        if (status[1] === 1'b0 && info === 32'h0) late = 1'b0;
        else if (status[1] === 1'b1 && info === 32'h300) late = 1'b1;
        else fail($sformatf("clear against an error %0d cycles on: PROTO_ERR %b, ERR_INFO 0x%08h",
                            offset, status[1], info));
        m_proto_flag = late;
        m_err_info = late ? 10'h300 : 10'h000;
        read_expect(A_PROTO_ERRORS, m_proto, "PROTO_ERRORS after a clear against an error");
      end
      default: begin
        if (kind == SWEEP_READ_STATUS) begin
          old_value = {29'h0, en_model, 2'b01};
          new_value = {29'h0, en_model, 2'b11};
        end else begin
          old_value = 32'h0;
          new_value = 32'(error);
        end
        if (data === old_value) late = 1'b1;
        else if (data === new_value) late = 1'b0;
        else fail($sformatf("read of 0x%03h against an error %0d cycles on returned 0x%08h", addr, offset, data));
        if (m_err_info !== error) fail("bench model missed the error of a sweep case");
        read_expect(A_ERR_INFO, 32'(error), "ERR_INFO after a read against an error");
      end
    endcase
  endtask

  task automatic run_err_info_sweep();
    bit late [SWEEP_KINDS][SWEEP_LAST + 1];
    int edge_at [SWEEP_KINDS];
    string names [SWEEP_KINDS];
    names = '{"PROTO_ERRORS write", "STATUS clear over a held error", "STATUS clear with PROTO_ERR at 0",
              "ERR_INFO read, stray beat", "STATUS read, stray beat", "ERR_INFO read, in_valid low"};
    set_en(1'b1);
    wait_cycles(30);
    fill_group(0, 0);
    push_range(0, 3);
    push_idle(2);

    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++)
      for (int kind = 0; kind < SWEEP_KINDS; kind++) sweep_case(kind, d, late[kind][d]);

    // each sweep must turn exactly once, with cases on both sides
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      edge_at[kind] = -1;
      for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
        if (late[kind][d] && edge_at[kind] < 0) edge_at[kind] = d;
        if (!late[kind][d] && edge_at[kind] >= 0)
          fail($sformatf("%s sweep turns back at offset %0d", names[kind], d));
      end
      if (edge_at[kind] < 0) fail($sformatf("%s sweep never saw the error after the access", names[kind]));
      if (edge_at[kind] == SWEEP_FIRST) fail($sformatf("%s sweep never saw the error before the access", names[kind]));
      $display("%s: error at the commit edge or later from offset %0d", names[kind], edge_at[kind]);
    end

    // Both writes are launched alike, so they commit at the same edge. At that edge the
    // counter keeps the error's count, and the clear must lose to the error as well.
    for (int kind = SWEEP_CLEAR; kind <= SWEEP_CLEAR_FREE; kind++)
      if (edge_at[kind] != edge_at[SWEEP_COUNT])
        fail($sformatf("%s turns at offset %0d, PROTO_ERRORS write at %0d: error and clear at one edge",
                       names[kind], edge_at[kind], edge_at[SWEEP_COUNT]));
    // ERR_INFO loads at the edge that sets PROTO_ERR, for either kind of error
    if (edge_at[SWEEP_READ_STRAY] != edge_at[SWEEP_READ_STATUS] || edge_at[SWEEP_READ_LOW] != edge_at[SWEEP_READ_STATUS])
      fail("ERR_INFO and STATUS.PROTO_ERR do not change at the same edge");

    clear_proto_err();
    check_counters("err_info_sweep run end");
  endtask

endmodule
