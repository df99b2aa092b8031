// ----------------------------------------------------------------------------
// d2d_secded_syndrome.sv : SEC-DED (40,33) syndrome and parity
// ----------------------------------------------------------------------------
module d2d_secded_syndrome (
  input  logic [39:0] codeword,
  output logic [5:0]  syndrome,
  output logic        parity,
  output logic [32:0] info_raw
);

  localparam logic [39:0] COVER0 = 40'hAAAAAAAAAA;
  localparam logic [39:0] COVER1 = 40'hCCCCCCCCCC;
  localparam logic [39:0] COVER2 = 40'hF0F0F0F0F0;
  localparam logic [39:0] COVER3 = 40'h00FF00FF00;
  localparam logic [39:0] COVER4 = 40'h00FFFF0000;
  localparam logic [39:0] COVER5 = 40'hFF00000000;

  assign syndrome[0] = ^(codeword & COVER0);
  assign syndrome[1] = ^(codeword & COVER1);
  assign syndrome[2] = ^(codeword & COVER2);
  assign syndrome[3] = ^(codeword & COVER3);
  assign syndrome[4] = ^(codeword & COVER4);
  assign syndrome[5] = ^(codeword & COVER5);

  assign parity = ^codeword;

  assign info_raw = {codeword[39:33], codeword[31:17], codeword[15:9], codeword[7:5], codeword[3]};

endmodule
