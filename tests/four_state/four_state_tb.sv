`timescale 1ps/1ps

module four_state_tb;

  localparam int CLK_HALF_PS = 533;
  localparam int HCLK_HALF_PS = 1000;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_BEFORE_RELEASE = 4;
  localparam int CHECK_AFTER_RELEASE = 50;

  // top-level ports, connected by name
  logic         ig0_cell_valid, ig1_cell_valid, ig2_cell_valid, ig3_cell_valid;
  logic [511:0] ig0_cell_data, ig1_cell_data, ig2_cell_data, ig3_cell_data;
  logic [31:0]  ig0_cell_sb, ig1_cell_sb, ig2_cell_sb, ig3_cell_sb;
  wire          ig0_cell_credit, ig1_cell_credit, ig2_cell_credit, ig3_cell_credit;
  logic         ig0_desc_valid, ig1_desc_valid, ig2_desc_valid, ig3_desc_valid;
  logic [63:0]  ig0_desc, ig1_desc, ig2_desc, ig3_desc;
  wire          ig0_dec_valid, ig1_dec_valid, ig2_dec_valid, ig3_dec_valid;
  wire  [15:0]  ig0_dec, ig1_dec, ig2_dec, ig3_dec;
  wire          eg0_cell_valid, eg1_cell_valid, eg2_cell_valid, eg3_cell_valid;
  wire  [511:0] eg0_cell_data, eg1_cell_data, eg2_cell_data, eg3_cell_data;
  wire  [31:0]  eg0_cell_sb, eg1_cell_sb, eg2_cell_sb, eg3_cell_sb;
  logic         eg0_credit, eg1_credit, eg2_credit, eg3_credit;
  wire          bf0_req_valid, bf1_req_valid, bf2_req_valid, bf3_req_valid;
  wire  [31:0]  bf0_req_addr, bf1_req_addr, bf2_req_addr, bf3_req_addr;
  logic         bf0_rd_valid, bf1_rd_valid, bf2_rd_valid, bf3_rd_valid;
  logic [511:0] bf0_rd_data, bf1_rd_data, bf2_rd_data, bf3_rd_data;
  logic [31:0]  bf0_rd_sb, bf1_rd_sb, bf2_rd_sb, bf3_rd_sb;
  logic [63:0]  bf_state;
  logic         hclk, hresetn, hsel, hwrite, hready;
  logic [31:0]  haddr, hwdata;
  logic [1:0]   htrans;
  logic [2:0]   hsize, hburst;
  logic [3:0]   hprot;
  wire  [31:0]  hrdata;
  wire          hreadyout, hresp;
  logic         clk, rst_n, scan_en;
  logic [24:0]  scan_in;
  wire  [24:0]  scan_out;

  cta_top dut (.*);

  // pipeline stimulus, fanned out to the named ports
  logic [3:0]   cell_valid;
  logic [127:0] cell_sb;
  logic [3:0]   desc_valid;
  logic [255:0] desc;
  logic [3:0]   eg_credit;

  assign {ig3_cell_valid, ig2_cell_valid, ig1_cell_valid, ig0_cell_valid} = cell_valid;
  assign {ig3_cell_sb, ig2_cell_sb, ig1_cell_sb, ig0_cell_sb} = cell_sb;
  assign {ig3_desc_valid, ig2_desc_valid, ig1_desc_valid, ig0_desc_valid} = desc_valid;
  assign {ig3_desc, ig2_desc, ig1_desc, ig0_desc} = desc;
  assign {eg3_credit, eg2_credit, eg1_credit, eg0_credit} = eg_credit;

  // control outputs gathered per pipeline or slice
  wire [3:0]   cell_credit = {ig3_cell_credit, ig2_cell_credit, ig1_cell_credit, ig0_cell_credit};
  wire [3:0]   dec_valid = {ig3_dec_valid, ig2_dec_valid, ig1_dec_valid, ig0_dec_valid};
  wire [63:0]  dec = {ig3_dec, ig2_dec, ig1_dec, ig0_dec};
  wire [3:0]   eg_valid = {eg3_cell_valid, eg2_cell_valid, eg1_cell_valid, eg0_cell_valid};
  wire [127:0] eg_sb = {eg3_cell_sb, eg2_cell_sb, eg1_cell_sb, eg0_cell_sb};
  wire [3:0]   req_valid = {bf3_req_valid, bf2_req_valid, bf1_req_valid, bf0_req_valid};
  wire [127:0] req_addr = {bf3_req_addr, bf2_req_addr, bf1_req_addr, bf0_req_addr};

  // cycles counted from the release of the resets
  int cycle = -RESET_CYCLES;

  // clocks
  initial begin
    clk = 0;
    forever #CLK_HALF_PS clk = ~clk;
  end

  initial begin
    hclk = 0;
    forever #HCLK_HALF_PS hclk = ~hclk;
  end

  // every input known from time zero
  initial begin
    cell_valid = '0;
    cell_sb = '0;
    desc_valid = '0;
    desc = '0;
    eg_credit = '0;
    {ig0_cell_data, ig1_cell_data, ig2_cell_data, ig3_cell_data} = '0;
    {bf0_rd_valid, bf1_rd_valid, bf2_rd_valid, bf3_rd_valid} = '0;
    {bf0_rd_data, bf1_rd_data, bf2_rd_data, bf3_rd_data} = '0;
    {bf0_rd_sb, bf1_rd_sb, bf2_rd_sb, bf3_rd_sb} = '0;
    bf_state = '0;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    hready = 1;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // each egress cell returns its credit in the next cycle
  always @(posedge clk) begin
    eg_credit <= (!rst_n) ? 4'b0000 : {eg_valid[3] === 1'b1, eg_valid[2] === 1'b1, eg_valid[1] === 1'b1, eg_valid[0] === 1'b1};
  end

  // pipeline n sends to local port n of slice n
  function automatic logic [4:0] egress_port(input int n);
    egress_port = 9 * n;
  endfunction

  function automatic logic [2:0] ingress_port(input int n);
    ingress_port = n;
  endfunction

  // Per pipeline a two-cell packet that cuts through, and a second packet to the same port, which
  // goes to the buffer because the port is held.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (5) @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      desc[64*n +: 16] = {8'd2, ingress_port(n), egress_port(n)};
    end
    desc_valid = 4'hf;
    @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      desc[64*n +: 16] = {8'd1, ingress_port(n), egress_port(n)};
    end
    @(negedge clk);
    desc_valid = '0;
    desc = '0;
    repeat (6) @(negedge clk);
    for (int position = 0; position < 2; position++) begin
      for (int n = 0; n < 4; n++) begin
        cell_sb[32*n +: 32] = {11'd0, 6'd0, 8'd2, position == 1, position == 0, egress_port(n)};
      end
      {ig0_cell_data, ig1_cell_data, ig2_cell_data, ig3_cell_data} = {64{position == 0 ? 32'h5a5a_0f0f : 32'hc3c3_f0f0}};
      cell_valid = 4'hf;
      @(negedge clk);
    end
    cell_valid = '0;
    cell_sb = '0;
  end

  // one register read over AHB-Lite once the core is ready
  logic [31:0] status;
  bit status_error;

  initial begin
    status = '0;
    status_error = 0;
    wait (rst_n === 1'b1);
    repeat (10) @(negedge hclk);
    hsel = 1;
    haddr = 32'h30;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && cycle < CHECK_AFTER_RELEASE) begin
      @(negedge hclk);
    end
    status = hrdata;
    status_error = hresp;
  end

  // checks away from the clock edges, each output reported at its first X or Z
  int checks;
  int unknowns;
  int decisions;
  int egress_cells;
  int requests;
  bit reported [64];

  task automatic judge(input int index, input string name, input logic unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1;
        $display("four_state: %s is X or Z in cycle %0d from the release of the resets", name, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= -CHECK_BEFORE_RELEASE) begin
      for (int n = 0; n < 4; n++) begin
        judge(8 * n, $sformatf("ig%0d_cell_credit", n), cell_credit[n] === 1'bx || cell_credit[n] === 1'bz);
        judge(8 * n + 1, $sformatf("ig%0d_dec_valid", n), dec_valid[n] === 1'bx || dec_valid[n] === 1'bz);
        judge(8 * n + 2, $sformatf("eg%0d_cell_valid", n), eg_valid[n] === 1'bx || eg_valid[n] === 1'bz);
        judge(8 * n + 3, $sformatf("bf%0d_req_valid", n), req_valid[n] === 1'bx || req_valid[n] === 1'bz);
        if (dec_valid[n] === 1'b1) begin
          judge(8 * n + 4, $sformatf("ig%0d_dec", n), (^dec[16*n +: 16]) === 1'bx);
          decisions++;
        end
        if (eg_valid[n] === 1'b1) begin
          judge(8 * n + 5, $sformatf("eg%0d_cell_sb", n), (^eg_sb[32*n +: 32]) === 1'bx);
          egress_cells++;
        end
        if (req_valid[n] === 1'b1) begin
          judge(8 * n + 6, $sformatf("bf%0d_req_addr", n), (^req_addr[32*n +: 32]) === 1'bx);
          requests++;
        end
      end
      judge(32, "hreadyout", hreadyout === 1'bx || hreadyout === 1'bz);
      judge(33, "hresp", hresp === 1'bx || hresp === 1'bz);
    end
    cycle++;
    if (cycle > CHECK_AFTER_RELEASE) begin
      $display("four_state: %0d decisions, %0d egress cells, %0d buffer requests, STATUS %h, hresp %0d",
               decisions, egress_cells, requests, status, status_error);
      if (unknowns == 0) begin
        $display("FOUR_STATE PASS %0d checks over %0d cycles", checks, CHECK_BEFORE_RELEASE + CHECK_AFTER_RELEASE);
      end else begin
        $display("FOUR_STATE FAIL %0d of %0d checks found X or Z", unknowns, checks);
      end
      $finish;
    end
  end

endmodule
