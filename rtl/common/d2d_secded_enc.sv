// ----------------------------------------------------------------------------
// d2d_secded_enc.sv : SEC-DED (40,33) encoder
// ----------------------------------------------------------------------------
module d2d_secded_enc (
  input  logic [32:0] info,
  output logic [39:0] codeword
);

  // positions covered by each Hamming check bit
  localparam logic [39:0] COVER0 = 40'hAAAAAAAAAA;
  localparam logic [39:0] COVER1 = 40'hCCCCCCCCCC;
  localparam logic [39:0] COVER2 = 40'hF0F0F0F0F0;
  localparam logic [39:0] COVER3 = 40'h00FF00FF00;
  localparam logic [39:0] COVER4 = 40'h00FFFF0000;
  localparam logic [39:0] COVER5 = 40'hFF00000000;

  logic [39:0] placed;
  logic [5:0]  check;
  logic [39:1] hamming;

  // info bits at the positions that are not powers of two
  assign placed = {info[32:26], 1'b0, info[25:11], 1'b0, info[10:4], 1'b0, info[3:1], 1'b0, info[0], 3'b000};

  // check bits
  assign check[0] = ^(placed & COVER0);
  assign check[1] = ^(placed & COVER1);
  assign check[2] = ^(placed & COVER2);
  assign check[3] = ^(placed & COVER3);
  assign check[4] = ^(placed & COVER4);
  assign check[5] = ^(placed & COVER5);

  assign hamming = {placed[39:33], check[5], placed[31:17], check[4], placed[15:9], check[3], placed[7:5], check[2], placed[3], check[1], check[0]};

  // overall parity at position 0
  assign codeword = {hamming, ^hamming};

endmodule
