// Message bank macro, 64 words of 256 bits
module sram_64x256 #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [5:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // spare bits of a part-filled macro are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // chip enable held off during scan shift
  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(ce & ~scan_en),
    .we_in(we),
    .addr_in(addr),
    .wd_in(256'(wdata)),
    .rd_out(macro_rdata)
  );

  assign rdata = macro_rdata[WIDTH-1:0];

endmodule
