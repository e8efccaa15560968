// ----------------------------------------------------------------------------
// dir_pkg.sv  Sizes, encodings and formats of the directory
// ----------------------------------------------------------------------------

package dir_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int NUM_AGENTS       = 4;
  localparam int NUM_BANKS        = 4;
  localparam int LINE_ADDR_W      = 42;
  localparam int HDR_W            = 80;
  localparam int DATA_W           = 256;
  localparam int TAG_W            = 8;
  localparam int AGENT_W          = 2;
  localparam int OPCODE_W         = 4;
  localparam int STATUS_W         = 4;

  localparam int SETS             = 128;
  localparam int SET_W            = 7;
  localparam int WAYS             = 4;
  localparam int WAITERS          = 128;
  localparam int WAITER_W         = 7;
  localparam int COUNT_W          = 8;
  localparam int HANDOFF_LINES    = 32;
  localparam int HANDOFF_W        = 5;
  localparam int LINE_TAG_W       = 35;

  // sizing parameter, set from the first synthesis
  localparam int REQ_QUEUE_DEPTH  = 24;
  localparam int RESP_QUEUE_DEPTH = 8;
  localparam int DONE_QUEUE_DEPTH = 4;
  localparam int INGRESS_DEPTH    = 4;
  localparam int RSP_BUFFER_DEPTH = 6;
  localparam int WB_STAGE_DEPTH   = 5;
  localparam int CREDIT_W         = 5;

  localparam int BANK_CHAINS      = 4;
  localparam int SWITCH_CHAINS    = 16;
  localparam int TOP_CHAINS       = 3;
  localparam int SCAN_CHAINS      = NUM_BANKS * BANK_CHAINS + SWITCH_CHAINS + TOP_CHAINS;

  localparam int PT_W             = 544;
  localparam int AXI_ADDR_W       = 12;
  localparam int AXI_DATA_W       = 32;

  // ----------------------------------------------------------------------------
  // Opcodes and status codes
  // ----------------------------------------------------------------------------

  localparam logic [OPCODE_W-1:0] OP_LOCK       = 4'h1;
  localparam logic [OPCODE_W-1:0] OP_RELEASE    = 4'h2;
  localparam logic [OPCODE_W-1:0] OP_GRANT      = 4'h8;
  localparam logic [OPCODE_W-1:0] OP_GRANT_DATA = 4'h9;
  localparam logic [OPCODE_W-1:0] OP_NACK       = 4'hA;

  localparam logic [STATUS_W-1:0] ST_OK            = 4'd0;
  localparam logic [STATUS_W-1:0] ST_NO_WAY        = 4'd1;
  localparam logic [STATUS_W-1:0] ST_NO_WAITER     = 4'd2;
  localparam logic [STATUS_W-1:0] ST_NOT_HOLDER    = 4'd3;
  localparam logic [STATUS_W-1:0] ST_BAD_OPCODE    = 4'd4;
  localparam logic [STATUS_W-1:0] ST_SELF_DEADLOCK = 4'd5;

  // ----------------------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------------------

  localparam int HDR_ADDR_LSB     = 0;
  localparam int HDR_TAG_LSB      = 42;
  localparam int HDR_AGENT_LSB    = 50;
  localparam int HDR_OPCODE_LSB   = 52;
  localparam int HDR_STATUS_LSB   = 56;

  // ----------------------------------------------------------------------------
  // Directory entry states and fields
  // ----------------------------------------------------------------------------

  localparam logic [1:0] LINE_FREE       = 2'd0;
  localparam logic [1:0] LINE_HELD       = 2'd1;
  localparam logic [1:0] LINE_WB_PENDING = 2'd2;

  localparam int ENTRY_STATE_LSB  = 0;
  localparam int ENTRY_TAG_LSB    = 2;
  localparam int ENTRY_HOLDER_LSB = 37;
  localparam int ENTRY_HEAD_LSB   = 39;
  localparam int ENTRY_TAIL_LSB   = 46;
  localparam int ENTRY_COUNT_LSB  = 53;

  localparam int WAITER_NEXT_LSB  = 0;
  localparam int WAITER_AGENT_LSB = 7;
  localparam int WAITER_TAG_LSB   = 9;

  // ----------------------------------------------------------------------------
  // Address hash
  // ----------------------------------------------------------------------------

  function automatic logic [1:0] bank_of(input logic [LINE_ADDR_W-1:0] addr);
    logic [1:0] folded;
    folded = '0;
    for (int group = 0; group < LINE_ADDR_W / 2; group++) begin
      folded = folded ^ addr[2*group +: 2];
    end
    return folded;
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [LINE_ADDR_W-1:0] addr);
    return addr[8:2];
  endfunction

  function automatic logic [LINE_TAG_W-1:0] line_tag_of(input logic [LINE_ADDR_W-1:0] addr);
    return {addr[41:9], addr[1:0]};
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] addr_of(input logic [LINE_TAG_W-1:0] line_tag,
                                                      input logic [SET_W-1:0]      set_index);
    return {line_tag[LINE_TAG_W-1:2], set_index, line_tag[1:0]};
  endfunction

endpackage
