// Sequencer. A commit starts stage 1, which walks positions 0 to 255 through a fixed pipeline:
// index read, message read, read register, accumulator and intermediate write. Stage 2 starts in
// the cycle after stage 1 loads its last write request, so its first intermediate read comes
// exactly 256 cycles after the first write, and walks addresses 0 to 255 to the output register.
module seq_ctrl (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       commit,
  input  logic       fill_bank,
  input  logic       asm_busy,
  input  logic [7:0] mid_addr,
  output logic       idx_ce,
  output logic [7:0] idx_addr,
  output logic       msg_read_next,
  output logic       msg_read_bank,
  output logic       read1_en,
  output logic       read1_sel,
  output logic       first1_next,
  output logic       acc1_en,
  output logic       mid_write_next,
  output logic       mid_write_bank,
  output logic [7:0] mid_write_addr,
  output logic       mid_read_next,
  output logic       mid_read_bank,
  output logic [7:0] mid_read_addr,
  output logic       read2_en,
  output logic       read2_sel,
  output logic       first2_next,
  output logic       acc2_en,
  output logic       out_en,
  output logic       out_start_next,
  output logic       evt_group_out,
  output logic       status_idle
);

  logic       run1;
  logic [7:0] count1;
  logic       msg_bank1;
  logic       mid_bank1;
  logic       mid_fill;
  logic [5:1] s1_valid;
  logic [3:1] s1_first;
  logic [4:1] s1_last;
  logic [3:1] s1_msg_bank;
  logic [4:1] s1_mid_bank;
  logic [7:0] mid_addr_d1;
  logic [7:0] mid_addr_d2;
  logic       start2;
  logic       run2;
  logic [7:0] count2;
  logic       bank2;
  logic [5:1] s2_valid;
  logic [4:1] s2_first;
  logic [4:1] s2_last;
  logic [2:1] s2_bank;

  // stage 1 position counter, drives the index table pins
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run1 <= 1'b0;
      mid_fill <= 1'b0;
    end else begin
      run1 <= commit | (run1 & (count1 != 8'd255));
      mid_fill <= mid_fill ^ commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      count1 <= 8'd0;
      msg_bank1 <= fill_bank;
      mid_bank1 <= mid_fill;
    end else if (run1) begin
      count1 <= count1 + 8'd1;
    end
  end

  assign idx_ce = run1;
  assign idx_addr = count1;

  // stage 1 pipeline
  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= {s1_valid[4:1], run1};
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= {s1_first[2:1], count1 == 8'd0};
    s1_last <= {s1_last[3:1], count1 == 8'd255};
    s1_msg_bank <= {s1_msg_bank[2:1], msg_bank1};
    s1_mid_bank <= {s1_mid_bank[3:1], mid_bank1};
    mid_addr_d1 <= mid_addr;
    mid_addr_d2 <= mid_addr_d1;
  end

  // A core reset clears the valid pipelines at the edge at which it acts, so each clock
  // gate enable drops out at that edge too. Otherwise the gated registers would load once
  // more there, and out_data would change while out_valid falls.
  assign msg_read_next = s1_valid[1];
  assign msg_read_bank = s1_msg_bank[1];
  assign read1_en = s1_valid[3] & ~core_rst;
  assign read1_sel = s1_msg_bank[3];
  assign first1_next = s1_first[3];
  assign acc1_en = s1_valid[4] & ~core_rst;
  assign mid_write_next = s1_valid[4];
  assign mid_write_bank = s1_mid_bank[4];
  assign mid_write_addr = mid_addr_d2;

  // stage 2 address counter, started by the last write request of stage 1
  assign start2 = s1_valid[4] & s1_last[4];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      run2 <= 1'b0;
    end else begin
      run2 <= start2 | (run2 & (count2 != 8'd255));
    end
  end

  always_ff @(posedge clk) begin
    if (start2) begin
      count2 <= 8'd0;
      bank2 <= s1_mid_bank[4];
    end else if (run2) begin
      count2 <= count2 + 8'd1;
    end
  end

  assign mid_read_next = run2;
  assign mid_read_bank = bank2;
  assign mid_read_addr = count2;

  // stage 2 pipeline
  always_ff @(posedge clk) begin
    if (core_rst) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= {s2_valid[4:1], run2};
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= {s2_first[3:1], count2 == 8'd0};
    s2_last <= {s2_last[3:1], count2 == 8'd255};
    s2_bank <= {s2_bank[1], bank2};
  end

  assign read2_en = s2_valid[2] & ~core_rst;
  assign read2_sel = s2_bank[2];
  assign first2_next = s2_first[2];
  assign acc2_en = s2_valid[3] & ~core_rst;
  assign out_en = s2_valid[4] & ~core_rst;
  assign out_start_next = s2_valid[4] & s2_first[4];

  // group done and idle status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      evt_group_out <= 1'b0;
      status_idle <= 1'b1;
    end else begin
      evt_group_out <= s2_valid[4] & s2_last[4];
      status_idle <= ~(asm_busy | run1 | (|s1_valid) | run2 | (|s2_valid));
    end
  end

endmodule
