// ----------------------------------------------------------------------------
// d2d_ref_model.sv : extender reference model and scoreboard
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package d2d_ref_model;

  // ==========================================================================
  // Sizes and latencies
  // ==========================================================================
  localparam int LANES          = 20;
  localparam int COLUMNS        = 4;
  localparam int GROUPS         = 8;

  // A word on tile_tx in the cycle with schedule count s reaches the other
  // die's tile_rx in the cycle with count s + L + DELIVERY_DELAY.
  localparam int DELIVERY_DELAY = 5;

  // tile_tx port to phy_tx port with zero pre-skew
  localparam int TX_PIPELINE    = 3;

  // send timestamp to release on tile_rx, less L
  localparam int RELEASE_DELAY  = DELIVERY_DELAY - 1;

  localparam int RX_LATENCY_MAX = 16;
  localparam int WINDOW_MIN     = 4;
  localparam int WINDOW_MAX     = 53;

  // occupancy monitor limit, entries either side of the value at opening
  localparam int OCCUPANCY_DRIFT = 5;

  // ==========================================================================
  // Start count and retrain limit
  // ==========================================================================
  // After the start count a lane group that waits counts a tick whenever the
  // low 10 bits of the epoch are 0. It gives up at the tick that finds three,
  // and its closing TRAIN reports the lock error at the second tick after.
  localparam int LIMIT_PERIOD  = 1024;
  localparam int LIMIT_TICKS   = 3;
  localparam int CLOSING_TICKS = 2;

  // both dies in RUN or both in ERROR, from the start count
  localparam int START_BOUND   = 6400;
  // lock error after a retrain from RUN that cannot finish
  localparam int RETRAIN_BOUND = 6144;

  typedef logic [39:0]        codeword_t;
  typedef logic [3:0][39:0]   flit_codewords_t;
  typedef logic [159:0]       flit_t;

  typedef enum logic [2:0] {
    KIND_DATA, KIND_STATUS, KIND_MARKER, KIND_ECHO, KIND_FRAME, KIND_BAD
  } flit_kind_t;

  typedef struct packed {
    logic [32:0] info;
    logic        corrected;
    logic        uncorrected;
  } decoded_t;

  // column words as the receiver hands them to tile_rx
  typedef struct packed {
    logic [3:0]   valid;
    logic [127:0] data;
    logic [3:0]   corrected;
    logic [3:0]   uncorrected;
  } delivery_t;

  typedef struct packed {
    flit_kind_t   kind;
    logic         cw0_bad;
    logic         flag;
    logic         request;
    logic [7:0]   stamp;
    delivery_t    words;
  } received_t;

  // ==========================================================================
  // SEC-DED (40,33)
  // ==========================================================================
  function automatic bit is_check_position(int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic codeword_t secded_encode(logic [32:0] info);
    codeword_t word;
    int        k;
    word = '0;
    k    = 0;
    for (int position = 1; position < 40; position++) begin
      if (!is_check_position(position)) begin
        word[position] = info[k];
        k++;
      end
    end
    for (int b = 0; b < 6; b++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 40; position++)
        if (!is_check_position(position) && position[b])
          parity ^= word[position];
      word[1 << b] = parity;
    end
    word[0] = ^word[39:1];
    return word;
  endfunction

  function automatic logic [32:0] secded_extract(codeword_t word);
    logic [32:0] info;
    int          k;
    k = 0;
    for (int position = 1; position < 40; position++) begin
      if (!is_check_position(position)) begin
        info[k] = word[position];
        k++;
      end
    end
    return info;
  endfunction

  function automatic decoded_t secded_decode(codeword_t word);
    decoded_t  result;
    int        syndrome;
    logic      parity;
    codeword_t fixed;
    syndrome = 0;
    for (int position = 1; position < 40; position++)
      if (word[position])
        syndrome ^= position;
    parity             = ^word;
    fixed              = word;
    result.corrected   = 1'b0;
    result.uncorrected = 1'b0;
    if (parity && syndrome <= 39) begin
      fixed[syndrome]  = ~fixed[syndrome];
      result.corrected = 1'b1;
    end else if (syndrome != 0) begin
      result.uncorrected = 1'b1;
    end
    result.info = secded_extract(fixed);
    return result;
  endfunction

  // ==========================================================================
  // Lane map
  // ==========================================================================
  // Lane l, lane bit b carries bit 2l + (b % 2) of codeword b / 2.
  function automatic flit_t lane_map(flit_codewords_t words);
    flit_t lanes;
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 8; b++)
        lanes[8*l + b] = words[b >> 1][2*l + (b & 1)];
    return lanes;
  endfunction

  function automatic flit_codewords_t lane_unmap(flit_t lanes);
    flit_codewords_t words;
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 8; b++)
        words[b >> 1][2*l + (b & 1)] = lanes[8*l + b];
    return words;
  endfunction

  // flit bit that carries codeword bit position of column
  function automatic int flit_bit(int column, int position);
    return 8 * (position >> 1) + 2 * column + (position & 1);
  endfunction

  // ==========================================================================
  // Flit builders
  // ==========================================================================
  function automatic flit_t data_flit(logic [3:0] valid, logic [127:0] data);
    flit_codewords_t words;
    for (int c = 0; c < COLUMNS; c++)
      words[c] = secded_encode({valid[c], valid[c] ? data[32*c +: 32] : 32'h0});
    return lane_map(words);
  endfunction

  function automatic flit_t control_flit(logic [3:0] code, logic flag, logic request,
                                         logic [7:0] stamp);
    flit_codewords_t words;
    words    = '0;
    words[0] = secded_encode({1'b0, code, flag, request, 18'h0, stamp});
    return lane_map(words);
  endfunction

  function automatic flit_t status_flit(logic trained);
    return control_flit(4'h1, trained, 1'b0, 8'h00);
  endfunction

  function automatic flit_t marker_flit(logic locked, logic request, logic [7:0] stamp);
    return control_flit(4'h2, locked, request, stamp);
  endfunction

  function automatic flit_t echo_flit(logic [7:0] stamp);
    return control_flit(4'h3, 1'b0, 1'b0, stamp);
  endfunction

  function automatic flit_t frame_flit();
    return {LANES{8'hFF}};
  endfunction

  // ==========================================================================
  // Receiver decode
  // ==========================================================================
  // Every codeword is decoded. A double error delivers the received data
  // bits with the valid driven high.
  function automatic delivery_t deliver(flit_t lanes);
    delivery_t       words;
    flit_codewords_t received;
    decoded_t        column;
    received = lane_unmap(lanes);
    for (int c = 0; c < COLUMNS; c++) begin
      column = secded_decode(received[c]);
      if (column.uncorrected) begin
        words.valid[c]         = 1'b1;
        words.data[32*c +: 32] = secded_extract(received[c]);
      end else begin
        words.valid[c]         = column.info[32];
        words.data[32*c +: 32] = column.info[31:0];
      end
      words.corrected[c]   = column.corrected;
      words.uncorrected[c] = column.uncorrected;
    end
    return words;
  endfunction

  function automatic received_t classify(flit_t lanes);
    received_t       result;
    flit_codewords_t received;
    decoded_t        column;
    decoded_t        head;
    logic            any_valid;
    received       = lane_unmap(lanes);
    result.words   = deliver(lanes);
    any_valid      = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      column = secded_decode(received[c]);
      if (!column.uncorrected && column.info[32])
        any_valid = 1'b1;
    end
    head           = secded_decode(received[0]);
    result.cw0_bad = head.uncorrected;
    result.flag    = head.info[27];
    result.request = head.info[26];
    result.stamp   = head.info[7:0];
    if (lanes == frame_flit())
      result.kind = KIND_FRAME;
    else if (any_valid)
      result.kind = KIND_DATA;
    else if (head.uncorrected)
      result.kind = KIND_BAD;
    else if (head.info[31:28] == 4'h1)
      result.kind = KIND_STATUS;
    else if (head.info[31:28] == 4'h2)
      result.kind = KIND_MARKER;
    else if (head.info[31:28] == 4'h3)
      result.kind = KIND_ECHO;
    else
      result.kind = KIND_DATA;
    return result;
  endfunction

  function automatic bit window_ok(int offset, int latency);
    int room;
    room = offset - latency;
    return room >= WINDOW_MIN && room <= WINDOW_MAX;
  endfunction

  // ==========================================================================
  // Scoreboard of one lane group
  // ==========================================================================
  // Flits sent by the neighbour are kept by send timestamp, words offered on
  // the extender's tile_tx by schedule count. Entries carry the bench cycle
  // in which they were made, so a stale entry never passes for a fresh one.
  class d2d_scoreboard;
    int          group;
    flit_t       sent_flit  [256];
    longint      sent_cycle [256];
    logic [3:0]  offer_valid [256];
    logic [127:0] offer_data [256];
    longint      offer_cycle [256];

    int unsigned delivered_words;
    int unsigned missing_words;
    int unsigned expected_corrected;
    int unsigned expected_uncorrected;
    int unsigned sent_words;
    int unsigned dropped_words;
    int unsigned errors;

    function new(int group_index);
      group = group_index;
      for (int i = 0; i < 256; i++) begin
        sent_flit[i]   = '0;
        sent_cycle[i]  = -1000;
        offer_valid[i] = '0;
        offer_data[i]  = '0;
        offer_cycle[i] = -1000;
      end
    endfunction

    function void record_sent(logic [7:0] stamp, flit_t lanes, longint cycle);
      sent_flit[stamp]  = lanes;
      sent_cycle[stamp] = cycle;
    endfunction

    function void record_offer(logic [7:0] count, logic [3:0] valid, logic [127:0] data,
                               longint cycle);
      offer_valid[count] = valid;
      for (int c = 0; c < COLUMNS; c++)
        offer_data[count][32*c +: 32] = valid[c] ? data[32*c +: 32] : 32'h0;
      offer_cycle[count] = cycle;
    endfunction

    // Words due on the extender's tile_rx in this cycle. A frame decodes as
    // four valid words 0xFFFFFFFF but carries none, so none is due.
    function delivery_t expected_rx(logic [7:0] count, int offset, longint cycle);
      logic [7:0] stamp;
      delivery_t  idle;
      stamp = count - 8'(offset) - 8'(RELEASE_DELAY);
      idle  = '0;
      if (sent_cycle[stamp] != cycle - offset - RELEASE_DELAY || sent_flit[stamp] == frame_flit())
        return idle;
      return deliver(sent_flit[stamp]);
    endfunction

    // a flit that the neighbour took from the extender with send timestamp
    // stamp must hold the words offered one cycle earlier, or none
    function bit offered_for(logic [7:0] stamp, longint cycle,
                             output logic [3:0] valid, output logic [127:0] data);
      logic [7:0] count;
      count = stamp - 8'd1;
      valid = offer_valid[count];
      data  = offer_data[count];
      return offer_cycle[count] < cycle && offer_cycle[count] > cycle - 120;
    endfunction
  endclass

endpackage
