// Formal-only top: apb_regs beside a mutant copy on the same inputs
module apb_mutant_lanes4_miter #(
  parameter int LANES = 4,
  parameter int ClockEdges = 2,
  parameter int ResetEdges = 4,
  parameter bit EveryReset = 1'b1,
  parameter bit SameFlops = 1'b1,
  // 0: outputs alone. 1: lemmas on the design. 2: common state, lemmas assumed. 3: outputs,
  // both assumed. 4: some flop differs during comparison (a trace is expected).
  parameter int Stage = 0
) (
  input  logic        step,
  input  logic        pclk,
  input  logic        presetn_raw,
  input  logic        rst_n_raw,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        clk,
  input  logic        status_idle,
  input  logic        evt_group_in,
  input  logic        evt_group_out,
  input  logic        evt_dropped,
  input  logic        evt_proto_err,
  input  logic [1:0]  evt_err_kind,
  input  logic [7:0]  evt_err_beat,
  input  logic [3:0]  evt_noncanon,
  input  logic [31:0] idx_rdata
);

  // core reset as raa_enc makes it
  logic rst_n_clk;
  logic core_rst;

  sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n_raw),
    .q   (rst_n_clk)
  );

  assign core_rst = !rst_n_clk;

  // design and mutant

  logic [31:0] design_prdata;
  logic        design_pready;
  logic        design_pslverr;
  logic        design_en_sync;
  logic        design_idx_ce;
  logic        design_idx_we;
  logic [7:0]  design_idx_addr;
  logic [31:0] design_idx_wdata;

  logic [31:0] mutant_prdata;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic        mutant_en_sync;
  logic        mutant_idx_ce;
  logic        mutant_idx_we;
  logic [7:0]  mutant_idx_addr;
  logic [31:0] mutant_idx_wdata;

  apb_regs #(
    .LANES(LANES)
  ) u_design (
    .pclk,
    .presetn_raw,
    .rst_n_raw,
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .prdata_own(design_prdata),
    .pready_own(design_pready),
    .pslverr_own(design_pslverr),
    .clk,
    .core_rst,
    .en_sync(design_en_sync),
    .status_idle,
    .evt_group_in,
    .evt_group_out,
    .evt_dropped,
    .evt_proto_err,
    .evt_err_kind,
    .evt_err_beat,
    .evt_noncanon,
    .idx_apb_ce(design_idx_ce),
    .idx_apb_we(design_idx_we),
    .idx_apb_addr(design_idx_addr),
    .idx_apb_wdata(design_idx_wdata),
    .idx_rdata
  );

  apb_regs_mutant #(
    .LANES(LANES)
  ) u_mutant (
    .pclk,
    .presetn_raw,
    .rst_n_raw,
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .prdata_own(mutant_prdata),
    .pready_own(mutant_pready),
    .pslverr_own(mutant_pslverr),
    .clk,
    .core_rst,
    .en_sync(mutant_en_sync),
    .status_idle,
    .evt_group_in,
    .evt_group_out,
    .evt_dropped,
    .evt_proto_err,
    .evt_err_kind,
    .evt_err_beat,
    .evt_noncanon,
    .idx_apb_ce(mutant_idx_ce),
    .idx_apb_we(mutant_idx_we),
    .idx_apb_addr(mutant_idx_addr),
    .idx_apb_wdata(mutant_idx_wdata),
    .idx_rdata
  );

  // Flops on step run on the solver's global step. The sby script turns them into
  // plain state, so the clock edges below are seen exactly as the two copies see them.

  logic first_q = 1'b1;
  logic pclk_q;
  logic clk_q;
  logic pclk_rise;
  logic clk_rise;

  always_ff @(posedge step) begin
    first_q <= 1'b0;
    pclk_q <= pclk;
    clk_q <= clk;
  end

  assign pclk_rise = pclk && !pclk_q;
  assign clk_rise = clk && !clk_q;

  // Every flop of apb_regs. Where the mutant has no second flop in u_apb_rst_sync
  // (SameFlops off), the design's flop has no twin and powers up free.
`define SAME(path) (u_design.path == u_mutant.path)
  logic state_equal;

  assign state_equal =
    `SAME(u_presetn_sync.stage1_q) &&
    `SAME(u_presetn_sync.stage2_q) &&
    `SAME(u_core_rst_pclk_sync.stage1_q) &&
    `SAME(u_core_rst_pclk_sync.stage2_q) &&
    `SAME(u_ack_sync.stage1_q) &&
    `SAME(u_ack_sync.stage2_q) &&
    `SAME(ctrl_en_q) &&
    `SAME(req_q) &&
    `SAME(waiting_q) &&
    `SAME(pready_own) &&
    `SAME(pslverr_own) &&
    `SAME(prdata_own) &&
    `SAME(pay_write_q) &&
    `SAME(pay_index_q) &&
    `SAME(pay_sel_q) &&
    `SAME(pay_entry_q) &&
    `SAME(pay_wdata_q) &&
    `SAME(u_en_sync.stage1_q) &&
    `SAME(u_en_sync.stage2_q) &&
    `SAME(u_req_sync.stage1_q) &&
    `SAME(u_req_sync.stage2_q) &&
    `SAME(u_apb_rst_sync.stage1_q) &&
    (!SameFlops || `SAME(u_apb_rst_sync.stage2_q)) &&
    `SAME(core_state_q) &&
    `SAME(cmd_write_q) &&
    `SAME(cmd_index_q) &&
    `SAME(cmd_sel_q) &&
    `SAME(cmd_entry_q) &&
    `SAME(cmd_wdata_q) &&
    `SAME(ack_q) &&
    `SAME(resp_error_q) &&
    `SAME(resp_rdata_q) &&
    `SAME(evt_group_in_q) &&
    `SAME(evt_group_out_q) &&
    `SAME(evt_dropped_q) &&
    `SAME(evt_proto_err_q) &&
    `SAME(evt_noncanon_q) &&
    `SAME(evt_err_kind_q) &&
    `SAME(evt_err_beat_q) &&
    `SAME(err_info_q) &&
    `SAME(g_count[0].value_q) &&
    `SAME(g_count[1].value_q) &&
    `SAME(g_count[2].value_q) &&
    `SAME(g_count[3].value_q) &&
    `SAME(g_count[4].value_q) &&
    `SAME(proto_err_q);

  // both copies power up in the same unknown state, no edge in the first step
  always_comb begin
    if (first_q) begin
      assume (!pclk && !clk);
      assume (state_equal);
    end
  end

  // clock ratio between consecutive pclk edges
  logic [3:0] clk_edges_q = '0;
  logic       pclk_seen_q = 1'b0;
  logic [4:0] clk_edges;

  assign clk_edges = 5'(clk_edges_q) + 5'(clk_rise);

  always_ff @(posedge step) begin
    if (pclk_rise) begin
      clk_edges_q <= '0;
      pclk_seen_q <= 1'b1;
    end else begin
      clk_edges_q <= (clk_edges > 5'(ClockEdges)) ? 4'(ClockEdges) : clk_edges[3:0];
    end
  end

  always_comb begin
    if (pclk_rise && pclk_seen_q) begin
      assume (clk_edges >= 5'(ClockEdges));
    end
  end

  // Reset length. A pin that goes low stays low until ResetEdges pclk edges have sampled it
  // low. Both pins count as having just fallen at power-up. With EveryReset off the rule
  // holds for the power-up reset only.
  logic       presetn_q = 1'b0;
  logic       rst_n_q = 1'b0;
  logic [2:0] presetn_low_q = '0;
  logic [2:0] rst_n_low_q = '0;
  logic       presetn_up_q = 1'b0;
  logic       rst_n_up_q = 1'b0;
  logic [3:0] presetn_low;
  logic [3:0] rst_n_low;

  assign presetn_low = presetn_q ? 4'd0 : 4'(presetn_low_q) + 4'(pclk_rise);
  assign rst_n_low = rst_n_q ? 4'd0 : 4'(rst_n_low_q) + 4'(pclk_rise);

  always_ff @(posedge step) begin
    presetn_q <= presetn_raw;
    rst_n_q <= rst_n_raw;
    presetn_low_q <= presetn_raw ? 3'd0 : (presetn_low > 4'(ResetEdges)) ? 3'(ResetEdges) : presetn_low[2:0];
    rst_n_low_q <= rst_n_raw ? 3'd0 : (rst_n_low > 4'(ResetEdges)) ? 3'(ResetEdges) : rst_n_low[2:0];
    presetn_up_q <= presetn_up_q || presetn_raw;
    rst_n_up_q <= rst_n_up_q || rst_n_raw;
  end

  always_comb begin
    if ((EveryReset || !presetn_up_q) && !presetn_q && presetn_low < 4'(ResetEdges)) begin
      assume (!presetn_raw);
    end
    if ((EveryReset || !rst_n_up_q) && !rst_n_q && rst_n_low < 4'(ResetEdges)) begin
      assume (!rst_n_raw);
    end
  end

  // Comparison starts at the first pclk edge after the power-up APB reset, because until
  // then either copy can act on its unknown power-up state. The synchroniser holds that
  // state for two edges, so the reset counts from the third.
  logic [1:0] pclk_edges_q = '0;
  logic       apb_reset_seen_q = 1'b0;
  logic       checking_q = 1'b0;

  always_ff @(posedge pclk) begin
    if (pclk_edges_q != 2'd2) begin
      pclk_edges_q <= pclk_edges_q + 2'd1;
    end else if (u_design.apb_rst) begin
      apb_reset_seen_q <= 1'b1;
    end else if (apb_reset_seen_q) begin
      checking_q <= 1'b1;
    end
  end

  // Lemma flags, kept from the design alone in the design's own clocks. A flag is set
  // wherever the two copies can hold different words, so a clear flag means equal words.
  //   ack_open       ack_q, after the APB reset branch loaded req_clk = 1 into the design
  //   ack_open1/2    the two flops of the acknowledge synchroniser
  //   core_dirty     the core state, after the core ran with an open acknowledge
  //   resp_open      the response words
  //   cmd_open       the command words
  logic ack_open_q = 1'b0;
  logic ack_open1_q = 1'b0;
  logic ack_open2_q = 1'b0;
  logic core_dirty_q = 1'b0;
  logic resp_open_q = 1'b0;
  logic cmd_open_q = 1'b0;
  logic core_reset_seen_q = 1'b0;
  logic pclk_reset_seen_q = 1'b0;
  logic resp_written;

  assign resp_written = (u_design.exec && !(u_design.idx_go && !u_design.cmd_write_q)) ||
                        u_design.core_state_q == 2'd3;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_open_q <= 1'b0;
      core_dirty_q <= 1'b0;
      core_reset_seen_q <= 1'b1;
      if (ack_open_q) begin
        resp_open_q <= 1'b1;
      end else if (u_design.pending) begin
        resp_open_q <= 1'b0;
      end
    end else if (u_design.apb_rst_core) begin
      ack_open_q <= u_design.req_clk;
    end else if (ack_open_q || core_dirty_q) begin
      ack_open_q <= 1'b1;
      core_dirty_q <= 1'b1;
      resp_open_q <= 1'b1;
      cmd_open_q <= 1'b1;
    end else begin
      if (u_design.accept) begin
        cmd_open_q <= 1'b0;
      end
      if (resp_written) begin
        resp_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    ack_open1_q <= ack_open_q;
    ack_open2_q <= ack_open1_q;
    if (u_design.apb_rst) begin
      pclk_reset_seen_q <= 1'b1;
    end
  end

  // Lemmas on the design. Once the core has seen its reset, an open acknowledge is never
  // used by the core. An open synchroniser or response is never used by the pclk side, an
  // open command never by the core, and comparison starts with the core clean.
  logic lemmas;

  assign lemmas =
    !(core_reset_seen_q && ack_open_q && !core_rst && !u_design.apb_rst_core) &&
    !(core_reset_seen_q && core_dirty_q) &&
    !(ack_open2_q && !u_design.apb_rst && u_design.waiting_q) &&
    !(pclk_reset_seen_q && resp_open_q && !u_design.apb_rst && u_design.waiting_q &&
      u_design.ack_pclk == u_design.req_q) &&
    !(cmd_open_q && !core_dirty_q && u_design.core_state_q != 2'd0) &&
    !(checking_q && !core_reset_seen_q);

  // common state, with the words that the flags leave open
  logic common_equal;

  assign common_equal =
    `SAME(u_presetn_sync.stage1_q) &&
    `SAME(u_presetn_sync.stage2_q) &&
    `SAME(u_core_rst_pclk_sync.stage1_q) &&
    `SAME(u_core_rst_pclk_sync.stage2_q) &&
    (`SAME(u_ack_sync.stage1_q) || ack_open1_q) &&
    (`SAME(u_ack_sync.stage2_q) || ack_open2_q) &&
    `SAME(ctrl_en_q) &&
    `SAME(req_q) &&
    `SAME(waiting_q) &&
    `SAME(pready_own) &&
    (`SAME(pslverr_own) || !pclk_reset_seen_q) &&
    (`SAME(prdata_own) || !pclk_reset_seen_q) &&
    `SAME(pay_write_q) &&
    `SAME(pay_index_q) &&
    `SAME(pay_sel_q) &&
    `SAME(pay_entry_q) &&
    `SAME(pay_wdata_q) &&
    `SAME(u_en_sync.stage1_q) &&
    `SAME(u_en_sync.stage2_q) &&
    `SAME(u_req_sync.stage1_q) &&
    `SAME(u_req_sync.stage2_q) &&
    `SAME(u_apb_rst_sync.stage1_q) &&
    `SAME(u_apb_rst_sync.stage2_q) &&
    (`SAME(core_state_q) || core_dirty_q) &&
    (`SAME(cmd_write_q) || cmd_open_q) &&
    (`SAME(cmd_index_q) || cmd_open_q) &&
    (`SAME(cmd_sel_q) || cmd_open_q) &&
    (`SAME(cmd_entry_q) || cmd_open_q) &&
    (`SAME(cmd_wdata_q) || cmd_open_q) &&
    (`SAME(ack_q) || ack_open_q) &&
    (`SAME(resp_error_q) || resp_open_q) &&
    (`SAME(resp_rdata_q) || resp_open_q) &&
    `SAME(evt_group_in_q) &&
    `SAME(evt_group_out_q) &&
    `SAME(evt_dropped_q) &&
    `SAME(evt_proto_err_q) &&
    `SAME(evt_noncanon_q) &&
    `SAME(evt_err_kind_q) &&
    `SAME(evt_err_beat_q) &&
    (`SAME(err_info_q) || core_dirty_q) &&
    (`SAME(g_count[0].value_q) || core_dirty_q) &&
    (`SAME(g_count[1].value_q) || core_dirty_q) &&
    (`SAME(g_count[2].value_q) || core_dirty_q) &&
    (`SAME(g_count[3].value_q) || core_dirty_q) &&
    (`SAME(g_count[4].value_q) || core_dirty_q) &&
    (`SAME(proto_err_q) || core_dirty_q);
`undef SAME

  always_comb begin
    if (Stage == 1) begin
      assert (lemmas);
    end
    if (Stage == 2 || Stage == 3) begin
      assume (lemmas);
    end
    if (Stage == 2) begin
      assert (common_equal);
    end
    if (Stage == 3) begin
      assume (common_equal);
    end
    if (Stage == 4 && checking_q) begin
      assert (state_equal);
    end
  end

  // Outputs. The index table takes address and write data only with idx_apb_ce, so
  // they are compared only then.
  always_comb begin
    if (checking_q && (Stage == 0 || Stage == 3)) begin
      assert (design_prdata == mutant_prdata);
      assert (design_pready == mutant_pready);
      assert (design_pslverr == mutant_pslverr);
      assert (design_en_sync == mutant_en_sync);
      assert (design_idx_ce == mutant_idx_ce);
      assert (design_idx_we == mutant_idx_we);
      if (design_idx_ce || mutant_idx_ce) begin
        assert (design_idx_addr == mutant_idx_addr);
        assert (design_idx_wdata == mutant_idx_wdata);
      end
    end
  end

endmodule
