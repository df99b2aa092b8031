// ----------------------------------------------------------------------------
// d2d_rx_decode.sv : released flit check, correction and tile_rx registers
// ----------------------------------------------------------------------------
module d2d_rx_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [167:0] read_entry,
  input  logic         read_valid,
  input  logic         read_miss,
  input  logic [7:0]   read_time,
  input  logic         occupancy_slip,
  output logic [127:0] tile_rx_data,
  output logic [3:0]   tile_rx_valid,
  output logic [3:0]   err_corrected,
  output logic [3:0]   err_uncorrected,
  output logic         err_slip
);

  logic              time_match;
  logic              deliver_now;
  logic              slip_now;
  logic [3:0][5:0]   syndrome_now;
  logic [3:0]        parity_now;
  logic [3:0][32:0]  raw_now;
  logic [3:0][32:0]  info_now;
  logic [3:0]        single_now;
  logic [3:0]        double_now;
  logic [3:0][5:0]   syndrome;
  logic [3:0]        parity;
  logic [3:0][32:0]  raw;
  logic [3:0]        single_error;
  logic [3:0]        double_error;
  logic              deliver;
  logic              slip;
  logic [3:0][32:0]  info;
  logic [3:0]        single_again;
  logic [3:0]        double_again;

  // ==========================================================================
  // R9: timestamp check, syndromes and error flags
  // ==========================================================================

  assign time_match  = (read_entry[167:160] == read_time);
  assign deliver_now = read_valid & time_match;
  assign slip_now    = read_miss | (read_valid & !time_match);

  for (genvar column = 0; column < 4; column++) begin : g_check
    d2d_secded_syndrome u_syndrome (
      .codeword (read_entry[40*column +: 40]),
      .syndrome (syndrome_now[column]),
      .parity   (parity_now[column]),
      .info_raw (raw_now[column])
    );

    d2d_secded_correct u_flags (
      .info_raw     (raw_now[column]),
      .syndrome     (syndrome_now[column]),
      .parity       (parity_now[column]),
      .info         (info_now[column]),
      .single_error (single_now[column]),
      .double_error (double_now[column])
    );
  end

  always_ff @(posedge clk) begin
    syndrome     <= syndrome_now;
    parity       <= parity_now;
    raw          <= raw_now;
    single_error <= single_now;
    double_error <= double_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver <= 1'b0;
      slip    <= 1'b0;
    end else begin
      deliver <= deliver_now;
      slip    <= slip_now;
    end
  end

  // ==========================================================================
  // R10: correction and tile_rx port registers
  // ==========================================================================

  for (genvar column = 0; column < 4; column++) begin : g_correct
    d2d_secded_correct u_correct (
      .info_raw     (raw[column]),
      .syndrome     (syndrome[column]),
      .parity       (parity[column]),
      .info         (info[column]),
      .single_error (single_again[column]),
      .double_error (double_again[column])
    );

    // A double error is delivered as received, with its valid set.
    always_ff @(posedge clk) begin
      tile_rx_data[32*column +: 32] <= deliver ? info[column][31:0] : 32'h00000000;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_rx_valid[column]   <= 1'b0;
        err_corrected[column]   <= 1'b0;
        err_uncorrected[column] <= 1'b0;
      end else begin
        tile_rx_valid[column]   <= deliver & (double_error[column] | info[column][32]);
        err_corrected[column]   <= deliver & single_error[column];
        err_uncorrected[column] <= deliver & double_error[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_slip <= 1'b0;
    end else begin
      err_slip <= slip | occupancy_slip;
    end
  end

endmodule
