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

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   ring_count;
  logic [TRACKER_ENTRIES-1:0] complete;
  logic [TRACKER_ENTRIES-1:0] awaiting;
  logic [TRACKER_ENTRIES-1:0] has_row;
  logic [1:0]  status [TRACKER_ENTRIES];
  logic [8:0]  location [TRACKER_ENTRIES];
  logic        alloc_local;
  logic [1:0]  response_status;
  logic        response_has_row;
  logic        head_written;
  logic        head_done;
  logic        read_free;
  logic        read_go;
  logic [INDEX_BITS-1:0] retire_index;
  logic [1:0]  meta_select;
  logic [63:0] meta_wdata;
  logic [63:0] meta_wmask;
  logic [63:0] meta_rdata [2];
  logic [11:0] meta_entry;

  assign alloc_index = tail;
  assign tracker_empty = free_entries == 10'(TRACKER_ENTRIES);
  assign alloc_local = s3_kind == KIND_LOCAL_DATA || s3_kind == KIND_LOCAL;

  // new session takes priority, and a training flit never carries a response
  assign response_status = (rx_new_session || rx_rsp_error) ? STATUS_FAR_ERROR : STATUS_OK;
  assign response_has_row = !rx_new_session && !rx_rsp_write && !rx_rsp_error;

  // per-entry state
  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    logic       alloc_here;
    logic       accept_here;
    logic       abort_here;
    logic       entry_clk;
    logic       entry_awaiting;
    logic       entry_complete;
    logic       entry_has_row;
    logic [1:0] entry_status;
    logic [8:0] entry_location;

    assign alloc_here = s3_valid && tail == e;
    assign accept_here = rx_rsp_valid && rx_rsp_index == e && entry_awaiting;
    assign abort_here = rx_new_session && entry_awaiting;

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
    assign complete[e] = entry_complete;
    assign has_row[e] = entry_has_row;
    assign status[e] = entry_status;
    assign location[e] = entry_location;
  end

  assign rsp_accept = rx_rsp_valid && awaiting[rx_rsp_index];

  // head check, which also sees the response written in this cycle
  assign head_written = rsp_accept && rx_rsp_index == head;
  assign head_done = ring_count != '0 && (complete[head] || head_written);
  assign read_free = !retire_valid || !retire_blocked;
  assign retire_issue = head_done && read_free && retire_room;
  assign read_go = retire_valid && !retire_blocked;

  // an entry is free again only after its metadata read, which can wait behind a data write
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      ring_count <= '0;
      free_entries <= 10'(TRACKER_ENTRIES);
    end else begin
      head <= head + INDEX_BITS'(retire_issue);
      tail <= tail + INDEX_BITS'(s3_valid);
      ring_count <= ring_count + (INDEX_BITS + 1)'(s3_valid) - (INDEX_BITS + 1)'(retire_issue);
      free_entries <= free_entries + 10'(read_go) - 10'(s3_valid);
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
      retire_status <= head_written ? response_status : status[head];
      retire_has_row <= head_written ? response_has_row : has_row[head];
      retire_location <= head_written ? write_location : location[head];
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

endmodule
