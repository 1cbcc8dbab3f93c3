// Input assembler. We register the stream at the port, shift four 16-bit beats per lane into one
// 64-bit element per lane, reduce any element at or above p and load the message write register,
// which drives the write data pins of both message banks. The group checker tracks the beat
// count, samples CTRL.EN at each start and reports the commit of a group once its beat 255 is seen.
// Its data registers sit behind per-band clock gates that open on in_valid, valid_q and
// word_valid_q, the last two held shut while a core reset acts, so the shift register takes
// the valid beats only. A word is written only after four valid beats on consecutive cycles, so
// the shift register then holds the same beats as a free-running one would.
module in_asm #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                en_sync,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [16*LANES-1:0] in_data,
  output logic                commit,
  output logic                commit_q,
  output logic                fill_bank,
  output logic                write_next,
  output logic [5:0]          write_addr,
  output logic [64*LANES-1:0] write_data,
  output logic                busy,
  output logic                evt_dropped,
  output logic                evt_proto_err,
  output logic [1:0]          evt_err_kind,
  output logic [7:0]          evt_err_beat,
  output logic [3:0]          evt_noncanon
);

  typedef enum logic [1:0] {
    WAIT_START,
    IN_GROUP,
    DROP,
    OUTSIDE
  } mode_t;

  mode_t                mode;
  logic [7:0]           beat;
  logic                 valid_q;
  logic                 start_q;
  logic [16*LANES-1:0]  data_q;
  // Packed, because Yosys reads an unpacked array written under two gated clocks as a memory
  // that it can't map to flops.
  logic [3:0][16*LANES-1:0] shift_q;
  logic                 word_valid_q;
  logic [5:0]           word_addr_q;
  logic [LANES-1:0]     noncanon;
  logic [LANES-1:0]     noncanon_q;
  logic [64*LANES-1:0]  reduced;
  logic [3:0]           noncanon_count;
  logic                 group_start;
  logic                 group_beat;
  logic                 in_group;
  logic                 word_done;
  logic                 proto_err;
  logic [1:0]           err_kind;
  logic [7:0]           err_beat;
  logic                 dropped;

  localparam int PARTS = (LANES + 3) / 4;

  logic [PARTS-1:0]     data_clk;
  logic [PARTS-1:0]     shift_clk;
  logic [PARTS-1:0]     write_clk;
  logic                 shift_en;
  logic                 write_en;

  // gates closed at the edge at which a core reset acts, as in seq_ctrl
  assign shift_en = valid_q & ~core_rst;
  assign write_en = word_valid_q & ~core_rst;

  // clock gates per lane band
  for (genvar m = 0; m < PARTS; m++) begin : g_part
    clk_gate u_gate_data (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(data_clk[m])
    );

    clk_gate u_gate_shift (
      .clk(clk),
      .enable(shift_en),
      .test_enable(scan_en),
      .gated_clk(shift_clk[m])
    );

    clk_gate u_gate_write (
      .clk(clk),
      .enable(write_en),
      .test_enable(scan_en),
      .gated_clk(write_clk[m])
    );
  end

  // input register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      start_q <= in_start;
    end
  end

  for (genvar r = 0; r < LANES; r++) begin : g_data
    always_ff @(posedge data_clk[r / 4]) begin
      data_q[16*r +: 16] <= in_data[16*r +: 16];
    end
  end

  // group checker
  assign group_start = valid_q & start_q;
  assign group_beat = valid_q & ~start_q;
  assign in_group = (mode == IN_GROUP);
  assign commit = group_beat & in_group & (beat == 8'd255);
  assign word_done = group_beat & in_group & (beat[1:0] == 2'd3);
  assign proto_err = (in_group & ~group_beat) | ((mode == OUTSIDE) & group_beat);
  assign err_kind = ~in_group ? 2'd3 : (valid_q ? 2'd2 : 2'd1);
  assign err_beat = in_group ? beat : 8'd0;
  assign dropped = group_start ? ~en_sync : (group_beat & (mode == DROP));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mode <= WAIT_START;
    end else if (group_start) begin
      mode <= en_sync ? IN_GROUP : DROP;
    end else if (in_group & (~valid_q | (beat == 8'd255))) begin
      mode <= OUTSIDE;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      beat <= 8'd1;
    end else if (group_beat & in_group) begin
      beat <= beat + 8'd1;
    end
  end

  assign busy = in_group;

  // assembly shift register, beat 4w + 3 enters last
  for (genvar r = 0; r < LANES; r++) begin : g_shift
    always_ff @(posedge shift_clk[r / 4]) begin
      shift_q[3][16*r +: 16] <= data_q[16*r +: 16];
      shift_q[2][16*r +: 16] <= shift_q[3][16*r +: 16];
      shift_q[1][16*r +: 16] <= shift_q[2][16*r +: 16];
      shift_q[0][16*r +: 16] <= shift_q[1][16*r +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    word_addr_q <= beat[7:2];
  end

  // element reduction: x >= p when the high half is all ones and the low half is not zero
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic [63:0] element;

    assign element = {shift_q[3][16*r +: 16], shift_q[2][16*r +: 16], shift_q[1][16*r +: 16], shift_q[0][16*r +: 16]};
    assign noncanon[r] = (&element[63:32]) & (|element[31:0]);
    assign reduced[64*r +: 64] = noncanon[r] ? {32'd0, element[31:0] - 32'd1} : element;
  end

  // message write register
  for (genvar r = 0; r < LANES; r++) begin : g_write
    always_ff @(posedge write_clk[r / 4]) begin
      write_data[64*r +: 64] <= reduced[64*r +: 64];
    end
  end

  assign write_next = word_valid_q;
  assign write_addr = word_addr_q;

  // The fill bank flips one cycle after the commit, because word 63 of the committed group is
  // still on its way to the old bank in that cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_q <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      commit_q <= commit;
      fill_bank <= fill_bank ^ commit_q;
    end
  end

  // event pulses for the counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      evt_dropped <= 1'b0;
      evt_proto_err <= 1'b0;
      noncanon_q <= '0;
      evt_noncanon <= '0;
    end else begin
      evt_dropped <= dropped;
      evt_proto_err <= proto_err;
      noncanon_q <= word_valid_q ? noncanon : '0;
      evt_noncanon <= noncanon_count;
    end
  end

  // Kind and position of this cycle's error. They are loaded every cycle and
  // mean something only with the error pulse, which they travel beside.
  always_ff @(posedge clk) begin
    evt_err_kind <= err_kind;
    evt_err_beat <= err_beat;
  end

  always_comb begin
    noncanon_count = '0;
    for (int r = 0; r < LANES; r++) begin
      noncanon_count = noncanon_count + 4'(noncanon_q[r]);
    end
  end

endmodule
