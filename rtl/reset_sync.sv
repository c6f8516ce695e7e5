module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic synced_n;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  // a third flop, so the domain reset and its copies to other domains leave a register
  always_ff @(posedge clk) begin
    rst <= ~synced_n;
  end

endmodule
