// ----------------------------------------------------------------------------
// d2d_secded_dec.sv : SEC-DED (40,33) decoder
// ----------------------------------------------------------------------------
module d2d_secded_dec (
  input  logic [39:0] codeword,
  output logic [32:0] info,
  output logic        single_error,
  output logic        double_error
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [32:0] info_raw;

  d2d_secded_syndrome u_syndrome (
    .codeword (codeword),
    .syndrome (syndrome),
    .parity   (parity),
    .info_raw (info_raw)
  );

  d2d_secded_correct u_correct (
    .info_raw     (info_raw),
    .syndrome     (syndrome),
    .parity       (parity),
    .info         (info),
    .single_error (single_error),
    .double_error (double_error)
  );

endmodule
