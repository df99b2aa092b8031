// ----------------------------------------------------------------------------
// d2d_cfg_decoder.sv : configuration packet decoder and ring master
// ----------------------------------------------------------------------------
module d2d_cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reserved exchange column
  input  logic [31:0] tile_cfg_in_data,
  input  logic        tile_cfg_in_valid,
  output logic [31:0] tile_cfg_out_data,
  output logic        tile_cfg_out_valid,

  // ring toward partition 0
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // ring from the last return stage
  input  logic        ring_in_valid,
  input  logic        ring_in_done,
  input  logic [31:0] ring_in_data,

  // top registers
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,

  output logic        overflow_set
);

  localparam int          DEPTH      = 4;
  localparam logic [3:0]  TARGET_TOP = 4'd8;

  typedef enum logic [1:0] {
    EXEC_IDLE  = 2'd0,
    EXEC_RING  = 2'd1,
    EXEC_LOCAL = 2'd2
  } exec_t;

  logic        in_valid;
  logic [31:0] in_data;
  logic        data_pending;
  logic [3:0]  header_target;
  logic [7:0]  header_addr;

  logic        packet_valid;
  logic        packet_write;
  logic [3:0]  packet_target;
  logic [7:0]  packet_addr;
  logic [31:0] packet_data;

  logic [44:0] queue_entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        push;
  logic        pop;

  logic        head_write;
  logic [3:0]  head_target;
  logic [7:0]  head_addr;
  logic [31:0] head_data;

  exec_t       exec_state;
  logic        respond;
  logic [31:0] response_data;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tile_cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tile_cfg_in_data;
  end

  // packet assembly, a write header takes the next valid word as data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
    end else if (in_valid) begin
      data_pending <= !data_pending && in_data[31];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !data_pending) begin
      header_target <= in_data[27:24];
      header_addr   <= in_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= in_valid && (data_pending || !in_data[31]);
    end
  end

  always_ff @(posedge clk) begin
    packet_write  <= data_pending;
    packet_target <= data_pending ? header_target : in_data[27:24];
    packet_addr   <= data_pending ? header_addr : in_data[7:0];
    packet_data   <= data_pending ? in_data : 32'd0;
  end

  // Queue of complete packets. A packet leaves it when its execution ends,
  // so a packet that completes while four are unfinished is dropped.
  assign queue_full   = (queue_count == 3'(DEPTH));
  assign push         = packet_valid && !queue_full;
  assign overflow_set = packet_valid && queue_full;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [44:0] entry;

    d2d_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == i[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {packet_write, packet_target, packet_addr, packet_data};
    end

    assign queue_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  assign {head_write, head_target, head_addr, head_data} = queue_entry[read_pointer];

  // execution, one packet at a time to keep the order
  always_comb begin
    pop           = 1'b0;
    respond       = 1'b0;
    response_data = 32'd0;
    case (exec_state)
      EXEC_IDLE: begin
        if ((queue_count != 3'd0) && (head_target > TARGET_TOP)) begin
          pop     = 1'b1;
          respond = !head_write;
        end
      end
      EXEC_RING: begin
        if (ring_in_valid) begin
          pop           = 1'b1;
          respond       = !head_write;
          response_data = ring_in_done ? ring_in_data : 32'd0;
        end
      end
      EXEC_LOCAL: begin
        if (reg_done) begin
          pop           = 1'b1;
          respond       = !head_write;
          response_data = reg_rdata;
        end
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_state <= EXEC_IDLE;
    end else begin
      case (exec_state)
        EXEC_IDLE: begin
          if ((queue_count != 3'd0) && (head_target < TARGET_TOP)) begin
            exec_state <= EXEC_RING;
          end else if ((queue_count != 3'd0) && (head_target == TARGET_TOP)) begin
            exec_state <= EXEC_LOCAL;
          end
        end
        EXEC_RING: begin
          if (ring_in_valid) begin
            exec_state <= EXEC_IDLE;
          end
        end
        EXEC_LOCAL: begin
          if (reg_done) begin
            exec_state <= EXEC_IDLE;
          end
        end
        default: begin
          exec_state <= EXEC_IDLE;
        end
      endcase
    end
  end

  // ring packet out, one cycle per packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (exec_state == EXEC_IDLE) && (queue_count != 3'd0) && (head_target < TARGET_TOP);
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= head_write;
    ring_out_hop   <= head_target;
    ring_out_addr  <= head_addr;
    ring_out_data  <= head_data;
  end

  assign ring_out_done = 1'b0;

  // top register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
    end else begin
      reg_write <= (exec_state == EXEC_IDLE) && (queue_count != 3'd0) && (head_target == TARGET_TOP) && head_write;
      reg_read  <= (exec_state == EXEC_IDLE) && (queue_count != 3'd0) && (head_target == TARGET_TOP) && !head_write;
    end
  end

  always_ff @(posedge clk) begin
    reg_addr  <= head_addr;
    reg_wdata <= head_data;
  end

  // read responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_out_valid <= 1'b0;
      tile_cfg_out_data  <= 32'd0;
    end else begin
      tile_cfg_out_valid <= respond;
      tile_cfg_out_data  <= response_data;
    end
  end

endmodule
