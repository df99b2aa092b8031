// ----------------------------------------------------------------------------
// d2d_secded_correct.sv : SEC-DED (40,33) correction and error flags
// ----------------------------------------------------------------------------
module d2d_secded_correct (
  input  logic [32:0] info_raw,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic [32:0] info,
  output logic        single_error,
  output logic        double_error
);

  // flip the info bit whose position the syndrome names
  for (genvar index = 0; index < 33; index++) begin : g_info
    localparam int POSITION = index + 3 + int'(index >= 1) + int'(index >= 4) + int'(index >= 11) + int'(index >= 26);
    assign info[index] = info_raw[index] ^ (parity & (syndrome == 6'(POSITION)));
  end

  // A syndrome above 39 with odd parity names no position, so it is
  // reported as uncorrectable.
  assign single_error = parity & (syndrome < 6'd40);
  assign double_error = (!parity & (syndrome != 6'd0)) | (parity & (syndrome >= 6'd40));

endmodule
