module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

endmodule
