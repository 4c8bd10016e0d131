// SHA-256 message words and padding
module dau_hash_msg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        start,
  input  logic [1:0]  shift,
  input  logic        stream,
  input  logic [9:0]  length,

  input  logic [31:0] src_word,
  input  logic        src_valid,
  input  logic        src_last,
  output logic        src_ready,
  output logic [7:0]  index,

  output logic [31:0] msg_word,
  output logic        msg_valid,
  output logic        msg_last,
  input  logic        msg_ready
);

  logic [23:0] previous;
  logic [9:0]  bytes;
  logic        data_done;
  logic        marker_done;
  logic        length_armed;

  // Align the source bytes
  logic [31:0] aligned;

  always_comb begin
    case (shift)
      2'd0: aligned = src_word;
      2'd1: aligned = {previous[7:0], src_word[31:8]};
      2'd2: aligned = {previous[15:0], src_word[31:16]};
      default: aligned = {previous[23:0], src_word[31:24]};
    endcase
  end

  // Count the message bytes in this word
  logic [10:0] remaining;
  logic [2:0]  valid_bytes;

  assign remaining = {1'b0, bytes} - {1'b0, index, 2'b00};

  always_comb begin
    if (stream) begin
      valid_bytes = data_done ? 3'd0 : 3'd4;
    end else if (remaining[10] || (remaining == 11'd0)) begin
      valid_bytes = 3'd0;
    end else if (remaining[9:2] != 8'd0) begin
      valid_bytes = 3'd4;
    end else begin
      valid_bytes = remaining[2:0];
    end
  end

  // Pad: marker after the last byte, zeros, then the bit length
  logic [31:0] keep_mask;
  logic [31:0] marker;
  logic        places_marker;
  logic        length_slot;

  assign keep_mask = ~(32'hffffffff >> {valid_bytes, 3'b000});
  assign marker = 32'h80000000 >> {valid_bytes, 3'b000};
  assign places_marker = !marker_done && (valid_bytes != 3'd4);
  assign length_slot = length_armed && (index[3:0] == 4'd15);

  always_comb begin
    if (valid_bytes == 3'd4) begin
      msg_word = aligned;
    end else if (places_marker) begin
      msg_word = (aligned & keep_mask) | marker;
    end else if (length_slot) begin
      msg_word = {19'd0, bytes, 3'b000};
    end else begin
      msg_word = 32'd0;
    end
  end

  assign msg_valid = (stream && !data_done) ? src_valid : 1'b1;
  assign msg_last = length_slot;
  assign src_ready = msg_ready && stream && !data_done;

  // Previous source word for the byte alignment
  logic take;
  logic previous_clk;

  assign take = msg_valid && msg_ready;

  dau_icg u_previous_icg (
    .clk    (clk),
    .enable (start || take),
    .test_en(test_en),
    .gclk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= src_word[23:0];
  end

  // Word position and padding state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 8'd0;
      bytes <= 10'd0;
      data_done <= 1'b0;
      marker_done <= 1'b0;
      length_armed <= 1'b0;
    end else if (start) begin
      index <= 8'd0;
      bytes <= stream ? 10'd0 : length;
      data_done <= 1'b0;
      marker_done <= 1'b0;
      length_armed <= 1'b0;
    end else if (take) begin
      index <= index + 8'd1;
      if (places_marker) begin
        marker_done <= 1'b1;
      end
      length_armed <= marker_done && (index[3:0] == 4'd14);
      if (stream && !data_done) begin
        bytes <= bytes + 10'd4;
        data_done <= src_last;
      end
    end
  end

endmodule
