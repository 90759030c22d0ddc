// Register ring node

module reg_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic [7:0]  reg_in_data,
  input  logic        reg_in_valid,
  output logic [7:0]  reg_out_data,
  output logic        reg_out_valid,
  output logic        reg_irq,

  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        irq
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_NO_REGISTER = 8'h8F;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_REQ,
    ACCESS_READY,
    ACCESS_SEND,
    ACCESS_WAIT
  } access_state_t;

  logic        ack_sync;
  logic        core_rst_sync;
  logic [7:0]  a_data;
  logic        a_valid;
  logic [2:0]  a_pos;
  logic [2:0]  pin_pos;
  logic        pin_request;
  logic        frame_mine_q;
  logic        frame_fifo_q;
  logic        frame_decrement_q;
  logic        frame_mine;
  logic        frame_fifo;
  logic        frame_decrement;
  logic        busy;
  logic [7:0]  forward_byte;
  logic        direct_now;
  logic        out_direct;
  logic        out_gap_due;
  logic        job;
  access_state_t access_state;
  logic [7:0]  resp_op;
  logic [31:0] resp_data;
  logic [2:0]  resp_pos;
  logic [7:0]  resp_byte;
  logic        resp_start;
  logic [8:0]  hold [8];
  logic [8:0]  hold_head;
  logic [3:0]  hold_wr;
  logic [3:0]  hold_rd;
  logic        hold_empty;
  logic        hold_full;
  logic        hold_push;
  logic        hold_pop;
  logic        hold_at_frame;
  logic        response_due;

  // synchronise acknowledge, core reset and interrupt
  sync_bits #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d({irq, core_rst, ack}),
    .q({reg_irq, core_rst_sync, ack_sync})
  );

  // register the input byte
  always_ff @(posedge clk) begin
    if (rst) begin
      a_data <= '0;
      a_valid <= 1'b0;
      a_pos <= '0;
    end else begin
      a_data <= reg_in_data;
      a_valid <= reg_in_valid;
      a_pos <= pin_pos;
    end
  end

  assign pin_pos = (a_valid && (a_pos != 3'd6)) ? a_pos + 3'd1 : 3'd0;

  // Classify a frame while its hop byte is in the input register, from the op byte on the
  // pins, so that forwarded bytes keep the fixed two-cycle latency.
  assign pin_request = reg_in_valid && ((reg_in_data == OP_WRITE) || (reg_in_data == OP_READ));
  assign busy = (access_state == ACCESS_REQ) || (access_state == ACCESS_READY)
    || (access_state == ACCESS_SEND) || job || !hold_empty || out_gap_due;

  always_comb begin
    if (a_pos == 3'd0) begin
      frame_mine = pin_request && (a_data == 8'd0) && !job
        && ((access_state == ACCESS_IDLE) || (access_state == ACCESS_WAIT));
      frame_decrement = pin_request && (a_data != 8'd0);
      frame_fifo = busy && !frame_mine;
    end else begin
      frame_mine = frame_mine_q;
      frame_decrement = frame_decrement_q;
      frame_fifo = frame_fifo_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_mine_q <= 1'b0;
      frame_fifo_q <= 1'b0;
      frame_decrement_q <= 1'b0;
    end else if (a_valid) begin
      frame_mine_q <= frame_mine;
      frame_fifo_q <= frame_fifo;
      frame_decrement_q <= frame_decrement;
    end else begin
      frame_mine_q <= 1'b0;
      frame_fifo_q <= 1'b0;
      frame_decrement_q <= 1'b0;
    end
  end

  assign forward_byte = ((a_pos == 3'd0) && frame_decrement) ? a_data - 8'd1 : a_data;
  assign direct_now = a_valid && !frame_mine && !frame_fifo;

  // capture a request for this node
  always_ff @(posedge clk) begin
    if (rst) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      job <= 1'b0;
    end else begin
      if (a_valid && frame_mine) begin
        case (a_pos)
          3'd1: req_write <= (a_data == OP_WRITE);
          3'd2: req_addr <= a_data;
          3'd3: req_wdata[7:0] <= a_data;
          3'd4: req_wdata[15:8] <= a_data;
          3'd5: req_wdata[23:16] <= a_data;
          3'd6: req_wdata[31:24] <= a_data;
          default: ;
        endcase
      end
      if (a_valid && frame_mine && (a_pos == 3'd6)) begin
        job <= 1'b1;
      end else if ((access_state == ACCESS_IDLE) && !core_rst_sync && !ack_sync) begin
        job <= 1'b0;
      end
    end
  end

  // Hold the request while the core domain is in reset, because reg_file cannot answer then.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      req <= 1'b0;
      resp_op <= '0;
      resp_data <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (job && !core_rst_sync && !ack_sync) begin
            req <= 1'b1;
            access_state <= ACCESS_REQ;
          end
        end
        ACCESS_REQ: begin
          if (ack_sync) begin
            req <= 1'b0;
            resp_op <= ack_error ? OP_NO_REGISTER : (req_write ? 8'h81 : 8'h82);
            resp_data <= req_write ? req_wdata : ack_rdata;
            access_state <= ACCESS_READY;
          end
        end
        ACCESS_READY: begin
          if (resp_start) begin
            access_state <= ACCESS_SEND;
          end
        end
        ACCESS_SEND: begin
          if (resp_pos == 3'd6) begin
            access_state <= ACCESS_WAIT;
          end
        end
        default: begin
          if (!ack_sync) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // A frame from this node (response or held) starts only after a cycle with valid at 0. A
  // frame that arrives right behind the last byte of one is held for the same reason.
  assign out_gap_due = reg_out_valid && !out_direct;

  // build the response frame
  assign resp_start = (access_state == ACCESS_READY) && !direct_now && hold_at_frame
    && !reg_out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_pos <= '0;
    end else if (resp_start) begin
      resp_pos <= 3'd1;
    end else if ((access_state == ACCESS_SEND) && (resp_pos != 3'd6)) begin
      resp_pos <= resp_pos + 3'd1;
    end else begin
      resp_pos <= '0;
    end
  end

  always_comb begin
    case (resp_pos)
      3'd1: resp_byte = resp_op;
      3'd2: resp_byte = req_addr;
      3'd3: resp_byte = resp_data[7:0];
      3'd4: resp_byte = resp_data[15:8];
      3'd5: resp_byte = resp_data[23:16];
      3'd6: resp_byte = resp_data[31:24];
      default: resp_byte = 8'h00;
    endcase
  end

  // hold frames that arrive while a response is due
  assign hold_empty = (hold_wr == hold_rd);
  assign hold_full = (hold_wr[2:0] == hold_rd[2:0]) && (hold_wr[3] != hold_rd[3]);
  assign hold_head = hold[hold_rd[2:0]];
  assign hold_at_frame = hold_empty || hold_head[8];
  assign hold_push = a_valid && frame_fifo && !hold_full;
  assign response_due = job || (access_state == ACCESS_REQ) || (access_state == ACCESS_READY);
  assign hold_pop = !hold_empty && !direct_now && (access_state != ACCESS_SEND)
    && !(response_due && hold_at_frame) && !(hold_at_frame && reg_out_valid);

  always_ff @(posedge clk) begin
    if (hold_push) begin
      hold[hold_wr[2:0]] <= {(a_pos == 3'd0), forward_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_wr <= '0;
      hold_rd <= '0;
    end else begin
      if (hold_push) begin
        hold_wr <= hold_wr + 4'd1;
      end
      if (hold_pop) begin
        hold_rd <= hold_rd + 4'd1;
      end
    end
  end

  // note a forwarded output byte
  always_ff @(posedge clk) begin
    if (rst) begin
      out_direct <= 1'b0;
    end else begin
      out_direct <= direct_now;
    end
  end

  // select the output byte
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_out_data <= '0;
      reg_out_valid <= 1'b0;
    end else if (direct_now) begin
      reg_out_data <= forward_byte;
      reg_out_valid <= 1'b1;
    end else if (resp_start || (access_state == ACCESS_SEND)) begin
      reg_out_data <= resp_byte;
      reg_out_valid <= 1'b1;
    end else if (hold_pop) begin
      reg_out_data <= hold_head[7:0];
      reg_out_valid <= 1'b1;
    end else begin
      reg_out_data <= '0;
      reg_out_valid <= 1'b0;
    end
  end

endmodule
