// APB master of the project's testbenches, included in a module that has the block's APB
// signals under the names below and a fail task

  // One transfer, driven at falling pclk edges. The wait states are the access-phase cycles
  // without pready, in which read data and pslverr must stay 0.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready_o !== 1'b1) begin
      if (apb_pready_o !== 1'b0) fail($sformatf("pready unknown at 0x%03h", addr));
      if (apb_pslverr_o !== 1'b0 || apb_prdata_o !== '0)
        fail($sformatf("pslverr or read data not 0 in a wait state at 0x%03h", addr));
      waits++;
      if (waits > 20) begin
        fail($sformatf("no answer at 0x%03h after %0d wait states", addr, waits));
        break;
      end
      @(negedge pclk);
    end
    if (apb_pslverr_o !== 1'b0 && apb_pslverr_o !== 1'b1) fail($sformatf("pslverr unknown at 0x%03h", addr));
    slverr = apb_pslverr_o;
    rdata = apb_prdata_o;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask
