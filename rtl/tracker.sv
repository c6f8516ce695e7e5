module tracker
  import mfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s3_valid,
  input  logic [1:0]  s3_kind,
  input  logic [1:0]  s3_status,
  input  logic [9:0]  s3_tag,
  output logic [8:0]  alloc_index,
  output logic [9:0]  free_entries,
  output logic        tracker_empty,
  input  logic        rx_rsp_valid,
  input  logic        rx_rsp_write,
  input  logic [8:0]  rx_next_index,
  input  logic [8:0]  rx_rsp_index,
  input  logic        rx_rsp_error,
  input  logic        rx_new_session,
  output logic        rsp_accept,
  input  logic [8:0]  write_location,
  input  logic        retire_blocked,
  input  logic        retire_room,
  output logic        retire_issue,
  output logic        retire_valid,
  output logic        retire_has_row,
  output logic [8:0]  retire_location,
  output logic [1:0]  retire_status,
  output logic [9:0]  retire_tag,
  output logic [1:0]  retire_kind
);

  localparam int INDEX_BITS = $clog2(TRACKER_ENTRIES);
  localparam int BANK_ENTRIES = TRACKER_ENTRIES / 2;
  localparam int LOOKUP_GROUPS = 16;
  localparam int GROUP_ENTRIES = BANK_ENTRIES / LOOKUP_GROUPS;
  localparam int AWAIT_GROUP_ENTRIES = TRACKER_ENTRIES / LOOKUP_GROUPS;
  localparam int AWAIT_LOW_BITS = $clog2(AWAIT_GROUP_ENTRIES);

  typedef struct packed {
    logic       awaiting;
    logic       complete;
    logic [1:0] status;
    logic       has_row;
    logic [8:0] location;
  } entry_state_t;

  typedef struct packed {
    logic       alloc_hit;
    logic       accept_hit;
    logic       abort_hit;
    logic       alloc_local;
    logic [1:0] alloc_status;
    logic [1:0] response_status;
    logic       response_has_row;
    logic [8:0] location;
  } entry_change_t;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] head_after;
  logic [INDEX_BITS-1:0] head_following;
  logic [INDEX_BITS-1:0] candidate [2];
  logic [BANK_ENTRIES-1:0] lookup_select [2];
  entry_state_t          lookup_part_next [2][LOOKUP_GROUPS];
  entry_state_t          lookup_part [2][LOOKUP_GROUPS];
  entry_change_t         candidate_change [2];
  entry_state_t          half_read [2];
  entry_state_t          after_read;
  entry_state_t          after_state;
  logic [LOOKUP_GROUPS-1:0] await_part_next;
  logic [LOOKUP_GROUPS-1:0] await_part;
  logic                  awaiting_now;
  logic [INDEX_BITS-1:0] tail_count;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] tail_decode;
  logic [INDEX_BITS-1:0] tail_compare;
  logic [INDEX_BITS:0]   ring_count;
  logic [INDEX_BITS:0]   ring_count_plus;
  logic [INDEX_BITS:0]   ring_count_next;
  logic                  ring_busy;
  logic [9:0]            free_entries_next;
  logic [TRACKER_ENTRIES-1:0] awaiting;
  entry_state_t          entry_state [TRACKER_ENTRIES];
  entry_state_t          head_state;
  entry_state_t          head_state_next;
  entry_state_t          after_state_next;
  logic                  alloc_local;
  logic                  response_write;
  logic                  response_error;
  logic [INDEX_BITS-1:0] response_index;
  logic [INDEX_BITS-1:0] response_compare;
  logic                  new_session;
  logic                  fresh_valid;
  logic [INDEX_BITS-1:0] fresh_index;
  logic [INDEX_BITS-1:0] fresh_compare;
  logic                  accept_next;
  logic [1:0]            response_status;
  logic                  response_has_row;
  logic                  head_written;
  logic                  head_done;
  logic                  read_free;
  logic                  read_go;
  logic [INDEX_BITS-1:0] retire_index;
  logic [1:0]            meta_select;
  logic [63:0]           meta_wdata;
  logic [63:0]           meta_wmask;
  logic [63:0]           meta_rdata [2];
  logic [11:0]           meta_entry;

  assign alloc_index = tail;
  assign alloc_local = s3_kind == KIND_LOCAL_DATA || s3_kind == KIND_LOCAL;

  // response register, loaded at P+2 and used from P+3
  always_ff @(posedge clk) begin
    if (rst) begin
      new_session <= 1'b0;
      rsp_accept <= 1'b0;
      fresh_valid <= 1'b0;
    end else begin
      new_session <= rx_new_session;
      rsp_accept <= accept_next;
      fresh_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_write <= rx_rsp_write;
    response_error <= rx_rsp_error;
    response_index <= rx_rsp_index;
    response_compare <= rx_rsp_index;
    fresh_index <= tail;
    fresh_compare <= tail;
  end

  // The awaiting bit is looked up in two steps. A cycle ahead, the index in
  // the receive register selects one entry in each of 16 groups, corrected
  // for the changes at the next edge. With the response in the check
  // register, its upper bits pick the group.
  for (genvar g = 0; g < LOOKUP_GROUPS; g++) begin : g_await
    logic [INDEX_BITS-1:0] index;
    entry_change_t         change;

    assign index = {4'(g), rx_next_index[AWAIT_LOW_BITS-1:0]};
    assign change = entry_change(index);
    assign await_part_next[g] = change.alloc_hit ? !change.alloc_local
                              : awaiting[index] && !change.accept_hit && !change.abort_hit;
  end

  always_ff @(posedge clk) begin
    await_part <= await_part_next;
  end

  assign awaiting_now = await_part[rx_rsp_index[INDEX_BITS-1:AWAIT_LOW_BITS]];

  // The awaiting bit is corrected for this edge's acceptance and new-session
  // completion. An entry allocated at the edge before the registered response
  // or new session (the fresh entry) is never the one it meant.
  assign accept_next = rx_rsp_valid && awaiting_now
                       && !(rsp_accept && response_index == rx_rsp_index)
                       && !(new_session && !(fresh_valid && fresh_index == rx_rsp_index));

  // new session takes priority, and a training flit never carries a response
  assign response_status = (new_session || response_error) ? STATUS_FAR_ERROR : STATUS_OK;
  assign response_has_row = !new_session && !response_write && !response_error;

  // change to one entry at this edge
  function automatic entry_change_t entry_change(input logic [INDEX_BITS-1:0] index);
    entry_change_t change;
    change.alloc_hit = s3_valid && tail_compare == index;
    change.accept_hit = rsp_accept && response_compare == index;
    change.abort_hit = new_session && !(fresh_valid && fresh_compare == index);
    change.alloc_local = alloc_local;
    change.alloc_status = s3_status;
    change.response_status = response_status;
    change.response_has_row = response_has_row;
    change.location = write_location;
    return change;
  endfunction

  function automatic entry_state_t apply_change(input entry_state_t state, input entry_change_t change);
    entry_state_t updated;
    updated = state;
    if (change.alloc_hit) begin
      updated.awaiting = !change.alloc_local;
      updated.complete = change.alloc_local;
      updated.status = change.alloc_status;
      updated.has_row = 1'b0;
      updated.location = change.location;
    end else if (change.accept_hit || (change.abort_hit && state.awaiting)) begin
      updated.awaiting = 1'b0;
      updated.complete = 1'b1;
      updated.status = change.response_status;
      updated.has_row = change.response_has_row;
      updated.location = change.location;
    end
    return updated;
  endfunction

  // state of one entry after this edge
  function automatic entry_state_t entry_update(input entry_state_t state, input logic [INDEX_BITS-1:0] index);
    return apply_change(state, entry_change(index));
  endfunction

  // per-entry state
  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    logic       alloc_here;
    logic       accept_here;
    logic       abort_here;
    logic       fresh_here;
    logic       entry_clk;
    logic       entry_awaiting;
    logic       entry_complete;
    logic       entry_has_row;
    logic [1:0] entry_status;
    logic [8:0] entry_location;

    assign alloc_here = s3_valid && tail_decode == e;
    assign accept_here = rsp_accept && response_index == e;
    assign fresh_here = fresh_valid && fresh_index == e;
    assign abort_here = new_session && entry_awaiting && !fresh_here;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || alloc_here || accept_here || abort_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_awaiting <= !rst && alloc_here && !alloc_local;
      entry_complete <= alloc_here ? alloc_local : 1'b1;
      entry_status <= alloc_here ? s3_status : response_status;
      entry_has_row <= !alloc_here && response_has_row;
      entry_location <= write_location;
    end

    assign awaiting[e] = entry_awaiting;
    assign entry_state[e] = '{entry_awaiting, entry_complete, entry_status, entry_has_row, entry_location};
  end

  // The head entry's state is kept in its own register, so that the head
  // check needs no 512-way select. The entry after the head is read from the
  // array a cycle ahead, in two steps. The two candidates (the entry after
  // the head and the one after it) differ in their lowest bit, so each half
  // of the array has one, selected by a one-hot register that turns with the
  // head. Each half is read into 16 group registers, together with the
  // change that the next edge makes to its candidate. The head's lowest bit
  // then picks the half, and the change is applied.
  assign candidate[0] = head_after[0] ? head_following : head_after;
  assign candidate[1] = head_after[0] ? head_after : head_following;

  // Each group's select and lookup registers have a clock gate of their own.
  // A group whose select bits, lookup register and the select bit below it
  // are all zero stays zero at the edge, so the gate opens only for the
  // group that holds the candidate, the one it left and the one it enters.
  for (genvar b = 0; b < 2; b++) begin : g_half
    localparam logic [BANK_ENTRIES-1:0] SELECT_START = BANK_ENTRIES'(b == 0 ? 2 : 1);

    for (genvar g = 0; g < LOOKUP_GROUPS; g++) begin : g_group
      logic                     group_enable;
      logic                     group_clk;
      logic [GROUP_ENTRIES-1:0] select;
      logic                     select_below;
      entry_state_t             part;

      always_comb begin
        lookup_part_next[b][g] = '0;
        for (int j = 0; j < GROUP_ENTRIES; j++) begin
          lookup_part_next[b][g] = lookup_part_next[b][g]
            | (entry_state[2 * (g * GROUP_ENTRIES + j) + b] & {$bits(entry_state_t){lookup_select[b][g * GROUP_ENTRIES + j]}});
        end
      end

      assign select_below = lookup_select[b][(g * GROUP_ENTRIES + BANK_ENTRIES - 1) % BANK_ENTRIES];
      assign group_enable = rst || |select || |part || select_below;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (rst)
          select <= SELECT_START[g * GROUP_ENTRIES +: GROUP_ENTRIES];
        else if (retire_issue && head_after[0] == b)
          select <= {select[GROUP_ENTRIES-2:0], select_below};
      end

      always_ff @(posedge group_clk) begin
        part <= lookup_part_next[b][g];
      end

      assign lookup_select[b][g * GROUP_ENTRIES +: GROUP_ENTRIES] = select;
      assign lookup_part[b][g] = part;
    end

    always_ff @(posedge clk) begin
      candidate_change[b] <= entry_change(candidate[b]);
    end
  end

  always_comb begin
    half_read = '{'0, '0};
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < LOOKUP_GROUPS; g++) begin
        half_read[b] = half_read[b] | lookup_part[b][g];
      end
    end
  end

  assign after_read = head_after[0] ? half_read[1] : half_read[0];
  assign after_state = apply_change(after_read, candidate_change[head_after[0]]);

  always_comb begin
    head_state_next = entry_update(head_state, head);
    after_state_next = entry_update(after_state, head_after);
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_state <= '{1'b0, 1'b1, STATUS_OK, 1'b0, 9'd0};
    else
      head_state <= retire_issue ? after_state_next : head_state_next;
  end

  // head check, which also sees the response written in this cycle
  assign head_written = rsp_accept && response_compare == head;
  assign head_done = ring_busy && (head_state.complete || head_written);
  assign read_free = !retire_valid || !retire_blocked;
  assign retire_issue = head_done && read_free && retire_room;
  assign read_go = retire_valid && !retire_blocked;

  // an entry is free again only after its metadata read, which can wait behind a data write
  assign ring_count_plus = ring_count + (INDEX_BITS + 1)'(s3_valid);
  assign ring_count_next = retire_issue ? ring_count_plus - 1'b1 : ring_count_plus;
  assign free_entries_next = free_entries + 10'(read_go) - 10'(s3_valid);

  // The ring pointers are counted in registers of their own and copied to
  // the registers that the decoders, the lookup and the head compares read,
  // so that neither the adders nor the head check drive 512 loads.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      head_after <= INDEX_BITS'(1);
      head_following <= INDEX_BITS'(2);
      tail_count <= '0;
      tail <= '0;
      tail_decode <= '0;
      tail_compare <= '0;
      ring_count <= '0;
      ring_busy <= 1'b0;
      free_entries <= 10'(TRACKER_ENTRIES);
      tracker_empty <= 1'b1;
    end else begin
      if (retire_issue) begin
        head <= head_after;
        head_after <= head_following;
        head_following <= head_following + 1'b1;
      end
      tail_count <= tail_count + INDEX_BITS'(s3_valid);
      tail <= tail_count + INDEX_BITS'(s3_valid);
      tail_decode <= tail_count + INDEX_BITS'(s3_valid);
      tail_compare <= tail_count + INDEX_BITS'(s3_valid);
      ring_count <= ring_count_next;
      ring_busy <= retire_issue ? ring_count_plus != (INDEX_BITS + 1)'(1) : ring_busy || s3_valid;
      free_entries <= free_entries_next;
      tracker_empty <= free_entries_next == 10'(TRACKER_ENTRIES);
    end
  end

  // retirement read
  always_ff @(posedge clk) begin
    if (rst)
      retire_valid <= 1'b0;
    else if (retire_issue)
      retire_valid <= 1'b1;
    else if (read_go)
      retire_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (retire_issue) begin
      retire_index <= head;
      retire_status <= head_written ? response_status : head_state.status;
      retire_has_row <= head_written ? response_has_row : head_state.has_row;
      retire_location <= head_written ? write_location : head_state.location;
    end
  end

  // metadata, two entries per row
  assign meta_wdata = {2{20'd0, s3_kind, s3_tag}};
  assign meta_wmask = tail[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar m = 0; m < 2; m++) begin : g_meta
    regfile_128x64 u_meta (
      .clk   (clk),
      .wen   (s3_valid && tail[8] == m),
      .waddr (tail[7:1]),
      .wdata (meta_wdata),
      .wmask (meta_wmask),
      .ren   (read_go && retire_index[8] == m),
      .raddr (retire_index[7:1]),
      .rdata (meta_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_go)
      meta_select <= {retire_index[8], retire_index[0]};
  end

  assign meta_entry = meta_select[0] ? meta_rdata[meta_select[1]][43:32] : meta_rdata[meta_select[1]][11:0];
  assign retire_tag = meta_entry[9:0];
  assign retire_kind = meta_entry[11:10];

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

  // checks
  alloc_has_entry: assert property (@(posedge clk) disable iff (rst || !reset_applied) s3_valid |-> free_entries != 10'd0);
  retire_not_empty: assert property (@(posedge clk) disable iff (rst || !reset_applied) retire_issue |-> ring_count != '0);
  head_sees_write: assert property (@(posedge clk) disable iff (rst || !reset_applied) head_written && read_free && retire_room |-> retire_issue);
  no_response_with_session: assert property (@(posedge clk) disable iff (rst || !reset_applied) rx_new_session |-> !rx_rsp_valid);
  accept_of_awaiting: assert property (@(posedge clk) disable iff (rst || !reset_applied) rsp_accept |-> awaiting[response_index]);
  lookup_candidates: assert property (@(posedge clk) disable iff (rst || !reset_applied) ring_busy |-> head_following == head_after + 1'b1 && lookup_select[0] == BANK_ENTRIES'(1) << candidate[0][INDEX_BITS-1:1] && lookup_select[1] == BANK_ENTRIES'(1) << candidate[1][INDEX_BITS-1:1]);
  after_state_kept: assert property (@(posedge clk) disable iff (rst || !reset_applied) ring_count > (INDEX_BITS + 1)'(1) |-> after_state == entry_state[head_after]);
  awaiting_lookup: assert property (@(posedge clk) disable iff (rst || !reset_applied) rx_rsp_valid |-> awaiting_now == awaiting[rx_rsp_index]);
  head_state_kept: assert property (@(posedge clk) disable iff (rst || !reset_applied) ring_count != '0 |-> head_state == entry_state[head]);
  pointers_in_step: assert property (@(posedge clk) disable iff (rst || !reset_applied) s3_valid || retire_issue |-> head_after == head + 1'b1 && tail_decode == tail && tail_compare == tail && tail_count == tail);

  // closed lookup gates, against the ungated select and lookup registers
  for (genvar b = 0; b < 2; b++) begin : g_gate_check
    logic [BANK_ENTRIES-1:0] select_next;

    assign select_next = retire_issue && head_after[0] == b
                         ? {lookup_select[b][BANK_ENTRIES-2:0], lookup_select[b][BANK_ENTRIES-1]}
                         : lookup_select[b];

    for (genvar g = 0; g < LOOKUP_GROUPS; g++) begin : g_group
      lookup_gate_exact: assert property (@(posedge clk) disable iff (rst || !reset_applied) !g_half[b].g_group[g].group_enable
        |-> lookup_part_next[b][g] == lookup_part[b][g] && select_next[g * GROUP_ENTRIES +: GROUP_ENTRIES] == lookup_select[b][g * GROUP_ENTRIES +: GROUP_ENTRIES]);
    end
  end
`endif

endmodule
