// Montgomery multiplier array
module dau_mont #(
  parameter int ELEMENTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // operation request
  input  logic             op_valid,
  output logic             op_ready,
  input  logic [2:0]       op_code,
  input  logic [5:0]       op_words,
  input  logic [15:0]      op_nprime,
  input  logic             op_abort,
  output logic             op_done,
  output logic             op_flag,
  output logic [15:0]      mul_cycles,
  output logic             busy,

  // host access while idle, read data returned four cycles after acceptance
  input  logic             host_valid,
  output logic             host_ready,
  input  logic             host_write,
  input  logic [2:0]       host_mem,
  input  logic [5:0]       host_addr,
  input  logic [63:0]      host_wdata,
  output logic [63:0]      host_rdata,
  output logic             host_rvalid,

  // memory ports, index 0 N, 1 R2, 2 S, 3 X, 4 T0, 5 T1
  output logic [5:0]       mem_ce,
  output logic [5:0]       mem_we,
  output logic [5:0][5:0]  mem_addr,
  output logic [5:0][63:0] mem_wdata,
  input  logic [5:0][63:0] mem_rdata
);

  localparam int WORD_BITS = 16 * ELEMENTS;
  localparam int DEPTH     = 8;

  localparam logic [2:0] OP_MUL_SR2 = 3'd0;
  localparam logic [2:0] OP_SQR_X   = 3'd1;
  localparam logic [2:0] OP_MUL_XS  = 3'd2;
  localparam logic [2:0] OP_MUL_X1  = 3'd3;
  localparam logic [2:0] OP_CMP_SN  = 3'd4;

  localparam int MEM_N  = 0;
  localparam int MEM_R2 = 1;
  localparam int MEM_S  = 2;
  localparam int MEM_X  = 3;
  localparam int MEM_T0 = 4;

  localparam logic [1:0] T_ZERO = 2'd0;
  localparam logic [1:0] T_MEM  = 2'd1;
  localparam logic [1:0] T_TOP  = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    ROWS,
    GAP,
    PASS_A,
    PASS_B,
    COMPARE,
    FINISH
  } state_t;

  state_t       state;
  logic [2:0]   code;
  logic [5:0]   words;
  logic [15:0]  nprime;
  logic [5:0]   slot_last;
  logic         exact;
  logic [7:0]   row;
  logic [5:0]   slot;
  logic [5:0]   read_word;
  logic [3:0]   wait_count;
  logic [15:0]  cycle_count;

  logic         op_accept;
  logic         op_clk;
  logic         host_accept;
  logic         abort;
  logic         row_done;
  logic         last_row;
  logic         memory_slot;
  logic         in_range;
  logic         separate_a;
  logic         square;

  // decode outputs for the next request cycle
  logic         feed_d;
  logic         first_d;
  logic         write_d;
  logic         last_d;
  logic         preamble_d;
  logic         capture_d;
  logic         zero_d;
  logic [1:0]   t_source_d;
  logic         sub_d;
  logic         sub_first_d;
  logic         sub_last_d;
  logic [5:0]   read_sel_d;
  logic [1:0]   t_bank_d;

  // slot pipeline, bit k is stage k after the request cycle
  logic [DEPTH-1:0] feed_p;
  logic [DEPTH-1:0] first_p;
  logic [DEPTH-1:0] write_p;
  logic [DEPTH-1:0] last_p;
  logic [4:0]       preamble_p;
  logic [2:0]       capture_p;
  logic [2:0]       zero_p;
  logic [2:0][1:0]  t_source_p;
  logic [2:0][1:0]  t_bank_p;
  logic [3:0]       sub_p;
  logic [3:0]       sub_first_p;
  logic [3:0]       sub_last_p;
  logic [3:0]       sub_write_p;
  logic [3:0]       sub_from_s_p;
  logic [DEPTH-1:0][1:0] phase_p;
  logic [2:0][3:0]       gear_p;

  // memory requests
  logic [5:0]   read_sel;
  logic [5:0]   read_addr;
  logic [5:0]   read_taddr;
  logic [5:0]   write_sel;
  logic [5:0]   write_addr;
  logic [63:0]  wdata;
  logic         wdata_en;
  logic         wdata_clk;
  logic [63:0]  wdata_next;
  logic [5:0]   write_sel_next;
  logic [5:0]   write_addr_next;

  // host read return
  logic [2:0]       host_read_p;
  logic [1:0][5:0]  host_sel_p;
  logic             host_rdata_clk;
  logic [63:0]      host_word;

  // operand words at stage 2
  logic [63:0]  b_word;
  logic [63:0]  n_word;
  logic [63:0]  t_word;
  logic [63:0]  a_word;
  logic [63:0]  t_mem_word;

  // multiplier digits and quotient
  logic [63:0]  a_current;
  logic [63:0]  a_next;
  logic         a_current_en;
  logic         a_next_en;
  logic         a_current_clk;
  logic         a_next_clk;
  logic [63:0]  a_current_in;
  logic [15:0]  b0;
  logic [15:0]  a_row;
  logic [15:0]  q_row;
  logic [15:0]  digit_next;
  logic [15:0]  digit_held;
  logic [15:0]  product_sum;
  logic [15:0]  product_carry;
  logic [15:0]  quotient_addend;
  logic [15:0]  quotient_sum;
  logic         quotient_load;
  logic [15:0]  q_sum;
  logic [15:0]  q_carry;
  logic         b0_en;
  logic         digit_en;
  logic         product_en;
  logic         quotient_sum_en;
  logic         row_digits_en;
  logic         b0_clk;
  logic         digit_clk;
  logic         product_clk;
  logic         quotient_sum_clk;
  logic         quotient_clk;
  logic         row_digits_clk;

  // array
  logic [WORD_BITS-1:0]        b_digits;
  logic [WORD_BITS-1:0]        n_digits;
  logic [WORD_BITS-1:0]        t_digits;
  logic [ELEMENTS-1:0][32:0]   x;
  logic [WORD_BITS-1:0]        chunk;
  logic [16:0]                 carry;

  // realignment and top bit
  logic [47:0]  previous;
  logic         previous_clk;
  logic [16:0]  tail;
  logic         tail_clk;
  logic         tail_pending;
  logic         top;
  logic [5:0]   write_word;
  logic         write_event;
  logic [63:0]  t_result;

  // subtraction passes
  logic [63:0]  sub_src;
  logic [63:0]  difference;
  logic [63:0]  generates;
  logic [63:0]  propagates;
  logic         borrow;
  logic         borrow_in;
  logic         borrow_out;
  logic         reduce;
  logic [5:0]   sub_word;
  logic         final_write;
  logic         cycles_clk;

  assign square      = (code == OP_SQR_X);
  assign separate_a  = (code == OP_MUL_SR2) || (code == OP_MUL_XS);
  assign abort       = op_abort && (state != IDLE);
  assign op_accept   = op_valid && op_ready && !op_abort;
  assign host_accept = host_valid && host_ready;

  // Raise ready only one cycle after valid is seen. The root clock gate
  // opens one cycle after busy rises, so an earlier ready could be missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ready   <= 1'b0;
      host_ready <= 1'b0;
    end else begin
      op_ready   <= op_valid && !op_accept && (state == IDLE) && !op_abort;
      host_ready <= host_valid && !op_valid && !op_accept && (state == IDLE);
    end
  end

  // Keep the root gate open while anything is pending
  assign busy = op_valid || host_valid || op_ready || host_ready ||
                (state != IDLE) || op_done || host_rvalid ||
                (|host_read_p) || (|read_sel) || (|write_sel);

  // Latch the operation
  dau_icg u_op_gate (
    .clk    (clk),
    .enable (op_accept),
    .test_en(test_en),
    .gclk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      code   <= 3'd0;
      words  <= 6'd0;
      nprime <= 16'd0;
    end else begin
      code   <= op_code;
      words  <= op_words;
      nprime <= op_nprime;
    end
  end

  // Set the row length in slots. A T word is written 8 cycles after its
  // successor is read, so the words read and written in one cycle differ in
  // parity. An odd row length adds one idle slot to keep that true.
  generate
    if (ELEMENTS == 4) begin : g_len4
      always_ff @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_last <= 6'd0;
        end else begin
          slot_last <= op_words[0] ? op_words : op_words - 6'd1;
        end
      end

      assign exact = 1'b1;
    end else begin : g_len3
      // Pad a row to a multiple of eight slots so that the T word read and
      // the T word written in one cycle always differ in parity.
      always_ff @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_last <= 6'd0;
          exact     <= 1'b0;
        end else begin
          if (op_words <= 6'd18) begin
            slot_last <= 6'd23;
          end else if (op_words <= 6'd24) begin
            slot_last <= 6'd31;
          end else if (op_words <= 6'd30) begin
            slot_last <= 6'd39;
          end else if (op_words <= 6'd36) begin
            slot_last <= 6'd47;
          end else if (op_words <= 6'd42) begin
            slot_last <= 6'd55;
          end else begin
            slot_last <= 6'd63;
          end
          exact <= (op_words == 6'd18) || (op_words == 6'd24) ||
                   (op_words == 6'd30) || (op_words == 6'd36) ||
                   (op_words == 6'd42) || (op_words == 6'd48);
        end
      end
    end
  endgenerate

  // Decode the slot
  generate
    if (ELEMENTS == 4) begin : g_decode4
      assign memory_slot = (slot != words);
      assign in_range    = 1'b1;
      assign last_d      = (state == ROWS) && (slot == words - 6'd1);
      assign write_d     = (state == ROWS) && memory_slot && (slot != 6'd0);
      assign feed_d      = (state == ROWS) && memory_slot;
    end else begin : g_decode3
      assign memory_slot = (slot[1:0] != 2'd3);
      assign in_range    = (read_word < words);
      assign last_d      = (state == ROWS) && (slot == slot_last);
      assign write_d     = (state == ROWS) && memory_slot && (slot != 6'd0);
      assign feed_d      = (state == ROWS);
    end
  endgenerate

  assign row_done   = (slot == slot_last);
  assign last_row   = (row == {words - 6'd1, 2'b11});
  assign first_d    = (state == ROWS) && (slot == 6'd0);
  assign preamble_d = (state == PREAMBLE) && (wait_count == 4'd0);
  assign capture_d  = (state == ROWS) && memory_slot && in_range && (row[1:0] == 2'b00) &&
                      (read_word == row[7:2] + 6'd1) && (code != OP_MUL_X1);
  assign zero_d      = (state == ROWS) && !(memory_slot && in_range);
  assign sub_d       = (state == PASS_A) || (state == PASS_B) || (state == COMPARE);
  assign sub_first_d = sub_d && (slot == 6'd0);
  assign sub_last_d  = sub_d && (slot == words - 6'd1);

  // Pick the T source, with the top bit standing in as word m
  always_comb begin
    if ((state != ROWS) || (row == 8'd0) || (read_word > words)) begin
      t_source_d = T_ZERO;
    end else if (read_word == words) begin
      t_source_d = T_TOP;
    end else begin
      t_source_d = T_MEM;
    end
  end

  // Choose the memories read in the next request cycle
  always_comb begin
    read_sel_d = 6'd0;
    case (state)
      PREAMBLE: begin
        if (wait_count == 4'd0) begin
          read_sel_d[(code == OP_MUL_SR2) ? MEM_R2 : MEM_X] = 1'b1;
          if (separate_a) begin
            read_sel_d[MEM_S] = 1'b1;
          end
        end
      end
      ROWS: begin
        if (memory_slot && in_range) begin
          read_sel_d[MEM_N] = 1'b1;
          read_sel_d[(code == OP_MUL_SR2) ? MEM_R2 : MEM_X] = 1'b1;
          if (row != 8'd0) begin
            read_sel_d[MEM_T0 + read_word[0]] = 1'b1;
          end
          if (capture_d && separate_a) begin
            read_sel_d[MEM_S] = 1'b1;
          end
        end
      end
      PASS_A, PASS_B: begin
        read_sel_d[MEM_N] = 1'b1;
        read_sel_d[MEM_T0 + slot[0]] = 1'b1;
      end
      COMPARE: begin
        read_sel_d[MEM_N] = 1'b1;
        read_sel_d[MEM_S] = 1'b1;
      end
      default: begin
        read_sel_d = 6'd0;
      end
    endcase
  end

  assign t_bank_d = read_sel_d[5:4];

  // Sequence the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      row        <= 8'd0;
      slot       <= 6'd0;
      read_word  <= 6'd0;
      wait_count <= 4'd0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (op_accept) begin
            if (op_code == OP_CMP_SN) begin
              state <= COMPARE;
            end else begin
              state <= PREAMBLE;
            end
            row        <= 8'd0;
            slot       <= 6'd0;
            read_word  <= 6'd0;
            wait_count <= 4'd0;
          end
        end
        PREAMBLE: begin
          // Wait for the first quotient digit
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd4) begin
            state <= ROWS;
          end
        end
        ROWS: begin
          if (row_done) begin
            slot      <= 6'd0;
            read_word <= 6'd0;
            row       <= row + 8'd1;
            if (last_row) begin
              if (ELEMENTS == 4) begin
                state <= PASS_A;
              end else begin
                state <= GAP;
              end
              wait_count <= 4'd0;
            end
          end else begin
            slot <= slot + 6'd1;
            if (memory_slot) begin
              read_word <= read_word + 6'd1;
            end
          end
        end
        GAP: begin
          // Let the last row's writes drain before the word-rate passes
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd11) begin
            state <= PASS_A;
          end
        end
        PASS_A, PASS_B, COMPARE: begin
          if (slot == words - 6'd1) begin
            slot <= 6'd0;
            if (state == PASS_A) begin
              state <= PASS_B;
            end else begin
              state <= FINISH;
            end
          end else begin
            slot <= slot + 6'd1;
          end
        end
        FINISH: begin
          if (final_write || (sub_p[3] && sub_last_p[3] && (code == OP_CMP_SN))) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Advance the slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_p       <= '0;
      first_p      <= '0;
      write_p      <= '0;
      last_p       <= '0;
      preamble_p   <= '0;
      capture_p    <= '0;
      zero_p       <= '0;
      t_source_p   <= '0;
      t_bank_p     <= '0;
      sub_p        <= '0;
      sub_first_p  <= '0;
      sub_last_p   <= '0;
      sub_write_p  <= '0;
      sub_from_s_p <= '0;
      phase_p      <= '0;
      gear_p       <= '0;
    end else if (abort) begin
      feed_p     <= '0;
      write_p    <= '0;
      last_p     <= '0;
      preamble_p <= '0;
      capture_p  <= '0;
      sub_p      <= '0;
      sub_last_p <= '0;
    end else begin
      feed_p       <= {feed_p[DEPTH-2:0], feed_d};
      first_p      <= {first_p[DEPTH-2:0], first_d};
      write_p      <= {write_p[DEPTH-2:0], write_d};
      last_p       <= {last_p[DEPTH-2:0], last_d};
      preamble_p   <= {preamble_p[3:0], preamble_d};
      capture_p    <= {capture_p[1:0], capture_d};
      zero_p       <= {zero_p[1:0], zero_d};
      t_source_p   <= {t_source_p[1:0], t_source_d};
      t_bank_p     <= {t_bank_p[1:0], t_bank_d};
      sub_p        <= {sub_p[2:0], sub_d};
      sub_first_p  <= {sub_first_p[2:0], sub_first_d};
      sub_last_p   <= {sub_last_p[2:0], sub_last_d};
      sub_write_p  <= {sub_write_p[2:0], (state == PASS_B)};
      sub_from_s_p <= {sub_from_s_p[2:0], (state == COMPARE)};
      phase_p      <= {phase_p[DEPTH-2:0], slot[1:0]};
      gear_p       <= {gear_p[1:0], 4'd1 << slot[1:0]};
    end
  end

  // Count the cycles of an operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else if (op_accept) begin
      cycle_count <= 16'd0;
    end else if (state != IDLE) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Register the read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel   <= 6'd0;
      read_addr  <= 6'd0;
      read_taddr <= 6'd0;
    end else if (host_accept) begin
      read_sel   <= host_write ? 6'd0 : (6'd1 << host_mem);
      read_addr  <= host_addr;
      read_taddr <= host_addr;
    end else if (abort) begin
      read_sel <= 6'd0;
    end else begin
      read_sel   <= read_sel_d;
      read_addr  <= (state == ROWS) ? read_word : slot;
      read_taddr <= ((state == ROWS) ? read_word : slot) >> 1;
    end
  end

  // Drive the memories from the request registers
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      mem_ce[i]    = read_sel[i] || write_sel[i];
      mem_we[i]    = write_sel[i];
      mem_wdata[i] = wdata;
      if (write_sel[i]) begin
        mem_addr[i] = write_addr;
      end else if (i >= MEM_T0) begin
        mem_addr[i] = read_taddr;
      end else begin
        mem_addr[i] = read_addr;
      end
    end
  end

  // Return host reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_p <= 3'd0;
      host_rvalid <= 1'b0;
    end else begin
      host_read_p <= {host_read_p[1:0], host_accept && !host_write};
      host_rvalid <= host_read_p[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_sel_p <= '0;
    end else begin
      host_sel_p <= {host_sel_p[0], host_read_p[0] ? read_sel : 6'd0};
    end
  end

  dau_icg u_host_rdata_gate (
    .clk    (clk),
    .enable (host_read_p[2]),
    .test_en(test_en),
    .gclk   (host_rdata_clk)
  );

  // Pick the returning word
  always_comb begin
    host_word = 64'd0;
    for (int i = 0; i < 6; i++) begin
      host_word = host_word | (mem_rdata[i] & {64{host_sel_p[1][i]}});
    end
  end

  always_ff @(posedge host_rdata_clk) begin
    host_rdata <= host_word;
  end

  // Select the operand words that arrive at stage 2
  assign t_mem_word = (mem_rdata[MEM_T0] & {64{t_bank_p[2][0]}}) |
                      (mem_rdata[MEM_T0 + 1] & {64{t_bank_p[2][1]}});

  always_comb begin
    b_word = (code == OP_MUL_SR2) ? mem_rdata[MEM_R2] : mem_rdata[MEM_X];
    a_word = square ? mem_rdata[MEM_X] : mem_rdata[MEM_S];
    n_word = mem_rdata[MEM_N];
    if (zero_p[2]) begin
      b_word = 64'd0;
      n_word = 64'd0;
    end
    case (t_source_p[2])
      T_MEM:   t_word = t_mem_word;
      T_TOP:   t_word = {63'd0, top};
      default: t_word = 64'd0;
    endcase
  end

  // Feed digits to the elements
  generate
    if (ELEMENTS == 4) begin : g_feed4
      assign b_digits = b_word;
      assign n_digits = n_word;
      assign t_digits = t_word;
    end else begin : g_feed3
      logic [47:0] b_left;
      logic [47:0] n_left;
      logic [47:0] t_left;
      logic        left_clk;

      dau_icg u_left_gate (
        .clk    (clk),
        .enable (feed_p[2]),
        .test_en(test_en),
        .gclk   (left_clk)
      );

      // Three reads in every four slots give three digits a slot. The buffer
      // keeps the upper three digits of the last word, which holds the
      // leftover digits in every phase.
      always_comb begin
        b_digits = ({48{gear_p[2][0]}} & b_word[47:0]) |
                   ({48{gear_p[2][1]}} & {b_word[31:0], b_left[47:32]}) |
                   ({48{gear_p[2][2]}} & {b_word[15:0], b_left[47:16]}) |
                   ({48{gear_p[2][3]}} & b_left);
        n_digits = ({48{gear_p[2][0]}} & n_word[47:0]) |
                   ({48{gear_p[2][1]}} & {n_word[31:0], n_left[47:32]}) |
                   ({48{gear_p[2][2]}} & {n_word[15:0], n_left[47:16]}) |
                   ({48{gear_p[2][3]}} & n_left);
        t_digits = ({48{gear_p[2][0]}} & t_word[47:0]) |
                   ({48{gear_p[2][1]}} & {t_word[31:0], t_left[47:32]}) |
                   ({48{gear_p[2][2]}} & {t_word[15:0], t_left[47:16]}) |
                   ({48{gear_p[2][3]}} & t_left);
      end

      always_ff @(posedge left_clk) begin
        b_left <= b_word[63:16];
        n_left <= n_word[63:16];
        t_left <= t_word[63:16];
      end
    end
  endgenerate

  // Capture the multiplier words
  assign a_current_en = preamble_p[2] ||
                        (first_d && (row[1:0] == 2'b00) && (row != 8'd0));
  assign a_next_en    = capture_p[2] || preamble_d;
  assign a_current_in = preamble_p[2] ? ((code == OP_MUL_X1) ? 64'd1 : a_word) : a_next;

  dau_icg u_a_current_gate (
    .clk    (clk),
    .enable (a_current_en),
    .test_en(test_en),
    .gclk   (a_current_clk)
  );

  dau_icg u_a_next_gate (
    .clk    (clk),
    .enable (a_next_en),
    .test_en(test_en),
    .gclk   (a_next_clk)
  );

  always_ff @(posedge a_current_clk) begin
    a_current <= a_current_in;
  end

  always_ff @(posedge a_next_clk) begin
    a_next <= preamble_d ? 64'd0 : a_word;
  end

  // Keep b0 and prepare the quotient of the next row
  assign b0_en           = preamble_p[2];
  assign digit_en        = preamble_p[2] || ((state == ROWS) && (slot == 6'd1));
  assign product_en      = preamble_p[3] || ((state == ROWS) && (slot == 6'd2));
  assign quotient_sum_en = preamble_p[4] || first_p[7];
  assign row_digits_en   = first_p[1] && feed_p[1];

  dau_icg u_b0_gate (
    .clk    (clk),
    .enable (b0_en),
    .test_en(test_en),
    .gclk   (b0_clk)
  );

  dau_icg u_digit_gate (
    .clk    (clk),
    .enable (digit_en),
    .test_en(test_en),
    .gclk   (digit_clk)
  );

  dau_icg u_product_gate (
    .clk    (clk),
    .enable (product_en),
    .test_en(test_en),
    .gclk   (product_clk)
  );

  dau_icg u_quotient_sum_gate (
    .clk    (clk),
    .enable (quotient_sum_en),
    .test_en(test_en),
    .gclk   (quotient_sum_clk)
  );

  dau_icg u_quotient_gate (
    .clk    (clk),
    .enable (quotient_load),
    .test_en(test_en),
    .gclk   (quotient_clk)
  );

  dau_icg u_row_digits_gate (
    .clk    (clk),
    .enable (row_digits_en),
    .test_en(test_en),
    .gclk   (row_digits_clk)
  );

  always_ff @(posedge b0_clk) begin
    b0 <= b_word[15:0];
  end

  // Select the first digit of the next row
  always_comb begin
    case (row[1:0])
      2'd0:    digit_next = a_current[31:16];
      2'd1:    digit_next = a_current[47:32];
      2'd2:    digit_next = a_current[63:48];
      default: digit_next = a_next[15:0];
    endcase
  end

  always_ff @(posedge digit_clk) begin
    digit_held <= preamble_p[2] ? a_current_in[15:0] : digit_next;
  end

  // Reduce a 16-bit product to two rows in six levels of 3:2 compressors,
  // keeping only the low 16 bits of every row
  function automatic logic [15:0] sum3(input logic [15:0] row0,
                                       input logic [15:0] row1,
                                       input logic [15:0] row2);
    sum3 = row0 ^ row1 ^ row2;
  endfunction

  function automatic logic [15:0] carry3(input logic [15:0] row0,
                                         input logic [15:0] row1,
                                         input logic [15:0] row2);
    carry3 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  endfunction

  function automatic logic [31:0] multiply_low(input logic [15:0] multiplicand,
                                               input logic [15:0] multiplier);
    logic [15:0] rows [16];
    logic [15:0] level1 [11];
    logic [15:0] level2 [8];
    logic [15:0] level3 [6];
    logic [15:0] level4 [4];
    logic [15:0] level5 [3];
    for (int i = 0; i < 16; i++) begin
      rows[i] = (multiplicand & {16{multiplier[i]}}) << i;
    end
    for (int i = 0; i < 5; i++) begin
      level1[2 * i]     = sum3(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i + 1] = carry3(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[10] = rows[15];
    for (int i = 0; i < 3; i++) begin
      level2[2 * i]     = sum3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = carry3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      level3[2 * i]     = sum3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = carry3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2 * i]     = sum3(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
      level4[2 * i + 1] = carry3(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level5[0] = sum3(level4[0], level4[1], level4[2]);
    level5[1] = carry3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    multiply_low = {carry3(level5[0], level5[1], level5[2]), sum3(level5[0], level5[1], level5[2])};
  endfunction

  // Add two 16-bit rows through a Kogge-Stone carry network
  function automatic logic [15:0] add_prefix(input logic [15:0] left,
                                             input logic [15:0] right);
    logic [15:0] carries;
    logic [15:0] spans;
    carries = left & right;
    spans   = left ^ right;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      for (int i = 15; i >= distance; i--) begin
        carries[i] = carries[i] | (spans[i] & carries[i - distance]);
        spans[i]   = spans[i] & spans[i - distance];
      end
    end
    add_prefix = left ^ right ^ {carries[14:0], 1'b0};
  endfunction

  // Hold a b0 in carry-save form, resolved in the quotient sum
  always_ff @(posedge product_clk) begin
    {product_carry, product_sum} <= multiply_low(digit_held, b0);
  end

  // Form q = (t0 + a b0) n' mod 2^16 over two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_load <= 1'b0;
    end else begin
      quotient_load <= preamble_p[4] || (first_p[7] && !abort);
    end
  end

  assign quotient_addend = preamble_p[4] ? 16'd0 : chunk[31:16];

  always_ff @(posedge quotient_sum_clk) begin
    quotient_sum <= add_prefix(sum3(quotient_addend, product_sum, product_carry),
                               carry3(quotient_addend, product_sum, product_carry));
  end

  // Hold q in carry-save form until the row's broadcast resolves it
  always_ff @(posedge quotient_clk) begin
    {q_carry, q_sum} <= multiply_low(quotient_sum, nprime);
  end

  // Broadcast the row's digits, one stage ahead of the operand registers
  always_ff @(posedge row_digits_clk) begin
    a_row <= a_current[16 * row[1:0] +: 16];
    q_row <= add_prefix(q_sum, q_carry);
  end

  // Instantiate the elements
  generate
    for (genvar k = 0; k < ELEMENTS; k++) begin : g_pe
      dau_mont_pe u_pe (
        .clk       (clk),
        .test_en   (test_en),
        .operand_en(feed_p[2]),
        .product_en(feed_p[3]),
        .sum_en    (feed_p[4]),
        .a         (a_row),
        .q         (q_row),
        .b         (b_digits[16 * k +: 16]),
        .n         (n_digits[16 * k +: 16]),
        .t         (t_digits[16 * k +: 16]),
        .x         (x[k])
      );
    end
  endgenerate

  dau_mont_acc #(
    .ELEMENTS(ELEMENTS)
  ) u_acc (
    .clk     (clk),
    .test_en (test_en),
    .sum_en  (feed_p[5]),
    .word_en (feed_p[6]),
    .first   (first_p[6]),
    .x       (x),
    .word    (chunk),
    .carry   (carry)
  );

  // Realign the result by one digit and repack it into words
  dau_icg u_previous_gate (
    .clk    (clk),
    .enable (feed_p[7]),
    .test_en(test_en),
    .gclk   (previous_clk)
  );

  generate
    if (ELEMENTS == 4) begin : g_pack4
      always_ff @(posedge previous_clk) begin
        previous <= chunk[63:16];
      end

      assign t_result = tail_pending ? {tail[15:0], previous} : {chunk[15:0], previous};
    end else begin : g_pack3
      always_ff @(posedge previous_clk) begin
        previous <= chunk;
      end

      always_comb begin
        if (tail_pending) begin
          t_result = {tail[15:0], previous};
        end else begin
          case (phase_p[7])
            2'd0:    t_result = {chunk[15:0], previous};
            2'd1:    t_result = {chunk[31:0], previous[47:16]};
            default: t_result = {chunk[47:0], previous[47:32]};
          endcase
        end
      end
    end
  endgenerate

  // Write the last word of a row from the held carry one cycle after the row
  assign write_event = write_p[7] || tail_pending;

  dau_icg u_tail_gate (
    .clk    (clk),
    .enable (last_p[7]),
    .test_en(test_en),
    .gclk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= carry + (exact ? {16'd0, top} : 17'd0);
  end

  // Track the T word written and the top bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
      write_word   <= 6'd0;
      top          <= 1'b0;
    end else if (abort) begin
      tail_pending <= 1'b0;
      write_word   <= 6'd0;
    end else begin
      tail_pending <= last_p[7];
      if (preamble_d) begin
        top        <= 1'b0;
        write_word <= 6'd0;
      end else if (write_event) begin
        write_word <= tail_pending ? 6'd0 : write_word + 6'd1;
        if (tail_pending && exact) begin
          top <= tail[16];
        end else if (write_word == words) begin
          top <= t_result[0];
        end
      end
    end
  end

  // Subtract N from T or S a word at a time. The operand words are registered at
  // stage 2 and subtracted at stage 3, because the read data of u_mem_n and u_mem_s
  // come round a stack end and leave too little of the cycle for a 64-bit borrow chain.
  logic        sub_clk;
  logic [63:0] sub_src_q;
  logic [63:0] sub_n_q;

  dau_icg u_sub_gate (
    .clk    (clk),
    .enable (sub_p[2]),
    .test_en(test_en),
    .gclk   (sub_clk)
  );

  always_ff @(posedge sub_clk) begin
    sub_src_q <= t_mem_word | (mem_rdata[MEM_S] & {64{sub_from_s_p[2]}});
    sub_n_q   <= mem_rdata[MEM_N];
  end

  assign sub_src   = sub_src_q;
  assign borrow_in = borrow && !sub_first_p[3];

  // Subtract through a Kogge-Stone network that takes the borrow only after
  // its last level. The borrow loop and the flags then see two gates after
  // borrow_in, and difference three.
  always_comb begin
    logic [63:0] inverted;
    inverted   = ~sub_n_q;
    generates  = sub_src & inverted;
    propagates = sub_src ^ inverted;
    for (int distance = 1; distance < 64; distance = 2 * distance) begin
      for (int i = 63; i >= distance; i--) begin
        generates[i]  = generates[i] || (propagates[i] && generates[i - distance]);
        propagates[i] = propagates[i] && propagates[i - distance];
      end
    end
  end

  assign difference = sub_src ^ ~sub_n_q ^
                      {generates[62:0] | (propagates[62:0] & {63{!borrow_in}}), !borrow_in};
  assign borrow_out = !(generates[63] || (propagates[63] && !borrow_in));

  // Chain the borrow and decide the reduction at the end of the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      borrow   <= 1'b0;
      reduce   <= 1'b0;
      sub_word <= 6'd0;
    end else if (sub_p[3]) begin
      borrow   <= borrow_out;
      sub_word <= sub_first_p[3] ? 6'd1 : sub_word + 6'd1;
      if (sub_last_p[3] && !sub_write_p[3]) begin
        reduce <= top || !borrow_out;
      end
    end
  end

  // Finish the operation
  dau_icg u_cycles_gate (
    .clk    (clk),
    .enable (final_write),
    .test_en(test_en),
    .gclk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_cycles <= 16'd0;
    end else begin
      mul_cycles <= cycle_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_write <= 1'b0;
      op_done     <= 1'b0;
      op_flag     <= 1'b0;
    end else begin
      final_write <= sub_p[3] && sub_last_p[3] && sub_write_p[3] && !abort;
      op_done     <= 1'b0;
      if (final_write) begin
        op_done <= 1'b1;
        op_flag <= 1'b0;
      end else if (sub_p[3] && sub_last_p[3] && (code == OP_CMP_SN) && !abort) begin
        op_done <= 1'b1;
        op_flag <= borrow_out;
      end
    end
  end

  // Load the write request
  always_comb begin
    write_sel_next  = 6'd0;
    write_addr_next = 6'd0;
    wdata_en        = 1'b0;
    if (host_accept) begin
      write_sel_next  = host_write ? (6'd1 << host_mem) : 6'd0;
      write_addr_next = host_addr;
      wdata_en        = host_write;
    end else if (write_event && (write_word < words)) begin
      write_sel_next[MEM_T0 + write_word[0]] = 1'b1;
      write_addr_next = write_word >> 1;
      wdata_en        = 1'b1;
    end else if (sub_p[3] && sub_write_p[3]) begin
      write_sel_next[MEM_X] = 1'b1;
      write_sel_next[MEM_S] = (code == OP_MUL_SR2);
      write_addr_next = sub_first_p[3] ? 6'd0 : sub_word;
      wdata_en        = 1'b1;
    end
  end

  // Select the write data by host_ready, which is registered, because
  // host_valid arrives late. No array write is pending while host_ready is
  // high, since the array's writes drain before it returns to IDLE.
  always_comb begin
    if (host_ready) begin
      wdata_next = host_wdata;
    end else if (write_event && (write_word < words)) begin
      wdata_next = t_result;
    end else begin
      wdata_next = reduce ? difference : sub_src;
    end
  end

  // Register the write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sel  <= 6'd0;
      write_addr <= 6'd0;
    end else if (abort) begin
      write_sel  <= 6'd0;
    end else begin
      write_sel  <= write_sel_next;
      write_addr <= write_addr_next;
    end
  end

  // Stop any simulation in which an array write is pending while host_ready
  // is high, since the write data select above would then pick the host word
  always_ff @(posedge clk) begin
    assert ((rst_n && host_ready &&
             ((write_event && (write_word < words)) || (sub_p[3] && sub_write_p[3]))) !== 1'b1)
      else $fatal(1, "dau_mont: array write pending while host_ready is high");
  end

  dau_icg u_wdata_gate (
    .clk    (clk),
    .enable (wdata_en),
    .test_en(test_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= wdata_next;
  end

endmodule
