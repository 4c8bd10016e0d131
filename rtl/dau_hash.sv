// SHA-256 and Hash_DRBG
module dau_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // entropy
  input  logic [31:0]  trng_data,
  input  logic         trng_valid,
  output logic         trng_ready,

  // command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [63:0]  device_id,
  input  logic [63:0]  permissions,

  // key blob words
  input  logic [31:0]  blob_data,
  input  logic         blob_valid,
  input  logic         blob_last,
  output logic         blob_ready,

  // results
  output logic         done,
  output logic [255:0] nonce,
  output logic [255:0] digest,
  output logic         drbg_ready,
  output logic         busy
);

  // After reset: COLLECT (12 words), INSTANTIATE1 and 2 into V, CONSTANT1
  // and 2 into C. NONCE: COLLECT (8 words), RESEED1 into the nonce register,
  // RESEED2 and COPY into V, CONSTANT1 and 2, OUTPUT into the nonce register,
  // UPDATE adds the second generate digest into V.
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_COLLECT,
    STEP_INSTANTIATE1,
    STEP_INSTANTIATE2,
    STEP_RESEED1,
    STEP_RESEED2,
    STEP_COPY,
    STEP_CONSTANT1,
    STEP_CONSTANT2,
    STEP_OUTPUT,
    STEP_UPDATE,
    STEP_BLOB,
    STEP_CHALLENGE
  } step_t;

  typedef enum logic [1:0] {
    PHASE_START,
    PHASE_HASH,
    PHASE_WRITE
  } phase_t;

  step_t       step;
  phase_t      phase;
  logic [3:0]  collect_count;
  logic [3:0]  write_step;
  logic        instantiated;
  logic        awake;

  // V and C are stored as 14 words with V byte 0 in bits 23:16 of word 0, so
  // the integer V ends on a word boundary. Bits 31:24 of word 0 are not stored.
  logic [31:0] v_word [14];
  logic [31:0] c_word [14];
  logic [23:0] held;
  logic [1:0]  carry;

  // Step decode
  logic hash_step;
  logic write_df1;
  logic write_df2;
  logic write_nonce;
  logic write_digest;
  logic write_add;
  logic dest_v;
  logic dest_c;
  logic [3:0] write_last;

  assign hash_step = (step != STEP_IDLE) && (step != STEP_COLLECT) && (step != STEP_COPY);
  assign write_df1 = (step == STEP_INSTANTIATE1) || (step == STEP_COPY) || (step == STEP_CONSTANT1);
  assign write_df2 = (step == STEP_INSTANTIATE2) || (step == STEP_RESEED2) || (step == STEP_CONSTANT2);
  assign write_nonce = (step == STEP_RESEED1) || (step == STEP_OUTPUT) || (step == STEP_COPY);
  assign write_digest = (step == STEP_BLOB) || (step == STEP_CHALLENGE);
  assign write_add = (step == STEP_UPDATE);
  assign dest_c = (step == STEP_CONSTANT1) || (step == STEP_CONSTANT2);
  assign dest_v = (step == STEP_INSTANTIATE1) || (step == STEP_INSTANTIATE2) || (step == STEP_RESEED2) || (step == STEP_COPY) || (step == STEP_UPDATE);

  always_comb begin
    if (write_add) begin
      write_last = 4'd13;
    end else if (write_df1 || write_df2) begin
      write_last = 4'd8;
    end else begin
      write_last = 4'd7;
    end
  end

  // Message layout of each step. A Hash_df message is its counter byte,
  // 0x000001b8 and the input, so the input starts one byte into a word.
  logic [1:0] msg_shift;
  logic [9:0] msg_length;
  logic [7:0] counter_byte;
  logic [7:0] prefix_byte;

  always_comb begin
    msg_shift = 2'd0;
    msg_length = 10'd0;
    case (step)
      STEP_INSTANTIATE1, STEP_INSTANTIATE2: begin
        msg_shift = 2'd1;
        msg_length = 10'd53;
      end
      STEP_RESEED1, STEP_RESEED2: begin
        msg_shift = 2'd1;
        msg_length = 10'd93;
      end
      STEP_CONSTANT1, STEP_CONSTANT2: begin
        msg_shift = 2'd1;
        msg_length = 10'd61;
      end
      STEP_OUTPUT: begin
        msg_shift = 2'd3;
        msg_length = 10'd55;
      end
      STEP_UPDATE: begin
        msg_length = 10'd56;
      end
      STEP_CHALLENGE: begin
        msg_length = 10'd48;
      end
      default: begin
      end
    endcase
  end

  assign counter_byte = ((step == STEP_INSTANTIATE2) || (step == STEP_RESEED2) || (step == STEP_CONSTANT2)) ? 8'h02 : 8'h01;

  always_comb begin
    case (step)
      STEP_RESEED1, STEP_RESEED2: prefix_byte = 8'h01;
      STEP_UPDATE: prefix_byte = 8'h03;
      default: prefix_byte = 8'h00;
    endcase
  end

  // Read ports of V and C, one-hot positions that follow the message index
  // and run one word ahead of the write-back step. Positions 14 and 15 read
  // as zero.
  logic [7:0]  msg_index;
  logic [15:0] v_position;
  logic [15:0] c_position;
  logic [31:0] v_read;
  logic [31:0] c_read;
  logic        priming;

  assign priming = (phase == PHASE_START);

  always_comb begin
    v_read = {32{v_position[0]}} & {prefix_byte, v_word[0][23:0]};
    c_read = {32{c_position[0]}} & c_word[0];
    for (int i = 1; i < 14; i++) begin
      v_read = v_read | ({32{v_position[i]}} & v_word[i]);
      c_read = c_read | ({32{c_position[i]}} & c_word[i]);
    end
  end

  // Source word of the message
  logic [31:0] src_word;
  logic [31:0] nonce_word;
  logic [31:0] ahead_word;

  // Nonce words follow the V read position, which counts from 0 here. The
  // device ID and permissions wait in the schedule, two slots ahead.
  always_comb begin
    nonce_word = 32'd0;
    for (int i = 0; i < 8; i++) begin
      nonce_word = nonce_word | ({32{v_position[i]}} & nonce[255 - 32 * i -: 32]);
    end
  end

  always_comb begin
    if (priming) begin
      src_word = (step == STEP_OUTPUT) ? v_read : {24'd0, counter_byte};
    end else begin
      case (step)
        STEP_INSTANTIATE1, STEP_INSTANTIATE2: src_word = (msg_index == 8'd0) ? 32'h000001b8 : c_read;
        STEP_CONSTANT1, STEP_CONSTANT2: src_word = (msg_index == 8'd0) ? 32'h000001b8 : v_read;
        STEP_RESEED1, STEP_RESEED2: begin
          if (msg_index == 8'd0) begin
            src_word = 32'h000001b8;
          end else if (msg_index < 8'd15) begin
            src_word = v_read;
          end else begin
            src_word = c_read;
          end
        end
        STEP_BLOB: src_word = blob_data;
        STEP_CHALLENGE: src_word = msg_index[3] ? ahead_word : nonce_word;
        default: src_word = v_read;
      endcase
    end
  end

  // Command accept
  logic accept;

  assign cmd_ready = (step == STEP_IDLE) && awake;
  assign accept = cmd_valid && cmd_ready;

  // Message padding and the compression engine
  logic [31:0] msg_word;
  logic        msg_valid;
  logic        msg_last;
  logic        msg_ready;
  logic        hash_start;
  logic        hash_done;
  logic        digest_shift;
  logic [31:0] digest_word;

  assign hash_start = priming && hash_step;

  dau_hash_msg u_msg (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .start    (hash_start),
    .shift    (msg_shift),
    .stream   (step == STEP_BLOB),
    .length   (msg_length),
    .src_word (src_word),
    .src_valid(blob_valid),
    .src_last (blob_last),
    .src_ready(blob_ready),
    .index    (msg_index),
    .msg_word (msg_word),
    .msg_valid(msg_valid),
    .msg_last (msg_last),
    .msg_ready(msg_ready)
  );

  dau_sha256 u_sha256 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .start       (hash_start),
    .msg_word    (msg_word),
    .msg_valid   (msg_valid),
    .msg_last    (msg_last),
    .msg_ready   (msg_ready),
    .ahead_word  (ahead_word),
    .preload     (accept && cmd_op[1]),
    .preload_words({device_id, permissions}),
    .done        (hash_done),
    .digest_shift(digest_shift),
    .digest_word (digest_word),
    .digest      (digest)
  );

  // Write-back word, last digest word first
  logic        writing;
  logic [31:0] write_word;
  logic [31:0] aligned_word;
  logic [33:0] add_sum;
  logic        write_enter;

  assign writing = (phase == PHASE_WRITE);
  assign write_enter = (phase == PHASE_HASH) && hash_done;
  assign digest_shift = writing && (step != STEP_COPY) && !write_step[3];

  always_comb begin
    if (write_step[3]) begin
      write_word = 32'd0;
    end else if (step == STEP_COPY) begin
      write_word = nonce[31:0];
    end else begin
      write_word = digest_word;
    end
  end

  // Shift each digest one byte later to fit the layout of V and C
  assign aligned_word = {write_word[7:0], held};

  // Add V, C and the digest from the low word up. The carry starts at 1 for
  // reseed_counter, which is always 1 here because every generate follows a reseed.
  // Load the operands one cycle ahead, word 13 on the last hash cycle and the
  // next lower word on each write cycle, so the read muxes stay out of the
  // adder path.
  logic [31:0] add_v;
  logic [31:0] add_c;
  logic        add_clk;

  dau_icg u_add_icg (
    .clk    (clk),
    .enable (write_add && (writing || write_enter)),
    .test_en(test_en),
    .gclk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_v <= writing ? v_read : v_word[13];
    add_c <= writing ? c_read : c_word[13];
  end

  // Sum the three words in carry-save form. Only UPDATE uses the sum, so the
  // digest word bypasses the COPY select of write_word.
  logic [31:0] add_word;
  logic [31:0] add_sum0;
  logic [31:0] add_carry0;

  assign add_word = write_step[3] ? 32'd0 : digest_word;
  assign add_sum0 = add_v ^ add_c ^ add_word;
  assign add_carry0 = (add_v & add_c) | (add_v & add_word) | (add_c & add_word);
  assign add_sum = {2'b00, add_sum0} + {1'b0, add_carry0, 1'b0} + {32'd0, carry};

  // Place a Hash_df output: the first digest fills words 0 to 7 and the top
  // byte of word 8, the second digest the rest of word 8 and words 9 to 13
  logic [3:0] target;
  logic       target_full;
  logic       target_high;
  logic       target_low;

  always_comb begin
    target = 4'd13 - write_step;
    target_full = 1'b1;
    target_high = 1'b0;
    target_low = 1'b0;
    if (write_df1) begin
      target = 4'd8 - write_step;
      target_full = (write_step != 4'd0);
      target_high = (write_step == 4'd0);
    end else if (write_df2) begin
      target = 4'd0 - write_step;
      target_full = (write_step >= 4'd3) && (write_step <= 4'd7);
      target_low = (write_step == 4'd8);
    end
  end

  // Per-word write enables of V and C
  logic [13:0] v_write;
  logic [13:0] c_write;
  logic        v8_high_write;
  logic        v8_low_write;
  logic        c8_high_write;
  logic        c8_low_write;
  logic        collect_take;

  assign collect_take = trng_valid && trng_ready;

  for (genvar i = 0; i < 14; i++) begin : g_write
    assign v_write[i] = writing && dest_v && target_full && (target == 4'(i));
    assign c_write[i] = (writing && dest_c && target_full && (target == 4'(i))) || (collect_take && (collect_count == 4'(i)));
  end

  assign v8_high_write = v_write[8] || (writing && dest_v && target_high);
  assign v8_low_write = v_write[8] || (writing && dest_v && target_low);
  assign c8_high_write = c_write[8] || (writing && dest_c && target_high);
  assign c8_low_write = c_write[8] || (writing && dest_c && target_low);

  logic [31:0] v_data;
  logic [31:0] c_data;

  assign v_data = write_add ? add_sum[31:0] : aligned_word;
  assign c_data = (step == STEP_COLLECT) ? trng_data : aligned_word;

  // V and C banks, one clock gate per word
  for (genvar i = 0; i < 14; i++) begin : g_state
    logic        v_clk;
    logic        c_clk;
    logic [23:0] v_low;
    logic [23:0] c_low;

    always_ff @(posedge v_clk) begin
      v_low <= v_data[23:0];
    end

    always_ff @(posedge c_clk) begin
      c_low <= c_data[23:0];
    end

    if (i == 0) begin : g_short
      dau_icg u_v_icg (
        .clk    (clk),
        .enable (v_write[i]),
        .test_en(test_en),
        .gclk   (v_clk)
      );

      dau_icg u_c_icg (
        .clk    (clk),
        .enable (c_write[i]),
        .test_en(test_en),
        .gclk   (c_clk)
      );

      assign v_word[i] = {8'h00, v_low};
      assign c_word[i] = {8'h00, c_low};
    end else begin : g_whole
      logic       v_high_clk;
      logic       c_high_clk;
      logic [7:0] v_high;
      logic [7:0] c_high;

      if (i == 8) begin : g_split
        dau_icg u_v_high_icg (
          .clk    (clk),
          .enable (v8_high_write),
          .test_en(test_en),
          .gclk   (v_high_clk)
        );

        dau_icg u_v_low_icg (
          .clk    (clk),
          .enable (v8_low_write),
          .test_en(test_en),
          .gclk   (v_clk)
        );

        dau_icg u_c_high_icg (
          .clk    (clk),
          .enable (c8_high_write),
          .test_en(test_en),
          .gclk   (c_high_clk)
        );

        dau_icg u_c_low_icg (
          .clk    (clk),
          .enable (c8_low_write),
          .test_en(test_en),
          .gclk   (c_clk)
        );
      end else begin : g_single
        dau_icg u_v_icg (
          .clk    (clk),
          .enable (v_write[i]),
          .test_en(test_en),
          .gclk   (v_clk)
        );

        dau_icg u_c_icg (
          .clk    (clk),
          .enable (c_write[i]),
          .test_en(test_en),
          .gclk   (c_clk)
        );

        assign v_high_clk = v_clk;
        assign c_high_clk = c_clk;
      end

      always_ff @(posedge v_high_clk) begin
        v_high <= v_data[31:24];
      end

      always_ff @(posedge c_high_clk) begin
        c_high <= c_data[31:24];
      end

      assign v_word[i] = {v_high, v_low};
      assign c_word[i] = {c_high, c_low};
    end
  end

  // Write-back alignment and addition carry
  logic write_clk;

  dau_icg u_write_icg (
    .clk    (clk),
    .enable (writing || write_enter || (phase == PHASE_START)),
    .test_en(test_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    held <= write_word[31:8];
    carry <= writing ? add_sum[33:32] : 2'd1;
  end

  // Nonce, also the holding place of the first reseed digest
  logic nonce_clk;

  dau_icg u_nonce_icg (
    .clk    (clk),
    .enable (writing && write_nonce && !write_step[3]),
    .test_en(test_en),
    .gclk   (nonce_clk)
  );

  always_ff @(posedge nonce_clk) begin
    nonce <= {write_word, nonce[255:32]};
  end

  // Raise a ready only after an edge that saw busy, because the unit clock
  // gate opens one cycle after busy rises
  assign busy = (step != STEP_IDLE) || cmd_valid;
  assign trng_ready = (step == STEP_COLLECT) && awake;
  assign drbg_ready = instantiated;

  // First read positions of a message: V[j+1], V[j] or V[j-1], and C[j] or C[j-14]
  logic [15:0] v_first;
  logic [15:0] c_first;

  always_comb begin
    case (step)
      STEP_OUTPUT: v_first = 16'h0002;
      STEP_UPDATE, STEP_CHALLENGE: v_first = 16'h0001;
      STEP_COPY: v_first = 16'h2000;
      default: v_first = 16'h8000;
    endcase
  end

  assign c_first = ((step == STEP_RESEED1) || (step == STEP_RESEED2)) ? 16'h0004 : 16'h0001;

  // Read positions, clocked only when they move
  logic position_clk;
  logic position_load;

  assign position_load = (step != STEP_IDLE) && (step != STEP_COLLECT)
                       && ((phase != PHASE_HASH) || (msg_valid && msg_ready) || hash_done);

  dau_icg u_position_icg (
    .clk    (clk),
    .enable (position_load),
    .test_en(test_en),
    .gclk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      v_position <= 16'd1;
      c_position <= 16'd1;
    end else begin
      case (phase)
        PHASE_START: begin
          v_position <= v_first;
          c_position <= c_first;
        end
        PHASE_HASH: begin
          if (hash_done && !write_digest) begin
            v_position <= 16'h1000;
            c_position <= 16'h1000;
          end else if (msg_valid && msg_ready) begin
            v_position <= {v_position[14:0], v_position[15]};
            c_position <= {c_position[14:0], c_position[15]};
          end
        end
        default: begin
          v_position <= (write_step == write_last) ? 16'd1 : {v_position[0], v_position[15:1]};
          c_position <= {c_position[0], c_position[15:1]};
        end
      endcase
    end
  end

  // Step sequence
  step_t next_step;

  always_comb begin
    case (step)
      STEP_INSTANTIATE1: next_step = STEP_INSTANTIATE2;
      STEP_INSTANTIATE2: next_step = STEP_CONSTANT1;
      STEP_RESEED1: next_step = STEP_RESEED2;
      STEP_RESEED2: next_step = STEP_COPY;
      STEP_COPY: next_step = STEP_CONSTANT1;
      STEP_CONSTANT1: next_step = STEP_CONSTANT2;
      STEP_CONSTANT2: begin
        if (instantiated) begin
          next_step = STEP_OUTPUT;
        end else begin
          next_step = STEP_IDLE;
        end
      end
      STEP_OUTPUT: next_step = STEP_UPDATE;
      default: next_step = STEP_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_COLLECT;
      phase <= PHASE_START;
      collect_count <= 4'd1;
      write_step <= 4'd0;
      instantiated <= 1'b0;
      awake <= 1'b0;
      done <= 1'b0;
    end else begin
      awake <= busy;
      done <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (accept) begin
            phase <= PHASE_START;
            collect_count <= 4'd1;
            case (cmd_op)
              2'd0: step <= STEP_COLLECT;
              2'd1: step <= STEP_BLOB;
              default: step <= STEP_CHALLENGE;
            endcase
          end
        end

        STEP_COLLECT: begin
          if (collect_take) begin
            collect_count <= collect_count + 4'd1;
            if (collect_count == (instantiated ? 4'd8 : 4'd12)) begin
              phase <= PHASE_START;
              if (instantiated) begin
                step <= STEP_RESEED1;
              end else begin
                step <= STEP_INSTANTIATE1;
              end
            end
          end
        end

        default: begin
          case (phase)
            PHASE_START: begin
              write_step <= 4'd0;
              if (step == STEP_COPY) begin
                phase <= PHASE_WRITE;
              end else begin
                phase <= PHASE_HASH;
              end
            end

            PHASE_HASH: begin
              if (hash_done && write_digest) begin
                step <= STEP_IDLE;
                phase <= PHASE_START;
                done <= 1'b1;
              end else if (hash_done) begin
                phase <= PHASE_WRITE;
              end
            end

            default: begin
              write_step <= write_step + 4'd1;
              if (write_step == write_last) begin
                step <= next_step;
                phase <= PHASE_START;
                if (next_step == STEP_IDLE) begin
                  instantiated <= 1'b1;
                  done <= instantiated;
                end
              end
            end
          endcase
        end
      endcase
    end
  end

endmodule
