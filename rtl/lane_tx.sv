module lane_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read,
  input  logic [71:0] head,
  output logic [63:0] data,
  output logic [7:0]  ctrl,
  output logic        forwarded_clk
);

  // output registers, idle words are all zero
  logic [71:0] word;

  always_ff @(posedge clk) begin
    if (rst | ~read) begin
      word <= '0;
    end else begin
      word <= head;
    end
  end

  assign data = word[63:0];
  assign ctrl = word[71:64];

  // forwarded clock from the same clock as the output registers
  clock_forward u_clock_forward (
    .clk           (clk),
    .scan_en       (scan_en),
    .forwarded_clk (forwarded_clk)
  );

endmodule
