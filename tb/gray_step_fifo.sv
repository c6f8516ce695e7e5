`timescale 1ns/1fs

module gray_step_fifo #(
  parameter int DEPTH = mfp_pkg::LANE_FIFO_DEPTH,
  parameter real WRITE_PERIOD = 0.66667,
  parameter real READ_PERIOD = 0.83333,
  parameter int STREAM = 0,
  parameter bit DESIGN_DEPTH = 1'b0
) (
  output bit          done,
  output int unsigned edges,
  output int unsigned steps,
  output int unsigned wraps,
  output int unsigned multiple,
  output int unsigned clears,
  output int unsigned views,
  output int unsigned skips,
  output int unsigned failures
);

  localparam int WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int CODES = 2 * DEPTH;
  localparam int FIRST_CODE = 2 ** (WIDTH - 1) - DEPTH;
  localparam real RESET_LENGTH = 20.0;
  localparam real TIME_LIMIT = 40000.0;
  localparam int MODE_CYCLES = 48;
  localparam int LAPS = 3;
  localparam int WRITE = 0;
  localparam int READ = 1;

  function automatic logic [WIDTH-1:0] code_of(input int index);
    logic [WIDTH-1:0] binary;
    binary = WIDTH'(FIRST_CODE + index);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int index_of(input logic [WIDTH-1:0] code);
    logic [WIDTH-1:0] binary;
    binary[WIDTH-1] = code[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return int'(binary) - FIRST_CODE;
  endfunction

  // Every instance would otherwise draw the same numbers, so each thread is
  // seeded from the instance's own stream number.
  function automatic void seed_thread(input int thread);
    process current;
    current = process::self();
    current.srandom($urandom + 3 * STREAM + thread);
  endfunction

  // clocks
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  real read_phase;

  initial begin
    seed_thread(0);
    read_phase = $urandom_range(999) * READ_PERIOD / 1000.0;
    forever #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  end

  initial begin
    #0;
    #(read_phase);
    forever #(READ_PERIOD / 2.0) read_clk = ~read_clk;
  end

  // pointers joined as in lane_fifo
  logic                     write_rst = 1'b1;
  logic                     read_rst = 1'b1;
  logic                     push = 1'b0;
  logic                     pop = 1'b0;
  logic                     write;
  logic                     read;
  logic                     not_empty;
  logic                     write_stop;
  logic                     read_stop;
  logic                     write_stopped;
  logic                     read_stopped;
  logic [WIDTH-1:0]         write_gray;
  logic [WIDTH-1:0]         read_gray;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;

  lane_fifo_pointer #(
    .DEPTH      (DEPTH),
    .WRITE_SIDE (1'b1)
  ) u_write_pointer (
    .clk          (write_clk),
    .rst          (write_rst),
    .partner_rst  (read_rst),
    .partner_stop (read_stop),
    .partner_gray (read_gray),
    .request      (push),
    .advance      (write),
    .ready        (),
    .address      (write_address),
    .gray         (write_gray),
    .level        (),
    .stop         (write_stop),
    .stopped      (write_stopped)
  );

  lane_fifo_pointer #(
    .DEPTH      (DEPTH),
    .WRITE_SIDE (1'b0)
  ) u_read_pointer (
    .clk          (read_clk),
    .rst          (read_rst),
    .partner_rst  (write_rst),
    .partner_stop (write_stop),
    .partner_gray (write_gray),
    .request      (pop),
    .advance      (read),
    .ready        (not_empty),
    .address      (read_address),
    .gray         (read_gray),
    .level        (),
    .stop         (read_stop),
    .stopped      (read_stopped)
  );

  // requests, in bursts of random odds so that the FIFO also fills and drains
  int unsigned push_odds = 2;
  int unsigned pop_odds = 2;
  int unsigned write_cycles = 0;
  int unsigned read_cycles = 0;

  always @(negedge write_clk) begin
    if (write_cycles == 0) seed_thread(1);
    if (write_cycles % MODE_CYCLES == 0) push_odds = $urandom_range(4, 1);
    write_cycles++;
    push <= $urandom_range(3) < push_odds;
  end

  always @(negedge read_clk) begin
    if (read_cycles == 0) seed_thread(2);
    if (read_cycles % MODE_CYCLES == 0) pop_odds = $urandom_range(4, 1);
    read_cycles++;
    pop <= $urandom_range(3) < pop_odds;
  end

  // checks of one side, indexed WRITE or READ
  string            side_name [2] = '{"write", "read"};
  bit               armed [2];
  logic [WIDTH-1:0] last_gray [2];
  logic             last_advance [2];
  logic             last_clear [2];
  int               position [2];
  bit [2**WIDTH-1:0] lap_codes [2];
  int unsigned      side_wraps [2];
  bit               view_armed [2];
  logic [WIDTH-1:0] last_view [2];

  // the first failure of each kind is reported, the rest counted
  int unsigned kind_count [string];

  function automatic string label();
    if (DESIGN_DEPTH) return "design depth";
    return "depth";
  endfunction

  function automatic void fail(input int side, input string kind, input string message);
    failures++;
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      $display("gray-step: %s %0d, write %0.3f ns, read %0.3f ns, %s side: %s at %0.3f ns",
               label(), DEPTH, WRITE_PERIOD, READ_PERIOD, side_name[side], message, $realtime);
    end
    kind_count[kind]++;
  endfunction

  // The step that the edge before this one made is checked here, from the
  // code now on gray and the controls sampled at that edge.
  function automatic void check_step(input int side, input logic [WIDTH-1:0] gray, input logic [ADDRESS_WIDTH-1:0] address);
    int changed;
    int previous;

    if ($isunknown(gray)) begin
      fail(side, "unknown", $sformatf("gray is %b", gray));
      return;
    end
    edges++;
    changed = $countones(gray ^ last_gray[side]);
    previous = position[side];

    if (last_clear[side]) begin
      clears++;
      position[side] = 0;
      lap_codes[side] = '0;
      lap_codes[side][gray] = 1'b1;
      if (gray !== code_of(0))
        fail(side, "clear", $sformatf("clear gives %b, not the first code %b", gray, code_of(0)));
    end else if (last_advance[side]) begin
      steps++;
      if (changed != 1) multiple++;
      position[side] = (previous + 1) % CODES;
      if (position[side] == 0) begin
        wraps++;
        if (changed != 1)
          fail(side, "wrap", $sformatf("wrap from index %0d to 0 (%b to %b) changes %0d bits", previous, last_gray[side], gray, changed));
        side_wraps[side]++;
        if ($countones(lap_codes[side]) != CODES)
          fail(side, "lap", $sformatf("lap holds %0d distinct codes, not %0d", $countones(lap_codes[side]), CODES));
        lap_codes[side] = '0;
      end else if (changed != 1) begin
        fail(side, "step", $sformatf("step from index %0d to %0d (%b to %b) changes %0d bits", previous, position[side], last_gray[side], gray, changed));
      end
      lap_codes[side][gray] = 1'b1;
      if (gray !== code_of(position[side]))
        fail(side, "sequence", $sformatf("index %0d has code %b, not %b", position[side], gray, code_of(position[side])));
    end else if (changed != 0) begin
      fail(side, "idle", $sformatf("gray moves from %b to %b without an advance", last_gray[side], gray));
    end

    if (address !== ADDRESS_WIDTH'(position[side] % DEPTH))
      fail(side, "address", $sformatf("address %0d at index %0d", address, position[side]));
    if (index_of(gray) < 0 || index_of(gray) >= CODES || index_of(gray) % DEPTH != position[side] % DEPTH)
      fail(side, "decode", $sformatf("code %b decodes to index %0d, not %0d", gray, index_of(gray), position[side]));
  endfunction

  // The synchronized view of the partner's code. An observer with the
  // shorter period sees at most one step of the partner on each edge, so it
  // must see at most one changed bit. A slower observer can see two steps
  // and is held to a forward move within the sequence. Either may see a
  // clear only while it is stopped.
  function automatic void check_view(input int side, input logic [WIDTH-1:0] view, input logic stopped, input real period, input real partner_period);
    int changed;
    int move;
    int moves;

    if (!view_armed[side]) begin
      view_armed[side] = !$isunknown(view);
      return;
    end
    if ($isunknown(view) || $isunknown(stopped)) begin
      fail(side, "unknown view", $sformatf("partner's code is seen as %b, stopped %b", view, stopped));
      return;
    end
    views++;
    changed = $countones(view ^ last_view[side]);
    move = (index_of(view) - index_of(last_view[side]) + CODES) % CODES;
    moves = period < partner_period ? 1 : int'($ceil(period / partner_period));
    if (stopped) return;

    if (index_of(view) < 0 || index_of(view) >= CODES)
      fail(side, "view", $sformatf("partner's code %b seen, outside the sequence", view));
    else if (move > moves)
      fail(side, "view move", $sformatf("partner's code seen moving %0d steps (%b to %b) while running", move, last_view[side], view));
    if (moves == 1 && changed > 1)
      fail(side, "view bits", $sformatf("partner's code seen changing %0d bits (%b to %b) while running", changed, last_view[side], view));
    if (changed > 1)
      skips++;
  endfunction

  always @(posedge write_clk) begin
    if (armed[WRITE]) check_step(WRITE, write_gray, write_address);
    if (u_write_pointer.clear === 1'b1) armed[WRITE] = 1'b1;
    check_view(WRITE, u_write_pointer.partner_gray_seen, write_stopped, WRITE_PERIOD, READ_PERIOD);
    last_gray[WRITE] = write_gray;
    last_advance[WRITE] = write;
    last_clear[WRITE] = u_write_pointer.clear;
    last_view[WRITE] = u_write_pointer.partner_gray_seen;
  end

  always @(posedge read_clk) begin
    if (armed[READ]) check_step(READ, read_gray, read_address);
    if (u_read_pointer.clear === 1'b1) armed[READ] = 1'b1;
    check_view(READ, u_read_pointer.partner_gray_seen, read_stopped, READ_PERIOD, WRITE_PERIOD);
    last_gray[READ] = read_gray;
    last_advance[READ] = read;
    last_clear[READ] = u_read_pointer.clear;
    last_view[READ] = u_read_pointer.partner_gray_seen;
  end

  // A clear starts a new lap, so a wrap always ends a whole one. The read
  // side trails, and its laps are counted.
  task automatic run_laps(input int count);
    int unsigned start;
    start = side_wraps[READ];
    wait (side_wraps[READ] >= start + count);
  endtask

  task automatic reset_alone(input int side);
    if (side == WRITE) begin
      @(negedge write_clk) write_rst = 1'b1;
      #(RESET_LENGTH);
      @(negedge write_clk) write_rst = 1'b0;
    end else begin
      @(negedge read_clk) read_rst = 1'b1;
      #(RESET_LENGTH);
      @(negedge read_clk) read_rst = 1'b0;
    end
  endtask

  // resets together, then each alone in mid-traffic
  initial begin
    fork
      begin
        #(RESET_LENGTH);
        @(negedge write_clk) write_rst = 1'b0;
        @(negedge read_clk) read_rst = 1'b0;
        run_laps(LAPS);
        reset_alone(WRITE);
        run_laps(1);
        reset_alone(READ);
        run_laps(1);
      end
      begin
        #(TIME_LIMIT);
        fail(READ, "time", $sformatf("only %0d laps after %0.0f ns", side_wraps[READ], TIME_LIMIT));
      end
    join_any
    disable fork;

    if (side_wraps[WRITE] < LAPS + 2 || side_wraps[READ] < LAPS + 2)
      fail(READ, "laps", $sformatf("only %0d and %0d laps", side_wraps[WRITE], side_wraps[READ]));
    foreach (kind_count[kind])
      $display("gray-step: %s %0d, write %0.3f ns, read %0.3f ns: %0d failures of kind '%s'",
               label(), DEPTH, WRITE_PERIOD, READ_PERIOD, kind_count[kind], kind);
    done = 1'b1;
  end

endmodule
