module lane_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] data,
  input  logic [7:0]  ctrl,
  output logic        push,
  output logic [71:0] word
);

  // capture registers at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
    end else begin
      word <= {ctrl, data};
    end
  end

  // idle words have the word-valid bit low and are never written
  assign push = word[64] & ~rst;

endmodule
