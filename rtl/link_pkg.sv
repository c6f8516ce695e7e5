package link_pkg;

  // flit and lane words
  localparam int LANE_COUNT = 4;
  localparam int LANE_DATA_WIDTH = 64;
  localparam int LANE_CTRL_WIDTH = 8;
  localparam int LANE_WORD_WIDTH = LANE_DATA_WIDTH + LANE_CTRL_WIDTH;
  localparam int PAYLOAD_WIDTH = LANE_COUNT * LANE_DATA_WIDTH;
  localparam int FLIT_WIDTH = LANE_COUNT * LANE_WORD_WIDTH;
  localparam int HEADER_WIDTH = 16;
  localparam int CRC_WIDTH = 12;
  localparam int CONTROL_FIELD_WIDTH = CRC_WIDTH + HEADER_WIDTH;
  localparam int FIELD_BITS_PER_LANE = LANE_CTRL_WIDTH - 1;

  // control byte of each lane word
  localparam int WORD_VALID_BIT = 0;
  localparam int LANE_FIELD_LSB = 1;

  // control field F = {crc, header}
  localparam int FIELD_HEADER_LSB = 0;
  localparam int FIELD_CRC_LSB = HEADER_WIDTH;

  // header
  localparam int HEADER_KIND_LSB = 0;
  localparam int HEADER_KIND_WIDTH = 2;
  localparam int HEADER_INDEX_LSB = 2;
  localparam int HEADER_INDEX_WIDTH = 9;
  localparam int HEADER_STATUS_BIT = 11;
  localparam int HEADER_ACK_LSB = 12;
  localparam int HEADER_ACK_WIDTH = 2;
  localparam int HEADER_CREDIT_LSB = 14;
  localparam int HEADER_CREDIT_WIDTH = 2;

  // kinds, port to neighbor and neighbor to port
  localparam logic [1:0] KIND_CONTROL = 2'd0;
  localparam logic [1:0] KIND_READ_REQUEST = 2'd1;
  localparam logic [1:0] KIND_WRITE_HEADER = 2'd2;
  localparam logic [1:0] KIND_WRITE_DATA = 2'd3;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_WRITE_RESPONSE = 2'd2;

  // request payload
  localparam int REQUEST_ADDRESS_LSB = 0;
  localparam int REQUEST_ADDRESS_WIDTH = 48;
  localparam int REQUEST_RETICLE_LSB = 48;
  localparam int REQUEST_RETICLE_WIDTH = 4;
  localparam int REQUEST_BANK_LSB = 52;
  localparam int REQUEST_BANK_WIDTH = 12;
  localparam int REQUEST_MASK_LSB = 64;
  localparam int REQUEST_MASK_WIDTH = 32;

  // control flit payload
  localparam int CONTROL_TYPE_LSB = 0;
  localparam int CONTROL_TYPE_WIDTH = 4;
  localparam int CONTROL_UP_BIT = 4;
  localparam int CONTROL_ACK_LSB = 8;
  localparam int CONTROL_CREDIT_LSB = 16;
  localparam int CONTROL_SEQUENCE_LSB = 24;
  localparam int CONTROL_COUNT_WIDTH = 8;
  localparam int CONTROL_NEW_SESSION_BIT = 32;
  localparam int CONTROL_SEEN_BIT = 33;

  localparam int CONTROL_ECHO_LSB = 24;
  localparam int CONTROL_ROUND_LSB = 34;
  localparam int TRAINING_ROUND_WIDTH = 2;

  localparam logic [3:0] CONTROL_TRAINING = 4'd1;
  localparam logic [3:0] CONTROL_NAK = 4'd2;
  localparam logic [3:0] CONTROL_REPLAY_START = 4'd3;
  localparam logic [3:0] CONTROL_REFRESH = 4'd4;

  // training fields, repeated in every lane word of the payload
  localparam int TRAINING_INDEX_LSB = 36;
  localparam int TRAINING_INDEX_WIDTH = 4;
  localparam int TRAINING_MARKER_LSB = 40;
  localparam int TRAINING_MARKER_WIDTH = 24;
  localparam logic [23:0] TRAINING_MARKER = 24'h5AC396;

  // training header: kind 0, index 511, status 1 and zero counts
  localparam logic [15:0] TRAINING_HEADER = 16'h0FFC;

  // link states in the core domain
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_TRAIN = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  // timers, in core cycles
  localparam int TRAINING_INTERVAL = 24;
  localparam int QUIET_CYCLES = 16;
  localparam int NAK_REPEAT_CYCLES = 128;
  localparam int NAK_REPEATS = 3;
  localparam int NAKS_WITHOUT_PROGRESS = 3;
  localparam int ACK_TIMEOUT_CYCLES = 1024;
  localparam int CREDIT_TIMEOUT_CYCLES = 1024;
  localparam int LANE_EMPTY_CYCLES = 32;
  localparam int REFRESH_IDLE_CYCLES = 16;

  // a count this far ahead of the far end's rebuilt view calls for a refresh at once
  localparam int REFRESH_AHEAD = 3;

  // crc
  localparam logic [11:0] CRC_POLYNOMIAL = 12'h80F;
  localparam logic [11:0] CRC_SEQUENCED_START = 12'hFFF;
  localparam logic [11:0] CRC_CONTROL_START = 12'hEFF;
  localparam int CRC_MESSAGE_WIDTH = PAYLOAD_WIDTH + HEADER_WIDTH;

  function automatic logic [11:0] crc_shift(input logic [11:0] crc, input logic message_bit);
    return {crc[10:0], 1'b0} ^ ({12{crc[11] ^ message_bit}} & CRC_POLYNOMIAL);
  endfunction

  // Bit k of row i is set when a one at message bit k, counted from the last
  // bit sent, flips crc bit i. The shares below are XOR trees over these masks.
  function automatic logic [11:0][CRC_MESSAGE_WIDTH-1:0] crc_message_masks();
    logic [11:0][CRC_MESSAGE_WIDTH-1:0] masks;
    logic [11:0] column;
    column = crc_shift(12'h000, 1'b1);
    for (int k = 0; k < CRC_MESSAGE_WIDTH; k++) begin
      for (int i = 0; i < CRC_WIDTH; i++) begin
        masks[i][k] = column[i];
      end
      column = crc_shift(column, 1'b0);
    end
    return masks;
  endfunction

  function automatic logic [11:0][11:0] crc_seed_masks();
    logic [11:0][11:0] masks;
    logic [11:0] column;
    for (int j = 0; j < CRC_WIDTH; j++) begin
      column = 12'(1) << j;
      for (int k = 0; k < CRC_MESSAGE_WIDTH; k++) begin
        column = crc_shift(column, 1'b0);
      end
      for (int i = 0; i < CRC_WIDTH; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [11:0][CRC_MESSAGE_WIDTH-1:0] CRC_MESSAGE_MASK = crc_message_masks();
  localparam logic [11:0][11:0] CRC_SEED_MASK = crc_seed_masks();

  function automatic logic [11:0] crc_payload_share(input logic [255:0] payload);
    logic [11:0] share;
    for (int i = 0; i < CRC_WIDTH; i++) begin
      share[i] = ^(payload & CRC_MESSAGE_MASK[i][CRC_MESSAGE_WIDTH-1:HEADER_WIDTH]);
    end
    return share;
  endfunction

  function automatic logic [11:0] crc_header_share(input logic [15:0] header);
    logic [11:0] share;
    for (int i = 0; i < CRC_WIDTH; i++) begin
      share[i] = ^(header & CRC_MESSAGE_MASK[i][HEADER_WIDTH-1:0]);
    end
    return share;
  endfunction

  function automatic logic [11:0] crc_seed_share(input logic [11:0] start);
    logic [11:0] share;
    for (int i = 0; i < CRC_WIDTH; i++) begin
      share[i] = ^(start & CRC_SEED_MASK[i]);
    end
    return share;
  endfunction

  function automatic logic [11:0] crc_start(input logic sequenced, input logic [7:0] sequence_number);
    return sequenced ? CRC_SEQUENCED_START ^ {4'h0, sequence_number} : CRC_CONTROL_START;
  endfunction

  // control flit payloads
  function automatic logic [PAYLOAD_WIDTH-1:0] control_payload(
    input logic [3:0] control_type,
    input logic [7:0] ack_count,
    input logic [7:0] credit_count,
    input logic [7:0] sequence_number
  );
    logic [PAYLOAD_WIDTH-1:0] payload;
    payload = '0;
    payload[CONTROL_TYPE_LSB +: CONTROL_TYPE_WIDTH] = control_type;
    payload[CONTROL_ACK_LSB +: CONTROL_COUNT_WIDTH] = ack_count;
    payload[CONTROL_CREDIT_LSB +: CONTROL_COUNT_WIDTH] = credit_count;
    payload[CONTROL_SEQUENCE_LSB +: CONTROL_COUNT_WIDTH] = sequence_number;
    return payload;
  endfunction

  function automatic logic [PAYLOAD_WIDTH-1:0] training_payload(
    input logic [3:0] training_index,
    input logic [1:0] round,
    input logic [1:0] echo,
    input logic       seen,
    input logic       new_session,
    input logic       up,
    input logic [7:0] spent
  );
    logic [PAYLOAD_WIDTH-1:0] payload;
    payload = '0;
    payload[CONTROL_TYPE_LSB +: CONTROL_TYPE_WIDTH] = CONTROL_TRAINING;
    payload[CONTROL_UP_BIT] = up;
    payload[CONTROL_CREDIT_LSB +: CONTROL_COUNT_WIDTH] = spent;
    payload[CONTROL_ECHO_LSB +: TRAINING_ROUND_WIDTH] = echo;
    payload[CONTROL_NEW_SESSION_BIT] = new_session;
    payload[CONTROL_SEEN_BIT] = seen;
    payload[CONTROL_ROUND_LSB +: TRAINING_ROUND_WIDTH] = round;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      payload[LANE_DATA_WIDTH*lane + TRAINING_INDEX_LSB +: TRAINING_INDEX_WIDTH] = training_index;
      payload[LANE_DATA_WIDTH*lane + TRAINING_MARKER_LSB +: TRAINING_MARKER_WIDTH] = TRAINING_MARKER;
    end
    return payload;
  endfunction

  // lane N word = {control byte N, payload[64N+63:64N]} at [72N+71:72N]
  function automatic logic [FLIT_WIDTH-1:0] flit_words(
    input logic [PAYLOAD_WIDTH-1:0] payload,
    input logic [11:0]              crc,
    input logic [15:0]              header
  );
    logic [FLIT_WIDTH-1:0] words;
    logic [CONTROL_FIELD_WIDTH-1:0] field;
    field = {crc, header};
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      words[LANE_WORD_WIDTH*lane +: LANE_DATA_WIDTH] = payload[LANE_DATA_WIDTH*lane +: LANE_DATA_WIDTH];
      words[LANE_WORD_WIDTH*lane + LANE_DATA_WIDTH + WORD_VALID_BIT] = 1'b1;
      words[LANE_WORD_WIDTH*lane + LANE_DATA_WIDTH + LANE_FIELD_LSB +: FIELD_BITS_PER_LANE] =
        field[FIELD_BITS_PER_LANE*lane +: FIELD_BITS_PER_LANE];
    end
    return words;
  endfunction

  function automatic logic [PAYLOAD_WIDTH-1:0] flit_payload(input logic [FLIT_WIDTH-1:0] words);
    logic [PAYLOAD_WIDTH-1:0] payload;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      payload[LANE_DATA_WIDTH*lane +: LANE_DATA_WIDTH] = words[LANE_WORD_WIDTH*lane +: LANE_DATA_WIDTH];
    end
    return payload;
  endfunction

  function automatic logic [CONTROL_FIELD_WIDTH-1:0] flit_field(input logic [FLIT_WIDTH-1:0] words);
    logic [CONTROL_FIELD_WIDTH-1:0] field;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      field[FIELD_BITS_PER_LANE*lane +: FIELD_BITS_PER_LANE] =
        words[LANE_WORD_WIDTH*lane + LANE_DATA_WIDTH + LANE_FIELD_LSB +: FIELD_BITS_PER_LANE];
    end
    return field;
  endfunction

endpackage
