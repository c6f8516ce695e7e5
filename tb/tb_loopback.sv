`timescale 1ns/1fs

// neighbor model against a copy of itself in the near role
module tb_loopback;
  import tb_pkg::*;

  logic near_clk;
  logic far_clk;
  logic [3:0] near_lane_clk;
  logic [3:0] far_lane_clk;
  logic near_rst_n;
  logic far_rst_n;
  wire [3:0][63:0] near_data;
  wire [3:0][7:0] near_ctrl;
  wire [3:0][63:0] far_data;
  wire [3:0][7:0] far_ctrl;
  real lane_phase [8];
  bit clocks_go = 0;
  PortModel reference;
  int unsigned issued = 0;
  int unsigned next_index = 0;
  longint unsigned seed = 1;

  neighbor_link near_end (
    .far_role   (1'b0),
    .core_clk   (near_clk),
    .rst_n      (near_rst_n),
    .capture_on (1'b1),
    .in_clk     (far_lane_clk),
    .in_data    (far_data),
    .in_ctrl    (far_ctrl),
    .out_clk    (near_lane_clk),
    .out_data   (near_data),
    .out_ctrl   (near_ctrl)
  );

  neighbor_link far_end (
    .far_role   (1'b1),
    .core_clk   (far_clk),
    .rst_n      (far_rst_n),
    .capture_on (1'b1),
    .in_clk     (near_lane_clk),
    .in_data    (near_data),
    .in_ctrl    (near_ctrl),
    .out_clk    (far_lane_clk),
    .out_data   (far_data),
    .out_ctrl   (far_ctrl)
  );

  function automatic realtime edge_delay(input real phase, input real half, input longint edge_number);
    realtime target;
    target = phase + edge_number * half;
    return (target > $realtime) ? target - $realtime : 0.0;
  endfunction

  initial begin
    near_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(0.0, core_period / 2.0, k));
      near_clk = !k[0];
    end
  end

  initial begin
    far_clk = 0;
    wait (clocks_go);
    for (longint k = 0; ; k++) begin
      #(edge_delay(0.29, core_period / 2.0, k));
      far_clk = !k[0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_clocks
    initial begin
      near_lane_clk[lane] = 0;
      wait (clocks_go);
      for (longint k = 0; ; k++) begin
        #(edge_delay(lane_phase[lane], link_period / 2.0, k));
        near_lane_clk[lane] = !k[0];
      end
    end
    initial begin
      far_lane_clk[lane] = 0;
      wait (clocks_go);
      for (longint k = 0; ; k++) begin
        #(edge_delay(lane_phase[lane + 4], link_period / 2.0, k));
        far_lane_clk[lane] = !k[0];
      end
    end
  end

  // an error injected by one end is expected at the other
  always @(near_end.last_out_inject) far_end.last_in_inject = near_end.last_out_inject;
  always @(far_end.last_out_inject) near_end.last_in_inject = far_end.last_out_inject;

  // one far request from the near end, with its answer from the reference
  task automatic send_request(input bit write);
    Txn t;
    logic [255:0] payload;
    logic [63:0] key;
    while (near_end.near_awaiting[next_index % 512]) @(posedge near_clk);
    t = new();
    t.opcode = write;
    t.addr = {random32(), random32()};
    if (!chance(5) && t.addr[47:46] == 2'b11) t.addr[47] = 0;
    t.reticle = 4'(random32());
    t.bank = 12'(random32());
    t.mask = random32();
    t.wdata = random256();
    t.far = 1;
    board.far_queue.push_back(t);
    key = line_key(t.reticle, t.bank, t.addr);
    payload = '0;
    payload[47:0] = t.addr;
    payload[51:48] = t.reticle;
    payload[63:52] = t.bank;
    if (write) begin
      payload[95:64] = t.mask;
      near_end.near_issue(2'd2, 9'(next_index), payload, 2'd2, 0, '0);
      near_end.near_issue(2'd3, 9'(next_index), t.wdata, 2'd2, t.addr[47:46] == 2'b11, '0);
      if (t.addr[47:46] != 2'b11)
        reference.memory[key] = merge_bytes(reference.read_line(key, t.reticle, t.bank, t.addr), t.wdata, t.mask);
    end else begin
      near_end.near_issue(2'd1, 9'(next_index), payload, 2'd1, t.addr[47:46] == 2'b11,
                          t.addr[47:46] == 2'b11 ? '0 : reference.read_line(key, t.reticle, t.bank, t.addr));
    end
    next_index++;
    issued++;
  endtask

  task automatic traffic(input int count);
    for (int i = 0; i < count; i++) begin
      send_request(chance(30));
      if (chance(30)) repeat (random_range(1, 20)) @(posedge near_clk);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (near_end.near_answered != issued) begin
      @(posedge near_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("loopback: %0d of %0d answered", near_end.near_answered, issued));
        return;
      end
    end
  endtask

  task automatic wait_up();
    int waited;
    waited = 0;
    while (!(near_end.state == 2 && far_end.state == 2)) begin
      @(posedge near_clk);
      waited++;
      if (waited > 20000) begin
        fail("loopback: link did not come up");
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    core_period = 0.66667;
    link_period = 1.25 * core_period;
    board = new();
    reference = new();
    for (int i = 0; i < 8; i++) lane_phase[i] = (0.07 + 0.11 * i + random_range(0, 60) / 1000.0) * link_period;
    near_end.name = "near end";
    far_end.name = "far end";
    near_end.tear_check = 0;
    far_end.tear_check = 0;
    near_end.inject_seed = seed + 7;
    far_end.inject_seed = seed + 11;
    far_end.answer_mode = 1;
    near_rst_n = 0;
    far_rst_n = 0;
    clocks_go = 1;
    #(30.0);
    near_rst_n = 1;
    #(3.1);
    far_rst_n = 1;
    wait_up();
    note("loopback: up");

    traffic(600);
    drain();
    note("loopback: plain traffic done");

    far_end.answer_mode = 2;
    traffic(300);
    drain();
    far_end.answer_mode = 1;

    near_end.out_inject_permille = 10;
    far_end.out_inject_permille = 10;
    traffic(1500);
    near_end.out_inject_permille = 0;
    far_end.out_inject_permille = 0;
    drain();
    note($sformatf("loopback: errors injected %0d and %0d, CRC errors seen %0d and %0d",
                   near_end.out_injected, far_end.out_injected, far_end.crc_errors, near_end.crc_errors));

    near_end.inject_kinds = 3'b100;
    far_end.inject_kinds = 3'b100;
    near_end.out_inject_lane = 1;
    near_end.out_inject_next = 3;
    traffic(200);
    drain();
    wait_up();
    far_end.out_inject_lane = 2;
    far_end.out_inject_next = 3;
    traffic(200);
    drain();
    wait_up();
    note($sformatf("loopback: lane losses done, trainings %0d and %0d", near_end.trainings, far_end.trainings));

    fork
      traffic(800);
      begin
        repeat (300) @(posedge far_clk);
        far_end.pop_hold = 1;
        repeat (400) @(posedge far_clk);
        far_end.pop_hold = 0;
        near_end.pop_hold = 1;
        repeat (400) @(posedge far_clk);
        near_end.pop_hold = 0;
      end
    join
    drain();
    note($sformatf("loopback: deepest FIFO %0d and %0d", near_end.max_fifo_level, far_end.max_fifo_level));
    note($sformatf("loopback: last-credit flits checked %0d and %0d, echo answers %0d and %0d, credit timeouts %0d and %0d",
                   far_end.last_credit_flits, near_end.last_credit_flits, near_end.echo_answers_sent,
                   far_end.echo_answers_sent, near_end.credit_timeouts, far_end.credit_timeouts));

    // an idle link goes quiet
    begin
      int unsigned near_flits;
      int unsigned far_flits;
      repeat (300) @(posedge near_clk);
      near_flits = near_end.flits_sent;
      far_flits = far_end.flits_sent;
      repeat (500) @(posedge near_clk);
      if (near_end.flits_sent != near_flits || far_end.flits_sent != far_flits)
        fail($sformatf("loopback: idle link not quiet, %0d and %0d flits in 500 core cycles after 300 idle",
                       near_end.flits_sent - near_flits, far_end.flits_sent - far_flits));
    end

    if (board.far_queue.size() != 0) fail($sformatf("loopback: %0d requests not seen at the far end", board.far_queue.size()));
    note($sformatf("loopback: %0d requests answered", near_end.near_answered));
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200000.0);
    fail("loopback: watchdog");
    $fatal(1, "BENCH FAIL");
  end

endmodule
