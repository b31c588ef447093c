// APB3 master for the bench

module txd_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [7:0]  paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Wait limit in pclk cycles before a transfer counts as hung
  int wait_limit = 4000;
  int errors = 0;
  string last_error;

  // Bus contents after presetn cuts a transfer. They differ from the cut
  // transfer's, so a slave that reads the bus late takes the wrong word.
  logic [7:0] cut_address = 8'h40;
  logic [31:0] cut_data = 32'h81;

  // Leave the bus as soon as presetn falls, as a master with an asynchronous
  // reset does, instead of at the next pclk edge
  bit async_reset = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // drop the bus at once on an asynchronous reset
  always @(negedge presetn)
    if (async_reset) begin
      psel = 1'b0;
      penable = 1'b0;
      paddr = cut_address;
      pwdata = cut_data;
    end

  // One transfer; aborted is set when presetn is low at a pclk edge during it
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int waits,
                          output bit aborted);
    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;

    // setup phase
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);

    // access phase
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error = pslverr;
          break;
        end
        waits++;
        if (waits > wait_limit) begin
          errors++;
          last_error = $sformatf("APB transfer to %h hung: PREADY low for %0d pclk cycles", address, waits);
          break;
        end
      end
    end

    // Leave a cut transfer after the edge that saw the reset, never at it,
    // because the slave may still sample the bus at that edge.
    if (aborted) begin
      @(negedge pclk);
      paddr <= cut_address;
      pwdata <= cut_data;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
