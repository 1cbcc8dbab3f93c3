// Four-state check: no output but out_data (and scan_out in a netlist) is unknown once both resets have acted
`timescale 1ns/1ps

module xprop_tb;

  // The make file names the level's top module and its lane count, and
  // defines XPROP_LANES_PARAMETER where the RTL top takes LANES itself.
  localparam int LANES = `XPROP_LANES;
  localparam int RESET_NS = 60;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic                apb_psel = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_start = 1'b0;
  logic [16*LANES-1:0] in_data = '0;
  logic [11:0]         paddr = '0;
  logic                pwrite = 1'b0;
  logic                penable = 1'b0;
  logic [31:0]         pwdata = '0;
  logic [15:0]         scan_in = '0;

  logic                out_valid;
  logic                out_start;
  logic [64*LANES-1:0] out_data;
  logic                pclk_o;
  logic                presetn_o;
  logic [11:0]         paddr_o;
  logic                pwrite_o;
  logic                penable_o;
  logic [31:0]         pwdata_o;
  logic [31:0]         prdata_o;
  logic                pready_o;
  logic                pslverr_o;
  logic                scan_en_o;
  logic [15:0]         scan_out;

`ifdef XPROP_LANES_PARAMETER
  `XPROP_DESIGN #(.LANES(LANES)) dut (
`else
  `XPROP_DESIGN dut (
`endif
    .clk(clk), .rst_n(rst_n), .apb_psel(apb_psel),
    .in_valid(in_valid), .in_start(in_start), .in_data(in_data),
    .out_valid(out_valid), .out_start(out_start), .out_data(out_data),
    .apb_pclk_i(pclk), .apb_pclk_o(pclk_o),
    .apb_presetn_i(presetn), .apb_presetn_o(presetn_o),
    .apb_paddr_i(paddr), .apb_paddr_o(paddr_o),
    .apb_pwrite_i(pwrite), .apb_pwrite_o(pwrite_o),
    .apb_penable_i(penable), .apb_penable_o(penable_o),
    .apb_pwdata_i(pwdata), .apb_pwdata_o(pwdata_o),
    .apb_prdata_i(32'h0), .apb_prdata_o(prdata_o),
    .apb_pready_i(1'b0), .apb_pready_o(pready_o),
    .apb_pslverr_i(1'b0), .apb_pslverr_o(pslverr_o),
    .scan_en_i(1'b0), .scan_en_o(scan_en_o),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // clocks: 1 GHz core, 100 MHz APB with an unrelated phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // outputs sampled between edges once the resets have acted
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   words_out = 0;
  int   starts_out = 0;

  task automatic sample(input string name, input logic [511:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xprop: %s bit %0d unknown at %0t", name, bit_index, $time);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      words_out += (out_valid === 1'b1);
      starts_out += (out_start === 1'b1);
      sample("out_valid", out_valid, 1);
      sample("out_start", out_start, 1);
      sample("apb_pclk_o", pclk_o, 1);
      sample("apb_presetn_o", presetn_o, 1);
      sample("apb_pwrite_o", pwrite_o, 1);
      sample("apb_penable_o", penable_o, 1);
      sample("apb_pready_o", pready_o, 1);
      sample("apb_pslverr_o", pslverr_o, 1);
      sample("scan_en_o", scan_en_o, 1);
      sample("apb_paddr_o", paddr_o, 12);
      sample("apb_pwdata_o", pwdata_o, 32);
      sample("apb_prdata_o", prdata_o, 32);
`ifndef XPROP_NETLIST
      // In a netlist each scan_out is the last flop of its chain, often a
      // data register that no reset clears, and it only matters in shift.
      sample("scan_out", scan_out, 16);
`endif
    end
  end

  // one APB transfer, waiting for pready
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready_o !== 1'b1);
    apb_psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    #RESET_NS;
    checking = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (20) @(posedge clk);

    // APB side, core side, an index table in the identity order, enable
    apb(1'b0, 12'h008, '0);
    apb(1'b0, 12'h010, '0);
    for (int entry = 0; entry < 256; entry++) begin
      apb(1'b1, 12'(12'h400 + 4 * entry), {16'h0, 8'(entry), 2'b00, 6'(entry >> 2)});
    end
    apb(1'b1, 12'h000, 32'h1);
    apb(1'b0, 12'h014, '0);
    repeat (10) @(posedge clk);

    // one group of 256 beats, then its output
    for (int beat = 0; beat < 256; beat++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_start <= (beat == 0);
      in_data <= {LANES{16'(beat * 40503 + 17)}};
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_start <= 1'b0;
    repeat (560) @(posedge clk);
    apb(1'b0, 12'h018, '0);

    checking = 1'b0;
`ifdef XPROP_NETLIST
    $display("xprop: netlist, %0d samples of every output but out_data and scan_out, %0d unknown bits, %0d output words, %0d starts",
             samples, unknown, words_out, starts_out);
`else
    $display("xprop: %0d samples of every output but out_data, %0d unknown bits, %0d output words, %0d starts",
             samples, unknown, words_out, starts_out);
`endif
    if (unknown > 0) begin
      $error("xprop: FAIL, outputs unknown after reset");
    end else if (words_out != 256 || starts_out != 1) begin
      $error("xprop: FAIL, the group did not come out as 256 words with one start");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("xprop: FAIL, time-out");
    $finish;
  end

endmodule
