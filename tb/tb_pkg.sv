`timescale 1ns/1fs

package tb_pkg;

  localparam logic [23:0] MARKER = 24'h5AC396;
  localparam logic [15:0] TRAINING_HEADER = 16'h0FFC;
  localparam logic [11:0] CRC_POLY = 12'h80F;

  // run-wide state
  int unsigned error_count = 0;
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;
  real core_period = 0.66667;
  real link_period = 0.8333375;

  // The earliest return of a count on the neighbor's lane 0, in link cycles
  // from the port's launch of the flit that it covers. The output edge adds 0
  // to 1 link cycle and the last lane about 0.6 more, so the neighbor's share
  // as the specification measures it is about 6.1 to 7.1 link cycles, 6.8 on
  // average over the clock phases, the minimal neighbor's.
  localparam real NEIGHBOR_SHARE_LINK_CYCLES = 5.4;

  // The same for the cases that measure no read rate. The NAK at the last
  // credit in crc_errors and nak_wait needs the port's credits to run down
  // while its NAK is pending, which a neighbor at 5.4 did not give at some
  // clock phases.
  localparam real CASE_SHARE_LINK_CYCLES = 6.0;

  // The port's receive FIFO writes and its credits, where a top around the
  // bench watches them. A refused push is one that the FIFO did not accept or
  // that found its write level at the depth.
  bit port_watched = 0;
  int unsigned port_refused_pushes [4] = '{0, 0, 0, 0};
  int unsigned port_fifo_deepest = 0;
  int port_credits = 0;

  // Answers that the port takes in UP with a count other than its P, and
  // the count less P of the last, which is the number of the far end's
  // flits that it discarded uncounted.
  int unsigned port_answers_in_up = 0;
  int port_answer_shortfall = 0;

  // A build with the late synchronizer model gets the specification's bounds
  // for a first stage that resolves one edge late.
`ifdef LATE_SYNC
  localparam int LATE_EDGES = 1;
`else
  localparam int LATE_EDGES = 0;
`endif

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // xorshift generator, so that every simulator draws the same sequence
  function automatic void seed_random(input longint unsigned seed);
    rng_state = seed * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    if (high <= low) return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // crc, one byte a step, msb first
  logic [11:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int i = 0; i < 256; i++) begin
      logic [11:0] value;
      value = 12'(i) << 4;
      for (int b = 0; b < 8; b++) value = value[11] ? ((value << 1) ^ CRC_POLY) : (value << 1);
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [11:0] crc12(input logic [255:0] payload, input logic [15:0] header,
                                        input logic [11:0] start);
    logic [271:0] message;
    logic [11:0] crc;
    logic [7:0] index;
    if (!crc_table_ready) build_crc_table();
    message = {payload, header};
    crc = start;
    for (int i = 33; i >= 0; i--) begin
      index = crc[11:4] ^ message[8*i +: 8];
      crc = {crc[3:0], 8'h00} ^ crc_table[index];
    end
    return crc;
  endfunction

  // reference for the table form, used once at start
  function automatic logic [11:0] crc12_serial(input logic [255:0] payload, input logic [15:0] header,
                                               input logic [11:0] start);
    logic [271:0] message;
    logic [11:0] crc;
    message = {payload, header};
    crc = start;
    for (int i = 271; i >= 0; i--) begin
      logic feedback;
      feedback = crc[11] ^ message[i];
      crc = {crc[10:0], 1'b0} ^ (feedback ? CRC_POLY : 12'h000);
    end
    return crc;
  endfunction

  function automatic logic [11:0] crc_start(input bit sequenced, input logic [7:0] sequence_number);
    return sequenced ? (12'hFFF ^ {4'h0, sequence_number}) : 12'hEFF;
  endfunction

  // lane word {ctrl, data}, where ctrl[0] is word-valid and ctrl[7:1] carries F[7N+6:7N]
  typedef logic [71:0] lane_word_t;

  function automatic lane_word_t lane_word(input logic [255:0] payload, input logic [15:0] header,
                                           input logic [11:0] crc, input int lane);
    logic [27:0] field;
    field = {crc, header};
    return {field[7*lane +: 7], 1'b1, payload[64*lane +: 64]};
  endfunction

  function automatic bit has_marker(input lane_word_t word);
    return word[63:40] == MARKER;
  endfunction

  // two marked lane words and two of the header's three training values
  function automatic bit training_flit(input logic [255:0] payload, input logic [15:0] header);
    int markers;
    int votes;
    markers = 0;
    for (int lane = 0; lane < 4; lane++) markers += int'(payload[64*lane + 40 +: 24] == MARKER);
    votes = int'(header[1:0] == 2'd0) + int'(header[11]) + int'(header[10:2] == 9'h1FF);
    return markers >= 2 && votes >= 2;
  endfunction

  // far memory convention of the test environment
  function automatic logic [63:0] line_key(input logic [3:0] reticle, input logic [11:0] bank,
                                           input logic [47:0] addr);
    return {5'b0, reticle, bank, addr[47:5]};
  endfunction

  function automatic logic [255:0] initial_line(input logic [3:0] reticle, input logic [11:0] bank,
                                                input logic [47:0] addr);
    logic [255:0] line;
    logic [31:0] base;
    base = addr[36:5] * 32'h9E3779B1;
    for (int w = 0; w < 8; w++) line[32*w +: 32] = base ^ {reticle, bank, 13'b0, 3'(w)};
    return line;
  endfunction

  function automatic logic [255:0] merge_bytes(input logic [255:0] old_line, input logic [255:0] data,
                                               input logic [31:0] mask);
    logic [255:0] line;
    line = old_line;
    for (int i = 0; i < 32; i++) if (mask[i]) line[8*i +: 8] = data[8*i +: 8];
    return line;
  endfunction

  function automatic logic [7:0] logical_bank(input logic [47:0] a);
    return a[12:5] ^ a[20:13] ^ a[28:21] ^ a[36:29] ^ a[44:37] ^ {5'b0, a[47:45]};
  endfunction

  // one request at the port, with what the bench expects of it
  class Txn;
    int unsigned serial;
    logic [3:0] opcode;
    logic [9:0] tag;
    logic [47:0] addr;
    logic [31:0] mask;
    logic [255:0] wdata;
    logic [1:0] status;
    logic [255:0] data;
    bit far;
    logic [3:0] reticle;
    logic [11:0] bank;
    bit data_unknown;
    bit may_vanish;
    bit dropped;
    bit far_error_required;
    bit far_error_allowed;
    bit at_far;
    bit rsp_driven;
    realtime accept_time;
    realtime header_time;
    int unsigned accept_number;
    int unsigned header_number;
    realtime data_time;
    realtime rsp_capture;
    int index;

    function new();
      serial = 0;
      opcode = 0;
      tag = 0;
      addr = 0;
      mask = 0;
      wdata = 0;
      status = 0;
      data = 0;
      far = 0;
      reticle = 0;
      bank = 0;
      data_unknown = 0;
      may_vanish = 0;
      dropped = 0;
      far_error_required = 0;
      far_error_allowed = 0;
      at_far = 0;
      rsp_driven = 0;
      accept_time = 0;
      header_time = 0;
      accept_number = 0;
      header_number = 0;
      data_time = 0;
      rsp_capture = 0;
      index = -1;
    endfunction
  endclass

  // the port's outcome rules, applied in acceptance order
  class PortModel;
    logic [33:0] active [256];
    logic [33:0] shadow [256];
    logic [16:0] failed [16];
    logic [255:0] memory [logic [63:0]];
    bit unknown_line [logic [63:0]];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int i = 0; i < 256; i++) begin
        active[i] = '0;
        shadow[i] = '0;
      end
      for (int i = 0; i < 16; i++) failed[i] = '0;
    endfunction

    function bit is_failed(input logic [15:0] target);
      for (int i = 0; i < 16; i++) if (failed[i][16] && failed[i][15:0] == target) return 1;
      return 0;
    endfunction

    function logic [255:0] read_line(input logic [63:0] key, input logic [3:0] reticle,
                                     input logic [11:0] bank, input logic [47:0] addr);
      if (memory.exists(key)) return memory[key];
      return initial_line(reticle, bank, addr);
    endfunction

    function void mark_unknown(input Txn t);
      if (t.far && t.opcode == 1) unknown_line[line_key(t.reticle, t.bank, t.addr)] = 1;
    endfunction

    function void predict(input Txn t);
      logic [33:0] entry;
      logic [15:0] target;
      logic [63:0] key;
      t.status = 2'd0;
      t.data = '0;
      t.far = 0;
      case (t.opcode)
        4'd0, 4'd1: begin
          entry = active[logical_bank(t.addr)];
          if (!entry[33]) begin
            t.status = 2'd2;
          end else begin
            if (!entry[32] && !is_failed(entry[31:16])) target = entry[31:16];
            else if (!is_failed(entry[15:0])) target = entry[15:0];
            else t.status = 2'd2;
            if (t.status == 2'd0) begin
              t.far = 1;
              t.reticle = target[15:12];
              t.bank = target[11:0];
              key = line_key(t.reticle, t.bank, t.addr);
              if (t.addr[47:46] == 2'b11) begin
                t.status = 2'd1;
              end else if (t.opcode == 4'd0) begin
                t.data = read_line(key, t.reticle, t.bank, t.addr);
                t.data_unknown = unknown_line.exists(key);
              end else begin
                memory[key] = merge_bytes(read_line(key, t.reticle, t.bank, t.addr), t.wdata, t.mask);
              end
            end
          end
        end
        4'd2: begin
          case (t.addr[9:8])
            2'd0: shadow[t.addr[7:0]] = t.wdata[33:0];
            2'd1: if (t.addr[7:4] != 0) t.status = 2'd3; else failed[t.addr[3:0]] = t.wdata[16:0];
            default: t.status = 2'd3;
          endcase
        end
        4'd3: begin
          case (t.addr[9:8])
            2'd0: t.data = 256'(shadow[t.addr[7:0]]);
            2'd1: if (t.addr[7:4] != 0) t.status = 2'd3; else t.data = 256'(failed[t.addr[3:0]]);
            2'd2: t.data = 256'(active[t.addr[7:0]]);
            default: t.status = 2'd3;
          endcase
        end
        4'd4: begin
          for (int i = 0; i < 256; i++) begin
            logic [33:0] held;
            held = active[i];
            active[i] = shadow[i];
            shadow[i] = held;
          end
        end
        default: t.status = 2'd3;
      endcase
    endfunction
  endclass

  // expected responses in request order and expected request flits in link order
  class Scoreboard;
    PortModel model;
    Txn expected [$];
    Txn far_queue [$];
    int unsigned accepted = 0;
    int unsigned answered = 0;
    int unsigned dropped = 0;
    int unsigned far_errors_seen = 0;
    int unsigned serial = 0;

    function new();
      model = new();
    endfunction

    function void accept(input Txn t, input realtime when);
      t.serial = serial++;
      t.accept_time = when;
      model.predict(t);
      expected.push_back(t);
      if (t.far) far_queue.push_back(t);
      accepted++;
    endfunction

    // the port's core reset dropped every outstanding request
    function void drop_all();
      foreach (expected[i]) begin
        expected[i].may_vanish = 1;
        model.mark_unknown(expected[i]);
      end
      foreach (far_queue[i]) begin
        far_queue[i].may_vanish = 1;
        far_queue[i].dropped = 1;
      end
      dropped += expected.size();
      expected.delete();
      model.core_reset();
    endfunction

    // the neighbor's core reset: a far request whose answer was not on the
    // lanes is answered far-side error, and never reaches the new session
    function void far_reset();
      foreach (expected[i]) begin
        Txn t;
        t = expected[i];
        if (t.far && !t.rsp_driven) begin
          t.far_error_required = 1;
          t.may_vanish = 1;
          t.dropped = 1;
          model.mark_unknown(t);
        end
      end
    endfunction

    // As far_reset, but the newest requests can still stand in S1 to S4 when
    // the port's session is cleared and go to the new session, so they may
    // have either outcome.
    function void far_reset_unsure(input int unsigned newest);
      int unsigned left;
      left = newest;
      for (int i = expected.size() - 1; i >= 0; i--) begin
        Txn t;
        t = expected[i];
        if (!t.far || t.rsp_driven) continue;
        if (left > 0) begin
          left--;
          if (!t.far_error_required) t.far_error_allowed = 1;
          t.may_vanish = 1;
        end else begin
          t.far_error_required = 1;
          t.far_error_allowed = 0;
          t.may_vanish = 1;
          t.dropped = 1;
        end
        model.mark_unknown(t);
      end
    endfunction

    // at a new session nothing that the port dropped can still arrive
    function void purge_dropped();
      Txn kept [$];
      foreach (far_queue[i]) if (!far_queue[i].dropped) kept.push_back(far_queue[i]);
      far_queue = kept;
    endfunction

    function bit request_matches(input Txn t, input logic [1:0] kind, input logic [255:0] payload);
      if (t.opcode == 4'd0 && kind != 2'd1) return 0;
      if (t.opcode == 4'd1 && kind != 2'd2) return 0;
      return payload[47:0] == t.addr && payload[51:48] == t.reticle && payload[63:52] == t.bank;
    endfunction

    // the next request flit that the neighbor accepts, passing over requests
    // that a reset may have removed
    function Txn next_far(input logic [1:0] kind, input logic [255:0] payload);
      while (far_queue.size() > 0 && far_queue[0].may_vanish && !request_matches(far_queue[0], kind, payload))
        void'(far_queue.pop_front());
      if (far_queue.size() == 0) return null;
      return far_queue.pop_front();
    endfunction

    function void check_response(input logic [9:0] tag, input logic [1:0] status, input logic [255:0] data);
      Txn t;
      if (expected.size() == 0) begin
        fail($sformatf("response tag %0d status %0d with no request outstanding", tag, status));
        return;
      end
      t = expected.pop_front();
      answered++;
      if (tag != t.tag) begin
        fail($sformatf("response tag %0d, expected tag %0d (request %0d, opcode %0d, addr %h)",
                       tag, t.tag, t.serial, t.opcode, t.addr));
        return;
      end
      if (t.far_error_required || (t.far_error_allowed && status == 2'd1)) begin
        if (status != 2'd1)
          fail($sformatf("tag %0d: status %0d, expected far-side error after the neighbor's reset", tag, status));
        else if (data != 0)
          fail($sformatf("tag %0d: far-side error with nonzero data", tag));
        far_errors_seen++;
        return;
      end
      if (status != t.status) begin
        fail($sformatf("tag %0d (request %0d, opcode %0d, addr %h): status %0d, expected %0d",
                       tag, t.serial, t.opcode, t.addr, status, t.status));
        return;
      end
      if (!t.data_unknown && data != t.data)
        fail($sformatf("tag %0d (request %0d, opcode %0d, addr %h): data %h, expected %h",
                       tag, t.serial, t.opcode, t.addr, data, t.data));
    endfunction
  endclass

  Scoreboard board;

  // a flit written to a transmit lane FIFO of the bench's link end
  class OutFlit;
    logic [255:0] payload;
    logic [15:0] header;
    logic [11:0] crc;
    realtime written;
    bit training;
    bit sequenced;
    logic [7:0] sequence_number;
    int unsigned pops;
    int unsigned pop_epoch;
    bit seen;
    logic [1:0] round;
    logic [1:0] echo;
    Txn txn;

    function new();
      payload = '0;
      header = '0;
      crc = '0;
      written = 0;
      training = 0;
      sequenced = 0;
      sequence_number = 0;
      pops = 0;
      pop_epoch = 0;
      seen = 0;
      round = 0;
      echo = 0;
      txn = null;
    endfunction
  endclass

  // one flit on its way across the four lanes
  class LaneDrive;
    OutFlit flit;
    lane_word_t word [4];
    int lanes_done;
    bit good;
    bit clean;

    function new();
      flit = null;
      lanes_done = 0;
      good = 0;
      clean = 0;
      for (int i = 0; i < 4; i++) word[i] = '0;
    endfunction
  endclass

  // a lane word in a receive FIFO, with what the credit check needs
  typedef struct {
    realtime captured;
    realtime launched;
    realtime count_due;
    int unsigned number;
    bit training;
    int unsigned written;
    int unsigned start_written;
    int unsigned epoch;
    int unsigned reported;
    int unsigned taken;
    int unsigned driven;
    int unsigned behind;
  } word_info_t;

  // a far bank's answer, waiting for its turn on the link
  class Answer;
    Txn txn;
    logic [1:0] kind;
    logic [8:0] index;
    bit error;
    logic [255:0] data;
    longint unsigned ready_cycle;

    function new();
      txn = null;
      kind = 0;
      index = 0;
      error = 0;
      data = '0;
      ready_cycle = 0;
    endfunction
  endclass

endpackage
