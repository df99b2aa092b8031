// ----------------------------------------------------------------------------
// d2d_rx_control_decode.sv : marker, echo and status flit decode
// ----------------------------------------------------------------------------
module d2d_rx_control_decode (
  input  logic        clk,
  input  logic        trained,
  input  logic [39:0] codeword_next,
  input  logic [39:0] codeword,
  output logic        good_marker,
  output logic        good_echo,
  output logic        good_status,
  output logic        flag,
  output logic        request,
  output logic [7:0]  field_time
);

  logic [5:0]  syndrome_next;
  logic        parity_next;
  logic [32:0] info_next;
  logic [5:0]  syndrome;
  logic        parity;
  logic [32:0] info_raw;
  logic [32:0] info;
  logic        single_error;
  logic        double_error;
  logic        control;
  logic [3:0]  kind;

  // The syndrome is taken from the deskew multiplexer ahead of the R3
  // register, so the pair check and the timestamp load fit in R4.
  d2d_secded_syndrome u_syndrome (
    .codeword (codeword_next),
    .syndrome (syndrome_next),
    .parity   (parity_next),
    .info_raw (info_next)
  );

  always_ff @(posedge clk) begin
    syndrome <= syndrome_next;
    parity   <= parity_next;
  end

  // correction of the R3 codeword
  assign info_raw = {codeword[39:33], codeword[31:17], codeword[15:9], codeword[7:5], codeword[3]};

  d2d_secded_correct u_correct (
    .info_raw     (info_raw),
    .syndrome     (syndrome),
    .parity       (parity),
    .info         (info),
    .single_error (single_error),
    .double_error (double_error)
  );

  // flit kind
  assign control = trained & !double_error & !info[32];
  assign kind    = info[31:28];

  assign good_status = control & (kind == 4'h1);
  assign good_marker = control & (kind == 4'h2);
  assign good_echo   = control & (kind == 4'h3);
  assign flag        = info[27];
  assign request     = info[26];
  assign field_time  = info[7:0];

endmodule
