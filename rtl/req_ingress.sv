module req_ingress
  import mfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_opcode,
  input  logic [9:0]   req_tag,
  input  logic [47:0]  req_addr,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_wdata,
  input  logic         sweep_busy,
  input  logic [9:0]   free_entries,
  input  logic         tracker_empty,
  input  logic [2:0]   results_count,
  input  logic         read_budget_ok,
  input  logic         write_budget_ok,
  output logic [1:0]   admit_flits,
  output logic         s1_advance,
  output logic         s1_read,
  output logic         s1_write,
  output logic         s1_config_write,
  output logic         s1_config_read,
  output logic         s1_swap,
  output logic [9:0]   s1_tag,
  output logic [47:0]  s1_addr,
  output logic [31:0]  s1_mask,
  output logic [255:0] s1_wdata
);

  logic         accept;
  logic         s1_valid;
  logic         s1_free;
  logic         s1_clk;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_next;
  logic         skid_clk;
  logic [3:0]   skid_opcode;
  logic [9:0]   skid_tag;
  logic [47:0]  skid_addr;
  logic [31:0]  skid_mask;
  logic [255:0] skid_wdata;
  logic [3:0]   next_opcode;
  logic [2:0]   request_stages;
  logic [2:0]   config_read_stages;
  logic [2:0]   pending_requests;
  logic [1:0]   pending_config_reads;
  logic         write_admitted;
  logic         entry_free;
  logic         entries_after_hold;
  logic         entries_after_advance;
  logic         results_free;
  logic         link_ok;
  logic         config_read_ok;
  logic         swap_ok;

  assign accept = req_valid && req_ready;
  assign s1_free = !s1_valid || s1_advance;
  assign skid_load = accept && !s1_free;
  assign skid_next = skid_load || (skid_valid && !s1_free);

  // skid buffer
  // the skid register takes every accepted request, and skid_valid says whether it holds one
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_opcode <= req_opcode;
    skid_tag <= req_tag;
    skid_addr <= req_addr;
    skid_mask <= req_mask;
    skid_wdata <= req_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
  end

  // Ready falls for one cycle after every accepted write. It falls with
  // port_rst, an edge ahead of rst, so that no request is taken at an edge
  // where rst clears the stages behind it.
  always_ff @(posedge clk) begin
    if (rst || port_rst)
      req_ready <= 1'b0;
    else
      req_ready <= !sweep_busy && !skid_next && !(accept && req_opcode == OP_WRITE);
  end

  // input register with decode
  assign next_opcode = skid_valid ? skid_opcode : req_opcode;

  // S1 loads whenever it is free, so that its clock gate's enable does not wait for the port
  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_free),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_read <= next_opcode == OP_READ;
    s1_write <= next_opcode == OP_WRITE;
    s1_config_write <= next_opcode == OP_CONFIG_WRITE;
    s1_config_read <= next_opcode == OP_CONFIG_READ;
    s1_swap <= next_opcode == OP_SWAP;
    s1_tag <= skid_valid ? skid_tag : req_tag;
    s1_addr <= skid_valid ? skid_addr : req_addr;
    s1_mask <= skid_valid ? skid_mask : req_mask;
    s1_wdata <= skid_valid ? skid_wdata : req_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else if (s1_free)
      s1_valid <= skid_valid || accept;
  end

  // reservations held by S2 to S4
  always_ff @(posedge clk) begin
    if (rst) begin
      request_stages <= '0;
      config_read_stages <= '0;
      write_admitted <= 1'b0;
      entry_free <= 1'b1;
    end else begin
      entry_free <= s1_advance ? entries_after_advance : entries_after_hold;
      request_stages <= {request_stages[1:0], s1_advance};
      config_read_stages <= {config_read_stages[1:0], s1_advance && s1_config_read};
      write_admitted <= s1_advance && s1_write;
    end
  end

  assign pending_requests = 3'(request_stages[0]) + 3'(request_stages[1]) + 3'(request_stages[2]);

  // The entry check is registered: it takes the tracker count of this cycle
  // against S2 to S4 and the request admitted now, which leaves out only an
  // entry that frees at the next edge.
  assign entries_after_hold = free_entries > {7'd0, pending_requests};
  assign entries_after_advance = free_entries > {7'd0, pending_requests} + 10'd1;
  assign pending_config_reads = 2'(config_read_stages[0]) + 2'(config_read_stages[1]) + 2'(config_read_stages[2]);

  // admission
  assign results_free = {1'b0, results_count} + {2'd0, pending_config_reads} < 4'(LOCAL_RESULTS_DEPTH);
  assign link_ok = (!s1_read || read_budget_ok) && (!s1_write || write_budget_ok);
  assign config_read_ok = !s1_config_read || results_free;
  assign swap_ok = !s1_swap || (tracker_empty && request_stages == 3'd0);
  assign s1_advance = s1_valid && entry_free && link_ok && config_read_ok && swap_ok && !write_admitted;
  assign admit_flits = {s1_advance && s1_write, s1_advance && s1_read};

`ifndef SYNTHESIS
  // A start state of reset_sync can pulse rst for up to two edges, so the
  // checks wait for rst to be 1 on three edges in a row.
  bit [2:0] reset_history = 3'b000;
  bit       reset_applied = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst === 1'b1};
    if (&reset_history)
      reset_applied <= 1'b1;
  end

  // checks
  entry_check_safe: assert property (@(posedge clk) disable iff (rst || !reset_applied) s1_advance |-> free_entries > {7'd0, pending_requests});
  skid_free_on_accept: assert property (@(posedge clk) disable iff (rst || !reset_applied) accept |-> !skid_valid);
  no_request_in_sweep: assert property (@(posedge clk) disable iff (rst || !reset_applied) sweep_busy |-> !accept);
`endif

endmodule
