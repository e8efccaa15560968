// ----------------------------------------------------------------------------
// dir_switch_writeback.sv  Write-back output and write-back done return
// ----------------------------------------------------------------------------

module dir_switch_writeback
  import dir_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   state_rst_n,
  input  logic                                   output_rst_n,

  // heads of the response buffers
  input  logic [NUM_BANKS-1:0]                   candidate,
  input  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0]  addr,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]       data,
  output logic [NUM_BANKS-1:0]                   select,
  output logic                                   conflict,

  // write-back channel to the top's stage
  output logic                                   wb_valid,
  output logic [LINE_ADDR_W-1:0]                 wb_addr,
  output logic [DATA_W-1:0]                      wb_data,
  output logic                                   wb_last,
  input  logic                                   wb_credit,
  input  logic                                   wb_done,

  // write-back done to the banks
  output logic [NUM_BANKS-1:0]                   done,
  output logic [LINE_ADDR_W-1:0]                 done_addr
);

  localparam int STAGE_COUNT_W = $clog2(WB_STAGE_DEPTH + 1);

  // A line is sent only with two stage credits, and the top returns the last
  // beat's credit with its done. A line whose first beat has returned its
  // credit still holds one, so no more lines than this await their done.
  localparam int RECORD_DEPTH  = (WB_STAGE_DEPTH + 1) / 2;
  localparam int RECORD_W      = NUM_BANKS + LINE_ADDR_W;

  // ----------------------------------------------------------------------------
  // Stage credits
  // ----------------------------------------------------------------------------

  logic                     credit_q;
  logic [STAGE_COUNT_W-1:0] count_q;
  logic                     line_available;

  assign line_available = (count_q > STAGE_COUNT_W'(1)) | ((count_q != '0) & credit_q);

  // ----------------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------------

  // A line holds the output for its second beat in the next cycle.
  logic                 lock_q;
  logic [NUM_BANKS-1:0] lock_bank_q;
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] grant;
  logic                 granted;

  assign eligible = candidate & {NUM_BANKS{line_available & !lock_q}};

  dir_switch_arbiter u_arbiter (
    .core_clk    (core_clk),
    .state_rst_n (state_rst_n),
    .eligible    (eligible),
    .grant       (grant),
    .conflict    (conflict)
  );

  assign granted = (grant != '0);
  assign select  = grant | (lock_bank_q & {NUM_BANKS{lock_q}});

  always_ff @(posedge core_clk) begin
    if (!state_rst_n) begin
      credit_q    <= 1'b0;
      count_q     <= '0;
      lock_q      <= 1'b0;
      lock_bank_q <= '0;
    end else begin
      credit_q    <= wb_credit;
      count_q     <= count_q + STAGE_COUNT_W'(credit_q) - (granted ? STAGE_COUNT_W'(2) : '0);
      lock_q      <= granted;
      lock_bank_q <= grant;
    end
  end

  // ----------------------------------------------------------------------------
  // Crossbar into the output registers
  // ----------------------------------------------------------------------------

  logic [LINE_ADDR_W-1:0] addr_next;
  logic [DATA_W-1:0]      data_next;

  always_comb begin
    addr_next = '0;
    data_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      addr_next = addr_next | ({LINE_ADDR_W{grant[b]}} & addr[b]);
      data_next = data_next | ({DATA_W{select[b]}} & data[b]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!output_rst_n) begin
      wb_valid <= 1'b0;
      wb_last  <= 1'b0;
    end else begin
      wb_valid <= granted | lock_q;
      wb_last  <= lock_q;
    end
  end

  // the second beat repeats the line address
  always_ff @(posedge core_clk) begin
    if (!lock_q) begin
      wb_addr <= addr_next;
    end
    wb_data <= data_next;
  end

  // ----------------------------------------------------------------------------
  // Record of lines awaiting their done
  // ----------------------------------------------------------------------------

  logic                    done_q;
  logic [RECORD_W-1:0]     record_q [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] record_read_q;
  logic [RECORD_DEPTH-1:0] record_write_q;
  logic [RECORD_W-1:0]     record_head;

  always_comb begin
    record_head = '0;
    for (int k = 0; k < RECORD_DEPTH; k++) begin
      record_head = record_head | ({RECORD_W{record_read_q[k]}} & record_q[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!state_rst_n) begin
      done_q         <= 1'b0;
      record_read_q  <= RECORD_DEPTH'(1);
      record_write_q <= RECORD_DEPTH'(1);
    end else begin
      done_q <= wb_done;
      if (done_q) begin
        record_read_q <= {record_read_q[RECORD_DEPTH-2:0], record_read_q[RECORD_DEPTH-1]};
      end
      if (granted) begin
        record_write_q <= {record_write_q[RECORD_DEPTH-2:0], record_write_q[RECORD_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < RECORD_DEPTH; k++) begin
      if (granted & record_write_q[k]) begin
        record_q[k] <= {grant, addr_next};
      end
    end
  end

  // done pulse to the bank that sent the line
  always_ff @(posedge core_clk) begin
    if (!output_rst_n) begin
      done <= '0;
    end else begin
      done <= record_head[LINE_ADDR_W +: NUM_BANKS] & {NUM_BANKS{done_q}};
    end
  end

  always_ff @(posedge core_clk) begin
    done_addr <= record_head[LINE_ADDR_W-1:0];
  end

endmodule
