module slice_first_one #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // heap-ordered tree, node 1 is the root and leaves start at WIDTH
  logic [2*WIDTH-1:1]                 node_found;
  logic [2*WIDTH-1:1][INDEX_BITS-1:0] node_index;

  // lowest index wins at every node
  always_comb begin
    for (int leaf = 0; leaf < WIDTH; leaf++) begin
      node_found[WIDTH + leaf] = request[leaf];
      node_index[WIDTH + leaf] = INDEX_BITS'(leaf);
    end
    for (int node = WIDTH - 1; node > 0; node--) begin
      node_found[node] = node_found[2*node] | node_found[2*node + 1];
      node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node + 1];
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
