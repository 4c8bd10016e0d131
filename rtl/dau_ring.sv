// Register ring node
module dau_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,
  input  logic       core_in_reset,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,

  // register access toward the core, four-phase
  output logic       access_request,
  output logic       access_write,
  output logic [4:0] access_address,
  output logic [7:0] access_wdata,
  input  logic       access_ack,
  input  logic [7:0] access_rdata,
  input  logic       access_error,

  // lock bit, four-phase
  output logic       lock_request,
  input  logic       lock_ack
);

  localparam logic [4:0] CONTROL = 5'h01;

  localparam logic [7:0] STATUS_DONE     = 8'h00;
  localparam logic [7:0] STATUS_IN_RESET = 8'h01;
  localparam logic [7:0] STATUS_ERROR    = 8'h02;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    REQUEST,
    RELEASE,
    ANSWER,
    REPLAY
  } state_t;

  logic       input_clk;
  logic       in_valid;
  logic       in_first;
  logic [7:0] in_data;
  logic       ack_sync;
  logic       lock_ack_sync;
  logic       node_enable;
  logic       node_clk;
  state_t     state;
  logic       hold;
  logic       forward_frame;
  logic       start_forward;
  logic       start_serve;
  logic       forward_byte;
  logic       frame_ended;
  logic       frame_complete;
  logic       crossing_ready;
  logic       lock_write;
  logic       released;
  logic [1:0] count;
  logic [1:0] send;
  logic       send_last;
  logic [7:0] header;
  logic [7:0] answer_data;
  logic [7:0] answer_status;
  logic [7:0] send_data;

  // Input register, clocked only when a byte arrives
  dau_icg u_input_icg (
    .clk    (clk),
    .enable (ring_in_valid),
    .test_en(test_en),
    .gclk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data  <= ring_in_data;
    in_first <= ~in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // Synchronize the acknowledges
  // Both reset to busy, so after a ring reset the node waits until the core
  // side is seen idle before it starts a new access.
  dau_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (access_ack),
    .q    (ack_sync)
  );

  dau_sync #(
    .RESET_VALUE(1'b1)
  ) u_lock_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lock_ack),
    .q    (lock_ack_sync)
  );

  // Node clock, on while a byte, a frame or a reset copy is in play
  assign node_enable = in_valid | (state != IDLE) | ring_out_valid | hold | core_in_reset;

  dau_icg u_node_icg (
    .clk    (clk),
    .enable (node_enable),
    .test_en(test_en),
    .gclk   (node_clk)
  );

  // Classify a frame by its first byte
  assign start_forward = (state == IDLE) & (in_data[7] | (in_data[6:0] != 7'd0));
  assign start_serve   = in_valid & in_first & (state == IDLE) & (in_data == 8'h00);
  assign forward_byte  = in_valid & (in_first ? start_forward : forward_frame);

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_frame <= 1'b0;
    end else if (in_valid && in_first) begin
      forward_frame <= start_forward;
    end
  end

  // Hold the crossing after a reset of either side
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (core_in_reset) begin
      hold <= 1'b1;
    end else if (!ack_sync && !lock_ack_sync) begin
      hold <= 1'b0;
    end
  end

  // Frame end and completion while collecting
  // The access starts on the edge that takes the fourth byte, decoded from
  // the pins, so that a lock leaves a full ring cycle for its synchronizer.
  assign frame_ended    = (state == COLLECT) & (~in_valid | ((count == 2'd2) & ~ring_in_valid));
  assign frame_complete = (state == COLLECT) & in_valid & (count == 2'd2) & ring_in_valid;
  assign crossing_ready = ~hold & ~core_in_reset;
  assign lock_write     = header[7] & (header[4:0] == CONTROL) & in_data[0];
  assign released       = ~ack_sync & ~lock_request & ~lock_ack_sync;

  // Node state
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_serve) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (frame_complete && crossing_ready) begin
            state <= REQUEST;
          end else if (frame_complete) begin
            state <= ANSWER;
          end else if (frame_ended) begin
            state <= REPLAY;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            state <= ANSWER;
          end else if (ack_sync) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (core_in_reset || released) begin
            state <= ANSWER;
          end
        end
        ANSWER, REPLAY: begin
          if (send_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count held and sent bytes
  assign send_last = (state == ANSWER) ? (send == 2'd3) : (send == count - 2'd1);

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      send  <= 2'd0;
    end else begin
      if (start_serve) begin
        count <= 2'd1;
      end else if (state == COLLECT && in_valid) begin
        count <= count + 2'd1;
      end
      if (state == ANSWER || state == REPLAY) begin
        send <= send + 2'd1;
      end else begin
        send <= 2'd0;
      end
    end
  end

  // Hold the frame, which is also the request payload
  always_ff @(posedge node_clk) begin
    if (state == COLLECT && in_valid && count == 2'd1) begin
      header <= in_data;
    end
    if (state == COLLECT && in_valid && count == 2'd2) begin
      access_wdata <= in_data;
    end
  end

  assign access_write   = header[7];
  assign access_address = header[4:0];

  // Access request
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
    end else if (core_in_reset) begin
      access_request <= 1'b0;
    end else if (frame_complete && crossing_ready) begin
      access_request <= 1'b1;
    end else if (ack_sync) begin
      access_request <= 1'b0;
    end
  end

  // Lock request
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_request <= 1'b0;
    end else if (core_in_reset) begin
      lock_request <= 1'b0;
    end else if (frame_complete && crossing_ready && lock_write) begin
      lock_request <= 1'b1;
    end else if (lock_ack_sync) begin
      lock_request <= 1'b0;
    end
  end

  // Answer data and status
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_status <= STATUS_DONE;
    end else if ((frame_complete && !crossing_ready) || (state == REQUEST && core_in_reset)) begin
      answer_status <= STATUS_IN_RESET;
    end else if (state == REQUEST && ack_sync) begin
      answer_status <= access_error ? STATUS_ERROR : STATUS_DONE;
    end
  end

  always_ff @(posedge node_clk) begin
    if (frame_complete && !crossing_ready) begin
      answer_data <= header[7] ? in_data : 8'h00;
    end else if (state == REQUEST && core_in_reset) begin
      answer_data <= header[7] ? access_wdata : 8'h00;
    end else if (state == REQUEST && ack_sync) begin
      answer_data <= access_rdata;
    end
  end

  // Select the byte to send
  always_comb begin
    case (send)
      2'd0:    send_data = (state == ANSWER) ? 8'h80 : 8'h00;
      2'd1:    send_data = header;
      2'd2:    send_data = (state == ANSWER) ? answer_data : access_wdata;
      default: send_data = answer_status;
    endcase
  end

  // Output register
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else if (state == ANSWER || state == REPLAY) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_data;
    end else if (forward_byte) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= (in_first && !in_data[7]) ? in_data - 8'd1 : in_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
