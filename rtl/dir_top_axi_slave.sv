// ----------------------------------------------------------------------------
// dir_top_axi_slave.sv  AXI4-Lite slave for the register file
// ----------------------------------------------------------------------------

module dir_top_axi_slave
  import dir_pkg::*;
(
  input  logic                    axi_clk,
  input  logic                    axi_reset_n,
  input  logic                    axi_reset_early_n,
  input  logic                    axi_clear_n,
  input  logic                    core_reset_early_n,

  // AXI4-Lite
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [AXI_ADDR_W-1:0]   axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [AXI_DATA_W-1:0]   axi_wdata,
  input  logic [AXI_DATA_W/8-1:0] axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [AXI_ADDR_W-1:0]   axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [AXI_DATA_W-1:0]   axi_rdata,
  output logic [1:0]              axi_rresp,

  // register file
  output logic                    write_enable,
  output logic [AXI_ADDR_W-1:0]   write_address,
  output logic [AXI_DATA_W-1:0]   write_data,
  output logic [AXI_DATA_W/8-1:0] write_strobe,
  input  logic                    write_error,
  output logic [AXI_ADDR_W-1:0]   read_address,
  input  logic [AXI_DATA_W-1:0]   read_data,
  input  logic                    read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic access_enable;
  logic bvalid_q;
  logic rvalid_q;
  logic address_held;
  logic data_held;
  logic address_accept;
  logic data_accept;
  logic read_accept;

  // ----------------------------------------------------------------------------
  // Access enable
  // ----------------------------------------------------------------------------

  // Loaded from the early copies of both resets, so that a transfer is taken only
  // if the slave and the core logic are out of reset in the first core cycle of
  // the AXI cycle, and the ready outputs change only on AXI edges.
  always_ff @(posedge axi_clk) begin
    access_enable <= axi_reset_early_n & core_reset_early_n;
  end

  assign axi_awready = access_enable & ~address_held & ~bvalid_q;
  assign axi_wready  = access_enable & ~data_held & ~bvalid_q;
  assign axi_arready = access_enable & ~rvalid_q;

  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept    = axi_wvalid & axi_wready;
  assign read_accept    = axi_arvalid & axi_arready;

  // ----------------------------------------------------------------------------
  // Write address and data
  // ----------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else if (write_enable) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      if (address_accept) begin
        address_held <= 1'b1;
      end

      if (data_accept) begin
        data_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      write_address <= axi_awaddr;
    end

    if (data_accept) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // The register file writes on the AXI edge that ends this cycle.
  assign write_enable = address_held & data_held & axi_reset_n;

  // ----------------------------------------------------------------------------
  // Response valids
  // ----------------------------------------------------------------------------

  // A slave drives BVALID and RVALID low during reset (AMBA AXI, section
  // A3.1.2). The synchronizer's asynchronously cleared stage takes both low
  // when axi_rst_n falls, ahead of the registers' own reset, and holds them low
  // until its second edge after the release, by which the registers are
  // cleared. A response ends only when its valid was on the port.
  assign axi_bvalid = bvalid_q & axi_clear_n;
  assign axi_rvalid = rvalid_q & axi_clear_n;

  // ----------------------------------------------------------------------------
  // Write response
  // ----------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      bvalid_q  <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_enable) begin
      bvalid_q  <= 1'b1;
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready & axi_bvalid) begin
      bvalid_q  <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------------------

  assign read_address = axi_araddr;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      rvalid_q  <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      rvalid_q  <= 1'b1;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready & axi_rvalid) begin
      rvalid_q  <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      axi_rdata <= read_data;
    end
  end

endmodule
