`timescale 1ns/1fs

module neighbor_link
  import tb_pkg::*;
(
  input  logic             far_role,
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             capture_on,
  input  logic [3:0]       in_clk,
  input  logic [3:0][63:0] in_data,
  input  logic [3:0][7:0]  in_ctrl,
  input  logic [3:0]       out_clk,
  output wire  [3:0][63:0] out_data,
  output wire  [3:0][7:0]  out_ctrl
);

  localparam int DEPTH = mfp_pkg::LANE_FIFO_DEPTH;
  localparam int DOWN = 0;
  localparam int TRAIN = 1;
  localparam int UP = 2;
  localparam int QUIET_CYCLES = 16;

  // test knobs
  real share_link_cycles = CASE_SHARE_LINK_CYCLES;
  real rate_share_link_cycles = NEIGHBOR_SHARE_LINK_CYCLES;
  int answer_mode = 0;
  int answer_latency = 4;
  int latency_low = 2;
  int latency_high = 40;
  bit pop_hold = 0;
  bit answer_hold = 0;
  bit gap_sweep = 0;
  bit tear_check = 1;
  int transmit_queue_limit = 3;
  int out_inject_permille = 0;
  int in_inject_permille = 0;
  int inject_kinds = 3'b011;
  int out_inject_next = 0;
  int out_inject_lane = 0;
  logic [3:0] training_drop_lanes [$];
  int training_flip_bits [$];
  int in_inject_next = 0;
  int in_inject_lane = 0;
  int unsigned in_inject_at = 0;
  longint unsigned inject_seed = 1;
  int nak_ignore = 0;
  bit retrain_due = 0;
  int seen_hold = 0;
  bit training_hold = 0;
  int seen_out_faults = 0;
  int seen_in_faults = 0;
  int seen_crc_faults = 0;
  logic [3:0] seen_drop_lanes [$];
  bit answer_behind_flits = 0;
  bit echo_hold = 0;
  bit late_session_flit = 0;
  int late_flit_accepts = 6;
  string name = "neighbor";

  // observations for the tests
  int state = DOWN;
  int unsigned crc_errors = 0;
  int unsigned naks_sent = 0;
  int unsigned naks_received = 0;
  int unsigned replay_starts_received = 0;
  int unsigned trainings = 0;
  int unsigned sessions = 0;
  int unsigned out_injected = 0;
  int unsigned in_injected = 0;
  int unsigned flits_received = 0;
  int unsigned flits_sent = 0;
  int unsigned max_fifo_level = 0;
  realtime last_in_inject = -1.0;
  realtime last_out_inject = -1.0;
  bit peer_up_seen = 0;
  int unsigned credit_timeouts = 0;
  int unsigned echo_answers_sent = 0;
  int unsigned last_credit_flits = 0;
  int unsigned nak_low_credit_flits = 0;
  int unsigned nak_low_credit_controls = 0;
  int unsigned nak_repeats_received = 0;
  int unsigned split_starts = 0;
  realtime ignored_nak_time = -1.0;
  int unsigned answers_received = 0;
  int unsigned discarded_flits = 0;
  int unsigned answer_spent = 0;
  int answer_credits = 0;
  int unsigned peer_answer_spent = 0;
  int unsigned answer_count_moves = 0;
  logic [7:0] peer_answer_count = 0;

  // one new-session flit held back: 0 armed, 1 holding the far end's seen
  // flit, 2 written and held, 3 sent
  int late_flit_step = 0;
  OutFlit late_flit = null;
  longint unsigned late_flit_cycle = 0;
  realtime late_seen_captured = 0;
  realtime receive_delay = 0;
  logic [7:0] late_flit_expected = 0;
  event response_driven;

  // each count's way back, from the far end's launch of the flit popped to
  // the count on our lane pins, in link cycles
  realtime count_launch [$];
  realtime count_due [$];
  int unsigned counts_returned = 0;
  int unsigned share_counts = 0;
  real share_least = 0.0;
  real share_most = 0.0;
  real share_total = 0.0;
  real share_written_total = 0.0;

  // peer checks that depend on the bench's resets
  bit expect_new_session = 1;
  bit session_flit_due = 0;
  realtime reset_time = 0;
  bit peer_seen_in_session = 0;
  realtime new_session_unsure_until = 0;
  realtime cleared_unsure_until = 0;
  realtime peer_nontraining_time = 0;
  realtime peer_training_time = -1.0e9;
  int unsigned peer_training_behind = 0;
  realtime good_training_driven = -1.0e9;
  int peer_training_index = -1;
  int unsigned in_injected_at_training = 0;

  // the far end's training rounds and the credits it can hold
  int peer_round = -1;
  realtime peer_round_start = 0;
  bit peer_round_seen = 0;
  bit peer_training = 0;
  int unsigned peer_echo_owed = 0;
  realtime driven_round_time [4];
  realtime driven_echo_time [4];
  realtime echo_latest_time [4];
  int unsigned echo_latest_training [4];
  realtime echo_prior_time [4];
  realtime peer_echo_time [4];
  bit peer_echo_checked = 0;
  bit round_driven = 0;
  realtime round_first_time = 0;
  int unsigned in_injected_at_round = 0;
  int unsigned discards_at_round = 0;
  int unsigned training_discards = 0;
  int unsigned peer_written = 0;
  int unsigned peer_start_written = 0;
  int unsigned credit_epoch = 0;
  int unsigned credit_base = 0;
  int unsigned reported_pops = 0;
  int unsigned count_offset = 0;
  bit view_exact = 0;
  realtime limit_time [$];
  int unsigned limit_value [$];

  // Our pop count as the far end has taken it, rebuilt in the order that our
  // flits are driven. From a damaged flit until our next replay start the far
  // end drops our sequenced flits unchecked and takes no count from them.
  int unsigned taken_pops = 0;
  bit taken_exact = 0;
  bit peer_dropping = 1;
  bit peer_nak_seen = 0;

  // receive FIFOs
  lane_word_t rx_fifo [4][$];
  word_info_t rx_info [4][$];
  int unsigned rx_writes [4];
  realtime rx_write_due [4][$];
  realtime last_write_due [4];
  bit share_too_short = 0;
  realtime core_edge = 0;
  realtime output_fall = 0;
  int unsigned rx_sync1 [4];
  int unsigned rx_sync2 [4];
  int unsigned rx_reads [4];
  int unsigned in_words [4];
  int unsigned valid_run [4];
  bit last_valid [4];
  realtime last_capture [4];
  realtime last_launch [4];

  // The far end's training flits at our lanes, where each must arrive alone:
  // the capture of its word on each lane and the words right ahead of it,
  // which can have held it back in the far transmit FIFO. Lane 0's kind
  // names a training flit, and its words on the other lanes come within a
  // link cycle of lane 0's.
  realtime peer_training_lane0 = -1.0e9;
  realtime alone_from [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int unsigned alone_ahead [4];
  bit alone_pending [4];
  realtime marked_time [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int unsigned marked_ahead [4];

  // an answer of the far end owes a replay start before its next sequenced flit
  bit peer_start_owed = 0;

  // lane word numbers less lane 0's, of the flit popped and of the last good training flit
  int popped_skew [4];
  int trained_skew [4] = '{0, 0, 0, 0};

  // link state
  logic [7:0] expected_seq;
  logic [7:0] check_seq;
  logic [7:0] next_seq;
  logic [7:0] oldest_seq;
  logic [7:0] pops;
  int unsigned pops_total;
  logic [7:0] sent_ack;
  logic [7:0] sent_pops;
  int credits;
  int unsigned spent;
  int unsigned pop_view;
  logic [1:0] round;
  logic [1:0] far_round;
  bit seen;
  bit sent_seen;
  bit got_seen;
  bit echo_due;
  bit good_flit_in_up;
  bit pop_report_due;
  bit new_session_out;
  bit nak_pending;
  bit await_replay_start;
  bit nak_due;
  bit start_due;
  logic [7:0] start_seq;
  bit replaying;
  logic [7:0] replay_next;
  logic [3:0] training_index;
  int training_timer;
  int quiet_timer;
  bit round_written;
  longint unsigned round_cycle;
  int nak_timer;
  int nak_repeats;
  int stalled_naks;
  int oldest_idle;
  int credit_low_cycles;
  int idle_cycles;
  int empty_cycles;
  int gap_cycles;
  int gap_length;
  longint unsigned cycle;

  // replay buffer and what was accepted, by sequence number
  OutFlit replay_buffer [256];
  bit accepted_valid [256];
  logic [1:0] accepted_kind [256];
  logic [8:0] accepted_index [256];
  logic [255:0] accepted_payload [256];
  bit good_driven [256];

  // transmit side
  OutFlit transmit_queue [$];
  LaneDrive lane_queue [4][$];
  int unsigned driven_words [4];
  lane_word_t lane0_out;

  // far banks
  logic [255:0] far_memory [logic [63:0]];
  Answer answers_waiting [$];
  Answer answers_ready [$];
  Answer group [$];
  longint unsigned group_last_cycle;
  Txn pending_write;
  logic [8:0] pending_write_index;

  // near role in the loopback, requests to send and answers awaited
  OutFlit near_requests [$];
  bit near_awaiting [512];
  logic [1:0] near_expect_kind [512];
  logic [255:0] near_expect_data [512];
  bit near_expect_error [512];
  int unsigned near_answered = 0;

  function automatic string who();
    return name;
  endfunction

  function automatic int unsigned visible(input int lane);
    int unsigned count;
    count = (rx_sync2[lane] > rx_reads[lane]) ? rx_sync2[lane] - rx_reads[lane] : 0;
    if (receive_delay > 0)
      while (count > 0 && rx_info[lane][count - 1].captured > $realtime - receive_delay) count--;
    return count;
  endfunction

  function automatic int unsigned window(input logic [7:0] from, input logic [7:0] to);
    return int'(8'(to - from));
  endfunction

  // reset and session state
  function automatic void clear_session();
    expected_seq = 0;
    check_seq = 0;
    next_seq = 0;
    oldest_seq = 0;
    replaying = 0;
    replay_next = 0;
    start_due = 0;
    for (int i = 0; i < 256; i++) begin
      replay_buffer[i] = null;
      accepted_valid[i] = 0;
      good_driven[i] = 0;
    end
    answers_waiting.delete();
    answers_ready.delete();
    group.delete();
    pending_write = null;
    for (int i = 0; i < 512; i++) near_awaiting[i] = 0;
    if (far_role && board != null) board.purge_dropped();
    sessions++;
  endfunction

  function automatic void enter_train(input string reason);
    if (state == UP) note($sformatf("%s: link leaves UP (%s)", who(), reason));
    state = TRAIN;
    trainings++;
    round = round + 1;
    round_driven = 0;
    round_written = 0;
    seen = 0;
    sent_seen = 0;
    got_seen = 0;
    echo_due = 0;
    good_flit_in_up = 0;
    credits = 0;
    spent = 0;
    pop_view = 0;
    sent_ack = 0;
    sent_pops = 0;
    pop_report_due = 0;
    nak_pending = 0;
    nak_due = 0;
    nak_repeats = 0;
    stalled_naks = 0;
    await_replay_start = 1;
    start_due = 0;
    replaying = 0;
    empty_cycles = 0;
    credit_low_cycles = 0;
    view_exact = 0;
    taken_exact = 0;
    peer_dropping = 1;
    peer_nak_seen = 0;
  endfunction

  function automatic void go_up();
    state = UP;
    new_session_out = 0;
    credits = DEPTH - 1;
    spent = 0;
    pop_view = 0;
    start_due = 1;
    start_seq = oldest_seq;
    replaying = 0;
    oldest_idle = 0;
    credit_low_cycles = 0;
    // the far end's pop count stays zero while we train, so flits dropped in
    // TRAIN never leave its rebuilt view apart from ours
    view_exact = 1;
    taken_exact = 1;
    note($sformatf("%s: link UP in round %0d", who(), round));
  endfunction

  // The far end's credits from its link start, where base is the number of
  // its flits written before it, and our pop count restarts at start.
  function automatic void new_credit_epoch(input int unsigned base, input int unsigned start);
    credit_epoch++;
    credit_base = base;
    reported_pops = 0;
    taken_pops = 0;
    count_offset = start;
    forget_counts();
  endfunction

  function automatic void forget_counts();
    count_launch.delete();
    count_due.delete();
    counts_returned = count_offset;
  endfunction

  function automatic void share_clear();
    share_counts = 0;
    share_least = 0.0;
    share_most = 0.0;
    share_total = 0.0;
    share_written_total = 0.0;
  endfunction

  function automatic string share_summary();
    if (share_counts == 0) return "no count returned";
    return $sformatf("%0d counts returned %0.2f to %0.2f link cycles after their flits' launch, mean %0.2f, written into a flit after %0.2f",
                     share_counts, share_least, share_most, share_total / share_counts,
                     share_written_total / share_counts);
  endfunction

  // the newest count that a flit carries, as it leaves on lane 0
  function automatic void return_count(input OutFlit flit);
    real share;
    int unsigned last;
    if (flit.training || flit.pop_epoch != credit_epoch || flit.pops <= counts_returned) return;
    last = flit.pops - count_offset - 1;
    if (last >= count_launch.size()) return;
    if ($realtime < count_due[last] - 1.0e-6)
      fail($sformatf("%s: pop count %0d returned %0.3f link cycles after its flit's launch, under the share of %0.2f",
                     who(), flit.pops, ($realtime - count_launch[last]) / link_period,
                     (count_due[last] - count_launch[last]) / link_period));
    for (int number = counts_returned - count_offset; number <= last; number++) begin
      share = ($realtime - count_launch[number]) / link_period;
      if (share_counts == 0 || share < share_least) share_least = share;
      if (share > share_most) share_most = share;
      share_total += share;
      share_written_total += (flit.written - count_launch[number]) / link_period;
      share_counts++;
    end
    counts_returned = flit.pops;
  endfunction

  function automatic void drop_head(input int lane);
    void'(rx_fifo[lane].pop_front());
    void'(rx_info[lane].pop_front());
    rx_reads[lane]++;
  endfunction

  function automatic void reset_all();
    state = DOWN;
    round = 0;
    far_round = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_fifo[lane].delete();
      rx_info[lane].delete();
      rx_writes[lane] = 0;
      rx_write_due[lane].delete();
      last_write_due[lane] = 0;
      rx_sync1[lane] = 0;
      rx_sync2[lane] = 0;
      rx_reads[lane] = 0;
    end
    pops = 0;
    pops_total = 0;
    count_offset = 0;
    forget_counts();
    sent_ack = 0;
    sent_pops = 0;
    credits = 0;
    spent = 0;
    pop_view = 0;
    seen = 0;
    sent_seen = 0;
    got_seen = 0;
    echo_due = 0;
    good_flit_in_up = 0;
    pop_report_due = 0;
    new_session_out = 1;
    nak_pending = 0;
    await_replay_start = 1;
    nak_due = 0;
    start_due = 0;
    start_seq = 0;
    training_index = 0;
    training_timer = 0;
    quiet_timer = 0;
    nak_timer = 0;
    nak_repeats = 0;
    stalled_naks = 0;
    oldest_idle = 0;
    credit_low_cycles = 0;
    idle_cycles = 0;
    empty_cycles = 0;
    gap_cycles = 0;
    gap_length = 0;
    transmit_queue.delete();
    near_requests.delete();
    view_exact = 0;
    peer_start_owed = 0;
    if (credit_base != peer_written) new_credit_epoch(peer_written, 0);
    clear_session();
    late_flit_step = 0;
    late_flit = null;
    receive_delay = 0;

    // the far end must set new session once it has taken one of ours
    expect_new_session = 1;
    peer_seen_in_session = 0;
    cleared_unsure_until = 1.0e12;
    session_flit_due = 1;
    reset_time = $realtime;
  endfunction

  initial begin
    real share;
    if ($value$plusargs("neighbor_share_link_cycles=%f", share)) begin
      share_link_cycles = share;
      rate_share_link_cycles = share;
    end
    cycle = 0;
    group_last_cycle = 0;
    pending_write_index = 0;
    for (int lane = 0; lane < 4; lane++) begin
      in_words[lane] = 0;
      valid_run[lane] = 0;
      last_valid[lane] = 0;
      last_capture[lane] = 0;
      last_launch[lane] = 0;
      driven_words[lane] = 0;
    end
    lane0_out = '0;
    for (int r = 0; r < 4; r++) begin
      driven_round_time[r] = -1.0e9;
      driven_echo_time[r] = -1.0e9;
      echo_latest_time[r] = -1.0e9;
      echo_latest_training[r] = 0;
      echo_prior_time[r] = -1.0e9;
      peer_echo_time[r] = -1.0e9;
    end
    reset_all();
    sessions = 0;
  end

  function automatic void arm_in_inject(input int kind, input int lane);
    in_inject_at = in_words[0];
    in_inject_lane = lane;
    in_inject_next = kind;
  endfunction

  // injection schedule, a pure function of the word count so that every lane agrees
  function automatic int unsigned mix(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return int'(z ^ (z >> 31));
  endfunction

  function automatic int pick_kind(input int unsigned hash);
    int kinds [$];
    if (inject_kinds[0]) kinds.push_back(1);
    if (inject_kinds[1]) kinds.push_back(2);
    if (inject_kinds[2]) kinds.push_back(3);
    if (kinds.size() == 0) return 0;
    return kinds[hash % kinds.size()];
  endfunction

  // The share of the credit round trip is a pipeline: lane capture and FIFO
  // write, the write pointer synchronizer and pop, the count written into the
  // next flit, the transmit pointer synchronizer and output register, and a
  // wire of zero length. Each FIFO write is placed so that a count popped and
  // sent without a wait reaches lane 0 on the first output edge at or after
  // the share: just before the pop's first synchronizer edge, and at least
  // one lane cycle after the capture.
  function automatic realtime write_time(input realtime captured, input realtime launched, input realtime due);
    realtime output_edge;
    realtime pop_edge;
    realtime written;
    if (due < captured + 2.5 * link_period + core_period - 1.0e-6 && !share_too_short) begin
      fail($sformatf("%s: share of %0.2f link cycles is below the pipeline's shortest, %0.2f", who(),
                     share_link_cycles, (captured - launched + core_period) / link_period + 2.5));
      share_too_short = 1;
    end
    output_edge = output_fall + $ceil((due - output_fall) / link_period) * link_period;
    pop_edge = core_edge + ($floor((output_edge - 2.5 * link_period - core_edge) / core_period) + 1.0) * core_period;
    written = pop_edge - core_period - 0.001;
    while (written < captured + link_period) written += core_period;
    return written;
  endfunction

  // lane capture, on the rising edge of the forwarded clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    always @(negedge in_clk[lane]) last_launch[lane] = $realtime;

    always @(posedge in_clk[lane]) begin
      lane_word_t word;
      int unsigned hash;
      int kind;
      int target_lane;
      bit write;
      bit training_word;
      int unsigned behind;
      realtime due;
      word = {in_ctrl[lane], in_data[lane]};

      // Data can carry the marker, and only the port's training flits carry it
      // with kind 0, which lane 0's control bits hold.
      training_word = has_marker(word) && (lane != 0 || word[66:65] == 2'd0);
      behind = valid_run[lane];
      valid_run[lane] = word[64] ? valid_run[lane] + 1 : 0;
      last_valid[lane] = word[64];
      last_capture[lane] = $realtime;
      if (lane == 0 && capture_on && word[64] && !training_word) peer_written++;

      // the far end's spent count starts after its last training flit written in TRAIN
      if (lane == 0 && capture_on && word[64] && training_word && !word[4]) peer_start_written = peer_written;
      if (capture_on && rst_n && $isunknown(word)) begin
        fail($sformatf("%s: lane %0d word unknown: ctrl %b data %h", who(), lane, word[71:64], word[63:0]));
      end else if (capture_on && rst_n) begin
        if (!word[64]) begin
          if (word != '0) fail($sformatf("%s: idle word on lane %0d is not all zero: %h", who(), lane, word));
        end else begin
          lane_arrival(lane, word, behind);
          write = 1;
          kind = 0;
          target_lane = 0;
          hash = mix(longint'(in_words[lane]) ^ (inject_seed << 20));
          if (in_inject_next != 0 && in_words[lane] == in_inject_at) begin
            kind = in_inject_next;
            target_lane = in_inject_lane;
          end else if (lane == 0 && seen_in_faults > 0 && has_marker(word) && word[33]) begin
            kind = 1;
            target_lane = 0;
            seen_in_faults--;
          end else if (in_inject_permille > 0 && (hash % 1000) < in_inject_permille) begin
            kind = pick_kind(hash >> 10);
            target_lane = (hash >> 16) % 4;
          end
          if (kind == 1 && lane == target_lane) begin
            int bit_index;
            bit_index = (hash >> 18) % 71;
            if (bit_index >= 64) bit_index = bit_index + 1;
            word[bit_index] = ~word[bit_index];
          end
          if (kind == 2) write = 0;
          if (kind == 3 && lane == target_lane) write = 0;
          if (kind != 0 && lane == 0) begin
            in_injected++;
            last_in_inject = $realtime;
            view_exact = 0;
          end
          in_words[lane]++;
          if (write) begin
            if (rx_fifo[lane].size() >= DEPTH)
              fail($sformatf("%s: receive FIFO %0d overflows (depth %0d)", who(), lane, DEPTH));
            else begin
              word_info_t info;
              info.captured = $realtime;
              info.launched = (last_launch[lane] > $realtime - link_period) ? last_launch[lane] : $realtime - 0.5 * link_period;
              info.count_due = info.launched + share_link_cycles * link_period;
              info.number = in_words[lane] - 1;
              info.training = training_word;
              info.written = peer_written;
              info.start_written = peer_start_written;
              info.epoch = credit_epoch;
              info.reported = reported_pops;
              info.taken = taken_pops;
              info.driven = limit_at($realtime - 2.0 * link_period);
              info.behind = behind;
              rx_fifo[lane].push_back(word);
              rx_info[lane].push_back(info);
              due = write_time(info.captured, info.launched, info.count_due);
              if (due < last_write_due[lane]) due = last_write_due[lane];
              last_write_due[lane] = due;
              rx_write_due[lane].push_back(due);
              if (rx_fifo[lane].size() > max_fifo_level) max_fifo_level = rx_fifo[lane].size();
            end
          end
        end
      end
    end
  end

  // words of the far end as they reach our lanes, before any injected error
  function automatic void lane_arrival(input int lane, input lane_word_t word, input int unsigned ahead);
    bit lane0_training;
    lane0_training = lane == 0 && has_marker(word) && word[66:65] == 2'd0;

    // no other word within 12 link cycles of a training flit's word
    if (lane0_training) begin
      peer_training_lane0 = $realtime;
      alone_from[0] = $realtime;
      alone_ahead[0] = ahead;
      for (int other = 1; other < 4; other++) begin
        alone_pending[other] = marked_time[other] <= $realtime - 0.75 * link_period;
        if (!alone_pending[other]) begin
          alone_from[other] = marked_time[other];
          alone_ahead[other] = marked_ahead[other];
        end
      end
    end else if (lane != 0 && alone_pending[lane] && has_marker(word) &&
                 $realtime - peer_training_lane0 < 0.75 * link_period) begin
      alone_pending[lane] = 0;
      alone_from[lane] = $realtime;
      alone_ahead[lane] = ahead;
    end else begin
      alone_pending[lane] = 0;
      if ($realtime - alone_from[lane] < (11.5 - real'(alone_ahead[lane])) * link_period)
        fail($sformatf("%s: lane %0d word %0.1f link cycles after the far end's training flit, less than 12%s", who(),
                       lane, ($realtime - alone_from[lane]) / link_period,
                       alone_ahead[lane] > 0 ? $sformatf(" less the %0d words ahead of it", alone_ahead[lane]) : ""));
      if (lane != 0 && has_marker(word)) begin
        marked_time[lane] = $realtime;
        marked_ahead[lane] = ahead;
      end
    end

    // after an answer, a replay start comes before the next sequenced flit
    if (lane != 0) return;
    if (lane0_training) begin
      if (word[4]) peer_start_owed = 1;
    end else if (word[66:65] == 2'd0) begin
      if (word[3:0] == 4'd3) peer_start_owed = 0;
    end else if (peer_start_owed) begin
      fail($sformatf("%s: sequenced flit (kind %0d) from the far end after its training flit written in UP, without a replay start between",
                     who(), word[66:65]));
      peer_start_owed = 0;
    end
  endfunction

  // all four lanes must go from idle to a flit on the same link cycle
  always @(posedge in_clk[0]) begin
    #0.001;
    if (tear_check && capture_on && rst_n) begin
      for (int lane = 1; lane < 4; lane++) begin
        if (last_valid[lane] != last_valid[0])
          fail($sformatf("%s: lane %0d word-valid %0d while lane 0 has %0d in one link cycle",
                         who(), lane, last_valid[lane], last_valid[0]));
      end
    end
  end

  // acknowledgement and credit counts from the far end
  function automatic logic [7:0] delivered_limit();
    logic [7:0] limit;
    limit = oldest_seq;
    while (limit != next_seq && good_driven[limit]) limit = limit + 1;
    return limit;
  endfunction

  function automatic void take_ack(input logic [7:0] value, input bit full);
    logic [7:0] advanced;
    int unsigned step;
    if (full) begin
      if (window(oldest_seq, value) > window(oldest_seq, next_seq)) return;
      advanced = value;
    end else begin
      step = int'(2'(value[1:0] - oldest_seq[1:0]));
      if (step > window(oldest_seq, next_seq)) step = window(oldest_seq, next_seq);
      advanced = oldest_seq + 8'(step);
    end
    if (window(oldest_seq, advanced) > window(oldest_seq, delivered_limit()))
      fail($sformatf("%s: acknowledgement %0d is ahead of the flits delivered (oldest %0d, delivered to %0d)",
                     who(), advanced, oldest_seq, delivered_limit()));
    if (advanced != oldest_seq) oldest_idle = 0;
    oldest_seq = advanced;
  endfunction

  // whole flits on every lane since our last training flit, by time, so that a
  // count from the far end is held to what it could have popped
  function automatic int unsigned credit_limit();
    int unsigned limit;
    limit = driven_words[0];
    for (int lane = 1; lane < 4; lane++) if (driven_words[lane] < limit) limit = driven_words[lane];
    return limit;
  endfunction

  function automatic void note_limit();
    limit_time.push_back($realtime);
    limit_value.push_back(credit_limit());
    while (limit_time.size() > 2 && limit_time[1] < $realtime - 200.0) begin
      void'(limit_time.pop_front());
      void'(limit_value.pop_front());
    end
  endfunction

  function automatic int unsigned limit_at(input realtime moment);
    for (int i = limit_time.size() - 1; i >= 0; i--) if (limit_time[i] <= moment) return limit_value[i];
    return 0;
  endfunction

  function automatic void take_credit(input int unsigned step, input int unsigned driven);
    credits += step;
    pop_view += step;
    if (pop_view > driven)
      fail($sformatf("%s: credit count %0d is ahead of the %0d flits driven since training two link cycles before its capture",
                     who(), pop_view, driven));
    if (credits > DEPTH - 1)
      fail($sformatf("%s: credits %0d exceed the far FIFO depth less one", who(), credits));
  endfunction

  function automatic void take_counts(input logic [15:0] header, input logic [255:0] payload, input bit full,
                                      input int unsigned driven);
    if (full) begin
      take_ack(payload[15:8], 1);
      take_credit(int'(8'(payload[23:16] - pop_view[7:0])), driven);
    end else begin
      take_ack({6'b0, header[13:12]}, 0);
      take_credit(int'(2'(header[15:14] - pop_view[1:0])), driven);
    end
  endfunction

  // far banks
  function automatic void bank_answer(input Txn t, input logic [1:0] kind, input logic [8:0] index,
                                      input bit error, input logic [255:0] data);
    Answer answer;
    answer = new();
    answer.txn = t;
    answer.kind = kind;
    answer.index = index;
    answer.error = error;
    answer.data = data;
    case (answer_mode)
      1: answer.ready_cycle = cycle + random_range(latency_low, latency_high);
      default: answer.ready_cycle = cycle + answer_latency;
    endcase
    answers_waiting.push_back(answer);
  endfunction

  function automatic void release_answers();
    if (answer_mode == 1) begin
      for (int i = 0; i < answers_waiting.size(); i++) begin
        if (answers_waiting[i].ready_cycle <= cycle) begin
          answers_ready.push_back(answers_waiting[i]);
          answers_waiting.delete(i);
          i--;
        end
      end
    end else if (answer_mode == 2) begin
      while (answers_waiting.size() > 0 && answers_waiting[0].ready_cycle <= cycle) begin
        group.push_back(answers_waiting.pop_front());
        group_last_cycle = cycle;
      end
      if (group.size() >= 64 || (group.size() > 0 && cycle - group_last_cycle > 200)) begin
        for (int parity = 0; parity < 2; parity++)
          foreach (group[i]) if (group[i].index[0] == parity) answers_ready.push_back(group[i]);
        group.delete();
      end
    end else begin
      while (answers_waiting.size() > 0 && answers_waiting[0].ready_cycle <= cycle)
        answers_ready.push_back(answers_waiting.pop_front());
    end
  endfunction

  // a read response for an index that awaits none
  function automatic void send_stray(input logic [8:0] index);
    Answer answer;
    answer = new();
    answer.kind = 2'd1;
    answer.index = index;
    answer.data = random256();
    answers_ready.push_back(answer);
  endfunction

  // Held answers leave with the two halves of the requests interleaved and
  // the oldest last. Rows taken in turn from the two banks then put each half
  // in one bank, so that the drain reads one bank at a time while new rows
  // fill the other from its lowest row upward.
  function automatic void interleave_answers();
    Answer sorted [$];
    int half;
    sorted = answers_ready;
    sorted.sort() with (item.txn == null ? 0 : item.txn.serial);
    answers_ready.delete();
    half = sorted.size() / 2;
    for (int k = 0; k < half; k++) begin
      answers_ready.push_back(sorted[half + k]);
      if (k + 1 < half) answers_ready.push_back(sorted[k + 1]);
    end
    if (sorted.size() % 2 == 1) answers_ready.push_back(sorted[sorted.size() - 1]);
    if (sorted.size() > 0) answers_ready.push_back(sorted[0]);
  endfunction

  // held answers leave in request order, with the oldest moved to the given places
  function automatic void place_oldest(input int places [$]);
    Answer sorted [$];
    Answer moved [$];
    sorted = answers_ready;
    sorted.sort() with (item.txn == null ? 0 : item.txn.serial);
    foreach (places[i]) moved.push_back(sorted.pop_front());
    foreach (places[i]) sorted.insert(places[i], moved[i]);
    answers_ready = sorted;
  endfunction

  // the held answer for a tracker entry trades places with the answer at a
  // place, unless either place is kept
  function automatic bit exchange_answer(input logic [8:0] index, input int place, input int kept [$]);
    Answer moved;
    foreach (answers_ready[i]) begin
      if (answers_ready[i].txn == null || answers_ready[i].index != index) continue;
      foreach (kept[k])
        if (kept[k] == i || kept[k] == place) return 0;
      moved = answers_ready[place];
      answers_ready[place] = answers_ready[i];
      answers_ready[i] = moved;
      return 1;
    end
    return 0;
  endfunction

  function automatic logic [255:0] far_read(input logic [3:0] reticle, input logic [11:0] bank,
                                            input logic [47:0] addr);
    logic [63:0] key;
    key = line_key(reticle, bank, addr);
    if (far_memory.exists(key)) return far_memory[key];
    return initial_line(reticle, bank, addr);
  endfunction

  function automatic void far_request(input logic [15:0] header, input logic [255:0] payload,
                                      input realtime captured, input int unsigned number);
    Txn t;
    logic [1:0] kind;
    logic [8:0] index;
    kind = header[1:0];
    index = header[10:2];
    if (header[11]) fail($sformatf("%s: request flit with the status bit set", who()));
    if (kind == 2'd3) begin
      if (pending_write == null) begin
        fail($sformatf("%s: write data flit without a write header", who()));
        return;
      end
      t = pending_write;
      pending_write = null;
      if (index != pending_write_index)
        fail($sformatf("%s: tag %0d write data flit carries index %0d, its header %0d", who(), t.tag, index,
                       pending_write_index));
      for (int i = 0; i < 32; i++)
        if (t.mask[i] && payload[8*i +: 8] != t.wdata[8*i +: 8])
          fail($sformatf("%s: tag %0d write data byte %0d is %h, expected %h", who(), t.tag, i,
                         payload[8*i +: 8], t.wdata[8*i +: 8]));
      t.data_time = captured;
      if (t.addr[47:46] != 2'b11)
        far_memory[line_key(t.reticle, t.bank, t.addr)] =
          merge_bytes(far_read(t.reticle, t.bank, t.addr), payload, t.mask);
      bank_answer(t, 2'd2, pending_write_index, t.addr[47:46] == 2'b11, '0);
      return;
    end
    if (pending_write != null) fail($sformatf("%s: write header not followed by its data flit", who()));
    pending_write = null;
    t = board.next_far(kind, payload);
    if (t == null) begin
      fail($sformatf("%s: request flit kind %0d addr %h that the port was not given", who(), kind, payload[47:0]));
      return;
    end
    if (!board.request_matches(t, kind, payload) ||
        (kind == 2'd1 && payload[255:64] != 0) ||
        (kind == 2'd2 && (payload[95:64] != t.mask || payload[255:96] != 0))) begin
      fail($sformatf("%s: request flit kind %0d addr %h reticle %0d bank %0d mask %h, expected tag %0d opcode %0d addr %h reticle %0d bank %0d mask %h",
                     who(), kind, payload[47:0], payload[51:48], payload[63:52], payload[95:64],
                     t.tag, t.opcode, t.addr, t.reticle, t.bank, t.mask));
      return;
    end
    t.index = index;
    t.at_far = 1;
    t.header_time = captured;
    t.header_number = number;
    if (kind == 2'd2) begin
      pending_write = t;
      pending_write_index = index;
    end else begin
      bit error;
      error = t.addr[47:46] == 2'b11;
      bank_answer(t, 2'd1, index, error, error ? '0 : far_read(t.reticle, t.bank, t.addr));
    end
  endfunction

  // answers to the loopback's requests
  function automatic void near_response(input logic [15:0] header, input logic [255:0] payload);
    logic [8:0] index;
    index = header[10:2];
    if (!near_awaiting[index]) begin
      fail($sformatf("%s: answer for index %0d that awaits none", who(), index));
      return;
    end
    if (header[1:0] != near_expect_kind[index] || header[11] != near_expect_error[index] ||
        payload != near_expect_data[index])
      fail($sformatf("%s: answer for index %0d kind %0d error %0d data %h, expected kind %0d error %0d data %h",
                     who(), index, header[1:0], header[11], payload, near_expect_kind[index],
                     near_expect_error[index], near_expect_data[index]));
    near_awaiting[index] = 0;
    near_answered++;
  endfunction

  function automatic void near_issue(input logic [1:0] kind, input logic [8:0] index, input logic [255:0] payload,
                                     input logic [1:0] answer_kind, input bit answer_error,
                                     input logic [255:0] answer_data);
    OutFlit request;
    request = new();
    request.header = {5'b0, 1'b0, index, kind};
    request.payload = payload;
    near_requests.push_back(request);
    if (kind != 2'd2) begin
      near_awaiting[index] = 1;
      near_expect_kind[index] = answer_kind;
      near_expect_error[index] = answer_error;
      near_expect_data[index] = answer_data;
    end
  endfunction

  function automatic void accept(input logic [15:0] header, input logic [255:0] payload,
                                 input realtime captured, input int unsigned number);
    accepted_valid[expected_seq] = 1;
    accepted_kind[expected_seq] = header[1:0];
    accepted_index[expected_seq] = header[10:2];
    accepted_payload[expected_seq] = payload;
    if (far_role) far_request(header, payload, captured, number);
    else near_response(header, payload);
  endfunction

  // training flits from the far end
  function automatic void check_training(input lane_word_t words [4], input logic [15:0] header,
                                         input logic [255:0] payload, input realtime captured,
                                         input word_info_t info);
    bit session;
    bit seen_bit;
    bit up_bit;
    logic [1:0] flit_round;
    logic [1:0] echo;
    for (int lane = 0; lane < 4; lane++) begin
      if (!has_marker(words[lane])) fail($sformatf("%s: training flit without the marker on lane %0d", who(), lane));
      if (words[lane][39:36] != words[0][39:36])
        fail($sformatf("%s: training flit with unequal lane indices", who()));
    end
    if (header != TRAINING_HEADER)
      fail($sformatf("%s: training flit header %h, expected %h", who(), header, TRAINING_HEADER));
    if (payload[15:8] != 0 || payload[31:26] != 0)
      fail($sformatf("%s: training flit with a nonzero acknowledgement or sequence field %h", who(), payload[31:8]));
    if (payload[7:5] != 0) fail($sformatf("%s: training flit type byte %h", who(), payload[7:0]));
    session = payload[32];
    seen_bit = payload[33];
    up_bit = payload[4];
    flit_round = payload[35:34];
    echo = payload[25:24];

    // the credit field holds the writer's flits since its link start, zero in TRAIN
    if (payload[23:16] != 8'(info.written - info.start_written))
      fail($sformatf("%s: training flit with the up bit %0d carries a spent count of %0d, but the far end wrote %0d flits since its last training flit written in TRAIN",
                     who(), up_bit, payload[23:16], info.written - info.start_written));
    if (up_bit && (session || !seen_bit))
      fail($sformatf("%s: training flit written in UP with new session %0d and seen %0d", who(), session, seen_bit));

    // the far end clears its new-session bit once it has come up, which can
    // happen while a stale new-session flit keeps this end in TRAIN
    if ($realtime > new_session_unsure_until && $realtime > cleared_unsure_until && session && !expect_new_session)
      fail($sformatf("%s: training flit with the new-session bit outside a new session", who()));
    if ($realtime > new_session_unsure_until && $realtime > cleared_unsure_until && !session && expect_new_session) begin
      if (!peer_seen_in_session)
        fail($sformatf("%s: training flit without the new-session bit before the far end could have come up in a new session",
                       who()));
      expect_new_session = 0;
    end
    if (session && payload[33]) peer_seen_in_session = 1;

    // An answer comes from a far end in UP, in the round whose training
    // flits we took, for a training flit that we wrote in TRAIN.
    if (up_bit) begin
      answers_received++;
      if (peer_round != int'(flit_round))
        fail($sformatf("%s: training flit written in UP in round %0d, which the far end did not train in", who(),
                       flit_round));
      else if (peer_echo_owed == 0)
        fail($sformatf("%s: training flit written in UP in round %0d, answering no training flit of ours written in TRAIN",
                       who(), flit_round));
      else
        peer_echo_owed--;
    end

    // rounds of the far end, which restart at its core reset
    if (!up_bit && (peer_round != int'(flit_round) || (session && !peer_training))) begin
      peer_round = flit_round;
      peer_round_start = captured;
      peer_round_seen = 0;
      peer_training = 1;
      peer_echo_owed = 0;
      peer_echo_checked = 0;
      for (int r = 0; r < 4; r++) driven_echo_time[r] = -1.0e9;
    end else if (!up_bit && !peer_training) begin
      fail($sformatf("%s: training flit written in TRAIN in round %0d after the far end came up in that round",
                     who(), flit_round));
    end
    if (seen_bit) begin
      peer_echo_time[echo] = captured;
      if (driven_round_time[echo] < peer_round_start - 60.0 * core_period)
        fail($sformatf("%s: training flit with seen set echoes round %0d, which was not sent in this training",
                       who(), echo));
      peer_round_seen = 1;
    end

    if (seen_bit && !up_bit && good_training_driven < peer_nontraining_time - 20.0 * link_period)
      fail($sformatf("%s: training flit with seen set before any of ours arrived in this training", who()));
    if (up_bit && peer_training) check_peer_up(captured);

    // A training flit captured right behind other words can have waited one
    // link cycle for each of them in the far transmit FIFO.
    if (captured - peer_training_time < 24.0 * core_period - (1.5 + real'(peer_training_behind)) * link_period)
      fail($sformatf("%s: training flits %0.3f ns apart, less than 24 core cycles", who(),
                     captured - peer_training_time));
    if (peer_training_index >= 0 && captured - peer_training_time < 26.0 * core_period &&
        in_injected == in_injected_at_training && words[0][39:36] != 4'(peer_training_index + 1))
      fail($sformatf("%s: training index %0d after %0d", who(), words[0][39:36], peer_training_index));
    peer_training_time = captured;
    peer_training_behind = info.behind;
    peer_training_index = words[0][39:36];
    in_injected_at_training = in_injected;
  endfunction

  // the first other flit after a round shows that the far end came up in it
  function automatic void check_peer_up(input realtime captured);
    if (!peer_training) return;
    check_peer_echo();
    peer_training = 0;
    if (!peer_round_seen)
      fail($sformatf("%s: far end came up in round %0d without sending seen", who(), peer_round));
    else if (driven_echo_time[peer_round] <= peer_round_start ||
             driven_echo_time[peer_round] > captured - 2.0 * link_period)
      fail($sformatf("%s: far end came up in round %0d before a training flit of ours with seen set echoed that round",
                     who(), peer_round));
  endfunction

  // Where every seen flit of ours that echoed the far round came from our
  // current training, the far end came up on one of them, so it must first
  // have echoed our current round. Skipped where a flit can have been lost.
  function automatic void check_peer_echo();
    if (peer_echo_checked) return;
    peer_echo_checked = 1;
    if (echo_latest_training[peer_round] != trainings) return;
    if (echo_prior_time[peer_round] > peer_round_start - 100.0) return;
    if (!round_driven || in_injected != in_injected_at_round || last_in_inject >= round_first_time) return;
    if (training_discards != discards_at_round) return;
    if (peer_echo_time[round] < round_first_time)
      fail($sformatf("%s: far end came up in round %0d without a training flit with seen set that echoes our round %0d",
                     who(), peer_round, round));
  endfunction

  // the far end's credits since our pop count was last cleared; true when
  // the flit took its last credit
  function automatic bit check_peer_credit(input word_info_t info);
    int used;
    int allowed;
    used = int'(info.written) - int'(credit_base);
    allowed = DEPTH - 1 + ((info.epoch == credit_epoch) ? int'(info.reported) : 0);
    if (used > allowed)
      fail($sformatf("%s: far end wrote %0d flits against %0d credits (%0d pops reported to it)",
                     who(), used, allowed, allowed - (DEPTH - 1)));
    return used == allowed;
  endfunction

  // the far end's credits after it wrote this flit, at most
  function automatic int peer_credits_left(input word_info_t info);
    int used;
    used = int'(info.written) - int'(credit_base);
    return DEPTH - 1 + ((info.epoch == credit_epoch) ? int'(info.taken) : 0) - used;
  endfunction

  function automatic void good_training(input lane_word_t words [4], input logic [15:0] header,
                                        input logic [255:0] payload, input realtime captured,
                                        input word_info_t info);
    bit session;
    bit seen_bit;
    bit up_bit;
    logic [1:0] flit_round;
    logic [1:0] echo;
    check_training(words, header, payload, captured, info);
    session = payload[32];
    seen_bit = payload[33];
    up_bit = payload[4];
    flit_round = payload[35:34];
    echo = payload[25:24];

    // Every good training flit sets our pop count to the far end's spent
    // count. In TRAIN, and in UP for one with the up bit clear, which carries
    // zero, the far end's credits are then counted from its link start. An
    // answer taken in UP keeps the far end's view, and moves the count only
    // where we discarded flits of the far end in TRAIN after its seen flit.
    if (state != UP || !up_bit) begin
      if (up_bit) begin
        peer_answer_count = payload[23:16];
        peer_answer_spent = info.written - info.start_written;
      end
      pops = payload[23:16];
      pops_total = payload[23:16];
      sent_pops = 0;
      pop_report_due = 0;
      new_credit_epoch(info.start_written, payload[23:16]);
    end else if (pops != payload[23:16]) begin
      peer_answer_count = payload[23:16];
      peer_answer_spent = info.written - info.start_written;
      answer_count_moves++;
      pops_total += int'(8'(payload[23:16] - pops));
      pops = payload[23:16];
      pop_report_due = sent_pops != pops;
    end
    trained_skew = popped_skew;

    // A far core reset restarts its round, so the new-session bit alone also
    // retrains. A new-session flit with seen set of our far round was written
    // before the far end came up in the session that this UP joined, unless a
    // flit that the far end wrote in UP has already arrived.
    if (state == UP && flit_round != far_round)
      enter_train($sformatf("training flit of round %0d, UP began with %0d", flit_round, far_round));
    else if (state == UP && session && (!seen_bit || good_flit_in_up))
      enter_train($sformatf("training flit of round %0d with the new-session bit", flit_round));
    if (state == UP) begin
      if (!up_bit) echo_due = 1;
      return;
    end
    if (session) begin
      clear_session();
      new_session_out = 1;
    end
    seen = 1;

    // a new far round needs a seen flit that echoes it before we go UP
    if (flit_round != far_round) sent_seen = 0;
    far_round = flit_round;
    if (seen_bit && echo == round) got_seen = 1;
    if (sent_seen && got_seen) go_up();
  endfunction

  function automatic void start_nak();
    if (state != UP || nak_pending) return;
    if (stalled_naks >= 3) begin
      enter_train("a flit failed after three NAKs with none accepted");
      return;
    end
    stalled_naks++;
    nak_pending = 1;
    nak_due = 1;
    nak_timer = 0;
    nak_repeats = 0;
  endfunction

  // one flit popped from the four lane heads
  function automatic void receive(input lane_word_t words [4], input realtime captured, input word_info_t info,
                                  input bit split);
    logic [255:0] payload;
    logic [27:0] field;
    logic [15:0] header;
    logic [11:0] crc;
    logic [1:0] kind;
    bit last_credit;
    for (int lane = 0; lane < 4; lane++) begin
      payload[64*lane +: 64] = words[lane][63:0];
      field[7*lane +: 7] = words[lane][71:65];
    end
    header = field[15:0];
    crc = field[27:16];
    kind = header[1:0];
    flits_received++;

    // crc[11] is F[27], which lane 3 carries in control bit 7
    if (seen_crc_faults > 0 && training_flit(payload, header) && payload[33]) begin
      crc[11] = ~crc[11];
      seen_crc_faults--;
      in_injected++;
      last_in_inject = $realtime;
      view_exact = 0;
    end

    // the class holds whatever the CRC
    if (training_flit(payload, header)) begin
      if (crc != crc12(payload, header, crc_start(0, 8'd0))) begin
        crc_errors++;
        if (last_in_inject < 0)
          fail($sformatf("%s: CRC error on a training flit with no error injected", who()));
        start_nak();
        return;
      end
      if (kind != 2'd0 || payload[3:0] != 4'd1)
        fail($sformatf("%s: training flit of kind %0d type %0d", who(), kind, payload[3:0]));
      else
        good_training(words, header, payload, captured, info);
      return;
    end

    pops = pops + 1;
    pops_total++;
    count_launch.push_back(info.launched);
    count_due.push_back(info.count_due);
    last_credit = check_peer_credit(info);
    if (state != UP) return;

    // sequenced flits go unchecked while a NAK is pending or before the replay start
    if (kind != 2'd0 && (nak_pending || await_replay_start)) begin
      if (peer_training && last_in_inject < 0) begin
        fail($sformatf("%s: far end sent a sequenced flit (kind %0d) before its replay start in round %0d",
                       who(), kind, peer_round));
        check_peer_up(info.captured);
      end
      pop_report_due = 1;
      view_exact = 0;
      return;
    end
    if (crc != crc12(payload, header, crc_start(kind != 0, check_seq))) begin
      crc_errors++;
      if (last_in_inject < 0)
        fail($sformatf("%s: CRC error on a flit (kind %0d, checked under %0d) with no error injected",
                       who(), kind, check_seq));
      pop_report_due = 1;
      view_exact = 0;
      start_nak();
      return;
    end
    if (kind != 2'd0 || payload[3:0] != 4'd4) pop_report_due = 1;
    peer_nontraining_time = captured;
    good_flit_in_up = 1;
    check_peer_up(info.captured);

    // the far end at its last credit or past it, with a NAK of its own pending
    if (kind == 2'd0 && payload[3:0] == 4'd2) peer_nak_seen = 1;
    if (peer_nak_seen && taken_exact && peer_credits_left(info) <= 1) begin
      nak_low_credit_flits++;
      if (kind == 2'd0 && (payload[3:0] == 4'd2 || payload[3:0] == 4'd3)) nak_low_credit_controls++;
    end

    // the last credit goes only on a control flit with pops that we have not counted
    if (last_credit && view_exact) begin
      last_credit_flits++;
      if (kind != 2'd0)
        fail($sformatf("%s: far end sent a sequenced flit (kind %0d) with its last credit", who(), kind));
      else if (payload[23:16] == pop_view[7:0])
        fail($sformatf("%s: far end spent its last credit on a control flit (type %0d) that reports no new pops (%0d)",
                       who(), payload[3:0], payload[23:16]));
    end

    if (kind == 0) begin
      case (payload[3:0])
        4'd2: begin
          naks_received++;
          if (payload[31:24] != payload[15:8])
            fail($sformatf("%s: NAK for %0d carries acknowledgement %0d", who(), payload[31:24], payload[15:8]));
          take_counts(header, payload, 1, info.driven);
          if (window(oldest_seq, payload[31:24]) <= window(oldest_seq, next_seq)) oldest_seq = payload[31:24];

          // a NAK left unanswered must come again 128 core cycles later
          if (ignored_nak_time >= 0.0) begin
            if (captured - ignored_nak_time < 124.0 * core_period || captured - ignored_nak_time > 136.0 * core_period)
              fail($sformatf("%s: NAK repeated %0.1f core cycles after the one left unanswered, expected 128",
                             who(), (captured - ignored_nak_time) / core_period));
            nak_repeats_received++;
            ignored_nak_time = -1.0;
          end
          if (nak_ignore > 0) begin
            nak_ignore--;
            ignored_nak_time = captured;
          end else begin
            start_due = 1;
            start_seq = oldest_seq;
            replaying = 0;
          end
        end
        4'd3: begin
          replay_starts_received++;
          take_counts(header, payload, 1, info.driven);
          if (window(payload[31:24], expected_seq) >= 128)
            fail($sformatf("%s: replay start at %0d, ahead of the next expected %0d", who(), payload[31:24], expected_seq));
          check_seq = payload[31:24];
          nak_pending = 0;
          nak_due = 0;
          nak_repeats = 0;
          await_replay_start = 0;

          // A lost lane word leaves the lanes one word apart until training.
          // A replay start joined across the gap can pass its CRC while the
          // flits after it fail, so only one from a single link cycle ends the error.
          if (split) split_starts++;
          else if (info.captured > last_in_inject) last_in_inject = -1.0;
          peer_up_seen = 1;
          if ($realtime > new_session_unsure_until) expect_new_session = 0;
        end
        4'd4: take_counts(header, payload, 1, info.driven);
        default: fail($sformatf("%s: control flit of unknown type %0d", who(), payload[3:0]));
      endcase
      return;
    end

    take_counts(header, payload, 0, info.driven);
    if (check_seq == expected_seq) begin
      accept(header, payload, captured, info.number);
      expected_seq = expected_seq + 1;
      stalled_naks = 0;
    end else if (!accepted_valid[check_seq] || accepted_kind[check_seq] != kind ||
                 accepted_index[check_seq] != header[10:2] || accepted_payload[check_seq] != payload) begin
      fail($sformatf("%s: replayed flit %0d differs from the one accepted", who(), check_seq));
    end
    check_seq = check_seq + 1;
  endfunction

  // in TRAIN head words are dropped lane by lane
  function automatic void discard_head(input int lane);
    if (lane == 0 && !rx_info[0][0].training) begin
      discarded_flits++;
      void'(check_peer_credit(rx_info[0][0]));
      if (peer_training) check_peer_echo();
    end
    if (rx_info[lane][0].training) training_discards++;
    drop_head(lane);
  endfunction

  // Deskew: each lane drops a head word without the marker, and one with the
  // marker that has another word behind it, whatever the other lanes hold, so
  // that all four come down to the newest training flit.
  function automatic void deskew();
    bit dropped;
    bit all_single;
    dropped = 0;
    all_single = 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (visible(lane) > 0 && (!has_marker(rx_fifo[lane][0]) || visible(lane) > 1)) begin
        discard_head(lane);
        dropped = 1;
      end else if (visible(lane) != 1) begin
        all_single = 0;
      end
    end
    if (dropped || !all_single) return;
    if (rx_fifo[0][0][39:36] == rx_fifo[1][0][39:36] && rx_fifo[0][0][39:36] == rx_fifo[2][0][39:36] &&
        rx_fifo[0][0][39:36] == rx_fifo[3][0][39:36])
      pop_flit();
  endfunction

  function automatic void pop_flit();
    lane_word_t words [4];
    realtime captured;
    word_info_t info;
    bit split;
    captured = 0;
    split = 0;
    info = rx_info[0][0];
    for (int lane = 0; lane < 4; lane++) begin
      words[lane] = rx_fifo[lane][0];
      if (rx_info[lane][0].captured > captured) captured = rx_info[lane][0].captured;
      if (rx_info[lane][0].launched > info.launched) info.launched = rx_info[lane][0].launched;
      if (rx_info[lane][0].count_due > info.count_due) info.count_due = rx_info[lane][0].count_due;
      popped_skew[lane] = int'(rx_info[lane][0].number) - int'(info.number);
      if (popped_skew[lane] != trained_skew[lane]) split = 1;
      drop_head(lane);
    end
    receive(words, captured, info, split);
  endfunction

  function automatic void receive_step();
    int holding;
    holding = 0;
    for (int lane = 0; lane < 4; lane++) if (visible(lane) > 0) holding++;
    if (state == UP && holding > 0 && holding < 4) begin
      empty_cycles++;
      if (empty_cycles >= 32) begin
        enter_train("a lane stayed empty");
        return;
      end
    end else begin
      empty_cycles = 0;
    end
    if (pop_hold || state == DOWN) return;

    // The far end's seen flit waits until we have written a seen flit and
    // one more training flit after it, so that the far end is UP. Our lanes
    // run late by the wait from that flit on, every word by the same time,
    // so that the flit still reaches the deskew alone.
    if (state == TRAIN && late_session_flit && late_flit_step <= 1 && seen && new_session_out &&
        (late_flit_step == 1 || seen_flit_ahead())) begin
      if (late_flit_step == 0) begin
        late_flit_step = 1;
        late_seen_captured = 0;
        for (int lane = 0; lane < 4; lane++)
          if (rx_info[lane][0].captured > late_seen_captured) late_seen_captured = rx_info[lane][0].captured;
      end
      receive_delay = $realtime - late_seen_captured + core_period / 2.0;
      return;
    end
    if (state == TRAIN) deskew();
    else if (holding == 4) pop_flit();
  endfunction

  // the four heads hold one training flit with seen set that echoes our round
  function automatic bit seen_flit_ahead();
    for (int lane = 0; lane < 4; lane++) begin
      if (visible(lane) == 0 || !has_marker(rx_fifo[lane][0])) return 0;
      if (rx_fifo[lane][0][39:36] != rx_fifo[0][0][39:36]) return 0;
    end
    return rx_fifo[0][0][33] && rx_fifo[0][0][25:24] == round;
  endfunction

  // the held flit goes once we have accepted enough of the far end's flits in UP
  function automatic void release_late_flit();
    if (late_flit_step != 2) return;
    if (!(state == UP && expected_seq >= 8'(late_flit_accepts)) && cycle < late_flit_cycle + 400) return;
    late_flit_step = 3;
    late_flit.written = $realtime;
    if (state == UP) receive_delay = 0;

    // the flits behind it keep the quiet time of a training flit
    foreach (transmit_queue[i])
      if (transmit_queue[i] != late_flit && transmit_queue[i].written < $realtime + QUIET_CYCLES * core_period)
        transmit_queue[i].written = $realtime + QUIET_CYCLES * core_period;
    late_flit_expected = expected_seq;
    late_session_flit = 0;
    note($sformatf("%s: new-session flit sent %0d core cycles late, after %0d flits accepted in UP", who(),
                   cycle - late_flit_cycle, expected_seq));
  endfunction

  // transmit side
  function automatic void write_flit(input logic [1:0] kind, input logic [8:0] index, input bit status,
                                     input logic [255:0] payload, input bit training, input Txn t,
                                     input bit sequenced, input logic [7:0] sequence_number);
    OutFlit flit;
    flit = new();
    flit.header = training ? TRAINING_HEADER : {pops[1:0], expected_seq[1:0], status, index, kind};
    flit.payload = payload;
    flit.crc = crc12(payload, flit.header, crc_start(sequenced, sequence_number));
    flit.written = $realtime;
    flit.training = training;
    flit.sequenced = sequenced;
    flit.sequence_number = sequence_number;
    flit.pops = pops_total;
    flit.pop_epoch = credit_epoch;
    flit.seen = payload[33];
    flit.round = payload[35:34];
    flit.echo = payload[25:24];
    flit.txn = t;
    transmit_queue.push_back(flit);
    idle_cycles = 0;
    flits_sent++;

    // the counts that the far end can rebuild from what was sent
    if (!training) begin
      credits--;
      spent++;
      if (sequenced) begin
        sent_ack = sent_ack + 8'(2'(expected_seq[1:0] - sent_ack[1:0]));
        sent_pops = sent_pops + 8'(2'(pops[1:0] - sent_pops[1:0]));
      end else begin
        sent_ack = expected_seq;
        sent_pops = pops;
      end
      if (sent_pops == pops) pop_report_due = 0;
    end
  endfunction

  // the last credit goes only on a flit that reports pops the far end has not counted
  function automatic bit control_credit();
    return credits >= 2 || (credits == 1 && pops != sent_pops);
  endfunction

  // while a NAK is pending the last credit is kept for its repeat
  function automatic bit refresh_credit();
    return credits >= 2 || (credits == 1 && pops != sent_pops && !nak_pending);
  endfunction

  function automatic void write_training(input bit seen_out);
    logic [255:0] payload;
    payload = '0;
    payload[3:0] = 4'd1;
    payload[4] = state == UP;
    payload[23:16] = (state == UP) ? 8'(spent) : 8'd0;
    payload[25:24] = seen_out ? far_round : 2'd0;
    payload[32] = new_session_out;
    payload[33] = seen_out;
    payload[35:34] = round;
    for (int lane = 0; lane < 4; lane++) begin
      payload[64*lane + 36 +: 4] = training_index;
      payload[64*lane + 40 +: 24] = MARKER;
    end
    write_flit(2'd0, 9'd0, 1'b0, payload, 1, null, 0, 8'd0);
    training_index = training_index + 1;
    training_timer = 24;
    quiet_timer = QUIET_CYCLES;
  endfunction

  function automatic logic [255:0] control_payload(input logic [3:0] kind, input logic [7:0] sequence_number);
    logic [255:0] payload;
    payload = '0;
    payload[3:0] = kind;
    payload[15:8] = expected_seq;
    payload[23:16] = pops;
    payload[31:24] = sequence_number;
    return payload;
  endfunction

  function automatic void send_sequenced(input OutFlit stored);
    write_flit(stored.header[1:0], stored.header[10:2], stored.header[11], stored.payload, 0, stored.txn, 1,
               stored.sequence_number);
  endfunction

  function automatic bit new_flit_ready();
    if (far_role) return !answer_hold && answers_ready.size() > 0;
    return near_requests.size() > 0;
  endfunction

  function automatic void send_new();
    OutFlit stored;
    stored = new();
    if (far_role) begin
      Answer answer;
      answer = answers_ready.pop_front();
      stored.header = {5'b0, answer.error, answer.index, answer.kind};
      stored.payload = answer.error ? '0 : answer.data;
      stored.txn = answer.txn;
    end else begin
      OutFlit request;
      request = near_requests.pop_front();
      stored.header = request.header;
      stored.payload = request.payload;
    end
    stored.sequence_number = next_seq;
    replay_buffer[next_seq] = stored;
    good_driven[next_seq] = 0;
    send_sequenced(stored);
    next_seq = next_seq + 1;
  endfunction

  // a replay start, a replayed flit or a new one that the credits allow
  function automatic bit flit_can_go();
    if (credits < 2) return 0;
    return start_due || replaying || (new_flit_ready() && window(oldest_seq, next_seq) < 255);
  endfunction

  function automatic void transmit_step();
    bit counts_far;
    bit counts_stale;
    idle_cycles++;
    if (nak_pending) begin
      nak_timer++;
      if (nak_timer >= 128) begin
        if (nak_repeats >= 3) begin
          enter_train("three NAK repeats");
        end else begin
          nak_repeats++;
          nak_due = 1;
          nak_timer = 0;
        end
      end
    end
    if (state == UP && oldest_seq != next_seq && !start_due && !replaying) begin
      oldest_idle++;
      if (oldest_idle >= 1024) begin
        start_due = 1;
        start_seq = oldest_seq;
        oldest_idle = 0;
      end
    end else if (oldest_seq == next_seq) begin
      oldest_idle = 0;
    end
    if (state == UP && credits < 2) begin
      credit_low_cycles++;
      if (credit_low_cycles >= 1024) begin
        credit_timeouts++;
        enter_train("credits below 2 for 1024 core cycles");
      end
    end else begin
      credit_low_cycles = 0;
    end
    if (training_timer > 0) training_timer--;
    if (quiet_timer > 0) quiet_timer--;
    if (gap_cycles > 0) gap_cycles--;
    if (transmit_queue.size() >= transmit_queue_limit) return;

    // training_hold writes no training flit, which the far end allows
    // because it takes one at most once in 24 core cycles
    if (state == TRAIN) begin
      if (training_timer == 0 && !training_hold) begin
        bit held;
        if (!round_written) round_cycle = cycle;
        round_written = 1;
        held = cycle < round_cycle + seen_hold;
        if (late_flit_step == 1 && sent_seen && seen && !held) late_flit_step = 2;
        write_training(seen && !held);

        // the held flit, and every flit behind it, leaves only once it is released
        if (late_flit_step == 2 && late_flit == null) begin
          late_flit = transmit_queue[$];
          late_flit.written = 1.0e12;
          late_flit_cycle = cycle;
        end

        // a held seen bit goes out exactly seen_hold cycles after the round's first training flit
        if (held && round_cycle + seen_hold - cycle < 48) training_timer = int'(round_cycle + seen_hold - cycle);
        if (seen && !held) begin
          sent_seen = 1;
          if (got_seen) go_up();
        end
      end
      return;
    end
    if (state != UP) return;

    // One training flit in answer to a far end that still trains. It waits
    // for an empty transmit queue to reach the lanes alone. The far end has
    // dropped every flit since we came up, and a replay from the oldest
    // follows. With answer_behind_flits it also waits while a flit can take
    // a credit, as a port of this design does behind a stream of requests,
    // and with echo_hold until it is cleared, as behind requests answered
    // locally.
    if (echo_due && training_timer == 0 && !echo_hold && !(answer_behind_flits && flit_can_go())) begin
      if (transmit_queue.size() != 0) return;
      answer_spent = spent;
      answer_credits = credits;
      note($sformatf("%s: answer in UP after %0d flits, with %0d credits", who(), spent, credits));
      write_training(seen);
      echo_due = 0;
      echo_answers_sent++;
      start_due = 1;
      start_seq = oldest_seq;
      replaying = 0;
      return;
    end
    if (quiet_timer > 0) return;

    counts_far = window(sent_ack, expected_seq) >= 3 || window(sent_pops, pops) >= 3;
    counts_stale = idle_cycles >= 16 && (sent_ack != expected_seq || (sent_pops != pops && pop_report_due));
    if (nak_due && control_credit()) begin
      write_flit(2'd0, 9'd0, 1'b0, control_payload(4'd2, expected_seq), 0, null, 0, 8'd0);
      nak_due = 0;
      naks_sent++;
    end else if (start_due && control_credit()) begin
      write_flit(2'd0, 9'd0, 1'b0, control_payload(4'd3, start_seq), 0, null, 0, 8'd0);
      start_due = 0;
      replay_next = start_seq;
      replaying = start_seq != next_seq;
      oldest_idle = 0;
    end else if (counts_far && refresh_credit()) begin
      write_flit(2'd0, 9'd0, 1'b0, control_payload(4'd4, 8'd0), 0, null, 0, 8'd0);
    end else if (replaying) begin
      if (credits >= 2) begin
        send_sequenced(replay_buffer[replay_next]);
        replay_next = replay_next + 1;
        if (replay_next == next_seq) replaying = 0;
      end
    end else if (new_flit_ready() && (!echo_due || answer_behind_flits) && gap_cycles == 0 && credits >= 2 &&
                 window(oldest_seq, next_seq) < 255) begin
      send_new();
      if (gap_sweep) begin
        gap_cycles = gap_length;
        gap_length = (gap_length + 1) % 41;
      end
    end else if (counts_stale && refresh_credit()) begin
      write_flit(2'd0, 9'd0, 1'b0, control_payload(4'd4, 8'd0), 0, null, 0, 8'd0);
    end
  endfunction

  // core clock of the far end
  always @(posedge core_clk) begin
    core_edge = $realtime;
    if (!rst_n) begin
      reset_all();
    end else begin
      cycle++;
      for (int lane = 0; lane < 4; lane++) begin
        while (rx_write_due[lane].size() > 0 && rx_write_due[lane][0] < $realtime) begin
          void'(rx_write_due[lane].pop_front());
          rx_writes[lane]++;
        end
        rx_sync2[lane] = rx_sync1[lane];
        rx_sync1[lane] = rx_writes[lane];
      end
      if (state == DOWN) enter_train("reset");
      if (state == UP && retrain_due) begin
        retrain_due = 0;
        enter_train("retrain asked by the test");
      end
      release_answers();
      receive_step();
      transmit_step();
      release_late_flit();
    end
  end

  // the counts that the far end takes from one of our flits
  function automatic void take_driven(input LaneDrive drive);
    if (!drive.clean) begin
      peer_dropping = 1;
      if (drive.good) taken_exact = 0;
      return;
    end
    if (!drive.flit.sequenced && drive.flit.payload[3:0] == 4'd3) begin
      peer_dropping = 0;
      peer_nak_seen = 0;
    end
    if (drive.flit.pop_epoch != credit_epoch) return;
    if (!drive.flit.sequenced) taken_pops = drive.flit.pops;
    else if (!peer_dropping) taken_pops = taken_pops + int'(2'(drive.flit.pops - taken_pops));
  endfunction

  // data changes on the falling edge of each lane clock
  function automatic void lane_done(input LaneDrive drive);
    drive.lanes_done++;
    if (drive.lanes_done < 4) return;
    if (drive.flit == null) return;
    note_limit();
    if (drive.flit.training && drive.flit.round == round && !round_driven) begin
      round_driven = 1;
      round_first_time = $realtime;
      in_injected_at_round = in_injected;
      discards_at_round = training_discards;
    end
    if (!drive.flit.training) take_driven(drive);
    if (!drive.good) return;
    if (drive.flit.training) good_training_driven = $realtime;
    if (drive.flit.training && drive.flit.seen) begin
      int unsigned flit_training;
      flit_training = (drive.flit.round == round) ? trainings : trainings - 1;
      if (flit_training != echo_latest_training[drive.flit.echo]) begin
        echo_prior_time[drive.flit.echo] = echo_latest_time[drive.flit.echo];
        echo_latest_training[drive.flit.echo] = flit_training;
      end
      echo_latest_time[drive.flit.echo] = $realtime;
    end
    if (drive.flit.training && drive.clean) begin
      driven_round_time[drive.flit.round] = $realtime;
      if (drive.flit.seen) begin
        // keep the first, because a later flit can reach the far end after it came up
        if (driven_echo_time[drive.flit.echo] < 0) driven_echo_time[drive.flit.echo] = $realtime;
      end

      // a far end in UP answers each flit written in TRAIN at most once
      if (!drive.flit.payload[4]) peer_echo_owed++;

      // after our core reset the far end clears its session on our first
      // new-session flit, and its flits already on the way lack the bit
      if (session_flit_due && drive.flit.payload[32] && drive.flit.written > reset_time) begin
        session_flit_due = 0;
        cleared_unsure_until = $realtime + 60.0 * core_period;
      end
    end
    if (!drive.flit.training && drive.flit.pop_epoch == credit_epoch && drive.flit.pops > reported_pops)
      reported_pops = drive.flit.pops;
    if (drive.flit.sequenced) good_driven[drive.flit.sequence_number] = 1;
    if (drive.flit.txn != null) begin
      drive.flit.txn.rsp_driven = 1;
      drive.flit.txn.rsp_capture = $realtime + link_period / 2.0;
      -> response_driven;
    end
  endfunction

  always @(negedge out_clk[0]) begin
    LaneDrive drive;
    OutFlit flit;
    int kind;
    int target_lane;
    int unsigned hash;
    drive = new();
    flit = null;
    output_fall = $realtime;
    if (transmit_queue.size() > 0 && $realtime - transmit_queue[0].written >= 1.5 * link_period)
      flit = transmit_queue.pop_front();
    if (flit != null) begin
      return_count(flit);
      drive.flit = flit;
      drive.good = 1;
      for (int lane = 0; lane < 4; lane++) drive.word[lane] = lane_word(flit.payload, flit.header, flit.crc, lane);
      kind = 0;
      target_lane = 0;
      hash = mix(longint'(flits_sent) ^ (inject_seed << 24) ^ longint'(cycle));
      if (out_inject_next != 0) begin
        kind = out_inject_next;
        target_lane = out_inject_lane;
        out_inject_next = 0;
      end else if (out_inject_permille > 0 && (hash % 1000) < out_inject_permille) begin
        kind = pick_kind(hash >> 10);
        target_lane = (hash >> 16) % 4;
      end
      if (kind == 1) begin
        int bit_index;
        bit_index = (hash >> 18) % 71;
        if (bit_index >= 64) bit_index = bit_index + 1;
        drive.word[target_lane][bit_index] = ~drive.word[target_lane][bit_index];
      end
      if (kind == 2) for (int lane = 0; lane < 4; lane++) drive.word[lane] = '0;
      if (kind == 3) drive.word[target_lane] = '0;

      // crc[0] is F[16], which lane 2 carries in control bit 3
      if (flit.training && flit.seen && seen_out_faults > 0 && kind == 0) begin
        drive.word[2][67] = ~drive.word[2][67];
        kind = 1;
        seen_out_faults--;
      end

      // lane words lost from our next training flits with seen set, one mask a flit
      if (flit.training && flit.seen && seen_drop_lanes.size() > 0) begin
        logic [3:0] lanes;
        lanes = seen_drop_lanes.pop_front();
        for (int lane = 0; lane < 4; lane++) if (lanes[lane]) drive.word[lane] = '0;
        if (kind == 0) kind = 3;
      end

      // lane words lost from our next training flits, one mask a flit
      if (flit.training && training_drop_lanes.size() > 0) begin
        logic [3:0] lanes;
        lanes = training_drop_lanes.pop_front();
        for (int lane = 0; lane < 4; lane++) if (lanes[lane]) drive.word[lane] = '0;
        if (kind == 0) kind = 3;
      end

      // payload bits flipped in our next training flits, one a flit, none where negative
      if (flit.training && training_flip_bits.size() > 0) begin
        int flip;
        flip = training_flip_bits.pop_front();
        if (flip >= 0) begin
          drive.word[flip / 64][flip % 64] = ~drive.word[flip / 64][flip % 64];
          if (kind == 0) kind = 1;
        end
      end

      // a lost lane word can pass unseen when the next word on that lane is
      // the same, so the flit still counts as delivered for the acknowledgement bound
      drive.clean = kind == 0;
      if (kind != 0) begin
        drive.good = kind == 3;
        out_injected++;
        last_out_inject = $realtime;
      end
      if (flit.training && !flit.payload[4]) begin
        for (int lane = 0; lane < 4; lane++) driven_words[lane] = 0;
        note_limit();
      end else if (!flit.training) begin
        for (int lane = 0; lane < 4; lane++) if (drive.word[lane][64]) driven_words[lane]++;
      end
    end
    lane0_out = drive.word[0];
    for (int lane = 1; lane < 4; lane++) lane_queue[lane].push_back(drive);
    lane_done(drive);
  end

  assign {out_ctrl[0], out_data[0]} = lane0_out;

  for (genvar lane = 1; lane < 4; lane++) begin : g_drive
    lane_word_t word_out;
    initial word_out = '0;
    always @(negedge out_clk[lane]) begin
      LaneDrive drive;
      if (lane_queue[lane].size() > 0) begin
        drive = lane_queue[lane].pop_front();
        word_out = drive.word[lane];
        lane_done(drive);
      end else begin
        word_out = '0;
      end
    end
    assign {out_ctrl[lane], out_data[lane]} = word_out;
  end

endmodule
