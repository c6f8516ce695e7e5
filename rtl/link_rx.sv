module link_rx
  import mfp_pkg::*;
  import link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   rx_not_empty,
  input  logic [71:0]  rx_head [4],
  input  logic [3:0]   rx_second_word,
  output logic [3:0]   rx_pop,
  input  logic [3:0]   rx_stopped,
  input  logic         tx_stopped,

  output logic         rx_rsp_valid,
  output logic         rx_rsp_write,
  output logic [8:0]   rx_next_index,
  output logic [8:0]   rx_rsp_index,
  output logic         rx_rsp_error,
  output logic [255:0] rx_rsp_data,
  output logic         rx_new_session,

  output logic [1:0]   link_state,
  output logic         link_restart,
  output logic         link_start,
  output logic [1:0]   training_round,
  output logic [1:0]   training_echo,
  output logic         training_seen,
  output logic         training_new_session,
  output logic         echo_due,
  input  logic         training_sent,
  input  logic         training_sent_seen,
  output logic         nak_due,
  output logic         nak_pending,
  output logic         nak_repeat_near,
  input  logic         nak_sent,
  input  logic         credit_timeout,
  output logic [7:0]   expected,
  output logic         pop_count,
  output logic         pop_set,
  output logic [7:0]   pop_set_count,
  output logic         pop_view_clear,
  output logic         pop_other,
  output logic         count_valid,
  output logic [1:0]   count_ack,
  output logic         count_full,
  output logic [7:0]   full_ack,
  output logic         nak_valid,
  output logic         credit_valid,
  output logic         credit_full_valid,
  output logic [1:0]   receive_credit,
  output logic [7:0]   receive_credit_full
);

  localparam logic [11:0] CONTROL_SEED_SHARE = crc_seed_share(CRC_CONTROL_START);
  localparam logic [11:0] SEQUENCED_SEED_SHARE = crc_seed_share(CRC_SEQUENCED_START);
  localparam int NAK_REPEAT_LEAD = 8;

  // link state
  logic [1:0] round;
  logic [1:0] far_round;
  logic       seen;
  logic       sent_seen;
  logic       got_seen;
  logic       new_session_out;
  logic       flit_in_up;
  logic [1:0] nak_repeats;
  logic [1:0] stalled_naks;
  logic [6:0] nak_timer;
  logic       start_wait;
  logic [4:0] empty_timer;

  // lane heads
  logic [3:0] marked;
  logic [3:0] head_index [4];
  logic       all_words;
  logic       flit_pop;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_head
    assign marked[lane] = rx_head[lane][TRAINING_MARKER_LSB +: TRAINING_MARKER_WIDTH] == TRAINING_MARKER;
    assign head_index[lane] = rx_head[lane][TRAINING_INDEX_LSB +: TRAINING_INDEX_WIDTH];
  end

  assign all_words = &rx_not_empty;

  // Training decides from the heads of two cycles before: the marker compares
  // are registered, and the decision is registered again. A lane that popped
  // in either of those cycles has a new head, so its decision waits. The FIFO
  // registers rx_second_word from the same cycle's level as the held heads,
  // and a lane that has not popped since still holds at least that many words.
  logic [3:0] held_marked;
  logic [3:0] held_present;
  logic [3:0] held_index [4];
  logic       held_all_marked;
  logic       held_indices_equal;
  logic [3:0] decided_pop;
  logic       decided_flit;
  logic [3:0] train_pop;
  logic       train_flit;
  logic [3:0] popped;
  logic [3:0] popped_before;
  logic [3:0] recently_popped;

  always_ff @(posedge clk) begin
    held_marked <= marked;
    held_present <= rx_not_empty;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      held_index[lane] <= head_index[lane];
  end

  assign held_all_marked = &held_present && &held_marked;
  assign held_indices_equal = held_index[0] == held_index[1] && held_index[0] == held_index[2] && held_index[0] == held_index[3];

  // Discard down to the newest word of each lane, then join equal indices. A
  // marked head goes once a word stands behind it, whatever the other lanes
  // hold, or a lane that lost its word would keep the others' stale words.
  always_comb begin
    decided_flit = 1'b0;
    decided_pop = held_present & (~held_marked | rx_second_word);
    if (held_all_marked && !(|rx_second_word)) begin
      decided_flit = held_indices_equal;
      decided_pop = {LANE_COUNT{held_indices_equal}};
    end
  end

  assign recently_popped = popped | popped_before;

  always_comb begin
    flit_pop = 1'b0;
    rx_pop = '0;
    if (link_state == LINK_UP) begin
      flit_pop = all_words;
      rx_pop = {LANE_COUNT{all_words}};
    end else if (link_state == LINK_TRAIN) begin
      flit_pop = train_flit && recently_popped == 4'h0 && all_words;
      rx_pop = train_pop & ~recently_popped & rx_not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      train_pop <= '0;
      train_flit <= 1'b0;
      popped <= '0;
      popped_before <= '0;
    end else begin
      train_pop <= decided_pop;
      train_flit <= decided_flit;
      popped <= rx_pop;
      popped_before <= popped;
    end
  end

  // P: receive register
  logic                  receive_valid;
  logic                  receive_clk;
  logic [FLIT_WIDTH-1:0] receive_words;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (flit_pop),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_words <= {rx_head[3], rx_head[2], rx_head[1], rx_head[0]};
  end

  // P+1: syndrome of the payload and header shares, and the flit class
  logic [255:0] receive_payload;
  logic [27:0]  receive_field;
  logic [3:0]   receive_marked;
  logic         receive_marked_twice;
  logic [15:0]  receive_header;
  logic [2:0]   receive_votes;
  logic         receive_training;
  logic [11:0]  receive_syndrome;
  logic         check_valid;
  logic         check_response;
  logic         check_clk;
  logic         check_training;
  logic [15:0]  check_header;
  logic [255:0] check_payload;
  logic [11:0]  check_syndrome;
  logic         receive_counted;

  assign receive_payload = flit_payload(receive_words);
  assign receive_field = flit_field(receive_words);

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_class
    assign receive_marked[lane] = receive_payload[LANE_DATA_WIDTH*lane + TRAINING_MARKER_LSB +: TRAINING_MARKER_WIDTH] == TRAINING_MARKER;
  end

  // Two marked words and two of the three training header fields make a
  // training flit. One error never changes the class, and no legal flit is
  // taken for one, whatever data it carries.
  assign receive_header = receive_field[FIELD_HEADER_LSB +: HEADER_WIDTH];
  assign receive_marked_twice = (receive_marked[0] && (receive_marked[1] || receive_marked[2] || receive_marked[3]))
                             || (receive_marked[1] && (receive_marked[2] || receive_marked[3]))
                             || (receive_marked[2] && receive_marked[3]);
  assign receive_votes[0] = receive_header[HEADER_KIND_LSB +: HEADER_KIND_WIDTH] == KIND_CONTROL;
  assign receive_votes[1] = receive_header[HEADER_STATUS_BIT];
  assign receive_votes[2] = &receive_header[HEADER_INDEX_LSB +: HEADER_INDEX_WIDTH];
  assign receive_training = receive_marked_twice
                         && ((receive_votes[0] && receive_votes[1]) || (receive_votes[0] && receive_votes[2]) || (receive_votes[1] && receive_votes[2]));
  assign receive_syndrome = crc_payload_share(receive_payload) ^ crc_header_share(receive_field[FIELD_HEADER_LSB +: HEADER_WIDTH]) ^ receive_field[FIELD_CRC_LSB +: CRC_WIDTH];

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (receive_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_training <= receive_training;
    check_header <= receive_field[FIELD_HEADER_LSB +: HEADER_WIDTH];
    check_payload <= receive_payload;
    check_syndrome <= receive_syndrome;
  end

  // the transmitter registers its own copies of the credit counts at P+1
  assign receive_credit = receive_field[FIELD_HEADER_LSB + HEADER_CREDIT_LSB +: HEADER_CREDIT_WIDTH];
  assign receive_credit_full = receive_payload[CONTROL_CREDIT_LSB +: CONTROL_COUNT_WIDTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_valid <= 1'b0;
      check_valid <= 1'b0;
      check_response <= 1'b0;
    end else begin
      receive_valid <= flit_pop;
      check_valid <= receive_valid;
      check_response <= receive_valid && !receive_training
                     && (receive_field[1:0] == KIND_READ_RESPONSE || receive_field[1:0] == KIND_WRITE_RESPONSE);
    end
  end

  // P+2: seed share, check and decode
  logic [7:0]  check_sequence;
  logic [11:0] sequence_part;
  logic        sequence_off_expected;
  logic [1:0]  kind;
  logic        control_ok;
  logic        sequenced_ok;
  logic [3:0]  control_type;
  logic [1:0]  flit_round;
  logic [1:0]  flit_echo;
  logic        flit_seen;
  logic        flit_session;
  logic        flit_up;
  logic        good_training;
  logic        good_control;
  logic        sequenced;
  logic        sequenced_checked;
  logic        good_sequenced;
  logic        bad_flit;

  assign kind = check_header[HEADER_KIND_LSB +: HEADER_KIND_WIDTH];
  assign control_ok = check_syndrome == CONTROL_SEED_SHARE;
  assign sequenced_ok = (check_syndrome ^ SEQUENCED_SEED_SHARE) == sequence_part;
  assign control_type = check_payload[CONTROL_TYPE_LSB +: CONTROL_TYPE_WIDTH];
  assign flit_round = check_payload[CONTROL_ROUND_LSB +: TRAINING_ROUND_WIDTH];
  assign flit_echo = check_payload[CONTROL_ECHO_LSB +: TRAINING_ROUND_WIDTH];
  assign flit_seen = check_payload[CONTROL_SEEN_BIT];
  assign flit_session = check_payload[CONTROL_NEW_SESSION_BIT];
  assign flit_up = check_payload[CONTROL_UP_BIT];

  assign good_training = check_valid && check_training && kind == KIND_CONTROL && control_type == CONTROL_TRAINING && control_ok;
  assign good_control = check_valid && !check_training && kind == KIND_CONTROL && control_ok;
  assign sequenced = check_valid && !check_training && kind != KIND_CONTROL;
  assign sequenced_checked = sequenced && !nak_pending && !start_wait;
  assign good_sequenced = sequenced_checked && sequenced_ok;
  assign bad_flit = check_valid && !good_training && !good_control && !good_sequenced && !(sequenced && !sequenced_checked);

  // the response valid is the 12-bit compare and registered flags, for the tracker and data banks
  assign rx_rsp_valid = check_response && sequenced_ok && link_state == LINK_UP && !nak_pending && !start_wait && !sequence_off_expected;
  assign rx_rsp_write = kind == KIND_WRITE_RESPONSE;
  assign rx_next_index = receive_field[FIELD_HEADER_LSB + HEADER_INDEX_LSB +: HEADER_INDEX_WIDTH];
  assign rx_rsp_index = check_header[HEADER_INDEX_LSB +: HEADER_INDEX_WIDTH];
  assign rx_rsp_error = check_header[HEADER_STATUS_BIT];
  assign rx_rsp_data = check_payload;

  logic [1:0] state_next;
  logic [1:0] round_next;
  logic [1:0] far_round_next;
  logic       seen_next;
  logic       sent_seen_next;
  logic       got_seen_next;
  logic       echo_due_next;
  logic       new_session_out_next;
  logic       flit_in_up_next;
  logic [7:0] expected_next;
  logic [7:0] check_sequence_next;
  logic       nak_pending_next;
  logic       nak_due_next;
  logic [1:0] nak_repeats_next;
  logic [1:0] stalled_naks_next;
  logic [6:0] nak_timer_next;
  logic       start_wait_next;
  logic [4:0] empty_timer_next;
  logic       retrain;
  logic       leave_up;
  logic       go_up;
  logic       stopped;
  logic       restart_session;
  logic       pop_set_now;
  logic       pop_other_now;

  // The FIFO stop flags come from the lane strip, so they are registered
  // here, which holds the link down one cycle longer.
  always_ff @(posedge clk) begin
    if (rst)
      stopped <= 1'b1;
    else
      stopped <= tx_stopped || (|rx_stopped);
  end

  // A new-session flit with seen set, of the far round of this UP, left the
  // far end before it came up in the session that this UP joined, unless a
  // flit that it wrote in UP has arrived since. The test is registered with
  // the flit from the next value of flit_in_up, which keeps it off the path
  // from the CRC check to the transmitter's new-session inputs.
  logic check_session_live;

  always_ff @(posedge check_clk) begin
    check_session_live <= receive_payload[CONTROL_NEW_SESSION_BIT] && (!receive_payload[CONTROL_SEEN_BIT] || flit_in_up_next);
  end

  assign leave_up = link_state == LINK_UP && good_training && (flit_round != far_round || check_session_live);

  always_comb begin
    state_next = link_state;
    round_next = round;
    far_round_next = far_round;
    seen_next = seen;
    sent_seen_next = sent_seen;
    got_seen_next = got_seen;
    echo_due_next = echo_due;
    new_session_out_next = new_session_out;
    flit_in_up_next = flit_in_up;
    expected_next = expected;
    check_sequence_next = check_sequence;
    nak_pending_next = nak_pending;
    nak_due_next = nak_due;
    nak_repeats_next = nak_repeats;
    stalled_naks_next = stalled_naks;
    nak_timer_next = nak_timer;
    start_wait_next = start_wait;
    empty_timer_next = empty_timer;
    retrain = 1'b0;
    go_up = 1'b0;
    restart_session = 1'b0;
    pop_set_now = 1'b0;
    pop_other_now = 1'b0;

    // Pop count for the far end's credits. The transmitter keeps P, so that
    // it fills each count into its flits a cycle sooner. A flit is counted at
    // P+1 on its class alone, and a good training flit at P+2 sets P to the
    // count of credits that its writer has spent since it came up, with the
    // flit behind it on top. The flag for the refresh rule waits for the check
    // and comes two cycles after the count.
    if (link_state != LINK_DOWN && check_valid && !check_training)
      pop_other_now = !(good_control && control_type == CONTROL_REFRESH);
    if (link_state != LINK_DOWN && good_training)
      pop_set_now = 1'b1;

    if (link_state == LINK_UP) begin
      // NAK repeats
      if (nak_sent) begin
        nak_due_next = 1'b0;
        nak_timer_next = 7'd0;
      end else if (nak_pending && !nak_due) begin
        nak_timer_next = nak_timer + 7'd1;
        if (nak_timer == 7'(NAK_REPEAT_CYCLES - 1)) begin
          if (nak_repeats == 2'(NAK_REPEATS))
            retrain = 1'b1;
          nak_repeats_next = nak_repeats + 2'd1;
          nak_due_next = 1'b1;
        end
      end

      // lanes holding words while another stays empty
      if (|rx_not_empty && !all_words) begin
        empty_timer_next = empty_timer + 5'd1;
        if (empty_timer == 5'(LANE_EMPTY_CYCLES - 1))
          retrain = 1'b1;
      end else begin
        empty_timer_next = 5'd0;
      end

      if (credit_timeout)
        retrain = 1'b1;

      // flits
      if (good_control || good_sequenced)
        flit_in_up_next = 1'b1;
      if (good_control && control_type == CONTROL_REPLAY_START) begin
        check_sequence_next = check_payload[CONTROL_SEQUENCE_LSB +: CONTROL_COUNT_WIDTH];
        nak_pending_next = 1'b0;
        nak_due_next = 1'b0;
        nak_repeats_next = 2'd0;
        start_wait_next = 1'b0;
      end
      if (good_sequenced) begin
        check_sequence_next = check_sequence + 8'd1;
        if (check_sequence == expected) begin
          expected_next = expected + 8'd1;
          stalled_naks_next = 2'd0;
        end
      end

      // Retrain at a failure after three NAKs with no flit accepted. After a
      // lost lane word the replay start can pass joined across the gap while
      // the flit behind it fails, round after round, and every round refills
      // the lanes before the empty-lane timer runs out.
      if (bad_flit && !nak_pending) begin
        nak_pending_next = 1'b1;
        nak_due_next = 1'b1;
        nak_repeats_next = 2'd0;
        nak_timer_next = 7'd0;
        stalled_naks_next = stalled_naks + 2'd1;
        if (stalled_naks == 2'(NAKS_WITHOUT_PROGRESS))
          retrain = 1'b1;
      end
      // answer a far end that still trains in the round of this UP
      if (good_training && !leave_up && !flit_up)
        echo_due_next = 1'b1;
      if (training_sent)
        echo_due_next = 1'b0;
      if (leave_up)
        retrain = 1'b1;
    end

    // entry to TRAIN advances the round
    if (retrain || (link_state == LINK_DOWN && !stopped)) begin
      state_next = LINK_TRAIN;
      round_next = round + 2'd1;
      seen_next = 1'b0;
      sent_seen_next = 1'b0;
      got_seen_next = 1'b0;
      echo_due_next = 1'b0;
      flit_in_up_next = 1'b0;
      nak_pending_next = 1'b0;
      nak_due_next = 1'b0;
      nak_repeats_next = 2'd0;
      stalled_naks_next = 2'd0;
      nak_timer_next = 7'd0;
      start_wait_next = 1'b1;
      empty_timer_next = 5'd0;
    end

    // Training flits, including the one that ended UP. A new session is
    // passed on in the training flits until the next UP, so that the far end
    // clears its own too.
    if (good_training && (link_state == LINK_TRAIN || leave_up)) begin
      restart_session = flit_session;
      if (flit_session)
        new_session_out_next = 1'b1;
      seen_next = 1'b1;
      far_round_next = flit_round;
      if (flit_seen && flit_echo == round_next)
        got_seen_next = 1'b1;
    end
    if (link_state == LINK_TRAIN && training_sent && training_sent_seen)
      sent_seen_next = 1'b1;

    // A seen flit that echoed an older far round proves nothing to the far
    // end, which would wait in TRAIN for good once this port is UP. This
    // happens when the far end leaves UP on a new-session flit still in flight.
    if (link_state == LINK_TRAIN && good_training && flit_round != far_round)
      sent_seen_next = 1'b0;
    if (link_state == LINK_TRAIN && sent_seen_next && got_seen_next) begin
      go_up = 1'b1;
      state_next = LINK_UP;
      new_session_out_next = 1'b0;
    end

    // new session
    if (restart_session) begin
      expected_next = 8'd0;
      check_sequence_next = 8'd0;
      nak_pending_next = 1'b0;
      nak_due_next = 1'b0;
      nak_repeats_next = 2'd0;
      nak_timer_next = 7'd0;
    end

    // any reset or incomplete FIFO handshake holds the link down
    if (stopped) begin
      state_next = LINK_DOWN;
      go_up = 1'b0;
      seen_next = 1'b0;
      sent_seen_next = 1'b0;
      got_seen_next = 1'b0;
      echo_due_next = 1'b0;
      nak_pending_next = 1'b0;
      nak_due_next = 1'b0;
      nak_repeats_next = 2'd0;
      stalled_naks_next = 2'd0;
      nak_timer_next = 7'd0;
      start_wait_next = 1'b1;
      empty_timer_next = 5'd0;
    end
  end

  assign rx_new_session = restart_session;
  assign receive_counted = link_state != LINK_DOWN && receive_valid && !receive_training;
  assign pop_count = receive_counted;
  assign pop_set = pop_set_now;
  assign pop_set_count = check_payload[CONTROL_CREDIT_LSB +: CONTROL_COUNT_WIDTH];

  // An answer taken in UP keeps the rebuilt view, which the far end took from
  // this end's flits in its UP. Any other training flit comes from a writer
  // that has taken no count since it came up.
  assign pop_view_clear = !(link_state == LINK_UP && flit_up);

  // The transmitter admits no request in the last cycles before a NAK
  // repeat, so that the repeat finds the pipeline and most of the transmit
  // queue empty and keeps its interval.
  assign nak_repeat_near = nak_pending && !nak_due && nak_timer >= 7'(NAK_REPEAT_CYCLES - NAK_REPEAT_LEAD);

  // The seed share of R (less that of the start value) and R != E for the
  // next flit are chosen from values formed in parallel with the compare.
  logic [7:0]  sequence_plus_one;
  logic [7:0]  start_number;
  logic        replay_start_good;
  logic [11:0] sequence_part_next;
  logic        sequence_off_expected_next;

  assign sequence_plus_one = check_sequence + 8'd1;
  assign start_number = check_payload[CONTROL_SEQUENCE_LSB +: CONTROL_COUNT_WIDTH];
  assign replay_start_good = link_state == LINK_UP && good_control && control_type == CONTROL_REPLAY_START;

  always_comb begin
    sequence_part_next = sequence_part;
    sequence_off_expected_next = sequence_off_expected;
    if (replay_start_good) begin
      sequence_part_next = crc_seed_share({4'h0, start_number});
      sequence_off_expected_next = start_number != expected;
    end
    if (link_state == LINK_UP && good_sequenced) begin
      sequence_part_next = crc_seed_share({4'h0, sequence_plus_one});
      sequence_off_expected_next = sequence_off_expected && sequence_plus_one != expected;
    end
    if (restart_session) begin
      sequence_part_next = '0;
      sequence_off_expected_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_state <= LINK_DOWN;
      round <= 2'd0;
      far_round <= 2'd0;
      seen <= 1'b0;
      sent_seen <= 1'b0;
      got_seen <= 1'b0;
      echo_due <= 1'b0;
      new_session_out <= 1'b1;
      flit_in_up <= 1'b0;
      expected <= 8'd0;
      check_sequence <= 8'd0;
      sequence_part <= '0;
      sequence_off_expected <= 1'b0;
      nak_pending <= 1'b0;
      nak_due <= 1'b0;
      nak_repeats <= 2'd0;
      stalled_naks <= 2'd0;
      nak_timer <= 7'd0;
      start_wait <= 1'b1;
      empty_timer <= 5'd0;
      link_restart <= 1'b0;
      link_start <= 1'b0;
    end else begin
      link_state <= state_next;
      round <= round_next;
      far_round <= far_round_next;
      seen <= seen_next;
      sent_seen <= sent_seen_next;
      got_seen <= got_seen_next;
      echo_due <= echo_due_next;
      new_session_out <= new_session_out_next;
      flit_in_up <= flit_in_up_next;
      expected <= expected_next;
      check_sequence <= check_sequence_next;
      sequence_part <= sequence_part_next;
      sequence_off_expected <= sequence_off_expected_next;
      nak_pending <= nak_pending_next;
      nak_due <= nak_due_next;
      nak_repeats <= nak_repeats_next;
      stalled_naks <= stalled_naks_next;
      nak_timer <= nak_timer_next;
      start_wait <= start_wait_next;
      empty_timer <= empty_timer_next;
      link_restart <= state_next != link_state && state_next != LINK_UP;
      link_start <= go_up;
    end
  end

  // Credit counts reach the transmitter at P+2, with flags that wait only
  // for the CRC compare, and the transmitter forms its sums ahead of the
  // flags. Acknowledgements are registered at P+3 to keep the compare out of
  // the replay logic. They then reach it one cycle later, which can only
  // under-count.
  logic full_counts;

  assign full_counts = control_type == CONTROL_NAK || control_type == CONTROL_REPLAY_START || control_type == CONTROL_REFRESH;
  assign credit_valid = link_state == LINK_UP && good_sequenced;
  assign credit_full_valid = link_state == LINK_UP && good_control && full_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_full <= 1'b0;
      nak_valid <= 1'b0;
      pop_other <= 1'b0;
      count_ack <= '0;
      full_ack <= 8'd0;
    end else begin
      count_valid <= credit_valid;
      count_full <= credit_full_valid;
      nak_valid <= link_state == LINK_UP && good_control && control_type == CONTROL_NAK;
      pop_other <= pop_other_now;
      count_ack <= check_header[HEADER_ACK_LSB +: HEADER_ACK_WIDTH];
      full_ack <= check_payload[CONTROL_ACK_LSB +: CONTROL_COUNT_WIDTH];
    end
  end

  assign training_round = round;
  assign training_echo = far_round;
  assign training_seen = seen;
  assign training_new_session = new_session_out;

`ifndef SYNTHESIS
  // A start state of reset_sync can pulse rst for up to two edges, so the
  // checks wait for rst to be 1 on three edges in a row.
  bit [2:0] reset_history = 3'b000;
  bit       reset_applied = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst === 1'b1};
    if (&reset_history)
      reset_applied <= 1'b1;
  end

  // checks, off while the reset is asserted or still unknown
  response_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) rx_new_session |-> !rx_rsp_valid);
  response_accepted: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) rx_rsp_valid |-> good_sequenced && check_sequence == expected);
  heads_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    held_marked === $past(marked) && held_present === $past(rx_not_empty));
  seed_of_sequence: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) sequence_part == crc_seed_share({4'h0, check_sequence}));
  sequence_compare: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) sequence_off_expected == (check_sequence != expected));

  // training rules of sessions, answers and pop counts
  session_passed_on: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) restart_session && !go_up |=> new_session_out);
  session_clear_in_up: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) link_state == LINK_UP |-> !new_session_out);
  stale_session_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    link_state == LINK_UP && flit_seen && flit_round == far_round && !flit_in_up |-> !restart_session);
  session_test_registered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    check_valid |-> check_session_live == (flit_session && (!flit_seen || flit_in_up)));
  answer_to_training: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    echo_due_next && !echo_due |-> link_state == LINK_UP && good_training && !flit_up);
`endif

endmodule
