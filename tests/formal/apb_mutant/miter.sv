// Formal-only top: apb_regs beside its mutant copy on the same inputs
module apb_mutant_miter #(
  parameter int LANES = 8,
  parameter int ClockEdges = 2,
  parameter int ResetEdges = 4,
  parameter bit EveryReset = 1'b1,
  parameter bit CheckPowerUp = 1'b0,
  parameter bit ProveCommon = 1'b0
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
  input  logic        core_rst,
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

  // State of the two copies. Everything but bit 25 of the response word and of prdata_own
  // has the same next-state logic in both, so it is common state.
`define SAME(path) (u_design.path == u_mutant.path)
  logic common_equal;
  logic response_equal;

  assign common_equal =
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
    `SAME(core_state_q) &&
    `SAME(cmd_write_q) &&
    `SAME(cmd_index_q) &&
    `SAME(cmd_sel_q) &&
    `SAME(cmd_entry_q) &&
    `SAME(cmd_wdata_q) &&
    `SAME(ack_q) &&
    `SAME(resp_error_q) &&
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
    `SAME(proto_err_q) &&
    `SAME(resp_rdata_q[24:0]) &&
    `SAME(resp_rdata_q[31:26]) &&
    `SAME(prdata_own[24:0]) &&
    `SAME(prdata_own[31:26]);
  assign response_equal = `SAME(resp_rdata_q[25]) && `SAME(prdata_own[25]);
`undef SAME

  // both copies power up in the same unknown state, no edge in the first step
  always_comb begin
    if (first_q) begin
      assume (!pclk && !clk);
      assume (common_equal);
      assume (response_equal);
    end
  end

  // The common state is proved equal on its own (ProveCommon set) and then assumed in the
  // proof of the outputs, which keeps the solvers on bit 25.
  always_comb begin
    if (ProveCommon) begin
      assert (common_equal);
    end else begin
      assume (common_equal);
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

  // Outputs are compared once the power-up reset has been sampled by ResetEdges pclk
  // edges, because until then the pclk side runs from its unknown power-up state.
  logic [2:0] power_up_edges_q = '0;
  logic       checking;

  assign checking = CheckPowerUp || (4'(power_up_edges_q) + 4'(pclk_rise) >= 4'(ResetEdges));

  always_ff @(posedge step) begin
    if (pclk_rise && power_up_edges_q < 3'(ResetEdges)) begin
      power_up_edges_q <= power_up_edges_q + 3'd1;
    end
  end

  // outputs
  always_comb begin
    if (checking && !ProveCommon) begin
      assert (design_prdata == mutant_prdata);
      assert (design_pready == mutant_pready);
      assert (design_pslverr == mutant_pslverr);
      assert (design_en_sync == mutant_en_sync);
      assert (design_idx_ce == mutant_idx_ce);
      assert (design_idx_we == mutant_idx_we);
      assert (design_idx_addr == mutant_idx_addr);
      assert (design_idx_wdata == mutant_idx_wdata);
    end
  end

endmodule
