// Clock gate enables at a core reset, bound into the units that drive them

module gate_reset_check #(
  parameter string UNIT = "",
  parameter int    GATES = 1,
  // enable names in the order of the enables vector, most significant bit first
  parameter string NAMES = ""
) (
  input logic             clk,
  input logic             core_rst,
  input logic [GATES-1:0] enables,
  input logic [GATES-1:0] sources
);

  longint unsigned covered [GATES];

  initial begin
    for (int i = 0; i < GATES; i++) covered[i] = 0;
  end

  // A gate whose enable is high before the edge at which the core reset acts opens at that
  // edge, and its registers load once more while their valid bits clear.
  always @(posedge clk) begin
    if (core_rst && (|enables)) begin
      $display("GATE FAIL %s: clock gate enables %b open at an edge at which the core reset acts, time %0t", UNIT, enables, $time);
      $fatal(1);
    end
  end

  // edges at which the reset meets a valid pipeline bit that would open the gate
  always @(posedge clk) begin
    if (core_rst) begin
      for (int i = 0; i < GATES; i++) begin
        if (sources[i]) covered[i] <= covered[i] + 1;
      end
    end
  end

  function automatic string gate_name(input int bit_index);
    int word = GATES - 1 - bit_index;
    int from = 0;
    int count = 0;
    for (int k = 0; k <= NAMES.len(); k++) begin
      if (k == NAMES.len() || NAMES[k] == " ") begin
        if (count == word) return NAMES.substr(from, k - 1);
        count++;
        from = k + 1;
      end
    end
    return $sformatf("enable%0d", bit_index);
  endfunction

  final begin
    for (int i = GATES - 1; i >= 0; i--) $display("GATE COVER %s %s %0d", UNIT, gate_name(i), covered[i]);
  end

endmodule

// every gate whose enable comes from a pipeline that the core reset clears
bind seq_ctrl gate_reset_check #(
  .UNIT("seq_ctrl"),
  .GATES(5),
  .NAMES("read1_en acc1_en read2_en acc2_en out_en")
) u_gate_reset_check (
  .clk(clk),
  .core_rst(core_rst),
  .enables({read1_en, acc1_en, read2_en, acc2_en, out_en}),
  .sources({s1_valid[3], s1_valid[4], s2_valid[2], s2_valid[3], s2_valid[4]})
);

bind in_asm gate_reset_check #(
  .UNIT("in_asm"),
  .GATES(2),
  .NAMES("shift_en write_en")
) u_gate_reset_check (
  .clk(clk),
  .core_rst(core_rst),
  .enables({g_part[0].u_gate_shift.enable, g_part[0].u_gate_write.enable}),
  .sources({valid_q, word_valid_q})
);
