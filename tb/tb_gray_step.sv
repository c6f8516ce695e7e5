`timescale 1ns/1fs

module tb_gray_step;

  localparam int FIRST_DEPTH = 2;
  localparam int LAST_DEPTH = 40;
  localparam int DESIGN = LAST_DEPTH + 1;
  localparam real CORE_PERIOD = 0.66667;
  localparam real LINK_PERIOD = 0.83333;

  // index 0 is written on the core period and read on the link period, as a
  // transmit lane FIFO, and index 1 the other way round, as a receive one
  bit          done [FIRST_DEPTH:DESIGN][2];
  int unsigned edges [FIRST_DEPTH:DESIGN][2];
  int unsigned steps [FIRST_DEPTH:DESIGN][2];
  int unsigned wraps [FIRST_DEPTH:DESIGN][2];
  int unsigned multiple [FIRST_DEPTH:DESIGN][2];
  int unsigned clears [FIRST_DEPTH:DESIGN][2];
  int unsigned views [FIRST_DEPTH:DESIGN][2];
  int unsigned skips [FIRST_DEPTH:DESIGN][2];
  int unsigned failures [FIRST_DEPTH:DESIGN][2];

  for (genvar depth = FIRST_DEPTH; depth <= DESIGN; depth++) begin : g_depth
    for (genvar direction = 0; direction < 2; direction++) begin : g_direction
      gray_step_fifo #(
        .DEPTH        (depth == DESIGN ? mfp_pkg::LANE_FIFO_DEPTH : depth),
        .WRITE_PERIOD (direction == 0 ? CORE_PERIOD : LINK_PERIOD),
        .READ_PERIOD  (direction == 0 ? LINK_PERIOD : CORE_PERIOD),
        .STREAM       ((depth - FIRST_DEPTH) * 2 + direction),
        .DESIGN_DEPTH (depth == DESIGN)
      ) u_fifo (
        .done     (done[depth][direction]),
        .edges    (edges[depth][direction]),
        .steps    (steps[depth][direction]),
        .wraps    (wraps[depth][direction]),
        .multiple (multiple[depth][direction]),
        .clears   (clears[depth][direction]),
        .views    (views[depth][direction]),
        .skips    (skips[depth][direction]),
        .failures (failures[depth][direction])
      );
    end
  end

  // summary by depth
  function automatic bit all_done();
    foreach (done[depth, direction]) begin
      if (!done[depth][direction]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int unsigned total_edges;
    int unsigned total_steps;
    int unsigned total_wraps;
    int unsigned total_views;
    int unsigned total_failures;
    int unsigned failed_depths;
    int          size;
    int          first_code;
    string       label;

    wait (all_done());
    total_edges = 0;
    total_steps = 0;
    total_wraps = 0;
    total_views = 0;
    total_failures = 0;
    failed_depths = 0;

    for (int depth = FIRST_DEPTH; depth <= DESIGN; depth++) begin
      size = depth == DESIGN ? mfp_pkg::LANE_FIFO_DEPTH : depth;
      first_code = 2 ** ($clog2(2 * size) - 1) - size;
      label = "depth";
      if (depth == DESIGN) label = "design depth";
      $display("gray-step: %s %0d, codes %0d to %0d: %0d edges, %0d steps, %0d wraps, %0d multi-bit steps, %0d edges in a clear, %0d synchronized views (%0d of two steps), %0d failures",
               label, size, first_code, first_code + 2 * size - 1,
               edges[depth][0] + edges[depth][1], steps[depth][0] + steps[depth][1],
               wraps[depth][0] + wraps[depth][1], multiple[depth][0] + multiple[depth][1],
               clears[depth][0] + clears[depth][1],
               views[depth][0] + views[depth][1], skips[depth][0] + skips[depth][1],
               failures[depth][0] + failures[depth][1]);
      total_edges += edges[depth][0] + edges[depth][1];
      total_steps += steps[depth][0] + steps[depth][1];
      total_wraps += wraps[depth][0] + wraps[depth][1];
      total_views += views[depth][0] + views[depth][1];
      total_failures += failures[depth][0] + failures[depth][1];
      if (failures[depth][0] + failures[depth][1] > 0) failed_depths++;
    end

    if (total_failures > 0) begin
      $display("GRAY STEP CHECK FAIL: %0d failures at %0d of %0d depths, %0d edges, %0d steps, %0d wraps",
               total_failures, failed_depths, DESIGN - FIRST_DEPTH + 1, total_edges, total_steps, total_wraps);
      $fatal(1, "gray-step: %0d failures", total_failures);
    end
    $display("GRAY STEP CHECK PASS: %0d depths, %0d edges, %0d steps, %0d wraps, %0d synchronized views",
             DESIGN - FIRST_DEPTH + 1, total_edges, total_steps, total_wraps, total_views);
    $finish;
  end

endmodule
