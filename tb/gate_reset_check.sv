// Clock gate enables at a core reset, bound into the units that drive them

module gate_reset_check #(
  parameter string UNIT = "",
  parameter int    GATES = 1
) (
  input logic             clk,
  input logic             core_rst,
  input logic [GATES-1:0] enables
);

  // A gate whose enable is high before the edge at which the core reset acts opens at that
  // edge, and its registers load once more while their valid bits clear.
  always @(posedge clk) begin
    if (core_rst && (|enables)) begin
      $display("GATE FAIL %s: clock gate enables %b open at an edge at which the core reset acts, time %0t", UNIT, enables, $time);
      $fatal(1);
    end
  end

endmodule

// every gate whose enable comes from a pipeline that the core reset clears
bind seq_ctrl gate_reset_check #(
  .UNIT("seq_ctrl"),
  .GATES(5)
) u_gate_reset_check (
  .clk(clk),
  .core_rst(core_rst),
  .enables({read1_en, acc1_en, read2_en, acc2_en, out_en})
);

bind in_asm gate_reset_check #(
  .UNIT("in_asm"),
  .GATES(2)
) u_gate_reset_check (
  .clk(clk),
  .core_rst(core_rst),
  .enables({g_part[0].u_gate_shift.enable, g_part[0].u_gate_write.enable})
);
