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
    wait_cycles(span);
    rate = 1000.0 * real'(board.answered - start) / real'(span);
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
    configure_maps(0, 0);
    isolated_requests(8, 24);
    neighbor.answer_mode = 0;
    measure_reads(300, 2000, rate);
    $display("FIGURE reads_per_kcycle %0.1f", rate);
  endtask

  task automatic run_even_odd();
    real rate;
    configure_maps(0, 0);
    neighbor.answer_mode = 2;
    measure_reads(400, 2000, rate);
    $display("FIGURE even_odd_reads_per_kcycle %0.1f", rate);
    if (rate < 790.0) fail($sformatf("even/odd answers give %0.1f reads per 1000 cycles, under 790", rate));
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

  task automatic run_credits();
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
  endtask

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

    // Five configuration reads wait at the blocked response port and fill
    // the retire stages, so that every answered read keeps its row. The
    // tracker fills with reads, and their answers take rows in turn from the
    // two banks, bank 0 first. The answers of the two oldest reads go 48th
    // and 50th, into rows 24 and 25 of bank 0, and the others fill both
    // banks. Two responses then leave, so the two oldest reads retire.
    wait_cycles(100);
    rsp_ready_percent = 0;
    for (int i = 0; i < 5; i++) issue(4'd3, {38'b0, 2'd0, 8'(i)}, '0, '0);
    wait_sent();
    wait_cycles(30);
    neighbor.answer_hold = 1;
    stream_left = 512;
    wait_tracker_full();
    while (neighbor.answers_waiting.size() > 0) @(posedge core_clk);
    neighbor.place_oldest('{48, 50});
    neighbor.answer_hold = 0;
    while (neighbor.answers_ready.size() > 0) @(posedge core_clk);
    wait_cycles(60);
    rsp_ready_left = 2;
    while (rsp_ready_left > 0) @(posedge core_clk);
    wait_cycles(30);

    // Rows 24 and 25 are now bank 0's only free rows and bank 1 is full.
    // Two reads are answered across a retrain, so that their answers wait
    // in the lane FIFOs behind the seen flit and land on consecutive cycles.
    neighbor.answer_hold = 1;
    stream_left = 2;
    wait_sent();
    while (neighbor.answers_ready.size() < 2) @(posedge core_clk);
    neighbor.retrain_due = 1;
    while (neighbor.state == 2) @(posedge core_clk);
    neighbor.answer_hold = 0;
    wait_link_up();
    wait_cycles(60);
    rsp_ready_left = -1;
    rsp_ready_percent = 100;
    wait_drained();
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
      "phases": run_phases();
      "backlog": run_backlog();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_cycles(50);
    check_quiet();
    finish_run();
  end

endmodule
