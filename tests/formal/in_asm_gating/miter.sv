// Formal-only top: the clock-gated in_asm beside release 1.7's on the same inputs
module in_asm_gating_miter #(
  parameter int LANES = 8,
  parameter bit CheckLemmas = 1'b1,
  parameter bit PowerUpReset = 1'b0
) (
  input  logic                step,
  input  logic                clk,
  input  logic                core_rst,
  input  logic                en_sync,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [16*LANES-1:0] in_data
);

  // design and release 1.7

  logic                design_commit;
  logic                design_commit_q;
  logic                design_fill_bank;
  logic                design_write_next;
  logic [5:0]          design_write_addr;
  logic [64*LANES-1:0] design_write_data;
  logic                design_busy;
  logic                design_evt_dropped;
  logic                design_evt_proto_err;
  logic [1:0]          design_evt_err_kind;
  logic [7:0]          design_evt_err_beat;
  logic [3:0]          design_evt_noncanon;

  logic                old_commit;
  logic                old_commit_q;
  logic                old_fill_bank;
  logic                old_write_next;
  logic [5:0]          old_write_addr;
  logic [64*LANES-1:0] old_write_data;
  logic                old_busy;
  logic                old_evt_dropped;
  logic                old_evt_proto_err;
  logic [1:0]          old_evt_err_kind;
  logic [7:0]          old_evt_err_beat;
  logic [3:0]          old_evt_noncanon;

  // Release 1.7 has no scan enable, so the gated copy runs with it held low.
  in_asm #(
    .LANES(LANES)
  ) u_design (
    .clk,
    .core_rst,
    .scan_en(1'b0),
    .en_sync,
    .in_valid,
    .in_start,
    .in_data,
    .commit(design_commit),
    .commit_q(design_commit_q),
    .fill_bank(design_fill_bank),
    .write_next(design_write_next),
    .write_addr(design_write_addr),
    .write_data(design_write_data),
    .busy(design_busy),
    .evt_dropped(design_evt_dropped),
    .evt_proto_err(design_evt_proto_err),
    .evt_err_kind(design_evt_err_kind),
    .evt_err_beat(design_evt_err_beat),
    .evt_noncanon(design_evt_noncanon)
  );

  in_asm_release17 #(
    .LANES(LANES)
  ) u_old (
    .clk,
    .core_rst,
    .en_sync,
    .in_valid,
    .in_start,
    .in_data,
    .commit(old_commit),
    .commit_q(old_commit_q),
    .fill_bank(old_fill_bank),
    .write_next(old_write_next),
    .write_addr(old_write_addr),
    .write_data(old_write_data),
    .busy(old_busy),
    .evt_dropped(old_evt_dropped),
    .evt_proto_err(old_evt_proto_err),
    .evt_err_kind(old_evt_err_kind),
    .evt_err_beat(old_evt_err_beat),
    .evt_noncanon(old_evt_noncanon)
  );

  // Flops on step run on the solver's global step. The sby script turns them into
  // plain state, so the edges of clk are seen exactly as the two copies see them.

  logic                first_q = 1'b1;
  logic                clk_q;
  logic                core_rst_q;
  logic                en_sync_q;
  logic                in_valid_q;
  logic                in_start_q;
  logic [16*LANES-1:0] in_data_q;
  logic                clk_rise;

  always_ff @(posedge step) begin
    first_q <= 1'b0;
    clk_q <= clk;
    core_rst_q <= core_rst;
    en_sync_q <= en_sync;
    in_valid_q <= in_valid;
    in_start_q <= in_start;
    in_data_q <= in_data;
  end

  assign clk_rise = clk && !clk_q;

  // inputs change only in steps without a rising edge of clk
  always_comb begin
    if (!first_q && clk_rise) begin
      assume (core_rst == core_rst_q);
      assume (en_sync == en_sync_q);
      assume (in_valid == in_valid_q);
      assume (in_start == in_start_q);
      assume (in_data == in_data_q);
    end
  end

  // With PowerUpReset the first edge of clk samples core_rst high, so a counterexample
  // starts from the state after a reset.
  logic clk_seen_q = 1'b0;

  always_ff @(posedge step) begin
    clk_seen_q <= clk_seen_q || clk_rise;
  end

  always_comb begin
    if (PowerUpReset && !clk_seen_q) begin
      assume (core_rst);
    end
  end

  // Valid beats in a row at the edges of clk, up to four. While it is four the two shift
  // registers hold the same beats, and each step down leaves one more of the oldest apart.
  logic [2:0] run_q;

  always_ff @(posedge clk) begin
    if (!u_design.valid_q || core_rst) begin
      run_q <= 3'd0;
    end else if (run_q < 3'd4) begin
      run_q <= run_q + 3'd1;
    end
  end

  // A core reset keeps the write register shut at the edge at which it acts, where release
  // 1.7's loads, so the two may differ from then until the next word is loaded. The message
  // bank clears its write enable at that edge, so such a word is never written; the port is
  // compared in the cycle after each edge that requests a write.
  logic write_stale_q = 1'b0;
  logic write_used_q = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_stale_q <= 1'b1;
    end else if (u_design.word_valid_q) begin
      write_stale_q <= 1'b0;
    end
    write_used_q <= design_write_next && !core_rst;
  end

  // state of the two copies
`define SAME(path) (u_design.path == u_old.path)
  logic control_equal;
  logic data_equal;
  logic shift_equal;
  logic group_run;

  assign control_equal =
    `SAME(valid_q) &&
    `SAME(start_q) &&
    (u_design.mode == 2'(u_old.mode)) &&
    `SAME(beat) &&
    `SAME(word_valid_q) &&
    `SAME(word_addr_q) &&
    `SAME(commit_q) &&
    `SAME(fill_bank) &&
    `SAME(evt_dropped) &&
    `SAME(evt_proto_err) &&
    `SAME(noncanon_q) &&
    `SAME(evt_noncanon) &&
    `SAME(evt_err_kind) &&
    `SAME(evt_err_beat) &&
    (write_stale_q || `SAME(write_data));

  assign data_equal = !u_design.valid_q || `SAME(data_q);

  assign shift_equal =
    (run_q <= 3'd4) &&
    (run_q < 3'd1 || `SAME(shift_q[3])) &&
    (run_q < 3'd2 || `SAME(shift_q[2])) &&
    (run_q < 3'd3 || `SAME(shift_q[1])) &&
    (run_q < 3'd4 || `SAME(shift_q[0]));

  // A beat count of b inside a group means b valid beats in a row, and a word is written
  // only after its fourth.
  assign group_run =
    (!u_design.in_group || (11'(run_q) >= ((u_design.beat < 8'd4) ? 11'(u_design.beat) : 11'd4))) &&
    (!u_design.word_valid_q || run_q == 3'd4);
`undef SAME

  // both copies power up in the same unknown state, with clk low
  always_comb begin
    if (first_q) begin
      assume (!clk);
      assume (control_equal);
      assume (u_design.data_q == u_old.data_q);
      assume (u_design.shift_q[3] == u_old.shift_q[3]);
      assume (u_design.shift_q[2] == u_old.shift_q[2]);
      assume (u_design.shift_q[1] == u_old.shift_q[1]);
      assume (u_design.shift_q[0] == u_old.shift_q[0]);
      assume (run_q == 3'd4);
    end
  end

  // lemmas for the induction
  always_comb begin
    if (CheckLemmas) begin
      assert (control_equal);
      assert (data_equal);
      assert (shift_equal);
      assert (group_run);
      assert (!(write_used_q && write_stale_q));
    end
  end

  // ports
  always_comb begin
    assert (design_commit == old_commit);
    assert (design_commit_q == old_commit_q);
    assert (design_fill_bank == old_fill_bank);
    assert (design_write_next == old_write_next);
    assert (design_write_addr == old_write_addr);
    assert (!write_used_q || design_write_data == old_write_data);
    assert (design_busy == old_busy);
    assert (design_evt_dropped == old_evt_dropped);
    assert (design_evt_proto_err == old_evt_proto_err);
    assert (design_evt_err_kind == old_evt_err_kind);
    assert (design_evt_err_beat == old_evt_err_beat);
    assert (design_evt_noncanon == old_evt_noncanon);
  end

  // After the first edge: a word with an element at or above p, and a word written after the
  // two shift registers have held different beats.
  logic apart_seen_q = 1'b0;

  always_ff @(posedge step) begin
    if (clk_seen_q && (u_design.shift_q[0] != u_old.shift_q[0])) begin
      apart_seen_q <= 1'b1;
    end
  end

  always_comb begin
    cover (clk_seen_q && design_write_next && u_design.noncanon != '0);
    cover (apart_seen_q && design_write_next);
  end

endmodule
