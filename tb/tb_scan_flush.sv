`timescale 1ns/1ps

module tb_scan_flush;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 16;
  localparam int REPORTS_PER_CHAIN = 4;

  function automatic int longest_latency();
    int longest = 0;
    foreach (CHAIN_LATENCY[chain]) begin
      if (CHAIN_LATENCY[chain] > longest) longest = CHAIN_LATENCY[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_latency();
  localparam int FLUSH_CYCLES = LONGEST + MARGIN;
  localparam int PATTERN_BITS = LONGEST + 64;

  // every root shifts on one slow clock, rising at mid-period
  logic shift_clk = 1'b0;
  initial begin
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mfp dut (
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .core_rst_n (1'b1),
    .link_rst_n (1'b1),
    .req_valid  (1'b0),
    .req_ready  (),
    .req_opcode (4'd0),
    .req_tag    (10'd0),
    .req_addr   (48'd0),
    .req_mask   (32'd0),
    .req_wdata  (256'd0),
    .tx0_data   (),
    .tx0_ctrl   (),
    .tx0_clk    (),
    .tx1_data   (),
    .tx1_ctrl   (),
    .tx1_clk    (),
    .link_clk   (shift_clk),
    .tx2_data   (),
    .tx2_ctrl   (),
    .tx2_clk    (),
    .tx3_data   (),
    .tx3_ctrl   (),
    .tx3_clk    (),
    .core_clk   (shift_clk),
    .rx0_rst_n  (1'b1),
    .rx0_data   (64'd0),
    .rx0_ctrl   (8'd0),
    .rx0_clk    (shift_clk),
    .rx1_rst_n  (1'b1),
    .rx1_data   (64'd0),
    .rx1_ctrl   (8'd0),
    .rx1_clk    (shift_clk),
    .rx2_rst_n  (1'b1),
    .rx2_data   (64'd0),
    .rx2_ctrl   (8'd0),
    .rx2_clk    (shift_clk),
    .rx3_rst_n  (1'b1),
    .rx3_data   (64'd0),
    .rx3_ctrl   (8'd0),
    .rx3_clk    (shift_clk),
    .rsp_valid  (),
    .rsp_ready  (1'b1),
    .rsp_status (),
    .rsp_tag    (),
    .rsp_data   ()
  );

  int unsigned failures [CHAINS];
  int unsigned compared = 0;

  function automatic void fail(input int chain, input string message);
    failures[chain]++;
    if (failures[chain] <= REPORTS_PER_CHAIN) begin
      $error("scan: chain %0d: %s", chain, message);
    end
  endfunction

  // scan_out is sampled and scan_in driven a quarter period after the falling edge
  task automatic next_cycle();
    @(negedge shift_clk);
    #(PERIOD / 4.0);
  endtask

  // one Fibonacci LFSR a chain, x^31 + x^28 + 1
  logic [30:0] lfsr [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    int unsigned seed;
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'(seed * 32'h9E3779B1 + chain * 32'h85EBCA77) | 31'd1;
      for (int position = 0; position < PATTERN_BITS; position++) begin
        pattern[chain][position] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
    end
  end

  int measured [CHAINS];
  logic settled [CHAINS];

  initial begin
    int cycle;
    int failed_chains;
    failed_chains = 0;
    #(PERIOD / 4.0);

    // flush zeros, then one marker bit
    scan_in = '0;
    repeat (FLUSH_CYCLES) next_cycle();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      settled[chain] = scan_out[chain];
      if (settled[chain] !== 1'(CHAIN_INVERTS[chain])) begin
        fail(chain, $sformatf("scan_out is %b after %0d cycles of zeros, expected %b from the inversions",
                              settled[chain], FLUSH_CYCLES, CHAIN_INVERTS[chain]));
      end
    end
    scan_in = '1;
    next_cycle();
    scan_in = '0;
    for (cycle = 1; cycle <= FLUSH_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] !== settled[chain]) begin
          measured[chain] = cycle;
        end
      end
      next_cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        fail(chain, $sformatf("the marker never left scan_out in %0d cycles (netlist: %0d flops)",
                              FLUSH_CYCLES, CHAIN_LENGTH[chain]));
      end else if (measured[chain] != CHAIN_LATENCY[chain]) begin
        fail(chain, $sformatf("the flush gives %0d shift cycles, the netlist %0d flops and %0d cycles",
                              measured[chain], CHAIN_LENGTH[chain], CHAIN_LATENCY[chain]));
      end else begin
        $display("scan: chain %0d flushes in %0d cycles, %0d flops", chain, measured[chain], CHAIN_LENGTH[chain]);
      end
    end

    // pattern through every chain, compared bit by bit
    for (cycle = 0; cycle < PATTERN_BITS + LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - CHAIN_LATENCY[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            fail(chain, $sformatf("bit %0d of the pattern left scan_out as %b, expected %b",
                                  position, scan_out[chain], expected));
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      next_cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failures[chain] > 0) begin
        $display("scan: chain %0d FAILED with %0d errors", chain, failures[chain]);
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $fatal(1, "scan: %0d of %0d chains failed", failed_chains, CHAINS);
    end
    $display("scan: %0d chains, %0d bits compared", CHAINS, compared);
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
