`timescale 1ns/1fs

module tb_mfp;
  import tb_pkg::*;

  // clocks
  logic core_clk;
  logic link_clk;
  logic neighbor_clk;
  logic rx0_clk;
  logic rx1_clk;
  logic rx2_clk;
  logic rx3_clk;
  wire [3:0] rx_clk = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  real link_stretch = 1.0;
  real link_phase = 0.0;
  real neighbor_phase = 0.0;
  real rx_phase [4];
  bit clocks_go = 0;

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic [3:0] rx_rst_n;
  logic neighbor_rst_n;
  bit capture_on = 0;

  // ports
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic req_valid;
  wire req_ready;
  logic [3:0] req_opcode;
  logic [9:0] req_tag;
  logic [47:0] req_addr;
  logic [31:0] req_mask;
  logic [255:0] req_wdata;
  wire [3:0][63:0] tx_data;
  wire [3:0][7:0] tx_ctrl;
  wire [3:0] tx_clk;
  wire [3:0][63:0] rx_data;
  wire [3:0][7:0] rx_ctrl;
  wire rsp_valid;
  logic rsp_ready;
  wire [1:0] rsp_status;
  wire [9:0] rsp_tag;
  wire [255:0] rsp_data;

  mfp dut (
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_opcode (req_opcode),
    .req_tag    (req_tag),
    .req_addr   (req_addr),
    .req_mask   (req_mask),
    .req_wdata  (req_wdata),
    .tx0_data   (tx_data[0]),
    .tx0_ctrl   (tx_ctrl[0]),
    .tx0_clk    (tx_clk[0]),
    .tx1_data   (tx_data[1]),
    .tx1_ctrl   (tx_ctrl[1]),
    .tx1_clk    (tx_clk[1]),
    .link_clk   (link_clk),
    .tx2_data   (tx_data[2]),
    .tx2_ctrl   (tx_ctrl[2]),
    .tx2_clk    (tx_clk[2]),
    .tx3_data   (tx_data[3]),
    .tx3_ctrl   (tx_ctrl[3]),
    .tx3_clk    (tx_clk[3]),
    .core_clk   (core_clk),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx0_data   (rx_data[0]),
    .rx0_ctrl   (rx_ctrl[0]),
    .rx0_clk    (rx0_clk),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx1_data   (rx_data[1]),
    .rx1_ctrl   (rx_ctrl[1]),
    .rx1_clk    (rx1_clk),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx2_data   (rx_data[2]),
    .rx2_ctrl   (rx_ctrl[2]),
    .rx2_clk    (rx2_clk),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx3_data   (rx_data[3]),
    .rx3_ctrl   (rx_ctrl[3]),
    .rx3_clk    (rx3_clk),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_status (rsp_status),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data),
    .scan_out   (scan_out)
  );

  neighbor_link neighbor (
    .far_role   (1'b1),
    .core_clk   (neighbor_clk),
    .rst_n      (neighbor_rst_n),
    .capture_on (capture_on),
    .in_clk     (tx_clk),
    .in_data    (tx_data),
    .in_ctrl    (tx_ctrl),
    .out_clk    (rx_clk),
    .out_data   (rx_data),
    .out_ctrl   (rx_ctrl)
  );

  // transmit launch edge
  // The lane outputs are timed with a multicycle path of 0 against the
  // falling edge of their forwarded clock, which holds only while data and
  // clock leave on the same link_clk edge. Every change of a lane's data or
  // control must therefore come in the time step of a falling edge of txN_clk.
  realtime tx_fall_time [4];
  realtime tx_change_time [4];
  bit tx_changed [4];
  int unsigned tx_launches_checked = 0;

  // Event loops rather than always blocks, so that no simulator takes the
  // recording of a change for combinational logic.
  for (genvar lane = 0; lane < 4; lane++) begin : g_launch
    initial forever begin
      @(negedge tx_clk[lane]);
      tx_fall_time[lane] = $realtime;
    end

    initial forever begin
      @(tx_data[lane] or tx_ctrl[lane]);
      tx_change_time[lane] = $realtime;
      tx_changed[lane] = 1;
    end

    always @(posedge tx_clk[lane]) begin
      if (tx_changed[lane] && capture_on) begin
        if (tx_change_time[lane] != tx_fall_time[lane])
          fail($sformatf("lane %0d data changed at %0.3f ns, not with the falling edge of tx%0d_clk at %0.3f ns",
                         lane, tx_change_time[lane], lane, tx_fall_time[lane]));
        tx_launches_checked++;
      end
      tx_changed[lane] = 0;
    end
  end

  // every edge is placed from time zero, so the ratio of the link and core
  // periods stays exactly 1.25 however long the run
  function automatic realtime edge_delay(input real phase, input real half, input longint edge_number);
    realtime target;
    target = phase + edge_number * half;
    return (target > $realtime) ? target - $realtime : 0.0;
  endfunction

  initial begin
    core_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(0.0, core_period / 2.0, k));
      core_clk = !k[0];
    end
  end

  initial begin
    link_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(link_phase, link_period * link_stretch / 2.0, k));
      link_clk = !k[0];
    end
  end

  initial begin
    neighbor_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(neighbor_phase, core_period / 2.0, k));
      neighbor_clk = !k[0];
    end
  end

  initial begin
    rx0_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(rx_phase[0], link_period / 2.0, k));
      rx0_clk = !k[0];
    end
  end

  initial begin
    rx1_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(rx_phase[1], link_period / 2.0, k));
      rx1_clk = !k[0];
    end
  end

  initial begin
    rx2_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(rx_phase[2], link_period / 2.0, k));
      rx2_clk = !k[0];
    end
  end

  initial begin
    rx3_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(rx_phase[3], link_period / 2.0, k));
      rx3_clk = !k[0];
    end
  end

  // run state
  string test_name = "workload";
  longint unsigned seed = 1;
  longint unsigned cycle = 0;
  bit monitor_on = 0;
  int unsigned core_low_cycles = 0;
  int unsigned since_core_release = 100000;
  bit core_dropped = 0;
  realtime run_limit = 40000.0;
  longint unsigned last_progress = 0;

  // request driver
  Txn request_queue [$];
  Txn current = null;
  int unsigned next_tag = 0;
  int gap_percent = 0;
  int gap_longest = 0;
  int gap_left = 0;
  bit gap_sweep = 0;
  int gap_length = 0;
  int unsigned stream_left = 0;
  bit hold_requests = 0;
  bit far_outcome_open = 0;
  int stream_write_percent = 0;
  int stream_error_percent = 0;
  int stream_config_percent = 0;
  bit stream_repeat_address = 0;
  int stream_banks = 256;
  logic [47:0] last_write_address = 0;

  // response side
  int rsp_ready_percent = 100;
  int rsp_ready_left = -1;
  bit response_held = 0;
  logic [9:0] held_tag;
  logic [1:0] held_status;
  logic [255:0] held_data;
  int unsigned head_seen_serial = 32'hFFFFFFFF;
  bit check_response_bound = 1;
  realtime last_transfer = 0;
  bit check_request_bound = 0;
  real worst_response_cycles = 0.0;
  real worst_header_cycles = 0.0;
  int unsigned response_bounds_checked = 0;
  int unsigned request_bounds_checked = 0;

  // directed stream from the reference model
  logic [351:0] directed_request [0:1023];
  logic [271:0] directed_expect [0:1023];
  int directed_count = 0;
  int directed_next_check = -1;
  int unsigned directed_first_serial = 0;
  int unsigned directed_checked = 0;

  function automatic logic [47:0] random_address(input int error_percent);
    logic [47:0] a;
    a = {random32(), random32()};
    if (chance(error_percent)) a[47:46] = 2'b11;
    else if (a[47:46] == 2'b11) a[47] = 1'b0;
    return a;
  endfunction

  function automatic Txn make_request(input logic [3:0] opcode, input logic [47:0] addr,
                                      input logic [31:0] mask, input logic [255:0] wdata);
    Txn t;
    t = new();
    t.opcode = opcode;
    t.tag = 10'(next_tag);
    next_tag++;
    t.addr = addr;
    t.mask = mask;
    t.wdata = wdata;
    return t;
  endfunction

  function automatic void issue(input logic [3:0] opcode, input logic [47:0] addr,
                                input logic [31:0] mask, input logic [255:0] wdata);
    request_queue.push_back(make_request(opcode, addr, mask, wdata));
  endfunction

  function automatic Txn stream_request();
    int roll;
    logic [47:0] a;
    roll = random_range(0, 99);
    if (roll < stream_config_percent)
      return make_request(4'd3, {38'b0, 2'(random_range(0, 2)), 8'(random32())}, '0, '0);
    if (stream_repeat_address && chance(20)) a = last_write_address;
    else a = random_address(stream_error_percent);
    if (stream_banks < 256) a[12:5] = a[12:5] ^ logical_bank(a) ^ 8'(random_range(0, stream_banks - 1));
    if (roll < stream_config_percent + stream_write_percent) begin
      last_write_address = a;
      return make_request(4'd1, a, random32(), random256());
    end
    return make_request(4'd0, a, random32(), random256());
  endfunction

  always @(posedge core_clk) begin : driver
    bit taken;
    cycle++;
    taken = monitor_on && req_valid && (req_ready === 1'b1);
    if (taken) begin
      current.accept_number = neighbor.in_words[0];
      board.accept(current, $realtime);
      if (far_outcome_open && current.far) begin
        current.far_error_allowed = 1;
        current.may_vanish = 1;
        board.model.mark_unknown(current);
      end
      current = null;
      last_progress = cycle;
    end
    if (current == null) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!hold_requests && request_queue.size() > 0) begin
        current = request_queue.pop_front();
      end else if (!hold_requests && stream_left > 0) begin
        current = stream_request();
        stream_left--;
      end
      if (current != null) begin
        if (gap_sweep) begin
          gap_left = gap_length;
          gap_length = (gap_length + 1) % (gap_longest + 1);
        end else if (gap_percent > 0 && chance(gap_percent)) begin
          gap_left = random_range(1, gap_longest);
        end
      end
    end
    req_valid <= current != null;
    if (current != null) begin
      req_opcode <= current.opcode;
      req_tag <= current.tag;
      req_addr <= current.addr;
      req_mask <= current.mask;
      req_wdata <= current.wdata;
    end
  end

  // response monitor and the port's reset rules
  function automatic void check_bounds(input Txn t);
    realtime bound;
    realtime data_bound;
    real port_link_period;
    port_link_period = link_period * link_stretch;
    if (check_request_bound && t.far && t.header_time > 0) begin
      bound = t.accept_time + 5.0 * core_period + (3.5 + LATE_EDGES) * port_link_period +
              (t.header_number - t.accept_number) * port_link_period + 0.001;

      // the data flit also waits one link cycle behind its own header
      data_bound = bound + core_period;
      if (t.header_time + port_link_period + 0.001 > data_bound) data_bound = t.header_time + port_link_period + 0.001;
      request_bounds_checked++;
      if ((t.header_time - t.accept_time) / core_period > worst_header_cycles)
        worst_header_cycles = (t.header_time - t.accept_time) / core_period;
      if (t.header_time > bound)
        fail($sformatf("tag %0d: header on the lane pins %0.3f ns after acceptance, bound %0.3f ns with %0d flits ahead of it",
                       t.tag, t.header_time - t.accept_time, bound - t.accept_time, t.header_number - t.accept_number));
      if (t.opcode == 4'd1 && t.data_time > data_bound)
        fail($sformatf("tag %0d: write data on the lane pins %0.3f ns after acceptance, bound %0.3f ns",
                       t.tag, t.data_time - t.accept_time, data_bound - t.accept_time));
    end
  endfunction

  // the response bound gains a cycle only when a data bank can be full
  function automatic int unsigned data_rows_in_use();
    int unsigned rows;
    rows = 0;
    foreach (board.expected[i]) if (board.expected[i].far && board.expected[i].opcode == 4'd0 && board.expected[i].rsp_driven) rows++;
    return rows;
  endfunction

  always @(posedge core_clk) begin : monitor
    Txn head;
    bit taken;
    realtime bound;
    if (core_rst_n === 1'b0) begin
      core_low_cycles++;
      since_core_release = 0;
    end else begin
      core_low_cycles = 0;
      if (since_core_release < 100000) since_core_release++;
    end
    if (monitor_on) begin
      if ($isunknown(rsp_valid) || $isunknown(req_ready))
        fail($sformatf("req_ready %b or rsp_valid %b unknown", req_ready, rsp_valid));
      // Transfers on the first three edges after core_rst_n falls are real,
      // and the reset drops the requests taken in them. From the fourth (the
      // fifth with a late synchronizer) the synchronized reset acts, and no
      // port may take a transfer.
      if (core_low_cycles >= 4 + LATE_EDGES) begin
        if (rsp_valid === 1'b1 || req_ready === 1'b1)
          fail($sformatf("rsp_valid %b, req_ready %b on core edge %0d of the reset", rsp_valid, req_ready,
                         core_low_cycles));
        if (!core_dropped) begin
          board.drop_all();
          core_dropped = 1;
          response_held = 0;
        end
      end
      if (core_rst_n === 1'b1) core_dropped = 0;
      if (since_core_release > 0 && since_core_release <= 256 && req_ready === 1'b1)
        fail($sformatf("req_ready high %0d cycles after the core reset, before the 256-cycle sweep", since_core_release));

      if (rsp_valid === 1'b1 && ($isunknown(rsp_tag) || $isunknown(rsp_status) || $isunknown(rsp_data)))
        fail($sformatf("rsp_valid high with unknown bits: tag %b status %b data %h", rsp_tag, rsp_status, rsp_data));
      taken = rsp_valid === 1'b1 && rsp_ready;
      if (response_held) begin
        if (rsp_valid !== 1'b1)
          fail("rsp_valid fell before the response was taken");
        else if (rsp_tag != held_tag || rsp_status != held_status || rsp_data != held_data)
          fail($sformatf("response changed while held: tag %0d to %0d", held_tag, rsp_tag));
      end
      if (rsp_valid === 1'b1 && board.expected.size() > 0) begin
        head = board.expected[0];
        if (head.serial != head_seen_serial) begin
          head_seen_serial = head.serial;
          if (check_response_bound && head.far && head.rsp_driven && !head.far_error_required) begin
            // lane FIFO write one lane cycle after capture, pop by the third core
            // edge after it (the fourth with a late synchronizer), and rsp_valid
            // seen at P+7
            bound = head.rsp_capture + link_period + (10.0 + LATE_EDGES) * core_period + 0.001;
            if (last_transfer + 7.0 * core_period + 0.001 > bound) bound = last_transfer + 7.0 * core_period + 0.001;
            if (data_rows_in_use() >= 256) bound += core_period;
            response_bounds_checked++;
            if (($realtime - head.rsp_capture) / core_period > worst_response_cycles)
              worst_response_cycles = ($realtime - head.rsp_capture) / core_period;
            if ($realtime > bound)
              fail($sformatf("tag %0d: rsp_valid seen %0.3f ns after the response was captured, bound %0.3f ns",
                             head.tag, $realtime - head.rsp_capture, bound - head.rsp_capture));
          end
        end
      end
      if (taken) begin
        if (board.expected.size() > 0) check_bounds(board.expected[0]);
        if (directed_next_check >= 0 && board.expected.size() > 0 &&
            board.expected[0].serial == directed_first_serial + directed_checked && directed_checked < directed_count) begin
          logic [271:0] line;
          line = directed_expect[directed_checked];
          if (rsp_tag != line[265:256] || rsp_status != line[269:268] || rsp_data != line[255:0])
            fail($sformatf("directed response %0d: tag %0d status %0d data %h, the reference model gives tag %0d status %0d data %h",
                           directed_checked, rsp_tag, rsp_status, rsp_data, line[265:256], line[269:268], line[255:0]));
          directed_checked++;
        end
        board.check_response(rsp_tag, rsp_status, rsp_data);
        last_progress = cycle;
        last_transfer = $realtime;
        if (rsp_ready_left > 0) rsp_ready_left--;
      end
      response_held = rsp_valid === 1'b1 && !rsp_ready && core_low_cycles < 4;
      held_tag = rsp_tag;
      held_status = rsp_status;
      held_data = rsp_data;
    end
    if (rsp_ready_left >= 0) rsp_ready <= rsp_ready_left > 0;
    else rsp_ready <= (rsp_ready_percent >= 100) ? 1'b1 : chance(rsp_ready_percent);
  end

  // watchdog
  always @(posedge core_clk) begin
    if (monitor_on && board.expected.size() > 0 && cycle - last_progress > 20000) begin
      fail($sformatf("no progress for 20000 core cycles with %0d requests outstanding", board.expected.size()));
      finish_run();
    end
    if ($realtime > run_limit) begin
      fail($sformatf("watchdog: the run passed %0.0f ns", run_limit));
      finish_run();
    end
  end

  // test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(neighbor.state == 2 && neighbor.peer_up_seen && neighbor.expect_new_session == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("the link did not come up within 20000 core cycles");
        finish_run();
      end
    end
  endtask

  task automatic wait_drained();
    while (request_queue.size() > 0 || current != null || stream_left > 0 || board.expected.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 || current != null || stream_left > 0) @(posedge core_clk);
  endtask

  function automatic logic [33:0] random_entry(input int failed_percent);
    logic [33:0] entry;
    entry = {1'b1, chance(failed_percent), 16'(random32()), 16'(random32())};
    return entry;
  endfunction

  task automatic configure_maps(input int failed_percent, input int failed_registers);
    for (int i = 0; i < 256; i++) issue(4'd2, {40'b0, i[7:0]}, '0, 256'(random_entry(failed_percent)));
    for (int i = 0; i < failed_registers; i++)
      issue(4'd2, {38'b0, 2'd1, 4'd0, i[3:0]}, '0, 256'({1'b1, 16'(random32())}));
    issue(4'd4, '0, '0, '0);
    wait_drained();
  endtask

  // the lowest logical banks only, quicker than writing the whole shadow copy
  task automatic map_banks(input int count);
    for (int i = 0; i < count; i++) issue(4'd2, {40'b0, i[7:0]}, '0, 256'(random_entry(0)));
    issue(4'd4, '0, '0, '0);
    wait_drained();
  endtask

  // with the neighbor holding every answer, the port stops at 512 requests awaiting one
  task automatic wait_tracker_full();
    int waited;
    waited = 0;
    while (neighbor.answers_ready.size() + neighbor.answers_waiting.size() < 512) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("only %0d requests reached the neighbor with every answer held, expected 512",
                       neighbor.answers_ready.size() + neighbor.answers_waiting.size()));
        finish_run();
      end
    end
    wait_cycles(60);
    if (neighbor.answers_ready.size() + neighbor.answers_waiting.size() != 512)
      fail($sformatf("%0d requests await an answer, more than the 512 tracker entries",
                     neighbor.answers_ready.size() + neighbor.answers_waiting.size()));
  endtask

  // resets held for exactly the given length
  task automatic pulse_resets(input bit core, input bit link, input logic [3:0] lanes, input real length);
    if (core) begin
      neighbor.expect_new_session = 1;
      neighbor.peer_seen_in_session = 0;
      neighbor.new_session_unsure_until = $realtime + 60.0 * core_period;
      core_rst_n = 0;
    end
    if (link) link_rst_n = 0;
    rx_rst_n = rx_rst_n & ~lanes;
    #(length);
    core_rst_n = 1;
    link_rst_n = 1;
    rx_rst_n = 4'hF;
  endtask

  task automatic neighbor_reset(input real length);
    neighbor_rst_n = 0;
    #(2.0 * link_period);
    board.far_reset();
    #(length - 2.0 * link_period);
    neighbor_rst_n = 1;
  endtask

  // once drained, an idle link goes quiet
  task automatic check_quiet();
    int unsigned port_words;
    int unsigned neighbor_flits;
    wait_cycles(100);
    port_words = neighbor.in_words[0];
    neighbor_flits = neighbor.flits_sent;
    wait_cycles(200);
    if (neighbor.in_words[0] != port_words || neighbor.flits_sent != neighbor_flits)
      fail($sformatf("idle link not quiet: the port wrote %0d flits and the neighbor %0d in 200 core cycles after 100 idle",
                     neighbor.in_words[0] - port_words, neighbor.flits_sent - neighbor_flits));
  endtask

  task automatic finish_run();
    if (board.expected.size() > 0)
      fail($sformatf("%0d requests never answered", board.expected.size()));
    note($sformatf("accepted %0d, answered %0d, dropped by core reset %0d, far-side errors after the neighbor's reset %0d",
                   board.accepted, board.answered, board.dropped, board.far_errors_seen));
    note($sformatf("neighbor: %0d flits in, %0d out, %0d CRC errors, %0d NAKs sent, %0d NAKs in, %0d replay starts in, %0d trainings, deepest FIFO %0d",
                   neighbor.flits_received, neighbor.flits_sent, neighbor.crc_errors, neighbor.naks_sent,
                   neighbor.naks_received, neighbor.replay_starts_received, neighbor.trainings, neighbor.max_fifo_level));
    note($sformatf("injected %0d toward the port, %0d toward the neighbor", neighbor.out_injected, neighbor.in_injected));
    note($sformatf("port flits on its last credit checked %0d, echo answers sent %0d, neighbor credit timeouts %0d",
                   neighbor.last_credit_flits, neighbor.echo_answers_sent, neighbor.credit_timeouts));
    note($sformatf("request bound checked on %0d, worst %0.2f core cycles; response bound checked on %0d, worst %0.2f core cycles",
                   request_bounds_checked, worst_header_cycles, response_bounds_checked, worst_response_cycles));
    note($sformatf("transmit launches checked against the forwarded clock's falling edge: %0d", tx_launches_checked));
    if (tx_launches_checked == 0) fail("no transmit launch was checked against the forwarded clock");
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // steady read stream, giving reads answered per 1000 core cycles
  task automatic measure_reads(input int warm, input int span, output real rate);
    int unsigned start;
    stream_write_percent = 0;
    stream_error_percent = 0;
    stream_config_percent = 0;
    stream_left = warm + span + 400;
    rsp_ready_percent = 100;
    wait_cycles(warm);
    start = board.answered;
    neighbor.share_clear();
    wait_cycles(span);
    rate = 1000.0 * real'(board.answered - start) / real'(span);
    note($sformatf("neighbor: %s", neighbor.share_summary()));
    stream_left = 0;
    wait_drained();
  endtask

  task automatic isolated_requests(input int count, input int spacing);
    check_request_bound = 1;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 3) issue(4'd1, random_address(0), random32(), random256());
      else issue(4'd0, random_address(0), '0, '0);
      wait_drained();
      wait_cycles(spacing);
    end
    check_request_bound = 0;
  endtask

  // runs
  task automatic run_workload();
    real rate;
    neighbor.share_link_cycles = neighbor.rate_share_link_cycles;
    configure_maps(0, 0);
    isolated_requests(8, 24);
    neighbor.answer_mode = 0;
    measure_reads(300, 2000, rate);
    $display("FIGURE reads_per_kcycle %0.1f", rate);
  endtask

  task automatic run_even_odd();
    real rate;
    neighbor.share_link_cycles = neighbor.rate_share_link_cycles;
    configure_maps(0, 0);
    neighbor.answer_mode = 2;
    measure_reads(400, 2000, rate);
    $display("FIGURE even_odd_reads_per_kcycle %0.1f", rate);
    if (rate < 790.0) fail($sformatf("even/odd answers give %0.1f reads per 1000 cycles, under 790", rate));
  endtask

  // reads taken and answered per 1000 core cycles of one window
  task automatic measure_read_rate(input int warm, input int span, output real answered_rate,
                                   output real taken_rate);
    int unsigned answered_start;
    int unsigned taken_start;
    stream_write_percent = 0;
    stream_error_percent = 0;
    stream_config_percent = 0;
    stream_left = warm + span + 400;
    rsp_ready_percent = 100;
    wait_cycles(warm);
    answered_start = board.answered;
    taken_start = board.accepted;
    neighbor.share_clear();
    wait_cycles(span);
    answered_rate = 1000.0 * real'(board.answered - answered_start) / real'(span);
    taken_rate = 1000.0 * real'(board.accepted - taken_start) / real'(span);
    stream_left = 0;
    wait_drained();
  endtask

  // The read rate at each neighbor share of the list, with answers in order
  // and in even/odd groups. The goals hold at the default share.
  task automatic run_read_rate();
    real shares [$];
    string list;
    string orders [2] = '{"in_order", "even_odd"};
    int modes [2] = '{0, 2};
    int warm [2] = '{300, 400};
    real goals [2] = '{799.0, 790.0};
    real at_default [2];
    bit listed;
    if ($value$plusargs("rate_shares=%s", list)) begin
      string item;
      item = "";
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (item.len() > 0) shares.push_back(item.atoreal());
          item = "";
        end else begin
          item = {item, list.substr(i, i)};
        end
      end
    end else begin
      shares = '{4.6, 5.5, 6.5, 7.5, 8.4, 9.5};
    end
    listed = 0;
    foreach (shares[i]) if (shares[i] == NEIGHBOR_SHARE_LINK_CYCLES) listed = 1;
    if (!listed) shares.push_back(NEIGHBOR_SHARE_LINK_CYCLES);
    shares.sort();

    configure_maps(0, 0);
    for (int order = 0; order < 2; order++) begin
      neighbor.answer_mode = modes[order];
      foreach (shares[i]) begin
        real answered;
        real taken;
        real rate;
        neighbor.share_link_cycles = shares[i];
        measure_read_rate(warm[order], 2000, answered, taken);
        rate = (taken < answered) ? taken : answered;
        if (shares[i] == NEIGHBOR_SHARE_LINK_CYCLES) at_default[order] = rate;
        $display("READ RATE %s share %0.2f reads_per_kcycle %0.1f answered %0.1f taken %0.1f count_return %0.2f %0.2f %0.2f",
                 orders[order], shares[i], rate, answered, taken, neighbor.share_least,
                 neighbor.share_counts > 0 ? neighbor.share_total / neighbor.share_counts : 0.0,
                 neighbor.share_most);
      end
    end
    neighbor.share_link_cycles = neighbor.rate_share_link_cycles;
    neighbor.answer_mode = 0;

    $display("READ RATE AT SHARE %0.2f in_order %0.1f even_odd %0.1f", NEIGHBOR_SHARE_LINK_CYCLES,
             at_default[0], at_default[1]);
    for (int order = 0; order < 2; order++)
      if (at_default[order] < goals[order])
        fail($sformatf("%s answers give %0.1f reads per 1000 core cycles with a neighbor share of %0.2f link cycles, under %0.1f",
                       orders[order], at_default[order], NEIGHBOR_SHARE_LINK_CYCLES, goals[order]));
  endtask

  task automatic run_mixed();
    configure_maps(10, 4);
    neighbor.answer_mode = 1;
    stream_write_percent = 35;
    stream_error_percent = 5;
    stream_config_percent = 3;
    stream_repeat_address = 1;
    gap_percent = 20;
    gap_longest = 12;
    rsp_ready_percent = 70;
    stream_left = 600;
    wait_drained();
    rsp_ready_percent = 20;
    stream_left = 150;
    wait_drained();
    rsp_ready_percent = 100;
  endtask

  task automatic run_directed();
    for (int i = 0; i < 1024; i++) begin
      directed_request[i] = '1;
      directed_expect[i] = '1;
    end
    $readmemh("tests/cases/directed_config.hex", directed_request);
    $readmemh("tests/cases/directed_config_expect.hex", directed_expect);
    directed_count = 0;
    while (directed_count < 1024 && directed_request[directed_count] !== '1 &&
           !$isunknown(directed_request[directed_count]) && directed_expect[directed_count] !== '1)
      directed_count++;
    if (directed_count == 0) begin
      fail("the directed stream tests/cases/directed_config.hex could not be read");
      return;
    end
    directed_first_serial = board.serial + request_queue.size() + (current != null);
    directed_checked = 0;
    directed_next_check = 0;
    for (int i = 0; i < directed_count; i++) begin
      Txn t;
      logic [351:0] line;
      line = directed_request[i];
      t = new();
      t.opcode = line[351:348];
      t.tag = line[345:336];
      t.addr = line[335:288];
      t.mask = line[287:256];
      t.wdata = line[255:0];
      request_queue.push_back(t);
    end
    wait_drained();
    if (directed_checked != directed_count)
      fail($sformatf("directed stream: %0d of %0d responses compared", directed_checked, directed_count));
    directed_next_check = -1;
    note($sformatf("directed stream: %0d responses agree with the reference model", directed_checked));
  endtask

  task automatic run_config();
    logic [47:0] a;
    logic [7:0] bank;
    neighbor.answer_mode = 1;
    run_directed();
    gap_percent = 0;

    // before the first swap after reset the active copy holds no map
    for (int i = 0; i < 8; i++) issue(4'd0, random_address(0), '0, '0);
    issue(4'd1, random_address(0), '1, random256());
    for (int i = 0; i < 16; i++) issue(4'd3, {38'b0, 2'd2, 8'(random32())}, '0, '0);

    // partly written shadow copy, then swap
    for (int i = 0; i < 256; i += 2) issue(4'd2, {40'b0, i[7:0]}, '0, 256'(random_entry(20)));
    for (int i = 0; i < 16; i++) issue(4'd3, {38'b0, 2'd0, 8'(random32())}, '0, '0);
    issue(4'd2, {38'b0, 2'd1, 4'd0, 4'd3}, '0, 256'({1'b1, 16'(random32())}));
    issue(4'd2, {38'b0, 2'd1, 4'd2, 4'd3}, '0, '1);
    issue(4'd2, {38'b0, 2'd2, 8'd5}, '0, '1);
    issue(4'd2, {38'b0, 2'd3, 8'd5}, '0, '1);
    issue(4'd3, {38'b0, 2'd3, 8'd5}, '0, '0);
    issue(4'd3, {38'b0, 2'd1, 4'd1, 4'd3}, '0, '0);
    for (int op = 5; op < 16; op++) issue(4'(op), random_address(0), '1, random256());
    issue(4'd4, '0, '0, '0);
    for (int i = 0; i < 80; i++) issue(chance(30) ? 4'd1 : 4'd0, random_address(5), random32(), random256());
    wait_drained();

    // failed-bank registers that hit primaries and spares, in traffic
    for (int i = 0; i < 256; i++) begin
      logic [33:0] entry;
      entry = random_entry(10);
      if (i % 8 == 1) entry[15:0] = entry[31:16];
      issue(4'd2, {40'b0, i[7:0]}, '0, 256'(entry));
    end
    issue(4'd4, '0, '0, '0);
    for (int i = 0; i < 16; i++) begin
      logic [33:0] entry;
      bank = 8'(random32());
      a = random_address(0);
      a[12:5] = a[12:5] ^ logical_bank(a) ^ bank;
      issue(4'd3, {38'b0, 2'd2, bank}, '0, '0);
      issue(4'd0, a, '0, '0);
      issue(4'd2, {38'b0, 2'd1, 4'd0, 4'(i)}, '0, 256'({1'b1, 16'(random32())}));
      issue(4'd0, a, '0, '0);
    end
    for (int i = 0; i < 100; i++) issue(chance(25) ? 4'd1 : 4'd0, random_address(3), random32(), random256());
    wait_drained();

    // swaps among outstanding requests, with configuration reads and writes between
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 30; i++) issue(chance(25) ? 4'd1 : 4'd0, random_address(3), random32(), random256());
      for (int i = 0; i < 256; i += 1 + 2 * round) issue(4'd2, {40'b0, i[7:0]}, '0, 256'(random_entry(15)));
      for (int i = 0; i < 12; i++) issue(chance(50) ? 4'd0 : 4'd3, random_address(0) & ~48'h300, '0, '0);
      issue(4'd4, '0, '0, '0);
      for (int i = 0; i < 8; i++) issue(4'd3, {38'b0, 2'(random_range(0, 2)), 8'(random32())}, '0, '0);
    end
    wait_drained();

    // failed-bank registers with the valid bit clear, holding the primary or
    // spare target of a mapped bank, fail neither
    for (int i = 0; i < 16; i++) begin
      logic [33:0] entry;
      logic [15:0] target;
      target = 16'(random32());
      issue(4'd2, {38'b0, 2'd1, 4'd0, 4'(i)}, '0, 256'({1'b0, target}));
      entry = random_entry(0);
      entry[32] = 1'b1;
      entry[15:0] = target;
      issue(4'd2, {40'b0, 8'(2 * i)}, '0, 256'(entry));
      entry = random_entry(0);
      entry[31:16] = target;
      issue(4'd2, {40'b0, 8'(2 * i + 1)}, '0, 256'(entry));
    end
    issue(4'd4, '0, '0, '0);
    for (int i = 0; i < 32; i++) begin
      a = random_address(0);
      a[12:5] = a[12:5] ^ logical_bank(a) ^ 8'(i);
      issue(4'd0, a, '0, '0);
    end
    issue(4'd3, {38'b0, 2'd1, 4'd0, 4'd9}, '0, '0);
    wait_drained();

    // configuration reads held while their answers wait
    rsp_ready_percent = 0;
    for (int i = 0; i < 12; i++) issue(4'd3, {38'b0, 2'd0, 8'(i)}, '0, '0);
    for (int i = 0; i < 12; i++) issue(4'd0, random_address(0), '0, '0);
    wait_cycles(200);
    rsp_ready_percent = 60;
    wait_drained();
    rsp_ready_percent = 100;
  endtask

  task automatic run_crc_errors();
    configure_maps(5, 2);
    neighbor.answer_mode = 1;
    neighbor.out_inject_permille = 8;
    neighbor.in_inject_permille = 8;
    neighbor.inject_kinds = 3'b011;
    stream_write_percent = 30;
    stream_error_percent = 3;
    gap_percent = 10;
    gap_longest = 30;
    stream_left = 700;
    wait_sent();
    neighbor.out_inject_permille = 0;
    neighbor.in_inject_permille = 0;
    wait_drained();
    if (neighbor.out_injected == 0 || neighbor.in_injected == 0)
      fail("no error was injected in one direction");

    // one NAK that draws no replay start
    neighbor.nak_ignore = 1;
    stream_left = 60;
    wait_cycles(20);
    neighbor.out_inject_next = 1;
    wait_drained();
    // the flit hit may be a control flit that holds up no answer, so the
    // repeat can come after the drain
    wait_cycles(150);
    if (neighbor.nak_repeats_received != 1)
      fail($sformatf("%0d NAK repeats after a NAK left unanswered, expected 1 (NAKs still to ignore: %0d)", neighbor.nak_repeats_received, neighbor.nak_ignore));
    nak_on_last_credit();
    nak_wait_without_credit();
  endtask

  // The neighbor holds its answers to a batch of reads, then sends them with
  // the first one corrupted and leaves the port's NAK unanswered. The port
  // drops the answers unchecked and spends a credit on each refresh for their
  // pops until one is left, which it must keep for the NAK repeat.
  task automatic nak_on_last_credit();
    int unsigned repeats;
    wait_drained();
    neighbor.answer_mode = 0;
    neighbor.answer_hold = 1;
    repeat (96) issue(4'd0, random_address(0), '0, '0);
    wait_sent();
    wait_cycles(100);
    repeats = neighbor.nak_repeats_received;
    neighbor.nak_ignore = 1;
    neighbor.out_inject_next = 1;
    neighbor.answer_hold = 0;
    wait_drained();
    if (neighbor.nak_repeats_received != repeats + 1)
      fail($sformatf("%0d NAK repeats after a NAK left unanswered on the last credit, expected 1",
                     neighbor.nak_repeats_received - repeats));
  endtask

  // The neighbor holds its answers to a batch of reads, sends them with the
  // first one corrupted and leaves the port's NAKs unanswered until one comes
  // with the port at its last credit or past it, at most three. That NAK
  // leaves C below two, and no credit can come back without letting its
  // repeat go, so the repeat falls due 128 core cycles later with no credit
  // and the wait rule retrains the port 256 cycles after the NAK at most.
  // The check allows 16 more for the timeout's registers and the training
  // flit's way to the neighbor: a retrain within 272 core cycles of the NAK,
  // and not before the repeat falls due.
  task automatic nak_wait_without_credit();
    int unsigned trainings;
    int unsigned repeats;
    int unsigned low_controls;
    int unsigned unanswered;
    int waited;
    bit ignoring;
    realtime last_nak;
    realtime retrained;
    wait_drained();
    neighbor.answer_mode = 0;
    neighbor.answer_hold = 1;
    repeat (256) request_queue.push_back(make_request(4'd0, random_address(0), '0, '0));
    wait_sent();
    waited = 0;
    while (neighbor.answers_ready.size() < 256) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("only %0d of 256 reads reached the neighbor", neighbor.answers_ready.size()));
        finish_run();
      end
    end
    wait_cycles(100);

    trainings = neighbor.trainings;
    low_controls = neighbor.nak_low_credit_controls;
    unanswered = 0;
    ignoring = 1;
    neighbor.nak_ignore = 1;
    neighbor.out_inject_next = 1;
    neighbor.answer_hold = 0;
    while (ignoring && neighbor.trainings == trainings) begin
      @(posedge core_clk);
      if (neighbor.nak_ignore == 0) begin
        unanswered++;
        ignoring = neighbor.nak_low_credit_controls == low_controls && unanswered < 3;
        if (ignoring) neighbor.nak_ignore = 1;
      end
    end
    if (neighbor.nak_low_credit_controls == low_controls)
      fail($sformatf("the port sent no NAK at its last credit with its NAK pending, after %0d NAKs left unanswered",
                     unanswered));

    // the repeat of the NAK at the last credit
    last_nak = neighbor.ignored_nak_time;
    repeats = neighbor.nak_repeats_received;
    retrained = -1.0;
    while (retrained < 0.0) begin
      if (neighbor.trainings != trainings) begin
        retrained = $realtime;
      end else if (neighbor.nak_repeats_received != repeats) begin
        fail("the NAK repeat found a credit, so the port never waited without one");
        break;
      end else if ($realtime > last_nak + 272.0 * core_period) begin
        fail("the port did not retrain within 272 core cycles of its NAK at its last credit, 144 after the repeat fell due with no credit");
        break;
      end
      @(posedge core_clk);
    end
    if (retrained >= 0.0 && retrained < last_nak + 128.0 * core_period)
      fail($sformatf("the port retrained %0.1f core cycles after its NAK at its last credit, before the repeat fell due",
                     (retrained - last_nak) / core_period));
    if (retrained >= 0.0) begin
      note($sformatf("NAK at the last credit after %0d left unanswered: the port retrained %0.1f core cycles later, bound 272",
                     unanswered, (retrained - last_nak) / core_period));
      neighbor.ignored_nak_time = -1.0;
      wait_link_up();
    end
    wait_drained();
  endtask

  task automatic run_nak_wait();
    configure_maps(0, 0);
    nak_wait_without_credit();
  endtask

  task automatic run_credits();
    bit discarded_returned;
    configure_maps(0, 0);
    neighbor.answer_mode = 1;
    stream_write_percent = 20;
    stream_left = 700;
    for (int i = 0; i < 2; i++) begin
      wait_cycles(150);
      neighbor.pop_hold = 1;
      wait_cycles(250 + 300 * i);
      neighbor.pop_hold = 0;
      wait_cycles(100);
      neighbor.answer_hold = 1;
      wait_cycles(200);
      neighbor.answer_hold = 0;
    end

    // with nothing popped or sent back the port stops at its last credit
    wait_cycles(100);
    neighbor.pop_hold = 1;
    neighbor.answer_hold = 1;
    wait_cycles(400);
    neighbor.pop_hold = 0;
    neighbor.answer_hold = 0;
    wait_drained();
    gap_sweep = 1;
    gap_longest = 40;
    neighbor.gap_sweep = 1;
    stream_left = 50;
    wait_drained();
    gap_sweep = 0;
    neighbor.gap_sweep = 0;

    // A replay start with nothing to replay moves no acknowledgement. When
    // the port pops one within 16 cycles of its refresh for a response, it
    // must report the pop in a second refresh once idle, which gives the
    // neighbor back every credit.
    neighbor.answer_mode = 0;
    neighbor.answer_latency = 60;
    for (int spacing = 3; spacing < 16; spacing += 3) begin
      wait_cycles(100);
      issue(4'd0, random_address(0), '0, '0);
      @(neighbor.response_driven);
      wait_cycles(spacing);
      neighbor.start_seq = neighbor.next_seq;
      neighbor.start_due = 1;
      wait_drained();
      wait_cycles(100);
      if (neighbor.start_due) fail("the neighbor's replay start was not sent");
      if (neighbor.credits != mfp_pkg::LANE_FIFO_DEPTH - 1)
        fail($sformatf("neighbor holds %0d credits on an idle link after a replay start %0d cycles behind a response, expected %0d",
                       neighbor.credits, spacing, mfp_pkg::LANE_FIFO_DEPTH - 1));
    end
    neighbor.answer_latency = 4;

    // The credit timer counts only in UP. The neighbor retrains and holds
    // back its seen bit, so that the port stays in TRAIN for about 1,024 core
    // cycles. The port acts on the seen flit two cycles later than on the
    // first training flit of the round, so holds of 1,022 and 1,023 cycles
    // between the two flits bring it up, at any lane phases, at one of the
    // two edges where a timer left running from the retrain would expire.
    for (int hold = 1022; hold < 1024; hold++) begin
      int unsigned trainings;
      int port_round;
      wait_cycles(100);
      trainings = neighbor.trainings;
      neighbor.seen_hold = hold;
      neighbor.retrain_due = 1;
      while (neighbor.state == 2) @(posedge core_clk);
      wait_link_up();
      neighbor.seen_hold = 0;
      port_round = neighbor.peer_round;
      wait_cycles(100);
      if (neighbor.trainings != trainings + 1 || neighbor.peer_round != port_round)
        fail($sformatf("the port retrained within 100 core cycles of coming up from a training held %0d core cycles",
                       hold));
      issue(4'd0, random_address(0), '0, '0);
      wait_drained();
    end

    // writes alone with nothing popped
    wait_cycles(100);
    stream_write_percent = 100;
    stream_left = 30;
    neighbor.pop_hold = 1;
    wait_cycles(300);
    writes_stop_at_reserve();
    neighbor.pop_hold = 0;
    wait_drained();

    // flits that the port discards in TRAIN return their credits through the
    // count in the answer of a neighbor that came up first
    discarded_by_port("credits", discarded_returned);
  endtask

  // A write needs its two flits and the control reserve of one credit, so a
  // write held at S1 with no flit reserved leaves the port at most two.
  task automatic writes_stop_at_reserve();
    int credits_left;
    credits_left = port_credit_count();
    if (current == null || current.opcode != 4'd1 || req_ready === 1'b1)
      fail("no write waited at the port after 300 cycles of writes with nothing popped");
    else if (credits_left > 2)
      fail($sformatf("the port held a write back with %0d credits and nothing reserved, where three admit it",
                     credits_left));
    else
      note($sformatf("writes with nothing popped: the port stopped with %0d credits", credits_left));
  endtask

  // The port's credits as the neighbor rebuilds them: the far FIFO depth less
  // one, less the flits that the port wrote since its link start, plus the
  // counts that it took from the neighbor's flits.
  function automatic int port_credit_count();
    return mfp_pkg::LANE_FIFO_DEPTH - 1 + int'(neighbor.taken_pops)
           - (int'(neighbor.peer_written) - int'(neighbor.credit_base));
  endfunction

  task automatic run_lane_loss();
    int unsigned trainings;
    int port_round;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;

    // on an idle link, toward the port and then toward the neighbor
    for (int lane = 0; lane < 4; lane += 3) begin
      wait_cycles(100);
      neighbor.out_inject_lane = lane;
      neighbor.out_inject_next = 3;
      issue(4'd0, random_address(0), '0, '0);
      wait_drained();
      wait_link_up();
      wait_cycles(100);
      neighbor.arm_in_inject(3, 3 - lane);
      issue(4'd1, random_address(0), random32(), random256());
      wait_drained();
      wait_link_up();
    end

    // under traffic
    neighbor.answer_mode = 1;
    stream_write_percent = 25;
    stream_left = 700;
    wait_cycles(200);
    neighbor.out_inject_lane = 2;
    neighbor.out_inject_next = 3;
    wait_cycles(350);
    neighbor.arm_in_inject(3, 1);
    wait_drained();
    if (neighbor.trainings < 6) fail($sformatf("only %0d trainings after four lane losses", neighbor.trainings));

    // Lane 1 carries no CRC bits. With the far end quiet, its word is the
    // same in a replay start and in requests or write responses of tracker
    // entries 0 to 31, so after a lane 1 word is lost among them the replay
    // start passes joined across the gap while the flit behind fails.
    // Toward the neighbor, reads end in a write.
    wrap_tracker();
    neighbor.answer_hold = 1;
    trainings = neighbor.trainings;
    neighbor.arm_in_inject(3, 1);
    for (int i = 0; i < 6; i++) issue(4'd0, random_address(0), '0, '0);
    issue(4'd1, random_address(0), random32(), random256());
    wait_sent();
    wait_cycles(400);
    if (neighbor.split_starts == 0) fail("no replay start passed joined across the lost lane 1 word");
    if (neighbor.trainings == trainings) fail("the neighbor did not retrain after the lost lane 1 word");
    neighbor.answer_hold = 0;
    wait_drained();
    wait_link_up();

    // Toward the port, write responses end in a read response. The response
    // bound cannot hold while the lanes are a word apart.
    wrap_tracker();
    neighbor.answer_hold = 1;
    for (int i = 0; i < 5; i++) issue(4'd1, random_address(0), random32(), random256());
    issue(4'd0, random_address(0), '0, '0);
    wait_sent();
    wait_cycles(200);
    check_response_bound = 0;
    port_round = neighbor.peer_round;
    neighbor.out_inject_lane = 1;
    neighbor.out_inject_next = 3;
    neighbor.answer_hold = 0;
    for (int i = 0; i < 300 && neighbor.peer_round == port_round; i++) @(posedge core_clk);
    if (neighbor.peer_round == port_round) fail("the port did not retrain within 300 core cycles of the lost lane 1 word");
    wait_drained();
    wait_link_up();
    check_response_bound = 1;

    // In training, lane words are lost from the neighbor's first training
    // flits: one lane's word of one flit, then one lane's words of two flits
    // with the lane above or below it losing one word. The port sees the
    // lanes up to two words apart and must close the skew by the training
    // indices.
    for (int step = 0; step < 12; step++) begin
      int lane;
      logic [3:0] first_lost;
      lane = step % 4;
      first_lost = 4'b0001 << lane;
      if (step >= 8) first_lost = first_lost | (4'b0001 << ((lane + 3) % 4));
      else if (step >= 4) first_lost = first_lost | (4'b0001 << ((lane + 1) % 4));
      wait_cycles(100);
      if (step < 4) neighbor.training_drop_lanes = '{first_lost};
      else neighbor.training_drop_lanes = '{first_lost, 4'b0001 << lane};
      pulse_resets(0, 1, 4'h0, 20.0);
      for (int i = 0; i < 200 && neighbor.state == 2; i++) @(posedge core_clk);
      if (neighbor.state == 2) fail("the neighbor stayed UP for 200 core cycles after the port's link reset");
      for (int i = 0; i < 500 && neighbor.state != 2; i++) @(posedge core_clk);
      if (neighbor.state != 2) begin
        fail($sformatf("the link did not come up within 500 core cycles of training flits with words lost on lanes %b",
                       first_lost));
        finish_run();
      end
      wait_link_up();
      if (neighbor.training_drop_lanes.size() != 0)
        fail($sformatf("the link came up before the neighbor sent the training flits with words lost on lanes %b", first_lost));
      neighbor.training_drop_lanes.delete();
    end
    issue(4'd0, random_address(0), '0, '0);
    issue(4'd1, random_address(0), random32(), random256());
    wait_drained();
  endtask

  // configuration writes to the shadow copy until the next request takes tracker entry 0
  task automatic wrap_tracker();
    wait_drained();
    wait_cycles(100);
    repeat ((512 - board.accepted % 512) % 512) issue(4'd2, {40'b0, 8'(random32())}, '0, 256'(random_entry(0)));
    wait_drained();
    wait_cycles(100);
  endtask

  task automatic run_far_reset();
    int unsigned errors_before;
    configure_maps(0, 0);
    neighbor.answer_mode = 1;
    for (int round = 0; round < 3; round++) begin
      int port_round;
      int waited;
      if (round < 2) begin
        stream_write_percent = 20;
        stream_left = 100000;
        wait_cycles(150);

        // nothing is accepted from just before the reset until the port trains,
        // so every outstanding request has one outcome
        hold_requests = 1;
        while (current != null) @(posedge core_clk);
        wait_cycles(random_range(0, 3));
      end else begin
        // every tracker entry awaits an answer when the neighbor resets
        neighbor.answer_hold = 1;
        stream_write_percent = 10;
        stream_left = 512;
        wait_tracker_full();
        errors_before = board.far_errors_seen;
      end
      port_round = neighbor.peer_round;
      neighbor_reset(30.0 + 10.0 * round);
      neighbor.answer_hold = 0;

      // the neighbor restarts in the round that the port's UP began with, so
      // only the new-session bit can take the port out of UP
      waited = 0;
      while (!(neighbor.peer_training && neighbor.peer_round != port_round)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("the port stayed UP in round %0d for 400 core cycles of new-session training flits",
                         port_round));
          finish_run();
        end
      end
      hold_requests = 0;
      wait_link_up();
      wait_cycles(150);
      stream_left = 0;
      wait_drained();
    end
    if (board.far_errors_seen == 0) fail("no request was answered far-side error after the neighbor's reset");
    if (board.far_errors_seen - errors_before != 512)
      fail($sformatf("%0d requests answered far-side error after the neighbor's reset with all 512 awaiting",
                     board.far_errors_seen - errors_before));
  endtask

  task automatic run_resets_alone();
    configure_maps(0, 0);
    neighbor.answer_mode = 1;
    for (int which = 0; which < 6; which++) begin
      stream_write_percent = 20;
      stream_left = 100000;
      wait_cycles(random_range(100, 200));
      #(random_range(0, 999) * core_period / 1000.0);
      case (which)
        0: pulse_resets(0, 1, 4'h0, 20.0);
        1, 2, 3, 4: pulse_resets(0, 0, 4'(1 << (which - 1)), 20.0);
        default: pulse_resets(1, 0, 4'h0, 20.0);
      endcase
      if (which < 5) begin
        wait_link_up();
        wait_cycles(100);
        stream_left = 0;
        wait_drained();
      end else begin
        wait_cycles(300);
        stream_left = 0;
        wait_drained();
        configure_maps(0, 0);
        stream_left = 150;
        wait_drained();
      end
    end
  endtask

  task automatic run_resets_together();
    configure_maps(0, 0);
    neighbor.answer_mode = 1;

    // all together in traffic
    stream_write_percent = 20;
    stream_left = 100000;
    wait_cycles(random_range(60, 160));
    #(random_range(0, 999) * core_period / 1000.0);
    pulse_resets(1, 1, 4'hF, 20.0);
    wait_cycles(300);
    stream_left = 0;
    wait_drained();
    configure_maps(0, 0);

    // each reset alone, at every half cycle of a request's and a response's crossing
    neighbor.answer_mode = 0;
    for (int step = 0; step < 12; step++) begin
      issue(4'd0, random_address(0), '0, '0);
      wait_sent();
      #(step * core_period / 2.0);
      pulse_resets(0, 1, 4'h0, 20.0);
      wait_link_up();
      wait_drained();
    end
    for (int step = 0; step < 12; step++) begin
      issue(4'd0, random_address(0), '0, '0);
      @(neighbor.response_driven);
      #((step / 4) * link_period / 3.0);
      pulse_resets(0, 0, 4'(1 << (step % 4)), 20.0);
      wait_link_up();
      wait_drained();
    end
    // after each core reset only the bank of the next request is mapped
    for (int step = 0; step < 3; step++) begin
      logic [47:0] a;
      a = random_address(0);
      if (step > 0) begin
        issue(4'd2, {40'b0, logical_bank(a)}, '0, 256'(random_entry(0)));
        issue(4'd4, '0, '0, '0);
        wait_drained();
      end
      issue(4'd0, a, '0, '0);
      if (step == 0) wait_sent();
      else @(neighbor.response_driven);
      #(step * 1.5 * core_period);
      pulse_resets(1, 0, 4'h0, 20.0);
      wait_cycles(300);
      wait_drained();
    end
  endtask

  task automatic run_backlog();
    map_banks(16);
    stream_banks = 16;
    neighbor.answer_mode = 1;

    // A core reset drops reads that await answers. Responses that then come
    // for their indices, before the indices are allocated again, await
    // nothing and must take no data row.
    neighbor.answer_hold = 1;
    stream_left = 240;
    wait_sent();
    wait_cycles(100);
    pulse_resets(1, 0, 4'h0, 20.0);
    neighbor.answer_hold = 0;
    wait_link_up();
    map_banks(16);
    for (int i = 17; i < 257; i++) neighbor.send_stray(9'(i));
    while (neighbor.answers_ready.size() > 0) @(posedge core_clk);
    wait_cycles(30);

    // responses for indices that await none are dropped
    for (int i = 0; i < 32; i++) neighbor.send_stray(9'(random32()));
    while (neighbor.answers_ready.size() > 0) @(posedge core_clk);
    wait_cycles(30);

    // error answers, which must leave no data row taken
    stream_error_percent = 100;
    stream_left = 64;
    wait_drained();
    stream_error_percent = 0;

    // The tracker fills with reads whose answers are held, and the oldest
    // answer comes back last, so every data row is in use when it arrives.
    neighbor.answer_hold = 1;
    stream_left = 512;
    wait_tracker_full();
    while (neighbor.answers_waiting.size() > 0) @(posedge core_clk);
    neighbor.interleave_answers();
    neighbor.answer_mode = 0;
    neighbor.answer_hold = 0;

    // While most of the first half retires, new requests are error reads,
    // which take no row. Reads follow as the second half retires from the
    // other bank, so their rows fill the first bank upward from a low row in
    // back-to-back writes, and then the second bank as the error reads retire.
    stream_error_percent = 100;
    stream_left = 140;
    wait_sent();
    stream_error_percent = 0;
    stream_left = 450;
    wait_drained();

    // rows 24 and 25 of bank 0, then rows 115 and 117 of bank 1 beside a used
    // row 114, with a high row for entry 249 of lookup group 7 in the odd half
    last_free_rows('{48, 50}, -1, 0);
    last_free_rows('{231, 235}, 249, 2);
  endtask

  // Five configuration reads wait at the blocked response port and fill the
  // retire stages, so that every answered read keeps its row. The tracker
  // fills with reads, and their answers take rows in turn from the two banks,
  // bank 0 first. The answers of the two oldest reads go to the given places
  // (place 48 is row 24 of bank 0, place 231 row 115 of bank 1), and the
  // others fill both banks. Two responses then leave, so the two oldest reads
  // retire. Where an entry is given, its answer takes row 100 of bank 0, so
  // that its row location has bit 6 set while the reads around it retire.
  //
  // The two new answers land on consecutive cycles only when the neighbor
  // writes both before the port's next training flit asks it for an echo,
  // which depends on the lane phases. The retrain therefore starts after a
  // delay, in core cycles, at which they do for the lane phases of seed 1.
  task automatic last_free_rows(input int places [$], input int entry, input int delay);
    wait_cycles(100);
    rsp_ready_percent = 0;
    for (int i = 0; i < 5; i++) issue(4'd3, {38'b0, 2'd0, 8'(i)}, '0, '0);
    wait_sent();
    wait_cycles(30);
    neighbor.answer_hold = 1;
    stream_left = 512;
    wait_tracker_full();
    while (neighbor.answers_waiting.size() > 0) @(posedge core_clk);
    neighbor.place_oldest(places);
    if (entry >= 0 && !neighbor.exchange_answer(9'(entry), 200, places))
      fail($sformatf("no held answer for entry %0d outside the oldest two", entry));
    neighbor.answer_hold = 0;
    while (neighbor.answers_ready.size() > 0) @(posedge core_clk);
    wait_cycles(60);
    rsp_ready_left = 2;
    while (rsp_ready_left > 0) @(posedge core_clk);
    wait_cycles(30);

    // The two rows are now the only free rows. Two reads are answered across
    // a retrain, so that their answers wait in the lane FIFOs behind the seen
    // flit and land on consecutive cycles.
    neighbor.answer_hold = 1;
    stream_left = 2;
    wait_sent();
    while (neighbor.answers_ready.size() < 2) @(posedge core_clk);
    wait_cycles(delay);
    neighbor.retrain_due = 1;
    while (neighbor.state == 2) @(posedge core_clk);
    neighbor.answer_hold = 0;
    wait_link_up();
    wait_cycles(60);
    rsp_ready_left = -1;
    rsp_ready_percent = 100;
    wait_drained();
  endtask

  // bounded waits, each giving the core cycles waited
  task automatic wait_replay_start(input int unsigned starts, input int bound, output int waited);
    waited = 0;
    while (!(neighbor.state == 2 && neighbor.replay_starts_received > starts) && waited < bound) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_drained_within(input int bound, input string name);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || current != null || board.expected.size() > 0) && waited < bound) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= bound) begin
      $display("%s: FAIL, %0d requests not answered within %0d core cycles of the last", name, board.expected.size(), bound);
      fail($sformatf("%0d requests not answered within %0d core cycles of the last", board.expected.size(), bound));
      finish_run();
    end
  endtask

  task automatic wait_answered(input int unsigned count, input int bound, output int waited);
    waited = 0;
    while (board.answered < count && waited < bound) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // The neighbor's core resets alone under writes, once at each of 28 core
  // cycles of a period that is common to the writes (7 cycles) and the link
  // clock pattern (4 cycles), so that its first new-session flit meets a
  // write header in every stage of the port's pipeline.
  int unsigned paced = 0;
  bit pacing = 0;

  task automatic run_far_core_resets();
    int worst_up = 0;
    int worst_admit = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 1;
    pacing = 1;
    fork
      while (pacing) begin
        @(posedge core_clk);
        paced++;
        if (paced % 7 == 0 && request_queue.size() == 0) issue(4'd1, random_address(0), random32(), random256());
      end
    join_none
    for (int trial = 0; trial < 28; trial++) begin
      int port_round;
      int unsigned starts;
      int unsigned accepted;
      int waited;
      wait_cycles(random_range(80, 120));
      port_round = neighbor.peer_round;
      starts = neighbor.replay_starts_received;
      // A request taken from here until the port is seen to train can be
      // answered far-side error before the bench sees the clear.
      neighbor_rst_n = 0;
      #(2.0 * link_period);
      board.far_reset();
      far_outcome_open = 1;
      #(20.0 - 2.0 * link_period);
      while (paced % 28 != trial) @(posedge core_clk);
      #(random_range(0, 999) * core_period / 1000.0);
      neighbor_rst_n = 1;

      // Once the port trains it admits nothing until it is up again. The
      // requests in S1 to S4 at its session clear (two in S1, one in each of
      // the others) can go to the new session.
      waited = 0;
      while (!(neighbor.peer_training && neighbor.peer_round != port_round) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 400) begin
        $display("far_core_resets: FAIL, the port stayed UP for 400 core cycles after neighbor core reset %0d", trial + 1);
        fail($sformatf("the port stayed UP for 400 core cycles after neighbor core reset %0d", trial + 1));
        finish_run();
      end
      board.far_reset_unsure(5);
      far_outcome_open = 0;

      wait_replay_start(starts, 1000, waited);
      if (waited >= 1000) begin
        $display("far_core_resets: FAIL, no replay start from the port within 1000 core cycles of neighbor core reset %0d",
                 trial + 1);
        fail($sformatf("no replay start from the port within 1000 core cycles of neighbor core reset %0d", trial + 1));
        finish_run();
      end
      if (waited > worst_up) worst_up = waited;

      accepted = board.accepted;
      waited = 0;
      while (board.accepted == accepted && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 100) begin
        $display("far_core_resets: FAIL, no write admitted within 100 core cycles of the link coming up after neighbor core reset %0d",
                 trial + 1);
        fail($sformatf("no write admitted within 100 core cycles of the link coming up after neighbor core reset %0d", trial + 1));
        finish_run();
      end
      if (waited > worst_admit) worst_admit = waited;
    end
    pacing = 0;
    wait_cycles(10);
    wait_drained_within(3000, "far_core_resets");
    $display("far_core_resets: 28 neighbor core resets, replay start within %0d core cycles and a write admitted within %0d after each, %0d requests answered, %0d far-side error",
             worst_up, worst_admit, board.answered, board.far_errors_seen);
  endtask

  // The neighbor's core, link side and forwarded lane resets go together in
  // traffic, and it trains 60 to 120 core cycles after the lanes. It holds
  // the port's seen flit until it has written one more new-session flit, and
  // sends that flit only after it has come up and accepted six of the port's
  // sequenced flits, so the flit reaches a port that is UP.
  task automatic run_late_session();
    int made = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 1;
    stream_write_percent = 40;
    gap_percent = 10;
    gap_longest = 1;
    stream_left = 100000;
    for (int trial = 0; trial < 3; trial++) begin
      int waited;
      int unsigned starts;
      int unsigned answers;
      wait_cycles(random_range(150, 250));

      // every answer on the lanes reaches the port before its lanes reset
      neighbor.answer_hold = 1;
      wait_cycles(30);
      starts = neighbor.replay_starts_received;
      neighbor.late_session_flit = 1;
      neighbor.late_flit_accepts = 6;
      neighbor_rst_n = 0;
      rx_rst_n = 4'h0;
      #(random_range(20000, 31000) / 1000.0);
      rx_rst_n = 4'hF;
      wait_cycles(random_range(60, 96));

      // the two newest requests can wait in S1 for the new session
      board.far_reset_unsure(2);

      // The neighbor comes out of reset as a training flit of the port is
      // launched, so that it takes one with seen clear before the port's first
      // seen flit. A word already on the lanes may have passed its capture edge.
      waited = 0;
      while (tx_ctrl[0][0] && tx_data[0][63:40] == MARKER && waited < 200) begin
        #(link_period / 4.0);
        waited++;
      end
      while (!(tx_ctrl[0][0] && tx_data[0][63:40] == MARKER) && waited < 200) begin
        #(link_period / 4.0);
        waited++;
      end
      neighbor_rst_n = 1;
      neighbor.answer_hold = 0;
      answers = neighbor.answers_received;

      waited = 0;
      while (neighbor.late_flit_step != 3 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (neighbor.late_flit_step != 3) begin
        $display("late_session: FAIL, the neighbor's last new-session flit was not sent within 2000 core cycles (trial %0d)",
                 trial + 1);
        fail("the neighbor's last new-session flit was not sent within 2000 core cycles");
        finish_run();
      end
      if (neighbor.late_flit_expected >= 6) made++;
      else
        fail($sformatf("the neighbor sent its last new-session flit after accepting %0d flits in UP, not 6",
                       neighbor.late_flit_expected));
      wait_replay_start(starts, 2000, waited);
      wait_cycles(300);
      if (neighbor.answers_received == answers)
        fail("the port did not answer the neighbor's late new-session flit with a training flit");
    end
    stream_left = 0;
    wait_drained_within(3000, "late_session");
    gap_percent = 0;
    $display("late_session: %0d of 3 late new-session flits reached the port UP after the neighbor took six of its flits, %0d requests answered, %0d far-side error",
             made, board.answered, board.far_errors_seen);
  endtask

  // three reads on a link that one end brought up while the other still trains
  localparam int LOST_SEEN_BOUND = 400;

  task automatic reads_after_lost_seen(input string side);
    int unsigned answered;
    int waited;
    answered = board.answered;
    for (int i = 0; i < 3; i++) issue(4'd0, random_address(0), '0, '0);
    wait_answered(answered + 3, LOST_SEEN_BOUND, waited);
    if (waited >= LOST_SEEN_BOUND) begin
      $display("lost_seen: FAIL, %0d of 3 reads answered within %0d core cycles after the %s seen flit failed",
               board.answered - answered, LOST_SEEN_BOUND, side);
      fail($sformatf("%0d of 3 reads answered within %0d core cycles after the %s seen flit failed",
                     board.answered - answered, LOST_SEEN_BOUND, side));
      finish_run();
    end
    $display("lost_seen: the three reads after the %s seen flit failed were answered within %0d core cycles", side, waited);
  endtask

  // One seen flit fails its CRC on the idle link: first the neighbor's only
  // one, as it retrains and comes up, then the port's only one after a reset
  // of the port's link side. The end that is UP must answer the other's
  // training flits.
  task automatic run_lost_seen();
    int waited;
    int unsigned answers;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    for (int trial = 0; trial < 2; trial++) begin
      wait_cycles(100);
      answers = neighbor.echo_answers_sent;
      neighbor.seen_out_faults = 1;
      neighbor.retrain_due = 1;
      waited = 0;
      while (!(neighbor.seen_out_faults == 0 && neighbor.state == 2) && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 1000) begin
        fail("the neighbor did not come up on its damaged seen flit within 1000 core cycles");
        finish_run();
      end
      reads_after_lost_seen("neighbor's");
      wait_link_up();
      if (neighbor.echo_answers_sent == answers)
        fail("the port came up after the neighbor's seen flit failed without a training flit of the neighbor in UP");

      wait_cycles(100);
      answers = neighbor.answers_received;
      neighbor.seen_in_faults = 1;
      pulse_resets(0, 1, 4'h0, 20.0);
      waited = 0;
      while (neighbor.seen_in_faults != 0 && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 1000) begin
        fail("the port wrote no seen flit within 1000 core cycles of its link reset");
        finish_run();
      end
      wait_cycles(30);
      reads_after_lost_seen("port's");
      wait_link_up();
      if (neighbor.answers_received == answers)
        fail("the neighbor came up after the port's seen flit failed without a training flit of the port in UP");
    end
  endtask

  task automatic run_phases();
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    gap_percent = 0;
    check_request_bound = 1;
    for (int i = 0; i < 150; i++) begin
      issue(chance(20) ? 4'd1 : 4'd0, random_address(0), random32(), random256());
      wait_sent();
      wait_cycles(random_range(6, 14));
    end
    wait_drained();
    if (neighbor.crc_errors != 0) fail($sformatf("%0d CRC errors at the neighbor without injection", neighbor.crc_errors));
  endtask

  // Deskew and flit class. A disturbed training must end with the link up
  // and every request answered within a bound given in training intervals
  // of 24 core cycles.
  localparam int TRAINING_INTERVAL = 24;

  // wait until every request is answered, failing past the bound
  task automatic answered_within(input int bound, input string what, output int waited);
    waited = 0;
    while (request_queue.size() > 0 || current != null || board.expected.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > bound) begin
        fail($sformatf("%s: %0d requests not answered within %0d core cycles", what,
                       board.expected.size() + request_queue.size() + (current != null), bound));
        finish_run();
      end
    end
  endtask

  // a far line set in the neighbor's bank and in the bench's model of it
  function automatic void place_far_line(input logic [47:0] addr, input logic [255:0] line);
    Txn probe;
    logic [63:0] key;
    probe = new();
    probe.addr = addr;
    board.model.predict(probe);
    if (!probe.far) begin
      fail($sformatf("address %h is not mapped to a far bank", addr));
      return;
    end
    key = line_key(probe.reticle, probe.bank, addr);
    board.model.memory[key] = line;
    neighbor.far_memory[key] = line;
  endfunction

  // configuration writes until the next request takes the given tracker entry
  task automatic advance_tracker(input int entry);
    wait_drained();
    repeat ((entry - int'(board.accepted % 512) + 512) % 512) issue(4'd2, {40'b0, 8'(random32())}, '0, 256'(random_entry(0)));
    wait_drained();
  endtask

  // The port's link reset or one receive lane reset retrains both ends, and
  // bit 3 of lane 1's training index (payload bit 103) is flipped in the
  // neighbor's first training flit.
  task automatic run_deskew_index_error();
    int bound;
    int waited;
    int longest;
    bound = 12 * TRAINING_INTERVAL;
    longest = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(100);
      neighbor.training_flip_bits = '{64 + 39};
      if (trial % 2 == 0) pulse_resets(0, 1, 4'h0, 20.0);
      else pulse_resets(0, 0, 4'(1 << (trial % 4)), 20.0);
      issue(4'd0, random_address(0), '0, '0);
      answered_within(bound, "a training flit with a flipped lane 1 index", waited);
      if (neighbor.training_flip_bits.size() != 0)
        fail("the link came up before the neighbor sent its training flit with the flipped index");
      if (waited > longest) longest = waited;
    end
    $display("CASE deskew_index_error: 6 trainings with a flipped lane 1 index, read answered %0d core cycles after the reset at most, bound %0d",
             longest, bound);
  endtask

  // The neighbor answers 16 reads while a 20 ns pulse of one receive lane
  // reset, never lane 1's, sends the port to TRAIN. Word 1 of every line holds
  // the marker, so lane 1 keeps those words while the other lanes drop theirs.
  // In the first trial their index field stands 8 from the neighbor's next
  // training index, the farthest that an index can lead, and in the others
  // it is random.
  task automatic run_deskew_marked_reads();
    int bound;
    int waited;
    int longest;
    bound = 16 * TRAINING_INTERVAL;
    longest = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    for (int trial = 0; trial < 6; trial++) begin
      int lane;
      real release_delay;
      lane = (trial % 3 == 0) ? 0 : trial % 3 + 1;
      wait_cycles(100);
      neighbor.answer_hold = 1;
      for (int i = 0; i < 16; i++) begin
        logic [47:0] a;
        logic [255:0] line;
        a = random_address(0);
        line = random256();
        line[127:104] = MARKER;
        line[103:100] = (trial == 0) ? 4'(neighbor.training_index + 8) : 4'(random32());
        place_far_line(a, line);
        issue(4'd0, a, '0, '0);
      end
      wait_sent();
      while (neighbor.answers_ready.size() < 16) @(posedge core_clk);
      release_delay = random_range(0, 100) / 10.0;
      fork
        pulse_resets(0, 0, 4'(1 << lane), 20.0);
        begin
          #(release_delay);
          neighbor.answer_hold = 0;
        end
      join
      answered_within(bound, $sformatf("reads with the marker in word 1 across a reset of lane %0d", lane), waited);
      if (waited > longest) longest = waited;
    end
    $display("CASE deskew_marked_reads: 6 lane resets among 16 marked responses, all answered %0d core cycles after the reset at most, bound %0d",
             longest, bound);
  endtask

  // The port's link reset retrains both ends, and one lane loses its word of
  // the neighbor's first 8 training flits, then of its first 12.
  task automatic run_deskew_lost_words();
    int waited;
    int longest [2];
    int bound [2];
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int lane;
      int lost;
      lane = trial % 4;
      lost = (trial < 4) ? 8 : 12;
      bound[trial / 4] = (lost + 12) * TRAINING_INTERVAL;
      if (trial % 4 == 0) longest[trial / 4] = 0;
      wait_cycles(100);
      neighbor.training_drop_lanes.delete();
      repeat (lost) neighbor.training_drop_lanes.push_back(4'b0001 << lane);
      pulse_resets(0, 1, 4'h0, 20.0);
      issue(4'd0, random_address(0), '0, '0);
      answered_within(bound[trial / 4], $sformatf("lane %0d lost its word of %0d training flits", lane, lost), waited);
      if (neighbor.training_drop_lanes.size() != 0)
        fail($sformatf("the link came up before lane %0d lost its word of %0d training flits", lane, lost));
      neighbor.training_drop_lanes.delete();
      if (waited > longest[trial / 4]) longest[trial / 4] = waited;
    end
    $display("CASE deskew_lost_words: one lane lost 8 training words, read answered after %0d core cycles at most, bound %0d; lost 12, after %0d, bound %0d",
             longest[0], bound[0], longest[1], bound[1]);
  endtask

  // One receive lane reset is held for 4 to 30 training intervals, and the
  // neighbor retrains once the port is DOWN. It takes no training flit of
  // the port until the reset ends, so it trains throughout, and the other
  // three lanes fill with its training words.
  task automatic run_long_lane_reset();
    int periods [5] = '{4, 8, 12, 20, 30};
    int bound;
    int waited;
    int longest;
    bound = 16 * TRAINING_INTERVAL;
    longest = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    for (int trial = 0; trial < 10; trial++) begin
      int lane;
      real length;
      lane = random_range(0, 3);
      length = (periods[trial % 5] * TRAINING_INTERVAL + random_range(0, 23)) * core_period;
      wait_cycles(100);
      fork
        pulse_resets(0, 0, 4'(1 << lane), length);
        begin
          wait_cycles(random_range(8, 8 + TRAINING_INTERVAL - 1));
          neighbor.retrain_due = 1;
        end
      join
      issue(4'd0, random_address(0), '0, '0);
      answered_within(bound, $sformatf("lane %0d reset held %0.1f ns while the neighbor trained", lane, length), waited);
      note($sformatf("lane %0d reset held %0.1f ns: read answered %0d core cycles after it", lane, length, waited));
      if (waited > longest) longest = waited;
    end
    $display("CASE long_lane_reset: 10 lane resets of 4 to 30 training intervals, read answered %0d core cycles after the reset at most, bound %0d",
             longest, bound);
  endtask

  // The neighbor retrains, so it comes up first and writes its replay start
  // as soon as the quiet time after its last training flit allows, while the
  // port still needs that training flit in TRAIN. A read issued with the
  // retrain must be answered within the bound.
  task automatic run_far_end_up_first();
    int bound;
    int waited;
    int longest;
    bound = 12 * TRAINING_INTERVAL;
    longest = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(random_range(100, 100 + TRAINING_INTERVAL));
      neighbor.retrain_due = 1;
      issue(4'd0, random_address(0), '0, '0);
      answered_within(bound, "a read across a retrain of the neighbor", waited);
      if (waited > longest) longest = waited;
    end
    $display("CASE far_end_up_first: 6 retrains of the neighbor, read answered %0d core cycles after the retrain at most, bound %0d",
             longest, bound);
  endtask

  // Data with the marker in two or more lane words crosses both ways without
  // a retrain, at tracker entry 511, whose header holds one training value,
  // and at entry 0.
  task automatic run_marked_data();
    int bound;
    int waited;
    int longest;
    int unsigned trainings;
    int port_round;
    bound = 200;
    longest = 0;
    configure_maps(0, 0);
    neighbor.answer_mode = 0;
    wait_cycles(100);
    trainings = neighbor.trainings;
    port_round = neighbor.peer_round;
    for (int trial = 0; trial < 4; trial++) begin
      int entry;
      logic [3:0] read_words;
      logic [3:0] write_words;
      logic [255:0] data;
      Txn read;
      Txn write;
      Txn read_back;
      entry = (trial % 2 == 0) ? 511 : 0;
      read_words = (trial < 2) ? 4'b0110 : 4'b1111;
      write_words = (trial < 2) ? 4'b0101 : 4'b1111;

      // a far line read
      data = random256();
      for (int word = 0; word < 4; word++) if (read_words[word]) data[64*word + 40 +: 24] = MARKER;
      read = make_request(4'd0, random_address(0), '0, '0);
      place_far_line(read.addr, data);
      advance_tracker(entry);
      request_queue.push_back(read);
      answered_within(bound, $sformatf("read of a line with the marker in words %b", read_words), waited);
      if (waited > longest) longest = waited;

      // a write read back
      data = random256();
      for (int word = 0; word < 4; word++) if (write_words[word]) data[64*word + 40 +: 24] = MARKER;
      write = make_request(4'd1, random_address(0), '1, data);
      read_back = make_request(4'd0, write.addr, '0, '0);
      advance_tracker(entry);
      request_queue.push_back(write);
      request_queue.push_back(read_back);
      answered_within(bound, $sformatf("write with the marker in words %b, read back", write_words), waited);
      if (waited > longest) longest = waited;
      if (read.index != entry || write.index != entry)
        fail($sformatf("marked read and write took tracker entries %0d and %0d, expected %0d", read.index, write.index, entry));
    end
    if (neighbor.trainings != trainings || neighbor.peer_round != port_round || neighbor.peer_training)
      fail($sformatf("the link retrained while marked data crossed: neighbor trainings %0d to %0d, port round %0d to %0d",
                     trainings, neighbor.trainings, port_round, neighbor.peer_round));
    $display("CASE marked_data: 4 marked reads and 4 marked writes read back at entries 511 and 0, answered %0d core cycles after issue at most, bound %0d, %0d retrains",
             longest, bound, neighbor.trainings - trainings);
  endtask

  // a read in every core cycle, answered in order
  task automatic start_read_stream();
    stream_write_percent = 0;
    stream_error_percent = 0;
    stream_config_percent = 0;
    gap_percent = 0;
    rsp_ready_percent = 100;
    stream_left = 100000;
  endtask

  // One read on an idle link, after which every count is reported but the
  // pop of the port's last refresh, which neither end reports.
  task automatic settle_counts();
    stream_left = 0;
    wait_drained();
    wait_cycles(100);
    issue(4'd0, random_address(0), '0, '0);
    wait_drained();
    wait_cycles(300);
  endtask

  // the port's credits on an idle link, checked against the port's own
  // count where a top around the bench reads it
  task automatic idle_port_credits(input string name, output int credits);
    settle_counts();
    credits = port_credit_count();
    if (port_watched && port_credits != credits)
      fail($sformatf("%s: the neighbor rebuilds the port's credits as %0d on an idle link, the port holds %0d", name,
                     credits, port_credits));
  endtask

  // The port comes up first: link_rst_n pulses low for 20 ns under a read in
  // every core cycle, and the port's first training flit with seen set fails
  // its CRC at the neighbor, so the port comes up as it writes that flit and
  // the neighbor discards its flits until it takes the port's answer.
  task automatic discarded_by_neighbor(output bit passed);
    int credits_before;
    int credits_after;
    int waited;
    int unsigned discarded;
    int unsigned trainings;
    int unsigned answered_start;
    int unsigned taken_start;
    int port_round;
    real answered;
    real taken;
    real rate;
    bit reached;
    neighbor.share_link_cycles = neighbor.rate_share_link_cycles;
    neighbor.answer_mode = 0;
    idle_port_credits("discarded_credits", credits_before);
    start_read_stream();
    wait_cycles(300);
    discarded = neighbor.discarded_flits;
    neighbor.peer_answer_spent = 0;
    neighbor.seen_crc_faults = 1;
    pulse_resets(0, 1, 4'h0, 20.0);
    waited = 0;
    while (neighbor.seen_crc_faults != 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 1000) begin
      $display("discarded_credits: FAIL, the port wrote no training flit with seen set within 1000 core cycles of its link reset");
      fail("the port wrote no training flit with seen set within 1000 core cycles of its link reset");
      finish_run();
    end
    wait_link_up();
    discarded = neighbor.discarded_flits - discarded;
    reached = discarded > 0 && neighbor.peer_answer_spent > 0;
    if (!reached)
      fail($sformatf("discarded_credits: the port did not come up first, the neighbor discarded %0d of its flits and took an answer after %0d",
                     discarded, neighbor.peer_answer_spent));

    // reads after the recovery, then the credits on an idle link
    trainings = neighbor.trainings;
    port_round = neighbor.peer_round;
    wait_cycles(300);
    answered_start = board.answered;
    taken_start = board.accepted;
    wait_cycles(6000);
    answered = 1000.0 * real'(board.answered - answered_start) / 6000.0;
    taken = 1000.0 * real'(board.accepted - taken_start) / 6000.0;
    rate = (taken < answered) ? taken : answered;
    idle_port_credits("discarded_credits", credits_after);
    if (neighbor.trainings != trainings || neighbor.peer_round != port_round)
      fail("discarded_credits: the link retrained after the recovery");
    if (credits_after != credits_before)
      fail($sformatf("discarded_credits: the port holds %0d credits on an idle link after the neighbor discarded %0d of its flits, %0d before",
                     credits_after, discarded, credits_before));
    if (rate < 799.0)
      fail($sformatf("discarded_credits: reads ran at %0.1f per 1000 core cycles after the recovery, under 799", rate));
    passed = reached && credits_after == credits_before && rate >= 799.0;
    $display("discarded_credits: port up first, %0d of its flits discarded by the neighbor, its answer carries %0d for %0d spent; C on an idle link %0d before and %0d after%s; %0.1f reads per 1000 core cycles over 6000 after the recovery",
             discarded, neighbor.peer_answer_count, neighbor.peer_answer_spent, credits_before, credits_after,
             port_watched ? $sformatf(" (the port's own count %0d)", port_credits) : "", rate);
  endtask

  // The neighbor comes up first: it retrains under a read in every core
  // cycle, and its only training flit with seen set fails at the port, so the
  // port discards the neighbor's flits until it takes the neighbor's answer.
  task automatic discarded_by_port(input string name, output bit passed);
    int credits_before;
    int credits_after;
    int waited;
    int unsigned answers;
    int unsigned starts;
    bit reached;
    neighbor.answer_mode = 0;
    settle_counts();
    credits_before = neighbor.credits;
    start_read_stream();
    wait_cycles(300);
    answers = neighbor.echo_answers_sent;
    starts = neighbor.replay_starts_received;
    neighbor.answer_spent = 0;
    neighbor.seen_out_faults = 1;
    neighbor.retrain_due = 1;
    waited = 0;
    while (!(neighbor.seen_out_faults == 0 && neighbor.state == 2) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited < 1000) wait_replay_start(starts, 1000, waited);
    if (waited >= 1000) begin
      $display("%s: FAIL, the link did not come up within 1000 core cycles after the neighbor's seen flit failed", name);
      fail("the link did not come up within 1000 core cycles after the neighbor's seen flit failed");
      finish_run();
    end
    reached = neighbor.echo_answers_sent != answers && neighbor.answer_spent > 0;
    if (!reached)
      fail($sformatf("%s: the neighbor did not come up first, it answered %0d times and spent %0d credits before its answer",
                     name, neighbor.echo_answers_sent - answers, neighbor.answer_spent));
    wait_cycles(300);
    settle_counts();
    credits_after = neighbor.credits;
    if (credits_after != credits_before)
      fail($sformatf("%s: the neighbor holds %0d credits on an idle link after the port discarded %0d of its flits, %0d before",
                     name, credits_after, neighbor.answer_spent, credits_before));
    passed = reached && credits_after == credits_before;
    $display("%s: neighbor up first, %0d of its flits discarded by the port; the neighbor's credits on an idle link %0d before and %0d after",
             name, neighbor.answer_spent, credits_before, credits_after);
  endtask

  // Credits spent on flits that the far end discards while it trains come
  // back, in both directions.
  task automatic run_discarded_credits();
    bit port_first;
    bit neighbor_first;
    configure_maps(0, 0);
    discarded_by_neighbor(port_first);
    discarded_by_port("discarded_credits", neighbor_first);
    if (port_first && neighbor_first) $display("discarded_credits: PASS, every credit came back in both directions");
    else if (neighbor_first) $display("discarded_credits: FAIL, with the port up first");
    else if (port_first) $display("discarded_credits: FAIL, with the neighbor up first");
    else $display("discarded_credits: FAIL, with either end up first");
  endtask

  // the start of the port's next training flit on its lane 0 pins, within
  // bound link cycles
  task automatic wait_port_training(input int bound, output logic [63:0] word, output bit found);
    bit was_training;
    bit training_now;
    found = 0;
    was_training = 1;
    repeat (bound) begin
      @(posedge tx_clk[0]);
      training_now = tx_ctrl[0][0] && tx_ctrl[0][2:1] == 2'd0 && tx_data[0][63:40] == MARKER;
      if (training_now && !was_training) begin
        word = tx_data[0];
        found = 1;
        return;
      end
      was_training = training_now;
    end
  endtask

  // The neighbor retrains with reads held and writes one training flit. Once
  // it has taken the port's seen flit it writes no more, and the port's link
  // side is reset. The port's first two training flits of its new round have
  // seen clear, and between them the neighbor writes its seen flit and comes
  // up on the old seen flit. The port takes that flit after its second one,
  // discards the neighbor's replay start and comes up as it writes its own
  // seen flit. The neighbor answers that flit once it has taken it.
  localparam int SEEN_DELAY = 14;

  task automatic answer_in_up_trial(output bit passed);
    int credits_before;
    int credits_after;
    int waited;
    int unsigned trainings;
    int unsigned moves;
    int unsigned answers;
    int unsigned starts;
    int old_round;
    int new_round;
    logic [63:0] word;
    bit found;
    bit reached;
    string miss;
    neighbor.answer_mode = 0;
    settle_counts();
    credits_before = neighbor.credits;

    // reads held at the neighbor
    neighbor.answer_hold = 1;
    repeat (8) issue(4'd0, random_address(0), '0, '0);
    wait_sent();
    waited = 0;
    while (neighbor.answers_ready.size() < 8 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(50);
    trainings = neighbor.trainings;
    moves = port_answers_in_up;
    answers = neighbor.echo_answers_sent;
    starts = neighbor.replay_starts_received;

    // one training flit of the neighbor, then the port's seen flit
    neighbor.retrain_due = 1;
    waited = 0;
    while (!(neighbor.state == 1 && neighbor.round_written) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    neighbor.training_hold = 1;
    while (!neighbor.got_seen && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 400) begin
      $display("answer_in_up: FAIL, the neighbor took no seen flit of the port within 400 core cycles of its retrain");
      fail("the neighbor took no seen flit of the port within 400 core cycles of its retrain");
      finish_run();
    end

    // the port's link reset just behind its next training flit
    wait_port_training(100, word, found);
    old_round = int'(word[35:34]);
    wait_cycles(4);
    pulse_resets(0, 1, 4'h0, 20.0);
    wait_port_training(400, word, found);
    new_round = int'(word[35:34]);
    if (!found || word[33]) begin
      $display("answer_in_up: FAIL, the port wrote no training flit with seen clear within 400 link cycles of its link reset");
      fail("the port wrote no training flit with seen clear within 400 link cycles of its link reset");
      finish_run();
    end

    // The neighbor's seen flit leaves SEEN_DELAY core cycles after the
    // port's first training flit of the round reached the pins, which brings
    // it in behind the port's second one and the replay start ahead of the
    // third.
    neighbor.echo_hold = 1;
    wait_cycles(SEEN_DELAY);
    miss = "";
    if (neighbor.far_round != 2'(new_round) || !neighbor.got_seen || neighbor.sent_seen)
      miss = "the neighbor had not taken the port's new round before its seen flit";
    neighbor.training_hold = 0;
    wait_port_training(100, word, found);
    if (miss == "" && (!found || word[33])) miss = "the port's second training flit of its new round had seen set";
    wait_port_training(100, word, found);
    if (miss == "" && (!found || !word[33])) miss = "the port wrote no third training flit with seen set";
    waited = 0;
    while (!neighbor.peer_round_seen && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    neighbor.echo_hold = 0;
    neighbor.answer_hold = 0;

    wait_replay_start(starts, 2000, waited);
    if (waited >= 2000) begin
      $display("answer_in_up: FAIL, the link did not come up within 2000 core cycles of the port's link reset");
      fail("the link did not come up within 2000 core cycles of the port's link reset");
      finish_run();
    end
    wait_drained_within(3000, "answer_in_up");

    // the sequence, then the neighbor's credits on an idle link
    if (miss == "" && neighbor.echo_answers_sent == answers) miss = "the neighbor wrote no answer";
    if (miss == "" && (port_answers_in_up == moves || port_answer_shortfall <= 0))
      miss = "the port took no answer in UP with a count above its own";
    if (miss == "" && neighbor.trainings != trainings + 1)
      miss = $sformatf("the neighbor trained %0d times", neighbor.trainings - trainings);
    reached = miss == "";
    if (!reached) fail($sformatf("answer_in_up: the sequence was not reached: %s", miss));
    wait_cycles(300);
    settle_counts();
    credits_after = neighbor.credits;
    if (credits_after != credits_before)
      fail($sformatf("answer_in_up: the neighbor holds %0d credits on an idle link after the port discarded %0d of its flits, %0d before",
                     credits_after, port_answer_shortfall, credits_before));
    passed = reached && credits_after == credits_before;
    $display("answer_in_up: neighbor up first on the port's seen flit of round %0d, port reset into round %0d, %0d of the neighbor's flits discarded by the port and carried by an answer taken in UP; the neighbor's credits on an idle link %0d before and %0d after",
             old_round, new_round, port_answer_shortfall, credits_before, credits_after);
  endtask

  // An answer that the port takes in UP returns the credits of the flits
  // that it discarded in TRAIN, which needs the top tb_link_watch.
  task automatic run_answer_in_up();
    bit passed;
    if (!port_watched) begin
      $display("answer_in_up: FAIL, the port's answers are not watched, which needs the top tb_link_watch");
      fail("the port's answers are not watched");
      return;
    end
    configure_maps(0, 0);
    wait_cycles(100);
    answer_in_up_trial(passed);
    if (passed) $display("answer_in_up: PASS, the answer taken in UP returned every credit");
    else $display("answer_in_up: FAIL");
  endtask

  // The neighbor retrains with answers waiting and holds back its seen bit,
  // so that it takes a seen flit of the port first and comes up as it writes
  // its own. One lane of the port loses its word of that flit and of the
  // neighbor's first answer. The neighbor answers only once it has spent all
  // but its last credit, so the port's other three lanes receive the seen
  // flit, 20 counted flits and both answers.
  task automatic stale_words_to_port(input int lane, output bit passed);
    int unsigned refused [4];
    int unsigned refused_now;
    int unsigned starts;
    int unsigned answered;
    int waited;
    int reads_waited;
    bit reached;
    for (int i = 0; i < 4; i++) refused[i] = port_refused_pushes[i];
    neighbor.answer_mode = 0;
    neighbor.answer_hold = 1;
    repeat (24) issue(4'd0, random_address(0), '0, '0);
    wait_sent();
    waited = 0;
    while (neighbor.answers_ready.size() < 24 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("stale_training_words: only %0d of 24 reads reached the neighbor",
                                       neighbor.answers_ready.size()));
    wait_cycles(50);
    port_fifo_deepest = 0;
    starts = neighbor.replay_starts_received;
    neighbor.answer_credits = mfp_pkg::LANE_FIFO_DEPTH;
    neighbor.seen_drop_lanes = '{4'b0001 << lane, 4'b0001 << lane};
    neighbor.answer_behind_flits = 1;
    neighbor.seen_hold = 3 * TRAINING_INTERVAL;
    neighbor.retrain_due = 1;
    neighbor.answer_hold = 0;
    wait_replay_start(starts, 2000, waited);
    neighbor.answer_behind_flits = 0;
    neighbor.seen_hold = 0;
    if (waited >= 2000) begin
      $display("stale_training_words: FAIL, the port did not come up within 2000 core cycles of the neighbor's retrain (lane %0d)",
               lane);
      fail("the port did not come up within 2000 core cycles of the neighbor's retrain");
      finish_run();
    end
    reached = neighbor.seen_drop_lanes.size() == 0 && neighbor.answer_credits <= 1;
    if (!reached)
      fail($sformatf("stale_training_words: the neighbor answered with %0d credits left and %0d lane words still to lose",
                     neighbor.answer_credits, neighbor.seen_drop_lanes.size()));
    neighbor.seen_drop_lanes.delete();
    refused_now = 0;
    for (int i = 0; i < 4; i++) refused_now += port_refused_pushes[i] - refused[i];
    if (refused_now != 0)
      fail($sformatf("stale_training_words: %0d words reached a full receive FIFO of the port", refused_now));
    $display("stale_training_words: lane %0d lost the neighbor's seen flit and first answer, which it wrote after %0d flits; port receive FIFOs reached %0d of %0d entries, %0d words refused",
             lane, neighbor.answer_spent, port_fifo_deepest, mfp_pkg::LANE_FIFO_DEPTH, refused_now);

    // every read answered soon after
    answered = board.answered + board.expected.size() + 8;
    repeat (8) issue(4'd0, random_address(0), '0, '0);
    wait_answered(answered, 12 * TRAINING_INTERVAL, reads_waited);
    if (board.answered < answered)
      fail($sformatf("stale_training_words: %0d reads not answered within %0d core cycles of the link coming up",
                     answered - board.answered, 12 * TRAINING_INTERVAL));
    else
      $display("stale_training_words: every read answered %0d core cycles after the link came up", reads_waited);
    passed = reached && refused_now == 0 && board.answered >= answered;
  endtask

  // No word reaches a full receive FIFO of the port, which a top around the
  // bench watches, while one of its lanes lacks the words of training flits.
  task automatic run_stale_training_words();
    bit passed;
    if (!port_watched) begin
      $display("stale_training_words: FAIL, the port's receive FIFOs are not watched, which needs the top tb_link_watch");
      fail("the port's receive FIFOs are not watched");
      return;
    end
    configure_maps(0, 0);
    wait_cycles(100);
    stale_words_to_port(int'(seed % 4), passed);
    if (passed) $display("stale_training_words: PASS, no word reached a full receive FIFO and the reads were answered");
    else $display("stale_training_words: FAIL");
  endtask

  // start-up
  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    period = 0.66667;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_period = period;
    link_period = 1.25 * core_period;
    seed_random(seed ^ (longint'(test_name.len()) << 32) ^ longint'(test_name[0]) ^ (longint'(test_name[1]) << 8));
    neighbor.inject_seed = seed;
    board = new();
    begin
      logic [255:0] payload;
      logic [15:0] header;
      payload = random256();
      header = 16'(random32());
      if (crc12(payload, header, 12'hF3C) != crc12_serial(payload, header, 12'hF3C))
        fail("the bench's CRC table disagrees with the serial CRC");
    end

    link_phase = random_range(0, 999) * link_period / 1000.0;
    neighbor_phase = random_range(0, 999) * core_period / 1000.0;
    for (int lane = 0; lane < 4; lane++) rx_phase[lane] = (0.05 + lane * 0.2 + random_range(0, 100) / 1000.0) * link_period;
    if (test_name == "phases") link_stretch = 1.004;
    run_limit = 60000.0;

    scan_en = 0;
    scan_in = '0;
    req_valid = 0;
    req_opcode = '0;
    req_tag = '0;
    req_addr = '0;
    req_mask = '0;
    req_wdata = '0;
    rsp_ready = 1;
    core_rst_n = 0;
    link_rst_n = 0;
    rx_rst_n = 4'h0;
    neighbor_rst_n = 0;
    note($sformatf("test %s seed %0d core period %0.5f ns link period %0.7f ns", test_name, seed, core_period, link_period));
    clocks_go = 1;

    // every reset from a random start state, released in a random order
    #(40.0);
    link_rst_n = 1;
    #(random_range(0, 1000) / 1000.0);
    rx_rst_n = 4'hF;
    capture_on = 1;
    #(random_range(0, 1000) / 1000.0);
    neighbor_rst_n = 1;
    #(random_range(0, 1000) / 1000.0);
    core_rst_n = 1;
    @(posedge core_clk);
    monitor_on = 1;
    wait_link_up();

    case (test_name)
      "workload": run_workload();
      "even_odd": run_even_odd();
      "mixed": run_mixed();
      "config": run_config();
      "crc_errors": run_crc_errors();
      "credits": run_credits();
      "lane_loss": run_lane_loss();
      "far_reset": run_far_reset();
      "resets_alone": run_resets_alone();
      "resets_together": run_resets_together();
      "far_core_resets": run_far_core_resets();
      "late_session": run_late_session();
      "lost_seen": run_lost_seen();
      "phases": run_phases();
      "backlog": run_backlog();
      "nak_wait": run_nak_wait();
      "deskew_index_error": run_deskew_index_error();
      "deskew_marked_reads": run_deskew_marked_reads();
      "deskew_lost_words": run_deskew_lost_words();
      "long_lane_reset": run_long_lane_reset();
      "marked_data": run_marked_data();
      "far_end_up_first": run_far_end_up_first();
      "read_rate": run_read_rate();
      "discarded_credits": run_discarded_credits();
      "stale_training_words": run_stale_training_words();
      "answer_in_up": run_answer_in_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_cycles(50);
    check_quiet();
    finish_run();
  end

endmodule
