module cta_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int WAIT_LIMIT = 400;

  longint hclk_edges;
  int failures;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    hclk_edges = 0;
    failures = 0;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  // one single transfer, with its address phase ending at edge end_edge or later
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data, input logic [2:0] size,
                        output logic [31:0] read_data, output bit error, output bit aborted,
                        input longint end_edge = 0);
    int waited;
    read_data = '0;
    error = 0;
    aborted = 0;

    // address phase
    @(negedge hclk);
    while (hclk_edges < end_edge - 1) begin
      @(negedge hclk);
    end
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        aborted = 1;
      end
    end while (!aborted && hreadyout !== 1'b1 && waited < WAIT_LIMIT);

    // data phase
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waited = 0;
    if (!aborted) begin
      do begin
        @(posedge hclk);
        waited++;
        if (!hresetn) begin
          aborted = 1;
        end
      end while (!aborted && hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    end
    if (!aborted && waited >= WAIT_LIMIT) begin
      failures++;
      $display("BENCH FAIL: AHB-Lite transfer to 0x%08h never completed", address);
    end
    if (!aborted) begin
      error = (hresp === 1'b1);
      read_data = hrdata;
      if (!write && !error && ^hrdata === 1'bx) begin
        failures++;
        $display("BENCH FAIL: hrdata unknown for 0x%08h", address);
      end
    end
  endtask

  // hresetn cuts the bus short: the master drops its transfer too
  always @(negedge hresetn) begin
    hsel = 0;
    htrans = 2'b00;
  end

endmodule
