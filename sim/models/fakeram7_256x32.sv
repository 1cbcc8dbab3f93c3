// Simulation model of the 256 x 32 SRAM macro (index table)
module fakeram7_256x32 (
  output reg [31:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [31:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0]  mem [0:255];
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

endmodule
