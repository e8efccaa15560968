// ----------------------------------------------------------------------------
// four_state_reset_sync_open.sv  Reset synchronizer that never asserts
// ----------------------------------------------------------------------------

// The asynchronous clear is missing, so the synchronizer leaves reset from an
// unknown state without ever asserting it, and the logic behind it is never
// cleared. four_state_sim must report the unknown outputs.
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

  always_ff @(posedge clk) begin
    meta_n  <= 1'b1;
    sync_n  <= meta_n;
    hold_n  <= sync_n;
    stage_n <= hold_n;
  end

  assign sync_rst_n  = stage_n | scan_mode;
  assign early_rst_n = hold_n | scan_mode;
  assign clear_n     = sync_n | scan_mode;

endmodule
