// Simulation model of the 64 x 256 SRAM macro (message bank)
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  wire       control_known;

  assign control_known = (^{ce_in, we_in, addr_in} !== 1'bx);

  // An unknown enable, or an unknown write enable or address while enabled, corrupts every word.
  // Read data is unknown after a write and after a cycle without enable.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (!control_known) begin
      for (int j = 0; j < 64; j++) begin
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
