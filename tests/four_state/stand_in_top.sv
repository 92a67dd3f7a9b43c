// the outputs of cta_top that the four-state check reads, all known but one credit
module cta_top (
  input  logic        clk,
  output logic        ig0_cell_credit, ig1_cell_credit, ig2_cell_credit, ig3_cell_credit,
  output logic        ig0_dec_valid, ig1_dec_valid, ig2_dec_valid, ig3_dec_valid,
  output logic [15:0] ig0_dec, ig1_dec, ig2_dec, ig3_dec,
  output logic        eg0_cell_valid, eg1_cell_valid, eg2_cell_valid, eg3_cell_valid,
  output logic [31:0] eg0_cell_sb, eg1_cell_sb, eg2_cell_sb, eg3_cell_sb,
  output logic        bf0_req_valid, bf1_req_valid, bf2_req_valid, bf3_req_valid,
  output logic [31:0] bf0_req_addr, bf1_req_addr, bf2_req_addr, bf3_req_addr,
  output logic        hreadyout,
  output logic        hresp
);

  logic credit;

  // no reset, so the credit never leaves X
  always_ff @(posedge clk) begin
    credit <= credit;
  end

  assign {ig0_cell_credit, ig1_cell_credit, ig3_cell_credit} = '0;
  assign ig2_cell_credit = credit;
  assign {ig0_dec_valid, ig1_dec_valid, ig2_dec_valid, ig3_dec_valid} = '0;
  assign {ig0_dec, ig1_dec, ig2_dec, ig3_dec} = '0;
  assign {eg0_cell_valid, eg1_cell_valid, eg2_cell_valid, eg3_cell_valid} = '0;
  assign {eg0_cell_sb, eg1_cell_sb, eg2_cell_sb, eg3_cell_sb} = '0;
  assign {bf0_req_valid, bf1_req_valid, bf2_req_valid, bf3_req_valid} = '0;
  assign {bf0_req_addr, bf1_req_addr, bf2_req_addr, bf3_req_addr} = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
