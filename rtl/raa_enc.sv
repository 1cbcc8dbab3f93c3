// Repeat-accumulate-accumulate row encoder, LANES rows per group in the Goldilocks field. The
// assembler writes a group into the message ping-pong, stage 1 gathers it through the index table,
// prefix-sums it and scatters the sums into the intermediate ping-pong, and stage 2 reads that bank
// in address order and prefix-sums it again to the output, with a fixed latency of 522 cycles.
module raa_enc #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                apb_psel,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [16*LANES-1:0] in_data,
  output logic                out_valid,
  output logic                out_start,
  output logic [64*LANES-1:0] out_data,
  input  logic                apb_pclk_i,
  output logic                apb_pclk_o,
  input  logic                apb_presetn_i,
  output logic                apb_presetn_o,
  input  logic [11:0]         apb_paddr_i,
  output logic [11:0]         apb_paddr_o,
  input  logic                apb_pwrite_i,
  output logic                apb_pwrite_o,
  input  logic                apb_penable_i,
  output logic                apb_penable_o,
  input  logic [31:0]         apb_pwdata_i,
  output logic [31:0]         apb_pwdata_o,
  input  logic [31:0]         apb_prdata_i,
  output logic [31:0]         apb_prdata_o,
  input  logic                apb_pready_i,
  output logic                apb_pready_o,
  input  logic                apb_pslverr_i,
  output logic                apb_pslverr_o,
  input  logic                scan_en_i,
  output logic                scan_en_o,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  logic                     rst_sync;
  logic                     core_rst;
  logic                     en_sync;
  logic [31:0]              prdata_own;
  logic                     pready_own;
  logic                     pslverr_own;
  logic                     idx_apb_ce;
  logic                     idx_apb_we;
  logic [7:0]               idx_apb_addr;
  logic [31:0]              idx_apb_wdata;
  logic [31:0]              idx_q;
  logic [5:0]               word_raw;
  logic                     status_idle;
  logic                     commit;
  logic                     commit_q;
  logic                     fill_bank;
  logic                     asm_busy;
  logic                     evt_dropped;
  logic                     evt_proto_err;
  logic [1:0]               evt_err_kind;
  logic [7:0]               evt_err_beat;
  logic [3:0]               evt_noncanon;
  logic                     evt_group_out;
  logic                     msg_write_next;
  logic [5:0]               msg_write_addr;
  logic [64*LANES-1:0]      msg_write_data;
  logic                     idx_ce;
  logic [7:0]               idx_addr;
  logic                     msg_read_next;
  logic                     msg_read_bank;
  logic [1:0][64*LANES-1:0] msg_read_data;
  logic                     read1_en;
  logic                     read1_sel;
  logic                     first1_next;
  logic                     acc1_en;
  logic [64*LANES-1:0]      acc1_data;
  logic                     mid_write_next;
  logic                     mid_write_bank;
  logic [7:0]               mid_write_addr;
  logic                     mid_read_next;
  logic                     mid_read_bank;
  logic [7:0]               mid_read_addr;
  logic [1:0][64*LANES-1:0] mid_read_data;
  logic                     read2_en;
  logic                     read2_sel;
  logic                     first2_next;
  logic                     acc2_en;
  logic                     out_en;
  logic                     out_start_next;

  // feedthroughs and bus merge
  assign apb_pclk_o = apb_pclk_i;
  assign apb_presetn_o = apb_presetn_i;
  assign apb_paddr_o = apb_paddr_i;
  assign apb_pwrite_o = apb_pwrite_i;
  assign apb_penable_o = apb_penable_i;
  assign apb_pwdata_o = apb_pwdata_i;
  assign apb_prdata_o = apb_prdata_i | prdata_own;
  assign apb_pready_o = apb_pready_i | pready_own;
  assign apb_pslverr_o = apb_pslverr_i | pslverr_own;
  assign scan_en_o = scan_en_i;
  assign scan_out = '0;

  // core reset
  sync2 u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_sync)
  );

  assign core_rst = ~rst_sync;

  // register block
  apb_regs #(
    .LANES(LANES)
  ) u_apb_regs (
    .pclk(apb_pclk_i),
    .presetn_raw(apb_presetn_i),
    .rst_n_raw(rst_n),
    .psel(apb_psel),
    .penable(apb_penable_i),
    .pwrite(apb_pwrite_i),
    .paddr(apb_paddr_i),
    .pwdata(apb_pwdata_i),
    .prdata_own(prdata_own),
    .pready_own(pready_own),
    .pslverr_own(pslverr_own),
    .clk(clk),
    .core_rst(core_rst),
    .en_sync(en_sync),
    .status_idle(status_idle),
    .evt_group_in(commit_q),
    .evt_group_out(evt_group_out),
    .evt_dropped(evt_dropped),
    .evt_proto_err(evt_proto_err),
    .evt_err_kind(evt_err_kind),
    .evt_err_beat(evt_err_beat),
    .evt_noncanon(evt_noncanon),
    .idx_apb_ce(idx_apb_ce),
    .idx_apb_we(idx_apb_we),
    .idx_apb_addr(idx_apb_addr),
    .idx_apb_wdata(idx_apb_wdata),
    .idx_rdata(idx_q)
  );

  // input assembler
  in_asm #(
    .LANES(LANES)
  ) u_in_asm (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en_i),
    .en_sync(en_sync),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .commit(commit),
    .commit_q(commit_q),
    .fill_bank(fill_bank),
    .write_next(msg_write_next),
    .write_addr(msg_write_addr),
    .write_data(msg_write_data),
    .busy(asm_busy),
    .evt_dropped(evt_dropped),
    .evt_proto_err(evt_proto_err),
    .evt_err_kind(evt_err_kind),
    .evt_err_beat(evt_err_beat),
    .evt_noncanon(evt_noncanon)
  );

  // message banks
  msg_bank #(
    .LANES(LANES)
  ) u_msg_bank (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en_i),
    .write_next(msg_write_next),
    .write_bank(fill_bank),
    .write_addr(msg_write_addr),
    .write_data(msg_write_data),
    .read_next(msg_read_next),
    .read_bank(msg_read_bank),
    .read_addr(word_raw),
    .read_data(msg_read_data)
  );

  // index table
  idx_table u_idx_table (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en_i),
    .read_ce(idx_ce),
    .read_addr(idx_addr),
    .apb_ce(idx_apb_ce),
    .apb_we(idx_apb_we),
    .apb_addr(idx_apb_addr),
    .apb_wdata(idx_apb_wdata),
    .word_raw(word_raw),
    .idx_q(idx_q)
  );

  // stage 1
  acc1 #(
    .LANES(LANES)
  ) u_acc1 (
    .clk(clk),
    .scan_en(scan_en_i),
    .read_data(msg_read_data),
    .read_en(read1_en),
    .read_sel(read1_sel),
    .first_next(first1_next),
    .acc_en(acc1_en),
    .acc(acc1_data)
  );

  // intermediate banks
  mid_bank #(
    .LANES(LANES)
  ) u_mid_bank (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en_i),
    .write_next(mid_write_next),
    .write_bank(mid_write_bank),
    .write_addr(mid_write_addr),
    .write_data(acc1_data),
    .read_next(mid_read_next),
    .read_bank(mid_read_bank),
    .read_addr(mid_read_addr),
    .read_data(mid_read_data)
  );

  // stage 2 and output register
  acc2 #(
    .LANES(LANES)
  ) u_acc2 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en_i),
    .read_data(mid_read_data),
    .read_en(read2_en),
    .read_sel(read2_sel),
    .first_next(first2_next),
    .acc_en(acc2_en),
    .out_en(out_en),
    .out_start_next(out_start_next),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data)
  );

  // sequencer
  seq_ctrl u_seq_ctrl (
    .clk(clk),
    .core_rst(core_rst),
    .commit(commit),
    .fill_bank(fill_bank),
    .asm_busy(asm_busy),
    .mid_addr(idx_q[15:8]),
    .idx_ce(idx_ce),
    .idx_addr(idx_addr),
    .msg_read_next(msg_read_next),
    .msg_read_bank(msg_read_bank),
    .read1_en(read1_en),
    .read1_sel(read1_sel),
    .first1_next(first1_next),
    .acc1_en(acc1_en),
    .mid_write_next(mid_write_next),
    .mid_write_bank(mid_write_bank),
    .mid_write_addr(mid_write_addr),
    .mid_read_next(mid_read_next),
    .mid_read_bank(mid_read_bank),
    .mid_read_addr(mid_read_addr),
    .read2_en(read2_en),
    .read2_sel(read2_sel),
    .first2_next(first2_next),
    .acc2_en(acc2_en),
    .out_en(out_en),
    .out_start_next(out_start_next),
    .evt_group_out(evt_group_out),
    .status_idle(status_idle)
  );

endmodule
