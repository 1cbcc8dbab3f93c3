// Index table: stage 1 reads entry i, the APB side reads and writes it only while the core is idle
module idx_table (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        read_ce,
  input  logic [7:0]  read_addr,
  input  logic        apb_ce,
  input  logic        apb_we,
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [5:0]  word_raw,
  output logic [31:0] idx_q
);

  logic [31:0] rdata;
  logic        read_q;

  // The APB port goes straight to the pins because its read data is due two cycles after its
  // request. Stage 1 never reads while the APB side has access, so the select is never contended.
  sram_256x32 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_ce | apb_ce),
    .we(apb_ce & apb_we),
    .addr(apb_ce ? apb_addr : read_addr),
    .wdata(apb_wdata),
    .rdata(rdata)
  );

  // index read register, loaded after reads only
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_ce | (apb_ce & ~apb_we);
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      idx_q <= rdata;
    end
  end

  assign word_raw = rdata[5:0];

endmodule
