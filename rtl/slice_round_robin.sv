module slice_round_robin (
  input  logic [7:0] request,
  input  logic [2:0] pointer,
  output logic       grant_valid,
  output logic [2:0] grant_index,
  output logic [7:0] grant
);

  logic [7:0] upper_request;
  logic       upper_found;
  logic [2:0] upper_index;
  logic [2:0] lower_index;

  // requests at or above the pointer go first
  assign upper_request = request & (8'hff << pointer);

  slice_first_one #(.WIDTH(8)) u_upper (
    .request (upper_request),
    .found   (upper_found),
    .index   (upper_index)
  );

  slice_first_one #(.WIDTH(8)) u_lower (
    .request (request),
    .found   (grant_valid),
    .index   (lower_index)
  );

  assign grant_index = upper_found ? upper_index : lower_index;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      grant[port] = grant_valid && grant_index == 3'(port);
    end
  end

endmodule
