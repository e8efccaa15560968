// ----------------------------------------------------------------------------
// dir_handoff_credit_check.sv  Bank 0 never holds request credits without handoff credits
// ----------------------------------------------------------------------------

module dir_handoff_credit_check
  import dir_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic [NUM_AGENTS-1:0]                  request,
  input  logic [NUM_AGENTS-1:0][OPCODE_W-1:0]    request_opcode,
  input  logic [NUM_AGENTS-1:0][TAG_W-1:0]       request_tag,
  input  logic [NUM_AGENTS-1:0][LINE_ADDR_W-1:0] request_addr,
  input  logic [NUM_AGENTS-1:0][DATA_W-1:0]      request_data,
  input  logic                                   req_wb_done,
  input  logic [LINE_ADDR_W-1:0]                 req_wb_done_addr,
  input  logic                                   req_rsp_credit,
  input  logic                                   cfg_count_enable,
  input  logic                                   cfg_count_clear
);

  /* verilator lint_off PINCONNECTEMPTY */
  dir_release_path u_path (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .request          (request),
    .request_opcode   (request_opcode),
    .request_tag      (request_tag),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .grant            (),
    .conflict         (),
    .req_wb_done      (req_wb_done),
    .req_wb_done_addr (req_wb_done_addr),
    .req_rsp_credit   (req_rsp_credit),
    .rsp_hdr_valid    (),
    .rsp_opcode       (),
    .rsp_status       (),
    .rsp_agent        (),
    .rsp_tag          (),
    .rsp_addr         (),
    .rsp_wb           (),
    .rsp_data_valid   (),
    .rsp_data         (),
    .rsp_ready        (),
    .cfg_count_enable (cfg_count_enable),
    .cfg_count_clear  (cfg_count_clear),
    .sts_requests     (),
    .sts_grants       (),
    .sts_nacks        (),
    .sts_writebacks   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------------------
  // Credits held by the switch
  // ----------------------------------------------------------------------------

  logic [7:0] request_held;
  logic [7:0] handoff_held;

  assign request_held = 8'(u_path.u_bank_request0.req_count_q) + 8'(u_path.u_bank_request0.req_credit_q);
  assign handoff_held = 8'(u_path.u_bank_request0.hoff_count_q) + 8'(u_path.u_bank_request0.hoff_credit_q);

  // ----------------------------------------------------------------------------
  // Requests granted and not yet issued
  // ----------------------------------------------------------------------------

  logic       switch_release;
  logic       input_release;
  logic [7:0] queue_head;
  logic [7:0] queue_end;
  logic [7:0] queued_requests;
  logic [7:0] queued_releases;

  assign switch_release  = u_path.req_valid & (u_path.req_opcode == OP_RELEASE);
  assign input_release   = u_path.u_bank0.i_valid & (u_path.u_bank0.i_opcode == OP_RELEASE);
  assign queue_head      = 8'(u_path.u_bank0.u_queue.request_head);
  assign queued_requests = 8'(u_path.u_bank0.u_queue.request_count);
  assign queue_end       = queue_head + queued_requests;

  // Entry j is queued when it lies between the head and the head plus the
  // count, the range wrapping past the last entry.
  always_comb begin
    queued_releases = '0;
    for (int j = 0; j < REQ_QUEUE_DEPTH; j++) begin
      if ((8'(j) >= queue_head && 8'(j) < queue_end) || 8'(j + REQ_QUEUE_DEPTH) < queue_end) begin
        queued_releases += 8'(u_path.u_bank0.u_queue.request_entries[j].is_release);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Issued releases that hold their line
  // ----------------------------------------------------------------------------

  logic [7:0] queued_lines;
  logic [7:0] lines_held;
  logic [3:0] response_end;

  assign response_end = 4'(u_path.u_bank0.u_response.queue_head) + 4'(u_path.u_bank0.u_response.count);

  always_comb begin
    queued_lines = '0;
    for (int j = 0; j < RESP_QUEUE_DEPTH; j++) begin
      if ((4'(j) >= 4'(u_path.u_bank0.u_response.queue_head) && 4'(j) < response_end) ||
          4'(j + RESP_QUEUE_DEPTH) < response_end) begin
        queued_lines += 8'(u_path.u_bank0.u_response.entries[j].line);
      end
    end
  end

  assign lines_held = 8'(u_path.u_bank0.u_lookup.d_release) +
                      8'(u_path.u_bank0.u_lookup.w_line_drop |
                         (u_path.u_bank0.u_lookup.w_response_valid & u_path.u_bank0.u_lookup.w_response_line)) +
                      queued_lines +
                      8'(u_path.u_bank0.u_response.flit0_valid);

  // ----------------------------------------------------------------------------
  // Credits owed by the bank
  // ----------------------------------------------------------------------------

  logic [7:0] request_owed;
  logic [7:0] handoff_owed;
  logic [7:0] request_returning;
  logic [7:0] handoff_returning;

  assign request_owed      = 8'(u_path.u_bank0.request_pending);
  assign handoff_owed      = 8'(u_path.u_bank0.handoff_pending);
  assign request_returning = request_owed + 8'(u_path.u_bank0.rsp_req_credit);
  assign handoff_returning = handoff_owed + 8'(u_path.u_bank0.rsp_hoff_credit);

  // ----------------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------------

  // The counts hold once the switch's state, its outputs and the bank are all
  // out of reset. The synchronizer's two-cycle reset brings them there together.
  logic       settled;
  logic [7:0] responses_room;

  assign settled = u_path.core_reset_n & u_path.state_rst_n & u_path.u_bank0.reset_n;

  assign responses_room = 8'(u_path.u_bank0.u_response.count) +
                          8'(u_path.u_bank0.u_lookup.d_valid) +
                          8'(u_path.u_bank0.u_lookup.w_valid);

  always_comb begin
    if (settled) begin
      assert (request_held + 8'(u_path.req_valid) + 8'(u_path.u_bank0.i_valid) + queued_requests +
              request_returning == 8'(REQ_QUEUE_DEPTH));
      assert (handoff_held + 8'(switch_release) + 8'(input_release) + queued_releases + lines_held +
              handoff_returning == 8'(HANDOFF_LINES));
      assert (lines_held + handoff_owed <= request_owed + 8'(RESP_QUEUE_DEPTH));
      assert (responses_room <= 8'(RESP_QUEUE_DEPTH));
      assert (8'(u_path.u_bank0.u_queue.request_tail) ==
              (queue_end >= 8'(REQ_QUEUE_DEPTH) ? queue_end - 8'(REQ_QUEUE_DEPTH) : queue_end));
      assert (u_path.u_bank0.u_response.queue_tail == response_end[2:0]);
      assert (queued_requests <= 8'(REQ_QUEUE_DEPTH));
      assert (queue_head < 8'(REQ_QUEUE_DEPTH));
      assert (8'(u_path.u_bank0.u_queue.request_tail) < 8'(REQ_QUEUE_DEPTH));
      assert (8'(u_path.u_bank0.u_response.count) <= 8'(RESP_QUEUE_DEPTH));
      assert (!u_path.u_bank0.sweep_active |
              (lines_held == 0 && handoff_owed == 8'(HANDOFF_LINES) && request_owed == 8'(REQ_QUEUE_DEPTH) &&
               responses_room == 0 && !u_path.u_bank0.u_response.flit0_valid &&
               !u_path.u_bank0.u_response.flit1_valid));
      assert (!u_path.u_bank0.u_lookup.d_release | u_path.u_bank0.u_lookup.d_valid);
      assert (!u_path.u_bank0.u_lookup.w_response_valid | u_path.u_bank0.u_lookup.w_valid);
      assert (!u_path.u_bank0.u_lookup.w_line_drop | u_path.u_bank0.u_lookup.w_valid);
      assert (!(u_path.u_bank0.u_response.flit0_valid & u_path.u_bank0.u_response.flit1_valid));
    end
  end

  // The synchronizer never gives the partitions a reset of one cycle.
  always_comb begin
    assert (u_path.u_core_reset_sync.meta_n | !u_path.u_core_reset_sync.sync_n);
    assert (!(u_path.u_core_reset_sync.meta_n & !u_path.u_core_reset_sync.sync_n &
              u_path.u_core_reset_sync.hold_n));
    assert (!(u_path.u_core_reset_sync.sync_n & !u_path.u_core_reset_sync.hold_n &
              u_path.u_core_reset_sync.stage_n));
  end

  // The switch's state and the bank register the same reset, and the switch's
  // outputs are cleared by its previous value.
  always_comb begin
    assert (u_path.state_rst_n == u_path.u_bank0.reset_n);
    assert (u_path.state_rst_n | !u_path.req_valid);
    assert (u_path.core_reset_n | !u_path.state_rst_n | !u_path.u_core_reset_sync.hold_n);
  end

  // Property: a bank 0 candidate that has a request credit has a handoff credit.
  always_comb begin
    if (settled) begin
      assert (!(request_held != 0 && handoff_held == 0));
    end
  end

  // A line occupies at most one way of its set, so at most one way hits. The
  // register files are free inputs here and cannot show it.
  always_comb begin
    assume ($countones(u_path.u_bank0.u_lookup.way_hit) <= 1);
  end

endmodule
