// ----------------------------------------------------------------------------
// dir_tb.sv  Top-level testbench against the reference model
// ----------------------------------------------------------------------------

module dir_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dir_pkg::*;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam int  LINE_W            = 2 * DATA_W;
  localparam int  GNT_HDR_DEPTH     = 8;
  localparam int  GNT_DATA_DEPTH    = 16;
  localparam int  RESET_CYCLES      = 16;
  localparam int  COMPARE_FROM      = 12;
  localparam int  LINK_FALL_EDGES   = 3;
  localparam int  LINK_RISE_EDGES   = 4 + 1 + SETS + 3;
  localparam int  READY_DROP_EDGES  = 5;
  localparam int  LATENCY_LIMIT     = 11;

  // latencies through an idle block, in cycles
  localparam int  ANSWER_LATENCY    = 9;
  localparam int  FORWARD_LATENCY   = 10;
  localparam int  WRITEBACK_LATENCY = 11;
  localparam int  WB_GRANT_LATENCY  = 10;

  // an AXI logic reset ends after the fourth AXI edge with axi_rst_n high
  localparam int  AXI_RESET_EDGES   = 8;
  localparam int  MAX_REPORTS       = 12;
  localparam int  AXI_TIMEOUT       = 600;
  localparam real FABRIC_PERIOD_NS  = 1.0;
  localparam real FABRIC_OFFSET_NS  = 0.3;

  // sustained workload: each line passes through every agent, eleven windows each
  localparam int  WORKLOAD_LINES    = 44;
  localparam int  WORKLOAD_LAG      = 11;
  localparam int  WORKLOAD_RAMP     = 30;
  localparam int  WORKLOAD_STEADY   = 2600;

  // saturating random traffic
  localparam int  RANDOM_LINES      = 32;
  localparam int  RANDOM_LOCKS      = 12;

  // waiter array churn, in every bank at once
  localparam int  WAITER_LINES      = 48;
  localparam int  WAITER_IDLE       = 8;
  localparam int  WAITER_ROUNDS     = 6;
  localparam int  WAITER_PUNCHES    = 4;
  localparam int  WAITER_HOLES      = 6;

  // handoff buffer filled behind stopped responses
  localparam int  STALL_LINES       = 44;

  // bank 0 write-backs, past the counters' carry into bit 16
  localparam int  CARRY_LINES       = 12;
  localparam int  CARRY_WRITEBACKS  = 65536 + 16;
  localparam int  CARRY_CYCLES      = 5 * CARRY_WRITEBACKS;

  // AXI4-Lite register map
  localparam logic [AXI_ADDR_W-1:0] REG_ID         = 12'h000;
  localparam logic [AXI_ADDR_W-1:0] REG_CTRL       = 12'h004;
  localparam logic [AXI_ADDR_W-1:0] REG_STATUS     = 12'h008;
  localparam logic [AXI_ADDR_W-1:0] REG_SCRATCH    = 12'h00C;
  localparam logic [AXI_ADDR_W-1:0] REG_CONFLICTS  = 12'h010;
  localparam logic [AXI_ADDR_W-1:0] REG_BANK       = 12'h100;
  localparam logic [AXI_DATA_W-1:0] ID_VALUE       = 32'h5244_4952;
  localparam logic [AXI_DATA_W-1:0] CTRL_ENABLE    = 32'h0000_0001;
  localparam logic [AXI_DATA_W-1:0] CTRL_CLEAR     = 32'h0000_0002;
  localparam logic [1:0]            RESP_OKAY      = 2'b00;
  localparam logic [1:0]            RESP_SLVERR    = 2'b10;

  // AXI write orders
  localparam int  AXI_TOGETHER      = 0;
  localparam int  AXI_AW_FIRST      = 1;
  localparam int  AXI_W_FIRST       = 2;

  // grant credit return and home agent ready modes
  localparam int  RETURN_AT_ONCE    = 0;
  localparam int  RETURN_RANDOM     = 1;
  localparam int  RETURN_WITHHELD   = 2;
  localparam int  RETURN_SLOW       = 3;
  localparam int  SLOW_CREDIT_GAP   = 12;
  localparam int  READY_ALWAYS      = 0;
  localparam int  READY_RANDOM      = 1;
  localparam int  READY_LOW         = 2;
  localparam int  READY_FIRST_BEAT  = 3;

  // pass-through traffic
  localparam int  PT_QUIET          = 0;
  localparam int  PT_RANDOM         = 1;
  localparam int  PT_STREAM         = 2;

  // ----------------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------------

  typedef logic [LINE_ADDR_W-1:0] addr_t;
  typedef logic [LINE_W-1:0]      line_data_t;

  typedef struct {
    int                  port;
    logic [TAG_W-1:0]    tag;
    logic [OPCODE_W-1:0] opcode;
    addr_t               addr;
    line_data_t          data;
    bit                  with_data;
    int                  flit0_delay;
    int                  flit1_delay;
    longint              not_before;
    longint              sent_cycle;
    longint              flit1_cycle;
    bit                  holder_release;
    bit                  early;
    bit                  answered;
    bit                  lost;
    logic [OPCODE_W-1:0] answer_opcode;
    logic [STATUS_W-1:0] answer_status;
    longint              answer_cycle;
    line_data_t          answer_data;
  } request_t;

  typedef struct {
    int         holder;
    longint     grant_cycle;
    int         hold_cycles;
    int         releasing;
    bit         in_transit;
    line_data_t transit_data;
    int         early_port;
    line_data_t early_data;
  } line_t;

  typedef struct {
    logic [DATA_W-1:0] data;
    longint            ready_cycle;
    int                id;
    bit                last;
  } flit_t;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real     core_period_ns;
  logic    core_clk;
  logic    fabric_clk;
  logic    hub_axi_clk;
  longint  core_edges;
  longint  cycle;
  longint  fabric_cycle;
  realtime hub_edge_time;

  // The hub divides core_clk by two; its AXI edges are the even core edges.
  initial begin : core_clock
    real high_ns;
    real low_ns;
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns       = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns        = core_period_ns - high_ns;
    core_clk      = 1'b0;
    hub_axi_clk   = 1'b0;
    core_edges    = 0;
    hub_edge_time = 0.0;
    forever begin
      #(low_ns);
      core_clk    = 1'b1;
      core_edges  = core_edges + 1;
      hub_axi_clk = (core_edges % 2 == 0);
      if (hub_axi_clk) begin
        hub_edge_time = $realtime;
      end
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    fabric_clk = 1'b0;
    #(FABRIC_OFFSET_NS);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // ----------------------------------------------------------------------------
  // Design and model
  // ----------------------------------------------------------------------------

  // resets
  logic                    core_rst_n;
  logic                    axi_rst_n;
  logic                    pt_rst_n;

  // agent ports
  logic                    req_hdr_valid       [NUM_AGENTS];
  logic [HDR_W-1:0]        req_hdr             [NUM_AGENTS];
  logic                    req_data_valid      [NUM_AGENTS];
  logic [DATA_W-1:0]       req_data            [NUM_AGENTS];
  logic                    gnt_hdr_credit      [NUM_AGENTS];
  logic                    gnt_data_credit     [NUM_AGENTS];
  logic                    dut_req_hdr_credit  [NUM_AGENTS];
  logic                    dut_req_data_credit [NUM_AGENTS];
  logic                    dut_gnt_hdr_valid   [NUM_AGENTS];
  logic [HDR_W-1:0]        dut_gnt_hdr         [NUM_AGENTS];
  logic                    dut_gnt_data_valid  [NUM_AGENTS];
  logic [DATA_W-1:0]       dut_gnt_data        [NUM_AGENTS];
  logic                    dut_link_up         [NUM_AGENTS];
  logic                    mdl_req_hdr_credit  [NUM_AGENTS];
  logic                    mdl_req_data_credit [NUM_AGENTS];
  logic                    mdl_gnt_hdr_valid   [NUM_AGENTS];
  logic [HDR_W-1:0]        mdl_gnt_hdr         [NUM_AGENTS];
  logic                    mdl_gnt_data_valid  [NUM_AGENTS];
  logic [DATA_W-1:0]       mdl_gnt_data        [NUM_AGENTS];
  logic                    mdl_link_up         [NUM_AGENTS];

  // write-back
  logic                    wb_ready;
  logic                    dut_wb_valid;
  logic [LINE_ADDR_W-1:0]  dut_wb_addr;
  logic [DATA_W-1:0]       dut_wb_data;
  logic                    dut_wb_last;
  logic                    dut_wb_link_up;
  logic                    mdl_wb_valid;
  logic [LINE_ADDR_W-1:0]  mdl_wb_addr;
  logic [DATA_W-1:0]       mdl_wb_data;
  logic                    mdl_wb_last;
  logic                    mdl_wb_link_up;

  // AXI4-Lite
  logic                    axi_clken;
  logic                    axi_awvalid;
  logic [AXI_ADDR_W-1:0]   axi_awaddr;
  logic                    axi_wvalid;
  logic [AXI_DATA_W-1:0]   axi_wdata;
  logic [AXI_DATA_W/8-1:0] axi_wstrb;
  logic                    axi_bready;
  logic                    axi_arvalid;
  logic [AXI_ADDR_W-1:0]   axi_araddr;
  logic                    axi_rready;
  logic                    dut_axi_awready;
  logic                    dut_axi_wready;
  logic                    dut_axi_bvalid;
  logic [1:0]              dut_axi_bresp;
  logic                    dut_axi_arready;
  logic                    dut_axi_rvalid;
  logic [AXI_DATA_W-1:0]   dut_axi_rdata;
  logic [1:0]              dut_axi_rresp;
  logic                    mdl_axi_awready;
  logic                    mdl_axi_wready;
  logic                    mdl_axi_bvalid;
  logic [1:0]              mdl_axi_bresp;
  logic                    mdl_axi_arready;
  logic                    mdl_axi_rvalid;
  logic [AXI_DATA_W-1:0]   mdl_axi_rdata;
  logic [1:0]              mdl_axi_rresp;

  // pass-through and scan
  logic [PT_W-1:0]         pt_in;
  logic [PT_W-1:0]         dut_pt_out;
  logic [PT_W-1:0]         mdl_pt_out;
  logic                    scan_en;
  logic                    scan_mode;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  dut_scan_out;

  dir_top dut (
    .core_clk              (core_clk),
    .fabric_clk            (fabric_clk),
    .core_rst_n            (core_rst_n),
    .axi_rst_n             (axi_rst_n),
    .pt_rst_n              (pt_rst_n),
    .ag0_req_hdr_valid     (req_hdr_valid[0]),
    .ag0_req_hdr           (req_hdr[0]),
    .ag0_req_data_valid    (req_data_valid[0]),
    .ag0_req_data          (req_data[0]),
    .ag0_req_hdr_credit    (dut_req_hdr_credit[0]),
    .ag0_req_data_credit   (dut_req_data_credit[0]),
    .ag0_gnt_hdr_valid     (dut_gnt_hdr_valid[0]),
    .ag0_gnt_hdr           (dut_gnt_hdr[0]),
    .ag0_gnt_data_valid    (dut_gnt_data_valid[0]),
    .ag0_gnt_data          (dut_gnt_data[0]),
    .ag0_gnt_hdr_credit    (gnt_hdr_credit[0]),
    .ag0_gnt_data_credit   (gnt_data_credit[0]),
    .ag0_link_up           (dut_link_up[0]),
    .ag1_req_hdr_valid     (req_hdr_valid[1]),
    .ag1_req_hdr           (req_hdr[1]),
    .ag1_req_data_valid    (req_data_valid[1]),
    .ag1_req_data          (req_data[1]),
    .ag1_req_hdr_credit    (dut_req_hdr_credit[1]),
    .ag1_req_data_credit   (dut_req_data_credit[1]),
    .ag1_gnt_hdr_valid     (dut_gnt_hdr_valid[1]),
    .ag1_gnt_hdr           (dut_gnt_hdr[1]),
    .ag1_gnt_data_valid    (dut_gnt_data_valid[1]),
    .ag1_gnt_data          (dut_gnt_data[1]),
    .ag1_gnt_hdr_credit    (gnt_hdr_credit[1]),
    .ag1_gnt_data_credit   (gnt_data_credit[1]),
    .ag1_link_up           (dut_link_up[1]),
    .ag2_req_hdr_valid     (req_hdr_valid[2]),
    .ag2_req_hdr           (req_hdr[2]),
    .ag2_req_data_valid    (req_data_valid[2]),
    .ag2_req_data          (req_data[2]),
    .ag2_req_hdr_credit    (dut_req_hdr_credit[2]),
    .ag2_req_data_credit   (dut_req_data_credit[2]),
    .ag2_gnt_hdr_valid     (dut_gnt_hdr_valid[2]),
    .ag2_gnt_hdr           (dut_gnt_hdr[2]),
    .ag2_gnt_data_valid    (dut_gnt_data_valid[2]),
    .ag2_gnt_data          (dut_gnt_data[2]),
    .ag2_gnt_hdr_credit    (gnt_hdr_credit[2]),
    .ag2_gnt_data_credit   (gnt_data_credit[2]),
    .ag2_link_up           (dut_link_up[2]),
    .ag3_req_hdr_valid     (req_hdr_valid[3]),
    .ag3_req_hdr           (req_hdr[3]),
    .ag3_req_data_valid    (req_data_valid[3]),
    .ag3_req_data          (req_data[3]),
    .ag3_req_hdr_credit    (dut_req_hdr_credit[3]),
    .ag3_req_data_credit   (dut_req_data_credit[3]),
    .ag3_gnt_hdr_valid     (dut_gnt_hdr_valid[3]),
    .ag3_gnt_hdr           (dut_gnt_hdr[3]),
    .ag3_gnt_data_valid    (dut_gnt_data_valid[3]),
    .ag3_gnt_data          (dut_gnt_data[3]),
    .ag3_gnt_hdr_credit    (gnt_hdr_credit[3]),
    .ag3_gnt_data_credit   (gnt_data_credit[3]),
    .ag3_link_up           (dut_link_up[3]),
    .wb_valid              (dut_wb_valid),
    .wb_ready              (wb_ready),
    .wb_addr               (dut_wb_addr),
    .wb_data               (dut_wb_data),
    .wb_last               (dut_wb_last),
    .wb_link_up            (dut_wb_link_up),
    .axi_clken             (axi_clken),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (dut_axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (dut_axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (dut_axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (dut_axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (dut_axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (dut_axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (dut_axi_rdata),
    .axi_rresp             (dut_axi_rresp),
    .pt_in                 (pt_in),
    .pt_out                (dut_pt_out),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (dut_scan_out)
  );

  dir_ref_model u_model (
    .core_clk              (core_clk),
    .fabric_clk            (fabric_clk),
    .core_rst_n            (core_rst_n),
    .axi_rst_n             (axi_rst_n),
    .pt_rst_n              (pt_rst_n),
    .ag0_req_hdr_valid     (req_hdr_valid[0]),
    .ag0_req_hdr           (req_hdr[0]),
    .ag0_req_data_valid    (req_data_valid[0]),
    .ag0_req_data          (req_data[0]),
    .ag0_req_hdr_credit    (mdl_req_hdr_credit[0]),
    .ag0_req_data_credit   (mdl_req_data_credit[0]),
    .ag0_gnt_hdr_valid     (mdl_gnt_hdr_valid[0]),
    .ag0_gnt_hdr           (mdl_gnt_hdr[0]),
    .ag0_gnt_data_valid    (mdl_gnt_data_valid[0]),
    .ag0_gnt_data          (mdl_gnt_data[0]),
    .ag0_gnt_hdr_credit    (gnt_hdr_credit[0]),
    .ag0_gnt_data_credit   (gnt_data_credit[0]),
    .ag0_link_up           (mdl_link_up[0]),
    .ag1_req_hdr_valid     (req_hdr_valid[1]),
    .ag1_req_hdr           (req_hdr[1]),
    .ag1_req_data_valid    (req_data_valid[1]),
    .ag1_req_data          (req_data[1]),
    .ag1_req_hdr_credit    (mdl_req_hdr_credit[1]),
    .ag1_req_data_credit   (mdl_req_data_credit[1]),
    .ag1_gnt_hdr_valid     (mdl_gnt_hdr_valid[1]),
    .ag1_gnt_hdr           (mdl_gnt_hdr[1]),
    .ag1_gnt_data_valid    (mdl_gnt_data_valid[1]),
    .ag1_gnt_data          (mdl_gnt_data[1]),
    .ag1_gnt_hdr_credit    (gnt_hdr_credit[1]),
    .ag1_gnt_data_credit   (gnt_data_credit[1]),
    .ag1_link_up           (mdl_link_up[1]),
    .ag2_req_hdr_valid     (req_hdr_valid[2]),
    .ag2_req_hdr           (req_hdr[2]),
    .ag2_req_data_valid    (req_data_valid[2]),
    .ag2_req_data          (req_data[2]),
    .ag2_req_hdr_credit    (mdl_req_hdr_credit[2]),
    .ag2_req_data_credit   (mdl_req_data_credit[2]),
    .ag2_gnt_hdr_valid     (mdl_gnt_hdr_valid[2]),
    .ag2_gnt_hdr           (mdl_gnt_hdr[2]),
    .ag2_gnt_data_valid    (mdl_gnt_data_valid[2]),
    .ag2_gnt_data          (mdl_gnt_data[2]),
    .ag2_gnt_hdr_credit    (gnt_hdr_credit[2]),
    .ag2_gnt_data_credit   (gnt_data_credit[2]),
    .ag2_link_up           (mdl_link_up[2]),
    .ag3_req_hdr_valid     (req_hdr_valid[3]),
    .ag3_req_hdr           (req_hdr[3]),
    .ag3_req_data_valid    (req_data_valid[3]),
    .ag3_req_data          (req_data[3]),
    .ag3_req_hdr_credit    (mdl_req_hdr_credit[3]),
    .ag3_req_data_credit   (mdl_req_data_credit[3]),
    .ag3_gnt_hdr_valid     (mdl_gnt_hdr_valid[3]),
    .ag3_gnt_hdr           (mdl_gnt_hdr[3]),
    .ag3_gnt_data_valid    (mdl_gnt_data_valid[3]),
    .ag3_gnt_data          (mdl_gnt_data[3]),
    .ag3_gnt_hdr_credit    (gnt_hdr_credit[3]),
    .ag3_gnt_data_credit   (gnt_data_credit[3]),
    .ag3_link_up           (mdl_link_up[3]),
    .wb_valid              (mdl_wb_valid),
    .wb_ready              (wb_ready),
    .wb_addr               (mdl_wb_addr),
    .wb_data               (mdl_wb_data),
    .wb_last               (mdl_wb_last),
    .wb_link_up            (mdl_wb_link_up),
    .axi_clken             (axi_clken),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (mdl_axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (mdl_axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (mdl_axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (mdl_axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (mdl_axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (mdl_axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (mdl_axi_rdata),
    .axi_rresp             (mdl_axi_rresp),
    .pt_in                 (pt_in),
    .pt_out                (mdl_pt_out)
  );

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------

  // run control
  string        test_name;
  int           failures;
  bit           keep_going;
  bit           trace;
  bit           stop_now;
  longint       watchdog_limit;
  logic [63:0]  random_state;
  int           address_salt;

  // checks
  bit           compare_core;
  bit           compare_fabric;
  bit           axi_edge_check;

  // resets
  int           core_reset_hold;
  int           axi_reset_hold;
  bit           axi_ready_in_reset;
  int           pt_reset_hold;
  longint       core_release_cycle;
  longint       core_low_cycle;
  int           core_low_run;
  longint       axi_reset_cycle;
  bit           link_state;
  longint       link_rise_cycle;
  longint       link_fall_cycle;
  int           link_rises;

  // requests and lines
  request_t     requests          [int];
  int           request_count;
  int           tag_owner         [NUM_AGENTS][256];
  int           tag_pointer       [NUM_AGENTS];
  int           send_queue        [NUM_AGENTS][$];
  int           awaiting          [NUM_AGENTS][$];
  flit_t        data_queue        [NUM_AGENTS][$];
  addr_t        held_list         [NUM_AGENTS][$];
  line_t        lines             [addr_t];
  int           interest          [logic [LINE_ADDR_W+1:0]];
  int           outstanding_locks [NUM_AGENTS];

  // agent ports
  int           hdr_credits          [NUM_AGENTS];
  int           data_credits         [NUM_AGENTS];
  int           hdr_credits_seen     [NUM_AGENTS];
  int           data_credits_seen    [NUM_AGENTS];
  longint       hdr_credits_received [NUM_AGENTS];
  longint       data_credits_received[NUM_AGENTS];
  longint       hdr_flits_sent       [NUM_AGENTS];
  longint       data_flits_sent      [NUM_AGENTS];
  int           gnt_return_mode      [NUM_AGENTS];
  int           gnt_hdr_owed         [NUM_AGENTS];
  int           gnt_data_owed        [NUM_AGENTS];
  int           gnt_hdr_room         [NUM_AGENTS];
  int           gnt_data_room        [NUM_AGENTS];
  int           gnt_hdr_pulsed       [NUM_AGENTS];
  int           gnt_data_pulsed      [NUM_AGENTS];
  bit           line_pending         [NUM_AGENTS];
  int           line_pending_id      [NUM_AGENTS];
  logic [DATA_W-1:0] line_flit0      [NUM_AGENTS];
  bit           junk_fields;

  // agent behaviour
  bit           auto_release      [NUM_AGENTS];
  int           hold_min;
  int           hold_max;
  bit           random_on         [NUM_AGENTS];
  int           random_rate;
  int           random_max_locks;
  int           random_release_rate;
  addr_t        random_pool       [$];

  // release and lock again
  bit           recycle_on;

  // sustained workload
  bit           workload_on;
  longint       workload_base;
  longint       workload_window;
  int           workload_stop;
  addr_t        workload_line     [WORKLOAD_LINES];

  // home agent
  int           wb_mode;
  bit           wb_partial;
  addr_t        wb_partial_addr;
  logic [DATA_W-1:0] wb_partial_data;
  bit           wb_prev_valid;
  bit           wb_prev_accepted;
  addr_t        wb_prev_addr;
  logic [DATA_W-1:0] wb_prev_data;
  bit           wb_prev_last;
  longint       wb_lines;
  longint       wb_discarded;
  longint       wb_last_cycle;
  longint       wb_first_cycle;
  longint       wb_beat_cycles    [$];
  addr_t        wb_order          [$];

  // counts by bank, for the status counters
  bit           counting;
  longint       bench_requests    [NUM_BANKS];
  longint       bench_grants      [NUM_BANKS];
  longint       bench_nacks       [NUM_BANKS];
  longint       bench_writebacks  [NUM_BANKS];

  // hub AXI master: requests from the tests
  bit                      axw_go;
  bit                      axw_done;
  logic [AXI_ADDR_W-1:0]   axw_addr;
  logic [AXI_DATA_W-1:0]   axw_data;
  logic [AXI_DATA_W/8-1:0] axw_strb;
  int                      axw_order;
  int                      axw_gap;
  int                      axw_bdelay;
  logic [1:0]              axw_resp;
  longint                  axw_edge;
  bit                      axw_aborted;
  bit                      axr_go;
  bit                      axr_done;
  logic [AXI_ADDR_W-1:0]   axr_addr;
  int                      axr_rdelay;
  logic [AXI_DATA_W-1:0]   axr_data;
  logic [1:0]              axr_resp;
  bit                      axr_aborted;
  longint                  axr_edge;

  // hub AXI master: channel progress and the drive for the next AXI cycle
  bit                      axw_active;
  bit                      aw_pending;
  bit                      w_pending;
  int                      aw_wait;
  int                      w_wait;
  int                      b_wait;
  bit                      axr_active;
  bit                      ar_pending;
  int                      r_wait;
  bit                      b_seen;
  logic [1:0]              b_seen_resp;
  bit                      r_seen;
  logic [AXI_DATA_W-1:0]   r_seen_data;
  logic [1:0]              r_seen_resp;
  logic                    next_awvalid;
  logic                    next_wvalid;
  logic                    next_bready;
  logic                    next_arvalid;
  logic                    next_rready;
  logic [AXI_ADDR_W-1:0]   next_awaddr;
  logic [AXI_DATA_W-1:0]   next_wdata;
  logic [AXI_DATA_W/8-1:0] next_wstrb;
  logic [AXI_ADDR_W-1:0]   next_araddr;

  // pass-through
  int                      pt_mode;
  logic [PT_W-1:0]         pt_stage1;
  logic [PT_W-1:0]         pt_stage2;
  bit                      pt_first_beat;
  bit                      pt_watch;
  longint                  pt_watch_cycle;
  logic [PT_W-1:0]         pt_watch_beat;
  longint                  pt_beats;
  longint                  pt_resets;

  // ----------------------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------------------

  function automatic void fail(string reason);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    end
    if (!keep_going) begin
      stop_now = 1'b1;
    end
  endfunction

  function automatic string port_name(int port, string name);
    if (port < 0) begin
      return name;
    end
    return $sformatf("ag%0d_%s", port, name);
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers and addresses
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [DATA_W-1:0] random_beat();
    logic [DATA_W-1:0] beat;
    for (int word = 0; word < DATA_W / 32; word++) begin
      beat[32*word +: 32] = random32();
    end
    return beat;
  endfunction

  function automatic line_data_t random_line();
    return {random_beat(), random_beat()};
  endfunction

  function automatic int modulo(longint value, int base);
    longint result;
    result = value % base;
    if (result < 0) begin
      result = result + base;
    end
    return int'(result);
  endfunction

  // The low two bits are chosen last so that the address folds to the wanted bank.
  function automatic addr_t make_addr(int bank, int set, int index);
    addr_t       addr;
    logic [32:0] upper;
    upper     = (33'(index) * 33'h0_9E37_79B1) ^ 33'(address_salt);
    addr      = {upper, 7'(set), 2'b00};
    addr[1:0] = 2'(bank) ^ bank_of(addr);
    return addr;
  endfunction

  // ----------------------------------------------------------------------------
  // Request and line bookkeeping
  // ----------------------------------------------------------------------------

  function automatic logic [LINE_ADDR_W+1:0] interest_key(int port, addr_t addr);
    return {2'(port), addr};
  endfunction

  function automatic int interest_of(int port, addr_t addr);
    logic [LINE_ADDR_W+1:0] key;
    key = interest_key(port, addr);
    if (!interest.exists(key)) begin
      return 0;
    end
    return interest[key];
  endfunction

  function automatic void add_interest(int port, addr_t addr, int change);
    logic [LINE_ADDR_W+1:0] key;
    key = interest_key(port, addr);
    interest[key] = interest_of(port, addr) + change;
  endfunction

  function automatic void ensure_line(addr_t addr);
    line_t line;
    if (!lines.exists(addr)) begin
      line.holder       = -1;
      line.grant_cycle  = 0;
      line.hold_cycles  = 0;
      line.releasing    = -1;
      line.in_transit   = 1'b0;
      line.transit_data = '0;
      line.early_port   = -1;
      line.early_data   = '0;
      lines[addr]       = line;
    end
  endfunction

  function automatic int holder_of(addr_t addr);
    if (!lines.exists(addr)) begin
      return -1;
    end
    return lines[addr].holder;
  endfunction

  function automatic bit in_transit(addr_t addr);
    if (!lines.exists(addr)) begin
      return 1'b0;
    end
    return lines[addr].in_transit;
  endfunction

  function automatic logic [TAG_W-1:0] allocate_tag(int port, int id);
    int tag;
    for (int step = 0; step < 256; step++) begin
      tag = (tag_pointer[port] + step) % 256;
      if (tag_owner[port][tag] < 0) begin
        tag_owner[port][tag] = id;
        tag_pointer[port]    = (tag + 1) % 256;
        return TAG_W'(tag);
      end
    end
    fail($sformatf("agent %0d has no free transaction tag", port));
    return '0;
  endfunction

  function automatic int enqueue(int port, logic [OPCODE_W-1:0] opcode, addr_t addr, bit with_data,
                                 line_data_t data, int flit0_delay, int flit1_delay, longint not_before);
    request_t request;
    int       id;
    id                     = request_count;
    request_count          = request_count + 1;
    request.port           = port;
    request.tag            = allocate_tag(port, id);
    request.opcode         = opcode;
    request.addr           = addr;
    request.data           = data;
    request.with_data      = with_data;
    request.flit0_delay    = flit0_delay;
    request.flit1_delay    = flit1_delay;
    request.not_before     = not_before;
    request.sent_cycle     = -1;
    request.flit1_cycle    = -1;
    request.holder_release = 1'b0;
    request.early          = 1'b0;
    request.answered       = 1'b0;
    request.lost           = 1'b0;
    request.answer_opcode  = '0;
    request.answer_status  = '0;
    request.answer_cycle   = -1;
    request.answer_data    = '0;
    requests[id]           = request;
    send_queue[port].push_back(id);
    if (opcode == OP_LOCK) begin
      add_interest(port, addr, 1);
      outstanding_locks[port]++;
    end
    return id;
  endfunction

  function automatic int lock(int port, addr_t addr, longint not_before = 0);
    return enqueue(port, OP_LOCK, addr, 1'b0, '0, 0, 0, not_before);
  endfunction

  // A release of a line that the agent holds, with new contents.
  function automatic int release_line(int port, addr_t addr, int flit0_delay = 0, int flit1_delay = 0,
                                      longint not_before = 0);
    int found;
    found = -1;
    foreach (held_list[port][index]) begin
      if (held_list[port][index] == addr) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("bench: agent %0d releases line %h that it does not hold", port, addr));
      return -1;
    end
    held_list[port].delete(found);
    lines[addr].releasing = port;
    return enqueue(port, OP_RELEASE, addr, 1'b1, random_line(), flit0_delay, flit1_delay, not_before);
  endfunction

  // A release sent whether or not the agent holds the line.
  function automatic int release_any(int port, addr_t addr, int flit0_delay = 0, int flit1_delay = 0,
                                     longint not_before = 0);
    return enqueue(port, OP_RELEASE, addr, 1'b1, random_line(), flit0_delay, flit1_delay, not_before);
  endfunction

  // A release sent while the agent's own lock of the line is unanswered. The block takes it as the
  // holder's when the lock is granted first.
  function automatic int release_early(int port, addr_t addr, longint not_before = 0);
    int id;
    id                 = enqueue(port, OP_RELEASE, addr, 1'b1, random_line(), 0, 0, not_before);
    requests[id].early = 1'b1;
    return id;
  endfunction

  function automatic int send_opcode(int port, logic [OPCODE_W-1:0] opcode, addr_t addr);
    return enqueue(port, opcode, addr, 1'b0, '0, 0, 0, 0);
  endfunction

  function automatic logic [HDR_W-1:0] request_header(int id);
    logic [HDR_W-1:0] header;
    logic [31:0]      junk;
    header = '0;
    if (junk_fields) begin
      junk                             = random32();
      header[HDR_W-1:HDR_STATUS_LSB]   = junk[HDR_W-HDR_STATUS_LSB-1:0];
      header[HDR_AGENT_LSB +: AGENT_W] = junk[31:30];
    end else begin
      header[HDR_AGENT_LSB +: AGENT_W] = 2'(requests[id].port);
    end
    header[HDR_ADDR_LSB +: LINE_ADDR_W] = requests[id].addr;
    header[HDR_TAG_LSB +: TAG_W]        = requests[id].tag;
    header[HDR_OPCODE_LSB +: OPCODE_W]  = requests[id].opcode;
    return header;
  endfunction

  // The agent decides at the header whether its release hands the line on.
  function automatic void note_sent(int id);
    int    port;
    addr_t addr;
    port                    = requests[id].port;
    addr                    = requests[id].addr;
    requests[id].sent_cycle = cycle;
    if (trace) begin
      $display("%0d: agent %0d sends opcode %h line %h tag %h", cycle, port, requests[id].opcode, addr,
               requests[id].tag);
    end
    if (counting) begin
      bench_requests[bank_of(addr)]++;
    end
    if (requests[id].early) begin
      ensure_line(addr);
      if (lines[addr].early_port >= 0 || interest_of(port, addr) == 0) begin
        fail($sformatf("bench: agent %0d sends an early release of line %h with no lock waiting", port, addr));
      end
      lines[addr].early_port      = port;
      lines[addr].early_data      = requests[id].data;
      requests[id].holder_release = 1'b1;
      requests[id].answered       = 1'b1;
      requests[id].answer_cycle   = cycle;
      tag_owner[port][requests[id].tag] = -1;
    end else if (requests[id].opcode == OP_RELEASE && holder_of(addr) == port) begin
      if (lines[addr].in_transit) begin
        fail($sformatf("bench: line %h released while still in transit", addr));
      end
      lines[addr].holder         = -1;
      lines[addr].releasing      = -1;
      lines[addr].in_transit     = 1'b1;
      lines[addr].transit_data   = requests[id].data;
      requests[id].holder_release = 1'b1;
      requests[id].answered       = 1'b1;
      requests[id].answer_cycle   = cycle;
      tag_owner[port][requests[id].tag] = -1;
    end else begin
      awaiting[port].push_back(id);
    end
  endfunction

  function automatic void close_request(int id, logic [OPCODE_W-1:0] opcode, logic [STATUS_W-1:0] status,
                                        line_data_t data);
    int port;
    int found;
    port                       = requests[id].port;
    requests[id].answered      = 1'b1;
    requests[id].answer_opcode = opcode;
    requests[id].answer_status = status;
    requests[id].answer_cycle  = cycle;
    requests[id].answer_data   = data;
    tag_owner[port][requests[id].tag] = -1;
    found = -1;
    foreach (awaiting[port][index]) begin
      if (awaiting[port][index] == id && found < 0) begin
        found = index;
      end
    end
    if (found >= 0) begin
      awaiting[port].delete(found);
    end
    if (requests[id].opcode == OP_LOCK) begin
      add_interest(port, requests[id].addr, -1);
      outstanding_locks[port]--;
    end
    if (counting) begin
      if (opcode == OP_NACK) begin
        bench_nacks[bank_of(requests[id].addr)]++;
      end else begin
        bench_grants[bank_of(requests[id].addr)]++;
      end
    end
  endfunction

  // Ownership, data and order checks at every grant.
  function automatic void grant_line(int id, bit with_data, line_data_t data);
    int    port;
    addr_t addr;
    int    earlier;
    port = requests[id].port;
    addr = requests[id].addr;
    ensure_line(addr);
    if (lines[addr].holder >= 0) begin
      fail($sformatf("line %h granted to agent %0d while agent %0d holds it", addr, port, lines[addr].holder));
    end
    if (with_data) begin
      if (!lines[addr].in_transit) begin
        fail($sformatf("line %h handed to agent %0d with no release in flight", addr, port));
      end else if (data !== lines[addr].transit_data) begin
        fail($sformatf("line %h reached agent %0d with data other than its holder released", addr, port));
      end
    end else if (lines[addr].in_transit) begin
      fail($sformatf("line %h granted to agent %0d before its released data reached the home agent", addr, port));
    end
    earlier = -1;
    for (int index = 0; index < awaiting[port].size() && awaiting[port][index] != id; index++) begin
      if (requests[awaiting[port][index]].addr == addr && earlier < 0) begin
        earlier = awaiting[port][index];
      end
    end
    if (earlier >= 0) begin
      fail($sformatf("agent %0d granted line %h (tag %h) ahead of its earlier request (tag %h)",
                     port, addr, requests[id].tag, requests[earlier].tag));
    end
    lines[addr].in_transit  = 1'b0;
    lines[addr].holder      = port;
    lines[addr].grant_cycle = cycle;
    lines[addr].hold_cycles = random_between(hold_min, hold_max);
    held_list[port].push_back(addr);
    close_request(id, with_data ? OP_GRANT_DATA : OP_GRANT, ST_OK, data);

    // early release decided after this grant
    if (lines[addr].early_port == port) begin
      lines[addr].holder       = -1;
      lines[addr].in_transit   = 1'b1;
      lines[addr].transit_data = lines[addr].early_data;
      lines[addr].early_port   = -1;
      void'(held_list[port].pop_back());
    end

    // a line's header came a cycle before its second flit
    if (with_data) begin
      requests[id].answer_cycle = cycle - 1;
    end
  endfunction

  function automatic void written_back(addr_t addr, line_data_t data);
    if (!in_transit(addr)) begin
      fail($sformatf("write-back of line %h, which no holder released", addr));
    end else if (data !== lines[addr].transit_data) begin
      fail($sformatf("write-back of line %h carries data other than its holder released", addr));
    end
    if (lines.exists(addr)) begin
      lines[addr].in_transit = 1'b0;
    end
    if (counting) begin
      bench_writebacks[bank_of(addr)]++;
    end
    wb_lines++;
    wb_last_cycle = cycle;
    wb_order.push_back(addr);
  endfunction

  // After link_up falls the agents and the home agent start from nothing.
  function automatic void drop_everything();
    foreach (requests[id]) begin
      if (!requests[id].answered) begin
        requests[id].answered = 1'b1;
        requests[id].lost     = 1'b1;
      end
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      send_queue[port].delete();
      awaiting[port].delete();
      data_queue[port].delete();
      held_list[port].delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_owner[port][tag] = -1;
      end
      outstanding_locks[port]     = 0;
      hdr_credits[port]           = 0;
      data_credits[port]          = 0;
      hdr_credits_seen[port]      = 0;
      data_credits_seen[port]     = 0;
      hdr_credits_received[port]  = 0;
      data_credits_received[port] = 0;
      hdr_flits_sent[port]        = 0;
      data_flits_sent[port]       = 0;
      gnt_hdr_owed[port]          = 0;
      gnt_data_owed[port]         = 0;
      gnt_hdr_room[port]          = 0;
      gnt_data_room[port]         = 0;
      gnt_hdr_pulsed[port]        = 0;
      gnt_data_pulsed[port]       = 0;
      line_pending[port]          = 1'b0;
    end
    lines.delete();
    interest.delete();
    if (wb_partial) begin
      wb_discarded++;
    end
    wb_partial    = 1'b0;
    wb_prev_valid = 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Agent ports
  // ----------------------------------------------------------------------------

  // A credit pulse on the wire in cycle n can be spent by a flit driven in cycle n + 1.
  function automatic void take_request_credits();
    // outputs are undefined until the first core reset has taken effect
    if (!compare_core) begin
      return;
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      hdr_credits[port]       = hdr_credits[port] + hdr_credits_seen[port];
      data_credits[port]      = data_credits[port] + data_credits_seen[port];
      hdr_credits_seen[port]  = 0;
      data_credits_seen[port] = 0;
      if (dut_req_hdr_credit[port] === 1'b1) begin
        if (!link_state || cycle == link_rise_cycle) begin
          fail($sformatf("%s pulsed while link_up was low or in the cycle it rose",
                         port_name(port, "req_hdr_credit")));
        end else begin
          hdr_credits_seen[port] = 1;
          hdr_credits_received[port]++;
          if (hdr_credits_received[port] > hdr_flits_sent[port] + INGRESS_DEPTH) begin
            fail($sformatf("agent %0d holds more header credits than the ingress has entries", port));
          end
        end
      end
      if (dut_req_data_credit[port] === 1'b1) begin
        if (!link_state || cycle == link_rise_cycle) begin
          fail($sformatf("%s pulsed while link_up was low or in the cycle it rose",
                         port_name(port, "req_data_credit")));
        end else begin
          data_credits_seen[port] = 1;
          data_credits_received[port]++;
          if (data_credits_received[port] > data_flits_sent[port] + INGRESS_DEPTH) begin
            fail($sformatf("agent %0d holds more data credits than the ingress has entries", port));
          end
        end
      end
    end
  endfunction

  function automatic void take_header(int port, logic [HDR_W-1:0] header, logic data_valid,
                                      logic [DATA_W-1:0] data);
    logic [OPCODE_W-1:0] opcode;
    logic [STATUS_W-1:0] status;
    logic [TAG_W-1:0]    tag;
    logic [AGENT_W-1:0]  agent;
    addr_t               addr;
    int                  id;
    opcode = header[HDR_OPCODE_LSB +: OPCODE_W];
    status = header[HDR_STATUS_LSB +: STATUS_W];
    tag    = header[HDR_TAG_LSB +: TAG_W];
    agent  = header[HDR_AGENT_LSB +: AGENT_W];
    addr   = header[HDR_ADDR_LSB +: LINE_ADDR_W];
    if (trace) begin
      $display("%0d: agent %0d receives opcode %h status %0d line %h tag %h", cycle, port, opcode, status, addr, tag);
    end

    // fields
    if (header[HDR_W-1:HDR_STATUS_LSB+STATUS_W] !== '0) begin
      fail($sformatf("%s has reserved bits set: %h", port_name(port, "gnt_hdr"), header));
    end
    if (agent !== 2'(port)) begin
      fail($sformatf("%s carries agent %0d", port_name(port, "gnt_hdr"), agent));
    end
    id = tag_owner[port][tag];
    if (id < 0 || requests[id].sent_cycle < 0) begin
      fail($sformatf("agent %0d received opcode %h for tag %h, which has no request in flight", port, opcode, tag));
      return;
    end
    if (addr !== requests[id].addr) begin
      fail($sformatf("agent %0d received line %h for tag %h, which asked for line %h", port, addr, tag,
                     requests[id].addr));
    end

    // answer
    case (opcode)
      OP_GRANT, OP_GRANT_DATA: begin
        if (status !== ST_OK) begin
          fail($sformatf("agent %0d received a grant with status %0d", port, status));
        end
        if (requests[id].opcode !== OP_LOCK) begin
          fail($sformatf("agent %0d received a grant for a request of opcode %h", port, requests[id].opcode));
        end
        if (opcode == OP_GRANT && data_valid === 1'b1) begin
          fail($sformatf("agent %0d received a data flit with a GRANT", port));
        end
        if (opcode == OP_GRANT_DATA && data_valid !== 1'b1) begin
          fail($sformatf("agent %0d received GRANT_DATA without data flit 0", port));
        end
        if (opcode == OP_GRANT) begin
          grant_line(id, 1'b0, '0);
        end else begin
          line_pending[port]    = 1'b1;
          line_pending_id[port] = id;
          line_flit0[port]      = data;
        end
      end
      OP_NACK: begin
        if (data_valid === 1'b1) begin
          fail($sformatf("agent %0d received a data flit with a NACK", port));
        end
        if (requests[id].opcode == OP_LOCK) begin
          if (status !== ST_NO_WAY && status !== ST_NO_WAITER) begin
            fail($sformatf("agent %0d: lock of line %h refused with status %0d", port, addr, status));
          end
          if (status === ST_NO_WAY && holder_of(addr) >= 0 && lines[addr].grant_cycle < requests[id].sent_cycle) begin
            fail($sformatf("agent %0d: lock of line %h refused NO_WAY while the line was held", port, addr));
          end
        end else if (requests[id].opcode == OP_RELEASE) begin
          if (status !== ST_NOT_HOLDER) begin
            fail($sformatf("agent %0d: release of line %h refused with status %0d", port, addr, status));
          end
        end else if (status !== ST_BAD_OPCODE) begin
          fail($sformatf("agent %0d: opcode %h refused with status %0d", port, requests[id].opcode, status));
        end
        close_request(id, OP_NACK, status, '0);
      end
      default: begin
        fail($sformatf("agent %0d received unknown opcode %h", port, opcode));
      end
    endcase
  endfunction

  function automatic void take_grants();
    logic header_valid;
    logic data_valid;
    if (!compare_core) begin
      return;
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      header_valid = dut_gnt_hdr_valid[port];
      data_valid   = dut_gnt_data_valid[port];
      if (!link_state) begin
        if (header_valid === 1'b1 || data_valid === 1'b1) begin
          fail($sformatf("agent %0d received a grant flit while link_up was low", port));
        end
        continue;
      end

      // buffer room
      if (header_valid === 1'b1) begin
        if (gnt_hdr_room[port] <= 0) begin
          fail($sformatf("agent %0d received a grant header with no header credit", port));
        end
        gnt_hdr_room[port]--;
        gnt_hdr_owed[port]++;
      end
      if (data_valid === 1'b1) begin
        if (gnt_data_room[port] <= 0) begin
          fail($sformatf("agent %0d received a grant data flit with no data credit", port));
        end
        gnt_data_room[port]--;
        gnt_data_owed[port]++;
      end

      // flits
      if (line_pending[port]) begin
        line_pending[port] = 1'b0;
        if (header_valid === 1'b1) begin
          fail($sformatf("agent %0d received a header in the cycle of a line's second flit", port));
        end
        if (data_valid !== 1'b1) begin
          fail($sformatf("agent %0d did not receive the second flit of a line in the next cycle", port));
        end else begin
          grant_line(line_pending_id[port], 1'b1, {dut_gnt_data[port], line_flit0[port]});
        end
      end else if (header_valid === 1'b1) begin
        take_header(port, dut_gnt_hdr[port], data_valid, dut_gnt_data[port]);
      end else if (data_valid === 1'b1) begin
        fail($sformatf("agent %0d received a data flit with no header", port));
      end
    end
  endfunction

  function automatic void send_requests();
    int    id;
    flit_t flit;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      req_hdr_valid[port]  = 1'b0;
      req_data_valid[port] = 1'b0;
      if (!link_state) begin
        continue;
      end

      // header
      if (send_queue[port].size() > 0 && hdr_credits[port] > 0) begin
        id = send_queue[port][0];
        if (requests[id].not_before <= cycle) begin
          void'(send_queue[port].pop_front());
          req_hdr_valid[port] = 1'b1;
          req_hdr[port]       = request_header(id);
          hdr_credits[port]--;
          hdr_flits_sent[port]++;
          note_sent(id);
          if (requests[id].with_data) begin
            flit.id          = id;
            flit.data        = requests[id].data[DATA_W-1:0];
            flit.ready_cycle = cycle + requests[id].flit0_delay;
            flit.last        = 1'b0;
            data_queue[port].push_back(flit);
            flit.data        = requests[id].data[LINE_W-1:DATA_W];
            flit.ready_cycle = flit.ready_cycle + 1 + requests[id].flit1_delay;
            flit.last        = 1'b1;
            data_queue[port].push_back(flit);
          end
        end
      end

      // data
      if (data_queue[port].size() > 0 && data_credits[port] > 0 && data_queue[port][0].ready_cycle <= cycle) begin
        flit                 = data_queue[port].pop_front();
        req_data_valid[port] = 1'b1;
        req_data[port]       = flit.data;
        data_credits[port]--;
        data_flits_sent[port]++;
        if (flit.last) begin
          requests[flit.id].flit1_cycle = cycle;
        end
      end
    end
  endfunction

  // The block may spend a grant credit from the cycle after its pulse.
  function automatic void return_grant_credits();
    for (int port = 0; port < NUM_AGENTS; port++) begin
      gnt_hdr_room[port]    = gnt_hdr_room[port] + gnt_hdr_pulsed[port];
      gnt_data_room[port]   = gnt_data_room[port] + gnt_data_pulsed[port];
      gnt_hdr_pulsed[port]  = 0;
      gnt_data_pulsed[port] = 0;
      gnt_hdr_credit[port]  = 1'b0;
      gnt_data_credit[port] = 1'b0;
      if (!link_state || gnt_return_mode[port] == RETURN_WITHHELD) begin
        continue;
      end
      if (gnt_hdr_owed[port] > 0 && (gnt_return_mode[port] != RETURN_RANDOM || random_below(2) == 0)) begin
        gnt_hdr_credit[port] = 1'b1;
        gnt_hdr_owed[port]--;
        gnt_hdr_pulsed[port] = 1;
      end
      if (gnt_return_mode[port] == RETURN_SLOW && cycle % SLOW_CREDIT_GAP != 0) begin
        continue;
      end
      if (gnt_data_owed[port] > 0 && (gnt_return_mode[port] != RETURN_RANDOM || random_below(2) == 0)) begin
        gnt_data_credit[port] = 1'b1;
        gnt_data_owed[port]--;
        gnt_data_pulsed[port] = 1;
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Home agent
  // ----------------------------------------------------------------------------

  function automatic void home_agent();
    logic ready;
    bit   accepted;
    if (!link_state) begin
      if (compare_core && dut_wb_valid === 1'b1) begin
        fail("wb_valid high while wb_link_up is low");
      end
      wb_ready      = (wb_mode != READY_LOW);
      wb_prev_valid = 1'b0;
      return;
    end

    // a beat stays until it is taken
    if (wb_prev_valid && !wb_prev_accepted) begin
      if (dut_wb_valid !== 1'b1 || dut_wb_addr !== wb_prev_addr || dut_wb_data !== wb_prev_data ||
          dut_wb_last !== wb_prev_last) begin
        fail("write-back beat changed before the home agent took it");
      end
    end

    // a line's beats are back to back while the home agent keeps wb_ready high
    if (wb_partial && wb_mode == READY_ALWAYS && cycle == wb_first_cycle + 1 && dut_wb_valid !== 1'b1) begin
      fail($sformatf("write-back of line %h: no second beat in the cycle after the first", wb_partial_addr));
    end

    // ready for this cycle
    case (wb_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = (random_below(2) == 0);
      READY_LOW:    ready = 1'b0;
      default:      ready = !wb_partial;
    endcase
    wb_ready = ready;

    // beats
    accepted = (dut_wb_valid === 1'b1) && ready;
    if (accepted) begin
      wb_beat_cycles.push_back(cycle);
      if (!wb_partial) begin
        if (dut_wb_last === 1'b1) begin
          fail($sformatf("write-back of line %h has a single beat", dut_wb_addr));
        end else begin
          wb_partial      = 1'b1;
          wb_partial_addr = dut_wb_addr;
          wb_partial_data = dut_wb_data;
          wb_first_cycle  = cycle;
        end
      end else begin
        if (dut_wb_last !== 1'b1) begin
          fail($sformatf("write-back of line %h has more than two beats", wb_partial_addr));
        end
        if (dut_wb_addr !== wb_partial_addr) begin
          fail($sformatf("write-back beats of one line carry lines %h and %h", wb_partial_addr, dut_wb_addr));
        end
        wb_partial = 1'b0;
        if (trace) begin
          $display("%0d: home agent takes line %h", cycle, wb_partial_addr);
        end
        written_back(wb_partial_addr, {dut_wb_data, wb_partial_data});
      end
    end
    wb_prev_valid    = (dut_wb_valid === 1'b1);
    wb_prev_accepted = accepted;
    wb_prev_addr     = dut_wb_addr;
    wb_prev_data     = dut_wb_data;
    wb_prev_last     = dut_wb_last;
  endfunction

  // ----------------------------------------------------------------------------
  // Hub AXI master
  // ----------------------------------------------------------------------------

  localparam int AXI_OUT_W = 3 + 2 + 2 + AXI_DATA_W + 2;

  logic [AXI_OUT_W-1:0] dut_axi_outputs;

  assign dut_axi_outputs = {dut_axi_awready, dut_axi_wready, dut_axi_bvalid, dut_axi_bresp,
                            dut_axi_arready, dut_axi_rvalid, dut_axi_rdata, dut_axi_rresp};

  // Between AXI edges only an AXI reset may change the outputs, and only by taking the
  // valids low (AMBA AXI, section A3.1.2).
  logic [AXI_OUT_W-1:0] axi_outputs_held;

  always @(dut_axi_outputs) begin
    if (axi_edge_check && $realtime != hub_edge_time &&
        !(!axi_rst_n && dut_axi_bvalid !== 1'b1 && dut_axi_rvalid !== 1'b1 &&
          {dut_axi_awready, dut_axi_wready, dut_axi_bresp, dut_axi_arready, dut_axi_rdata, dut_axi_rresp} ===
          {axi_outputs_held[AXI_OUT_W-1 -: 2], axi_outputs_held[AXI_OUT_W-4 -: 3],
           axi_outputs_held[AXI_DATA_W+1:0]})) begin
      fail($sformatf("AXI outputs changed at %0.3f ns, between the hub's AXI edges", $realtime));
    end
    axi_outputs_held = dut_axi_outputs;
  end

  longint axi_release_cycle;

  function automatic bit axi_settled();
    return axi_rst_n && cycle > axi_release_cycle + 16;
  endfunction

  // Drive what the last sample chose, half a core cycle after the hub's AXI edge.
  function automatic void hub_apply();
    if (axi_reset_hold > 0) begin
      axi_rst_n       = 1'b0;
      axi_reset_hold  = axi_reset_hold - 1;
      axi_reset_cycle = cycle;
    end else begin
      if (!axi_rst_n) begin
        axi_release_cycle = cycle;
      end
      axi_rst_n = 1'b1;
    end
    axi_awvalid = next_awvalid;
    axi_awaddr  = next_awaddr;
    axi_wvalid  = next_wvalid;
    axi_wdata   = next_wdata;
    axi_wstrb   = next_wstrb;
    axi_bready  = next_bready;
    axi_arvalid = next_arvalid;
    axi_araddr  = next_araddr;
    axi_rready  = next_rready;
  endfunction

  // Just before a hub AXI edge: what that edge completes, and what to drive after it.
  function automatic void hub_sample();
    bit in_reset;
    bit reset_next;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    in_reset   = !axi_rst_n;
    reset_next = (axi_reset_hold > 0);
    aw_done    = !in_reset && axi_awvalid && dut_axi_awready === 1'b1;
    w_done     = !in_reset && axi_wvalid && dut_axi_wready === 1'b1;
    b_done     = !in_reset && axi_bready && dut_axi_bvalid === 1'b1;
    ar_done    = !in_reset && axi_arvalid && dut_axi_arready === 1'b1;
    r_done     = !in_reset && axi_rready && dut_axi_rvalid === 1'b1;

    // no response is offered at an edge in an AXI reset, nor for an access that the master
    // does not have (AMBA AXI, section A3.1.2)
    if (axi_edge_check && in_reset && (dut_axi_bvalid === 1'b1 || dut_axi_rvalid === 1'b1)) begin
      fail($sformatf("axi_bvalid %b, axi_rvalid %b at an AXI edge with axi_rst_n low", dut_axi_bvalid,
                     dut_axi_rvalid));
    end
    if (axi_edge_check && !in_reset) begin
      if (dut_axi_bvalid === 1'b1 && !(axw_active && !aw_pending && !w_pending)) begin
        fail("axi_bvalid with no write awaiting its response");
      end
      if (dut_axi_rvalid === 1'b1 && !(axr_active && !ar_pending)) begin
        fail("axi_rvalid with no read awaiting its data");
      end
    end

    // slave responses hold until taken
    if (axi_settled() && axi_edge_check) begin
      if (b_seen && (dut_axi_bvalid !== 1'b1 || dut_axi_bresp !== b_seen_resp)) begin
        fail("axi_bvalid or axi_bresp changed before axi_bready");
      end
      if (r_seen && (dut_axi_rvalid !== 1'b1 || dut_axi_rdata !== r_seen_data || dut_axi_rresp !== r_seen_resp)) begin
        fail("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");
      end
    end
    b_seen      = (dut_axi_bvalid === 1'b1) && !b_done;
    b_seen_resp = dut_axi_bresp;
    r_seen      = (dut_axi_rvalid === 1'b1) && !r_done;
    r_seen_data = dut_axi_rdata;
    r_seen_resp = dut_axi_rresp;

    // progress
    if (axw_active) begin
      if (aw_done) begin
        aw_pending = 1'b0;
      end
      if (w_done) begin
        w_pending = 1'b0;
      end
      if ((aw_done || w_done) && !aw_pending && !w_pending) begin
        axw_edge = cycle + 1;
      end
      if (b_done && !aw_pending && !w_pending) begin
        axw_resp    = dut_axi_bresp;
        axw_active  = 1'b0;
        axw_aborted = 1'b0;
        axw_done    = 1'b1;
      end
    end
    if (axr_active) begin
      if (ar_done) begin
        ar_pending = 1'b0;
        axr_edge   = cycle + 1;
      end
      if (r_done && !ar_pending) begin
        axr_data    = dut_axi_rdata;
        axr_resp    = dut_axi_rresp;
        axr_active  = 1'b0;
        axr_aborted = 1'b0;
        axr_done    = 1'b1;
      end
    end

    // the master is reset with the slave
    if (reset_next) begin
      if (axw_active) begin
        axw_active  = 1'b0;
        axw_aborted = 1'b1;
        axw_done    = 1'b1;
      end
      if (axr_active) begin
        axr_active  = 1'b0;
        axr_aborted = 1'b1;
        axr_done    = 1'b1;
      end
      b_seen       = 1'b0;
      r_seen       = 1'b0;
      next_awvalid = 1'b0;
      next_wvalid  = 1'b0;
      next_bready  = axi_ready_in_reset;
      next_arvalid = 1'b0;
      next_rready  = axi_ready_in_reset;
      return;
    end

    // new transfers
    if (!axw_active && axw_go && !axw_done) begin
      axw_active = 1'b1;
      aw_pending = 1'b1;
      w_pending  = 1'b1;
      aw_wait    = (axw_order == AXI_W_FIRST) ? axw_gap : 0;
      w_wait     = (axw_order == AXI_AW_FIRST) ? axw_gap : 0;
      b_wait     = axw_bdelay;
      axw_edge   = -1;
    end
    if (!axr_active && axr_go && !axr_done) begin
      axr_active = 1'b1;
      ar_pending = 1'b1;
      r_wait     = axr_rdelay;
    end

    // drive for the next AXI cycle
    next_awvalid = axw_active && aw_pending && aw_wait == 0;
    next_wvalid  = axw_active && w_pending && w_wait == 0;
    next_bready  = (axw_active && !aw_pending && !w_pending && b_wait == 0) || axi_ready_in_reset;
    next_awaddr  = next_awvalid ? axw_addr : '0;
    next_wdata   = next_wvalid ? axw_data : '0;
    next_wstrb   = next_wvalid ? axw_strb : '0;
    next_arvalid = axr_active && ar_pending;
    next_araddr  = next_arvalid ? axr_addr : '0;
    next_rready  = (axr_active && !ar_pending && r_wait == 0) || axi_ready_in_reset;
    if (axw_active) begin
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
      if (!aw_pending && !w_pending && b_wait > 0) begin
        b_wait--;
      end
    end
    if (axr_active && !ar_pending && r_wait > 0) begin
      r_wait--;
    end
  endfunction

  function automatic void hub_master();
    if (cycle % 2 == 0) begin
      hub_apply();
    end else if (compare_core) begin
      hub_sample();
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------------------

  function automatic logic [PT_W-1:0] random_pt_beat(bit valid);
    logic [PT_W-1:0] beat;
    for (int word = 0; word < (PT_W + 31) / 32; word++) begin
      beat[32*word +: 32] = random32();
    end
    beat[PT_W-1] = valid;
    return beat;
  endfunction

  function automatic logic [PT_W-1:0] next_pt_beat();
    case (pt_mode)
      PT_RANDOM: return random_pt_beat(random_below(2) == 0);
      PT_STREAM: return random_pt_beat(1'b1);
      default:   return '0;
    endcase
  endfunction

  // Both stages capture pt_in on every fabric edge; pt_rst_n clears only their valid bits.
  always @(negedge fabric_clk) begin : fabric_step
    fabric_cycle++;
    pt_stage2 = pt_stage1;
    pt_stage1 = pt_in;
    if (!pt_rst_n) begin
      pt_stage2[PT_W-1] = 1'b0;
      pt_stage1[PT_W-1] = 1'b0;
    end

    // checks
    if (fabric_cycle == COMPARE_FROM) begin
      compare_fabric = 1'b1;
    end
    if (compare_fabric) begin
      if ($isunknown(dut_pt_out) || dut_pt_out !== mdl_pt_out) begin
        fail($sformatf("pt_out differs in fabric cycle %0d: design %0h, model %0h", fabric_cycle, dut_pt_out,
                       mdl_pt_out));
      end else if (dut_pt_out !== pt_stage2) begin
        fail($sformatf("pt_out in fabric cycle %0d is not pt_in of two fabric cycles before", fabric_cycle));
      end
      if (dut_pt_out[PT_W-1] === 1'b1) begin
        pt_beats++;
      end
      if (pt_watch && fabric_cycle == pt_watch_cycle) begin
        pt_watch = 1'b0;
        if (dut_pt_out !== pt_watch_beat) begin
          fail("the pass-through beat of the first fabric cycle after pt_rst_n did not arrive");
        end
      end
    end

    // drive
    if (pt_reset_hold > 0) begin
      if (pt_rst_n) begin
        pt_resets++;
      end
      pt_rst_n      = 1'b0;
      pt_reset_hold = pt_reset_hold - 1;
      pt_in         = next_pt_beat();
    end else begin
      if (!pt_rst_n && pt_first_beat) begin
        pt_in          = random_pt_beat(1'b1);
        pt_watch       = 1'b1;
        pt_watch_cycle = fabric_cycle + 2;
        pt_watch_beat  = pt_in;
      end else begin
        pt_in = next_pt_beat();
      end
      pt_rst_n = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Cycle compare with the model
  // ----------------------------------------------------------------------------

  function automatic void check_output(int port, string name, logic [PT_W-1:0] design_value,
                                       logic [PT_W-1:0] model_value);
    if ($isunknown(design_value) || design_value !== model_value) begin
      fail($sformatf("%s differs: design %0h, model %0h", port_name(port, name), design_value, model_value));
    end
  endfunction

  function automatic void compare_core_outputs();
    for (int port = 0; port < NUM_AGENTS; port++) begin
      check_output(port, "req_hdr_credit",  PT_W'(dut_req_hdr_credit[port]),  PT_W'(mdl_req_hdr_credit[port]));
      check_output(port, "req_data_credit", PT_W'(dut_req_data_credit[port]), PT_W'(mdl_req_data_credit[port]));
      check_output(port, "gnt_hdr_valid",   PT_W'(dut_gnt_hdr_valid[port]),   PT_W'(mdl_gnt_hdr_valid[port]));
      check_output(port, "gnt_hdr",         PT_W'(dut_gnt_hdr[port]),         PT_W'(mdl_gnt_hdr[port]));
      check_output(port, "gnt_data_valid",  PT_W'(dut_gnt_data_valid[port]),  PT_W'(mdl_gnt_data_valid[port]));
      check_output(port, "gnt_data",        PT_W'(dut_gnt_data[port]),        PT_W'(mdl_gnt_data[port]));
      check_output(port, "link_up",         PT_W'(dut_link_up[port]),         PT_W'(mdl_link_up[port]));
    end
    check_output(-1, "wb_valid",    PT_W'(dut_wb_valid),    PT_W'(mdl_wb_valid));
    check_output(-1, "wb_addr",     PT_W'(dut_wb_addr),     PT_W'(mdl_wb_addr));
    check_output(-1, "wb_data",     PT_W'(dut_wb_data),     PT_W'(mdl_wb_data));
    check_output(-1, "wb_last",     PT_W'(dut_wb_last),     PT_W'(mdl_wb_last));
    check_output(-1, "wb_link_up",  PT_W'(dut_wb_link_up),  PT_W'(mdl_wb_link_up));
    check_output(-1, "axi_awready", PT_W'(dut_axi_awready), PT_W'(mdl_axi_awready));
    check_output(-1, "axi_wready",  PT_W'(dut_axi_wready),  PT_W'(mdl_axi_wready));
    check_output(-1, "axi_bvalid",  PT_W'(dut_axi_bvalid),  PT_W'(mdl_axi_bvalid));
    check_output(-1, "axi_bresp",   PT_W'(dut_axi_bresp),   PT_W'(mdl_axi_bresp));
    check_output(-1, "axi_arready", PT_W'(dut_axi_arready), PT_W'(mdl_axi_arready));
    check_output(-1, "axi_rvalid",  PT_W'(dut_axi_rvalid),  PT_W'(mdl_axi_rvalid));
    // read data is defined only with rvalid, and its register has no reset
    if (mdl_axi_rvalid === 1'b1) begin
      check_output(-1, "axi_rdata", PT_W'(dut_axi_rdata), PT_W'(mdl_axi_rdata));
    end
    check_output(-1, "axi_rresp",   PT_W'(dut_axi_rresp),   PT_W'(mdl_axi_rresp));
  endfunction

  // ----------------------------------------------------------------------------
  // Resets and link_up
  // ----------------------------------------------------------------------------

  function automatic void watch_resets();
    if (!core_rst_n) begin
      core_low_run   = core_low_run + 1;
      core_low_cycle = cycle;
    end else begin
      core_low_run = 0;
    end
    if (core_low_run > READY_DROP_EDGES &&
        (dut_axi_awready === 1'b1 || dut_axi_wready === 1'b1 || dut_axi_arready === 1'b1)) begin
      fail("an AXI ready is high while the core domain is in reset");
    end
  endfunction

  function automatic void watch_links();
    logic up;
    // outputs are undefined until the first core reset has taken effect
    if (!compare_core) begin
      return;
    end
    up = dut_link_up[0];
    for (int port = 1; port < NUM_AGENTS; port++) begin
      if (dut_link_up[port] !== up) begin
        fail($sformatf("ag%0d_link_up differs from ag0_link_up", port));
      end
    end
    if (dut_wb_link_up !== up) begin
      fail("wb_link_up differs from ag0_link_up");
    end
    if (up === 1'b1 && !link_state) begin
      link_state      = 1'b1;
      link_rise_cycle = cycle;
      link_rises++;
      if (cycle != core_release_cycle + LINK_RISE_EDGES) begin
        fail($sformatf("link_up rose at the %0dth core_clk edge after core_rst_n rose, expected the %0dth",
                       cycle - core_release_cycle, LINK_RISE_EDGES));
      end
      for (int port = 0; port < NUM_AGENTS; port++) begin
        gnt_hdr_owed[port]  = GNT_HDR_DEPTH;
        gnt_data_owed[port] = GNT_DATA_DEPTH;
      end
    end else if (up !== 1'b1 && link_state) begin
      link_state      = 1'b0;
      link_fall_cycle = cycle;
      if (core_rst_n && cycle > core_low_cycle + LINK_FALL_EDGES) begin
        fail("link_up fell with no core reset");
      end
      drop_everything();
    end
    if (core_low_run >= LINK_FALL_EDGES && link_state) begin
      fail($sformatf("link_up still high at the %0dth core_clk edge of a core reset", core_low_run));
    end
  endfunction

  function automatic void drive_core_reset();
    if (core_reset_hold > 0) begin
      core_rst_n      = 1'b0;
      core_reset_hold = core_reset_hold - 1;
    end else begin
      if (!core_rst_n) begin
        core_release_cycle = cycle;
      end
      core_rst_n = 1'b1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Traffic generators
  // ----------------------------------------------------------------------------

  // In window k agent p releases the line it got from agent p-1 and queues behind agent p-1 for
  // the line that p-1 releases in window k+1, so every bank sees a release and a lock each window.
  function automatic void workload_step();
    longint window;
    addr_t  line;
    if (workload_base < 0) begin
      workload_base = cycle;
    end
    if ((cycle - workload_base) % 2 != 0) begin
      return;
    end
    window          = (cycle - workload_base) / 2 - 1;
    workload_window = window;
    if (window >= workload_stop) begin
      workload_on = 1'b0;
      return;
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      if (window >= 0) begin
        line = workload_line[modulo(window - WORKLOAD_LAG * port, WORKLOAD_LINES)];
        if (holder_of(line) != port || lines[line].releasing >= 0) begin
          fail($sformatf("workload: agent %0d does not hold line %h in window %0d", port, line, window));
        end else begin
          void'(release_line(port, line));
        end
      end
      line = workload_line[modulo(window + WORKLOAD_LAG + 1 - WORKLOAD_LAG * port, WORKLOAD_LINES)];
      void'(lock(port, line));
    end
  endfunction

  function automatic void random_step(int port);
    addr_t addr;
    if (send_queue[port].size() >= 2 || outstanding_locks[port] >= random_max_locks) begin
      return;
    end
    if (random_below(100) >= random_rate || random_pool.size() == 0) begin
      return;
    end
    addr = random_pool[random_below(random_pool.size())];
    if (interest_of(port, addr) > 0 || holder_of(addr) == port) begin
      return;
    end
    if (lines.exists(addr) && lines[addr].releasing == port) begin
      return;
    end
    void'(lock(port, addr));
  endfunction

  function automatic void auto_release_step(int port);
    addr_t addr;
    for (int index = 0; index < held_list[port].size(); index++) begin
      addr = held_list[port][index];
      if (cycle >= lines[addr].grant_cycle + lines[addr].hold_cycles) begin
        void'(release_line(port, addr));
        return;
      end
    end
  endfunction

  function automatic void recycle_step(int port);
    addr_t addr;
    while (held_list[port].size() > 0) begin
      addr = held_list[port][0];
      void'(release_line(port, addr));
      void'(lock(port, addr));
    end
  endfunction

  function automatic void run_generators();
    if (!link_state) begin
      return;
    end
    if (workload_on) begin
      workload_step();
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      if (random_on[port]) begin
        random_step(port);
      end
      if (auto_release[port]) begin
        auto_release_step(port);
      end
      if (recycle_on) begin
        recycle_step(port);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Core cycle
  // ----------------------------------------------------------------------------

  // Outputs are sampled and inputs driven in the middle of each core cycle.
  always @(negedge core_clk) begin : core_step
    cycle = core_edges;
    if (compare_core) begin
      compare_core_outputs();
    end
    watch_resets();
    watch_links();
    take_request_credits();
    take_grants();
    run_generators();
    send_requests();
    return_grant_credits();
    home_agent();
    hub_master();
    drive_core_reset();
    axi_clken = (cycle % 2 == 0);
    if (cycle == COMPARE_FROM) begin
      compare_core   = 1'b1;
      axi_edge_check = 1'b1;
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      stop_now = 1'b1;
    end
    if (stop_now) begin
      $finish;
    end
  end

  // ----------------------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic string describe(int id);
    return $sformatf("agent %0d's opcode %h for line %h (tag %h)", requests[id].port, requests[id].opcode,
                     requests[id].addr, requests[id].tag);
  endfunction

  task automatic wait_answer(int id, int limit = 3000);
    int waited;
    waited = 0;
    while (!requests[id].answered && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!requests[id].answered) begin
      fail($sformatf("no answer after %0d cycles to %s", limit, describe(id)));
    end
  endtask

  task automatic wait_answers(int ids[$], int limit = 3000);
    foreach (ids[index]) begin
      wait_answer(ids[index], limit);
    end
  endtask

  function automatic void expect_grant(int id, bit with_data);
    logic [OPCODE_W-1:0] opcode;
    opcode = with_data ? OP_GRANT_DATA : OP_GRANT;
    if (!requests[id].answered || requests[id].lost || requests[id].answer_opcode !== opcode) begin
      fail($sformatf("%s: expected opcode %h, got %h (status %0d)", describe(id), opcode,
                     requests[id].answer_opcode, requests[id].answer_status));
    end
  endfunction

  function automatic void expect_nack(int id, logic [STATUS_W-1:0] status);
    if (!requests[id].answered || requests[id].lost || requests[id].answer_opcode !== OP_NACK ||
        requests[id].answer_status !== status) begin
      fail($sformatf("%s: expected NACK status %0d, got opcode %h status %0d", describe(id), status,
                     requests[id].answer_opcode, requests[id].answer_status));
    end
  endfunction

  function automatic void expect_waiting(int id);
    if (requests[id].answered) begin
      fail($sformatf("%s: expected it to wait in the line's chain, got opcode %h status %0d", describe(id),
                     requests[id].answer_opcode, requests[id].answer_status));
    end
  endfunction

  function automatic bit sent_all();
    for (int port = 0; port < NUM_AGENTS; port++) begin
      if (send_queue[port].size() > 0 || data_queue[port].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_sent(int limit = 2000);
    int waited;
    waited = 0;
    while (!sent_all() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sent_all()) begin
      fail($sformatf("agents still have requests to send after %0d cycles", limit));
    end
  endtask

  task automatic wait_held(int port, addr_t addr, int limit = 3000);
    int waited;
    waited = 0;
    while (holder_of(addr) != port && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (holder_of(addr) != port) begin
      fail($sformatf("agent %0d did not get line %h within %0d cycles", port, addr, limit));
    end
  endtask

  // Until nobody holds the line and its data is back at the home agent.
  task automatic wait_home(addr_t addr, int limit = 3000);
    int waited;
    waited = 0;
    while ((holder_of(addr) >= 0 || in_transit(addr)) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (holder_of(addr) >= 0 || in_transit(addr)) begin
      fail($sformatf("line %h did not return to the home agent within %0d cycles", addr, limit));
    end
  endtask

  function automatic int lines_held();
    int count;
    count = 0;
    foreach (lines[addr]) begin
      if (lines[addr].holder >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit quiet();
    if (!sent_all() || wb_partial) begin
      return 1'b0;
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      if (awaiting[port].size() > 0 || held_list[port].size() > 0 || line_pending[port]) begin
        return 1'b0;
      end
    end
    foreach (lines[addr]) begin
      if (lines[addr].holder >= 0 || lines[addr].in_transit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every agent gives back what it holds; then every credit must be home.
  task automatic drain(int limit = 5000);
    int waited;
    workload_on = 1'b0;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      random_on[port]    = 1'b0;
      auto_release[port] = 1'b1;
      if (gnt_return_mode[port] == RETURN_WITHHELD || gnt_return_mode[port] == RETURN_SLOW) begin
        gnt_return_mode[port] = RETURN_AT_ONCE;
      end
    end
    hold_min = 0;
    hold_max = 3;
    foreach (lines[addr]) begin
      lines[addr].hold_cycles = 0;
    end
    if (wb_mode == READY_LOW || wb_mode == READY_FIRST_BEAT) begin
      wb_mode = READY_ALWAYS;
    end
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("traffic did not drain within %0d cycles: %0d lines held, %0d %0d %0d %0d answers awaited",
                     limit, lines_held(), awaiting[0].size(), awaiting[1].size(), awaiting[2].size(),
                     awaiting[3].size()));
      return;
    end
    wait_cycles(40);
    for (int port = 0; port < NUM_AGENTS; port++) begin
      if (hdr_credits[port] != INGRESS_DEPTH || data_credits[port] != INGRESS_DEPTH) begin
        fail($sformatf("agent %0d holds %0d header and %0d data credits at rest, expected %0d each", port,
                       hdr_credits[port], data_credits[port], INGRESS_DEPTH));
      end
      if (gnt_hdr_room[port] != GNT_HDR_DEPTH || gnt_data_room[port] != GNT_DATA_DEPTH) begin
        fail($sformatf("agent %0d: block holds %0d header and %0d data grant credits at rest", port,
                       gnt_hdr_room[port], gnt_data_room[port]));
      end
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      auto_release[port] = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------

  task automatic axi_write(input logic [AXI_ADDR_W-1:0] addr, input logic [AXI_DATA_W-1:0] data,
                           input logic [AXI_DATA_W/8-1:0] strb, input int order, input int gap,
                           input int bdelay);
    int waited;
    axw_addr    = addr;
    axw_data    = data;
    axw_strb    = strb;
    axw_order   = order;
    axw_gap     = gap;
    axw_bdelay  = bdelay;
    axw_aborted = 1'b0;
    axw_done    = 1'b0;
    axw_go      = 1'b1;
    waited      = 0;
    while (!axw_done && waited < AXI_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    axw_go = 1'b0;
    if (!axw_done) begin
      fail($sformatf("AXI write to %h not answered within %0d cycles", addr, AXI_TIMEOUT));
    end
  endtask

  task automatic axi_read(input logic [AXI_ADDR_W-1:0] addr, input int rdelay);
    int waited;
    axr_addr    = addr;
    axr_rdelay  = rdelay;
    axr_aborted = 1'b0;
    axr_done    = 1'b0;
    axr_go      = 1'b1;
    waited      = 0;
    while (!axr_done && waited < AXI_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    axr_go = 1'b0;
    if (!axr_done) begin
      fail($sformatf("AXI read of %h not answered within %0d cycles", addr, AXI_TIMEOUT));
    end
  endtask

  task automatic write_register(input logic [AXI_ADDR_W-1:0] addr, input logic [AXI_DATA_W-1:0] data,
                                input logic [1:0] resp = RESP_OKAY);
    axi_write(addr, data, 4'hF, AXI_TOGETHER, 0, 0);
    if (axw_aborted || axw_resp !== resp) begin
      fail($sformatf("AXI write to %h answered %0d, expected %0d", addr, axw_resp, resp));
    end
  endtask

  task automatic check_register(input logic [AXI_ADDR_W-1:0] addr, input logic [AXI_DATA_W-1:0] data,
                                input logic [1:0] resp = RESP_OKAY);
    axi_read(addr, 0);
    if (axr_aborted || axr_resp !== resp || axr_data !== data) begin
      fail($sformatf("AXI read of %h gave %h with response %0d, expected %h with %0d", addr, axr_data, axr_resp,
                     data, resp));
    end
  endtask

  task automatic read_register(input logic [AXI_ADDR_W-1:0] addr, output logic [AXI_DATA_W-1:0] data);
    axi_read(addr, 0);
    if (axr_aborted || axr_resp !== RESP_OKAY) begin
      fail($sformatf("AXI read of %h answered %0d", addr, axr_resp));
    end
    data = axr_data;
  endtask

  // Requests decided by the four banks between two CTRL writes of equal latency.
  task automatic measure(input int window_cycles, output longint requests_decided, output longint cycles,
                         output logic [AXI_DATA_W-1:0] conflicts);
    longint                start_edge;
    logic [AXI_DATA_W-1:0] value;
    write_register(REG_CTRL, CTRL_CLEAR);
    write_register(REG_CTRL, CTRL_ENABLE);
    start_edge = axw_edge;
    wait_cycles(window_cycles);
    write_register(REG_CTRL, '0);
    cycles           = axw_edge - start_edge;
    requests_decided = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_register(REG_BANK + AXI_ADDR_W'(16 * bank), value);
      requests_decided = requests_decided + value;
    end
    read_register(REG_CONFLICTS, conflicts);
    $display("FIGURE window_start_ns %0.3f", real'(start_edge) * core_period_ns);
    $display("FIGURE window_end_ns %0.3f", real'(axw_edge) * core_period_ns);
    $display("measured %0d requests in %0d cycles, %0d conflict cycles", requests_decided, cycles, conflicts);
  endtask

  function automatic void check_latency(string name, longint from_cycle, longint to_cycle, int expected);
    if (to_cycle - from_cycle != expected) begin
      fail($sformatf("%s took %0d cycles through an idle block, expected %0d", name, to_cycle - from_cycle,
                     expected));
    end
  endfunction

  // passed with no failure since its start
  function automatic void case_end(string name, int failures_at_start);
    if (failures == failures_at_start) begin
      $display("CASE %s pass", name);
    end
  endfunction

  function automatic void zero_bench_counts();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bench_requests[bank]   = 0;
      bench_grants[bank]     = 0;
      bench_nacks[bank]      = 0;
      bench_writebacks[bank] = 0;
    end
  endfunction

  function automatic void start_random(int rate, int max_locks, int low, int high);
    random_rate      = rate;
    random_max_locks = max_locks;
    hold_min         = low;
    hold_max         = high;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      random_on[port]    = 1'b1;
      auto_release[port] = 1'b1;
    end
  endfunction

  function automatic void stop_random();
    for (int port = 0; port < NUM_AGENTS; port++) begin
      random_on[port] = 1'b0;
    end
  endfunction

  // Ten lines a bank: six in one set, so that locks meet a full set, and four spread out.
  function automatic void fill_random_pool();
    random_pool.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < 6; index++) begin
        random_pool.push_back(make_addr(bank, 10 + bank, 100 + 10 * bank + index));
      end
      for (int index = 0; index < 4; index++) begin
        random_pool.push_back(make_addr(bank, 70 + 3 * bank + index, 200 + 10 * bank + index));
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Test: sustained workload
  // ----------------------------------------------------------------------------

  task automatic test_workload();
    longint                total;
    longint                cycles;
    logic [AXI_DATA_W-1:0] conflicts;
    real                   figure;
    int                    waited;
    watchdog_limit = 9000;
    pt_mode        = PT_RANDOM;
    for (int line = 0; line < WORKLOAD_LINES; line++) begin
      workload_line[line] = make_addr(line % NUM_BANKS, (37 * line + 5) % SETS, line);
    end

    // warm-up: each agent takes the lines it releases in the first windows
    for (int port = 0; port < NUM_AGENTS; port++) begin
      for (int window = 0; window < WORKLOAD_LAG; window++) begin
        void'(lock(port, workload_line[modulo(window - WORKLOAD_LAG * port, WORKLOAD_LINES)]));
      end
    end
    waited = 0;
    while (lines_held() < WORKLOAD_LINES && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (lines_held() < WORKLOAD_LINES) begin
      fail("workload: warm-up locks were not all granted");
      return;
    end

    // rotation
    workload_base = -1;
    workload_stop = 1 << 30;
    workload_on   = 1'b1;
    while (workload_window < WORKLOAD_RAMP) begin
      @(posedge core_clk);
    end
    measure(WORKLOAD_STEADY, total, cycles, conflicts);
    workload_stop = int'(workload_window) + 2;
    figure        = real'(total) / (real'(cycles) * core_period_ns);
    $display("FIGURE greq_per_s %0.4f", figure);
    if (conflicts != 0) begin
      fail($sformatf("workload: %0d arbitration conflict cycles in the steady window", conflicts));
    end
    while (workload_on) begin
      @(posedge core_clk);
    end
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // Test: random traffic
  // ----------------------------------------------------------------------------

  task automatic test_random();
    longint                total;
    longint                cycles;
    logic [AXI_DATA_W-1:0] conflicts;
    watchdog_limit = 9000;
    pt_mode        = PT_RANDOM;
    junk_fields    = 1'b1;
    wb_mode        = READY_RANDOM;
    gnt_return_mode[1] = RETURN_RANDOM;
    gnt_return_mode[3] = RETURN_RANDOM;
    fill_random_pool();
    start_random(70, 6, 1, 24);
    wait_cycles(600);

    // saturating traffic to random banks, lines mostly handed on
    stop_random();
    wb_mode            = READY_ALWAYS;
    gnt_return_mode[1] = RETURN_AT_ONCE;
    gnt_return_mode[3] = RETURN_AT_ONCE;
    random_pool.delete();
    for (int index = 0; index < RANDOM_LINES; index++) begin
      random_pool.push_back(make_addr(index % NUM_BANKS, (index / NUM_BANKS) * 5 % SETS, 3000 + index));
    end
    start_random(100, RANDOM_LOCKS, 0, 2);
    wait_cycles(100);
    measure(1000, total, cycles, conflicts);
    $display("FIGURE greq_random_per_s %0.4f", real'(total) / (real'(cycles) * core_period_ns));
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // Waiter array churn
  // ----------------------------------------------------------------------------

  addr_t waiter_line  [NUM_BANKS][WAITER_LINES];
  int    waiter_count [NUM_BANKS][WAITER_LINES];

  function automatic int entries_used(int bank);
    int used;
    used = 0;
    for (int index = 0; index < WAITER_LINES; index++) begin
      if (waiter_count[bank][index] > 0) begin
        used = used + waiter_count[bank][index] + 1;
      end
    end
    return used;
  endfunction

  // A line of the bank that already has waiters, or -1.
  function automatic int chained_line(int bank);
    int start;
    int index;
    start = random_below(WAITER_LINES);
    for (int step = 0; step < WAITER_LINES; step++) begin
      index = (start + step) % WAITER_LINES;
      if (waiter_count[bank][index] > 0) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A lock of the line from any agent but its holder.
  function automatic int lock_waiter(int bank, int index);
    int port;
    port = random_below(NUM_AGENTS - 1);
    if (port >= holder_of(waiter_line[bank][index])) begin
      port++;
    end
    return lock(port, waiter_line[bank][index]);
  endfunction

  // Locks of the first line_count lines that take exactly the free entries of the bank.
  task automatic fill_waiters(int bank, int line_count, ref int ids[$]);
    int index;
    int used;
    used = entries_used(bank);
    while (used < WAITERS) begin
      index = random_below(line_count);
      if (waiter_count[bank][index] == 0 && used == WAITERS - 1) begin
        index = chained_line(bank);
      end
      used = used + ((waiter_count[bank][index] == 0) ? 2 : 1);
      waiter_count[bank][index]++;
      ids.push_back(lock_waiter(bank, index));
    end
  endtask

  // Each round fills the waiter array of every bank with chains of random length, then frees
  // entries at scattered places by handing a few chosen lines on, takes them again with first
  // waiters and appends, and at last walks every chain to its end.
  task automatic waiter_churn();
    int     ids      [$];
    int     punched  [$];
    int     refused  [NUM_BANKS];
    int     chained;
    int     holes;
    int     waited;
    bit     moving;
    for (int round = 0; round < WAITER_ROUNDS; round++) begin

      // holders
      ids.delete();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int line = 0; line < WAITER_LINES; line++) begin
          waiter_line[bank][line]  = make_addr(bank, 100 + line / 4, 3000 + 1000 * round + 100 * bank + line);
          waiter_count[bank][line] = 0;
          ids.push_back(lock((line + bank + round) % NUM_AGENTS, waiter_line[bank][line]));
        end
      end
      wait_answers(ids);

      // a full waiter array, with a few lines left without waiters
      ids.delete();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        fill_waiters(bank, WAITER_LINES - WAITER_IDLE, ids);
      end
      wait_sent();
      wait_cycles(30);
      foreach (ids[index]) begin
        expect_waiting(ids[index]);
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        refused[bank] = lock_waiter(bank, chained_line(bank));
      end
      foreach (refused[bank]) begin
        wait_answer(refused[bank]);
        expect_nack(refused[bank], ST_NO_WAITER);
      end

      for (int punch = 0; punch < WAITER_PUNCHES; punch++) begin

        // chosen lines handed on to their head waiters
        punched.delete();
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          holes = 1 + random_below(WAITER_HOLES);
          for (int hole = 0; hole < holes; hole++) begin
            chained = chained_line(bank);
            if (chained >= 0 && lines[waiter_line[bank][chained]].releasing < 0) begin
              void'(release_line(holder_of(waiter_line[bank][chained]), waiter_line[bank][chained]));
              waiter_count[bank][chained]--;
              punched.push_back(bank * WAITER_LINES + chained);
            end
          end
        end
        waited = 0;
        moving = 1'b1;
        while (moving && waited < 500) begin
          @(posedge core_clk);
          waited++;
          moving = !sent_all();
          foreach (punched[hole]) begin
            if (holder_of(waiter_line[punched[hole] / WAITER_LINES][punched[hole] % WAITER_LINES]) < 0) begin
              moving = 1'b1;
            end
          end
        end
        if (moving) begin
          fail("contention: lines handed on did not reach their head waiters");
          return;
        end
        wait_cycles(10);

        // the free entries taken again, first waiters on idle lines among them
        ids.delete();
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          fill_waiters(bank, WAITER_LINES, ids);
        end
        wait_sent();
        wait_cycles(30);
        foreach (ids[index]) begin
          expect_waiting(ids[index]);
        end
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          refused[bank] = lock_waiter(bank, random_below(WAITER_LINES));
        end
        foreach (refused[bank]) begin
          wait_answer(refused[bank]);
          expect_nack(refused[bank], ST_NO_WAITER);
        end
      end

      // every chain walked
      drain(8000);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Test: contention on one line and one set
  // ----------------------------------------------------------------------------

  task automatic test_contention();
    addr_t  line;
    addr_t  other;
    addr_t  set_line [5];
    int     ids      [NUM_AGENTS];
    int     id;
    int     second;
    int     third;
    int     fourth;
    int     grants;
    int     mark;
    longint first_answer;
    longint start;
    watchdog_limit = 24000;

    // requests that meet nothing
    line = make_addr(0, 2, 0);
    id   = lock(0, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    if (requests[id].answer_cycle - requests[id].sent_cycle > LATENCY_LIMIT) begin
      fail($sformatf("contention: uncontended lock took %0d cycles port to port",
                     requests[id].answer_cycle - requests[id].sent_cycle));
    end
    check_latency("GRANT", requests[id].sent_cycle, requests[id].answer_cycle, ANSWER_LATENCY);
    id = send_opcode(1, 4'h6, make_addr(1, 2, 1));
    wait_answer(id);
    expect_nack(id, ST_BAD_OPCODE);
    check_latency("NACK BAD_OPCODE", requests[id].sent_cycle, requests[id].answer_cycle, ANSWER_LATENCY);
    id = release_any(2, make_addr(2, 2, 2));
    wait_answer(id);
    expect_nack(id, ST_NOT_HOLDER);
    check_latency("NACK NOT_HOLDER", requests[id].flit1_cycle, requests[id].answer_cycle, ANSWER_LATENCY);
    second = lock(1, line);
    wait_cycles(20);
    third = release_line(0, line);
    wait_answer(second);
    expect_grant(second, 1'b1);
    check_latency("GRANT_DATA", requests[third].flit1_cycle, requests[second].answer_cycle, FORWARD_LATENCY);
    wb_mode = READY_LOW;
    third   = release_line(1, line);
    wait_cycles(30);
    fourth = lock(3, line);
    wait_cycles(30);
    wb_mode = READY_ALWAYS;
    wait_answer(fourth);
    expect_grant(fourth, 1'b0);
    check_latency("GRANT after a write-back", wb_last_cycle, requests[fourth].answer_cycle, WB_GRANT_LATENCY);
    third = release_line(3, line);
    wait_home(line);
    check_latency("write-back", requests[third].flit1_cycle, wb_first_cycle, WRITEBACK_LATENCY);

    // four agents lock one line in the same cycle and hand it on
    line     = make_addr(1, 5, 1);
    hold_min = 3;
    hold_max = 3;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      auto_release[port] = 1'b1;
      ids[port]          = lock(port, line);
    end
    foreach (ids[port]) begin
      wait_answer(ids[port]);
    end
    wait_home(line);
    grants       = 0;
    first_answer = requests[ids[0]].answer_cycle;
    foreach (ids[port]) begin
      if (requests[ids[port]].answer_opcode == OP_GRANT) begin
        grants++;
      end
      if (requests[ids[port]].answer_cycle < first_answer) begin
        first_answer = requests[ids[port]].answer_cycle;
      end
    end
    foreach (ids[port]) begin
      expect_grant(ids[port], requests[ids[port]].answer_cycle != first_answer);
    end
    if (grants != 1) begin
      fail($sformatf("contention: %0d of four simultaneous locks granted without data", grants));
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      auto_release[port] = 1'b0;
    end

    // back-to-back locks of four lines of one set from one agent, then a fifth line
    for (int index = 0; index < 5; index++) begin
      set_line[index] = make_addr(2, 9, 10 + index);
    end
    for (int index = 0; index < 4; index++) begin
      ids[index] = lock(0, set_line[index]);
    end
    foreach (ids[index]) begin
      wait_answer(ids[index]);
      expect_grant(ids[index], 1'b0);
    end
    id = lock(1, set_line[4]);
    wait_answer(id);
    expect_nack(id, ST_NO_WAY);

    // two back-to-back locks of one held line from one agent and one from another
    second = lock(2, set_line[0]);
    third  = lock(2, set_line[0]);
    fourth = lock(3, set_line[0]);
    wait_cycles(30);
    expect_waiting(second);
    expect_waiting(third);
    expect_waiting(fourth);
    hold_min        = 2;
    hold_max        = 2;
    auto_release[2] = 1'b1;
    auto_release[3] = 1'b1;
    for (int index = 0; index < 4; index++) begin
      void'(release_line(0, set_line[index]));
    end
    wait_answer(second);
    wait_answer(third);
    wait_answer(fourth);
    expect_grant(second, 1'b1);
    expect_grant(third, 1'b1);
    expect_grant(fourth, 1'b1);
    drain();

    // four agents lock four lines of one set in one cycle, then release and relock back to back
    for (int port = 0; port < NUM_AGENTS; port++) begin
      ids[port] = lock(port, set_line[port]);
    end
    foreach (ids[port]) begin
      wait_answer(ids[port]);
      expect_grant(ids[port], 1'b0);
    end
    id = lock(0, set_line[4]);
    wait_answer(id);
    expect_nack(id, ST_NO_WAY);
    // the released way stays taken until its write-back is done
    start = cycle + 4;
    void'(release_line(1, set_line[1], 0, 0, start));
    id     = lock(2, set_line[4], start + 2);
    second = lock(3, set_line[1], start + 2);
    wait_answer(id);
    wait_answer(second);
    expect_nack(id, ST_NO_WAY);
    expect_grant(second, 1'b0);
    drain();

    // first-waiter append followed in the next cycle by the holder's release
    line = make_addr(3, 20, 30);
    id   = lock(0, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    start  = cycle + 4;
    second = lock(1, line, start);
    void'(release_line(0, line, 0, 0, start));
    wait_answer(second);
    expect_grant(second, 1'b1);

    // the same with a second waiter appended
    third = lock(2, line);
    wait_cycles(20);
    expect_waiting(third);
    start  = cycle + 4;
    fourth = lock(3, line, start);
    void'(release_line(1, line, 0, 0, start));
    wait_answer(third);
    expect_grant(third, 1'b1);
    wait_cycles(20);
    expect_waiting(fourth);
    void'(release_line(2, line));
    wait_answer(fourth);
    expect_grant(fourth, 1'b1);
    void'(release_line(3, line));
    wait_home(line);

    // two forwarding releases back to back, then a lock on the first line
    line  = make_addr(0, 40, 50);
    other = make_addr(0, 41, 51);
    id     = lock(0, line);
    second = lock(2, other);
    wait_answer(id);
    wait_answer(second);
    id     = lock(1, line);
    second = lock(3, other);
    wait_cycles(20);
    expect_waiting(id);
    expect_waiting(second);
    start = cycle + 4;
    void'(release_line(0, line, 0, 0, start));
    void'(release_line(2, other, 0, 0, start + 1));
    third = lock(3, line, start + 4);
    wait_answer(id);
    wait_answer(second);
    expect_grant(id, 1'b1);
    expect_grant(second, 1'b1);
    wait_cycles(20);
    expect_waiting(third);
    void'(release_line(1, line));
    wait_answer(third);
    expect_grant(third, 1'b1);
    drain();

    // the same from one agent, which then locks the first line again
    line  = make_addr(0, 42, 52);
    other = make_addr(0, 43, 53);
    id     = lock(0, line);
    second = lock(0, other);
    wait_answer(id);
    wait_answer(second);
    id     = lock(1, line);
    second = lock(2, other);
    wait_cycles(20);
    void'(release_line(0, line));
    void'(release_line(0, other));
    third = lock(0, line);
    wait_answer(id);
    wait_answer(second);
    expect_grant(id, 1'b1);
    expect_grant(second, 1'b1);
    wait_cycles(20);
    expect_waiting(third);
    void'(release_line(1, line));
    wait_answer(third);
    expect_grant(third, 1'b1);
    drain();

    // a chain of four waiters, the last being the holder itself
    line = make_addr(2, 77, 60);
    id   = lock(0, line);
    wait_answer(id);
    for (int port = 1; port <= NUM_AGENTS; port++) begin
      ids[port % NUM_AGENTS] = lock(port % NUM_AGENTS, line);
      wait_cycles(6);
    end
    wait_cycles(30);
    foreach (ids[port]) begin
      expect_waiting(ids[port]);
    end
    hold_min = 4;
    hold_max = 4;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      auto_release[port] = 1'b1;
    end
    void'(release_line(0, line));
    foreach (ids[port]) begin
      wait_answer(ids[port]);
      expect_grant(ids[port], 1'b1);
    end
    if (!(requests[ids[1]].answer_cycle < requests[ids[2]].answer_cycle &&
          requests[ids[2]].answer_cycle < requests[ids[3]].answer_cycle &&
          requests[ids[3]].answer_cycle < requests[ids[0]].answer_cycle)) begin
      fail("contention: waiters of one line were not granted in the order they queued");
    end
    drain();

    // waiter arrays of every bank full, freed at scattered entries and filled again
    waiter_churn();

    // Agent 0's lock reaches the bank a cycle before holder agent 1's release, which then reads
    // the new waiter entry on the edge that writes it.
    mark   = failures;
    line   = make_addr(3, 27, 2204);
    id     = lock(1, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    start  = cycle + 4;
    second = lock(0, line, start);
    third  = release_line(1, line, 0, 0, start);
    wait_answer(second);
    expect_grant(second, 1'b1);
    check_latency("GRANT_DATA to a waiter appended a cycle before", requests[third].flit1_cycle,
                  requests[second].answer_cycle, FORWARD_LATENCY);

    // the same with a second waiter appended
    third = lock(2, line);
    wait_cycles(20);
    expect_waiting(third);
    start  = cycle + 4;
    fourth = lock(3, line, start);
    void'(release_line(0, line, 0, 0, start));
    wait_answer(third);
    expect_grant(third, 1'b1);
    wait_cycles(20);
    expect_waiting(fourth);
    void'(release_line(2, line));
    wait_answer(fourth);
    expect_grant(fourth, 1'b1);
    void'(release_line(3, line));
    wait_home(line);
    case_end("append_then_release", mark);

    // two locks of one line, one and two cycles apart
    for (int gap = 1; gap <= 2; gap++) begin
      mark   = failures;
      line   = make_addr(1, 23 + gap, 2200 + gap);
      start  = cycle + 4;
      id     = lock(1, line, start);
      second = lock(0, line, start + gap);
      wait_answer(id);
      expect_grant(id, 1'b0);
      check_latency("GRANT", requests[id].sent_cycle, requests[id].answer_cycle, ANSWER_LATENCY);
      if (requests[id].sent_cycle != start || requests[second].sent_cycle != start + gap) begin
        fail("contention: the two locks did not leave in the planned cycles");
      end
      wait_cycles(20);
      expect_waiting(second);
      void'(release_line(1, line));
      wait_answer(second);
      expect_grant(second, 1'b1);
      void'(release_line(0, line));
      wait_home(line);
      case_end((gap == 1) ? "locks_adjacent" : "locks_one_apart", mark);
    end

    // holder locks its own line behind a waiter
    mark   = failures;
    line   = make_addr(2, 26, 2203);
    id     = lock(1, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    second = lock(0, line);
    wait_cycles(20);
    third  = lock(1, line);
    wait_cycles(20);
    expect_waiting(second);
    expect_waiting(third);
    void'(release_line(1, line));
    wait_answer(second);
    expect_grant(second, 1'b1);
    wait_cycles(20);
    expect_waiting(third);
    void'(release_line(0, line));
    wait_answer(third);
    expect_grant(third, 1'b1);
    void'(release_line(1, line));
    wait_home(line);
    case_end("holder_relock_order", mark);
  endtask

  // ----------------------------------------------------------------------------
  // Test: resource limits
  // ----------------------------------------------------------------------------

  // Requests of the scenario that the block holds: locks not yet answered and releases whose
  // line has not reached the home agent.
  function automatic int requests_held(int ids[$]);
    int count;
    count = 0;
    foreach (ids[index]) begin
      if (requests[ids[index]].sent_cycle < 0) begin
        continue;
      end
      if (requests[ids[index]].holder_release) begin
        if (in_transit(requests[ids[index]].addr)) begin
          count++;
        end
      end else if (!requests[ids[index]].answered) begin
        count++;
      end
    end
    return count;
  endfunction

  // A bank's handoff lines and request queue filled by releases whose lines cannot leave: either
  // the home agent holds wb_ready low, or agent 3 waits for every line and withholds its grant
  // credits. Agent 0 releases every line, and after every second line, from the shift-th on, it
  // releases the line just released once more. The nacked releases take each handoff line in
  // turn as the buffer fills, and each is dropped while lines behind it still wait.
  task automatic fill_handoff(int bank, bit forward, int shift);
    addr_t  stall_line [STALL_LINES];
    int     ids        [$];
    int     waiters    [$];
    int     refused    [$];
    int     position;
    int     bypass;
    int     id;
    longint wb_before;
    longint previous;
    bit     in_order;
    for (int index = 0; index < STALL_LINES; index++) begin
      stall_line[index] = make_addr(bank, 80 + index / 4, 700 + 100 * bank + index);
    end
    foreach (stall_line[index]) begin
      ids.push_back(lock(0, stall_line[index]));
    end
    wait_answers(ids);
    if (forward) begin
      foreach (stall_line[index]) begin
        waiters.push_back(lock(3, stall_line[index]));
      end
      wait_sent();
      wait_cycles(30);
      gnt_return_mode[3] = RETURN_WITHHELD;
    end else begin
      wb_mode = READY_LOW;
    end
    wb_before = wb_lines;
    wb_order.delete();
    bypass    = lock(2, make_addr((bank + 1) % NUM_BANKS, 95, 790 + 100 * bank));
    for (int index = 0; index < STALL_LINES; index++) begin
      void'(release_line(0, stall_line[index]));
      if (index >= shift && (index - shift) % 2 == 0) begin
        refused.push_back(release_any(0, stall_line[index]));
      end
    end
    wait_cycles(100);
    id = lock(2, make_addr(bank, 96, 791 + 100 * bank));
    wait_cycles(100);
    wait_answer(bypass, 10);
    expect_grant(bypass, 1'b0);
    expect_waiting(id);
    if (wb_lines != wb_before) begin
      fail("limits: a write-back completed while its bank was stopped");
    end

    // every line leaves with the data released, in the order of release
    wb_mode            = READY_ALWAYS;
    gnt_return_mode[3] = RETURN_AT_ONCE;
    if (forward) begin
      wait_answers(waiters);
      foreach (waiters[index]) begin
        expect_grant(waiters[index], 1'b1);
      end
    end else begin
      foreach (stall_line[index]) begin
        wait_home(stall_line[index]);
      end
    end
    wait_answer(id);
    expect_grant(id, 1'b0);
    wait_answers(refused);
    foreach (refused[index]) begin
      expect_nack(refused[index], ST_NOT_HOLDER);
    end
    in_order = 1'b1;
    if (forward) begin
      previous = -1;
      foreach (waiters[index]) begin
        if (requests[waiters[index]].answer_cycle <= previous) begin
          in_order = 1'b0;
        end
        previous = requests[waiters[index]].answer_cycle;
      end
    end else begin
      position = 0;
      foreach (wb_order[index]) begin
        if (position < STALL_LINES && wb_order[index] == stall_line[position]) begin
          position++;
        end
      end
      in_order = (position == STALL_LINES);
    end
    if (!in_order) begin
      fail("limits: lines did not leave in the order agent 0 released them");
    end
    drain();
  endtask

  // Agent 3 takes no grant of the bank, so its responses and then its request queue fill. Agents
  // 0 to 2 send locks of free lines until their ingress units are full too. The requests held are
  // then exactly the depths of the switch's response buffer, the response queue, the request
  // queue and three ingress units. Agent 0 releases a line of the bank among the locks, and
  // releases of another bank follow, so that their data flits wait behind locks of this bank.
  task automatic fill_request_queue(int bank);
    addr_t released;
    addr_t other_line [3][4];
    int    ids        [$];
    int    scenario   [$];
    int    blocked;
    int    held;
    int    expected;
    int    other;
    int    next_set;
    int    next_index;
    other = (bank + 1) % NUM_BANKS;

    // lines to release during the fill
    released = make_addr(bank, 64, 1390 + 100 * bank);
    ids.push_back(lock(0, released));
    for (int port = 0; port < 3; port++) begin
      for (int index = 0; index < 4; index++) begin
        other_line[port][index] = make_addr(other, 60 + port, 1400 + 100 * bank + 4 * port + index);
        ids.push_back(lock(port, other_line[port][index]));
      end
    end
    wait_answers(ids);

    // agent 3 spends its grant header credits, then its grant blocks the bank's responses
    ids.delete();
    gnt_return_mode[3] = RETURN_WITHHELD;
    for (int index = 0; index < GNT_HDR_DEPTH; index++) begin
      ids.push_back(lock(3, make_addr((bank + 2) % NUM_BANKS, 66 + index / 4, 1300 + 100 * bank + index)));
    end
    wait_answers(ids);
    blocked = lock(3, make_addr(bank, 68, 1380 + 100 * bank));
    scenario.push_back(blocked);
    wait_cycles(30);
    expect_waiting(blocked);

    // locks of free lines from agents 0 to 2, releases of another bank among the later ones
    next_set   = 70;
    next_index = 1500 + 100 * bank;
    for (int step = 0; step < 20; step++) begin
      for (int port = 0; port < 3; port++) begin
        if (step >= 12 && step < 16) begin
          scenario.push_back(release_line(port, other_line[port][step - 12]));
        end
        scenario.push_back(lock(port, make_addr(bank, next_set, next_index)));
        next_index++;
        if (next_index % 4 == 0) begin
          next_set++;
        end
      end
      if (step == 8) begin
        scenario.push_back(release_line(0, released));
      end
    end
    wait_cycles(250);
    held     = requests_held(scenario);
    expected = RSP_BUFFER_DEPTH + RESP_QUEUE_DEPTH + REQ_QUEUE_DEPTH + 3 * INGRESS_DEPTH;
    if (held != expected) begin
      fail($sformatf("limits: bank %0d with its responses stopped holds %0d requests, expected %0d", bank, held,
                     expected));
    end

    // the grant moves on, and every request is answered
    gnt_return_mode[3] = RETURN_AT_ONCE;
    foreach (scenario[index]) begin
      if (!requests[scenario[index]].holder_release) begin
        wait_answer(scenario[index]);
        expect_grant(scenario[index], 1'b0);
      end
    end
    wait_home(released);
    drain();
  endtask

  // A holder's release and a nacked release decided in consecutive cycles free their handoff lines
  // in the same cycle. A write-back done that reaches the bank together with the first release
  // issues ahead of it, and the second release follows two cycles behind, so the two are decided
  // back to back. The last beat of the done's line is accepted WRITEBACK_LATENCY + 1 cycles after
  // its flit 1, and the done is in I four cycles after that. Three offsets around that cycle.
  task automatic handoff_freed_together(int bank);
    addr_t  done_line;
    addr_t  released;
    addr_t  other;
    int     ids [$];
    int     refused;
    longint start;
    longint accepted;
    wb_mode = READY_ALWAYS;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      gnt_return_mode[port] = RETURN_AT_ONCE;
    end
    for (int shift = -1; shift <= 1; shift++) begin
      done_line = make_addr(bank, 112, 2400 + 4 * shift);
      released  = make_addr(bank, 113, 2401 + 4 * shift);
      other     = make_addr(bank, 114, 2402 + 4 * shift);
      ids.delete();
      ids.push_back(lock(1, done_line));
      ids.push_back(lock(0, released));
      ids.push_back(lock(2, other));
      wait_answers(ids);
      wait_cycles(10);
      start    = cycle + 4;
      accepted = start + 1 + WRITEBACK_LATENCY + 1;
      void'(release_line(1, done_line, 0, 0, start));
      void'(release_line(0, released, 0, 0, accepted + 1 + shift));
      refused = release_any(0, other, 0, 0, accepted + 3 + shift);
      wait_home(done_line);
      if (wb_last_cycle != accepted) begin
        fail($sformatf("limits: last beat of line %h accepted in cycle %0d, expected %0d", done_line, wb_last_cycle,
                       accepted));
      end
      wait_answer(refused);
      expect_nack(refused, ST_NOT_HOLDER);
      wait_home(released);
      void'(release_line(2, other));
      wait_home(other);
    end
  endtask

  // With the home agent stopped, DONE_QUEUE_DEPTH lines leave the bank, the request queue and the
  // response queue fill with releases that hold every handoff line, and the ingress fills.
  task automatic handoff_all_in_use(int bank);
    addr_t line [$];
    int    ids  [$];
    int    from;
    int    sent;
    int    expected;
    for (int index = 0; index < STALL_LINES; index++) begin
      line.push_back(make_addr(bank, 116 + index / 4, 2500 + index));
      ids.push_back(lock(0, line[index]));
    end
    wait_answers(ids);
    wb_mode = READY_LOW;
    from    = wb_order.size();
    ids.delete();
    foreach (line[index]) begin
      ids.push_back(release_line(0, line[index]));
    end
    wait_cycles(150);
    sent = 0;
    foreach (ids[index]) begin
      if (requests[ids[index]].sent_cycle >= 0) begin
        sent++;
      end
    end
    expected = (REQ_QUEUE_DEPTH + RESP_QUEUE_DEPTH < HANDOFF_LINES) ? REQ_QUEUE_DEPTH + RESP_QUEUE_DEPTH :
                                                                       HANDOFF_LINES;
    expected = expected + DONE_QUEUE_DEPTH + INGRESS_DEPTH;
    if (sent != expected) begin
      fail($sformatf("limits: bank %0d took %0d releases with the home agent stopped, expected %0d", bank, sent,
                     expected));
    end
    wb_mode = READY_ALWAYS;
    foreach (line[index]) begin
      wait_home(line[index]);
    end
    if (!written_in_order(from, line)) begin
      fail("limits: lines were not written back in the order of their releases");
    end
    drain();
  endtask

  // Every agent waits as head of twelve chains and returns a data credit only every
  // SLOW_CREDIT_GAP cycles, so lines wait while one data credit is in hand.
  task automatic slow_data_credits();
    addr_t line    [NUM_AGENTS][12];
    int    ids     [$];
    int    waiting [$];
    for (int port = 0; port < NUM_AGENTS; port++) begin
      for (int index = 0; index < 12; index++) begin
        line[port][index] = make_addr(index % NUM_BANKS, 30 + 3 * port + index / 4, 1900 + 12 * port + index);
        ids.push_back(lock((port + 1) % NUM_AGENTS, line[port][index]));
      end
    end
    wait_answers(ids);
    for (int port = 0; port < NUM_AGENTS; port++) begin
      for (int index = 0; index < 12; index++) begin
        waiting.push_back(lock(port, line[port][index]));
      end
    end
    wait_sent();
    wait_cycles(30);
    foreach (waiting[index]) begin
      expect_waiting(waiting[index]);
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      gnt_return_mode[port] = RETURN_SLOW;
      for (int index = 0; index < 12; index++) begin
        void'(release_line((port + 1) % NUM_AGENTS, line[port][index]));
      end
    end
    wait_answers(waiting);
    foreach (waiting[index]) begin
      expect_grant(waiting[index], 1'b1);
    end
    drain();
  endtask

  task automatic test_limits();
    addr_t set_line   [5];
    addr_t chain_line [32];
    addr_t fill_line  [65];
    int    ids        [$];
    int    first      [63];
    int    id;
    int    append_a;
    int    append_b;
    int    append_c;
    int    refused_a;
    int    refused_b;
    int    refused_c;
    int    refused_d;
    int    refused_e;
    int    bypass;
    longint start;
    int    answered;
    int    mark;
    watchdog_limit = 40000;

    // set full: four ways, one of them waiting for its write-back
    for (int index = 0; index < 5; index++) begin
      set_line[index] = make_addr(0, 3, 400 + index);
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      ids.push_back(lock(port, set_line[port]));
    end
    wait_answers(ids);
    foreach (ids[index]) begin
      expect_grant(ids[index], 1'b0);
    end
    id = lock(0, set_line[4]);
    wait_answer(id);
    expect_nack(id, ST_NO_WAY);
    wb_mode = READY_LOW;
    void'(release_line(0, set_line[0]));
    wait_cycles(30);
    id = lock(1, set_line[4]);
    wait_answer(id);
    expect_nack(id, ST_NO_WAY);
    wb_mode = READY_ALWAYS;
    wait_home(set_line[0]);
    wait_cycles(20);
    id = lock(1, set_line[4]);
    wait_answer(id);
    expect_grant(id, 1'b0);
    drain();

    // 128 chains, each emptied once; every waiter entry must come back
    for (int index = 0; index < 32; index++) begin
      chain_line[index] = make_addr(1, 20 + index % 8, 500 + index);
    end
    hold_min = 1;
    hold_max = 3;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      foreach (chain_line[index]) begin
        ids.push_back(lock(round, chain_line[index]));
      end
      wait_answers(ids);
      ids.delete();
      foreach (chain_line[index]) begin
        ids.push_back(lock((round + 1) % NUM_AGENTS, chain_line[index]));
      end
      wait_sent();
      wait_cycles(30);
      foreach (ids[index]) begin
        expect_waiting(ids[index]);
      end
      auto_release[(round + 1) % NUM_AGENTS] = 1'b1;
      foreach (chain_line[index]) begin
        void'(release_line(round, chain_line[index]));
      end
      wait_answers(ids);
      foreach (ids[index]) begin
        expect_grant(ids[index], 1'b1);
      end
      foreach (chain_line[index]) begin
        wait_home(chain_line[index]);
      end
      auto_release[(round + 1) % NUM_AGENTS] = 1'b0;
    end

    // waiter array full: 63 first waiters take 126 entries, a 64th the last two
    for (int index = 0; index < 65; index++) begin
      fill_line[index] = make_addr(1, 40 + index / 4, 600 + index);
    end
    ids.delete();
    foreach (fill_line[index]) begin
      ids.push_back(lock(0, fill_line[index]));
    end
    wait_answers(ids);
    foreach (ids[index]) begin
      expect_grant(ids[index], 1'b0);
    end
    for (int index = 0; index < 63; index++) begin
      first[index] = lock(1, fill_line[index]);
    end
    wait_sent();
    wait_cycles(30);
    append_a = lock(2, fill_line[63]);
    wait_sent();
    wait_cycles(30);
    refused_a = lock(3, fill_line[1]);
    refused_b = lock(3, fill_line[64]);
    wait_answer(refused_a);
    wait_answer(refused_b);
    expect_nack(refused_a, ST_NO_WAITER);
    expect_nack(refused_b, ST_NO_WAITER);
    foreach (first[index]) begin
      expect_waiting(first[index]);
    end
    expect_waiting(append_a);

    // an emptied chain gives back two entries, seen two decisions later
    start = cycle + 4;
    void'(release_line(0, fill_line[0], 0, 0, start));
    refused_c = lock(3, fill_line[2], start + 2);
    append_b  = lock(2, fill_line[3], start + 3);
    wait_answer(first[0]);
    expect_grant(first[0], 1'b1);
    wait_answer(refused_c);
    expect_nack(refused_c, ST_NO_WAITER);
    wait_cycles(20);
    expect_waiting(append_b);

    // one entry left: a first waiter does not fit, an append does
    refused_d = lock(2, fill_line[64]);
    wait_answer(refused_d);
    expect_nack(refused_d, ST_NO_WAITER);
    append_c = lock(3, fill_line[4]);
    wait_sent();
    wait_cycles(20);
    refused_e = lock(2, fill_line[5]);
    wait_answer(refused_e);
    expect_nack(refused_e, ST_NO_WAITER);
    expect_waiting(append_b);
    expect_waiting(append_c);
    drain(8000);

    // handoff lines of every bank, stopped in turn by grant credits and by the write-back channel.
    // The nacked releases start early in two passes and late in two, so that each handoff line is
    // dropped once; the last pass has none and needs every handoff line.
    for (int pass = 0; pass < 5; pass++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        fill_handoff(bank, pass % 2 == 0, (pass < 4) ? pass % 2 + 24 * (pass / 2) : STALL_LINES);
      end
    end

    // grant credits withheld while a bank grants the agent twelve free lines
    ids.delete();
    gnt_return_mode[2] = RETURN_WITHHELD;
    for (int index = 0; index < 12; index++) begin
      ids.push_back(lock(2, make_addr(3, 100 + index / 4, 800 + index)));
    end
    bypass = lock(1, make_addr(0, 110, 890));
    for (int port = 0; port < NUM_AGENTS; port++) begin
      if (port != 2) begin
        for (int index = 0; index < 10; index++) begin
          ids.push_back(lock(port, make_addr(3, 104 + index / 4 + 3 * port, 900 + 10 * port + index)));
        end
      end
    end
    wait_cycles(150);
    answered = 0;
    for (int index = 0; index < 12; index++) begin
      if (requests[ids[index]].answered) begin
        answered++;
      end
    end
    if (answered != GNT_HDR_DEPTH) begin
      fail($sformatf("limits: agent 2 with %0d grant credits received %0d grants", GNT_HDR_DEPTH, answered));
    end
    wait_answer(bypass, 10);
    expect_grant(bypass, 1'b0);
    gnt_return_mode[2] = RETURN_AT_ONCE;
    wait_answers(ids);
    foreach (ids[index]) begin
      expect_grant(ids[index], 1'b0);
    end
    drain();

    // request queue of every bank filled behind a grant that its agent cannot take
    mark = failures;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_request_queue(bank);
    end
    case_end("response_queue_full", mark);


    // lines queued for agents that return their data credits one at a time
    slow_data_credits();

    // every limit at once
    fill_random_pool();
    wb_mode            = READY_LOW;
    gnt_return_mode[0] = RETURN_WITHHELD;
    gnt_return_mode[1] = RETURN_RANDOM;
    start_random(90, 12, 1, 6);
    wait_cycles(300);
    stop_random();
    wb_mode            = READY_RANDOM;
    gnt_return_mode[0] = RETURN_AT_ONCE;
    drain();

    // handoff lines freed together, then all in use
    mark = failures;
    handoff_freed_together(0);
    handoff_all_in_use(0);
    case_end("handoff_all_in_use", mark);
  endtask

  // ----------------------------------------------------------------------------
  // Test: errors
  // ----------------------------------------------------------------------------

  task automatic test_errors();
    addr_t                line;
    addr_t                other;
    logic [OPCODE_W-1:0]  opcodes [$];
    int                   ids     [$];
    int                   id;
    int                   waiter;
    int                   refused;
    int                   release_id;
    int                   mark;
    longint               start;
    watchdog_limit = 6000;

    // releases by non-holders
    mark = failures;
    line = make_addr(1, 12, 70);
    id   = lock(1, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    refused = release_any(0, line);
    wait_answer(refused);
    expect_nack(refused, ST_NOT_HOLDER);
    waiter = lock(2, line);
    wait_cycles(20);
    expect_waiting(waiter);
    refused = release_any(3, line);
    wait_answer(refused);
    expect_nack(refused, ST_NOT_HOLDER);
    refused = release_any(2, line);
    wait_answer(refused);
    expect_nack(refused, ST_NOT_HOLDER);
    void'(release_line(1, line));
    wait_answer(waiter);
    expect_grant(waiter, 1'b1);
    refused = release_any(3, make_addr(2, 13, 71));
    wait_answer(refused);
    expect_nack(refused, ST_NOT_HOLDER);
    void'(release_line(2, line));
    wait_home(line);
    case_end("release_not_holder", mark);

    // opcodes other than LOCK and RELEASE
    opcodes = '{4'h0, 4'h3, 4'h7, OP_GRANT, OP_GRANT_DATA, OP_NACK, 4'hF};
    foreach (opcodes[index]) begin
      line = make_addr(index % NUM_BANKS, 14 + index, 80 + index);
      ids.push_back(send_opcode(index % NUM_AGENTS, opcodes[index], line));
    end
    wait_answers(ids);
    foreach (ids[index]) begin
      expect_nack(ids[index], ST_BAD_OPCODE);
    end

    // second data flit twenty cycles late; the line must wait for it
    line  = make_addr(3, 15, 90);
    other = make_addr(3, 16, 91);
    id    = lock(2, line);
    wait_answer(id);
    waiter = lock(3, line);
    wait_cycles(20);
    release_id = release_line(2, line, 0, 20);
    id         = lock(0, other);
    wait_answer(id);
    expect_grant(id, 1'b0);
    if (requests[release_id].flit1_cycle >= 0) begin
      fail("errors: a lock to the same bank waited for another port's late data flit");
    end
    wait_answer(waiter);
    expect_grant(waiter, 1'b1);
    if (requests[waiter].answer_cycle <= requests[release_id].flit1_cycle + 3) begin
      fail("errors: line forwarded before its second data flit had arrived");
    end

    // header alone, flit 0 five cycles later and flit 1 twenty after that
    id = lock(0, line);
    wait_cycles(20);
    release_id = release_line(3, line, 5, 20);
    wait_answer(id);
    expect_grant(id, 1'b1);
    if (requests[id].answer_cycle <= requests[release_id].flit1_cycle + 3) begin
      fail("errors: line forwarded before its second data flit had arrived");
    end
    void'(release_line(0, line));
    void'(release_line(0, other));

    // release of a line in write-back by its former holder
    wb_mode = READY_LOW;
    line    = make_addr(0, 17, 95);
    id      = lock(1, line);
    wait_answer(id);
    void'(release_line(1, line));
    wait_cycles(20);
    refused = release_any(1, line);
    wait_cycles(30);
    wb_mode = READY_ALWAYS;
    wait_answer(refused);
    expect_nack(refused, ST_NOT_HOLDER);
    drain();

    // write-back of a release with a late flit 1
    mark       = failures;
    line       = make_addr(2, 19, 96);
    id         = lock(1, line);
    wait_answer(id);
    release_id = release_line(1, line, 0, 20);
    wait_home(line);
    if (requests[release_id].flit1_cycle < requests[release_id].sent_cycle + 21) begin
      fail("errors: the second data flit was not twenty cycles late");
    end
    check_latency("write-back after a late flit 1", requests[release_id].flit1_cycle, wb_first_cycle,
                  WRITEBACK_LATENCY);
    case_end("late_flit_writeback", mark);

    // Agent 1 releases a free line before the grant of its lock arrives. The lock is decided
    // first, so the release is the holder's.
    mark       = failures;
    line       = make_addr(3, 21, 97);
    start      = cycle + 4;
    id         = lock(1, line, start);
    release_id = release_early(1, line, start + 1);
    wait_answer(id);
    expect_grant(id, 1'b0);
    if (requests[release_id].sent_cycle < 0 || requests[release_id].sent_cycle >= requests[id].answer_cycle) begin
      fail("errors: the early release did not leave before its lock was answered");
    end
    wait_home(line);
    id = lock(2, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    void'(release_line(2, line));
    wait_home(line);

    // the same behind holder agent 0
    other  = make_addr(0, 22, 98);
    id     = lock(0, other);
    wait_answer(id);
    waiter = lock(1, other);
    wait_cycles(20);
    expect_waiting(waiter);
    start      = cycle + 4;
    void'(release_line(0, other, 0, 0, start));
    release_id = release_early(1, other, start + 2);
    wait_answer(waiter);
    expect_grant(waiter, 1'b1);
    if (requests[release_id].sent_cycle < 0 || requests[release_id].sent_cycle >= requests[waiter].answer_cycle) begin
      fail("errors: the early release did not leave before the line was handed on");
    end
    wait_home(other);
    case_end("early_release", mark);
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // Test: write-back
  // ----------------------------------------------------------------------------

  // written back in this order since wb_order[from]
  function automatic bit written_in_order(int from, addr_t expected[$]);
    int position;
    position = 0;
    for (int index = from; index < wb_order.size(); index++) begin
      if (position < expected.size() && wb_order[index] == expected[position]) begin
        position++;
      end
    end
    return position == expected.size();
  endfunction

  // former holder's release while its write-back waits in the response queue
  task automatic release_again_in_writeback();
    addr_t  queued [$];
    addr_t  line;
    int     ids    [$];
    int     refused;
    int     from;
    int     mark;
    longint wb_before;
    mark = failures;
    for (int index = 0; index <= DONE_QUEUE_DEPTH; index++) begin
      queued.push_back(make_addr(1, 72 + index, 140 + index));
      ids.push_back(lock(1, queued[index]));
    end
    line = queued[DONE_QUEUE_DEPTH];
    wait_answers(ids);
    wb_mode   = READY_LOW;
    wb_before = wb_lines;
    from      = wb_order.size();
    foreach (queued[index]) begin
      void'(release_line(1, queued[index]));
    end
    wait_sent();
    wait_cycles(30);
    refused = release_any(1, line);
    wait_cycles(30);
    expect_waiting(refused);
    if (wb_lines != wb_before || !in_transit(line)) begin
      fail("writeback: a line left while wb_ready was low");
    end
    wb_mode = READY_ALWAYS;
    wait_answer(refused);
    expect_nack(refused, ST_NOT_HOLDER);
    wait_home(line);
    if (!written_in_order(from, queued)) begin
      fail("writeback: lines were not written back in the order of their releases");
    end
    case_end("release_again_in_writeback", mark);
  endtask

  // The write-back at the head of a full response queue waits for the count of lines awaiting
  // their done. The dones must lower it as they arrive, because Q issues nothing meanwhile.
  // Each agent releases twelve lines of its own bank, one every two cycles, so that the four
  // banks' lines queue for the write-back output. With wb_ready high the channel carries one
  // beat in every cycle until the last line has left (specification, section 7.2).
  task automatic writeback_rate();
    localparam int LINES_EACH = 12;
    localparam int BEATS      = 2 * NUM_AGENTS * LINES_EACH;
    addr_t  held [NUM_AGENTS][$];
    int     ids  [$];
    int     from;
    int     mark;
    longint start;
    longint span;
    mark = failures;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      for (int index = 0; index < LINES_EACH; index++) begin
        held[port].push_back(make_addr(port, 20 + index, 300 + 16 * port + index));
        ids.push_back(lock(port, held[port][index]));
      end
    end
    wait_answers(ids);
    foreach (ids[index]) begin
      expect_grant(ids[index], 1'b0);
    end
    wb_mode = READY_ALWAYS;
    wait_cycles(10);
    from  = wb_beat_cycles.size();
    start = cycle + 4;
    for (int index = 0; index < LINES_EACH; index++) begin
      for (int port = 0; port < NUM_AGENTS; port++) begin
        void'(release_line(port, held[port][index], 0, 0, start + 2 * index));
      end
    end
    for (int port = 0; port < NUM_AGENTS; port++) begin
      foreach (held[port][index]) begin
        wait_home(held[port][index]);
      end
    end
    if (wb_beat_cycles.size() != from + BEATS) begin
      fail($sformatf("writeback_rate: %0d beats taken for %0d lines, expected %0d",
                     wb_beat_cycles.size() - from, NUM_AGENTS * LINES_EACH, BEATS));
    end else begin
      span = wb_beat_cycles[from + BEATS - 1] - wb_beat_cycles[from] + 1;
      if (span != BEATS) begin
        fail($sformatf("writeback_rate: %0d beats in %0d cycles with wb_ready high, expected one a cycle",
                       BEATS, span));
      end
    end
    drain();
    case_end("writeback_rate", mark);
  endtask

  task automatic writeback_limit_drain();
    addr_t released [$];
    int    ids      [$];
    int    waiting  [$];
    int    from;
    int    mark;
    mark = failures;
    for (int index = 0; index <= DONE_QUEUE_DEPTH; index++) begin
      released.push_back(make_addr(2, 80 + index, 150 + index));
      ids.push_back(lock(0, released[index]));
    end
    wait_answers(ids);
    wb_mode = READY_LOW;
    from    = wb_order.size();
    foreach (released[index]) begin
      void'(release_line(0, released[index]));
    end
    wait_sent();
    wait_cycles(20);
    for (int index = 0; index < RESP_QUEUE_DEPTH - 1; index++) begin
      waiting.push_back(send_opcode(1, 4'h7, make_addr(2, 90 + index, 160 + index)));
    end
    for (int index = 0; index < 6; index++) begin
      waiting.push_back(lock(2, make_addr(2, 100 + index, 170 + index)));
    end
    wait_sent();
    wait_cycles(40);
    foreach (waiting[index]) begin
      expect_waiting(waiting[index]);
    end
    wb_mode = READY_ALWAYS;
    wait_answers(waiting);
    for (int index = 0; index < RESP_QUEUE_DEPTH - 1; index++) begin
      expect_nack(waiting[index], ST_BAD_OPCODE);
    end
    for (int index = RESP_QUEUE_DEPTH - 1; index < waiting.size(); index++) begin
      expect_grant(waiting[index], 1'b0);
    end
    foreach (released[index]) begin
      wait_home(released[index]);
    end
    if (!written_in_order(from, released)) begin
      fail("writeback: lines were not written back in the order of their releases");
    end
    drain();
    case_end("writeback_limit_drain", mark);
  endtask

  // dones arriving while write-backs fill the response queue
  task automatic done_queue_full();
    addr_t released [$];
    int    ids      [$];
    int    waiters  [$];
    int    locks    [$];
    int    from;
    int    mark;
    mark = failures;
    for (int index = 0; index < DONE_QUEUE_DEPTH + RESP_QUEUE_DEPTH; index++) begin
      released.push_back(make_addr(3, 84 + index, 180 + index));
      ids.push_back(lock(0, released[index]));
    end
    wait_answers(ids);
    wb_mode = READY_LOW;
    from    = wb_order.size();
    for (int index = 0; index < DONE_QUEUE_DEPTH; index++) begin
      void'(release_line(0, released[index]));
    end
    wait_sent();
    wait_cycles(20);
    for (int index = 0; index < DONE_QUEUE_DEPTH; index++) begin
      waiters.push_back(lock(2, released[index]));
    end
    wait_sent();
    wait_cycles(20);
    for (int index = DONE_QUEUE_DEPTH; index < released.size(); index++) begin
      void'(release_line(0, released[index]));
    end
    for (int index = 0; index < 4; index++) begin
      locks.push_back(lock(1, make_addr(3, 110 + index, 200 + index)));
    end
    wait_sent();
    wait_cycles(40);
    foreach (waiters[index]) begin
      expect_waiting(waiters[index]);
    end
    foreach (locks[index]) begin
      expect_waiting(locks[index]);
    end
    wb_mode = READY_ALWAYS;
    wait_answers(waiters);
    foreach (waiters[index]) begin
      expect_grant(waiters[index], 1'b0);
    end
    wait_answers(locks);
    foreach (locks[index]) begin
      expect_grant(locks[index], 1'b0);
    end
    for (int index = DONE_QUEUE_DEPTH; index < released.size(); index++) begin
      wait_home(released[index]);
    end
    if (!written_in_order(from, released)) begin
      fail("writeback: lines were not written back in the order of their releases");
    end
    drain();
    case_end("done_queue_full", mark);
  endtask

  // each line written back and granted by its done in turn
  task automatic writeback_counter_carry();
    addr_t                 line [CARRY_LINES];
    int                    ids  [$];
    int                    mark;
    logic [AXI_DATA_W-1:0] value;
    longint                expected;
    mark           = failures;
    watchdog_limit = cycle + CARRY_CYCLES;
    for (int index = 0; index < CARRY_LINES; index++) begin
      line[index] = make_addr(0, 112 + index, 210 + index);
      ids.push_back(lock(index % NUM_AGENTS, line[index]));
    end
    wait_answers(ids);
    write_register(REG_CTRL, CTRL_CLEAR);
    write_register(REG_CTRL, CTRL_ENABLE);
    wait_cycles(10);
    zero_bench_counts();
    counting   = 1'b1;
    recycle_on = 1'b1;
    while (bench_writebacks[0] < CARRY_WRITEBACKS) begin
      @(posedge core_clk);
    end
    recycle_on = 1'b0;
    drain();
    write_register(REG_CTRL, '0);
    counting = 1'b0;
    for (int counter = 0; counter < 4; counter++) begin
      read_register(REG_BANK + AXI_ADDR_W'(4 * counter), value);
      case (counter)
        0:       expected = bench_requests[0];
        1:       expected = bench_grants[0];
        2:       expected = bench_nacks[0];
        default: expected = bench_writebacks[0];
      endcase
      if (value != expected[AXI_DATA_W-1:0]) begin
        fail($sformatf("writeback: bank 0 counter %0d reads %0d, the agents saw %0d", counter, value, expected));
      end
    end
    $display("writeback: bank 0 wrote back %0d lines in %0d cycles", bench_writebacks[0], cycle);
    case_end("writeback_counter_carry", mark);
  endtask

  task automatic test_writeback();
    addr_t  line;
    addr_t  spread [12];
    int     ids    [$];
    int     id;
    int     second;
    int     third;
    int     mark;
    longint start;
    longint wb_before;
    watchdog_limit = 6000;

    // lock decided the cycle after a release without waiter
    mark    = failures;
    line    = make_addr(2, 50, 120);
    wb_mode = READY_LOW;
    id      = lock(1, line);
    wait_answer(id);
    wb_before = wb_lines;
    start     = cycle + 4;
    void'(release_line(1, line, 0, 0, start));
    id = lock(0, line, start + 2);
    wait_cycles(80);
    expect_waiting(id);
    if (wb_lines != wb_before || !in_transit(line)) begin
      fail("writeback: the line left while wb_ready was low");
    end
    wb_mode = READY_ALWAYS;
    wait_answer(id);
    expect_grant(id, 1'b0);
    if (requests[id].answer_cycle <= wb_last_cycle) begin
      fail("writeback: lock granted before the write-back's last beat was taken");
    end
    check_latency("GRANT after a write-back", wb_last_cycle, requests[id].answer_cycle, WB_GRANT_LATENCY);
    case_end("lock_during_writeback", mark);

    // the write-back done grants the head of a chain of two
    wb_mode = READY_LOW;
    void'(release_line(0, line));
    wait_sent();
    wait_cycles(10);
    second = lock(2, line);
    third  = lock(3, line);
    wait_cycles(60);
    expect_waiting(second);
    expect_waiting(third);
    wb_mode = READY_RANDOM;
    wait_answer(second);
    expect_grant(second, 1'b0);
    wait_cycles(10);
    expect_waiting(third);
    void'(release_line(2, line));
    wait_answer(third);
    expect_grant(third, 1'b1);
    void'(release_line(3, line));
    wait_home(line);

    // twelve lines from all banks written back at once, some locked again meanwhile
    for (int index = 0; index < 12; index++) begin
      spread[index] = make_addr(index % NUM_BANKS, 60 + index, 130 + index);
      ids.push_back(lock(index % NUM_AGENTS, spread[index]));
    end
    wait_answers(ids);
    ids.delete();
    for (int index = 0; index < 12; index++) begin
      void'(release_line(index % NUM_AGENTS, spread[index]));
    end
    wait_sent();
    wait_cycles(10);
    for (int index = 0; index < 12; index += 2) begin
      ids.push_back(lock((index + 1) % NUM_AGENTS, spread[index]));
    end
    wait_answers(ids);
    foreach (ids[index]) begin
      expect_grant(ids[index], 1'b0);
    end
    drain();

    release_again_in_writeback();
    writeback_rate();
    writeback_limit_drain();
    done_queue_full();
    writeback_counter_carry();
  endtask

  // ----------------------------------------------------------------------------
  // Test: AXI4-Lite
  // ----------------------------------------------------------------------------

  task automatic test_axi();
    logic [AXI_ADDR_W-1:0] unmapped [$];
    logic [AXI_ADDR_W-1:0] base;
    logic [AXI_DATA_W-1:0] value;
    longint                expected;
    watchdog_limit = 8000;

    // identity, status and scratch
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STATUS, 32'h0000_001F);
    write_register(REG_SCRATCH, 32'h1234_5678);
    check_register(REG_SCRATCH, 32'h1234_5678);

    // write strobes and channel orders
    axi_write(REG_SCRATCH, 32'hAABB_CCDD, 4'b0101, AXI_AW_FIRST, 3, 0);
    check_register(REG_SCRATCH, 32'h12BB_56DD);
    axi_write(REG_SCRATCH, 32'h0F0F_0F0F, 4'b1010, AXI_W_FIRST, 2, 3);
    axi_read(REG_SCRATCH, 4);
    if (axr_data !== 32'h0FBB_0FDD || axr_resp !== RESP_OKAY) begin
      fail($sformatf("axi: SCRATCH reads %h after strobed writes", axr_data));
    end

    // a write and a read at once
    fork
      axi_write(REG_SCRATCH, 32'hC0DE_0001, 4'hF, AXI_TOGETHER, 0, 2);
      axi_read(REG_ID, 3);
    join
    if (axr_data !== ID_VALUE || axw_resp !== RESP_OKAY) begin
      fail("axi: a read beside a write returned wrong data");
    end
    check_register(REG_SCRATCH, 32'hC0DE_0001);

    // unmapped addresses
    unmapped = '{12'h014, 12'h0FC, 12'h140, 12'h200, 12'hFFC};
    foreach (unmapped[index]) begin
      check_register(unmapped[index], '0, RESP_SLVERR);
    end
    write_register(12'h020, 32'hFFFF_FFFF, RESP_SLVERR);
    write_register(12'h144, 32'hFFFF_FFFF, RESP_SLVERR);

    // counter control
    write_register(REG_CTRL, CTRL_CLEAR);
    check_register(REG_CTRL, '0);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int counter = 0; counter < 4; counter++) begin
        check_register(REG_BANK + AXI_ADDR_W'(16 * bank + 4 * counter), '0);
      end
    end
    write_register(REG_CTRL, CTRL_ENABLE);
    check_register(REG_CTRL, CTRL_ENABLE);
    wait_cycles(10);

    // counted traffic
    zero_bench_counts();
    counting = 1'b1;
    fill_random_pool();
    start_random(60, 4, 1, 12);
    void'(send_opcode(0, 4'h5, random_pool[0]));
    void'(release_any(1, random_pool[11]));
    wait_cycles(300);
    stop_random();
    drain();
    write_register(REG_CTRL, '0);
    counting = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      base = REG_BANK + AXI_ADDR_W'(16 * bank);
      for (int counter = 0; counter < 4; counter++) begin
        read_register(base + AXI_ADDR_W'(4 * counter), value);
        case (counter)
          0:       expected = bench_requests[bank];
          1:       expected = bench_grants[bank];
          2:       expected = bench_nacks[bank];
          default: expected = bench_writebacks[bank];
        endcase
        if (value != expected[AXI_DATA_W-1:0]) begin
          fail($sformatf("axi: bank %0d counter %0d reads %0d, the agents saw %0d", bank, counter, value, expected));
        end
      end
    end
    read_register(REG_CONFLICTS, value);
    $display("axi: %0d conflict cycles counted", value);

    // the counters hold while disabled and clear on request
    wait_cycles(20);
    read_register(REG_BANK, value);
    if (value != bench_requests[0][AXI_DATA_W-1:0]) begin
      fail("axi: a disabled counter changed");
    end
    write_register(REG_CTRL, CTRL_CLEAR);
    check_register(REG_BANK, '0);
    check_register(REG_CONFLICTS, '0);
  endtask

  // ----------------------------------------------------------------------------
  // Test: pass-through
  // ----------------------------------------------------------------------------

  task automatic test_passthrough();
    int holds [$];
    watchdog_limit = 5000;
    pt_mode        = PT_RANDOM;
    pt_first_beat  = 1'b1;
    wait_cycles(200);
    holds = '{1, 2, 5};
    foreach (holds[index]) begin
      pt_reset_hold = holds[index];
      wait_cycles(30);
    end
    pt_mode = PT_STREAM;
    wait_cycles(60);
    pt_reset_hold = 2;
    wait_cycles(30);
    pt_mode = PT_RANDOM;
    fill_random_pool();
    start_random(40, 4, 1, 12);
    wait_cycles(200);
    pt_reset_hold = 1;
    wait_cycles(100);
    drain();
    if (pt_resets != 5 || pt_beats < 100) begin
      fail($sformatf("passthrough: %0d resets and %0d beats seen", pt_resets, pt_beats));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Test: core reset alone
  // ----------------------------------------------------------------------------

  task automatic test_reset_core();
    addr_t  held   [$];
    int     holder [$];
    int     ids    [$];
    int     refused [$];
    bit     first_cycle;
    int     waited;
    int     mark;
    int     mark_grants;
    int     first_lock;
    int     second_lock;
    int     second;
    int     id;
    addr_t  fresh;
    addr_t  line;
    addr_t  other;
    longint start;
    longint accepted;
    longint discarded;
    watchdog_limit = 9000;
    pt_mode        = PT_RANDOM;
    wb_mode        = READY_RANDOM;
    fill_random_pool();
    write_register(REG_SCRATCH, 32'h600D_F00D);
    start_random(70, 6, 4, 40);
    wait_cycles(300);

    // reset in mid-traffic, with an AXI read issued while it is asserted
    foreach (lines[addr]) begin
      if (lines[addr].holder >= 0) begin
        held.push_back(addr);
        holder.push_back(lines[addr].holder);
      end
    end
    if (held.size() == 0) begin
      fail("reset_core: no line was held when the reset came");
    end
    core_reset_hold = 12;
    wait_cycles(10);
    stop_random();
    axi_read(REG_STATUS, 0);
    if (axr_resp !== RESP_OKAY) begin
      fail("reset_core: STATUS read across the core reset failed");
    end
    waited = 0;
    while (!link_state && waited < SETS + 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link_state) begin
      fail("reset_core: link_up did not rise after the reset");
      return;
    end

    // first cycle after link_up: the former holders lock their lines again
    foreach (held[index]) begin
      ids.push_back(lock(holder[index], held[index]));
    end
    check_register(REG_STATUS, 32'h0000_001F);
    wait_answers(ids);
    first_cycle = 1'b0;
    foreach (ids[index]) begin
      expect_grant(ids[index], 1'b0);
      if (requests[ids[index]].sent_cycle == link_rise_cycle + 2) begin
        first_cycle = 1'b1;
      end
    end
    if (!first_cycle) begin
      fail("reset_core: no request left in the cycle after the first credit pulse");
    end

    // reset while the home agent has taken the first beat of a line
    start_random(70, 6, 1, 10);
    wb_mode = READY_FIRST_BEAT;
    waited  = 0;
    while (!wb_partial && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!wb_partial) begin
      fail("reset_core: no write-back started");
    end
    discarded       = wb_discarded;
    core_reset_hold = 6;
    wait_cycles(10);
    if (wb_discarded != discarded + 1) begin
      fail("reset_core: the home agent kept a line cut short by the reset");
    end
    wb_mode = READY_RANDOM;
    waited  = 0;
    while (!link_state && waited < SETS + 200) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(200);
    drain();

    // The core logic takes its reset after the home agent accepted agent 1's line and before its
    // write-back done reaches the bank.
    mark     = failures;
    wb_mode  = READY_ALWAYS;
    line     = make_addr(2, 31, 2301);
    id       = lock(1, line);
    wait_answer(id);
    wait_cycles(10);
    start    = cycle + 4;
    accepted = start + 1 + WRITEBACK_LATENCY + 1;
    void'(release_line(1, line, 0, 0, start));
    while (cycle < accepted - 1) begin
      @(posedge core_clk);
    end
    core_reset_hold = 6;
    while (link_state) begin
      @(posedge core_clk);
    end
    if (wb_last_cycle != accepted) begin
      fail($sformatf("reset_core: last beat of line %h accepted in cycle %0d, expected %0d", line, wb_last_cycle,
                     accepted));
    end
    waited = 0;
    while (!link_state && waited < SETS + 200) begin
      @(posedge core_clk);
      waited++;
    end

    // first cycle after link_up: two locks of one line, granted as the agents return credits
    mark_grants = failures;
    fresh       = make_addr(1, 30, 2300);
    first_lock  = lock(0, fresh);
    second_lock = lock(1, fresh);

    // nacked releases to bank 0 while its first handoff credits return
    for (int index = 0; index < 6; index++) begin
      refused.push_back(release_any(2, make_addr(0, 33 + index, 2310 + index)));
    end

    wait_answer(first_lock);
    expect_grant(first_lock, 1'b0);
    if (requests[first_lock].sent_cycle != link_rise_cycle + 2 ||
        requests[second_lock].sent_cycle != link_rise_cycle + 2) begin
      fail("reset_core: the two locks did not leave in the cycle after the first credit pulse");
    end
    check_latency("GRANT after link_up", requests[first_lock].sent_cycle, requests[first_lock].answer_cycle,
                  ANSWER_LATENCY);
    wait_cycles(20);
    expect_waiting(second_lock);
    void'(release_line(0, fresh));
    wait_answer(second_lock);
    expect_grant(second_lock, 1'b1);
    void'(release_line(1, fresh));
    wait_home(fresh);
    case_end("grants_after_reset", mark_grants);

    // write-back of another line, with a lock waiting for its done
    other  = make_addr(3, 32, 2302);
    id     = lock(3, other);
    wait_answer(id);
    expect_grant(id, 1'b0);
    start  = cycle + 4;
    void'(release_line(3, other, 0, 0, start));
    second = lock(0, other, start + 2);
    wait_answer(second);
    expect_grant(second, 1'b0);
    check_latency("GRANT after a write-back", wb_last_cycle, requests[second].answer_cycle, WB_GRANT_LATENCY);
    void'(release_line(0, other));
    wait_home(other);

    // cut-off line free again
    id = lock(0, line);
    wait_answer(id);
    expect_grant(id, 1'b0);
    check_latency("GRANT", requests[id].sent_cycle, requests[id].answer_cycle, ANSWER_LATENCY);
    void'(release_line(0, line));
    wait_home(line);
    case_end("done_across_reset", mark);

    // bank 0 credits after the sweep
    mark = failures;
    wait_answers(refused);
    foreach (refused[index]) begin
      expect_nack(refused[index], ST_NOT_HOLDER);
    end
    handoff_all_in_use(0);
    case_end("handoff_after_reset", mark);
    if (link_rises != 4) begin
      fail($sformatf("reset_core: link_up rose %0d times", link_rises));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Test: AXI reset alone
  // ----------------------------------------------------------------------------

  task automatic test_reset_axi();
    int     answered_before;
    int     answered_after;
    watchdog_limit = 6000;
    pt_mode        = PT_RANDOM;
    fill_random_pool();
    write_register(REG_SCRATCH, 32'h5CA7_C4ED);
    write_register(REG_CTRL, CTRL_ENABLE);
    start_random(70, 6, 1, 16);
    wait_cycles(100);

    // a read held by rready and a write waiting for W when the reset comes
    answered_before = 0;
    foreach (requests[id]) begin
      if (requests[id].answered) begin
        answered_before++;
      end
    end
    fork
      axi_read(REG_ID, 40);
      axi_write(REG_SCRATCH, 32'hDEAD_BEEF, 4'hF, AXI_AW_FIRST, 30, 0);
      begin
        wait_cycles(12);
        axi_reset_hold = 6;
      end
    join
    if (!axr_aborted || !axw_aborted) begin
      fail("reset_axi: transfers in flight were not cut by the reset");
    end

    // first AXI cycle after the reset ends
    check_register(REG_SCRATCH, 32'h5CA7_C4ED);
    if (axr_edge != axi_release_cycle + AXI_RESET_EDGES + 2) begin
      fail($sformatf("reset_axi: address taken at core edge %0d, %0d edges after axi_rst_n rose; expected %0d",
                     axr_edge, axr_edge - axi_release_cycle, AXI_RESET_EDGES + 2));
    end
    check_register(REG_CTRL, CTRL_ENABLE);
    answered_after = 0;
    foreach (requests[id]) begin
      if (requests[id].answered) begin
        answered_after++;
      end
    end
    if (answered_after <= answered_before) begin
      fail("reset_axi: directory traffic stopped during the AXI reset");
    end

    // a reset with nothing in flight, then a write straight away
    axi_reset_hold = 3;
    write_register(REG_SCRATCH, 32'h0000_ABCD);
    check_register(REG_SCRATCH, 32'h0000_ABCD);

    // a write response and read data waiting when the reset comes, at the shortest reset and
    // a longer one
    reset_with_responses_waiting(2);
    reset_with_responses_waiting(5);
    wait_cycles(100);
    drain();
  endtask

  // The master writes SCRATCH and reads ID and holds bready and rready low, so that both
  // responses wait. axi_rst_n then falls just after an AXI edge for width AXI cycles, and the
  // master, reset with the slave, drives both readies high from the reset on. Neither valid may
  // be high at an edge at which axi_rst_n is low, nor at the first edge after the release
  // (AMBA AXI, section A3.1.2).
  task automatic reset_with_responses_waiting(int width);
    int mark;
    int waited;
    mark = failures;
    fork
      axi_write(REG_SCRATCH, 32'h600D_0000 + width, 4'hF, AXI_TOGETHER, 0, 100);
      axi_read(REG_ID, 100);
      begin
        waited = 0;
        while (!(dut_axi_bvalid === 1'b1 && dut_axi_rvalid === 1'b1) && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 200) begin
          fail("reset_axi: the write response and the read data were not both waiting");
        end
        axi_ready_in_reset = 1'b1;
        axi_reset_hold     = width;
      end
    join
    if (!axr_aborted || !axw_aborted) begin
      fail("reset_axi: responses waiting when the reset came were taken");
    end
    wait_cycles(4 * AXI_RESET_EDGES);
    axi_ready_in_reset = 1'b0;
    check_register(REG_SCRATCH, 32'h600D_0000 + width);
    write_register(REG_SCRATCH, 32'h0000_ABCD);
    case_end($sformatf("reset_with_responses_waiting_%0d", width), mark);
  endtask

  // ----------------------------------------------------------------------------
  // Test: pass-through reset alone
  // ----------------------------------------------------------------------------

  task automatic test_reset_pt();
    longint answered_before;
    longint answered_after;
    watchdog_limit = 5000;
    pt_mode        = PT_STREAM;
    pt_first_beat  = 1'b1;
    fill_random_pool();
    start_random(70, 6, 1, 16);
    write_register(REG_SCRATCH, 32'h0000_7007);
    wait_cycles(150);
    answered_before = 0;
    foreach (requests[id]) begin
      if (requests[id].answered) begin
        answered_before++;
      end
    end
    pt_reset_hold = 3;
    check_register(REG_SCRATCH, 32'h0000_7007);
    wait_cycles(50);
    pt_mode       = PT_RANDOM;
    pt_reset_hold = 1;
    wait_cycles(50);
    answered_after = 0;
    foreach (requests[id]) begin
      if (requests[id].answered) begin
        answered_after++;
      end
    end
    if (answered_after <= answered_before) begin
      fail("reset_pt: directory traffic stopped during the pass-through reset");
    end
    drain();
    if (pt_resets != 2) begin
      fail($sformatf("reset_pt: %0d pass-through resets seen", pt_resets));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Start and end of a run
  // ----------------------------------------------------------------------------

  function automatic void reset_bench();
    failures           = 0;
    stop_now           = 1'b0;
    watchdog_limit     = 20000;
    compare_core       = 1'b0;
    compare_fabric     = 1'b0;
    axi_edge_check     = 1'b0;
    cycle              = 0;
    fabric_cycle       = 0;
    core_reset_hold    = RESET_CYCLES;
    axi_reset_hold     = RESET_CYCLES / 2;
    axi_ready_in_reset = 1'b0;
    pt_reset_hold      = RESET_CYCLES;
    core_release_cycle = 0;
    core_low_cycle     = 0;
    core_low_run       = 0;
    axi_reset_cycle    = 0;
    axi_release_cycle  = 0;
    link_state         = 1'b0;
    link_rise_cycle    = -1;
    link_fall_cycle    = -1;
    link_rises         = 0;
    request_count      = 0;
    junk_fields        = 1'b0;
    hold_min           = 1;
    hold_max           = 8;
    random_rate        = 0;
    random_max_locks   = 0;
    workload_on        = 1'b0;
    recycle_on         = 1'b0;
    workload_base      = -1;
    workload_window    = -1;
    workload_stop      = 0;
    wb_mode            = READY_ALWAYS;
    wb_partial         = 1'b0;
    wb_prev_valid      = 1'b0;
    wb_prev_accepted   = 1'b0;
    wb_lines           = 0;
    wb_discarded       = 0;
    wb_last_cycle      = -1;
    wb_beat_cycles.delete();
    counting           = 1'b0;
    zero_bench_counts();
    for (int port = 0; port < NUM_AGENTS; port++) begin
      tag_pointer[port]     = 0;
      gnt_return_mode[port] = RETURN_AT_ONCE;
      auto_release[port]    = 1'b0;
      random_on[port]       = 1'b0;
    end
    drop_everything();

    // hub AXI master
    axw_go       = 1'b0;
    axw_done     = 1'b0;
    axw_aborted  = 1'b0;
    axw_resp     = '0;
    axw_edge     = -1;
    axr_go       = 1'b0;
    axr_done     = 1'b0;
    axr_aborted  = 1'b0;
    axr_resp     = '0;
    axr_data     = '0;
    axr_edge     = -1;
    axw_active   = 1'b0;
    axr_active   = 1'b0;
    aw_pending   = 1'b0;
    w_pending    = 1'b0;
    ar_pending   = 1'b0;
    aw_wait      = 0;
    w_wait       = 0;
    b_wait       = 0;
    r_wait       = 0;
    b_seen       = 1'b0;
    r_seen       = 1'b0;
    next_awvalid = 1'b0;
    next_wvalid  = 1'b0;
    next_bready  = 1'b0;
    next_arvalid = 1'b0;
    next_rready  = 1'b0;
    next_awaddr  = '0;
    next_wdata   = '0;
    next_wstrb   = '0;
    next_araddr  = '0;

    // pass-through
    pt_mode        = PT_QUIET;
    pt_stage1      = '0;
    pt_stage2      = '0;
    pt_first_beat  = 1'b0;
    pt_watch       = 1'b0;
    pt_watch_cycle = 0;
    pt_watch_beat  = '0;
    pt_beats       = 0;
    pt_resets      = 0;

    // inputs
    core_rst_n  = 1'b0;
    axi_rst_n   = 1'b0;
    pt_rst_n    = 1'b0;
    for (int port = 0; port < NUM_AGENTS; port++) begin
      req_hdr_valid[port]   = 1'b0;
      req_hdr[port]         = '0;
      req_data_valid[port]  = 1'b0;
      req_data[port]        = '0;
      gnt_hdr_credit[port]  = 1'b0;
      gnt_data_credit[port] = 1'b0;
    end
    wb_ready    = 1'b0;
    axi_clken   = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    pt_in       = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
  endfunction

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : main
    int seed;
    int waited;
    reset_bench();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    keep_going   = $test$plusargs("keep_going");
    trace        = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    address_salt = 32'h5A5A_1234 + seed;
    for (int step = 0; step < 8; step++) begin
      void'(random32());
    end

    // link_up after the first reset
    waited = 0;
    while (!link_state && waited < RESET_CYCLES + SETS + 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link_state) begin
      fail("link_up did not rise after the first reset");
      end_run();
    end
    wait_cycles(GNT_DATA_DEPTH + 4);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "contention":  test_contention();
      "limits":      test_limits();
      "errors":      test_errors();
      "writeback":   test_writeback();
      "axi":         test_axi();
      "passthrough": test_passthrough();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "reset_pt":    test_reset_pt();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
