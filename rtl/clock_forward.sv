module clock_forward (
  input  logic clk,
  input  logic scan_en,
  output logic forwarded_clk
);

  logic gated_clk;
  logic inverted_clk;

  // The gate is always enabled. It gives the forwarded clock a clock-tree
  // sink beside the output registers, and the buffer stands in for their
  // clock-to-output, so that clock and data scale alike across corners.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  INVx2_ASAP7_75t_R u_invert (
    .Y (inverted_clk),
    .A (gated_clk)
  );

  BUFx2_ASAP7_75t_R u_delay (
    .Y (forwarded_clk),
    .A (inverted_clk)
  );

endmodule
