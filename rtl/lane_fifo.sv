module lane_fifo #(
  parameter int DEPTH = mfp_pkg::LANE_FIFO_DEPTH,
  parameter bit SHARED_POINTERS = 1'b0
) (
  input  logic                     write_clk,
  input  logic                     write_rst,
  input  logic                     read_clk,
  input  logic                     read_rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [71:0]              write_data,
  input  logic [$clog2(DEPTH)-1:0] shared_write_address,
  output logic                     write_stopped,
  input  logic                     pop,
  input  logic [$clog2(DEPTH)-1:0] shared_read_address,
  output logic                     not_empty,
  output logic [71:0]              head,
  output logic                     second_word,
  output logic                     read_stopped
);

  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  logic                     write;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;

  // In shared mode the transmit write pointer and lane_tx_control drive the
  // addresses, and push is already the accepted write.
  if (SHARED_POINTERS) begin : g_shared
    assign write = push;
    assign write_address = shared_write_address;
    assign read_address = shared_read_address;
    assign write_stopped = 1'b0;
    assign not_empty = 1'b0;
    assign second_word = 1'b0;
    assign read_stopped = 1'b0;
  end else begin : g_own
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic                     write_stop;
    logic                     read_stop;
    logic [POINTER_WIDTH-1:0] read_after_gray;
    logic [POINTER_WIDTH-1:0] write_gray_seen;
    logic [LEVEL_WIDTH-1:0]   read_level;

    lane_fifo_pointer #(
      .DEPTH      (DEPTH),
      .WRITE_SIDE (1'b1)
    ) u_write_pointer (
      .clk               (write_clk),
      .rst               (write_rst),
      .partner_rst       (read_rst),
      .partner_stop      (read_stop),
      .partner_gray      (read_gray),
      .request           (push),
      .advance           (write),
      .ready             (),
      .address           (write_address),
      .gray              (write_gray),
      .after_gray        (),
      .partner_gray_seen (),
      .level             (),
      .stop              (write_stop),
      .stopped           (write_stopped)
    );

    lane_fifo_pointer #(
      .DEPTH      (DEPTH),
      .WRITE_SIDE (1'b0)
    ) u_read_pointer (
      .clk               (read_clk),
      .rst               (read_rst),
      .partner_rst       (write_rst),
      .partner_stop      (write_stop),
      .partner_gray      (write_gray),
      .request           (pop),
      .advance           (),
      .ready             (not_empty),
      .address           (read_address),
      .gray              (read_gray),
      .after_gray        (read_after_gray),
      .partner_gray_seen (write_gray_seen),
      .level             (read_level),
      .stop              (read_stop),
      .stopped           (read_stopped)
    );

    // A word stands behind the head when the synchronized write pointer is
    // neither at the head nor one past it. Two Gray compares from flops are much
    // shorter than the level. The flag is registered and describes the head of
    // the cycle before.
    always_ff @(posedge read_clk) begin
      second_word <= not_empty && write_gray_seen != read_after_gray;
    end

`ifndef SYNTHESIS
    // A start state of reset_sync can pulse read_rst for up to two edges, so
    // the check waits for read_rst to be 1 on three edges in a row.
    bit [2:0] read_reset_history = 3'b000;
    bit       read_reset_applied = 1'b0;

    always @(posedge read_clk) begin
      read_reset_history <= {read_reset_history[1:0], read_rst === 1'b1};
      if (&read_reset_history)
        read_reset_applied <= 1'b1;
    end

    second_word_level: assert property (@(posedge read_clk) disable iff (read_rst !== 1'b0 || !read_reset_applied)
      $past(read_stopped) === 1'b0 |-> second_word == ($past(read_level) >= LEVEL_WIDTH'(2)));
`endif
  end

  // Entry enables. In shared mode the entry at the write address is clocked
  // in every cycle, so that the clock gates' enables come straight from
  // flops. Its word is free until the write pointer moves past it, because
  // the transmit queue limit keeps the FIFO well short of full.
  logic [DEPTH-1:0] entry_enable;

  if (SHARED_POINTERS) begin : g_position
    logic [DEPTH-1:0] write_position;

    always_ff @(posedge write_clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write)
          write_position[e] <= write_address == ADDRESS_WIDTH'((e + DEPTH - 1) % DEPTH);
        else
          write_position[e] <= write_address == ADDRESS_WIDTH'(e);
      end
    end

    assign entry_enable = write_position;

`ifndef SYNTHESIS
    // A start state of reset_sync can pulse write_rst for up to two edges, so
    // the check waits for write_rst to be 1 on three edges in a row.
    bit [2:0] reset_history = 3'b000;
    bit       reset_applied = 1'b0;

    always @(posedge write_clk) begin
      reset_history <= {reset_history[1:0], write_rst === 1'b1};
      if (&reset_history)
        reset_applied <= 1'b1;
    end

    write_into_position: assert property (@(posedge write_clk) disable iff (write_rst !== 1'b0 || !reset_applied)
      write |-> write_position == DEPTH'(1) << write_address);
`endif
  end else begin : g_decode
    for (genvar e = 0; e < DEPTH; e++) begin : g_enable
      assign entry_enable[e] = write & (write_address == ADDRESS_WIDTH'(e));
    end
  end

  // storage, one clock gate per entry
  logic [71:0] selected [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [71:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign selected[e] = (read_address == ADDRESS_WIDTH'(e)) ? word : '0;
  end

  // and-or read multiplexer, all zero for an address past the last entry
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | selected[e];
    end
  end

endmodule
