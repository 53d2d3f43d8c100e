// Lowest set bit, as a tree

module port_lowest_one #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      onehot
);

  localparam int LEVELS = (INDEX_BITS < 1) ? 1 : INDEX_BITS;
  localparam int LEAVES = 1 << LEVELS;

  // Pad the input to a power of two
  logic [LEAVES-1:0] leaf;

  assign leaf = LEAVES'(bits);

  // Pair nodes level by level, the lower half first
  // Level k holds LEAVES >> k nodes, each with its index's low k bits.
  logic [LEVELS:0][LEAVES-1:0]            node_found;
  logic [LEVELS:0][LEAVES-1:0][LEVELS-1:0] node_index;

  assign node_found[0] = leaf;
  assign node_index[0] = '0;

  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    for (genvar n = 0; n < (LEAVES >> k); n++) begin : g_node
      logic low_found;
      logic high_found;

      assign low_found = node_found[k-1][2*n];
      assign high_found = node_found[k-1][2*n+1];
      assign node_found[k][n] = low_found || high_found;

      assign node_index[k][n] = low_found ? node_index[k-1][2*n] : (node_index[k-1][2*n+1] | LEVELS'(1 << (k - 1)));
    end

    for (genvar n = (LEAVES >> k); n < LEAVES; n++) begin : g_unused
      assign node_found[k][n] = 1'b0;
      assign node_index[k][n] = '0;
    end
  end

  assign found = node_found[LEVELS][0];
  assign index = INDEX_BITS'(node_index[LEVELS][0]);

  // Keep the lowest set bit alone, behind a prefix OR of the bits below it
  logic [LEVELS:0][LEAVES-1:0] below;

  assign below[0] = {leaf[LEAVES-2:0], 1'b0};

  for (genvar k = 0; k < LEVELS; k++) begin : g_prefix
    assign below[k+1] = below[k] | (below[k] << (1 << k));
  end

  assign onehot = WIDTH'(leaf & ~below[LEVELS]);

endmodule
