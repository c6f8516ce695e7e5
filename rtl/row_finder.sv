module row_finder (
  input  logic [255:0] rows,
  output logic [7:0]   first,
  output logic         first_valid,
  output logic [7:0]   second,
  output logic         second_valid
);

  // heap of 511 nodes, leaf i at node 256 + i, lower rows on the left
  logic [511:1] node_first_valid;
  logic [511:1] node_second_valid;
  logic [7:0]   node_first [1:511];
  logic [7:0]   node_second [1:511];

  for (genvar i = 0; i < 256; i++) begin : g_leaf
    assign node_first_valid[256 + i] = rows[i];
    assign node_second_valid[256 + i] = 1'b0;
    assign node_first[256 + i] = 8'(i);
    assign node_second[256 + i] = 8'(i);
  end

  for (genvar n = 1; n < 256; n++) begin : g_node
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
