--- tb/tb_pkg.sv
+++ tb/tb_pkg.sv
@@ -463,6 +463,7 @@
     int unsigned written;
     int unsigned epoch;
     int unsigned reported;
+    int unsigned taken;
     int unsigned driven;
     int unsigned behind;
   } word_info_t;
--- tb/neighbor_link.sv
+++ tb/neighbor_link.sv
@@ -64,6 +64,8 @@
   int unsigned credit_timeouts = 0;
   int unsigned echo_answers_sent = 0;
   int unsigned last_credit_flits = 0;
+  int unsigned nak_low_credit_flits = 0;
+  int unsigned nak_low_credit_controls = 0;
   int unsigned nak_repeats_received = 0;
   int unsigned split_starts = 0;
   realtime ignored_nak_time = -1.0;
@@ -106,6 +108,14 @@
   realtime limit_time [$];
   int unsigned limit_value [$];
 
+  // Our pop count as the far end has taken it, rebuilt in the order that our
+  // flits are driven. From a damaged flit until our next replay start the far
+  // end drops our sequenced flits unchecked and takes no count from them.
+  int unsigned taken_pops = 0;
+  bit taken_exact = 0;
+  bit peer_dropping = 1;
+  bit peer_nak_seen = 0;
+
   // receive FIFOs
   lane_word_t rx_fifo [4][$];
   word_info_t rx_info [4][$];
@@ -255,6 +265,9 @@
     empty_cycles = 0;
     credit_low_cycles = 0;
     view_exact = 0;
+    taken_exact = 0;
+    peer_dropping = 1;
+    peer_nak_seen = 0;
   endfunction
 
   function automatic void go_up();
@@ -270,6 +283,7 @@
     // the far end's pop count stays zero while we train, so flits dropped in
     // TRAIN never leave its rebuilt view apart from ours
     view_exact = 1;
+    taken_exact = 1;
     note($sformatf("%s: link UP in round %0d", who(), round));
   endfunction
 
@@ -278,6 +292,7 @@
     credit_epoch++;
     credit_base = base;
     reported_pops = 0;
+    taken_pops = 0;
   endfunction
 
   function automatic void drop_head(input int lane);
@@ -440,6 +455,7 @@
               info.written = peer_written;
               info.epoch = credit_epoch;
               info.reported = reported_pops;
+              info.taken = taken_pops;
               info.driven = limit_at($realtime - 2.0 * link_period);
               info.behind = behind;
               rx_fifo[lane].push_back(word);
@@ -839,6 +855,13 @@
     return used == allowed;
   endfunction
 
+  // the far end's credits after it wrote this flit, at most
+  function automatic int peer_credits_left(input word_info_t info);
+    int used;
+    used = int'(info.written) - int'(credit_base);
+    return DEPTH - 1 + ((info.epoch == credit_epoch) ? int'(info.taken) : 0) - used;
+  endfunction
+
   function automatic void good_training(input lane_word_t words [4], input logic [15:0] header,
                                         input logic [255:0] payload, input realtime captured,
                                         input word_info_t info);
@@ -846,6 +869,8 @@
     bit seen_bit;
     logic [1:0] flit_round;
     logic [1:0] echo;
+    bit echo_answer;
+    echo_answer = state == UP && !peer_training;
     check_training(words, header, payload, captured, info);
     session = payload[32];
     seen_bit = payload[33];
@@ -856,6 +881,7 @@
     sent_pops = 0;
     pop_report_due = 0;
     new_credit_epoch(info.written);
+    if (echo_answer) taken_exact = 0;
     trained_skew = popped_skew;
     // a far core reset restarts its round, so the new-session bit alone also retrains
     if (state == UP && session)
@@ -957,6 +983,13 @@
     peer_nontraining_time = captured;
     check_peer_up(info.captured);
 
+    // the far end at its last credit or past it, with a NAK of its own pending
+    if (kind == 2'd0 && payload[3:0] == 4'd2) peer_nak_seen = 1;
+    if (peer_nak_seen && taken_exact && peer_credits_left(info) <= 1) begin
+      nak_low_credit_flits++;
+      if (kind == 2'd0 && (payload[3:0] == 4'd2 || payload[3:0] == 4'd3)) nak_low_credit_controls++;
+    end
+
     // the last credit goes only on a control flit with pops that we have not counted
     if (last_credit && view_exact) begin
       last_credit_flits++;
@@ -1332,6 +1365,22 @@
     end
   end
 
+  // the counts that the far end takes from one of our flits
+  function automatic void take_driven(input LaneDrive drive);
+    if (!drive.clean) begin
+      peer_dropping = 1;
+      if (drive.good) taken_exact = 0;
+      return;
+    end
+    if (!drive.flit.sequenced && drive.flit.payload[3:0] == 4'd3) begin
+      peer_dropping = 0;
+      peer_nak_seen = 0;
+    end
+    if (drive.flit.pop_epoch != credit_epoch) return;
+    if (!drive.flit.sequenced) taken_pops = drive.flit.pops;
+    else if (!peer_dropping) taken_pops = taken_pops + int'(2'(drive.flit.pops - taken_pops));
+  endfunction
+
   // data changes on the falling edge of each lane clock
   function automatic void lane_done(input LaneDrive drive);
     drive.lanes_done++;
@@ -1344,6 +1393,7 @@
       in_injected_at_round = in_injected;
       discards_at_round = training_discards;
     end
+    if (!drive.flit.training) take_driven(drive);
     if (!drive.good) return;
     if (drive.flit.training) good_training_driven = $realtime;
     if (drive.flit.training && drive.flit.seen) begin
--- tb/tb_mfp.sv
+++ tb/tb_mfp.sv
@@ -829,6 +829,7 @@
     if (neighbor.nak_repeats_received != 1)
       fail($sformatf("%0d NAK repeats after a NAK left unanswered, expected 1 (NAKs still to ignore: %0d)", neighbor.nak_repeats_received, neighbor.nak_ignore));
     nak_on_last_credit();
+    nak_wait_without_credit();
   endtask
 
   // The neighbor holds its answers to a batch of reads, then sends them with
@@ -853,6 +854,92 @@
                      neighbor.nak_repeats_received - repeats));
   endtask
 
+  // The neighbor holds its answers to a batch of reads, sends them with the
+  // first one corrupted and leaves the port's NAKs unanswered until one comes
+  // with the port at its last credit or past it, at most three. That NAK
+  // leaves C below two, and no credit can come back without letting its
+  // repeat go, so the repeat falls due 128 core cycles later with no credit
+  // and the wait rule retrains the port 256 cycles after the NAK at most.
+  // The check allows 16 more for the timeout's registers and the training
+  // flit's way to the neighbor: a retrain within 272 core cycles of the NAK,
+  // and not before the repeat falls due.
+  task automatic nak_wait_without_credit();
+    int unsigned trainings;
+    int unsigned repeats;
+    int unsigned low_controls;
+    int unsigned unanswered;
+    int waited;
+    bit ignoring;
+    realtime last_nak;
+    realtime retrained;
+    wait_drained();
+    neighbor.answer_mode = 0;
+    neighbor.answer_hold = 1;
+    repeat (256) request_queue.push_back(make_request(4'd0, random_address(0), '0, '0));
+    wait_sent();
+    waited = 0;
+    while (neighbor.answers_ready.size() < 256) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 3000) begin
+        fail($sformatf("only %0d of 256 reads reached the neighbor", neighbor.answers_ready.size()));
+        finish_run();
+      end
+    end
+    wait_cycles(100);
+
+    trainings = neighbor.trainings;
+    low_controls = neighbor.nak_low_credit_controls;
+    unanswered = 0;
+    ignoring = 1;
+    neighbor.nak_ignore = 1;
+    neighbor.out_inject_next = 1;
+    neighbor.answer_hold = 0;
+    while (ignoring && neighbor.trainings == trainings) begin
+      @(posedge core_clk);
+      if (neighbor.nak_ignore == 0) begin
+        unanswered++;
+        ignoring = neighbor.nak_low_credit_controls == low_controls && unanswered < 3;
+        if (ignoring) neighbor.nak_ignore = 1;
+      end
+    end
+    if (neighbor.nak_low_credit_controls == low_controls)
+      fail($sformatf("the port sent no NAK at its last credit with its NAK pending, after %0d NAKs left unanswered",
+                     unanswered));
+
+    // the repeat of the NAK at the last credit
+    last_nak = neighbor.ignored_nak_time;
+    repeats = neighbor.nak_repeats_received;
+    retrained = -1.0;
+    while (retrained < 0.0) begin
+      if (neighbor.trainings != trainings) begin
+        retrained = $realtime;
+      end else if (neighbor.nak_repeats_received != repeats) begin
+        fail("the NAK repeat found a credit, so the port never waited without one");
+        break;
+      end else if ($realtime > last_nak + 272.0 * core_period) begin
+        fail("the port did not retrain within 272 core cycles of its NAK at its last credit, 144 after the repeat fell due with no credit");
+        break;
+      end
+      @(posedge core_clk);
+    end
+    if (retrained >= 0.0 && retrained < last_nak + 128.0 * core_period)
+      fail($sformatf("the port retrained %0.1f core cycles after its NAK at its last credit, before the repeat fell due",
+                     (retrained - last_nak) / core_period));
+    if (retrained >= 0.0) begin
+      note($sformatf("NAK at the last credit after %0d left unanswered: the port retrained %0.1f core cycles later, bound 272",
+                     unanswered, (retrained - last_nak) / core_period));
+      neighbor.ignored_nak_time = -1.0;
+      wait_link_up();
+    end
+    wait_drained();
+  endtask
+
+  task automatic run_nak_wait();
+    configure_maps(0, 0);
+    nak_wait_without_credit();
+  endtask
+
   task automatic run_credits();
     configure_maps(0, 0);
     neighbor.answer_mode = 1;
@@ -1357,6 +1444,7 @@
       "resets_together": run_resets_together();
       "phases": run_phases();
       "backlog": run_backlog();
+      "nak_wait": run_nak_wait();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained();
