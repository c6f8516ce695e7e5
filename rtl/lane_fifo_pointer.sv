module lane_fifo_pointer #(
  parameter int DEPTH = mfp_pkg::LANE_FIFO_DEPTH,
  parameter bit WRITE_SIDE = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         partner_rst,
  input  logic                         partner_stop,
  input  logic [$clog2(2*DEPTH)-1:0]   partner_gray,
  input  logic                         request,
  output logic                         advance,
  output logic                         ready,
  output logic [$clog2(DEPTH)-1:0]     address,
  output logic [$clog2(2*DEPTH)-1:0]   gray,
  output logic [$clog2(2*DEPTH)-1:0]   after_gray,
  output logic [$clog2(2*DEPTH)-1:0]   partner_gray_seen,
  output logic [$clog2(DEPTH+1)-1:0]   level,
  output logic                         stop,
  output logic                         stopped
);

  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  // The pointer runs over the 2 x DEPTH codes in the middle of the Gray
  // sequence, which is symmetric about its centre, so the wrap from the last
  // code to the first also changes one bit.
  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;

  function automatic logic [POINTER_WIDTH-1:0] gray_code(input logic [POINTER_WIDTH-1:0] index);
    logic [POINTER_WIDTH-1:0] code;
    code = index + POINTER_WIDTH'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_binary(input logic [POINTER_WIDTH-1:0] code);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = code[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] index_of(input logic [ADDRESS_WIDTH-1:0] position, input logic second_lap);
    return second_lap ? POINTER_WIDTH'(position) + POINTER_WIDTH'(DEPTH) : POINTER_WIDTH'(position);
  endfunction

  function automatic logic [POINTER_WIDTH:0] fill(input logic [POINTER_WIDTH-1:0] ahead, input logic [POINTER_WIDTH-1:0] behind);
    logic [POINTER_WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    return difference[POINTER_WIDTH] ? difference + (POINTER_WIDTH + 1)'(2 * DEPTH) : difference;
  endfunction

  // partner flags and pointer
  logic                     partner_rst_seen;
  logic                     partner_stop_seen;

  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (partner_rst),
    .q   (partner_rst_seen)
  );

  sync_2ff #(.WIDTH(1)) u_stop_sync (
    .clk (clk),
    .d   (partner_stop),
    .q   (partner_stop_seen)
  );

  sync_2ff #(.WIDTH(POINTER_WIDTH)) u_gray_sync (
    .clk (clk),
    .d   (partner_gray),
    .q   (partner_gray_seen)
  );

  // reset handshake
  logic clear;

  always_ff @(posedge clk) begin
    stop <= rst | partner_rst_seen;
  end

  assign stopped = rst | partner_rst_seen | stop | partner_stop_seen;
  assign clear = stop & partner_stop_seen;

  // Pointer, with the position after it held ready so that an advance only
  // selects. The binary form of the Gray code is kept too, so that the fill
  // is one subtraction from flops.
  logic [POINTER_WIDTH-1:0] binary;
  logic [ADDRESS_WIDTH-1:0] after_address;
  logic                     after_lap;
  logic [POINTER_WIDTH-1:0] after_binary;
  logic                     after_wrap;
  logic [ADDRESS_WIDTH-1:0] beyond_address;
  logic                     beyond_lap;

  assign after_wrap = after_address == ADDRESS_WIDTH'(DEPTH - 1);
  assign beyond_address = after_wrap ? '0 : after_address + 1'b1;
  assign beyond_lap = after_lap ^ after_wrap;

  always_ff @(posedge clk) begin
    if (clear) begin
      address <= '0;
      gray <= gray_code('0);
      binary <= POINTER_WIDTH'(OFFSET);
      after_address <= ADDRESS_WIDTH'(1);
      after_lap <= 1'b0;
      after_gray <= gray_code(POINTER_WIDTH'(1));
      after_binary <= POINTER_WIDTH'(OFFSET + 1);
    end else if (advance) begin
      address <= after_address;
      gray <= after_gray;
      binary <= after_binary;
      after_address <= beyond_address;
      after_lap <= beyond_lap;
      after_gray <= gray_code(index_of(beyond_address, beyond_lap));
      after_binary <= index_of(beyond_address, beyond_lap) + POINTER_WIDTH'(OFFSET);
    end
  end

  // fill level as this side sees it, from the codes' binary forms
  logic [POINTER_WIDTH-1:0] partner_binary;

  assign partner_binary = gray_binary(partner_gray_seen);

  if (WRITE_SIDE) begin : g_write
    // The room flag is registered from this cycle's level and push, so a push
    // selects only. It sees the partner one cycle late, which can only hide
    // room. The level stays current, because the queue limit upstream needs
    // every entry of it to hold the read rate.
    logic [POINTER_WIDTH:0] entries;
    logic                   room;

    assign entries = fill(binary, partner_binary);
    assign level = LEVEL_WIDTH'(entries);

    always_ff @(posedge clk) begin
      room <= !clear && (advance ? entries < (POINTER_WIDTH + 1)'(DEPTH - 1) : entries < (POINTER_WIDTH + 1)'(DEPTH));
    end

    assign ready = ~stopped & room;
  end else begin : g_read
    // the read side compares Gray codes, which is shorter than the level
    assign level = LEVEL_WIDTH'(fill(partner_binary, binary));
    assign ready = ~stopped & (gray != partner_gray_seen);
  end

  assign advance = request & ready;

`ifndef SYNTHESIS
  // Only a clear sets the pointer registers, and from a random start rst can
  // read 0 for a few edges before the applied reset arrives, so the check
  // waits for the first clear. The flag is sampled in the antecedent, because
  // it rises on the edge that loads the pointer, and disable iff would read
  // its new value there.
  bit pointer_cleared = 1'b0;

  always @(posedge clk) begin
    if (clear === 1'b1)
      pointer_cleared <= 1'b1;
  end

  binary_of_gray: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pointer_cleared |-> gray == (binary ^ (binary >> 1)) && after_gray == (after_binary ^ (after_binary >> 1)));
`endif

endmodule
