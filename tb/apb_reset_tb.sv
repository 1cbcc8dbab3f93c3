// Testbench of raa_enc_lanes4 for counters kept through an APB reset
`timescale 1ns/1ps

module apb_reset_tb;

  localparam logic [11:0] AddrApbStatus = 12'h004;
  localparam logic [11:0] AddrDropped = 12'h01C;

  localparam real ClkPeriod = 1.0;
  localparam real PclkPeriod = 10.0;

  logic         clk;
  logic         rst_n;
  logic         apb_psel;
  logic         in_valid;
  logic         in_start;
  logic [63:0]  in_data;
  logic         out_valid;
  logic         out_start;
  logic [255:0] out_data;
  logic         pclk;
  logic         apb_pclk_o;
  logic         presetn;
  logic         apb_presetn_o;
  logic [11:0]  apb_paddr;
  logic [11:0]  apb_paddr_o;
  logic         apb_pwrite;
  logic         apb_pwrite_o;
  logic         apb_penable;
  logic         apb_penable_o;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_pwdata_o;
  logic [31:0]  apb_prdata_o;
  logic         apb_pready_o;
  logic         apb_pslverr_o;
  logic         scan_en_o;
  logic [15:0]  scan_out;

  raa_enc_lanes4 dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_psel      (apb_psel),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_data      (out_data),
    .apb_pclk_i    (pclk),
    .apb_pclk_o    (apb_pclk_o),
    .apb_presetn_i (presetn),
    .apb_presetn_o (apb_presetn_o),
    .apb_paddr_i   (apb_paddr),
    .apb_paddr_o   (apb_paddr_o),
    .apb_pwrite_i  (apb_pwrite),
    .apb_pwrite_o  (apb_pwrite_o),
    .apb_penable_i (apb_penable),
    .apb_penable_o (apb_penable_o),
    .apb_pwdata_i  (apb_pwdata),
    .apb_pwdata_o  (apb_pwdata_o),
    .apb_prdata_i  (32'd0),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_i  (1'b0),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_i (1'b0),
    .apb_pslverr_o (apb_pslverr_o),
    .scan_en_i     (1'b0),
    .scan_en_o     (scan_en_o),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks, pclk offset so that no edges meet
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(ClkPeriod / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(PclkPeriod / 2.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    #(200_000.0);
    fail("watchdog: run did not finish within 200 us");
  end

  task automatic fail(input string msg);
    $display("TEST FAIL %s (time %0t)", msg, $realtime);
    $fatal(1, "stopped at the first failed check");
  endtask

  // APB master, driving at falling pclk edges
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready_o !== 1'b1) begin
      if (apb_pready_o !== 1'b0) fail($sformatf("pready unknown at 0x%03h", addr));
      waits++;
      if (waits > 20) fail($sformatf("no answer at 0x%03h", addr));
      @(negedge pclk);
    end
    if (apb_pslverr_o !== 1'b0) fail($sformatf("%s of 0x%03h did not end OKAY", write ? "write" : "read", addr));
    rdata = apb_prdata_o;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0, data);
  endtask

  // Software waits for CORE_RESET = 0 before its first core-side access.
  task automatic wait_core_ready();
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      apb_read(AddrApbStatus, data);
      reads++;
      if (reads > 10) fail("APB_STATUS.CORE_RESET stays 1");
    end while (data[0] !== 1'b0);
  endtask

  // valid beats from a start, dropped while CTRL.EN = 0
  task automatic push_beats(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_start = (k == 0);
      in_data = {$urandom, $urandom};
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    #(5.0 * PclkPeriod);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
  endtask

  // One round: clear DROPPED_BEATS, drop some beats, reset the APB side and read the
  // count back. Counters are on the core side and keep their value through an APB reset.
  task automatic round(input int beats);
    logic [31:0] data;
    apb_write(AddrDropped, 32'h0);
    push_beats(beats);
    apb_reset_pulse();
    apb_read(AddrDropped, data);
    $display("DROPPED_BEATS after the APB reset: %0d, expected %0d", data, beats);
    if (data !== 32'(beats))
      fail($sformatf("DROPPED_BEATS read %0d after an APB reset, %0d beats were dropped since its clear",
                     data, beats));
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;

    // both resets after power-up
    #(5.0 * PclkPeriod);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    wait_core_ready();

    // The first round's APB reset comes one core-side access after the reset before it,
    // the second's two, so it meets the request toggle in both states.
    round(10);
    round(13);

    $display("TEST PASS");
    $finish;
  end

endmodule
