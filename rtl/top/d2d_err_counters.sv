// ----------------------------------------------------------------------------
// d2d_err_counters.sv : error counter banks of the lane groups
// ----------------------------------------------------------------------------
module d2d_err_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the relays
  input  logic [31:0] err_corrected,
  input  logic [31:0] err_uncorrected,
  input  logic [7:0]  err_slip,
  input  logic [7:0]  err_framing,
  input  logic [23:0] err_dropped,
  input  logic [7:0]  err_irq,

  // register access, registered in the register file
  input  logic        counter_clear,
  input  logic        counter_read,
  input  logic [2:0]  counter_group,
  input  logic [3:0]  counter_index,
  output logic [15:0] counter_rdata,

  // interrupt events per lane group
  output logic [7:0]  group_event
);

  localparam int COUNTERS = 11;

  logic [31:0] corrected_q;
  logic [31:0] uncorrected_q;
  logic [7:0]  slip_q;
  logic [7:0]  framing_q;
  logic [23:0] dropped_q;
  logic [7:0]  irq_q;

  logic [15:0] count [8][COUNTERS];
  logic [15:0] group_rdata [8];

  // West-end capture of the relay outputs. They are reset because the relay
  // still holds the events of the cycle before a reset, and a reset of two
  // cycles would otherwise count them once it ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q   <= 32'd0;
      uncorrected_q <= 32'd0;
      slip_q        <= 8'd0;
      framing_q     <= 8'd0;
      dropped_q     <= 24'd0;
      irq_q         <= 8'd0;
    end else begin
      corrected_q   <= err_corrected;
      uncorrected_q <= err_uncorrected;
      slip_q        <= err_slip;
      framing_q     <= err_framing;
      dropped_q     <= err_dropped;
      irq_q         <= err_irq;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : gen_group
    logic [2:0]  increment [COUNTERS];
    logic        clear [COUNTERS];
    logic        group_selected;
    logic        any_event;
    logic        bank_enable;
    logic        bank_clk;
    logic [15:0] selected [COUNTERS];

    // increments per counter index
    for (genvar c = 0; c < 4; c++) begin : gen_column
      assign increment[c]     = {2'd0, corrected_q[4*g + c]};
      assign increment[4 + c] = {2'd0, uncorrected_q[4*g + c]};
    end
    assign increment[8]  = {2'd0, slip_q[g]};
    assign increment[9]  = {2'd0, framing_q[g]};
    assign increment[10] = dropped_q[3*g +: 3];

    assign group_selected = (counter_group == g[2:0]);

    // The bank clock runs only on an event or a clear of this lane group.
    // It also runs in reset, because the counters reset synchronously.
    assign any_event = (|corrected_q[4*g +: 4])
                     | (|uncorrected_q[4*g +: 4])
                     | slip_q[g]
                     | framing_q[g]
                     | (|dropped_q[3*g +: 3]);

    assign bank_enable = any_event | (counter_clear && group_selected) | !rst_n;

    d2d_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
      assign clear[k] = counter_clear && group_selected && (counter_index == k[3:0]);

      d2d_err_counter u_counter (
        .clk       (bank_clk),
        .rst_n     (rst_n),
        .increment (increment[k]),
        .clear     (clear[k]),
        .count     (count[g][k])
      );

      assign selected[k] = (counter_index == k[3:0]) ? count[g][k] : 16'd0;
    end

    // read select within the bank
    always_comb begin
      group_rdata[g] = 16'd0;
      for (int k = 0; k < COUNTERS; k++) begin
        group_rdata[g] = group_rdata[g] | selected[k];
      end
    end

    // interrupt event
    assign group_event[g] = any_event | irq_q[g];
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_rdata <= 16'd0;
    end else if (counter_read) begin
      counter_rdata <= group_rdata[counter_group];
    end else begin
      counter_rdata <= 16'd0;
    end
  end

endmodule
