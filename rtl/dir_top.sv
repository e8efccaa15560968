// ----------------------------------------------------------------------------
// dir_top.sv  Directory block top level
// ----------------------------------------------------------------------------

module dir_top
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
  output logic [PT_W-1:0]               pt_out,

  // scan
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int PT_VALID = PT_W - 1;

  logic                                 core_reset_n;
  logic                                 core_reset_early_n;
  logic                                 axi_reset_n;
  logic                                 axi_reset_early_n;
  logic                                 axi_clear_n;
  logic                                 axi_clken_q;
  logic                                 axi_clk;

  logic                                 write_enable;
  logic [AXI_ADDR_W-1:0]                write_address;
  logic [AXI_DATA_W-1:0]                write_data;
  logic [AXI_DATA_W/8-1:0]              write_strobe;
  logic                                 write_error;
  logic [AXI_ADDR_W-1:0]                read_address;
  logic [AXI_DATA_W-1:0]                read_data;
  logic                                 read_error;

  logic                                 count_enable;
  logic                                 count_clear;
  logic [31:0]                          conflicts;
  logic [31:0]                          bank_counters [NUM_BANKS * 4];

  logic                                 switch_wb_valid;
  logic [LINE_ADDR_W-1:0]               switch_wb_addr;
  logic [DATA_W-1:0]                    switch_wb_data;
  logic                                 switch_wb_last;
  logic                                 switch_wb_credit;
  logic                                 switch_wb_done;

  logic [PT_W-1:0]                      pt_stage1;
  logic [PT_W-1:0]                      pt_stage2;

  logic                                 bk0_req_valid;
  logic [OPCODE_W-1:0]                  bk0_req_opcode;
  logic [AGENT_W-1:0]                   bk0_req_agent;
  logic [TAG_W-1:0]                     bk0_req_tag;
  logic [LINE_ADDR_W-1:0]               bk0_req_addr;
  logic                                 bk0_req_data_valid;
  logic [DATA_W-1:0]                    bk0_req_data;
  logic                                 bk0_req_wb_done;
  logic [LINE_ADDR_W-1:0]               bk0_req_wb_done_addr;
  logic                                 bk0_req_rsp_credit;
  logic                                 bk0_rsp_hdr_valid;
  logic [OPCODE_W-1:0]                  bk0_rsp_opcode;
  logic [STATUS_W-1:0]                  bk0_rsp_status;
  logic [AGENT_W-1:0]                   bk0_rsp_agent;
  logic [TAG_W-1:0]                     bk0_rsp_tag;
  logic [LINE_ADDR_W-1:0]               bk0_rsp_addr;
  logic                                 bk0_rsp_wb;
  logic                                 bk0_rsp_data_valid;
  logic [DATA_W-1:0]                    bk0_rsp_data;
  logic                                 bk0_rsp_req_credit;
  logic                                 bk0_rsp_hoff_credit;
  logic                                 bk0_rsp_ready;

  logic                                 bk1_req_valid;
  logic [OPCODE_W-1:0]                  bk1_req_opcode;
  logic [AGENT_W-1:0]                   bk1_req_agent;
  logic [TAG_W-1:0]                     bk1_req_tag;
  logic [LINE_ADDR_W-1:0]               bk1_req_addr;
  logic                                 bk1_req_data_valid;
  logic [DATA_W-1:0]                    bk1_req_data;
  logic                                 bk1_req_wb_done;
  logic [LINE_ADDR_W-1:0]               bk1_req_wb_done_addr;
  logic                                 bk1_req_rsp_credit;
  logic                                 bk1_rsp_hdr_valid;
  logic [OPCODE_W-1:0]                  bk1_rsp_opcode;
  logic [STATUS_W-1:0]                  bk1_rsp_status;
  logic [AGENT_W-1:0]                   bk1_rsp_agent;
  logic [TAG_W-1:0]                     bk1_rsp_tag;
  logic [LINE_ADDR_W-1:0]               bk1_rsp_addr;
  logic                                 bk1_rsp_wb;
  logic                                 bk1_rsp_data_valid;
  logic [DATA_W-1:0]                    bk1_rsp_data;
  logic                                 bk1_rsp_req_credit;
  logic                                 bk1_rsp_hoff_credit;
  logic                                 bk1_rsp_ready;

  logic                                 bk2_req_valid;
  logic [OPCODE_W-1:0]                  bk2_req_opcode;
  logic [AGENT_W-1:0]                   bk2_req_agent;
  logic [TAG_W-1:0]                     bk2_req_tag;
  logic [LINE_ADDR_W-1:0]               bk2_req_addr;
  logic                                 bk2_req_data_valid;
  logic [DATA_W-1:0]                    bk2_req_data;
  logic                                 bk2_req_wb_done;
  logic [LINE_ADDR_W-1:0]               bk2_req_wb_done_addr;
  logic                                 bk2_req_rsp_credit;
  logic                                 bk2_rsp_hdr_valid;
  logic [OPCODE_W-1:0]                  bk2_rsp_opcode;
  logic [STATUS_W-1:0]                  bk2_rsp_status;
  logic [AGENT_W-1:0]                   bk2_rsp_agent;
  logic [TAG_W-1:0]                     bk2_rsp_tag;
  logic [LINE_ADDR_W-1:0]               bk2_rsp_addr;
  logic                                 bk2_rsp_wb;
  logic                                 bk2_rsp_data_valid;
  logic [DATA_W-1:0]                    bk2_rsp_data;
  logic                                 bk2_rsp_req_credit;
  logic                                 bk2_rsp_hoff_credit;
  logic                                 bk2_rsp_ready;

  logic                                 bk3_req_valid;
  logic [OPCODE_W-1:0]                  bk3_req_opcode;
  logic [AGENT_W-1:0]                   bk3_req_agent;
  logic [TAG_W-1:0]                     bk3_req_tag;
  logic [LINE_ADDR_W-1:0]               bk3_req_addr;
  logic                                 bk3_req_data_valid;
  logic [DATA_W-1:0]                    bk3_req_data;
  logic                                 bk3_req_wb_done;
  logic [LINE_ADDR_W-1:0]               bk3_req_wb_done_addr;
  logic                                 bk3_req_rsp_credit;
  logic                                 bk3_rsp_hdr_valid;
  logic [OPCODE_W-1:0]                  bk3_rsp_opcode;
  logic [STATUS_W-1:0]                  bk3_rsp_status;
  logic [AGENT_W-1:0]                   bk3_rsp_agent;
  logic [TAG_W-1:0]                     bk3_rsp_tag;
  logic [LINE_ADDR_W-1:0]               bk3_rsp_addr;
  logic                                 bk3_rsp_wb;
  logic                                 bk3_rsp_data_valid;
  logic [DATA_W-1:0]                    bk3_rsp_data;
  logic                                 bk3_rsp_req_credit;
  logic                                 bk3_rsp_hoff_credit;
  logic                                 bk3_rsp_ready;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  dir_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_reset_n),
    .early_rst_n (core_reset_early_n),
    .clear_n     ()
  );

  dir_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (axi_reset_n),
    .early_rst_n (axi_reset_early_n),
    .clear_n     (axi_clear_n)
  );

  // ----------------------------------------------------------------------------
  // AXI clock
  // ----------------------------------------------------------------------------

  // axi_clken is high in the core cycle that begins at a hub AXI edge, so the gate
  // passes the core edge two cycles later, which is the next hub AXI edge.
  always_ff @(posedge core_clk) begin
    axi_clken_q <= axi_clken;
  end

  dir_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_clken_q),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

  // ----------------------------------------------------------------------------
  // AXI4-Lite slave and registers
  // ----------------------------------------------------------------------------

  dir_top_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .axi_reset_n        (axi_reset_n),
    .axi_reset_early_n  (axi_reset_early_n),
    .axi_clear_n        (axi_clear_n),
    .core_reset_early_n (core_reset_early_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_error        (write_error),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_error         (read_error)
  );

  dir_top_registers u_registers (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .axi_edge      (axi_clken_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error),
    .count_enable  (count_enable),
    .count_clear   (count_clear),
    .bank_ready    ({bk3_rsp_ready, bk2_rsp_ready, bk1_rsp_ready, bk0_rsp_ready}),
    .link_up       (wb_link_up),
    .conflicts     (conflicts),
    .bank_counters (bank_counters)
  );

  // ----------------------------------------------------------------------------
  // Switch
  // ----------------------------------------------------------------------------

  // Header bits that are constant by specification are tied here rather than
  // carried across partition ports, so that every pin the top connects has an
  // arc in the partitions' timing views.
  logic [NUM_AGENTS-1:0][HDR_W-1:0] switch_gnt_hdr;

  localparam int GNT_FIELDS_W = HDR_STATUS_LSB + STATUS_W;

  assign ag0_gnt_hdr = {(HDR_W - GNT_FIELDS_W)'(0), switch_gnt_hdr[0][GNT_FIELDS_W-1:0]};
  assign ag1_gnt_hdr = {(HDR_W - GNT_FIELDS_W)'(0), switch_gnt_hdr[1][GNT_FIELDS_W-1:0]};
  assign ag2_gnt_hdr = {(HDR_W - GNT_FIELDS_W)'(0), switch_gnt_hdr[2][GNT_FIELDS_W-1:0]};
  assign ag3_gnt_hdr = {(HDR_W - GNT_FIELDS_W)'(0), switch_gnt_hdr[3][GNT_FIELDS_W-1:0]};

  dir_switch u_switch (
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .ag0_req_hdr_valid    (ag0_req_hdr_valid),
    .ag0_req_hdr          (ag0_req_hdr),
    .ag0_req_data_valid   (ag0_req_data_valid),
    .ag0_req_data         (ag0_req_data),
    .ag0_req_hdr_credit   (ag0_req_hdr_credit),
    .ag0_req_data_credit  (ag0_req_data_credit),
    .ag0_gnt_hdr_valid    (ag0_gnt_hdr_valid),
    .ag0_gnt_hdr          (switch_gnt_hdr[0]),
    .ag0_gnt_data_valid   (ag0_gnt_data_valid),
    .ag0_gnt_data         (ag0_gnt_data),
    .ag0_gnt_hdr_credit   (ag0_gnt_hdr_credit),
    .ag0_gnt_data_credit  (ag0_gnt_data_credit),
    .ag0_link_up          (ag0_link_up),
    .ag1_req_hdr_valid    (ag1_req_hdr_valid),
    .ag1_req_hdr          (ag1_req_hdr),
    .ag1_req_data_valid   (ag1_req_data_valid),
    .ag1_req_data         (ag1_req_data),
    .ag1_req_hdr_credit   (ag1_req_hdr_credit),
    .ag1_req_data_credit  (ag1_req_data_credit),
    .ag1_gnt_hdr_valid    (ag1_gnt_hdr_valid),
    .ag1_gnt_hdr          (switch_gnt_hdr[1]),
    .ag1_gnt_data_valid   (ag1_gnt_data_valid),
    .ag1_gnt_data         (ag1_gnt_data),
    .ag1_gnt_hdr_credit   (ag1_gnt_hdr_credit),
    .ag1_gnt_data_credit  (ag1_gnt_data_credit),
    .ag1_link_up          (ag1_link_up),
    .ag2_req_hdr_valid    (ag2_req_hdr_valid),
    .ag2_req_hdr          (ag2_req_hdr),
    .ag2_req_data_valid   (ag2_req_data_valid),
    .ag2_req_data         (ag2_req_data),
    .ag2_req_hdr_credit   (ag2_req_hdr_credit),
    .ag2_req_data_credit  (ag2_req_data_credit),
    .ag2_gnt_hdr_valid    (ag2_gnt_hdr_valid),
    .ag2_gnt_hdr          (switch_gnt_hdr[2]),
    .ag2_gnt_data_valid   (ag2_gnt_data_valid),
    .ag2_gnt_data         (ag2_gnt_data),
    .ag2_gnt_hdr_credit   (ag2_gnt_hdr_credit),
    .ag2_gnt_data_credit  (ag2_gnt_data_credit),
    .ag2_link_up          (ag2_link_up),
    .ag3_req_hdr_valid    (ag3_req_hdr_valid),
    .ag3_req_hdr          (ag3_req_hdr),
    .ag3_req_data_valid   (ag3_req_data_valid),
    .ag3_req_data         (ag3_req_data),
    .ag3_req_hdr_credit   (ag3_req_hdr_credit),
    .ag3_req_data_credit  (ag3_req_data_credit),
    .ag3_gnt_hdr_valid    (ag3_gnt_hdr_valid),
    .ag3_gnt_hdr          (switch_gnt_hdr[3]),
    .ag3_gnt_data_valid   (ag3_gnt_data_valid),
    .ag3_gnt_data         (ag3_gnt_data),
    .ag3_gnt_hdr_credit   (ag3_gnt_hdr_credit),
    .ag3_gnt_data_credit  (ag3_gnt_data_credit),
    .ag3_link_up          (ag3_link_up),
    .bk0_req_valid        (bk0_req_valid),
    .bk0_req_opcode       (bk0_req_opcode),
    .bk0_req_agent        (bk0_req_agent),
    .bk0_req_tag          (bk0_req_tag),
    .bk0_req_addr         (bk0_req_addr),
    .bk0_req_data_valid   (bk0_req_data_valid),
    .bk0_req_data         (bk0_req_data),
    .bk0_req_wb_done      (bk0_req_wb_done),
    .bk0_req_wb_done_addr (bk0_req_wb_done_addr),
    .bk0_req_rsp_credit   (bk0_req_rsp_credit),
    .bk0_rsp_hdr_valid    (bk0_rsp_hdr_valid),
    .bk0_rsp_opcode       ({OP_GRANT[OPCODE_W-1:2], bk0_rsp_opcode[1:0]}),
    .bk0_rsp_status       ({1'b0, bk0_rsp_status[STATUS_W-2:0]}),
    .bk0_rsp_agent        (bk0_rsp_agent),
    .bk0_rsp_tag          (bk0_rsp_tag),
    .bk0_rsp_addr         (bk0_rsp_addr),
    .bk0_rsp_wb           (bk0_rsp_wb),
    .bk0_rsp_data_valid   (bk0_rsp_data_valid),
    .bk0_rsp_data         (bk0_rsp_data),
    .bk0_rsp_req_credit   (bk0_rsp_req_credit),
    .bk0_rsp_hoff_credit  (bk0_rsp_hoff_credit),
    .bk0_rsp_ready        (bk0_rsp_ready),
    .bk1_req_valid        (bk1_req_valid),
    .bk1_req_opcode       (bk1_req_opcode),
    .bk1_req_agent        (bk1_req_agent),
    .bk1_req_tag          (bk1_req_tag),
    .bk1_req_addr         (bk1_req_addr),
    .bk1_req_data_valid   (bk1_req_data_valid),
    .bk1_req_data         (bk1_req_data),
    .bk1_req_wb_done      (bk1_req_wb_done),
    .bk1_req_wb_done_addr (bk1_req_wb_done_addr),
    .bk1_req_rsp_credit   (bk1_req_rsp_credit),
    .bk1_rsp_hdr_valid    (bk1_rsp_hdr_valid),
    .bk1_rsp_opcode       ({OP_GRANT[OPCODE_W-1:2], bk1_rsp_opcode[1:0]}),
    .bk1_rsp_status       ({1'b0, bk1_rsp_status[STATUS_W-2:0]}),
    .bk1_rsp_agent        (bk1_rsp_agent),
    .bk1_rsp_tag          (bk1_rsp_tag),
    .bk1_rsp_addr         (bk1_rsp_addr),
    .bk1_rsp_wb           (bk1_rsp_wb),
    .bk1_rsp_data_valid   (bk1_rsp_data_valid),
    .bk1_rsp_data         (bk1_rsp_data),
    .bk1_rsp_req_credit   (bk1_rsp_req_credit),
    .bk1_rsp_hoff_credit  (bk1_rsp_hoff_credit),
    .bk1_rsp_ready        (bk1_rsp_ready),
    .bk2_req_valid        (bk2_req_valid),
    .bk2_req_opcode       (bk2_req_opcode),
    .bk2_req_agent        (bk2_req_agent),
    .bk2_req_tag          (bk2_req_tag),
    .bk2_req_addr         (bk2_req_addr),
    .bk2_req_data_valid   (bk2_req_data_valid),
    .bk2_req_data         (bk2_req_data),
    .bk2_req_wb_done      (bk2_req_wb_done),
    .bk2_req_wb_done_addr (bk2_req_wb_done_addr),
    .bk2_req_rsp_credit   (bk2_req_rsp_credit),
    .bk2_rsp_hdr_valid    (bk2_rsp_hdr_valid),
    .bk2_rsp_opcode       ({OP_GRANT[OPCODE_W-1:2], bk2_rsp_opcode[1:0]}),
    .bk2_rsp_status       ({1'b0, bk2_rsp_status[STATUS_W-2:0]}),
    .bk2_rsp_agent        (bk2_rsp_agent),
    .bk2_rsp_tag          (bk2_rsp_tag),
    .bk2_rsp_addr         (bk2_rsp_addr),
    .bk2_rsp_wb           (bk2_rsp_wb),
    .bk2_rsp_data_valid   (bk2_rsp_data_valid),
    .bk2_rsp_data         (bk2_rsp_data),
    .bk2_rsp_req_credit   (bk2_rsp_req_credit),
    .bk2_rsp_hoff_credit  (bk2_rsp_hoff_credit),
    .bk2_rsp_ready        (bk2_rsp_ready),
    .bk3_req_valid        (bk3_req_valid),
    .bk3_req_opcode       (bk3_req_opcode),
    .bk3_req_agent        (bk3_req_agent),
    .bk3_req_tag          (bk3_req_tag),
    .bk3_req_addr         (bk3_req_addr),
    .bk3_req_data_valid   (bk3_req_data_valid),
    .bk3_req_data         (bk3_req_data),
    .bk3_req_wb_done      (bk3_req_wb_done),
    .bk3_req_wb_done_addr (bk3_req_wb_done_addr),
    .bk3_req_rsp_credit   (bk3_req_rsp_credit),
    .bk3_rsp_hdr_valid    (bk3_rsp_hdr_valid),
    .bk3_rsp_opcode       ({OP_GRANT[OPCODE_W-1:2], bk3_rsp_opcode[1:0]}),
    .bk3_rsp_status       ({1'b0, bk3_rsp_status[STATUS_W-2:0]}),
    .bk3_rsp_agent        (bk3_rsp_agent),
    .bk3_rsp_tag          (bk3_rsp_tag),
    .bk3_rsp_addr         (bk3_rsp_addr),
    .bk3_rsp_wb           (bk3_rsp_wb),
    .bk3_rsp_data_valid   (bk3_rsp_data_valid),
    .bk3_rsp_data         (bk3_rsp_data),
    .bk3_rsp_req_credit   (bk3_rsp_req_credit),
    .bk3_rsp_hoff_credit  (bk3_rsp_hoff_credit),
    .bk3_rsp_ready        (bk3_rsp_ready),
    .wb_valid             (switch_wb_valid),
    .wb_addr              (switch_wb_addr),
    .wb_data              (switch_wb_data),
    .wb_last              (switch_wb_last),
    .wb_credit            (switch_wb_credit),
    .wb_done              (switch_wb_done),
    .wb_link_up           (wb_link_up),
    .cfg_count_enable     (count_enable),
    .cfg_count_clear      (count_clear),
    .sts_conflicts        (conflicts),
    .scan_en              (scan_en),
    .scan_in              (scan_in[NUM_BANKS*BANK_CHAINS +: SWITCH_CHAINS]),
    .scan_out             (scan_out[NUM_BANKS*BANK_CHAINS +: SWITCH_CHAINS])
  );

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  dir_bank u_bank0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .req_valid        (bk0_req_valid),
    .req_opcode       (bk0_req_opcode),
    .req_agent        (bk0_req_agent),
    .req_tag          (bk0_req_tag),
    .req_addr         (bk0_req_addr),
    .req_data_valid   (bk0_req_data_valid),
    .req_data         (bk0_req_data),
    .req_wb_done      (bk0_req_wb_done),
    .req_wb_done_addr (bk0_req_wb_done_addr),
    .req_rsp_credit   (bk0_req_rsp_credit),
    .rsp_hdr_valid    (bk0_rsp_hdr_valid),
    .rsp_opcode       (bk0_rsp_opcode),
    .rsp_status       (bk0_rsp_status),
    .rsp_agent        (bk0_rsp_agent),
    .rsp_tag          (bk0_rsp_tag),
    .rsp_addr         (bk0_rsp_addr),
    .rsp_wb           (bk0_rsp_wb),
    .rsp_data_valid   (bk0_rsp_data_valid),
    .rsp_data         (bk0_rsp_data),
    .rsp_req_credit   (bk0_rsp_req_credit),
    .rsp_hoff_credit  (bk0_rsp_hoff_credit),
    .rsp_ready        (bk0_rsp_ready),
    .cfg_count_enable (count_enable),
    .cfg_count_clear  (count_clear),
    .sts_requests     (bank_counters[0]),
    .sts_grants       (bank_counters[1]),
    .sts_nacks        (bank_counters[2]),
    .sts_writebacks   (bank_counters[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: BANK_CHAINS]),
    .scan_out         (scan_out[0 +: BANK_CHAINS])
  );

  dir_bank u_bank1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .req_valid        (bk1_req_valid),
    .req_opcode       (bk1_req_opcode),
    .req_agent        (bk1_req_agent),
    .req_tag          (bk1_req_tag),
    .req_addr         (bk1_req_addr),
    .req_data_valid   (bk1_req_data_valid),
    .req_data         (bk1_req_data),
    .req_wb_done      (bk1_req_wb_done),
    .req_wb_done_addr (bk1_req_wb_done_addr),
    .req_rsp_credit   (bk1_req_rsp_credit),
    .rsp_hdr_valid    (bk1_rsp_hdr_valid),
    .rsp_opcode       (bk1_rsp_opcode),
    .rsp_status       (bk1_rsp_status),
    .rsp_agent        (bk1_rsp_agent),
    .rsp_tag          (bk1_rsp_tag),
    .rsp_addr         (bk1_rsp_addr),
    .rsp_wb           (bk1_rsp_wb),
    .rsp_data_valid   (bk1_rsp_data_valid),
    .rsp_data         (bk1_rsp_data),
    .rsp_req_credit   (bk1_rsp_req_credit),
    .rsp_hoff_credit  (bk1_rsp_hoff_credit),
    .rsp_ready        (bk1_rsp_ready),
    .cfg_count_enable (count_enable),
    .cfg_count_clear  (count_clear),
    .sts_requests     (bank_counters[4]),
    .sts_grants       (bank_counters[5]),
    .sts_nacks        (bank_counters[6]),
    .sts_writebacks   (bank_counters[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (scan_out[BANK_CHAINS +: BANK_CHAINS])
  );

  dir_bank u_bank2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .req_valid        (bk2_req_valid),
    .req_opcode       (bk2_req_opcode),
    .req_agent        (bk2_req_agent),
    .req_tag          (bk2_req_tag),
    .req_addr         (bk2_req_addr),
    .req_data_valid   (bk2_req_data_valid),
    .req_data         (bk2_req_data),
    .req_wb_done      (bk2_req_wb_done),
    .req_wb_done_addr (bk2_req_wb_done_addr),
    .req_rsp_credit   (bk2_req_rsp_credit),
    .rsp_hdr_valid    (bk2_rsp_hdr_valid),
    .rsp_opcode       (bk2_rsp_opcode),
    .rsp_status       (bk2_rsp_status),
    .rsp_agent        (bk2_rsp_agent),
    .rsp_tag          (bk2_rsp_tag),
    .rsp_addr         (bk2_rsp_addr),
    .rsp_wb           (bk2_rsp_wb),
    .rsp_data_valid   (bk2_rsp_data_valid),
    .rsp_data         (bk2_rsp_data),
    .rsp_req_credit   (bk2_rsp_req_credit),
    .rsp_hoff_credit  (bk2_rsp_hoff_credit),
    .rsp_ready        (bk2_rsp_ready),
    .cfg_count_enable (count_enable),
    .cfg_count_clear  (count_clear),
    .sts_requests     (bank_counters[8]),
    .sts_grants       (bank_counters[9]),
    .sts_nacks        (bank_counters[10]),
    .sts_writebacks   (bank_counters[11]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  dir_bank u_bank3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .req_valid        (bk3_req_valid),
    .req_opcode       (bk3_req_opcode),
    .req_agent        (bk3_req_agent),
    .req_tag          (bk3_req_tag),
    .req_addr         (bk3_req_addr),
    .req_data_valid   (bk3_req_data_valid),
    .req_data         (bk3_req_data),
    .req_wb_done      (bk3_req_wb_done),
    .req_wb_done_addr (bk3_req_wb_done_addr),
    .req_rsp_credit   (bk3_req_rsp_credit),
    .rsp_hdr_valid    (bk3_rsp_hdr_valid),
    .rsp_opcode       (bk3_rsp_opcode),
    .rsp_status       (bk3_rsp_status),
    .rsp_agent        (bk3_rsp_agent),
    .rsp_tag          (bk3_rsp_tag),
    .rsp_addr         (bk3_rsp_addr),
    .rsp_wb           (bk3_rsp_wb),
    .rsp_data_valid   (bk3_rsp_data_valid),
    .rsp_data         (bk3_rsp_data),
    .rsp_req_credit   (bk3_rsp_req_credit),
    .rsp_hoff_credit  (bk3_rsp_hoff_credit),
    .rsp_ready        (bk3_rsp_ready),
    .cfg_count_enable (count_enable),
    .cfg_count_clear  (count_clear),
    .sts_requests     (bank_counters[12]),
    .sts_grants       (bank_counters[13]),
    .sts_nacks        (bank_counters[14]),
    .sts_writebacks   (bank_counters[15]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out         (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // ----------------------------------------------------------------------------
  // Write-back stage
  // ----------------------------------------------------------------------------

  dir_top_writeback u_writeback (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (switch_wb_valid),
    .in_addr   (switch_wb_addr),
    .in_data   (switch_wb_data),
    .in_last   (switch_wb_last),
    .in_credit (switch_wb_credit),
    .in_done   (switch_wb_done),
    .out_valid (wb_valid),
    .out_ready (wb_ready),
    .out_addr  (wb_addr),
    .out_data  (wb_data),
    .out_last  (wb_last)
  );

  // ----------------------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------------------

  // The bus has no flow control, so pt_rst_n clears the valid bits directly on
  // the edge that samples it, and the beat in the first cycle after it passes.
  always_ff @(posedge fabric_clk) begin
    pt_stage1 <= {pt_in[PT_VALID] & pt_rst_n, pt_in[PT_VALID-1:0]};
    pt_stage2 <= {pt_stage1[PT_VALID] & pt_rst_n, pt_stage1[PT_VALID-1:0]};
  end

  assign pt_out = pt_stage2;

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
