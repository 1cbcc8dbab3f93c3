// Stage 2 accumulate and output register. Each lane registers the intermediate word read in address
// order, adds it into its running sum, restarting at position 0, and passes c[j] to the output
// register. The data registers sit behind per-band clock gates, so out_data holds its last word
// while out_valid is low. out_valid and out_start run on the free clock and are cleared by reset.
module acc2 #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     scan_en,
  input  logic [1:0][64*LANES-1:0] read_data,
  input  logic                     read_en,
  input  logic                     read_sel,
  input  logic                     first_next,
  input  logic                     acc_en,
  input  logic                     out_en,
  input  logic                     out_start_next,
  output logic                     out_valid,
  output logic                     out_start,
  output logic [64*LANES-1:0]      out_data
);

  localparam int PARTS = (LANES + 3) / 4;

  logic [PARTS-1:0] read_clk;
  logic [PARTS-1:0] acc_clk;
  logic [PARTS-1:0] out_clk;

  // clock gates per lane band
  for (genvar m = 0; m < PARTS; m++) begin : g_part
    clk_gate u_gate_read (
      .clk(clk),
      .enable(read_en),
      .test_enable(scan_en),
      .gated_clk(read_clk[m])
    );

    clk_gate u_gate_acc (
      .clk(clk),
      .enable(acc_en),
      .test_enable(scan_en),
      .gated_clk(acc_clk[m])
    );

    clk_gate u_gate_out (
      .clk(clk),
      .enable(out_en),
      .test_enable(scan_en),
      .gated_clk(out_clk[m])
    );
  end

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic [63:0] data_q;
    logic [63:0] acc_q;
    logic [63:0] out_q;
    logic [63:0] base;
    logic [63:0] sum;
    logic        first_q;

    // intermediate read register
    always_ff @(posedge read_clk[r / 4]) begin
      data_q <= read_sel ? read_data[1][64*r +: 64] : read_data[0][64*r +: 64];
    end

    // Each lane keeps its own copy of the restart flag to keep its fanout off the adder loop.
    always_ff @(posedge clk) begin
      first_q <= first_next;
    end

    // accumulator
    assign base = first_q ? 64'd0 : acc_q;

    gf_add u_add (
      .a(base),
      .b(data_q),
      .sum(sum)
    );

    always_ff @(posedge acc_clk[r / 4]) begin
      acc_q <= sum;
    end

    // output data register
    always_ff @(posedge out_clk[r / 4]) begin
      out_q <= acc_q;
    end

    assign out_data[64*r +: 64] = out_q;
  end

  // output control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= out_en;
      out_start <= out_start_next;
    end
  end

endmodule
