// Intermediate ping-pong. Stage 1 scatters its sums into one bank while stage 2 reads the other in
// address order, and each bank is split into lane-band macros of four lanes. Every macro input
// comes straight from a register of its own bank and part, loaded one cycle ahead with either
// the write or the read request. The accumulator 1 registers drive the write data pins.
module mid_bank #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     scan_en,
  input  logic                     write_next,
  input  logic                     write_bank,
  input  logic [7:0]               write_addr,
  input  logic [64*LANES-1:0]      write_data,
  input  logic                     read_next,
  input  logic                     read_bank,
  input  logic [7:0]               read_addr,
  output logic [1:0][64*LANES-1:0] read_data
);

  localparam int PARTS = (LANES + 3) / 4;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write_next & (write_bank == 1'(b));
    assign read_hit = read_next & (read_bank == 1'(b));

    // never a read and a write on one macro in one cycle
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(write_hit && read_hit));

    for (genvar m = 0; m < PARTS; m++) begin : g_part
      localparam int LOW = 256 * m;
      localparam int WIDTH = (64 * LANES - LOW > 256) ? 256 : 64 * LANES - LOW;

      logic       ce_q;
      logic       we_q;
      logic [7:0] addr_q;

      // macro input registers
      always_ff @(posedge clk) begin
        if (core_rst) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= write_hit | read_hit;
          we_q <= write_hit;
        end
      end

      always_ff @(posedge clk) begin
        addr_q <= read_hit ? read_addr : write_addr;
      end

      sram_256x256 #(
        .WIDTH(WIDTH)
      ) u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce(ce_q),
        .we(we_q),
        .addr(addr_q),
        .wdata(write_data[LOW +: WIDTH]),
        .rdata(read_data[b][LOW +: WIDTH])
      );
    end
  end

endmodule
