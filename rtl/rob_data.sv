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
  logic [1:0]   slot_valid;
  logic         write_slot;
  logic         read_slot;
  logic         pop;
  logic [267:0] slot_entry [2];
  logic [2:0]   retire_count;

  // bank choice for the response write
  assign read_now = retire_valid && retire_has_row;
  assign read_bank = retire_location[8];
  assign read_row = retire_location[7:0];
  assign emptier_bank = free_count[1] > free_count[0];
  assign target_bank = read_now ? (has_free[!read_bank] ? !read_bank : read_bank) : emptier_bank;
  assign conflict = read_now && target_bank == read_bank;

  // the read waits on any data response in a conflict, to keep the awaiting check off the path
  assign write_request = rx_rsp_valid && !rx_rsp_write && !rx_rsp_error;
  assign retire_blocked = conflict && write_request;
  assign data_write = rsp_accept && !rx_rsp_write && !rx_rsp_error;
  assign read_go = read_now && !retire_blocked;
  assign write_location = {target_bank, lowest_free[target_bank]};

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
    assign bank_row = bank_read ? read_row : lowest_free[b];

    for (genvar s = 0; s < 4; s++) begin : g_slice
      sram_256x64 u_data (
        .clk   (clk),
        .ce    (bank_write || bank_read),
        .we    (bank_write),
        .addr  (bank_row),
        .wdata (rx_rsp_data[64 * s +: 64]),
        .rdata (bank_rdata[b][64 * s +: 64])
      );
    end

    // rows freed at this edge join the candidates one cycle later, to keep the decode off the search
    row_finder u_finder (
      .rows         (free_rows[b]),
      .first        (first),
      .first_valid  (first_valid),
      .second       (second),
      .second_valid (second_valid)
    );

    assign first_taken = first == lowest_free[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        free_rows[b] <= '1;
        free_count[b] <= 9'd256;
        lowest_free[b] <= 8'd0;
        has_free[b] <= 1'b1;
      end else begin
        free_count[b] <= free_count[b] + 9'(bank_read) - 9'(bank_write);
        free_rows[b] <= (free_rows[b] & ~({255'd0, bank_write} << lowest_free[b])) | ({255'd0, bank_read} << read_row);
        if (bank_write) begin
          lowest_free[b] <= first_taken ? second : first;
          has_free[b] <= first_taken ? second_valid : first_valid;
        end else begin
          lowest_free[b] <= first;
          has_free[b] <= first_valid;
        end
      end
    end

    write_to_free_row: assert property (@(posedge clk) disable iff (rst) bank_write |-> has_free[b] && free_rows[b][lowest_free[b]]);
    read_of_used_row: assert property (@(posedge clk) disable iff (rst) bank_read |-> !free_rows[b][read_row]);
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

  always_comb begin
    landed_data = '0;
    if (landed_has_row)
      landed_data = bank_rdata[landed_bank];
    else if (retire_kind == KIND_LOCAL_DATA)
      landed_data = {222'd0, local_data};
  end

  // retire buffer
  assign out_valid = slot_valid[read_slot];
  assign pop = out_valid && out_ready;
  assign {out_status, out_tag, out_data} = slot_entry[read_slot];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [267:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (landed_valid && write_slot == s),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= {landed_status, retire_tag, landed_data};
    end

    assign slot_entry[s] = entry;

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid[s] <= 1'b0;
      else if (landed_valid && write_slot == s)
        slot_valid[s] <= 1'b1;
      else if (pop && read_slot == s)
        slot_valid[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ landed_valid;
      read_slot <= read_slot ^ pop;
    end
  end

  // entries from issue to the port: read, macro output, retire buffer and the egress register and skid
  always_ff @(posedge clk) begin
    if (rst)
      retire_count <= 3'd0;
    else
      retire_count <= retire_count + 3'(retire_issue) - 3'(rsp_sent);
  end

  assign retire_room = !retire_count[2] || rsp_sent;

  // checks
  retire_count_bound: assert property (@(posedge clk) disable iff (rst) retire_count <= 3'd4);
  retire_buffer_room: assert property (@(posedge clk) disable iff (rst) landed_valid |-> !slot_valid[write_slot] || (pop && read_slot == write_slot));
  write_finds_row: assert property (@(posedge clk) disable iff (rst) data_write |-> has_free[target_bank]);

endmodule
