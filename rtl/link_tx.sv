module link_tx
  import mfp_pkg::*;
  import link_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [1:0]                           admit_flits,
  output logic                                 read_budget_ok,
  output logic                                 write_budget_ok,
  input  logic                                 s3_valid,
  input  logic [1:0]                           s3_kind,
  input  logic                                 s3_rw,
  input  logic                                 s3_write,
  input  logic [47:0]                          s3_addr,
  input  logic [31:0]                          s3_mask,
  input  logic [255:0]                         s3_wdata,
  input  logic [3:0]                           s3_reticle,
  input  logic [11:0]                          s3_bank,
  input  logic [8:0]                           alloc_index,

  output logic                                 tx_push,
  output logic [FLIT_WIDTH-1:0]                tx_flit,
  input  logic                                 tx_advance,
  input  logic [$clog2(LANE_FIFO_DEPTH+1)-1:0] tx_level,

  input  logic [1:0]                           link_state,
  input  logic                                 link_restart,
  input  logic                                 link_start,
  input  logic                                 new_session,
  input  logic [1:0]                           training_round,
  input  logic [1:0]                           training_echo,
  input  logic                                 training_seen,
  input  logic                                 training_new_session,
  input  logic                                 echo_due,
  output logic                                 training_sent,
  output logic                                 training_sent_seen,
  input  logic                                 nak_due,
  input  logic                                 nak_pending,
  input  logic                                 nak_repeat_near,
  output logic                                 nak_sent,
  output logic                                 credit_timeout,
  input  logic [7:0]                           expected,
  input  logic                                 pop_count,
  input  logic                                 pop_set,
  input  logic [7:0]                           pop_set_count,
  input  logic                                 pop_view_clear,
  input  logic                                 pop_other,
  input  logic                                 count_valid,
  input  logic [1:0]                           count_ack,
  input  logic                                 count_full,
  input  logic [7:0]                           full_ack,
  input  logic                                 nak_valid,
  input  logic                                 credit_valid,
  input  logic                                 credit_full_valid,
  input  logic [1:0]                           receive_credit,
  input  logic [7:0]                           receive_credit_full
);

  localparam int CREDIT_WIDTH = 6;
  localparam logic [CREDIT_WIDTH-1:0] CREDITS_AT_UP = CREDIT_WIDTH'(LANE_FIFO_DEPTH - 1);
  localparam int RESERVE_WIDTH = 5;
  localparam int NAK_CREDIT_WAIT_CYCLES = 256;
  localparam logic [11:0] CONTROL_SEED_SHARE = crc_seed_share(CRC_CONTROL_START);
  localparam logic [11:0] SEQUENCED_SEED_SHARE = crc_seed_share(CRC_SEQUENCED_START);
  localparam logic [11:0] TRAINING_HEADER_SHARE = crc_header_share(TRAINING_HEADER);

  logic up;

  assign up = link_state == LINK_UP;

  // S4: flit build and payload share
  logic         s4_send;
  logic         s4_local;
  logic [255:0] s4_payload;
  logic         s5_clk;
  logic         data_clk;
  logic         s5_valid;
  logic         s5_write;
  logic [8:0]   s5_index;
  logic [95:0]  s5_fields;
  logic [11:0]  s5_share;
  logic [11:0]  s5_field_share;
  logic         s6_valid;
  logic         s6_dropped;
  logic [255:0] data_payload;
  logic [11:0]  data_share;

  assign s4_send = s3_valid && s3_rw && !s3_kind[1];
  assign s4_local = s3_valid && s3_rw && s3_kind[1];

  always_comb begin
    s4_payload = '0;
    s4_payload[REQUEST_ADDRESS_LSB +: REQUEST_ADDRESS_WIDTH] = s3_addr;
    s4_payload[REQUEST_RETICLE_LSB +: REQUEST_RETICLE_WIDTH] = s3_reticle;
    s4_payload[REQUEST_BANK_LSB +: REQUEST_BANK_WIDTH] = s3_bank;
    if (s3_write)
      s4_payload[REQUEST_MASK_LSB +: REQUEST_MASK_WIDTH] = s3_mask;
  end

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_send),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_write <= s3_write;
    s5_index <= alloc_index;
    s5_fields <= s4_payload[95:0];
    s5_share <= crc_payload_share(s4_payload);
    s5_field_share <= crc_header_share({5'd0, alloc_index, s3_write ? KIND_WRITE_HEADER : KIND_READ_REQUEST});
  end

  // a write's data is held through S6, since no request reaches S4 in the cycle after a write
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s4_send && s3_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_payload <= s3_wdata;
    data_share <= crc_payload_share(s3_wdata);
  end

  // the data flit's header fields take the index that S5 holds through S6
  logic [11:0] data_field_share;

  always_ff @(posedge clk) begin
    data_field_share <= crc_header_share({5'd0, s5_index, KIND_WRITE_DATA});
  end

  // A new session in S5 drops the write's data flit. Its reservation is
  // released in the cycle that S6 would have written it, from a register,
  // which keeps the new-session check off the budget sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s6_dropped <= 1'b0;
    end else begin
      s5_valid <= s4_send;
      s6_valid <= s5_valid && s5_write && !new_session;
      s6_dropped <= s5_valid && s5_write && new_session;
    end
  end

  // link-side state
  logic [7:0]              next_sequence;
  logic [7:0]              oldest;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [7:0]              credit_view;
  logic [7:0]              ack_view;
  logic [7:0]              pop_view;
  logic                    other_pop_pending;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic                    start_due;
  logic [7:0]              start_sequence;
  logic                    replaying;
  logic [7:0]              replay_next;
  logic                    replay_data_valid;
  logic [7:0]              replay_data_sequence;
  logic [11:0]             next_part;
  logic [11:0]             replay_part;
  logic [4:0]              training_timer;
  logic [3:0]              training_index;
  logic [4:0]              quiet_timer;
  logic                    quiet;
  logic                    tx_drained;
  logic [4:0]              idle_cycles;
  logic [9:0]              ack_timer;
  logic [9:0]              credit_timer;

  // what the pipeline writes this cycle
  logic         pipe_slot;
  logic         pipe_write;
  logic         pipe_push;
  logic [1:0]   pipe_kind;
  logic [255:0] pipe_payload;
  logic [11:0]  pipe_share;

  // A new session drops the flit of this cycle at the write alone, so that it
  // stays off the flit choice.
  assign pipe_slot = (s5_valid || s6_valid) && up;
  assign pipe_write = (s5_valid || s6_valid) && !new_session;
  assign pipe_push = pipe_write && up;
  assign pipe_kind = s6_valid ? KIND_WRITE_DATA : (s5_write ? KIND_WRITE_HEADER : KIND_READ_REQUEST);
  assign pipe_payload = s6_valid ? data_payload : {160'd0, s5_fields};
  assign pipe_share = s6_valid ? data_share ^ data_field_share : s5_share ^ s5_field_share;

  // reservations, counted from admission until the flit is written or dropped or the request turns local
  logic [RESERVE_WIDTH-1:0] admitted;
  logic [RESERVE_WIDTH-1:0] released;
  logic [RESERVE_WIDTH-1:0] reserved_next;
  logic [RESERVE_WIDTH-1:0] reserved_bound;

  assign admitted = RESERVE_WIDTH'(admit_flits[0]) + (admit_flits[1] ? RESERVE_WIDTH'(2) : '0);
  assign released = RESERVE_WIDTH'(s5_valid || s6_valid || s6_dropped) + (s4_local ? (s3_write ? RESERVE_WIDTH'(2) : RESERVE_WIDTH'(1)) : '0);
  assign reserved_next = reserved + admitted - released;

  // Flits outside the pipeline count the flits that the budgets may admit in
  // this cycle, which keeps the admission decision off their path.
  assign reserved_bound = reserved + RESERVE_WIDTH'(read_budget_ok) + RESERVE_WIDTH'(write_budget_ok);

  // Counts as the FIFO write fills them, registered with their CRC shares so
  // that the receive check stays off the FIFO words. E is one cycle old, which
  // never runs ahead of the truth. P is kept here (fill_pops): a flit is
  // counted at P+1, and a good training flit at P+2 sets P to the count it
  // carries, with the flit behind it on top. The count and the set come late,
  // so P and the shares of P are formed for each case, and they choose last.
  // The shares are linear, so those of E and of P are formed apart.
  logic [7:0]  fill_expected;
  logic [7:0]  fill_pops;
  logic [7:0]  pops_up;
  logic [7:0]  pops_set_up;
  logic [7:0]  pops_set;
  logic [47:0] pop_set_shares;
  logic [7:0]  pops;
  logic [47:0] pop_shares;
  logic [47:0] expected_shares;
  logic [11:0] fill_count_share;
  logic [11:0] fill_nak_share;
  logic [11:0] fill_start_share;
  logic [11:0] fill_refresh_share;
  logic        fill_nak_pending;

  function automatic logic [47:0] count_shares(input logic [7:0] acks, input logic [7:0] count);
    return {crc_header_share({count[1:0], acks[1:0], 12'd0}),
            crc_payload_share(control_payload(CONTROL_NAK, acks, count, acks)),
            crc_payload_share(control_payload(CONTROL_REPLAY_START, acks, count, 8'd0)),
            crc_payload_share(control_payload(CONTROL_REFRESH, acks, count, 8'd0))};
  endfunction

  function automatic logic [47:0] pops_share(input logic [7:0] count);
    return count_shares(8'd0, count) ^ count_shares(8'd0, 8'd0);
  endfunction

  assign pops_up = fill_pops + 8'd1;
  assign pops_set_up = pop_set_count + 8'd1;
  assign pops_set = pop_count ? pops_set_up : pop_set_count;
  assign pop_set_shares = pop_count ? pops_share(pops_set_up) : pops_share(pop_set_count);

  always_comb begin
    pops = pop_count ? pops_up : fill_pops;
    pop_shares = pop_count ? pops_share(pops_up) : pops_share(fill_pops);
    if (pop_set) begin
      pops = pops_set;
      pop_shares = pop_set_shares;
    end
  end

  assign expected_shares = count_shares(expected, 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_expected <= 8'd0;
      fill_pops <= 8'd0;
      fill_count_share <= '0;
      fill_nak_share <= crc_payload_share(control_payload(CONTROL_NAK, 8'd0, 8'd0, 8'd0));
      fill_start_share <= crc_payload_share(control_payload(CONTROL_REPLAY_START, 8'd0, 8'd0, 8'd0));
      fill_refresh_share <= crc_payload_share(control_payload(CONTROL_REFRESH, 8'd0, 8'd0, 8'd0));
      fill_nak_pending <= 1'b0;
    end else begin
      fill_expected <= expected;
      fill_pops <= pops;
      {fill_count_share, fill_nak_share, fill_start_share, fill_refresh_share} <= expected_shares ^ pop_shares;
      fill_nak_pending <= nak_pending;
    end
  end

  // room and credits for a flit outside the pipeline
  logic [CREDIT_WIDTH:0] credit_need;
  logic                  room;
  logic                  spare_credit;
  logic                  last_credit;
  logic                  control_credit;
  logic                  refresh_credit;
  logic                  pops_unreported;

  // the limits are formed from flops, because the level arrives late
  logic signed [7:0] room_limit;

  assign room_limit = 8'(TX_QUEUE_LIMIT - 1) - 8'(reserved_bound);
  assign room = $signed({3'd0, tx_level}) <= room_limit;
  assign credit_need = (CREDIT_WIDTH + 1)'(reserved_bound) + (CREDIT_WIDTH + 1)'(2);
  assign pops_unreported = fill_pops != pop_view;

  // The last credit goes only on a flit that reports pops, or both ends can
  // spend their last credits on flits that return none and wait for good.
  assign spare_credit = {1'b0, credits} >= credit_need;
  assign last_credit = reserved_bound == '0 && credits == CREDIT_WIDTH'(1) && pops_unreported;
  assign control_credit = spare_credit || last_credit;

  // While a NAK is pending the last credit is kept for its repeat. The far
  // end counts the headers that this port then drops unchecked, so it sends
  // no refresh, and a refresh here could leave no credit for the repeat.
  // The flag comes from link_rx across the lane strip and is registered
  // here. In its first cycle the NAK itself is due and is picked ahead of
  // any refresh that the last credit would allow.
  assign refresh_credit = spare_credit || (last_credit && !fill_nak_pending);

  // refresh rule against the far end's rebuilt view
  logic [7:0] ack_ahead;
  logic [7:0] pop_ahead;
  logic       refresh_now;
  logic       refresh_idle;

  assign ack_ahead = fill_expected - ack_view;
  assign pop_ahead = fill_pops - pop_view;

  // Flit choice for a cycle that the pipeline leaves free. The choice
  // steers the flit words, and the room only gates the write.
  logic training_want;
  logic training_pick;
  logic nak_pick;
  logic start_pick;
  logic replay_pick;
  logic refresh_pick;
  logic training_go;
  logic nak_go;
  logic start_go;
  logic refresh_go;
  logic replay_go;
  logic replay_read;
  logic control_go;
  logic sequenced_go;

  // A far end in TRAIN discards each lane down to its newest word, so a
  // training flit must reach the lanes alone: in UP it waits for an empty
  // pipeline and transmit FIFO, and no flit follows it for QUIET_CYCLES.
  assign training_want = (link_state == LINK_TRAIN || (up && echo_due)) && training_timer == 5'd0;
  assign training_pick = !pipe_slot && training_want;
  assign nak_pick = !pipe_slot && !training_want && !quiet && up && nak_due && control_credit;
  assign start_pick = !pipe_slot && !training_want && !quiet && !nak_pick && up && start_due && reserved_bound == '0 && control_credit;
  assign replay_pick = !pipe_slot && !training_want && !quiet && !nak_pick && !start_due && up && replaying && replay_data_valid && !refresh_now && credits >= CREDIT_WIDTH'(2);
  assign refresh_pick = !pipe_slot && !training_want && !quiet && !nak_pick && !start_pick && !replay_pick && up && (refresh_now || refresh_idle) && refresh_credit;
  assign training_go = training_pick && room && (!up || (tx_drained && reserved_bound == '0));
  assign nak_go = nak_pick && room;
  assign start_go = start_pick && room;
  assign replay_go = replay_pick && room;
  assign refresh_go = refresh_pick && room;
  assign control_go = nak_go || start_go || refresh_go;
  assign sequenced_go = pipe_push || replay_go;

  // replay buffer: payload, header fields without counts and payload share, by sequence number
  logic [127:0] replay_low_rdata;
  logic [127:0] replay_high_rdata;
  logic [31:0]  replay_side_rdata;
  logic         replay_enable;
  logic [7:0]   replay_address;
  logic [31:0]  replay_side_wdata;

  assign replay_read = up && replaying && !start_due && replay_next != next_sequence && (!replay_data_valid || replay_go);
  // The slot, not the write, steers the address, to keep the new-session
  // check off the macro pins. A read in the cycle of a new session is dropped.
  assign replay_enable = (s5_valid || s6_valid) || replay_read;
  assign replay_address = (s5_valid || s6_valid) ? next_sequence : replay_next;
  assign replay_side_wdata = {8'd0, pipe_share, 1'b0, s5_index, pipe_kind};

  sram_256x128 u_replay_low (
    .clk   (clk),
    .ce    (replay_enable),
    .we    (pipe_write),
    .addr  (replay_address),
    .wdata (pipe_payload[127:0]),
    .rdata (replay_low_rdata)
  );

  sram_256x128 u_replay_high (
    .clk   (clk),
    .ce    (replay_enable),
    .we    (pipe_write),
    .addr  (replay_address),
    .wdata (pipe_payload[255:128]),
    .rdata (replay_high_rdata)
  );

  sram_256x32 u_replay_side (
    .clk   (clk),
    .ce    (replay_enable),
    .we    (pipe_write),
    .addr  (replay_address),
    .wdata (replay_side_wdata),
    .rdata (replay_side_rdata)
  );

  // flit to the transmit FIFO
  logic [3:0]   control_type;
  logic [7:0]   control_sequence;
  logic [11:0]  control_share;
  logic [255:0] training_words;
  logic [255:0] send_payload;
  logic [15:0]  flit_header;
  logic [11:0]  flit_crc;
  logic [11:0]  sequenced_fields;
  logic [11:0]  sequenced_share;
  logic [11:0]  sequenced_seed;
  logic         sequenced_slot;

  always_comb begin
    control_type = CONTROL_REFRESH;
    control_sequence = 8'd0;
    control_share = fill_refresh_share;
    if (nak_pick) begin
      control_type = CONTROL_NAK;
      control_sequence = fill_expected;
      control_share = fill_nak_share;
    end else if (start_pick) begin
      control_type = CONTROL_REPLAY_START;
      control_sequence = start_sequence;
      control_share = fill_start_share ^ crc_payload_share(control_payload(4'd0, 8'd0, 8'd0, start_sequence));
    end
  end

  assign training_words = training_payload(training_index, training_round, training_echo, training_seen, training_new_session, up, up ? spent_since_up : 8'd0);
  assign sequenced_slot = pipe_slot || replay_pick;
  assign sequenced_fields = !pipe_slot ? replay_side_rdata[11:0] : {1'b0, s5_index, pipe_kind};
  assign sequenced_share = !pipe_slot ? replay_side_rdata[23:12] : pipe_share;
  assign sequenced_seed = SEQUENCED_SEED_SHARE ^ (!pipe_slot ? replay_part : next_part);

  always_comb begin
    send_payload = control_payload(control_type, fill_expected, fill_pops, control_sequence);
    flit_header = {fill_pops[1:0], fill_expected[1:0], 12'd0};
    flit_crc = control_share ^ fill_count_share ^ CONTROL_SEED_SHARE;
    if (sequenced_slot) begin
      send_payload = !pipe_slot ? {replay_high_rdata, replay_low_rdata} : pipe_payload;
      flit_header = {fill_pops[1:0], fill_expected[1:0], sequenced_fields};
      flit_crc = sequenced_share ^ fill_count_share ^ sequenced_seed;
    end else if (training_pick) begin
      send_payload = training_words;
      flit_header = TRAINING_HEADER;
      flit_crc = crc_payload_share(training_words) ^ TRAINING_HEADER_SHARE ^ CONTROL_SEED_SHARE;
    end
  end

  assign tx_push = sequenced_go || control_go || training_go;
  assign tx_flit = flit_words(send_payload, flit_crc, flit_header);
  assign training_sent = training_go;
  assign training_sent_seen = training_seen;
  assign nak_sent = nak_go;

  // Acknowledgements and NAKs are registered again here, because the wires
  // from the receiver are long. They are then one more cycle old, which can
  // only under-count.
  logic       counts_apply;
  logic       far_ack_valid;
  logic       far_full_valid;
  logic       far_nak;
  logic [1:0] far_ack;
  logic [7:0] far_full_ack;

  assign counts_apply = up && !link_restart && !link_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_ack_valid <= 1'b0;
      far_full_valid <= 1'b0;
      far_nak <= 1'b0;
      far_ack <= '0;
      far_full_ack <= 8'd0;
    end else begin
      far_ack_valid <= counts_apply && count_valid;
      far_full_valid <= counts_apply && count_full;
      far_nak <= counts_apply && nak_valid;
      far_ack <= count_ack;
      far_full_ack <= full_ack;
    end
  end

  // acknowledgements
  logic [7:0] unacknowledged;
  logic [1:0] ack_step;
  logic [7:0] ack_advance;
  logic [7:0] full_ack_offset;
  logic       full_ack_fits;
  logic       ack_moves;
  logic       full_ack_moves;
  logic [7:0] oldest_next;
  logic [7:0] next_sequence_next;

  assign unacknowledged = next_sequence - oldest;
  assign ack_step = far_ack - oldest[1:0];
  assign ack_advance = ({6'd0, ack_step} > unacknowledged) ? unacknowledged : {6'd0, ack_step};
  assign full_ack_offset = far_full_ack - oldest;
  assign full_ack_fits = full_ack_offset <= unacknowledged;
  assign ack_moves = counts_apply && far_ack_valid && ack_step != 2'd0 && unacknowledged != 8'd0;
  assign full_ack_moves = counts_apply && far_full_valid && full_ack_fits && full_ack_offset != 8'd0;

  always_comb begin
    oldest_next = oldest;
    if (counts_apply && far_ack_valid)
      oldest_next = oldest + ack_advance;
    if (counts_apply && far_full_valid && full_ack_fits)
      oldest_next = far_full_ack;
    next_sequence_next = next_sequence + 8'(pipe_write);
    if (new_session) begin
      oldest_next = 8'd0;
      next_sequence_next = 8'd0;
    end
  end

  // The view of the far end's pop count and the credits take each count in
  // the cycle of its check at P+2. The counts are copied here at P+1, so that
  // the sums start from registers beside them. The flags come late, so every
  // sum is formed ahead of them and they choose last. The counts need no link
  // state here, because outside UP, at a link start and at a restart the
  // credits and view are overridden and the budgets are low.
  logic [1:0]              credit_count;
  logic [7:0]              full_value;
  logic [7:0]              full_gain;
  logic [1:0]              credit_step;
  logic [7:0]              view_stepped;
  logic                    view_cleared;
  logic                    send_credit;
  logic [CREDIT_WIDTH-1:0] credits_kept;
  logic [CREDIT_WIDTH-1:0] credits_stepped;
  logic [CREDIT_WIDTH-1:0] credits_filled;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic [7:0]              credit_view_next;
  logic [7:0]              spent_since_up;

  assign credit_step = credit_count - credit_view[1:0];
  assign full_gain = full_value - credit_view;
  assign view_stepped = credit_view + {6'd0, credit_step};
  assign view_cleared = link_start || link_restart || !up;
  assign send_credit = sequenced_go || control_go;

  always_ff @(posedge clk) begin
    credit_count <= receive_credit;
    full_value <= receive_credit_full;
  end

  function automatic logic [CREDIT_WIDTH-1:0] credits_after(input logic [CREDIT_WIDTH-1:0] held, input logic [7:0] gain, input logic send);
    logic [CREDIT_WIDTH+8:0] sum;
    sum = (CREDIT_WIDTH + 9)'(held) + (CREDIT_WIDTH + 9)'(gain) - (CREDIT_WIDTH + 9)'(send);
    return (sum > (CREDIT_WIDTH + 9)'(CREDITS_AT_UP)) ? CREDITS_AT_UP : sum[CREDIT_WIDTH-1:0];
  endfunction

  assign credits_kept = credits_after(credits, 8'd0, send_credit);
  assign credits_stepped = credits_after(credits, {6'd0, credit_step}, send_credit);
  assign credits_filled = credits_after(credits, full_gain, send_credit);

  always_comb begin
    credit_view_next = credit_view;
    credits_next = credits_kept;
    if (credit_valid) begin
      credit_view_next = view_stepped;
      credits_next = credits_stepped;
    end
    if (credit_full_valid) begin
      credit_view_next = full_value;
      credits_next = credits_filled;
    end
    if (view_cleared)
      credit_view_next = 8'd0;
    if (link_start)
      credits_next = CREDITS_AT_UP;
    if (link_restart || !(up || link_start))
      credits_next = '0;
  end

  // Credits spent since link-up. A training flit carries the count, and a far
  // end that still trains sets its P to it, which returns the credits of the
  // flits that it discarded.
  always_ff @(posedge clk) begin
    if (rst)
      spent_since_up <= 8'd0;
    else if (link_start || link_restart || !up)
      spent_since_up <= 8'd0;
    else
      spent_since_up <= spent_since_up + 8'(send_credit);
  end

  // the far end's rebuilt view of E and P
  logic [7:0] ack_view_next;
  logic [7:0] pop_view_next;
  logic [1:0] ack_view_step;
  logic [1:0] pop_view_step;

  assign ack_view_step = fill_expected[1:0] - ack_view[1:0];
  assign pop_view_step = fill_pops[1:0] - pop_view[1:0];

  always_comb begin
    ack_view_next = ack_view;
    pop_view_next = pop_view;
    if (sequenced_go) begin
      ack_view_next = ack_view + {6'd0, ack_view_step};
      pop_view_next = pop_view + {6'd0, pop_view_step};
    end
    if (control_go) begin
      ack_view_next = fill_expected;
      pop_view_next = fill_pops;
    end
    if (pop_set && pop_view_clear)
      pop_view_next = 8'd0;
    if (link_restart) begin
      ack_view_next = 8'd0;
      pop_view_next = 8'd0;
    end
  end

  // The refresh rule is registered from the next cycle's counts and views,
  // formed for each way the views can move and chosen by this cycle's sends,
  // so that it stays off the flit choice.
  function automatic logic [1:0] ahead_of(input logic [7:0] count, input logic [7:0] view);
    logic [7:0] ahead;
    ahead = count - view;
    return {ahead >= 8'(REFRESH_AHEAD), ahead != 8'd0};
  endfunction

  // the same for P, with the pop counted in this cycle applied last
  function automatic logic [1:0] ahead_counted(input logic [7:0] count, input logic [7:0] view, input logic counted);
    logic [7:0] ahead;
    ahead = count - view;
    if (counted)
      return {ahead >= 8'(REFRESH_AHEAD - 1) && ahead != 8'hFF, ahead != 8'hFF};
    return {ahead >= 8'(REFRESH_AHEAD), ahead != 8'd0};
  endfunction

  logic [1:0] ack_ahead_kept;
  logic [1:0] ack_ahead_sent;
  logic [1:0] ack_ahead_full;
  logic [1:0] ack_ahead_cleared;
  logic [1:0] pop_ahead_kept;
  logic [1:0] pop_ahead_sent;
  logic [1:0] pop_ahead_full;
  logic [1:0] pop_ahead_cleared;
  logic [1:0] pop_ahead_set;
  logic [1:0] pop_ahead_set_cleared;
  logic [1:0] pop_ahead_set_kept;
  logic [1:0] pop_ahead_set_sent;
  logic [1:0] pop_ahead_set_full;
  logic [1:0] pop_ahead_set_moved;
  logic       pops_set_nonzero;
  logic [1:0] ack_ahead_next;
  logic [1:0] pop_ahead_next;
  logic       pop_view_kept_current;
  logic       pop_view_sent_current;
  logic       pop_view_current;
  logic       other_pop_pending_next;
  logic       idle_next;

  assign ack_ahead_kept = ahead_of(expected, ack_view);
  assign ack_ahead_sent = ahead_of(expected, ack_view + {6'd0, ack_view_step});
  assign ack_ahead_full = ahead_of(expected, fill_expected);
  assign ack_ahead_cleared = ahead_of(expected, 8'd0);
  assign pop_ahead_kept = ahead_counted(fill_pops, pop_view, pop_count);
  assign pop_ahead_sent = ahead_counted(fill_pops, pop_view + {6'd0, pop_view_step}, pop_count);
  assign pop_ahead_full = {1'b0, pop_count};
  assign pop_ahead_cleared = ahead_counted(fill_pops, 8'd0, pop_count);
  assign pop_ahead_set_cleared = ahead_counted(pop_set_count, 8'd0, pop_count);
  assign pop_ahead_set_kept = ahead_counted(pop_set_count, pop_view, pop_count);
  assign pop_ahead_set_sent = ahead_counted(pop_set_count, pop_view + {6'd0, pop_view_step}, pop_count);
  assign pop_ahead_set_full = ahead_counted(pop_set_count, fill_pops, pop_count);
  assign pop_ahead_set_moved = control_go ? pop_ahead_set_full : (sequenced_go ? pop_ahead_set_sent : pop_ahead_set_kept);
  assign pop_ahead_set = (pop_view_clear || link_restart) ? pop_ahead_set_cleared : pop_ahead_set_moved;
  assign pops_set_nonzero = pop_set && pop_set_count != 8'd0;
  assign pop_view_kept_current = pop_view == fill_pops;
  assign pop_view_sent_current = pop_view + {6'd0, pop_view_step} == fill_pops;

  always_comb begin
    ack_ahead_next = ack_ahead_kept;
    pop_ahead_next = pop_ahead_kept;
    if (sequenced_go) begin
      ack_ahead_next = ack_ahead_sent;
      pop_ahead_next = pop_ahead_sent;
    end
    if (control_go) begin
      ack_ahead_next = ack_ahead_full;
      pop_ahead_next = pop_ahead_full;
    end
    if (link_restart) begin
      ack_ahead_next = ack_ahead_cleared;
      pop_ahead_next = pop_ahead_cleared;
    end
    if (pop_set)
      pop_ahead_next = pop_ahead_set;
    pop_view_current = pop_view_kept_current;
    if (sequenced_go)
      pop_view_current = pop_view_sent_current;
    if (control_go)
      pop_view_current = 1'b1;
    if ((pop_set && pop_view_clear) || link_restart)
      pop_view_current = fill_pops == 8'd0;
    // pop_other comes after its pop has reached fill_pops, so a view that is
    // current already holds that pop. A count set from a training flit
    // stands for flits of the far end, which its view lacks.
    if (pops_set_nonzero)
      other_pop_pending_next = 1'b1;
    else if (pop_view_current || link_restart)
      other_pop_pending_next = 1'b0;
    else
      other_pop_pending_next = other_pop_pending || pop_other;
    idle_next = !tx_push && idle_cycles >= 5'(REFRESH_IDLE_CYCLES - 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_now <= 1'b0;
      refresh_idle <= 1'b0;
    end else begin
      refresh_now <= ack_ahead_next[1] || pop_ahead_next[1];
      refresh_idle <= idle_next && (ack_ahead_next[0] || (pop_ahead_next[0] && other_pop_pending_next));
    end
  end

  // replay control
  logic       start_due_next;
  logic [7:0] start_sequence_next;
  logic       replaying_next;
  logic       ack_timeout;

  assign ack_timeout = ack_timer == 10'(ACK_TIMEOUT_CYCLES - 1);

  always_comb begin
    start_due_next = start_due;
    start_sequence_next = start_sequence;
    replaying_next = replaying;
    if (start_go) begin
      start_due_next = 1'b0;
      replaying_next = start_sequence != next_sequence;
    end
    if (replay_go && replay_data_sequence + 8'd1 == next_sequence)
      replaying_next = 1'b0;
    // An answer in UP goes to a far end that still trains and has discarded
    // every flit since this end came up, so the replay follows it as after
    // training.
    if ((counts_apply && far_nak) || ack_timeout || link_start || (training_go && up)) begin
      start_due_next = 1'b1;
      start_sequence_next = oldest_next;
      replaying_next = 1'b0;
    end
    if (new_session || link_restart) begin
      start_due_next = 1'b0;
      replaying_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_sequence <= 8'd0;
      oldest <= 8'd0;
      credits <= '0;
      credit_view <= 8'd0;
      ack_view <= 8'd0;
      pop_view <= 8'd0;
      other_pop_pending <= 1'b0;
      reserved <= '0;
      start_due <= 1'b0;
      start_sequence <= 8'd0;
      replaying <= 1'b0;
      replay_next <= 8'd0;
      replay_data_valid <= 1'b0;
      replay_data_sequence <= 8'd0;
      next_part <= '0;
      replay_part <= '0;
    end else begin
      next_sequence <= next_sequence_next;
      oldest <= oldest_next;
      credits <= credits_next;
      credit_view <= credit_view_next;
      ack_view <= ack_view_next;
      pop_view <= pop_view_next;
      other_pop_pending <= other_pop_pending_next;
      reserved <= reserved_next;
      start_due <= start_due_next;
      start_sequence <= start_sequence_next;
      replaying <= replaying_next;
      if (start_go)
        replay_next <= start_sequence;
      else if (replay_read)
        replay_next <= replay_next + 8'd1;
      next_part <= crc_seed_share({4'h0, next_sequence_next});
      if (replay_read) begin
        replay_data_sequence <= replay_next;
        replay_part <= crc_seed_share({4'h0, replay_next});
      end
      if (!replaying_next || start_due_next)
        replay_data_valid <= 1'b0;
      else if (replay_read)
        replay_data_valid <= 1'b1;
      else if (replay_go)
        replay_data_valid <= 1'b0;
    end
  end

  // timers
  logic oldest_moved;

  assign oldest_moved = new_session ? oldest != 8'd0 : ack_moves || full_ack_moves;

  always_ff @(posedge clk) begin
    if (rst) begin
      training_timer <= 5'd0;
      training_index <= 4'd0;
      quiet_timer <= 5'd0;
      quiet <= 1'b0;
      tx_drained <= 1'b0;
      idle_cycles <= 5'd0;
      ack_timer <= 10'd0;
      credit_timer <= 10'd0;
      credit_timeout <= 1'b0;
    end else begin
      if (training_go) begin
        training_timer <= 5'(TRAINING_INTERVAL - 1);
        training_index <= training_index + 4'd1;
      end else if (training_timer != 5'd0) begin
        training_timer <= training_timer - 5'd1;
      end
      if (training_go) begin
        quiet_timer <= 5'(QUIET_CYCLES - 1);
        quiet <= 1'b1;
      end else if (quiet_timer != 5'd0) begin
        quiet_timer <= quiet_timer - 5'd1;
        quiet <= quiet_timer != 5'd1;
      end
      tx_drained <= tx_level == '0 && !tx_push;
      if (tx_push)
        idle_cycles <= 5'd0;
      else if (idle_cycles < 5'(REFRESH_IDLE_CYCLES))
        idle_cycles <= idle_cycles + 5'd1;
      if (!up || oldest_moved || oldest == next_sequence || start_due || replaying || ack_timeout)
        ack_timer <= 10'd0;
      else
        ack_timer <= ack_timer + 10'd1;
      credit_timeout <= 1'b0;
      if (!up || credits >= CREDIT_WIDTH'(2) || link_restart) begin
        credit_timer <= 10'd0;
      end else if (credit_timer == 10'(CREDIT_TIMEOUT_CYCLES - 1)) begin
        credit_timer <= 10'd0;
        credit_timeout <= 1'b1;
      end else begin
        credit_timer <= credit_timer + 10'd1;
      end

      // A NAK repeat that falls due without a credit waits for the far end's
      // control flits alone, so the port retrains after the shorter wait.
      if (up && credits < CREDIT_WIDTH'(2) && !link_restart && fill_nak_pending
          && credit_timer >= 10'(NAK_CREDIT_WAIT_CYCLES))
        credit_timeout <= 1'b1;
    end
  end

  // Budgets for one more flit (a read) and two (a write) at the next edge,
  // held low while a control flit or replay waits. Each test is a margin for
  // one flit formed from registers, against the admissions and sends of this
  // cycle, which come late, and a write needs one more. A link start or new
  // session holds the budgets low, so their overrides are left out.
  function automatic logic covers(input logic signed [10:0] margin, input logic [2:0] need);
    logic [7:0] enough;
    for (int k = 0; k < 8; k++)
      enough[k] = margin >= $signed(11'(k));
    return enough[need];
  endfunction

  function automatic logic level_within(input logic [$clog2(LANE_FIFO_DEPTH+1)-1:0] level, input logic signed [10:0] limit, input logic [2:0] need);
    logic [7:0] enough;
    for (int k = 0; k < 8; k++)
      enough[k] = $signed(11'(level)) <= limit - $signed(11'(k));
    return enough[need];
  endfunction

  logic [7:0]         window_counted;
  logic signed [10:0] margin_kept;
  logic signed [10:0] margin_stepped;
  logic signed [10:0] margin_filled;
  logic signed [10:0] depth_margin;
  logic signed [10:0] level_limit;
  logic signed [10:0] window_margin;
  logic [2:0]         spent;
  logic [2:0]         queued;
  logic               level_fits_read;
  logic               level_fits_write;
  logic               window_fits_read;
  logic               window_fits_write;
  logic               credits_fit_read;
  logic               credits_fit_write;
  logic               budget_open;
  logic               control_waits;

  // The window counts from the oldest number before this cycle's
  // acknowledgements, which can only under-count the room in it.
  assign window_counted = unacknowledged + 8'(s5_valid || s6_valid);
  assign margin_kept = 11'(credits) + 11'(released) - 11'(reserved) - 11'sd2;
  assign margin_stepped = margin_kept + 11'(credit_step);
  assign margin_filled = margin_kept + 11'(full_gain);
  assign depth_margin = 11'(CREDITS_AT_UP) + 11'(released) - 11'(reserved) - 11'sd2;
  assign level_limit = 11'(TX_QUEUE_LIMIT) - 11'sd1 - 11'(reserved) + 11'(released);
  assign window_margin = 11'sd254 - 11'(window_counted) - 11'(reserved) + 11'(released);
  assign spent = 3'(admitted) + 3'(sequenced_go || control_go);
  assign queued = 3'(admitted) + 3'(tx_advance);

  assign credits_fit_read = (credit_full_valid ? covers(margin_filled, spent) : (credit_valid ? covers(margin_stepped, spent) : covers(margin_kept, spent)))
                         && covers(depth_margin, 3'(admitted));
  assign credits_fit_write = (credit_full_valid ? covers(margin_filled, spent + 3'd1)
                                                : (credit_valid ? covers(margin_stepped, spent + 3'd1) : covers(margin_kept, spent + 3'd1)))
                          && covers(depth_margin, 3'(admitted) + 3'd1);
  assign level_fits_read = level_within(tx_level, level_limit, queued);
  assign level_fits_write = level_within(tx_level, level_limit, queued + 3'd1);
  assign window_fits_read = covers(window_margin, 3'(admitted));
  assign window_fits_write = covers(window_margin, 3'(admitted) + 3'd1);
  assign control_waits = start_due_next || replaying_next || nak_due || nak_repeat_near || echo_due || quiet
                      || refresh_now || refresh_idle;
  assign budget_open = up && !link_restart && !new_session && !control_waits;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_budget_ok <= 1'b0;
      write_budget_ok <= 1'b0;
    end else begin
      read_budget_ok <= budget_open && level_fits_read && window_fits_read && credits_fit_read;
      write_budget_ok <= budget_open && level_fits_write && window_fits_write && credits_fit_write;
    end
  end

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

  // the margins agree with the plain sums whenever the budgets can be granted
  budget_credits: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    (up && !link_start && !link_restart && !new_session) |->
      credits_fit_read == ({1'b0, credits_next} >= (CREDIT_WIDTH + 1)'(reserved_next) + (CREDIT_WIDTH + 1)'(2))
      && credits_fit_write == ({1'b0, credits_next} >= (CREDIT_WIDTH + 1)'(reserved_next) + (CREDIT_WIDTH + 1)'(3)));
  budget_level: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    level_fits_read == (({1'b0, tx_level} + 7'(tx_advance) + 7'(reserved_next) + 7'd1) <= 7'(TX_QUEUE_LIMIT))
    && level_fits_write == (({1'b0, tx_level} + 7'(tx_advance) + 7'(reserved_next) + 7'd2) <= 7'(TX_QUEUE_LIMIT)));
  budget_window: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    !new_session |-> (!window_fits_read || (9'(8'(next_sequence_next - oldest_next)) + 9'(reserved_next) + 9'd1) <= 9'd255)
      && (!window_fits_write || (9'(8'(next_sequence_next - oldest_next)) + 9'(reserved_next) + 9'd2) <= 9'd255));
  budget_nested: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) write_budget_ok |-> read_budget_ok);

  // checks, off while the reset is asserted or still unknown
  refresh_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    refresh_now == (ack_ahead >= 8'(REFRESH_AHEAD) || pop_ahead >= 8'(REFRESH_AHEAD))
    && refresh_idle == (idle_cycles >= 5'(REFRESH_IDLE_CYCLES) && (ack_ahead != 8'd0 || (pop_ahead != 8'd0 && other_pop_pending))));
  fill_shares_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    {fill_count_share, fill_nak_share, fill_start_share, fill_refresh_share} == count_shares(fill_expected, fill_pops));
  seeds_of_sequences: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    next_part == crc_seed_share({4'h0, next_sequence}) && replay_part == crc_seed_share({4'h0, replay_data_sequence}));
  training_up_bit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    training_go |-> training_words[CONTROL_UP_BIT] == up && !(up && training_new_session) && flit_header == TRAINING_HEADER);
  training_spent_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    training_go |-> !send_credit && training_words[CONTROL_CREDIT_LSB +: CONTROL_COUNT_WIDTH] == (up ? spent_since_up : 8'd0));
  training_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    quiet |-> !tx_push || training_go);
  training_alone_drained: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    training_go && up |-> tx_level == '0 && !(s5_valid || s6_valid));
  pipe_stages_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) !(s5_valid && s6_valid));
  pipe_has_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) pipe_push |-> credits >= CREDIT_WIDTH'(2));
  pipe_has_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) tx_push |-> tx_level < ($clog2(LANE_FIFO_DEPTH+1))'(LANE_FIFO_DEPTH));
  reservations_cover: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) reserved + admitted >= released);
  far_counts_copied: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    far_ack === $past(count_ack) && far_full_ack === $past(full_ack) && far_nak === $past(counts_apply && nak_valid));
  oldest_moved_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) oldest_moved == (oldest_next != oldest));
  pop_view_compare: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    pop_view_current == (pop_view_next == fill_pops));

  // the gain chosen last agrees with the plain sum
  logic [7:0]              credit_gain;
  logic [CREDIT_WIDTH+8:0] credit_sum;

  assign credit_gain = credit_full_valid ? full_gain : (credit_valid ? {6'd0, credit_step} : 8'd0);
  assign credit_sum = (CREDIT_WIDTH + 9)'(credits) + (CREDIT_WIDTH + 9)'(credit_gain) - (CREDIT_WIDTH + 9)'(send_credit);

  credits_within_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) credit_sum <= (CREDIT_WIDTH + 9)'(CREDITS_AT_UP) || !counts_apply);

  // flits of the link requests in S2 to S6, from the admissions one and two
  // edges back and the stage registers
  bit [RESERVE_WIDTH-1:0] admitted_s2 = '0;
  bit [RESERVE_WIDTH-1:0] admitted_s3 = '0;
  logic [RESERVE_WIDTH-1:0] staged;

  always @(posedge clk) begin
    admitted_s2 <= rst === 1'b0 ? admitted : '0;
    admitted_s3 <= rst === 1'b0 ? admitted_s2 : '0;
  end

  assign staged = admitted_s2 + admitted_s3
                + ((s3_valid && s3_rw) ? (s3_write ? RESERVE_WIDTH'(2) : RESERVE_WIDTH'(1)) : '0)
                + (s5_valid ? (s5_write ? RESERVE_WIDTH'(2) : RESERVE_WIDTH'(1)) : '0)
                + RESERVE_WIDTH'(s6_valid || s6_dropped);

  reservations_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) reserved == staged);
  credits_chosen: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied)
    (up && !link_start && !link_restart) |-> credits_next == CREDIT_WIDTH'(credit_sum));
  counts_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) !(credit_valid && credit_full_valid));
`endif

endmodule
