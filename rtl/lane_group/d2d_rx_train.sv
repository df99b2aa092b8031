// ----------------------------------------------------------------------------
// d2d_rx_train.sv : receiver deskew training and verification
// ----------------------------------------------------------------------------
module d2d_rx_train #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        retrain,
  input  logic        deskew_override,
  input  logic [79:0] deskew_setting,
  input  logic [19:0] lane_found,
  input  logic [19:0] frame_aligned,
  input  logic [19:0] frame_deskewed,
  output logic        search_restart,
  output logic [79:0] delay,
  output logic        trained
);

  localparam logic [3:0] LAST       = 4'(DEPTH - 1);
  localparam logic [3:0] FLUSH_LAST = 4'(DEPTH + 1);

  // states
  localparam logic [2:0] ALIGN   = 3'd0;
  localparam logic [2:0] FRAME   = 3'd1;
  localparam logic [2:0] WINDOW  = 3'd2;
  localparam logic [2:0] MEASURE = 3'd3;
  localparam logic [2:0] VERIFY  = 3'd4;
  localparam logic [2:0] DONE    = 3'd5;
  localparam logic [2:0] FLUSH   = 3'd6;

  logic [2:0]       state;
  logic [3:0]       index;
  logic [3:0]       latest;
  logic [19:0]      seen;
  logic [19:0]      arriving;
  logic [19:0][3:0] arrival;
  logic [5:0]       timeout;
  logic             verify_pass;
  logic             verify_fail;

  assign arriving = frame_aligned & ~seen;

  // verification: the next frame leaves deskew on every lane at once
  assign verify_pass    = (state == VERIFY) & (&frame_deskewed);
  assign verify_fail    = (state == VERIFY) & !verify_pass & ((|frame_deskewed) | (timeout == 6'd63));
  assign search_restart = retrain | verify_fail;

  // With the deskew override, trained waits until the pipeline has refilled
  // with the new settings, so no stale byte is decoded as a control flit.
  always_ff @(posedge clk) begin
    if (!rst_n || retrain) begin
      state   <= ALIGN;
      trained <= 1'b0;
    end else begin
      case (state)
        ALIGN: begin
          if (&lane_found) begin
            state <= deskew_override ? FLUSH : FRAME;
          end
        end
        FLUSH: begin
          if (index == FLUSH_LAST) begin
            state   <= DONE;
            trained <= 1'b1;
          end
        end
        FRAME: begin
          if (|frame_aligned) begin
            state <= WINDOW;
          end
        end
        WINDOW: begin
          if (index == LAST) begin
            state <= MEASURE;
          end
        end
        MEASURE: begin
          state <= (&seen) ? VERIFY : FRAME;
        end
        VERIFY: begin
          if (verify_pass) begin
            state   <= DONE;
            trained <= 1'b1;
          end else if (verify_fail) begin
            state <= ALIGN;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // arrival window, started by the first lane frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen    <= 20'd0;
      index   <= 4'd0;
      latest  <= 4'd0;
      timeout <= 6'd0;
    end else begin
      if (state == ALIGN) begin
        index <= 4'd0;
      end else if (state == FLUSH) begin
        index <= index + 4'd1;
      end else if (state == FRAME) begin
        seen   <= frame_aligned;
        index  <= 4'd1;
        latest <= 4'd0;
      end else if (state == WINDOW) begin
        seen  <= seen | frame_aligned;
        index <= index + 4'd1;
        if (|arriving) begin
          latest <= index;
        end
      end
      timeout <= (state == VERIFY) ? timeout + 6'd1 : 6'd0;
    end
  end

  for (genvar lane = 0; lane < 20; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival[lane] <= 4'd0;
      end else if (state == FRAME) begin
        arrival[lane] <= 4'd0;
      end else if (state == WINDOW && arriving[lane]) begin
        arrival[lane] <= index;
      end
    end

    // delay = latest arrival - own arrival, or the given setting, where
    // settings beyond the last tap read as the last tap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay[4*lane +: 4] <= 4'd0;
      end else if (state == ALIGN && (&lane_found) && deskew_override) begin
        delay[4*lane +: 4] <= (deskew_setting[4*lane +: 4] > LAST) ? LAST : deskew_setting[4*lane +: 4];
      end else if (state == MEASURE && (&seen)) begin
        delay[4*lane +: 4] <= latest - arrival[lane];
      end
    end
  end

endmodule
