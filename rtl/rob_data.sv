module rob_data
  import mfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_rsp_valid,
  input  logic         rx_rsp_write,
  input  logic         rx_rsp_error,
  input  logic [255:0] rx_rsp_data,
  input  logic         rsp_accept,
  output logic [8:0]   write_location,
  input  logic         retire_issue,
  input  logic         retire_valid,
  input  logic         retire_has_row,
  input  logic [8:0]   retire_location,
  input  logic [1:0]   retire_status,
  output logic         retire_blocked,
  output logic         retire_room,
  input  logic [9:0]   retire_tag,
  input  logic [1:0]   retire_kind,
  input  logic [33:0]  local_data,
  output logic         local_pop,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_status,
  output logic [9:0]   out_tag,
  output logic [255:0] out_data,
  input  logic         rsp_sent
);

  logic         read_now;
  logic         read_bank;
  logic [7:0]   read_row;
  logic         target_bank;
  logic         conflict;
  logic         write_request;
  logic         data_write;
  logic         read_go;
  logic [255:0] free_rows [2];
  logic [7:0]   lowest_free [2];
  logic [1:0]   has_free;
  logic [8:0]   free_count [2];
  logic         emptier_bank;
  logic [255:0] bank_rdata [2];
  logic         landed_valid;
  logic         landed_has_row;
  logic         landed_bank;
  logic [1:0]   landed_status;
  logic [255:0] landed_data;
  logic         landed_zero;
  logic [2:0]   slot_valid;
  logic [2:0]   write_slot;
  logic [2:0]   read_slot;
  logic         pop;
  logic [267:0] slot_entry [3];
  logic [267:0] read_entry;
  logic [2:0]   slot_zero;
  logic         read_zero;
  logic [2:0]   retire_count;
  logic [2:0]   retire_count_next;
  logic         response_valid;
  logic         response_write;
  logic         response_error;
  logic         response_clk;
  logic [255:0] response_data;

  // response register, loaded at P+2 and used from P+3
  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= rx_rsp_valid;
  end

  always_ff @(posedge clk) begin
    response_write <= rx_rsp_write;
    response_error <= rx_rsp_error;
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rx_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= rx_rsp_data;
  end

  // bank choice for the response write
  assign read_now = retire_valid && retire_has_row;
  assign read_bank = retire_location[8];
  assign read_row = retire_location[7:0];
  assign target_bank = read_now ? (has_free[!read_bank] ? !read_bank : read_bank) : emptier_bank;
  assign conflict = read_now && target_bank == read_bank;

  // the read waits on any data response in a conflict, to keep the awaiting check off the path
  assign write_request = response_valid && !response_write && !response_error;
  assign retire_blocked = conflict && write_request;
  assign data_write = rsp_accept && !response_write && !response_error;
  assign read_go = read_now && !retire_blocked;
  assign write_location = {target_bank, lowest_free[target_bank]};

  // The bank with more free rows is registered from this cycle's counts and
  // accesses, to keep the count compare off the write address. The count
  // difference has a register of its own, so that no subtraction comes
  // before the compare.
  logic signed [9:0] count_difference;
  logic [2:0]        change_select;
  logic [4:0]        difference_above;
  logic [1:0]        bank_reads;
  logic [1:0]        bank_writes;

  assign change_select = 3'd2 + 3'(bank_reads[1]) + 3'(bank_writes[0]) - 3'(bank_reads[0]) - 3'(bank_writes[1]);

  for (genvar k = 0; k < 5; k++) begin : g_above
    assign difference_above[k] = count_difference > 10'(signed'(2 - k));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emptier_bank <= 1'b0;
      count_difference <= '0;
    end else begin
      emptier_bank <= difference_above[change_select];
      count_difference <= count_difference + 10'(signed'({1'b0, change_select})) - 10'sd2;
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

  count_difference_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) count_difference == $signed({1'b0, free_count[1]}) - $signed({1'b0, free_count[0]}));
  emptier_bank_kept: assert property (@(posedge clk) disable iff (rst || !reset_applied) data_write && !read_now |-> emptier_bank == (free_count[1] > free_count[0]));
`endif

  // data banks and their free rows
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         bank_write;
    logic         bank_read;
    logic [7:0]   bank_row;
    logic [7:0]   first;
    logic         first_valid;
    logic [7:0]   second;
    logic         second_valid;
    logic         first_taken;

    assign bank_write = data_write && target_bank == b;
    assign bank_read = read_go && read_bank == b;
    assign bank_writes[b] = bank_write;
    assign bank_reads[b] = bank_read;
    assign bank_row = bank_read ? read_row : lowest_free[b];

    for (genvar s = 0; s < 4; s++) begin : g_slice
      sram_256x64 u_data (
        .clk   (clk),
        .ce    (bank_write || bank_read),
        .we    (bank_write),
        .addr  (bank_row),
        .wdata (response_data[64 * s +: 64]),
        .rdata (bank_rdata[b][64 * s +: 64])
      );
    end

    // The search runs in two steps. Each group of 16 rows registers its two
    // lowest free rows from the next row state, and the bank's pair is then
    // chosen among the groups. A row freed at an edge is therefore a
    // candidate from the cycle after, as before.
    logic [255:0]     rows_next;
    logic [15:0]      group_first_valid;
    logic [15:0][3:0] group_first;
    logic [15:0]      group_second_valid;
    logic [15:0][3:0] group_second;

    assign rows_next = rst ? '1 : (free_rows[b] & ~({255'd0, bank_write} << lowest_free[b])) | ({255'd0, bank_read} << read_row);

    // A group's free rows change only with a write to its lowest free row or
    // a read of one of its rows, so each group of 16 rows has a clock gate.
    // The read side leaves out the blocked read, to keep the enable short.
    for (genvar g = 0; g < 16; g++) begin : g_group
      logic [7:0]      pair_first_valid;
      logic [7:0][0:0] pair_first;
      logic [7:0]      pair_second_valid;
      logic [3:0]      next_first;
      logic            next_first_valid;
      logic [3:0]      next_second;
      logic            next_second_valid;
      logic            rows_enable;
      logic            rows_clk;
      logic [15:0]     rows;
      logic [3:0]      rows_first;
      logic            rows_first_valid;
      logic [3:0]      rows_second;
      logic            rows_second_valid;

      assign rows_enable = rst
                           || (bank_write && lowest_free[b][7:4] == 4'(g))
                           || (read_now && read_bank == b && read_row[7:4] == 4'(g));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rows_enable),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
      );

      always_ff @(posedge rows_clk) begin
        rows <= rows_next[16 * g +: 16];
      end

      assign free_rows[b][16 * g +: 16] = rows;

      // rows in pairs, the lower one first
      for (genvar p = 0; p < 8; p++) begin : g_pair
        assign pair_first_valid[p] = rows_next[16 * g + 2 * p] || rows_next[16 * g + 2 * p + 1];
        assign pair_first[p] = !rows_next[16 * g + 2 * p];
        assign pair_second_valid[p] = rows_next[16 * g + 2 * p] && rows_next[16 * g + 2 * p + 1];
      end

      row_finder #(
        .LEAVES    (8),
        .LEAF_BITS (1)
      ) u_finder (
        .leaf_first_valid  (pair_first_valid),
        .leaf_first        (pair_first),
        .leaf_second_valid (pair_second_valid),
        .leaf_second       ({8{1'b1}}),
        .first             (next_first),
        .first_valid       (next_first_valid),
        .second            (next_second),
        .second_valid      (next_second_valid)
      );

      // The pair is clocked with the group's rows, so from a reset on it
      // equals the finder's result on the held rows (group_pair_kept).
      always_ff @(posedge rows_clk) begin
        rows_first <= next_first;
        rows_first_valid <= next_first_valid;
        rows_second <= next_second;
        rows_second_valid <= next_second_valid;
      end

      assign group_first[g] = rows_first;
      assign group_first_valid[g] = rows_first_valid;
      assign group_second[g] = rows_second;
      assign group_second_valid[g] = rows_second_valid;

`ifndef SYNTHESIS
      logic [7:0]      held_first_valid;
      logic [7:0][0:0] held_first;
      logic [7:0]      held_second_valid;
      logic [3:0]      held_pair_first;
      logic            held_pair_first_valid;
      logic [3:0]      held_pair_second;
      logic            held_pair_second_valid;

      for (genvar p = 0; p < 8; p++) begin : g_held_pair
        assign held_first_valid[p] = rows[2 * p] || rows[2 * p + 1];
        assign held_first[p] = !rows[2 * p];
        assign held_second_valid[p] = rows[2 * p] && rows[2 * p + 1];
      end

      row_finder #(
        .LEAVES    (8),
        .LEAF_BITS (1)
      ) u_held_finder (
        .leaf_first_valid  (held_first_valid),
        .leaf_first        (held_first),
        .leaf_second_valid (held_second_valid),
        .leaf_second       ({8{1'b1}}),
        .first             (held_pair_first),
        .first_valid       (held_pair_first_valid),
        .second            (held_pair_second),
        .second_valid      (held_pair_second_valid)
      );

      group_pair_kept: assert property (@(posedge clk) disable iff (rst || !reset_applied) {rows_first_valid, rows_first, rows_second_valid, rows_second} == {held_pair_first_valid, held_pair_first, held_pair_second_valid, held_pair_second});
      free_rows_gate_exact: assert property (@(posedge clk) disable iff (rst || !reset_applied) !rows_enable |-> rows_next[16 * g +: 16] == rows);
`endif
    end

    row_finder #(
      .LEAVES    (16),
      .LEAF_BITS (4)
    ) u_finder (
      .leaf_first_valid  (group_first_valid),
      .leaf_first        (group_first),
      .leaf_second_valid (group_second_valid),
      .leaf_second       (group_second),
      .first             (first),
      .first_valid       (first_valid),
      .second            (second),
      .second_valid      (second_valid)
    );

    assign first_taken = first == lowest_free[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        free_count[b] <= 9'd256;
        lowest_free[b] <= 8'd0;
        has_free[b] <= 1'b1;
      end else begin
        free_count[b] <= free_count[b] + 9'(bank_read) - 9'(bank_write);
        if (bank_write) begin
          lowest_free[b] <= first_taken ? second : first;
          has_free[b] <= first_taken ? second_valid : first_valid;
        end else begin
          lowest_free[b] <= first;
          has_free[b] <= first_valid;
        end
      end
    end

`ifndef SYNTHESIS
    lowest_row_found: assert property (@(posedge clk) disable iff (rst || !reset_applied) free_count[b] != 9'd0 |-> first_valid && free_rows[b][first] && (free_rows[b] & ((256'd1 << first) - 256'd1)) == '0);
    no_row_found: assert property (@(posedge clk) disable iff (rst || !reset_applied) free_count[b] == 9'd0 |-> !first_valid);
    write_to_free_row: assert property (@(posedge clk) disable iff (rst || !reset_applied) bank_write |-> has_free[b] && free_rows[b][lowest_free[b]]);
    read_of_used_row: assert property (@(posedge clk) disable iff (rst || !reset_applied) bank_read |-> !free_rows[b][read_row]);
`endif
  end

  // macro output stage
  always_ff @(posedge clk) begin
    if (rst)
      landed_valid <= 1'b0;
    else
      landed_valid <= retire_valid && !retire_blocked;
  end

  always_ff @(posedge clk) begin
    landed_has_row <= retire_has_row;
    landed_bank <= read_bank;
    landed_status <= retire_status;
  end

  assign local_pop = landed_valid && retire_kind == KIND_LOCAL_DATA;

  // The data is taken from the bank or the local results without waiting
  // for the metadata macro's kind, which only sets a flag beside it. The
  // flag clears the data when the slot is read.
  assign landed_data = landed_has_row ? bank_rdata[landed_bank] : {222'd0, local_data};
  assign landed_zero = !landed_has_row && retire_kind != KIND_LOCAL_DATA;

  // retire buffer, three slots in a ring with one-hot pointers
  assign out_valid = |(slot_valid & read_slot);
  assign pop = out_valid && out_ready;

  always_comb begin
    read_entry = '0;
    read_zero = 1'b0;
    for (int s = 0; s < 3; s++) begin
      read_entry = read_entry | (slot_entry[s] & {268{read_slot[s]}});
      read_zero = read_zero | (slot_zero[s] && read_slot[s]);
    end
  end

  assign {out_status, out_tag} = read_entry[267:256];
  assign out_data = read_zero ? '0 : read_entry[255:0];

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic         slot_clk;
    logic [267:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (landed_valid && write_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= {landed_status, retire_tag, landed_data};
      slot_zero[s] <= landed_zero;
    end

    assign slot_entry[s] = entry;

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid[s] <= 1'b0;
      else if (landed_valid && write_slot[s])
        slot_valid[s] <= 1'b1;
      else if (pop && read_slot[s])
        slot_valid[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 3'b001;
      read_slot <= 3'b001;
    end else begin
      if (landed_valid)
        write_slot <= {write_slot[1:0], write_slot[2]};
      if (pop)
        read_slot <= {read_slot[1:0], read_slot[2]};
    end
  end

  // Entries from issue to the port: read, macro output, retire buffer and
  // the egress register and skid. The room flag is registered, so that the
  // port's ready reaches no further than this counter, and the third retire
  // slot stands for the entry that leaves in the cycle the flag is stale.
  assign retire_count_next = retire_count + 3'(retire_issue) - 3'(rsp_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count <= 3'd0;
      retire_room <= 1'b1;
    end else begin
      retire_count <= retire_count_next;
      retire_room <= retire_count_next < 3'd5;
    end
  end

`ifndef SYNTHESIS
  // checks
  retire_count_bound: assert property (@(posedge clk) disable iff (rst || !reset_applied) retire_count != 3'd0 |-> retire_count <= 3'd5);
  retire_room_kept: assert property (@(posedge clk) disable iff (rst || !reset_applied) retire_count != 3'd0 |-> retire_room == (retire_count < 3'd5));
  retire_buffer_room: assert property (@(posedge clk) disable iff (rst || !reset_applied) landed_valid |-> (slot_valid & write_slot) == 3'd0 || (pop && read_slot == write_slot));
  write_finds_row: assert property (@(posedge clk) disable iff (rst || !reset_applied) data_write |-> has_free[target_bank]);
`endif

endmodule
