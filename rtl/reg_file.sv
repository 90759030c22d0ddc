// Core register file

module reg_file #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        irq,

  output logic [2:0]  node_index,
  output logic [2:0]  ring_size_m1,
  output logic [7:0]  own_mask,
  output logic [2:0]  head_index,
  output logic        work_dir,
  output logic [1:0]  role_east,
  output logic [1:0]  role_west,
  output logic        enable,
  output logic [2:0]  shift,
  output logic [19:0] watchdog,
  output logic [11:0] idle_interval,
  output logic [19:0] replay_window,
  output logic [15:0] local_wait,
  output logic [19:0] final_wait,

  input  logic [11:0] status,
  input  logic [15:0] count_inc_a,
  input  logic [15:0] count_inc_b
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RING = 8'h01;
  localparam logic [7:0] ADDR_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_WATCHDOG = 8'h03;
  localparam logic [7:0] ADDR_IDLE_INTERVAL = 8'h04;
  localparam logic [7:0] ADDR_REPLAY_WINDOW = 8'h05;
  localparam logic [7:0] ADDR_LOCAL_WAIT = 8'h06;
  localparam logic [7:0] ADDR_FINAL_WAIT = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h09;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'hB1C0_0000 + 32'(LANES);

  logic        req_sync;
  logic        access;
  logic        write_strobe;
  logic [31:0] ring_reg;
  logic [31:0] read_value;
  logic        read_error;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [1:0]  break_prev;
  logic [15:0][15:0] counter;
  logic [15:0] counter_clear;
  logic [15:0] counter_saturated;

  // synchronise the request
  sync_bits #(
    .WIDTH(1)
  ) u_sync_req (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign access = req_sync & ~ack;
  assign write_strobe = access & req_write;

  // answer with held read data
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Keep the answer out of the core reset, because reg_ring loads it two reg_clk edges after
  // ack and a reset in between would turn it into zeros.
  always_ff @(posedge clk) begin
    if (access && !rst) begin
      ack_rdata <= read_value;
      ack_error <= read_error;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (req_addr[7:4] == 4'h1) begin
      read_value = {16'd0, counter[req_addr[3:0]]};
    end else begin
      case (req_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_RING: read_value = ring_reg;
        ADDR_SHIFT: read_value = {29'd0, shift};
        ADDR_WATCHDOG: read_value = {12'd0, watchdog};
        ADDR_IDLE_INTERVAL: read_value = {20'd0, idle_interval};
        ADDR_REPLAY_WINDOW: read_value = {12'd0, replay_window};
        ADDR_LOCAL_WAIT: read_value = {16'd0, local_wait};
        ADDR_FINAL_WAIT: read_value = {12'd0, final_wait};
        ADDR_STATUS: read_value = {20'd0, status};
        ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
        default: read_error = 1'b1;
      endcase
    end
  end

  // write configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_reg <= '0;
      node_index <= '0;
      ring_size_m1 <= '0;
      own_mask <= 8'h01;
      head_index <= '0;
      work_dir <= 1'b0;
      role_east <= '0;
      role_west <= '0;
      enable <= 1'b0;
      shift <= '0;
      watchdog <= 20'd2000;
      idle_interval <= 12'd64;
      replay_window <= 20'd4000;
      local_wait <= 16'd600;
      final_wait <= 20'd1500;
      irq_enable <= '0;
    end else if (write_strobe) begin
      case (req_addr)
        ADDR_RING: begin
          ring_reg <= req_wdata & 32'h010F_1777;
          node_index <= req_wdata[2:0];
          ring_size_m1 <= req_wdata[6:4];
          own_mask <= 8'h01 << req_wdata[2:0];
          head_index <= req_wdata[10:8];
          work_dir <= req_wdata[12];
          role_east <= req_wdata[17:16];
          role_west <= req_wdata[19:18];
          enable <= req_wdata[24];
        end
        ADDR_SHIFT: shift <= req_wdata[2:0];
        ADDR_WATCHDOG: watchdog <= req_wdata[19:0];
        ADDR_IDLE_INTERVAL: idle_interval <= req_wdata[11:0];
        ADDR_REPLAY_WINDOW: replay_window <= req_wdata[19:0];
        ADDR_LOCAL_WAIT: local_wait <= req_wdata[15:0];
        ADDR_FINAL_WAIT: final_wait <= req_wdata[19:0];
        ADDR_IRQ_ENABLE: irq_enable <= req_wdata[3:0];
        default: ;
      endcase
    end
  end

  // detect interrupt events
  always_comb begin
    irq_set[0] = status[0] & ~break_prev[0];
    irq_set[1] = status[1] & ~break_prev[1];
    irq_set[2] = |(break_prev & ~status[1:0]);
    irq_set[3] = |counter_saturated;
  end

  // Set events win over a write-one-to-clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      break_prev <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      break_prev <= status[1:0];
      if (write_strobe && (req_addr == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~req_wdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // count events with saturation
  for (genvar i = 0; i < 16; i++) begin : g_counter
    logic [16:0] sum;
    logic [16:0] base;

    assign counter_clear[i] = write_strobe && (req_addr == 8'h10 + 8'(i));
    assign base = counter_clear[i] ? 17'd0 : {1'b0, counter[i]};
    assign sum = base + 17'(count_inc_a[i]) + 17'(count_inc_b[i]);
    assign counter_saturated[i] = (sum[16] | (&sum[15:0])) & ~(&counter[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (sum[16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= sum[15:0];
      end
    end
  end

endmodule
