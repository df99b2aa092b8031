// ----------------------------------------------------------------------------
// tb_secded.sv : SEC-DED (40,33) encoder and decoder check
// ----------------------------------------------------------------------------
module tb_secded;

  logic [32:0] info;
  logic [39:0] codeword;
  logic [39:0] received;
  logic [32:0] decoded;
  logic        single_error;
  logic        double_error;
  int          errors;
  int          checks;

  d2d_secded_enc u_enc (
    .info     (info),
    .codeword (codeword)
  );

  d2d_secded_dec u_dec (
    .codeword     (received),
    .info         (decoded),
    .single_error (single_error),
    .double_error (double_error)
  );

  // reference: info bits fill the non-power-of-two positions from 3 upward
  function automatic logic [39:0] reference_encode(input logic [32:0] value);
    logic [39:0] result;
    int          next;
    result = '0;
    next = 0;
    for (int position = 1; position < 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[position] = value[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < 40; position++) begin
        if (((position >> k) & 1) == 1 && position != (1 << k)) begin
          result[1 << k] = result[1 << k] ^ result[position];
        end
      end
    end
    result[0] = ^result[39:1];
    return result;
  endfunction

  task automatic expect_decode(input logic [32:0] value, input logic single_expected, input logic double_expected);
    #1;
    checks++;
    if (single_error !== single_expected || double_error !== double_expected) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL flags info=%h received=%h single=%b double=%b", value, received, single_error, double_error);
      end
    end else if (!double_expected && decoded !== value) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL data info=%h received=%h decoded=%h", value, received, decoded);
      end
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    for (int trial = 0; trial < 96; trial++) begin
      case (trial)
        0:       info = 33'h0_0000_0000;
        1:       info = 33'h1_FFFF_FFFF;
        default: info = {$urandom_range(1, 0) == 1, $urandom()};
      endcase
      if (trial >= 2 && trial < 35) begin
        info = 33'h1 << (trial - 2);
      end
      #1;
      checks++;
      if (codeword !== reference_encode(info)) begin
        errors++;
        $display("FAIL encode info=%h codeword=%h reference=%h", info, codeword, reference_encode(info));
      end

      // clean
      received = codeword;
      expect_decode(info, 1'b0, 1'b0);

      // every single error, position 0 included
      for (int first = 0; first < 40; first++) begin
        received = codeword ^ (40'h1 << first);
        expect_decode(info, 1'b1, 1'b0);
      end

      // every double error
      for (int first = 0; first < 40; first++) begin
        for (int second = first + 1; second < 40; second++) begin
          received = codeword ^ (40'h1 << first) ^ (40'h1 << second);
          expect_decode(info, 1'b0, 1'b1);
        end
      end
    end

    if (errors == 0) begin
      $display("tb_secded: %0d checks", checks);
      $display("tb_secded: 1 passed, 0 failed");
    end else begin
      $error("tb_secded: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
