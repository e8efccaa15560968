// ----------------------------------------------------------------------------
// dir_ref_model.sv  Cycle-exact reference model of the directory
// ----------------------------------------------------------------------------

module dir_ref_model
  import dir_pkg::*;
(
  // clocks and resets
  input  logic                          core_clk,
  input  logic                          fabric_clk,
  input  logic                          core_rst_n,
  input  logic                          axi_rst_n,
  input  logic                          pt_rst_n,

  // agent port 0
  input  logic                          ag0_req_hdr_valid,
  input  logic [HDR_W-1:0]              ag0_req_hdr,
  input  logic                          ag0_req_data_valid,
  input  logic [DATA_W-1:0]             ag0_req_data,
  output logic                          ag0_req_hdr_credit,
  output logic                          ag0_req_data_credit,
  output logic                          ag0_gnt_hdr_valid,
  output logic [HDR_W-1:0]              ag0_gnt_hdr,
  output logic                          ag0_gnt_data_valid,
  output logic [DATA_W-1:0]             ag0_gnt_data,
  input  logic                          ag0_gnt_hdr_credit,
  input  logic                          ag0_gnt_data_credit,
  output logic                          ag0_link_up,

  // agent port 1
  input  logic                          ag1_req_hdr_valid,
  input  logic [HDR_W-1:0]              ag1_req_hdr,
  input  logic                          ag1_req_data_valid,
  input  logic [DATA_W-1:0]             ag1_req_data,
  output logic                          ag1_req_hdr_credit,
  output logic                          ag1_req_data_credit,
  output logic                          ag1_gnt_hdr_valid,
  output logic [HDR_W-1:0]              ag1_gnt_hdr,
  output logic                          ag1_gnt_data_valid,
  output logic [DATA_W-1:0]             ag1_gnt_data,
  input  logic                          ag1_gnt_hdr_credit,
  input  logic                          ag1_gnt_data_credit,
  output logic                          ag1_link_up,

  // agent port 2
  input  logic                          ag2_req_hdr_valid,
  input  logic [HDR_W-1:0]              ag2_req_hdr,
  input  logic                          ag2_req_data_valid,
  input  logic [DATA_W-1:0]             ag2_req_data,
  output logic                          ag2_req_hdr_credit,
  output logic                          ag2_req_data_credit,
  output logic                          ag2_gnt_hdr_valid,
  output logic [HDR_W-1:0]              ag2_gnt_hdr,
  output logic                          ag2_gnt_data_valid,
  output logic [DATA_W-1:0]             ag2_gnt_data,
  input  logic                          ag2_gnt_hdr_credit,
  input  logic                          ag2_gnt_data_credit,
  output logic                          ag2_link_up,

  // agent port 3
  input  logic                          ag3_req_hdr_valid,
  input  logic [HDR_W-1:0]              ag3_req_hdr,
  input  logic                          ag3_req_data_valid,
  input  logic [DATA_W-1:0]             ag3_req_data,
  output logic                          ag3_req_hdr_credit,
  output logic                          ag3_req_data_credit,
  output logic                          ag3_gnt_hdr_valid,
  output logic [HDR_W-1:0]              ag3_gnt_hdr,
  output logic                          ag3_gnt_data_valid,
  output logic [DATA_W-1:0]             ag3_gnt_data,
  input  logic                          ag3_gnt_hdr_credit,
  input  logic                          ag3_gnt_data_credit,
  output logic                          ag3_link_up,

  // write-back to the home agent
  output logic                          wb_valid,
  input  logic                          wb_ready,
  output logic [LINE_ADDR_W-1:0]        wb_addr,
  output logic [DATA_W-1:0]             wb_data,
  output logic                          wb_last,
  output logic                          wb_link_up,

  // AXI4-Lite
  input  logic                          axi_clken,
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [AXI_ADDR_W-1:0]         axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [AXI_DATA_W-1:0]         axi_wdata,
  input  logic [AXI_DATA_W/8-1:0]       axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [AXI_ADDR_W-1:0]         axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [AXI_DATA_W-1:0]         axi_rdata,
  output logic [1:0]                    axi_rresp,

  // pass-through
  input  logic [PT_W-1:0]               pt_in,
  output logic [PT_W-1:0]               pt_out
);

  // ----------------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------------

  localparam int WB_OUTPUT = NUM_AGENTS;
  localparam int OUTPUTS   = NUM_AGENTS + 1;

  typedef struct packed {
    logic [OPCODE_W-1:0]    opcode;
    logic [TAG_W-1:0]       tag;
    logic [LINE_ADDR_W-1:0] addr;
    logic [1:0]             bank;
  } ingress_header_t;

  typedef struct packed {
    logic                   valid;
    logic [OPCODE_W-1:0]    opcode;
    logic [AGENT_W-1:0]     agent;
    logic [TAG_W-1:0]       tag;
    logic [LINE_ADDR_W-1:0] addr;
    logic                   data_valid;
    logic [DATA_W-1:0]      data;
    logic                   wb_done;
    logic [LINE_ADDR_W-1:0] wb_done_addr;
    logic                   rsp_credit;
  } bank_request_t;

  typedef struct packed {
    logic                   hdr_valid;
    logic [OPCODE_W-1:0]    opcode;
    logic [STATUS_W-1:0]    status;
    logic [AGENT_W-1:0]     agent;
    logic [TAG_W-1:0]       tag;
    logic [LINE_ADDR_W-1:0] addr;
    logic                   writeback;
    logic                   data_valid;
    logic [DATA_W-1:0]      data;
  } flit_t;

  typedef struct packed {
    logic                   done;
    logic [OPCODE_W-1:0]    opcode;
    logic [AGENT_W-1:0]     agent;
    logic [TAG_W-1:0]       tag;
    logic [LINE_ADDR_W-1:0] addr;
    logic [HANDOFF_W-1:0]   line;
  } request_t;

  typedef struct packed {
    logic [OPCODE_W-1:0]    opcode;
    logic [STATUS_W-1:0]    status;
    logic [AGENT_W-1:0]     agent;
    logic [TAG_W-1:0]       tag;
    logic [LINE_ADDR_W-1:0] addr;
    logic                   writeback;
    logic                   has_line;
    logic [HANDOFF_W-1:0]   line;
  } response_t;

  typedef struct packed {
    logic                   valid;
    logic                   has_response;
    response_t              response;
    logic [1:0]             waiter_frees;
    logic                   line_free;
    logic [HANDOFF_W-1:0]   line;
  } decision_t;

  typedef struct packed {
    logic                   valid;
    response_t              response;
    logic [DATA_W-1:0]      row0;
    logic [DATA_W-1:0]      row1;
  } line_read_t;

  typedef struct packed {
    logic [AGENT_W-1:0]     agent;
    logic [TAG_W-1:0]       tag;
  } waiter_t;

  typedef struct packed {
    logic [LINE_ADDR_W-1:0] addr;
    logic [DATA_W-1:0]      data;
    logic                   last;
  } beat_t;

  typedef struct packed {
    logic [1:0]             bank;
    logic [LINE_ADDR_W-1:0] addr;
  } writeback_record_t;

  // ----------------------------------------------------------------------------
  // Port arrays
  // ----------------------------------------------------------------------------

  logic                   port_req_hdr_valid   [NUM_AGENTS];
  logic [HDR_W-1:0]       port_req_hdr         [NUM_AGENTS];
  logic                   port_req_data_valid  [NUM_AGENTS];
  logic [DATA_W-1:0]      port_req_data        [NUM_AGENTS];
  logic                   port_gnt_hdr_credit  [NUM_AGENTS];
  logic                   port_gnt_data_credit [NUM_AGENTS];

  assign port_req_hdr_valid[0]   = ag0_req_hdr_valid;
  assign port_req_hdr[0]         = ag0_req_hdr;
  assign port_req_data_valid[0]  = ag0_req_data_valid;
  assign port_req_data[0]        = ag0_req_data;
  assign port_gnt_hdr_credit[0]  = ag0_gnt_hdr_credit;
  assign port_gnt_data_credit[0] = ag0_gnt_data_credit;

  assign port_req_hdr_valid[1]   = ag1_req_hdr_valid;
  assign port_req_hdr[1]         = ag1_req_hdr;
  assign port_req_data_valid[1]  = ag1_req_data_valid;
  assign port_req_data[1]        = ag1_req_data;
  assign port_gnt_hdr_credit[1]  = ag1_gnt_hdr_credit;
  assign port_gnt_data_credit[1] = ag1_gnt_data_credit;

  assign port_req_hdr_valid[2]   = ag2_req_hdr_valid;
  assign port_req_hdr[2]         = ag2_req_hdr;
  assign port_req_data_valid[2]  = ag2_req_data_valid;
  assign port_req_data[2]        = ag2_req_data;
  assign port_gnt_hdr_credit[2]  = ag2_gnt_hdr_credit;
  assign port_gnt_data_credit[2] = ag2_gnt_data_credit;

  assign port_req_hdr_valid[3]   = ag3_req_hdr_valid;
  assign port_req_hdr[3]         = ag3_req_hdr;
  assign port_req_data_valid[3]  = ag3_req_data_valid;
  assign port_req_data[3]        = ag3_req_data;
  assign port_gnt_hdr_credit[3]  = ag3_gnt_hdr_credit;
  assign port_gnt_data_credit[3] = ag3_gnt_data_credit;

  // ----------------------------------------------------------------------------
  // Reset synchronizers and AXI clock phase
  // ----------------------------------------------------------------------------

  logic core_meta_n;
  logic core_sync_n;
  logic core_hold_n;
  logic core_stage_n;
  logic core_state_n;
  logic axi_meta_n;
  logic axi_sync_n;
  logic axi_hold_n;
  logic axi_stage_n;
  logic axi_clken_q;
  logic axi_bvalid_q;
  logic axi_rvalid_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_meta_n <= 1'b0;
      core_sync_n <= 1'b0;
    end else begin
      core_meta_n <= 1'b1;
      core_sync_n <= core_meta_n;
    end
  end

  // The banks and the switch's internal state take the reset from one more register.
  always @(posedge core_clk) begin
    core_hold_n  <= core_sync_n;
    core_stage_n <= core_hold_n;
    core_state_n <= core_stage_n;
    axi_clken_q  <= axi_clken;
  end

  // AXI clock edges are the core edges that find axi_clken_q set.
  always @(posedge core_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_meta_n <= 1'b0;
      axi_sync_n <= 1'b0;
    end else if (axi_clken_q) begin
      axi_meta_n <= 1'b1;
      axi_sync_n <= axi_meta_n;
    end
  end

  always @(posedge core_clk) begin
    if (axi_clken_q) begin
      axi_hold_n  <= axi_sync_n;
      axi_stage_n <= axi_hold_n;
    end
  end

  // ----------------------------------------------------------------------------
  // Switch state
  // ----------------------------------------------------------------------------

  logic                   link_up;

  // ingress
  ingress_header_t        ingress_headers         [NUM_AGENTS][$];
  logic [DATA_W-1:0]      ingress_data            [NUM_AGENTS][$];
  int                     header_credit_pending   [NUM_AGENTS];
  int                     data_credit_pending     [NUM_AGENTS];
  logic                   header_credit_out       [NUM_AGENTS];
  logic                   data_credit_out         [NUM_AGENTS];

  // agent grant outputs
  logic                   grant_header_credit_in  [NUM_AGENTS];
  logic                   grant_data_credit_in    [NUM_AGENTS];
  int                     grant_header_credits    [NUM_AGENTS];
  int                     grant_data_credits      [NUM_AGENTS];
  logic                   grant_header_valid      [NUM_AGENTS];
  logic [HDR_W-1:0]       grant_header            [NUM_AGENTS];
  logic                   grant_data_valid        [NUM_AGENTS];
  logic [DATA_W-1:0]      grant_data              [NUM_AGENTS];

  // bank request arbiters
  int                     request_pointer         [NUM_BANKS];
  int                     bank_request_credits    [NUM_BANKS];
  int                     bank_handoff_credits    [NUM_BANKS];
  logic                   bank_request_credit_in  [NUM_BANKS];
  logic                   bank_handoff_credit_in  [NUM_BANKS];
  logic                   release_last            [NUM_BANKS];
  int                     release_source          [NUM_BANKS];
  bank_request_t          to_bank                 [NUM_BANKS];

  // response buffers and output arbiters
  flit_t                  response_buffer         [NUM_BANKS][$];
  int                     response_credit_pending [NUM_BANKS];
  logic                   bank_ready_in           [NUM_BANKS];
  int                     output_pointer          [OUTPUTS];
  int                     output_lock             [OUTPUTS];

  // write-back output and done return
  logic                   switch_wb_credit_in;
  logic                   switch_wb_done_in;
  int                     switch_wb_credits;
  writeback_record_t      writeback_records       [$];
  logic                   switch_wb_valid;
  beat_t                  switch_wb_beat;

  // conflict counter
  logic                   switch_enable_in;
  logic                   switch_clear_in;
  logic [31:0]            conflicts;

  // ----------------------------------------------------------------------------
  // Bank state
  // ----------------------------------------------------------------------------

  // input registers, queues and stages
  bank_request_t          bank_input              [NUM_BANKS];
  logic                   bank_enable_in          [NUM_BANKS];
  logic                   bank_clear_in           [NUM_BANKS];
  request_t               request_queue           [NUM_BANKS][$];
  logic [LINE_ADDR_W-1:0] done_queue              [NUM_BANKS][$];
  logic                   decide_valid            [NUM_BANKS];
  request_t               decide_request          [NUM_BANKS];
  decision_t              write_stage             [NUM_BANKS];

  // directory and waiter chains
  logic [1:0]             line_state              [NUM_BANKS][SETS][WAYS];
  logic [LINE_ADDR_W-1:0] line_addr               [NUM_BANKS][SETS][WAYS];
  logic [AGENT_W-1:0]     line_holder             [NUM_BANKS][SETS][WAYS];
  waiter_t                line_waiters            [NUM_BANKS][SETS][WAYS][$];
  int                     free_waiters            [NUM_BANKS];

  // handoff buffer
  logic [HANDOFF_LINES-1:0] handoff_free          [NUM_BANKS];
  logic [DATA_W-1:0]      handoff_data            [NUM_BANKS][HANDOFF_LINES][2];
  logic                   release_in_last         [NUM_BANKS];
  logic [HANDOFF_W-1:0]   release_line_last       [NUM_BANKS];

  // response engine
  response_t              response_queue          [NUM_BANKS][$];
  int                     response_credits        [NUM_BANKS];
  int                     writebacks_outstanding  [NUM_BANKS];
  line_read_t             line_read_first         [NUM_BANKS];
  line_read_t             line_read_second        [NUM_BANKS];
  flit_t                  bank_output             [NUM_BANKS];

  // credits, sweep and counters
  int                     request_credit_pending  [NUM_BANKS];
  int                     handoff_credit_pending  [NUM_BANKS];
  logic                   request_credit_out      [NUM_BANKS];
  logic                   handoff_credit_out      [NUM_BANKS];
  logic                   sweeping                [NUM_BANKS];
  int                     sweep_set               [NUM_BANKS];
  logic                   bank_ready              [NUM_BANKS];
  logic [31:0]            count_requests          [NUM_BANKS];
  logic [31:0]            count_grants            [NUM_BANKS];
  logic [31:0]            count_nacks             [NUM_BANKS];
  logic [31:0]            count_writebacks        [NUM_BANKS];

  // revision, base unless +revision=eco
  string                  revision;
  logic                   self_deadlock_rule;

  // ----------------------------------------------------------------------------
  // Top state
  // ----------------------------------------------------------------------------

  // configuration registers
  logic                   count_enable;
  logic                   count_clear;
  logic [31:0]            scratch;

  // write-back stage
  beat_t                  wb_stage                [$];
  beat_t                  wb_head;
  int                     wb_credit_pending;
  logic                   wb_credit_out;
  logic                   wb_done_out;

  // AXI4-Lite slave
  logic                   awready_q;
  logic                   wready_q;
  logic                   bvalid_q;
  logic [1:0]             bresp_q;
  logic                   arready_q;
  logic                   rvalid_q;
  logic [AXI_DATA_W-1:0]  rdata_q;
  logic [1:0]             rresp_q;
  logic                   write_address_held;
  logic [AXI_ADDR_W-1:0]  write_address;
  logic                   write_data_held;
  logic [AXI_DATA_W-1:0]  write_data;
  logic [AXI_DATA_W/8-1:0] write_strobe;

  // ----------------------------------------------------------------------------
  // Registers seen across units
  // ----------------------------------------------------------------------------

  // Every unit reads the others' registers as they stood before the edge.

  bank_request_t          seen_to_bank            [NUM_BANKS];
  flit_t                  seen_bank_output        [NUM_BANKS];
  logic                   seen_request_credit     [NUM_BANKS];
  logic                   seen_handoff_credit     [NUM_BANKS];
  logic                   seen_bank_ready         [NUM_BANKS];
  logic [31:0]            seen_requests           [NUM_BANKS];
  logic [31:0]            seen_grants             [NUM_BANKS];
  logic [31:0]            seen_nacks              [NUM_BANKS];
  logic [31:0]            seen_writebacks         [NUM_BANKS];
  logic                   seen_link_up;
  logic [31:0]            seen_conflicts;
  logic                   seen_switch_wb_valid;
  beat_t                  seen_switch_wb_beat;
  logic                   seen_count_enable;
  logic                   seen_count_clear;
  logic                   seen_wb_credit;
  logic                   seen_wb_done;

  task automatic take_seen_values();
    for (int b = 0; b < NUM_BANKS; b++) begin
      seen_to_bank[b]        = to_bank[b];
      seen_bank_output[b]    = bank_output[b];
      seen_request_credit[b] = request_credit_out[b];
      seen_handoff_credit[b] = handoff_credit_out[b];
      seen_bank_ready[b]     = bank_ready[b];
      seen_requests[b]       = count_requests[b];
      seen_grants[b]         = count_grants[b];
      seen_nacks[b]          = count_nacks[b];
      seen_writebacks[b]     = count_writebacks[b];
    end
    seen_link_up         = link_up;
    seen_conflicts       = conflicts;
    seen_switch_wb_valid = switch_wb_valid;
    seen_switch_wb_beat  = switch_wb_beat;
    seen_count_enable    = count_enable;
    seen_count_clear     = count_clear;
    seen_wb_credit       = wb_credit_out;
    seen_wb_done         = wb_done_out;
  endtask

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  function automatic logic [HDR_W-1:0] grant_header_of(input flit_t flit);
    logic [HDR_W-1:0] header;
    header                              = '0;
    header[HDR_ADDR_LSB +: LINE_ADDR_W] = flit.addr;
    header[HDR_TAG_LSB +: TAG_W]        = flit.tag;
    header[HDR_AGENT_LSB +: AGENT_W]    = flit.agent;
    header[HDR_OPCODE_LSB +: OPCODE_W]  = flit.opcode;
    header[HDR_STATUS_LSB +: STATUS_W]  = flit.status;
    return header;
  endfunction

  function automatic flit_t header_flit_of(input response_t response, input flit_t previous);
    flit_t flit;
    flit            = previous;
    flit.hdr_valid  = 1'b1;
    flit.opcode     = response.opcode;
    flit.status     = response.status;
    flit.agent      = response.agent;
    flit.tag        = response.tag;
    flit.addr       = response.addr;
    flit.writeback  = response.writeback;
    flit.data_valid = 1'b0;
    return flit;
  endfunction

  function automatic response_t response_of(input logic [OPCODE_W-1:0] opcode,
                                            input logic [STATUS_W-1:0] status,
                                            input logic [AGENT_W-1:0]  agent,
                                            input logic [TAG_W-1:0]    tag,
                                            input request_t            request);
    response_t response;
    response        = '0;
    response.opcode = opcode;
    response.status = status;
    response.agent  = agent;
    response.tag    = tag;
    response.addr   = request.addr;
    return response;
  endfunction

  // A credit output pulses once a cycle. Credits earned in the same cycle, and the credits
  // returned after a reset, wait in a count behind it.
  function automatic logic credit_pulse(input int pending, input int earned);
    return pending + earned > 0;
  endfunction

  // Addresses decode in full, so an unaligned address is unmapped. Writes to read-only
  // registers are answered OKAY and change nothing.
  function automatic logic register_mapped(input logic [AXI_ADDR_W-1:0] address);
    if (address <= 12'h010 && address[1:0] == 2'b00) begin
      return 1'b1;
    end
    return address >= 12'h100 && address <= 12'h13C && address[1:0] == 2'b00;
  endfunction

  // ----------------------------------------------------------------------------
  // Switch
  // ----------------------------------------------------------------------------

  // Registers that drive the switch's ports take the reset at once. Internal state takes it one
  // edge later, from a register of the reset, and runs on for that edge. The header and data
  // registers of the outputs have no reset and load from the crossbar at every edge.
  task automatic switch_output_reset();
    link_up = 1'b0;
    for (int p = 0; p < NUM_AGENTS; p++) begin
      header_credit_out[p]  = 1'b0;
      data_credit_out[p]    = 1'b0;
      grant_header_valid[p] = 1'b0;
      grant_data_valid[p]   = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      to_bank[b].valid      = 1'b0;
      to_bank[b].data_valid = 1'b0;
      to_bank[b].wb_done    = 1'b0;
      to_bank[b].rsp_credit = 1'b0;
    end
    switch_wb_valid     = 1'b0;
    switch_wb_beat.last = 1'b0;
  endtask

  task automatic switch_reset();
    link_up = 1'b0;
    for (int p = 0; p < NUM_AGENTS; p++) begin
      ingress_headers[p].delete();
      ingress_data[p].delete();
      header_credit_pending[p]  = 0;
      data_credit_pending[p]    = 0;
      header_credit_out[p]      = 1'b0;
      data_credit_out[p]        = 1'b0;
      grant_header_credit_in[p] = 1'b0;
      grant_data_credit_in[p]   = 1'b0;
      grant_header_credits[p]   = 0;
      grant_data_credits[p]     = 0;
      grant_header_valid[p]     = 1'b0;
      grant_data_valid[p]       = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      request_pointer[b]         = 0;
      bank_request_credits[b]    = 0;
      bank_handoff_credits[b]    = 0;
      bank_request_credit_in[b]  = 1'b0;
      bank_handoff_credit_in[b]  = 1'b0;
      release_last[b]            = 1'b0;
      release_source[b]          = 0;
      to_bank[b].valid           = 1'b0;
      to_bank[b].data_valid      = 1'b0;
      to_bank[b].wb_done         = 1'b0;
      to_bank[b].rsp_credit      = 1'b0;
      response_buffer[b].delete();
      // the response credits go out once the state is out of reset
      response_credit_pending[b] = RSP_BUFFER_DEPTH;
      bank_ready_in[b]           = 1'b0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      output_pointer[o] = 0;
      output_lock[o]    = -1;
    end
    switch_wb_credit_in = 1'b0;
    switch_wb_done_in   = 1'b0;
    switch_wb_credits   = 0;
    writeback_records.delete();
    switch_wb_valid     = 1'b0;
    switch_enable_in    = 1'b0;
    switch_clear_in     = 1'b0;
    conflicts           = '0;
  endtask

  function automatic int destination_of(input flit_t flit);
    return flit.writeback ? WB_OUTPUT : int'(flit.agent);
  endfunction

  task automatic switch_cycle();
    int                request_winner   [NUM_BANKS];
    int                output_winner    [OUTPUTS];
    logic              flit1_leaving    [NUM_AGENTS];
    int                header_earned    [NUM_AGENTS];
    int                data_earned      [NUM_AGENTS];
    int                response_earned  [NUM_BANKS];
    int                request_credits;
    int                handoff_credits;
    int                header_credits;
    int                data_credits;
    int                eligible;
    int                index;
    int                spent_header;
    int                spent_data;
    int                spent_wb;
    logic              conflict;
    logic              link_up_next;
    logic              pulse;
    ingress_header_t   head;
    flit_t             flit;
    bank_request_t     next_request;
    writeback_record_t record;

    // release data flits still to send
    for (int p = 0; p < NUM_AGENTS; p++) begin
      flit1_leaving[p] = 1'b0;
      header_earned[p] = 0;
      data_earned[p]   = 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      response_earned[b] = 0;
      if (release_last[b]) begin
        flit1_leaving[release_source[b]] = 1'b1;
      end
    end

    // bank request arbiters
    conflict = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      request_credits   = bank_request_credits[b] + int'(bank_request_credit_in[b]);
      handoff_credits   = bank_handoff_credits[b] + int'(bank_handoff_credit_in[b]);
      request_winner[b] = -1;
      eligible          = 0;
      for (int k = 0; k < NUM_AGENTS; k++) begin
        index = (request_pointer[b] + k) % NUM_AGENTS;
        if (ingress_headers[index].size() == 0) begin
          continue;
        end
        head = ingress_headers[index][0];
        if (int'(head.bank) != b || request_credits == 0) begin
          continue;
        end
        // A release waits for both of its flits, and an ingress sends one data flit a cycle, so
        // a release waits while flit 1 of the ingress's previous release leaves.
        if (head.opcode == OP_RELEASE &&
            (handoff_credits == 0 || ingress_data[index].size() < 2 || flit1_leaving[index] ||
             release_last[b])) begin
          continue;
        end
        eligible++;
        if (request_winner[b] < 0) begin
          request_winner[b] = index;
        end
      end
      if (eligible >= 2) begin
        conflict = 1'b1;
      end
    end

    // output arbiters; an output sending flit 1 of a line has no candidates this cycle
    for (int o = 0; o < OUTPUTS; o++) begin
      output_winner[o] = -1;
      if (output_lock[o] >= 0) begin
        continue;
      end
      if (o == WB_OUTPUT) begin
        header_credits = 0;
        data_credits   = switch_wb_credits + int'(switch_wb_credit_in);
      end else begin
        header_credits = grant_header_credits[o] + int'(grant_header_credit_in[o]);
        data_credits   = grant_data_credits[o] + int'(grant_data_credit_in[o]);
      end
      eligible = 0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        index = (output_pointer[o] + k) % NUM_BANKS;
        if (response_buffer[index].size() == 0) begin
          continue;
        end
        flit = response_buffer[index][0];
        if (!flit.hdr_valid || destination_of(flit) != o) begin
          continue;
        end
        if (o == WB_OUTPUT && data_credits < 2) begin
          continue;
        end
        if (o != WB_OUTPUT && (header_credits == 0 || (flit.data_valid && data_credits < 2))) begin
          continue;
        end
        eligible++;
        if (output_winner[o] < 0) begin
          output_winner[o] = index;
        end
      end
      if (eligible >= 2) begin
        conflict = 1'b1;
      end
    end

    // bank request outputs, flit 1 of last cycle's releases first
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_request            = to_bank[b];
      next_request.valid      = 1'b0;
      next_request.data_valid = 1'b0;
      next_request.wb_done    = 1'b0;
      if (release_last[b]) begin
        next_request.data_valid = 1'b1;
        next_request.data       = ingress_data[release_source[b]].pop_front();
        data_earned[release_source[b]]++;
      end
      to_bank[b] = next_request;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      request_credits = bank_request_credits[b] + int'(bank_request_credit_in[b]);
      handoff_credits = bank_handoff_credits[b] + int'(bank_handoff_credit_in[b]);
      release_last[b] = 1'b0;
      index           = request_winner[b];
      if (index >= 0) begin
        head = ingress_headers[index].pop_front();
        header_earned[index]++;
        to_bank[b].valid  = 1'b1;
        to_bank[b].opcode = head.opcode;
        to_bank[b].agent  = AGENT_W'(index);
        to_bank[b].tag    = head.tag;
        to_bank[b].addr   = head.addr;
        request_credits--;
        if (head.opcode == OP_RELEASE) begin
          to_bank[b].data_valid = 1'b1;
          to_bank[b].data       = ingress_data[index].pop_front();
          data_earned[index]++;
          handoff_credits--;
          release_last[b]   = 1'b1;
          release_source[b] = index;
        end
        request_pointer[b] = (index + 1) % NUM_AGENTS;
      end
      bank_request_credits[b] = request_credits;
      bank_handoff_credits[b] = handoff_credits;
    end

    // agent grant outputs
    for (int p = 0; p < NUM_AGENTS; p++) begin
      spent_header          = 0;
      spent_data            = 0;
      grant_header_valid[p] = 1'b0;
      grant_header[p]       = '0;
      grant_data_valid[p]   = 1'b0;
      grant_data[p]         = '0;
      if (output_lock[p] >= 0) begin
        flit = response_buffer[output_lock[p]].pop_front();
        response_earned[output_lock[p]]++;
        grant_data_valid[p] = 1'b1;
        grant_data[p]       = flit.data;
        output_lock[p]      = -1;
      end else if (output_winner[p] >= 0) begin
        index = output_winner[p];
        flit  = response_buffer[index].pop_front();
        response_earned[index]++;
        grant_header_valid[p] = 1'b1;
        grant_header[p]       = grant_header_of(flit);
        spent_header          = 1;
        // both data credits of a line are taken with its header
        if (flit.data_valid) begin
          grant_data_valid[p] = 1'b1;
          grant_data[p]       = flit.data;
          spent_data          = 2;
          output_lock[p]      = index;
        end
        output_pointer[p] = (index + 1) % NUM_BANKS;
      end
      grant_header_credits[p] = grant_header_credits[p] + int'(grant_header_credit_in[p]) - spent_header;
      grant_data_credits[p]   = grant_data_credits[p] + int'(grant_data_credit_in[p]) - spent_data;
    end

    // write-back output; the bus is zero without a beat, and the second beat keeps the address
    spent_wb            = 0;
    switch_wb_valid     = 1'b0;
    switch_wb_beat.data = '0;
    switch_wb_beat.last = 1'b0;
    if (output_lock[WB_OUTPUT] < 0) begin
      switch_wb_beat.addr = '0;
    end
    if (output_lock[WB_OUTPUT] >= 0) begin
      flit = response_buffer[output_lock[WB_OUTPUT]].pop_front();
      response_earned[output_lock[WB_OUTPUT]]++;
      switch_wb_valid          = 1'b1;
      switch_wb_beat.data      = flit.data;
      switch_wb_beat.last      = 1'b1;
      output_lock[WB_OUTPUT]   = -1;
    end else if (output_winner[WB_OUTPUT] >= 0) begin
      index = output_winner[WB_OUTPUT];
      flit  = response_buffer[index].pop_front();
      response_earned[index]++;
      switch_wb_valid          = 1'b1;
      switch_wb_beat.addr      = flit.addr;
      switch_wb_beat.data      = flit.data;
      switch_wb_beat.last      = 1'b0;
      spent_wb                 = 2;
      output_lock[WB_OUTPUT]   = index;
      output_pointer[WB_OUTPUT] = (index + 1) % NUM_BANKS;
      record.bank = 2'(index);
      record.addr = flit.addr;
      writeback_records.push_back(record);
    end
    switch_wb_credits = switch_wb_credits + int'(switch_wb_credit_in) - spent_wb;

    // write-back done return, in the order the lines went to the top
    if (switch_wb_done_in && writeback_records.size() > 0) begin
      record = writeback_records.pop_front();
      to_bank[record.bank].wb_done      = 1'b1;
      to_bank[record.bank].wb_done_addr = record.addr;
    end

    // credit returns
    for (int b = 0; b < NUM_BANKS; b++) begin
      pulse                      = credit_pulse(response_credit_pending[b], response_earned[b]);
      response_credit_pending[b] = response_credit_pending[b] + response_earned[b] - int'(pulse);
      to_bank[b].rsp_credit      = pulse;
    end
    for (int p = 0; p < NUM_AGENTS; p++) begin
      header_credit_out[p]     = credit_pulse(header_credit_pending[p], header_earned[p]);
      header_credit_pending[p] = header_credit_pending[p] + header_earned[p] - int'(header_credit_out[p]);
      data_credit_out[p]       = credit_pulse(data_credit_pending[p], data_earned[p]);
      data_credit_pending[p]   = data_credit_pending[p] + data_earned[p] - int'(data_credit_out[p]);
    end

    // conflict counter
    if (switch_clear_in) begin
      conflicts = '0;
    end else if (switch_enable_in && conflict) begin
      conflicts = conflicts + 32'd1;
    end

    // Agent flits and grant credits count only while link_up is high on the port.
    for (int p = 0; p < NUM_AGENTS; p++) begin
      if (link_up && port_req_hdr_valid[p]) begin
        head.opcode = port_req_hdr[p][HDR_OPCODE_LSB +: OPCODE_W];
        head.tag    = port_req_hdr[p][HDR_TAG_LSB +: TAG_W];
        head.addr   = port_req_hdr[p][HDR_ADDR_LSB +: LINE_ADDR_W];
        head.bank   = bank_of(head.addr);
        ingress_headers[p].push_back(head);
      end
      if (link_up && port_req_data_valid[p]) begin
        ingress_data[p].push_back(port_req_data[p]);
      end
      grant_header_credit_in[p] = link_up && port_gnt_hdr_credit[p];
      grant_data_credit_in[p]   = link_up && port_gnt_data_credit[p];
    end

    // bank responses and credits
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (seen_bank_output[b].hdr_valid || seen_bank_output[b].data_valid) begin
        response_buffer[b].push_back(seen_bank_output[b]);
      end
      bank_request_credit_in[b] = seen_request_credit[b];
      bank_handoff_credit_in[b] = seen_handoff_credit[b];
    end
    switch_wb_credit_in = seen_wb_credit;
    switch_wb_done_in   = seen_wb_done;
    switch_enable_in    = seen_count_enable;
    switch_clear_in     = seen_count_clear;

    // link_up is the AND of the registered bank ready inputs, registered once more. The
    // agents' first request credits go out from the cycle after link_up rises.
    link_up_next = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      link_up_next = link_up_next && bank_ready_in[b];
      bank_ready_in[b] = seen_bank_ready[b];
    end
    if (link_up_next && !link_up) begin
      for (int p = 0; p < NUM_AGENTS; p++) begin
        header_credit_pending[p] = header_credit_pending[p] + INGRESS_DEPTH;
        data_credit_pending[p]   = data_credit_pending[p] + INGRESS_DEPTH;
      end
    end
    link_up = link_up_next;
  endtask

  // ----------------------------------------------------------------------------
  // Bank
  // ----------------------------------------------------------------------------

  task automatic bank_reset(input int b);
    bank_input[b].valid      = 1'b0;
    bank_input[b].data_valid = 1'b0;
    bank_input[b].wb_done    = 1'b0;
    bank_input[b].rsp_credit = 1'b0;
    bank_enable_in[b]        = 1'b0;
    bank_clear_in[b]         = 1'b0;
    request_queue[b].delete();
    done_queue[b].delete();
    decide_valid[b]          = 1'b0;
    write_stage[b]           = '0;

    // Nothing reaches the bank before its sweep ends, so the directory is cleared at once.
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        line_state[b][set][way] = LINE_FREE;
        line_waiters[b][set][way].delete();
      end
    end
    free_waiters[b]           = WAITERS;
    handoff_free[b]           = '1;
    release_in_last[b]        = 1'b0;

    response_queue[b].delete();
    response_credits[b]       = 0;
    writebacks_outstanding[b] = 0;
    line_read_first[b].valid  = 1'b0;
    line_read_second[b].valid = 1'b0;
    bank_output[b].hdr_valid  = 1'b0;
    bank_output[b].data_valid = 1'b0;

    request_credit_pending[b] = REQ_QUEUE_DEPTH;
    handoff_credit_pending[b] = HANDOFF_LINES;
    request_credit_out[b]     = 1'b0;
    handoff_credit_out[b]     = 1'b0;
    sweeping[b]               = 1'b1;
    sweep_set[b]              = 0;
    bank_ready[b]             = 1'b0;
    count_requests[b]         = '0;
    count_grants[b]           = '0;
    count_nacks[b]            = '0;
    count_writebacks[b]       = '0;
  endtask

  // Decision table at D, applied to the directory at once.
  task automatic bank_decide(input int b, input request_t request, output decision_t decision,
                             output int allocations);
    int        set;
    int        hit_way;
    int        free_way;
    int        count;
    waiter_t   waiter;
    response_t response;

    set      = int'(set_of(request.addr));
    hit_way  = -1;
    free_way = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (line_state[b][set][way] != LINE_FREE && line_addr[b][set][way] == request.addr) begin
        hit_way = way;
      end
      if (line_state[b][set][way] == LINE_FREE && free_way < 0) begin
        free_way = way;
      end
    end

    decision       = '0;
    decision.valid = 1'b1;
    allocations    = 0;
    count          = 0;
    if (hit_way >= 0) begin
      count = line_waiters[b][set][hit_way].size();
    end

    // write-back done
    if (request.done) begin
      if (hit_way >= 0 && count >= 1) begin
        waiter                          = line_waiters[b][set][hit_way].pop_front();
        line_holder[b][set][hit_way]    = waiter.agent;
        line_state[b][set][hit_way]     = LINE_HELD;
        decision.waiter_frees           = (count == 1) ? 2'd2 : 2'd1;
        decision.has_response           = 1'b1;
        decision.response               = response_of(OP_GRANT, ST_OK, waiter.agent, waiter.tag, request);
      end else if (hit_way >= 0) begin
        line_state[b][set][hit_way]     = LINE_FREE;
      end

    // lock
    end else if (request.opcode == OP_LOCK) begin
      if (self_deadlock_rule && hit_way >= 0 && line_state[b][set][hit_way] == LINE_HELD &&
          line_holder[b][set][hit_way] == request.agent) begin
        decision.has_response = 1'b1;
        decision.response     = response_of(OP_NACK, ST_SELF_DEADLOCK, request.agent, request.tag,
                                            request);
      end else if (hit_way >= 0 && count == 0 && free_waiters[b] >= 2) begin
        waiter.agent = request.agent;
        waiter.tag   = request.tag;
        line_waiters[b][set][hit_way].push_back(waiter);
        allocations  = 2;
      end else if (hit_way >= 0 && count >= 1 && free_waiters[b] >= 1) begin
        waiter.agent = request.agent;
        waiter.tag   = request.tag;
        line_waiters[b][set][hit_way].push_back(waiter);
        allocations  = 1;
      end else if (hit_way >= 0) begin
        decision.has_response = 1'b1;
        decision.response     = response_of(OP_NACK, ST_NO_WAITER, request.agent, request.tag, request);
      end else if (free_way >= 0) begin
        line_state[b][set][free_way]  = LINE_HELD;
        line_addr[b][set][free_way]   = request.addr;
        line_holder[b][set][free_way] = request.agent;
        line_waiters[b][set][free_way].delete();
        decision.has_response = 1'b1;
        decision.response     = response_of(OP_GRANT, ST_OK, request.agent, request.tag, request);
      end else begin
        decision.has_response = 1'b1;
        decision.response     = response_of(OP_NACK, ST_NO_WAY, request.agent, request.tag, request);
      end

    // release
    end else if (request.opcode == OP_RELEASE) begin
      if (hit_way >= 0 && line_state[b][set][hit_way] == LINE_HELD &&
          line_holder[b][set][hit_way] == request.agent && count >= 1) begin
        waiter                          = line_waiters[b][set][hit_way].pop_front();
        line_holder[b][set][hit_way]    = waiter.agent;
        decision.waiter_frees           = (count == 1) ? 2'd2 : 2'd1;
        response                        = response_of(OP_GRANT_DATA, ST_OK, waiter.agent, waiter.tag,
                                                      request);
        response.has_line               = 1'b1;
        response.line                   = request.line;
        decision.has_response           = 1'b1;
        decision.response               = response;
      end else if (hit_way >= 0 && line_state[b][set][hit_way] == LINE_HELD &&
                   line_holder[b][set][hit_way] == request.agent) begin
        line_state[b][set][hit_way]     = LINE_WB_PENDING;
        response                        = response_of(OP_GRANT_DATA, ST_OK, request.agent, request.tag,
                                                      request);
        response.writeback              = 1'b1;
        response.has_line               = 1'b1;
        response.line                   = request.line;
        decision.has_response           = 1'b1;
        decision.response               = response;
      end else begin
        decision.has_response           = 1'b1;
        decision.response               = response_of(OP_NACK, ST_NOT_HOLDER, request.agent, request.tag,
                                                      request);
        decision.line_free              = 1'b1;
        decision.line                   = request.line;
      end

    // anything else
    end else begin
      decision.has_response = 1'b1;
      decision.response     = response_of(OP_NACK, ST_BAD_OPCODE, request.agent, request.tag, request);
    end
  endtask

  task automatic bank_cycle(input int b);
    logic          issue;
    logic          issue_done;
    logic          have_oldest;
    logic          oldest_from_write;
    logic          take_header;
    logic          take_line;
    logic          grant_event;
    logic          nack_event;
    logic          writeback_event;
    logic          request_event;
    logic          swept;
    int            credits;
    int            writebacks_open;
    int            allocations;
    int            lines_freed;
    int            request_earned;
    int            handoff_earned;
    int            line;
    response_t     oldest;
    decision_t     decision;
    request_t      request;
    bank_request_t input_now;
    flit_t         next_output;
    logic [HANDOFF_LINES-1:0] freed_mask;

    // Q: issue rule on the response queue as it stands at the start of the cycle
    issue      = response_queue[b].size() + int'(decide_valid[b]) + int'(write_stage[b].valid)
                 < RESP_QUEUE_DEPTH;
    issue_done = issue && done_queue[b].size() > 0;
    issue      = issue && (issue_done || request_queue[b].size() > 0);

    // response engine: the oldest response
    have_oldest       = 1'b0;
    oldest_from_write = 1'b0;
    oldest            = '0;
    if (response_queue[b].size() > 0) begin
      oldest      = response_queue[b][0];
      have_oldest = 1'b1;
    end else if (write_stage[b].valid && write_stage[b].has_response) begin
      oldest            = write_stage[b].response;
      have_oldest       = 1'b1;
      oldest_from_write = 1'b1;
    end
    // A credit or a write-back done counts in the cycle in which the I stage registers it.
    credits         = response_credits[b] + int'(bank_input[b].rsp_credit);
    writebacks_open = writebacks_outstanding[b] - int'(bank_input[b].wb_done);
    take_header = have_oldest && !oldest.has_line && credits >= 1 &&
                  !line_read_first[b].valid && !line_read_second[b].valid;
    take_line   = have_oldest && oldest.has_line && credits >= 2 && !line_read_first[b].valid &&
                  (!oldest.writeback || writebacks_open < DONE_QUEUE_DEPTH);

    // O: one flit a cycle to the switch; fields of an idle cycle keep their values
    next_output            = bank_output[b];
    next_output.hdr_valid  = 1'b0;
    next_output.data_valid = 1'b0;
    if (line_read_second[b].valid) begin
      next_output.data_valid = 1'b1;
      next_output.data       = line_read_second[b].row1;
    end else if (line_read_first[b].valid) begin
      next_output            = header_flit_of(line_read_first[b].response, next_output);
      next_output.data_valid = 1'b1;
      next_output.data       = line_read_first[b].row0;
    end else if (take_header) begin
      next_output            = header_flit_of(oldest, next_output);
    end
    bank_output[b] = next_output;

    // Handoff lines freed this cycle: a line read out last cycle, and the line of a release
    // nacked at D last cycle (freed at W). Both can be allocated from the next cycle on.
    freed_mask  = '0;
    lines_freed = 0;
    if (line_read_first[b].valid) begin
      freed_mask[line_read_first[b].response.line] = 1'b1;
      lines_freed++;
    end
    if (write_stage[b].valid && write_stage[b].line_free) begin
      freed_mask[write_stage[b].line] = 1'b1;
      lines_freed++;
    end

    // F: handoff rows of a line taken now are read at the end of this cycle and the next
    line_read_second[b]      = line_read_first[b];
    line_read_first[b].valid = take_line;
    if (take_line) begin
      line_read_first[b].response = oldest;
      line_read_first[b].row0     = handoff_data[b][oldest.line][0];
      line_read_first[b].row1     = handoff_data[b][oldest.line][1];
    end

    // response queue and credits
    if ((take_header || take_line) && !oldest_from_write) begin
      void'(response_queue[b].pop_front());
    end
    if (write_stage[b].valid && write_stage[b].has_response &&
        !(oldest_from_write && (take_header || take_line))) begin
      response_queue[b].push_back(write_stage[b].response);
    end
    response_credits[b] = credits - (take_header ? 1 : 0) - (take_line ? 2 : 0);

    // write-backs awaiting their done
    writebacks_outstanding[b] = writebacks_open + int'(take_line && oldest.writeback);

    // counter events: requests at D, responses as W forms them
    grant_event     = write_stage[b].valid && write_stage[b].has_response &&
                      !write_stage[b].response.writeback &&
                      (write_stage[b].response.opcode == OP_GRANT ||
                       write_stage[b].response.opcode == OP_GRANT_DATA);
    nack_event      = write_stage[b].valid && write_stage[b].has_response &&
                      write_stage[b].response.opcode == OP_NACK;
    writeback_event = write_stage[b].valid && write_stage[b].has_response &&
                      write_stage[b].response.writeback;
    request_event   = decide_valid[b] && !decide_request[b].done;

    // D: decide, then waiter allocations now and frees one cycle later
    decision    = '0;
    allocations = 0;
    if (decide_valid[b]) begin
      bank_decide(b, decide_request[b], decision, allocations);
    end
    free_waiters[b] = free_waiters[b] - allocations + int'(write_stage[b].waiter_frees);
    write_stage[b]  = decision;

    // Q: issue to D
    request_earned  = 0;
    decide_valid[b] = issue;
    if (issue_done) begin
      request           = '0;
      request.done      = 1'b1;
      request.addr      = done_queue[b].pop_front();
      decide_request[b] = request;
    end else if (issue) begin
      decide_request[b] = request_queue[b].pop_front();
      request_earned    = 1;
    end

    // I: handoff line for a release, data flits into the handoff buffer. A data flit without a
    // release header beside it is flit 1 of the release of the cycle before.
    input_now = bank_input[b];
    if (input_now.data_valid && !(input_now.valid && input_now.opcode == OP_RELEASE) &&
        release_in_last[b]) begin
      handoff_data[b][release_line_last[b]][1] = input_now.data;
    end
    release_in_last[b] = 1'b0;
    if (input_now.valid) begin
      request        = '0;
      request.opcode = input_now.opcode;
      request.agent  = input_now.agent;
      request.tag    = input_now.tag;
      request.addr   = input_now.addr;
      if (input_now.opcode == OP_RELEASE) begin
        line = 0;
        while (line < HANDOFF_LINES - 1 && !handoff_free[b][line]) begin
          line++;
        end
        handoff_free[b][line]    = 1'b0;
        handoff_data[b][line][0] = input_now.data;
        request.line             = HANDOFF_W'(line);
        release_in_last[b]       = 1'b1;
        release_line_last[b]     = HANDOFF_W'(line);
      end
      request_queue[b].push_back(request);
    end
    // a write-back done takes the same path as a request: I register, then its queue
    if (input_now.wb_done) begin
      done_queue[b].push_back(input_now.wb_done_addr);
    end
    handoff_free[b] = handoff_free[b] | freed_mask;

    // Sweep of 128 cycles from the first cycle out of reset. rsp_ready rises at the edge
    // after the last one, and the credits of the empty bank, counted from the reset, go out
    // one a cycle from then on.
    handoff_earned = lines_freed;
    swept          = !sweeping[b];
    bank_ready[b]  = swept;
    if (sweeping[b]) begin
      sweeping[b] = sweep_set[b] != SETS - 1;
      sweep_set[b]++;
    end
    request_credit_out[b]     = swept && credit_pulse(request_credit_pending[b], request_earned);
    request_credit_pending[b] = request_credit_pending[b] + request_earned - int'(request_credit_out[b]);
    handoff_credit_out[b]     = swept && credit_pulse(handoff_credit_pending[b], handoff_earned);
    handoff_credit_pending[b] = handoff_credit_pending[b] + handoff_earned - int'(handoff_credit_out[b]);

    // counters, enable and clear from their input registers; clear wins
    if (bank_clear_in[b]) begin
      count_requests[b]   = '0;
      count_grants[b]     = '0;
      count_nacks[b]      = '0;
      count_writebacks[b] = '0;
    end else if (bank_enable_in[b]) begin
      count_requests[b]   = count_requests[b] + 32'(request_event);
      count_grants[b]     = count_grants[b] + 32'(grant_event);
      count_nacks[b]      = count_nacks[b] + 32'(nack_event);
      count_writebacks[b] = count_writebacks[b] + 32'(writeback_event);
    end

    // input registers
    bank_input[b]     = seen_to_bank[b];
    bank_enable_in[b] = seen_count_enable;
    bank_clear_in[b]  = seen_count_clear;
  endtask

  // ----------------------------------------------------------------------------
  // Top: write-back stage, registers, AXI4-Lite slave
  // ----------------------------------------------------------------------------

  task automatic top_reset();
    count_enable      = 1'b0;
    count_clear       = 1'b0;
    scratch           = '0;
    wb_stage.delete();
    wb_head.last      = 1'b0;
    wb_credit_pending = WB_STAGE_DEPTH;
    wb_credit_out     = 1'b0;
    wb_done_out       = 1'b0;
  endtask

  task automatic axi_reset();
    awready_q          = 1'b0;
    wready_q           = 1'b0;
    bvalid_q           = 1'b0;
    arready_q          = 1'b0;
    rvalid_q           = 1'b0;
    write_address_held = 1'b0;
    write_data_held    = 1'b0;
  endtask

  function automatic logic [AXI_DATA_W-1:0] register_value(input logic [AXI_ADDR_W-1:0] address);
    int bank;
    bank = int'(address[5:4]);
    case (address)
      12'h000: return 32'h5244_4952;
      12'h004: return {31'd0, count_enable};
      12'h008: return {27'd0, seen_link_up, seen_bank_ready[3], seen_bank_ready[2],
                       seen_bank_ready[1], seen_bank_ready[0]};
      12'h00C: return scratch;
      12'h010: return seen_conflicts;
      default: ;
    endcase
    if (!register_mapped(address)) begin
      return '0;
    end
    case (address[3:0])
      4'h0:    return seen_requests[bank];
      4'h4:    return seen_grants[bank];
      4'h8:    return seen_nacks[bank];
      default: return seen_writebacks[bank];
    endcase
  endfunction

  task automatic top_cycle(input logic core_reset, input logic axi_edge);
    logic                    accepted;
    logic                    head_free;
    logic                    accepting;
    logic                    write_now;
    logic                    axi_reset_now;
    logic                    pulse;
    beat_t                   beat;
    logic [AXI_ADDR_W-1:0]   address;
    logic [AXI_DATA_W-1:0]   data;
    logic [AXI_DATA_W/8-1:0] strobe;

    // AXI4-Lite on the gated clock
    write_now     = 1'b0;
    axi_reset_now = !axi_stage_n;
    if (axi_edge && axi_reset_now) begin
      axi_reset();
    end else if (axi_edge) begin
      // Write: address and data in any order. The register is written at the edge after both
      // are held, bvalid rises there, and the readies stay low until the response is taken.
      write_now = write_address_held && write_data_held;
      address   = write_address;
      data      = write_data;
      strobe    = write_strobe;
      if (write_now) begin
        bvalid_q           = 1'b1;
        bresp_q            = register_mapped(address) ? 2'b00 : 2'b10;
        write_address_held = 1'b0;
        write_data_held    = 1'b0;
      end else if (bvalid_q && axi_sync_n && axi_bready) begin
        bvalid_q = 1'b0;
      end
      if (awready_q && axi_awvalid) begin
        write_address_held = 1'b1;
        write_address      = axi_awaddr;
      end
      if (wready_q && axi_wvalid) begin
        write_data_held = 1'b1;
        write_data      = axi_wdata;
        write_strobe    = axi_wstrb;
      end

      // Read: rdata holds the register as it was before the edge that accepts the address,
      // and arready stays low until the data is taken.
      if (rvalid_q && axi_sync_n && axi_rready) begin
        rvalid_q = 1'b0;
      end
      if (arready_q && axi_arvalid) begin
        rvalid_q = 1'b1;
        rdata_q  = register_value(axi_araddr);
        rresp_q  = register_mapped(axi_araddr) ? 2'b00 : 2'b10;
      end
    end

    // A ready is high only in an AXI cycle that both domains begin out of reset. The stage
    // ahead of each domain's reset tells this at the edge that starts the cycle, also at an
    // edge that still resets the slave.
    if (axi_edge) begin
      accepting = axi_hold_n && core_hold_n;
      awready_q = !write_address_held && !bvalid_q && accepting;
      wready_q  = !write_data_held && !bvalid_q && accepting;
      arready_q = !rvalid_q && accepting;
    end

    // Write-back stage: its head is the output register, so a beat from the switch is on the
    // port from the next cycle. A free head register loads the next beat, or the switch's bus
    // when none waits, also at an edge that resets the stage. Credit and done pulses follow
    // the accepting edge.
    accepted  = wb_stage.size() > 0 && wb_ready;
    head_free = wb_stage.size() == 0 || accepted;
    beat      = '0;
    if (accepted) begin
      beat = wb_stage.pop_front();
    end
    if (seen_switch_wb_valid) begin
      wb_stage.push_back(seen_switch_wb_beat);
    end
    if (head_free) begin
      wb_head = (wb_stage.size() > 0) ? wb_stage[0] : seen_switch_wb_beat;
    end

    if (core_reset) begin
      top_reset();
      return;
    end

    pulse             = credit_pulse(wb_credit_pending, int'(accepted));
    wb_credit_pending = wb_credit_pending + int'(accepted) - int'(pulse);
    wb_credit_out     = pulse;
    wb_done_out       = accepted && beat.last;

    // configuration registers, written at the AXI edge; count_clear is a one-cycle pulse
    count_clear = 1'b0;
    if (write_now && address == 12'h004 && strobe[0]) begin
      count_enable = data[0];
      count_clear  = data[1];
    end
    if (write_now && address == 12'h00C) begin
      for (int byte_index = 0; byte_index < AXI_DATA_W / 8; byte_index++) begin
        if (strobe[byte_index]) begin
          scratch[8*byte_index +: 8] = data[8*byte_index +: 8];
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Core clock
  // ----------------------------------------------------------------------------

  task automatic core_cycle(input logic core_reset, input logic state_reset, input logic axi_edge);
    take_seen_values();

    switch_cycle();
    if (core_reset) begin
      switch_output_reset();
    end
    if (state_reset) begin
      switch_reset();
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      if (state_reset) begin
        bank_reset(b);
      end else begin
        bank_cycle(b);
      end
    end

    top_cycle(core_reset, axi_edge);
  endtask

  initial begin
    revision = "base";
    void'($value$plusargs("revision=%s", revision));
    if (revision != "base" && revision != "eco") begin
      $error("unknown revision %s", revision);
    end
    self_deadlock_rule = revision == "eco";

    core_meta_n  = 1'b0;
    core_sync_n  = 1'b0;
    core_hold_n  = 1'b0;
    core_stage_n = 1'b0;
    core_state_n = 1'b0;
    axi_meta_n   = 1'b0;
    axi_sync_n   = 1'b0;
    axi_hold_n   = 1'b0;
    axi_stage_n  = 1'b0;
    axi_clken_q  = 1'b0;
    switch_reset();
    for (int b = 0; b < NUM_BANKS; b++) begin
      to_bank[b]          = '0;
      bank_input[b]       = '0;
      bank_output[b]      = '0;
      line_read_first[b]  = '0;
      line_read_second[b] = '0;
      decide_request[b]   = '0;
      release_line_last[b] = '0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          line_addr[b][set][way]   = '0;
          line_holder[b][set][way] = '0;
        end
      end
      for (int line = 0; line < HANDOFF_LINES; line++) begin
        handoff_data[b][line][0] = '0;
        handoff_data[b][line][1] = '0;
      end
      bank_reset(b);
    end
    for (int p = 0; p < NUM_AGENTS; p++) begin
      grant_header[p] = '0;
      grant_data[p]   = '0;
    end
    switch_wb_beat = '0;
    wb_head        = '0;
    top_reset();
    axi_reset();
    bresp_q        = '0;
    rdata_q        = '0;
    rresp_q        = '0;
    write_address  = '0;
    write_data     = '0;
    write_strobe   = '0;
  end

  // The valids fall with axi_rst_n, through the synchronizer's asynchronously cleared stage,
  // and a response ends only at an edge at which its valid was on the port.
  assign axi_bvalid = axi_bvalid_q & axi_sync_n;
  assign axi_rvalid = axi_rvalid_q & axi_sync_n;

  always @(posedge core_clk) begin
    core_cycle(!core_stage_n, !core_state_n, axi_clken_q);

    // agent ports
    ag0_req_hdr_credit  <= header_credit_out[0];
    ag0_req_data_credit <= data_credit_out[0];
    ag0_gnt_hdr_valid   <= grant_header_valid[0];
    ag0_gnt_hdr         <= grant_header[0];
    ag0_gnt_data_valid  <= grant_data_valid[0];
    ag0_gnt_data        <= grant_data[0];
    ag0_link_up         <= link_up;

    ag1_req_hdr_credit  <= header_credit_out[1];
    ag1_req_data_credit <= data_credit_out[1];
    ag1_gnt_hdr_valid   <= grant_header_valid[1];
    ag1_gnt_hdr         <= grant_header[1];
    ag1_gnt_data_valid  <= grant_data_valid[1];
    ag1_gnt_data        <= grant_data[1];
    ag1_link_up         <= link_up;

    ag2_req_hdr_credit  <= header_credit_out[2];
    ag2_req_data_credit <= data_credit_out[2];
    ag2_gnt_hdr_valid   <= grant_header_valid[2];
    ag2_gnt_hdr         <= grant_header[2];
    ag2_gnt_data_valid  <= grant_data_valid[2];
    ag2_gnt_data        <= grant_data[2];
    ag2_link_up         <= link_up;

    ag3_req_hdr_credit  <= header_credit_out[3];
    ag3_req_data_credit <= data_credit_out[3];
    ag3_gnt_hdr_valid   <= grant_header_valid[3];
    ag3_gnt_hdr         <= grant_header[3];
    ag3_gnt_data_valid  <= grant_data_valid[3];
    ag3_gnt_data        <= grant_data[3];
    ag3_link_up         <= link_up;

    // write-back
    wb_valid            <= wb_stage.size() > 0;
    wb_addr             <= wb_head.addr;
    wb_data             <= wb_head.data;
    wb_last             <= wb_head.last;
    wb_link_up          <= link_up;

    // AXI4-Lite
    axi_awready         <= awready_q;
    axi_wready          <= wready_q;
    axi_bvalid_q        <= bvalid_q;
    axi_bresp           <= bresp_q;
    axi_arready         <= arready_q;
    axi_rvalid_q        <= rvalid_q;
    axi_rdata           <= rdata_q;
    axi_rresp           <= rresp_q;
  end

  // ----------------------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------------------

  logic [PT_W-1:0] pt_stage1;
  logic [PT_W-1:0] pt_stage2;

  initial begin
    pt_stage1 = '0;
    pt_stage2 = '0;
  end

  // data bits move every cycle; pt_rst_n clears only the valid bits
  always @(posedge fabric_clk) begin
    pt_stage1[PT_W-2:0] <= pt_in[PT_W-2:0];
    pt_stage1[PT_W-1]   <= pt_rst_n && pt_in[PT_W-1];
    pt_stage2[PT_W-2:0] <= pt_stage1[PT_W-2:0];
    pt_stage2[PT_W-1]   <= pt_rst_n && pt_stage1[PT_W-1];
  end

  assign pt_out = pt_stage2;

endmodule
