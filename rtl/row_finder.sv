module row_finder #(
  parameter int LEAVES = 16,
  parameter int LEAF_BITS = 4
) (
  input  logic [LEAVES-1:0]                  leaf_first_valid,
  input  logic [LEAVES-1:0][LEAF_BITS-1:0]   leaf_first,
  input  logic [LEAVES-1:0]                  leaf_second_valid,
  input  logic [LEAVES-1:0][LEAF_BITS-1:0]   leaf_second,
  output logic [$clog2(LEAVES)+LEAF_BITS-1:0] first,
  output logic                                first_valid,
  output logic [$clog2(LEAVES)+LEAF_BITS-1:0] second,
  output logic                                second_valid
);

  localparam int LEAF_INDEX_BITS = $clog2(LEAVES);
  localparam int WIDTH = LEAF_INDEX_BITS + LEAF_BITS;

  // Heap of 2 x LEAVES - 1 nodes, leaf i at node LEAVES + i, lower rows on
  // the left. Each leaf brings its own lowest two rows.
  logic [2*LEAVES-1:1] node_first_valid;
  logic [2*LEAVES-1:1] node_second_valid;
  logic [WIDTH-1:0]    node_first [1:2*LEAVES-1];
  logic [WIDTH-1:0]    node_second [1:2*LEAVES-1];

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    assign node_first_valid[LEAVES + i] = leaf_first_valid[i];
    assign node_second_valid[LEAVES + i] = leaf_second_valid[i];
    assign node_first[LEAVES + i] = {LEAF_INDEX_BITS'(i), leaf_first[i]};
    assign node_second[LEAVES + i] = {LEAF_INDEX_BITS'(i), leaf_second[i]};
  end

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    assign node_first_valid[n] = node_first_valid[2 * n] || node_first_valid[2 * n + 1];
    assign node_first[n] = node_first_valid[2 * n] ? node_first[2 * n] : node_first[2 * n + 1];
    assign node_second_valid[n] = node_second_valid[2 * n] || (node_first_valid[2 * n] ? node_first_valid[2 * n + 1] : node_second_valid[2 * n + 1]);
    assign node_second[n] = node_second_valid[2 * n] ? node_second[2 * n] : (node_first_valid[2 * n] ? node_first[2 * n + 1] : node_second[2 * n + 1]);
  end

  assign first = node_first[1];
  assign first_valid = node_first_valid[1];
  assign second = node_second[1];
  assign second_valid = node_second_valid[1];

endmodule
