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

  typedef struct packed {
    logic       awaiting;
    logic       complete;
    logic [1:0] status;
    logic       has_row;
    logic [8:0] location;
  } entry_state_t;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] head_after;
  logic [INDEX_BITS-1:0] head_lookup;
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

  // The awaiting bit is looked up on the index before the register and
  // corrected for this edge's acceptance and new-session completion. An
  // entry allocated at the edge before the registered response or new session
  // (the fresh entry) is never the one it meant.
  assign accept_next = rx_rsp_valid && awaiting[rx_rsp_index]
                       && !(rsp_accept && response_index == rx_rsp_index)
                       && !(new_session && !(fresh_valid && fresh_index == rx_rsp_index));

  // new session takes priority, and a training flit never carries a response
  assign response_status = (new_session || response_error) ? STATUS_FAR_ERROR : STATUS_OK;
  assign response_has_row = !new_session && !response_write && !response_error;

  // state of one entry after this edge
  function automatic entry_state_t entry_update(input entry_state_t state, input logic [INDEX_BITS-1:0] index);
    entry_state_t updated;
    logic         fresh;
    updated = state;
    fresh = fresh_valid && fresh_compare == index;
    if (s3_valid && tail_compare == index) begin
      updated.awaiting = !alloc_local;
      updated.complete = alloc_local;
      updated.status = s3_status;
      updated.has_row = 1'b0;
      updated.location = write_location;
    end else if ((rsp_accept && response_compare == index) || (new_session && state.awaiting && !fresh)) begin
      updated.awaiting = 1'b0;
      updated.complete = 1'b1;
      updated.status = response_status;
      updated.has_row = response_has_row;
      updated.location = write_location;
    end
    return updated;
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
  // check needs no 512-way select. The entry after the head is selected from
  // the array in parallel and taken when the head retires.
  always_comb begin
    head_state_next = entry_update(head_state, head);
    after_state_next = entry_update(entry_state[head_lookup], head_after);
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
      head_lookup <= INDEX_BITS'(1);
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
        head_after <= head_after + 1'b1;
        head_lookup <= head_after + 1'b1;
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

  // checks
  alloc_has_entry: assert property (@(posedge clk) disable iff (rst) s3_valid |-> free_entries != 10'd0);
  retire_not_empty: assert property (@(posedge clk) disable iff (rst) retire_issue |-> ring_count != '0);
  head_sees_write: assert property (@(posedge clk) disable iff (rst) head_written && read_free && retire_room |-> retire_issue);
  no_response_with_session: assert property (@(posedge clk) disable iff (rst) rx_new_session |-> !rx_rsp_valid);
  accept_of_awaiting: assert property (@(posedge clk) disable iff (rst) rsp_accept |-> awaiting[response_index]);
  head_state_kept: assert property (@(posedge clk) disable iff (rst) ring_count != '0 |-> head_state == entry_state[head]);
  pointers_in_step: assert property (@(posedge clk) disable iff (rst) s3_valid || retire_issue |-> head_after == head + 1'b1 && head_lookup == head_after && tail_decode == tail && tail_compare == tail && tail_count == tail);

endmodule
