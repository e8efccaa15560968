// ----------------------------------------------------------------------------
// dir_release_path.sv  Bank 0 request arbiter, bank and core reset
// ----------------------------------------------------------------------------

module dir_release_path
  import dir_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,

  // ingress heads
  input  logic [NUM_AGENTS-1:0]                  request,
  input  logic [NUM_AGENTS-1:0][OPCODE_W-1:0]    request_opcode,
  input  logic [NUM_AGENTS-1:0][TAG_W-1:0]       request_tag,
  input  logic [NUM_AGENTS-1:0][LINE_ADDR_W-1:0] request_addr,
  input  logic [NUM_AGENTS-1:0][DATA_W-1:0]      request_data,
  output logic [NUM_AGENTS-1:0]                  grant,
  output logic                                   conflict,

  // rest of the switch
  input  logic                                   req_wb_done,
  input  logic [LINE_ADDR_W-1:0]                 req_wb_done_addr,
  input  logic                                   req_rsp_credit,

  // bank outputs
  output logic                                   rsp_hdr_valid,
  output logic [OPCODE_W-1:0]                    rsp_opcode,
  output logic [STATUS_W-1:0]                    rsp_status,
  output logic [AGENT_W-1:0]                     rsp_agent,
  output logic [TAG_W-1:0]                       rsp_tag,
  output logic [LINE_ADDR_W-1:0]                 rsp_addr,
  output logic                                   rsp_wb,
  output logic                                   rsp_data_valid,
  output logic [DATA_W-1:0]                      rsp_data,
  output logic                                   rsp_ready,

  // registers
  input  logic                                   cfg_count_enable,
  input  logic                                   cfg_count_clear,
  output logic [31:0]                            sts_requests,
  output logic [31:0]                            sts_grants,
  output logic [31:0]                            sts_nacks,
  output logic [31:0]                            sts_writebacks
);

  // ----------------------------------------------------------------------------
  // Core reset as in dir_top and dir_switch
  // ----------------------------------------------------------------------------

  logic core_reset_n;
  logic core_reset_early_n;
  logic state_rst_n;

  dir_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (core_reset_n),
    .early_rst_n (core_reset_early_n),
    .clear_n     ()
  );

  always_ff @(posedge core_clk) begin
    state_rst_n <= core_reset_n;
  end

  // ----------------------------------------------------------------------------
  // Arbiter and bank
  // ----------------------------------------------------------------------------

  // The ingress decodes the release bit from the opcode when the header
  // enters, so the two always agree at the head.
  logic [NUM_AGENTS-1:0] request_release;

  for (genvar i = 0; i < NUM_AGENTS; i++) begin : g_release
    assign request_release[i] = request_opcode[i] == OP_RELEASE;
  end

  logic                   req_valid;
  logic [OPCODE_W-1:0]    req_opcode;
  logic [AGENT_W-1:0]     req_agent;
  logic [TAG_W-1:0]       req_tag;
  logic [LINE_ADDR_W-1:0] req_addr;
  logic                   req_data_valid;
  logic [DATA_W-1:0]      req_data;
  logic                   rsp_req_credit;
  logic                   rsp_hoff_credit;

  dir_switch_bank_request u_bank_request0 (
    .core_clk        (core_clk),
    .state_rst_n     (state_rst_n),
    .output_rst_n    (core_reset_n),
    .request         (request),
    .request_release (request_release),
    .request_opcode  (request_opcode),
    .request_tag     (request_tag),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .grant           (grant),
    .conflict        (conflict),
    .rsp_req_credit  (rsp_req_credit),
    .rsp_hoff_credit (rsp_hoff_credit),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_agent       (req_agent),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_data_valid  (req_data_valid),
    .req_data        (req_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  dir_bank u_bank0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .req_valid        (req_valid),
    .req_opcode       (req_opcode),
    .req_agent        (req_agent),
    .req_tag          (req_tag),
    .req_addr         (req_addr),
    .req_data_valid   (req_data_valid),
    .req_data         (req_data),
    .req_wb_done      (req_wb_done),
    .req_wb_done_addr (req_wb_done_addr),
    .req_rsp_credit   (req_rsp_credit),
    .rsp_hdr_valid    (rsp_hdr_valid),
    .rsp_opcode       (rsp_opcode),
    .rsp_status       (rsp_status),
    .rsp_agent        (rsp_agent),
    .rsp_tag          (rsp_tag),
    .rsp_addr         (rsp_addr),
    .rsp_wb           (rsp_wb),
    .rsp_data_valid   (rsp_data_valid),
    .rsp_data         (rsp_data),
    .rsp_req_credit   (rsp_req_credit),
    .rsp_hoff_credit  (rsp_hoff_credit),
    .rsp_ready        (rsp_ready),
    .cfg_count_enable (cfg_count_enable),
    .cfg_count_clear  (cfg_count_clear),
    .sts_requests     (sts_requests),
    .sts_grants       (sts_grants),
    .sts_nacks        (sts_nacks),
    .sts_writebacks   (sts_writebacks),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
