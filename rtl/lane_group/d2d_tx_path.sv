// ----------------------------------------------------------------------------
// d2d_tx_path.sv : transmit encode, framing, lane map and pre-skew
// ----------------------------------------------------------------------------
module d2d_tx_path #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tile_tx_data,
  input  logic [3:0]   tile_tx_valid,
  input  logic         tx_open,
  input  logic         train,
  input  logic         marker_request,
  input  logic         lock_state,
  input  logic         lock_request,
  input  logic         rx_trained,
  input  logic         echo_request,
  input  logic [7:0]   echo_ts,
  input  logic [7:0]   sched_count,
  input  logic [79:0]  preskew,
  output logic [3:0]   dropped_words,
  output logic [7:0]   sent_time,
  output logic [159:0] phy_tx_data
);

  logic [127:0] word_data;
  logic [3:0]   word_valid;
  logic         send_data;
  logic         send_frame;
  logic [32:0]  control_info;
  logic [3:0]   word_sent;
  logic [32:0]  column_info [4];
  logic [39:0]  column_code [4];
  logic [39:0]  control_code;
  logic [39:0]  codeword [4];
  logic [159:0] flit;
  logic [159:0] encoded;

  // T1 tile_tx port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 4'd0;
    end else begin
      word_valid <= tile_tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= tile_tx_data;
  end

  // flit kind
  d2d_tx_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .train          (train),
    .marker_request (marker_request),
    .lock_state     (lock_state),
    .lock_request   (lock_request),
    .rx_trained     (rx_trained),
    .echo_request   (echo_request),
    .echo_ts        (echo_ts),
    .sched_count    (sched_count),
    .send_data      (send_data),
    .send_frame     (send_frame),
    .control_info   (control_info),
    .sent_time      (sent_time)
  );

  // Words that lose their slot to a control flit are dropped and counted
  // like words offered while tile_tx is closed.
  assign word_sent     = word_valid & {4{tx_open & send_data}};
  assign dropped_words = word_valid & ~word_sent;

  // T2 encoders
  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_info[column] = {word_sent[column], word_data[32*column +: 32] & {32{word_sent[column]}}};

    d2d_secded_enc u_enc (
      .info     (column_info[column]),
      .codeword (column_code[column])
    );
  end

  d2d_secded_enc u_control_enc (
    .info     (control_info),
    .codeword (control_code)
  );

  // Column 0 encodes zero info in a control cycle and the control encoder
  // encodes zero in every other cycle. Zero info gives the all-zero
  // codeword, so the two codes are simply ORed.
  assign codeword[0] = column_code[0] | control_code;
  assign codeword[1] = column_code[1];
  assign codeword[2] = column_code[2];
  assign codeword[3] = column_code[3];

  // lane map
  for (genvar lane = 0; lane < 20; lane++) begin : g_map
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign encoded[8*lane + bit_index] = codeword[bit_index / 2][2*lane + bit_index % 2];
    end
  end

  // T2 register
  always_ff @(posedge clk) begin
    flit <= encoded | {160{send_frame}};
  end

  // T3 pre-skew and T4 port registers
  for (genvar lane = 0; lane < 20; lane++) begin : g_lane
    d2d_preskew_lane #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_preskew (
      .clk      (clk),
      .setting  (preskew[4*lane +: 4]),
      .lane_in  (flit[8*lane +: 8]),
      .lane_out (phy_tx_data[8*lane +: 8])
    );
  end

endmodule
