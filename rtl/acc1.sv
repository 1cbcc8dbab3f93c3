// Stage 1 accumulate. Each lane registers its element from the bank being read and adds it into
// its running sum, restarting at position 0, so the accumulator holds a[i] and drives the write
// data pins of the intermediate banks. Both registers sit behind one clock gate each per lane band.
module acc1 #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [1:0][64*LANES-1:0] read_data,
  input  logic                     read_en,
  input  logic                     read_sel,
  input  logic                     first_next,
  input  logic                     acc_en,
  output logic [64*LANES-1:0]      acc
);

  localparam int PARTS = (LANES + 3) / 4;

  logic [PARTS-1:0] read_clk;
  logic [PARTS-1:0] acc_clk;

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
  end

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic [63:0] data_q;
    logic [63:0] acc_q;
    logic [63:0] base;
    logic [63:0] sum;
    logic        first_q;

    // message read register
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

    assign acc[64*r +: 64] = acc_q;
  end

endmodule
