module lane_tx_control #(
  parameter int DEPTH = mfp_pkg::LANE_FIFO_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         core_rst,
  input  logic                         write_stop,
  input  logic [$clog2(2*DEPTH)-1:0]   write_gray,
  output logic                         read,
  output logic [$clog2(DEPTH)-1:0]     read_address,
  output logic [$clog2(2*DEPTH)-1:0]   read_gray,
  output logic                         read_stop,
  output logic                         stopped
);

  // one flit per link cycle whenever the four FIFOs hold one
  lane_fifo_pointer #(
    .DEPTH      (DEPTH),
    .WRITE_SIDE (1'b0)
  ) u_read_pointer (
    .clk          (clk),
    .rst          (rst),
    .partner_rst  (core_rst),
    .partner_stop (write_stop),
    .partner_gray (write_gray),
    .request      (1'b1),
    .advance      (read),
    .ready        (),
    .address      (read_address),
    .gray         (read_gray),
    .level        (),
    .stop         (read_stop),
    .stopped      (stopped)
  );

endmodule
