// ----------------------------------------------------------------------------
// dir_reset_sync.sv  Reset synchronizer with synchronous assertion stages
// ----------------------------------------------------------------------------

module dir_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic early_rst_n,
  output logic clear_n
);

  logic meta_n;
  logic sync_n;
  logic hold_n;
  logic stage_n;

  // synchronizer: asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Two plain stages follow, so that the logic also sees the assertion on a clock edge.
  always_ff @(posedge clk) begin
    hold_n  <= sync_n;
    stage_n <= hold_n;
  end

  assign sync_rst_n  = stage_n | scan_mode;

  // One cycle ahead of sync_rst_n, so that a register loaded from it holds the
  // reset that the logic sees in the same cycle.
  assign early_rst_n = hold_n | scan_mode;

  // Low from the moment the port falls until the second clock edge after its
  // release, for outputs that a reset must take low at once.
  assign clear_n = sync_n | scan_mode;

endmodule
