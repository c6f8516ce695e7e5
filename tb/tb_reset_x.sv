`timescale 1ns/1fs

module tb_reset_x;

  localparam real CORE_PERIOD = 0.66667;
  localparam real LINK_PERIOD = 0.83333;
  localparam real RESET_LENGTH = 20.0;
  localparam int SETTLE_EDGES = 5;
  localparam int RELEASED_CYCLES = 400;

  // clocks
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  real link_phase;
  real rx_phase [4];

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic [3:0] rx_rst_n;

  // ports
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [3:0] req_opcode = '0;
  logic [9:0] req_tag = '0;
  logic [47:0] req_addr = '0;
  logic [31:0] req_mask = '0;
  logic [255:0] req_wdata = '0;
  wire [3:0][63:0] tx_data;
  wire [3:0][7:0] tx_ctrl;
  wire [3:0] tx_clk;
  logic [3:0][63:0] rx_data = '0;
  logic [3:0][7:0] rx_ctrl = '0;
  wire rsp_valid;
  logic rsp_ready = 1'b1;
  wire [1:0] rsp_status;
  wire [9:0] rsp_tag;
  wire [255:0] rsp_data;

  mfp dut (
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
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
    .rx0_clk    (rx_clk[0]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx1_data   (rx_data[1]),
    .rx1_ctrl   (rx_ctrl[1]),
    .rx1_clk    (rx_clk[1]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx2_data   (rx_data[2]),
    .rx2_ctrl   (rx_ctrl[2]),
    .rx2_clk    (rx_clk[2]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx3_data   (rx_data[3]),
    .rx3_ctrl   (rx_ctrl[3]),
    .rx3_clk    (rx_clk[3]),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_status (rsp_status),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data)
  );

  // clock phases from the seed
  initial begin
    link_phase = $urandom_range(999) * LINK_PERIOD / 1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase[lane] = $urandom_range(999) * LINK_PERIOD / 1000.0;
    end
    $display("reset-x: link phase %0.3f ns, lane phases %0.3f %0.3f %0.3f %0.3f ns",
             link_phase, rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]);
  end

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(link_phase);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #0;
      #(rx_phase[lane]);
      forever #(LINK_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // output checks
  string case_name = "start";
  bit core_armed = 1'b0;
  bit link_armed = 1'b0;
  int unsigned checks = 0;
  int unsigned unknown_count [string];

  // the first unknown value of each output in each case is reported, the rest counted
  function automatic void report_unknown(input string name, input string value);
    string key;
    key = {"case '", case_name, "': ", name};
    if (unknown_count.exists(key)) begin
      unknown_count[key]++;
    end else begin
      unknown_count[key] = 1;
      $error("reset-x: %s is %s at %0.3f ns", key, value, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(req_ready)) report_unknown("req_ready", $sformatf("%b", req_ready));
      if ($isunknown(rsp_valid)) begin
        report_unknown("rsp_valid", $sformatf("%b", rsp_valid));
      end else if (rsp_valid) begin
        if ($isunknown(rsp_status)) report_unknown("rsp_status", $sformatf("%b", rsp_status));
        if ($isunknown(rsp_tag)) report_unknown("rsp_tag", $sformatf("%b", rsp_tag));
      end
    end
  end

  // the control byte is sampled away from the link edge, the forwarded clock in both phases
  always @(link_clk) begin
    if (link_armed) begin
      #(LINK_PERIOD / 4.0);
      checks++;
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(tx_ctrl[lane])) report_unknown($sformatf("tx%0d_ctrl", lane), $sformatf("%b", tx_ctrl[lane]));
        if ($isunknown(tx_clk[lane])) report_unknown($sformatf("tx%0d_clk", lane), $sformatf("%b", tx_clk[lane]));
      end
    end
  end

  // reset sequence
  task automatic hold_reset(input bit core, input bit link, input logic [3:0] lanes);
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~lanes;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    rx_rst_n = 4'hF;
  endtask

  task automatic run_released(input string name);
    case_name = {name, ", released"};
    repeat (RELEASED_CYCLES) @(posedge core_clk);
  endtask

  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    rx_rst_n = 4'h0;

    // all resets together from the unknown start
    case_name = "all resets together";
    fork
      begin
        #(RESET_LENGTH);
      end
      begin
        repeat (SETTLE_EDGES) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge link_clk);
        link_armed = 1'b1;
      end
    join
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    run_released("all resets together");

    // each reset alone
    case_name = "core_rst_n alone";
    hold_reset(1'b1, 1'b0, 4'h0);
    run_released("core_rst_n alone");

    case_name = "link_rst_n alone";
    hold_reset(1'b0, 1'b1, 4'h0);
    run_released("link_rst_n alone");

    for (int lane = 0; lane < 4; lane++) begin
      case_name = $sformatf("rx%0d_rst_n alone", lane);
      hold_reset(1'b0, 1'b0, 4'(1 << lane));
      run_released($sformatf("rx%0d_rst_n alone", lane));
    end

    if (unknown_count.size() > 0) begin
      foreach (unknown_count[key]) begin
        $display("reset-x: %s unknown in %0d samples", key, unknown_count[key]);
      end
      $fatal(1, "reset-x: unknown control outputs in %0d cases and outputs, %0d checks", unknown_count.size(), checks);
    end
    $display("reset-x: %0d checks, no unknown control output", checks);
    $display("RESET X CHECK PASS");
    $finish;
  end

endmodule
