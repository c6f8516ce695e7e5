package sync_late_tally;

  timeunit 1ns;
  timeprecision 1fs;

  int unsigned instances = 0;
  int unsigned reported = 0;
  int unsigned late_total = 0;
  int unsigned setup_total = 0;
  int unsigned early_total = 0;
  int unsigned hold_total = 0;
  int unsigned active_instances = 0;
  int unsigned multi_total = 0;
  int unsigned split_total = 0;

  function automatic void report(input int unsigned late, input int unsigned setup_changes, input int unsigned early,
                                 input int unsigned hold_changes, input int unsigned multi, input int unsigned split);
    reported++;
    late_total += late;
    setup_total += setup_changes;
    early_total += early;
    hold_total += hold_changes;
    multi_total += multi;
    split_total += split;
    if (late + early > 0) active_instances++;
    if (reported == instances)
      $display("LATE SYNC: %0d late resolutions of %0d changes in the setup window, %0d early of %0d in the hold window, in %0d of %0d synchronizers, %0d multi-bit changes, %0d of them seen half-old",
               late_total, setup_total, early_total, hold_total, active_instances, instances, multi_total, split_total);
  endfunction

endpackage

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1fs;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] held = '0;

  // settings and random stream of this instance
  int unsigned percent;
  bit whole_period;
  realtime setup_window;
  realtime hold_window;
  longint unsigned state;
  bit each;

  function automatic bit name_has(input string name, input string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    longint unsigned seed;
    int unsigned setup_ps;
    int unsigned hold_ps;
    string aperture;
    string name;
    string scope;
    if (!$value$plusargs("late_sync_percent=%d", percent) || !$value$plusargs("late_sync_aperture=%s", aperture) ||
        !$value$plusargs("late_sync_setup_ps=%d", setup_ps) || !$value$plusargs("late_sync_hold_ps=%d", hold_ps))
      $fatal(1, "sync_2ff_late: +late_sync_percent, +late_sync_aperture, +late_sync_setup_ps and +late_sync_hold_ps are required");
    if (aperture != "window" && aperture != "any") $fatal(1, "sync_2ff_late: aperture %s is neither window nor any", aperture);
    whole_period = aperture == "any";
    setup_window = setup_ps / 1000.0;
    hold_window = hold_ps / 1000.0;
    if (!$value$plusargs("late_sync_seed=%d", seed)) seed = 1;
    name = $sformatf("%m");

    // lateness only in instances whose name holds the scope
    if ($value$plusargs("late_sync_scope=%s", scope) && !name_has(name, scope)) percent = 0;
    each = $test$plusargs("late_sync_each");
    state = 64'hCBF29CE484222325 ^ (seed * 64'h9E3779B97F4A7C15);
    for (int i = 0; i < name.len(); i++) state = (state ^ longint'(name[i])) * 64'h100000001B3;
    if (state == 0) state = 1;
    sync_late_tally::instances++;
  end

  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] % 100 < percent;
  endfunction

  int unsigned late = 0;
  int unsigned setup_changes = 0;
  int unsigned early = 0;
  int unsigned hold_changes = 0;
  int unsigned multi = 0;
  int unsigned split = 0;

  // value taken at the last edge, and the bits held late there
  realtime          last_edge = -1.0;
  logic [WIDTH-1:0] taken;
  logic [WIDTH-1:0] late_at_edge = '0;

  // time of each bit's last input change
  logic [WIDTH-1:0] last_d;
  realtime          changed_at [WIDTH];

  initial for (int i = 0; i < WIDTH; i++) changed_at[i] = 0.0;

  // A bit that changes within the hold window after an edge can be taken at
  // that edge. The first stage then gets the new value by a nonblocking
  // assignment, which lands after the edge's own in the same time step.
  always @(d) begin
    logic [WIDTH-1:0] changing;
    logic [WIDTH-1:0] early_now;
    logic [WIDTH-1:0] previous;
    changing = '0;
    early_now = '0;
    previous = taken;
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i]) begin
        changed_at[i] = $realtime;
        if (!whole_period && last_edge >= 0.0 && $realtime - last_edge < hold_window && (d[i] ^ taken[i]) === 1'b1 &&
            !late_at_edge[i])
          changing[i] = 1'b1;
      end
    end
    last_d = d;
    for (int i = 0; i < WIDTH; i++) begin
      if (changing[i] && draw()) begin
        early_now[i] = 1'b1;
        taken[i] = d[i];
        meta[i] <= d[i];
      end
    end
    hold_changes += $countones(changing);
    early += $countones(early_now);
    if ($countones(changing) > 1) begin
      multi++;
      if (early_now != '0 && early_now != changing) split++;
      if (each) $display("LATE SYNC %m: %b to %b at %0.3f ns, bits %b early", previous, d, $realtime, early_now);
    end
  end

  // With the window aperture, a bit that differs from the first stage can be
  // late only if it changed within the setup window before the edge. With the
  // whole-period aperture, every bit of the latest change since the last edge
  // can be late. A bit held late takes the input at the next edge, and an
  // unknown bit on either side loads at once.
  always @(posedge clk) begin
    logic [WIDTH-1:0] changing;
    logic [WIDTH-1:0] late_now;
    realtime          latest;
    changing = '0;
    late_now = '0;
    latest = 0.0;
    for (int i = 0; i < WIDTH; i++) begin
      if ((d[i] ^ meta[i]) === 1'b1 && !held[i]) begin
        if (!whole_period) begin
          if ($realtime - changed_at[i] < setup_window) changing[i] = 1'b1;
        end else begin
          if (changing == '0 || changed_at[i] > latest) begin
            changing = '0;
            latest = changed_at[i];
          end
          if (changed_at[i] == latest) changing[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (changing[i] && draw()) late_now[i] = 1'b1;
    end
    setup_changes += $countones(changing);
    late += $countones(late_now);
    if ($countones(changing) > 1) begin
      multi++;
      if (late_now != '0 && late_now != changing) split++;
      if (each) $display("LATE SYNC %m: %b to %b at %0.3f ns, bits %b late", meta, d, $realtime, late_now);
    end
    taken = (d & ~late_now) | (meta & late_now);
    late_at_edge = late_now;
    last_edge = $realtime;
    q <= meta;
    meta <= taken;
    held <= late_now;
  end

  final begin
    if (each)
      $display("LATE SYNC %m: %0d late resolutions of %0d, %0d early of %0d, %0d multi-bit changes, %0d of them seen half-old",
               late, setup_changes, early, hold_changes, multi, split);
    sync_late_tally::report(late, setup_changes, early, hold_changes, multi, split);
  end

endmodule
