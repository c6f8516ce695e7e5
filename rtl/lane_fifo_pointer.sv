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

  function automatic logic [POINTER_WIDTH-1:0] gray_index(input logic [POINTER_WIDTH-1:0] code);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = code[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary - POINTER_WIDTH'(OFFSET);
  endfunction

  // partner flags and pointer
  logic                     partner_rst_seen;
  logic                     partner_stop_seen;
  logic [POINTER_WIDTH-1:0] partner_gray_seen;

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

  // fill level as this side sees it
  logic [POINTER_WIDTH-1:0] index;
  logic [POINTER_WIDTH-1:0] partner_index;
  logic [POINTER_WIDTH:0]   difference;
  logic [POINTER_WIDTH:0]   entries;
  logic                     lap;

  assign index = lap ? POINTER_WIDTH'(address) + POINTER_WIDTH'(DEPTH) : POINTER_WIDTH'(address);
  assign partner_index = gray_index(partner_gray_seen);

  if (WRITE_SIDE) begin : g_write
    assign difference = {1'b0, index} - {1'b0, partner_index};
  end else begin : g_read
    assign difference = {1'b0, partner_index} - {1'b0, index};
  end

  assign entries = difference[POINTER_WIDTH] ? difference + (POINTER_WIDTH + 1)'(2 * DEPTH) : difference;
  assign level = LEVEL_WIDTH'(entries);

  // the read side compares Gray codes, which is shorter than the level
  if (WRITE_SIDE) begin : g_room
    assign ready = ~stopped & (level != LEVEL_WIDTH'(DEPTH));
  end else begin : g_word
    assign ready = ~stopped & (gray != partner_gray_seen);
  end

  assign advance = request & ready;

  // pointer
  logic                     wrap;
  logic [ADDRESS_WIDTH-1:0] next_address;
  logic                     next_lap;
  logic [POINTER_WIDTH-1:0] next_index;

  assign wrap = address == ADDRESS_WIDTH'(DEPTH - 1);
  assign next_address = wrap ? '0 : address + 1'b1;
  assign next_lap = lap ^ wrap;
  assign next_index = next_lap ? POINTER_WIDTH'(next_address) + POINTER_WIDTH'(DEPTH) : POINTER_WIDTH'(next_address);

  always_ff @(posedge clk) begin
    if (clear) begin
      address <= '0;
      lap <= 1'b0;
      gray <= gray_code('0);
    end else if (advance) begin
      address <= next_address;
      lap <= next_lap;
      gray <= gray_code(next_index);
    end
  end

endmodule
