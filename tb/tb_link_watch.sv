`timescale 1ns/1fs

module tb_link_watch;
  import tb_pkg::*;

  localparam int DEPTH = mfp_pkg::LANE_FIFO_DEPTH;

  tb_mfp bench ();

  initial port_watched = 1;

  // write side of each receive lane FIFO
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    wire push = bench.dut.g_rx_lane[lane].push;
    wire accepted = bench.dut.g_rx_lane[lane].u_rx_fifo.write;
    wire [$clog2(DEPTH + 1) - 1:0] level = bench.dut.g_rx_lane[lane].u_rx_fifo.g_own.u_write_pointer.level;

    always @(posedge bench.rx_clk[lane]) begin
      if (push === 1'b1) begin
        if (accepted !== 1'b1 || level >= DEPTH) port_refused_pushes[lane]++;
        if (int'(level) + 1 > port_fifo_deepest) port_fifo_deepest = int'(level) + 1;
      end
    end
  end

  always @(posedge bench.core_clk) port_credits = int'(bench.dut.u_link_tx.credits);

  // answers taken in UP that carry a count other than P, read from the
  // payload so that the RTL of releases without the count still builds
  wire [7:0] answer_count = bench.dut.u_link_rx.check_payload[link_pkg::CONTROL_CREDIT_LSB +: 8];

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_link_rx.good_training === 1'b1 && bench.dut.u_link_rx.flit_up === 1'b1 &&
        bench.dut.u_link_rx.link_state === link_pkg::LINK_UP && answer_count !== bench.dut.u_link_tx.fill_pops) begin
      port_answers_in_up++;
      port_answer_shortfall = int'(8'(answer_count - bench.dut.u_link_tx.fill_pops));
    end
  end

endmodule
