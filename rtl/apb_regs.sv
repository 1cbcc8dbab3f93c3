// APB register block and its crossing into the core clock.
// CTRL, APB_STATUS and CONFIG live on pclk and answer without wait states. Every other
// mapped address is handed to the clk side with a request toggle and a held payload, and
// the clk side commits the access and toggles the acknowledge in the same edge.
// We take the core's copy of the APB reset from the pclk-synchronised reset, not from the
// raw pin, so it is asserted before the request toggle clears and released well after.
module apb_regs #(
  parameter int LANES = 8
) (
  input  logic        pclk,
  input  logic        presetn_raw,
  input  logic        rst_n_raw,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata_own,
  output logic        pready_own,
  output logic        pslverr_own,
  input  logic        clk,
  input  logic        core_rst,
  output logic        en_sync,
  input  logic        status_idle,
  input  logic        evt_group_in,
  input  logic        evt_group_out,
  input  logic        evt_dropped,
  input  logic        evt_proto_err,
  input  logic [1:0]  evt_err_kind,
  input  logic [7:0]  evt_err_beat,
  input  logic [3:0]  evt_noncanon,
  output logic        idx_apb_ce,
  output logic        idx_apb_we,
  output logic [7:0]  idx_apb_addr,
  output logic [31:0] idx_apb_wdata,
  input  logic [31:0] idx_rdata
);

  localparam logic [3:0] Revision = 4'h2;
  localparam logic [31:0] ConfigWord = {16'h0100, 8'h40, Revision, 4'(LANES)};

  // Core register selects, one-hot: STATUS, the five counters, then ERR_INFO
  localparam int NumCounters = 5;
  localparam int SelErrInfo = NumCounters + 1;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_READ1,
    CORE_READ2
  } core_state_t;

  // pclk side

  logic        presetn_sync;
  logic        core_rst_n_pclk;
  logic        apb_rst;
  logic        core_in_reset;

  logic        ctrl_en_q;
  logic        req_q;
  logic        waiting_q;
  logic        ack_pclk;

  logic        pay_write_q;
  logic        pay_index_q;
  logic [SelErrInfo:0] pay_sel_q;
  logic [7:0]  pay_entry_q;
  logic [31:0] pay_wdata_q;

  logic [9:0]  word_addr;
  logic        sel_ctrl;
  logic        sel_apb_status;
  logic        sel_config;
  logic        sel_index;
  logic [SelErrInfo:0] sel_core_reg;
  logic        sel_core;
  logic        serve;
  logic        access_phase;
  logic        start_core;
  logic [31:0] apb_read_data;

  // Acknowledge and response come from the clk side. The response is read on pclk only
  // once the acknowledge has arrived, so it is stable by then.
  logic        ack_q;
  logic [31:0] resp_rdata_q;
  logic        resp_error_q;

  // reset synchronisers
  sync2 u_presetn_sync (
    .clk (pclk),
    .d   (presetn_raw),
    .q   (presetn_sync)
  );

  sync2 u_core_rst_pclk_sync (
    .clk (pclk),
    .d   (rst_n_raw),
    .q   (core_rst_n_pclk)
  );

  assign apb_rst = !presetn_sync;
  assign core_in_reset = !core_rst_n_pclk;

  // acknowledge from the clk side
  sync2 u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_pclk)
  );

  // address decode
  assign word_addr = paddr[11:2];
  assign sel_ctrl = (word_addr == 10'h000);
  assign sel_apb_status = (word_addr == 10'h001);
  assign sel_config = (word_addr == 10'h002);
  assign sel_index = (paddr[11:10] == 2'b01);

  always_comb begin
    for (int k = 0; k <= SelErrInfo; k++) begin
      sel_core_reg[k] = (word_addr == 10'(k + 4));
    end
  end

  assign sel_core = sel_index || (sel_core_reg != '0);

  // A transfer is served from its first selected cycle, normally the setup phase. One whose
  // setup phase fell in the tail of the APB reset is served from its access phase instead.
  assign serve = psel && !waiting_q && !pready_own;
  assign access_phase = psel && penable;
  assign start_core = serve && sel_core && !core_in_reset;

  // APB-side read data
  always_comb begin
    apb_read_data = '0;
    if (sel_ctrl) begin
      apb_read_data[0] = ctrl_en_q;
    end
    if (sel_apb_status) begin
      apb_read_data[0] = core_in_reset;
    end
    if (sel_config) begin
      apb_read_data = ConfigWord;
    end
  end

  // transfer control and own response
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      ctrl_en_q <= 1'b0;
      req_q <= 1'b0;
      waiting_q <= 1'b0;
      pready_own <= 1'b0;
      pslverr_own <= 1'b0;
      prdata_own <= '0;
    end else begin
      pready_own <= 1'b0;
      pslverr_own <= 1'b0;
      prdata_own <= '0;

      if (waiting_q) begin
        if (ack_pclk == req_q) begin
          waiting_q <= 1'b0;
          pready_own <= access_phase;
          pslverr_own <= access_phase && resp_error_q;
          prdata_own <= access_phase ? resp_rdata_q : '0;
        end
      end else if (start_core) begin
        req_q <= !req_q;
        waiting_q <= 1'b1;
      end else if (serve) begin
        pready_own <= 1'b1;
        // APB_STATUS and CONFIG are read-only: a write has no effect and ends with PSLVERR
        pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config) || (pwrite && (sel_apb_status || sel_config));
        prdata_own <= pwrite ? '0 : apb_read_data;
        if (sel_ctrl && pwrite) begin
          ctrl_en_q <= pwdata[0];
        end
      end
    end
  end

  // Payload loads with the toggle and stays put until the acknowledge returns.
  always_ff @(posedge pclk) begin
    if (start_core && !apb_rst) begin
      pay_write_q <= pwrite;
      pay_index_q <= sel_index;
      pay_sel_q <= sel_core_reg;
      pay_entry_q <= paddr[9:2];
      pay_wdata_q <= pwdata;
    end
  end

  // clk side

  logic        req_clk;
  logic        presetn_clk;
  logic        apb_rst_core;
  logic        pending;
  core_state_t core_state_q;

  logic        cmd_write_q;
  logic        cmd_index_q;
  logic [SelErrInfo:0] cmd_sel_q;
  logic [7:0]  cmd_entry_q;
  logic [31:0] cmd_wdata_q;

  logic        accept;
  logic        exec;
  logic        idx_go;
  logic        idx_refuse;
  logic        reg_commit;
  logic        reg_write;

  logic        evt_group_in_q;
  logic        evt_group_out_q;
  logic        evt_dropped_q;
  logic        evt_proto_err_q;
  logic [1:0]  evt_err_kind_q;
  logic [7:0]  evt_err_beat_q;
  logic [3:0]  evt_noncanon_q;
  logic [NumCounters-1:0][3:0] count_inc;
  logic [NumCounters-1:0][31:0] count_q;
  logic        proto_err_q;
  logic        proto_err_clear;
  logic [9:0]  err_info_q;
  logic [31:0] status_word;
  logic [31:0] reg_read_data;

  // crossing synchronisers
  sync2 u_en_sync (
    .clk (clk),
    .d   (ctrl_en_q),
    .q   (en_sync)
  );

  sync2 u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_clk)
  );

  sync2 u_apb_rst_sync (
    .clk (clk),
    .d   (presetn_sync),
    .q   (presetn_clk)
  );

  assign apb_rst_core = !presetn_clk;
  assign pending = (req_clk != ack_q);

  // access steps
  assign accept = (core_state_q == CORE_IDLE) && pending && !core_rst && !apb_rst_core;
  assign exec = (core_state_q == CORE_EXEC) && !core_rst && !apb_rst_core;
  assign idx_go = exec && cmd_index_q && status_idle;
  assign idx_refuse = exec && cmd_index_q && !status_idle;
  assign reg_commit = exec && !cmd_index_q;
  assign reg_write = reg_commit && cmd_write_q;

  // index table port
  assign idx_apb_ce = idx_go;
  assign idx_apb_we = idx_go && cmd_write_q;
  assign idx_apb_addr = cmd_entry_q;
  assign idx_apb_wdata = cmd_wdata_q;

  // command capture
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_write_q <= pay_write_q;
      cmd_index_q <= pay_index_q;
      cmd_sel_q <= pay_sel_q;
      cmd_entry_q <= pay_entry_q;
      cmd_wdata_q <= pay_wdata_q;
    end
  end

  // Both resets load the acknowledge from the synchronised request. Only the core reset
  // answers a pending request, because after an APB reset nobody waits for the answer.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state_q <= CORE_IDLE;
      ack_q <= req_clk;
      if (pending) begin
        resp_error_q <= 1'b1;
        resp_rdata_q <= '0;
      end
    end else if (apb_rst_core) begin
      core_state_q <= CORE_IDLE;
      ack_q <= req_clk;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (pending) begin
            core_state_q <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (idx_go && !cmd_write_q) begin
            core_state_q <= CORE_READ1;
          end else begin
            core_state_q <= CORE_IDLE;
            ack_q <= !ack_q;
            resp_error_q <= idx_refuse;
            resp_rdata_q <= cmd_write_q ? '0 : reg_read_data;
          end
        end
        CORE_READ1: begin
          core_state_q <= CORE_READ2;
        end
        CORE_READ2: begin
          core_state_q <= CORE_IDLE;
          ack_q <= !ack_q;
          resp_error_q <= 1'b0;
          resp_rdata_q <= idx_rdata;
        end
      endcase
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      evt_group_in_q <= 1'b0;
      evt_group_out_q <= 1'b0;
      evt_dropped_q <= 1'b0;
      evt_proto_err_q <= 1'b0;
      evt_noncanon_q <= '0;
    end else begin
      evt_group_in_q <= evt_group_in;
      evt_group_out_q <= evt_group_out;
      evt_dropped_q <= evt_dropped;
      evt_proto_err_q <= evt_proto_err;
      evt_noncanon_q <= evt_noncanon;
    end
  end

  always_ff @(posedge clk) begin
    evt_err_kind_q <= evt_err_kind;
    evt_err_beat_q <= evt_err_beat;
  end

  assign count_inc[0] = {3'b000, evt_group_in_q};
  assign count_inc[1] = {3'b000, evt_group_out_q};
  assign count_inc[2] = {3'b000, evt_dropped_q};
  assign count_inc[3] = evt_noncanon_q;
  assign count_inc[4] = {3'b000, evt_proto_err_q};

  // Counters. A write clears the counter but keeps the event of the same cycle.
  for (genvar k = 0; k < NumCounters; k++) begin : g_count
    logic [31:0] value_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        value_q <= '0;
      end else if (reg_write && cmd_sel_q[k + 1]) begin
        value_q <= {28'd0, count_inc[k]};
      end else begin
        value_q <= value_q + {28'd0, count_inc[k]};
      end
    end

    assign count_q[k] = value_q;
  end

  // sticky protocol error, a new event wins over the clear
  assign proto_err_clear = reg_write && cmd_sel_q[0] && cmd_wdata_q[1];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      proto_err_q <= 1'b0;
    end else if (evt_proto_err_q) begin
      proto_err_q <= 1'b1;
    end else if (proto_err_clear) begin
      proto_err_q <= 1'b0;
    end
  end

  // First error: loaded where PROTO_ERR rises, or with the error that
  // meets a clear, and held while PROTO_ERR stays set.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_info_q <= '0;
    end else if (evt_proto_err_q && (!proto_err_q || proto_err_clear)) begin
      err_info_q <= {evt_err_kind_q, evt_err_beat_q};
    end else if (proto_err_clear) begin
      err_info_q <= '0;
    end
  end

  assign status_word = {29'd0, en_sync, proto_err_q, status_idle};

  // core register read mux
  always_comb begin
    reg_read_data = {32{cmd_sel_q[0]}} & status_word;
    for (int k = 0; k < NumCounters; k++) begin
      reg_read_data = reg_read_data | ({32{cmd_sel_q[k + 1]}} & count_q[k]);
    end
    reg_read_data = reg_read_data | ({32{cmd_sel_q[SelErrInfo]}} & {22'd0, err_info_q});
  end

endmodule
