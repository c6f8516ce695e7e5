module mfp
  import mfp_pkg::*;
(
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         core_rst_n,
  input  logic         link_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_opcode,
  input  logic [9:0]   req_tag,
  input  logic [47:0]  req_addr,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_wdata,

  output logic [63:0]  tx0_data,
  output logic [7:0]   tx0_ctrl,
  output logic         tx0_clk,
  output logic [63:0]  tx1_data,
  output logic [7:0]   tx1_ctrl,
  output logic         tx1_clk,
  input  logic         link_clk,
  output logic [63:0]  tx2_data,
  output logic [7:0]   tx2_ctrl,
  output logic         tx2_clk,
  output logic [63:0]  tx3_data,
  output logic [7:0]   tx3_ctrl,
  output logic         tx3_clk,
  input  logic         core_clk,

  input  logic         rx0_rst_n,
  input  logic [63:0]  rx0_data,
  input  logic [7:0]   rx0_ctrl,
  input  logic         rx0_clk,
  input  logic         rx1_rst_n,
  input  logic [63:0]  rx1_data,
  input  logic [7:0]   rx1_ctrl,
  input  logic         rx1_clk,
  input  logic         rx2_rst_n,
  input  logic [63:0]  rx2_data,
  input  logic [7:0]   rx2_ctrl,
  input  logic         rx2_clk,
  input  logic         rx3_rst_n,
  input  logic [63:0]  rx3_data,
  input  logic [7:0]   rx3_ctrl,
  input  logic         rx3_clk,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_status,
  output logic [9:0]   rsp_tag,
  output logic [255:0] rsp_data
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  // chains are stitched after placement
  assign scan_out = '0;

  // lane clocks and resets as arrays
  logic [3:0]  rx_clk;
  logic [3:0]  rx_rst_n;
  logic [63:0] rx_data [4];
  logic [7:0]  rx_ctrl [4];
  logic [63:0] tx_data [4];
  logic [7:0]  tx_ctrl [4];
  logic [3:0]  tx_clk;

  assign rx_clk = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;
  assign rx_ctrl[0] = rx0_ctrl;
  assign rx_ctrl[1] = rx1_ctrl;
  assign rx_ctrl[2] = rx2_ctrl;
  assign rx_ctrl[3] = rx3_ctrl;
  assign tx0_data = tx_data[0];
  assign tx1_data = tx_data[1];
  assign tx2_data = tx_data[2];
  assign tx3_data = tx_data[3];
  assign tx0_ctrl = tx_ctrl[0];
  assign tx1_ctrl = tx_ctrl[1];
  assign tx2_ctrl = tx_ctrl[2];
  assign tx3_ctrl = tx_ctrl[3];
  assign tx0_clk = tx_clk[0];
  assign tx1_clk = tx_clk[1];
  assign tx2_clk = tx_clk[2];
  assign tx3_clk = tx_clk[3];

  // reset synchronizers
  logic       core_rst;
  logic       link_rst;
  logic [3:0] rx_rst;

  logic       core_rst_next;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .rst      (core_rst),
    .rst_next (core_rst_next)
  );

  reset_sync u_link_reset (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .rst      (link_rst),
    .rst_next ()
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_reset
    reset_sync u_rx_reset (
      .clk      (rx_clk[lane]),
      .rst_n    (rx_rst_n[lane]),
      .rst      (rx_rst[lane]),
      .rst_next ()
    );
  end

  // request pipeline
  logic         sweep_busy;
  logic [9:0]   free_entries;
  logic         tracker_empty;
  logic [2:0]   results_count;
  logic         read_budget_ok;
  logic         write_budget_ok;
  logic [1:0]   admit_flits;
  logic         s1_advance;
  logic         s1_read;
  logic         s1_write;
  logic         s1_config_write;
  logic         s1_config_read;
  logic         s1_swap;
  logic [9:0]   s1_tag;
  logic [47:0]  s1_addr;
  logic [31:0]  s1_mask;
  logic [255:0] s1_wdata;

  req_ingress u_req_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .port_rst        (core_rst_next),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_opcode      (req_opcode),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_mask        (req_mask),
    .req_wdata       (req_wdata),
    .sweep_busy      (sweep_busy),
    .free_entries    (free_entries),
    .tracker_empty   (tracker_empty),
    .results_count   (results_count),
    .read_budget_ok  (read_budget_ok),
    .write_budget_ok (write_budget_ok),
    .admit_flits     (admit_flits),
    .s1_advance      (s1_advance),
    .s1_read         (s1_read),
    .s1_write        (s1_write),
    .s1_config_write (s1_config_write),
    .s1_config_read  (s1_config_read),
    .s1_swap         (s1_swap),
    .s1_tag          (s1_tag),
    .s1_addr         (s1_addr),
    .s1_mask         (s1_mask),
    .s1_wdata        (s1_wdata)
  );

  logic         s3_valid;
  logic [1:0]   s3_kind;
  logic         s3_rw;
  logic         s3_write;
  logic [1:0]   s3_status;
  logic [9:0]   s3_tag;
  logic [47:0]  s3_addr;
  logic [31:0]  s3_mask;
  logic [255:0] s3_wdata;
  logic [3:0]   s3_reticle;
  logic [11:0]  s3_bank;
  logic [33:0]  s3_local_data;

  bank_map u_bank_map (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .s1_advance      (s1_advance),
    .s1_read         (s1_read),
    .s1_write        (s1_write),
    .s1_config_write (s1_config_write),
    .s1_config_read  (s1_config_read),
    .s1_swap         (s1_swap),
    .s1_tag          (s1_tag),
    .s1_addr         (s1_addr),
    .s1_mask         (s1_mask),
    .s1_wdata        (s1_wdata),
    .sweep_busy      (sweep_busy),
    .s3_valid        (s3_valid),
    .s3_kind         (s3_kind),
    .s3_rw           (s3_rw),
    .s3_write        (s3_write),
    .s3_status       (s3_status),
    .s3_tag          (s3_tag),
    .s3_addr         (s3_addr),
    .s3_mask         (s3_mask),
    .s3_wdata        (s3_wdata),
    .s3_reticle      (s3_reticle),
    .s3_bank         (s3_bank),
    .s3_local_data   (s3_local_data)
  );

  // tracker and response path
  logic [8:0]   alloc_index;
  logic         rx_rsp_valid;
  logic         rx_rsp_write;
  logic [8:0]   rx_next_index;
  logic [8:0]   rx_rsp_index;
  logic         rx_rsp_error;
  logic [255:0] rx_rsp_data;
  logic         rx_new_session;
  logic         rsp_accept;
  logic [8:0]   write_location;
  logic         retire_blocked;
  logic         retire_room;
  logic         retire_issue;
  logic         retire_valid;
  logic         retire_has_row;
  logic [8:0]   retire_location;
  logic [1:0]   retire_status;
  logic [9:0]   retire_tag;
  logic [1:0]   retire_kind;

  tracker u_tracker (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .s3_valid        (s3_valid),
    .s3_kind         (s3_kind),
    .s3_status       (s3_status),
    .s3_tag          (s3_tag),
    .alloc_index     (alloc_index),
    .free_entries    (free_entries),
    .tracker_empty   (tracker_empty),
    .rx_rsp_valid    (rx_rsp_valid),
    .rx_rsp_write    (rx_rsp_write),
    .rx_next_index   (rx_next_index),
    .rx_rsp_index    (rx_rsp_index),
    .rx_rsp_error    (rx_rsp_error),
    .rx_new_session  (rx_new_session),
    .rsp_accept      (rsp_accept),
    .write_location  (write_location),
    .retire_blocked  (retire_blocked),
    .retire_room     (retire_room),
    .retire_issue    (retire_issue),
    .retire_valid    (retire_valid),
    .retire_has_row  (retire_has_row),
    .retire_location (retire_location),
    .retire_status   (retire_status),
    .retire_tag      (retire_tag),
    .retire_kind     (retire_kind)
  );

  logic [33:0]  local_data;
  logic         local_pop;
  logic         out_valid;
  logic         out_ready;
  logic [1:0]   out_status;
  logic [9:0]   out_tag;
  logic [255:0] out_data;
  logic         rsp_sent;

  rob_data u_rob_data (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .rx_rsp_valid    (rx_rsp_valid),
    .rx_rsp_write    (rx_rsp_write),
    .rx_rsp_error    (rx_rsp_error),
    .rx_rsp_data     (rx_rsp_data),
    .rsp_accept      (rsp_accept),
    .write_location  (write_location),
    .retire_issue    (retire_issue),
    .retire_valid    (retire_valid),
    .retire_has_row  (retire_has_row),
    .retire_location (retire_location),
    .retire_status   (retire_status),
    .retire_blocked  (retire_blocked),
    .retire_room     (retire_room),
    .retire_tag      (retire_tag),
    .retire_kind     (retire_kind),
    .local_data      (local_data),
    .local_pop       (local_pop),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_status      (out_status),
    .out_tag         (out_tag),
    .out_data        (out_data),
    .rsp_sent        (rsp_sent)
  );

  local_results u_local_results (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s3_valid      (s3_valid),
    .s3_kind       (s3_kind),
    .s3_local_data (s3_local_data),
    .pop           (local_pop),
    .head_data     (local_data),
    .results_count (results_count)
  );

  rsp_egress u_rsp_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_rst_next),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_status  (out_status),
    .in_tag     (out_tag),
    .in_data    (out_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_status (rsp_status),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data),
    .rsp_sent   (rsp_sent)
  );

  // transmit lane FIFOs: one write pointer in core_clk, one read control in link_clk
  logic                     tx_push;
  logic [287:0]             tx_flit;
  logic                     tx_advance;
  logic [LEVEL_WIDTH-1:0]   tx_level;
  logic                     tx_stopped;
  logic [ADDRESS_WIDTH-1:0] tx_write_address;
  logic [POINTER_WIDTH-1:0] tx_write_gray;
  logic                     tx_write_stop;
  logic                     tx_read;
  logic [ADDRESS_WIDTH-1:0] tx_read_address;
  logic [POINTER_WIDTH-1:0] tx_read_gray;
  logic                     tx_read_stop;

  lane_fifo_pointer #(
    .DEPTH      (DEPTH),
    .WRITE_SIDE (1'b1)
  ) u_tx_write_pointer (
    .clk          (core_clk),
    .rst          (core_rst),
    .partner_rst  (link_rst),
    .partner_stop (tx_read_stop),
    .partner_gray (tx_read_gray),
    .request      (tx_push),
    .advance      (tx_advance),
    .ready        (),
    .address      (tx_write_address),
    .gray         (tx_write_gray),
    .level        (tx_level),
    .stop         (tx_write_stop),
    .stopped      (tx_stopped)
  );

  lane_tx_control #(
    .DEPTH (DEPTH)
  ) u_lane_tx_control (
    .clk          (link_clk),
    .rst          (link_rst),
    .core_rst     (core_rst),
    .write_stop   (tx_write_stop),
    .write_gray   (tx_write_gray),
    .read         (tx_read),
    .read_address (tx_read_address),
    .read_gray    (tx_read_gray),
    .read_stop    (tx_read_stop),
    .stopped      ()
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_lane
    logic [71:0] head;

    lane_fifo #(
      .DEPTH           (DEPTH),
      .SHARED_POINTERS (1'b1)
    ) u_tx_fifo (
      .write_clk            (core_clk),
      .write_rst            (core_rst),
      .read_clk             (link_clk),
      .read_rst             (link_rst),
      .scan_en              (scan_en),
      .push                 (tx_advance),
      .write_data           (tx_flit[72*lane+:72]),
      .shared_write_address (tx_write_address),
      .write_stopped        (),
      .pop                  (1'b0),
      .shared_read_address  (tx_read_address),
      .not_empty            (),
      .head                 (head),
      .second_word          (),
      .read_stopped         ()
    );

    lane_tx u_lane_tx (
      .clk           (link_clk),
      .rst           (link_rst),
      .scan_en       (scan_en),
      .read          (tx_read),
      .head          (head),
      .data          (tx_data[lane]),
      .ctrl          (tx_ctrl[lane]),
      .forwarded_clk (tx_clk[lane])
    );
  end

  // receive lanes, each written in its own clock
  logic [3:0]  rx_pop;
  logic [3:0]  rx_not_empty;
  logic [71:0] rx_head [4];
  logic [3:0]  rx_second_word;
  logic [3:0]  rx_stopped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_lane
    logic        push;
    logic [71:0] word;

    lane_rx u_lane_rx (
      .clk  (rx_clk[lane]),
      .rst  (rx_rst[lane]),
      .data (rx_data[lane]),
      .ctrl (rx_ctrl[lane]),
      .push (push),
      .word (word)
    );

    lane_fifo #(
      .DEPTH           (DEPTH),
      .SHARED_POINTERS (1'b0)
    ) u_rx_fifo (
      .write_clk            (rx_clk[lane]),
      .write_rst            (rx_rst[lane]),
      .read_clk             (core_clk),
      .read_rst             (core_rst),
      .scan_en              (scan_en),
      .push                 (push),
      .write_data           (word),
      .shared_write_address ('0),
      .write_stopped        (),
      .pop                  (rx_pop[lane]),
      .shared_read_address  ('0),
      .not_empty            (rx_not_empty[lane]),
      .head                 (rx_head[lane]),
      .second_word          (rx_second_word[lane]),
      .read_stopped         (rx_stopped[lane])
    );
  end

  // link engines
  logic [1:0] link_state;
  logic       link_restart;
  logic       link_start;
  logic [1:0] training_round;
  logic [1:0] training_echo;
  logic       training_seen;
  logic       training_new_session;
  logic       echo_due;
  logic       training_sent;
  logic       training_sent_seen;
  logic       nak_due;
  logic       nak_pending;
  logic       nak_repeat_near;
  logic       nak_sent;
  logic       credit_timeout;
  logic [7:0] expected;
  logic       pop_count;
  logic       pop_set;
  logic [7:0] pop_set_count;
  logic       pop_view_clear;
  logic       pop_other;
  logic       count_valid;
  logic [1:0] count_ack;
  logic       count_full;
  logic [7:0] full_ack;
  logic       nak_valid;
  logic       credit_valid;
  logic       credit_full_valid;
  logic [1:0] receive_credit;
  logic [7:0] receive_credit_full;

  link_tx u_link_tx (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .admit_flits          (admit_flits),
    .read_budget_ok       (read_budget_ok),
    .write_budget_ok      (write_budget_ok),
    .s3_valid             (s3_valid),
    .s3_kind              (s3_kind),
    .s3_rw                (s3_rw),
    .s3_write             (s3_write),
    .s3_addr              (s3_addr),
    .s3_mask              (s3_mask),
    .s3_wdata             (s3_wdata),
    .s3_reticle           (s3_reticle),
    .s3_bank              (s3_bank),
    .alloc_index          (alloc_index),
    .tx_push              (tx_push),
    .tx_flit              (tx_flit),
    .tx_advance           (tx_advance),
    .tx_level             (tx_level),
    .link_state           (link_state),
    .link_restart         (link_restart),
    .link_start           (link_start),
    .new_session          (rx_new_session),
    .training_round       (training_round),
    .training_echo        (training_echo),
    .training_seen        (training_seen),
    .training_new_session (training_new_session),
    .echo_due             (echo_due),
    .training_sent        (training_sent),
    .training_sent_seen   (training_sent_seen),
    .nak_due              (nak_due),
    .nak_pending          (nak_pending),
    .nak_repeat_near      (nak_repeat_near),
    .nak_sent             (nak_sent),
    .credit_timeout       (credit_timeout),
    .expected             (expected),
    .pop_count            (pop_count),
    .pop_set              (pop_set),
    .pop_set_count        (pop_set_count),
    .pop_view_clear       (pop_view_clear),
    .pop_other            (pop_other),
    .count_valid          (count_valid),
    .count_ack            (count_ack),
    .count_full           (count_full),
    .full_ack             (full_ack),
    .nak_valid            (nak_valid),
    .credit_valid         (credit_valid),
    .credit_full_valid    (credit_full_valid),
    .receive_credit       (receive_credit),
    .receive_credit_full  (receive_credit_full)
  );

  link_rx u_link_rx (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .rx_not_empty         (rx_not_empty),
    .rx_head              (rx_head),
    .rx_second_word       (rx_second_word),
    .rx_pop               (rx_pop),
    .rx_stopped           (rx_stopped),
    .tx_stopped           (tx_stopped),
    .rx_rsp_valid         (rx_rsp_valid),
    .rx_rsp_write         (rx_rsp_write),
    .rx_next_index        (rx_next_index),
    .rx_rsp_index         (rx_rsp_index),
    .rx_rsp_error         (rx_rsp_error),
    .rx_rsp_data          (rx_rsp_data),
    .rx_new_session       (rx_new_session),
    .link_state           (link_state),
    .link_restart         (link_restart),
    .link_start           (link_start),
    .training_round       (training_round),
    .training_echo        (training_echo),
    .training_seen        (training_seen),
    .training_new_session (training_new_session),
    .echo_due             (echo_due),
    .training_sent        (training_sent),
    .training_sent_seen   (training_sent_seen),
    .nak_due              (nak_due),
    .nak_pending          (nak_pending),
    .nak_repeat_near      (nak_repeat_near),
    .nak_sent             (nak_sent),
    .credit_timeout       (credit_timeout),
    .expected             (expected),
    .pop_count            (pop_count),
    .pop_set              (pop_set),
    .pop_set_count        (pop_set_count),
    .pop_view_clear       (pop_view_clear),
    .pop_other            (pop_other),
    .count_valid          (count_valid),
    .count_ack            (count_ack),
    .count_full           (count_full),
    .full_ack             (full_ack),
    .nak_valid            (nak_valid),
    .credit_valid         (credit_valid),
    .credit_full_valid    (credit_full_valid),
    .receive_credit       (receive_credit),
    .receive_credit_full  (receive_credit_full)
  );

endmodule
