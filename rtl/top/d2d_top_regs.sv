// ----------------------------------------------------------------------------
// d2d_top_regs.sv : top register file and interrupt
// ----------------------------------------------------------------------------
module d2d_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the decoder
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  // configuration
  output logic        start_armed,
  output logic [7:0]  target_latency,
  output logic [23:0] start_count,

  // status and events
  input  logic        bringup_start,
  input  logic [23:0] epoch,
  input  logic [7:0]  locked,
  input  logic [7:0]  lock_error,
  input  logic [7:0]  running,
  input  logic [7:0]  error_event,
  input  logic [7:0]  group_event,
  input  logic        cfg_overflow_set,

  // counter banks
  output logic        counter_clear,
  output logic        counter_read,
  output logic [2:0]  counter_group,
  output logic [3:0]  counter_index,
  input  logic [15:0] counter_rdata,

  output logic        spine_irq
);

  localparam logic [7:0] ADDR_LOCK_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_TARGET_LATENCY = 8'h01;
  localparam logic [7:0] ADDR_START_COUNT    = 8'h02;
  localparam logic [7:0] ADDR_LOCK_STATUS    = 8'h03;
  localparam logic [7:0] ADDR_IRQ_MASK       = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS     = 8'h05;
  localparam logic [7:0] ADDR_CFG_STATUS     = 8'h06;
  localparam logic [7:0] ADDR_EPOCH          = 8'h07;

  logic [7:0]  irq_mask;
  logic [7:0]  irq_status;
  logic        cfg_overflow;
  logic        counter_space;
  logic        write_target;
  logic        write_start_count;
  logic        write_irq_mask;
  logic        target_clk;
  logic        start_count_clk;
  logic        irq_mask_clk;
  logic [31:0] local_rdata;
  logic [31:0] local_rdata_q;
  logic [31:0] local_rdata_stage2;
  logic        read_stage1;
  logic        read_stage2;
  logic        write_stage1;
  logic        write_stage2;

  // counter space 0x40 to 0xBF, eleven counters per lane group
  assign counter_space = (reg_addr[7:6] == 2'b01) || (reg_addr[7:6] == 2'b10);

  // LOCK_CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else if (reg_write && (reg_addr == ADDR_LOCK_CTRL)) begin
      start_armed <= reg_wdata[0];
    end else if (bringup_start) begin
      start_armed <= 1'b0;
    end
  end

  // rarely written registers, each on its own gated clock
  assign write_target      = reg_write && (reg_addr == ADDR_TARGET_LATENCY);
  assign write_start_count = reg_write && (reg_addr == ADDR_START_COUNT);
  assign write_irq_mask    = reg_write && (reg_addr == ADDR_IRQ_MASK);

  d2d_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (write_target || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  d2d_clock_gate u_start_count_gate (
    .clk         (clk),
    .enable      (write_start_count || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_count_clk)
  );

  d2d_clock_gate u_irq_mask_gate (
    .clk         (clk),
    .enable      (write_irq_mask || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_mask_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      target_latency <= 8'd0;
    end else begin
      target_latency <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge start_count_clk) begin
    if (!rst_n) begin
      start_count <= 24'd0;
    end else begin
      start_count <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge irq_mask_clk) begin
    if (!rst_n) begin
      irq_mask <= 8'd0;
    end else begin
      irq_mask <= reg_wdata[7:0];
    end
  end

  // IRQ_STATUS and CFG_STATUS, write one to clear, a new event wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
    end else if (reg_write && (reg_addr == ADDR_IRQ_STATUS)) begin
      irq_status <= (irq_status & ~reg_wdata[7:0]) | group_event | error_event;
    end else begin
      irq_status <= irq_status | group_event | error_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_overflow <= 1'b0;
    end else if (reg_write && (reg_addr == ADDR_CFG_STATUS)) begin
      cfg_overflow <= (cfg_overflow && !reg_wdata[0]) || cfg_overflow_set;
    end else begin
      cfg_overflow <= cfg_overflow || cfg_overflow_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_irq <= 1'b0;
    end else begin
      spine_irq <= |(irq_status & irq_mask);
    end
  end

  // counter access, decoded for the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
      counter_read  <= 1'b0;
    end else begin
      counter_clear <= reg_write && counter_space && (reg_addr[3:0] <= 4'd10);
      counter_read  <= reg_read && counter_space && (reg_addr[3:0] <= 4'd10);
    end
  end

  always_ff @(posedge clk) begin
    counter_group <= {reg_addr[7], reg_addr[5:4]};
    counter_index <= reg_addr[3:0];
  end

  // local read data
  always_comb begin
    case (reg_addr)
      ADDR_LOCK_CTRL:      local_rdata = {31'd0, start_armed};
      ADDR_TARGET_LATENCY: local_rdata = {24'd0, target_latency};
      ADDR_START_COUNT:    local_rdata = {8'd0, start_count};
      ADDR_LOCK_STATUS:    local_rdata = {8'd0, running, lock_error, locked};
      ADDR_IRQ_MASK:       local_rdata = {24'd0, irq_mask};
      ADDR_IRQ_STATUS:     local_rdata = {24'd0, irq_status};
      ADDR_CFG_STATUS:     local_rdata = {31'd0, cfg_overflow};
      ADDR_EPOCH:          local_rdata = {8'd0, epoch};
      default:             local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_rdata_q <= 32'd0;
    end else if (reg_read) begin
      local_rdata_q <= local_rdata;
    end else begin
      local_rdata_q <= 32'd0;
    end
  end

  // Every access takes three cycles, so that the counter read (select,
  // bank mux, merge) and a local read share one path to the decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      write_stage1 <= 1'b0;
      write_stage2 <= 1'b0;
      reg_done     <= 1'b0;
    end else begin
      read_stage1  <= reg_read;
      read_stage2  <= read_stage1;
      write_stage1 <= reg_write;
      write_stage2 <= write_stage1;
      reg_done     <= read_stage2 || write_stage2;
    end
  end

  // local value waits beside the counter read
  always_ff @(posedge clk) begin
    local_rdata_stage2 <= local_rdata_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (read_stage2) begin
      reg_rdata <= local_rdata_stage2 | {16'd0, counter_rdata};
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
