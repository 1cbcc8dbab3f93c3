// Simulation model of the 256 x 256 SRAM macro (intermediate bank)
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];
  wire       control_known;

  assign control_known = (^{ce_in, we_in, addr_in} !== 1'bx);

  // An unknown enable, or an unknown write enable or address while enabled, corrupts every word.
  // Read data is unknown after a write and after a cycle without enable.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (!control_known) begin
      for (int j = 0; j < 256; j++) begin
        mem[j] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
    end
  end

  // Age check: each read must return a word written at most 511 edges earlier. With a permutation
  // in the index table stage 2 reads a word 1 to 511 cycles after stage 1 wrote it, so an older or
  // never-written word means the bank schedule is broken. It is compiled only where the run starts
  // from zeros, because a random start state fills the bookkeeping arrays too.
`ifdef BANK_AGE_CHECK
  localparam longint unsigned MAX_AGE = 511;

  longint unsigned edges;
  longint unsigned written_at [0:255];
  bit              written [0:255];

  initial begin
    edges = 0;
    for (int j = 0; j < 256; j++) begin
      written[j] = 1'b0;
      written_at[j] = 0;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce_in === 1'b1 && control_known && we_in === 1'b1) begin
      written[addr_in] <= 1'b1;
      written_at[addr_in] <= edges;
    end
    if (ce_in === 1'b1 && control_known && we_in === 1'b0) begin
      assert (written[addr_in] && edges - written_at[addr_in] <= MAX_AGE)
      else $error("%m: read of address %0d returns a word %s", addr_in,
                  written[addr_in] ? $sformatf("written %0d cycles ago", edges - written_at[addr_in]) : "never written");
    end
  end
`endif

endmodule
