// SHA-256 compression engine
module dau_sha256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         start,
  input  logic [31:0]  msg_word,
  input  logic         msg_valid,
  input  logic         msg_last,
  output logic         msg_ready,
  output logic [31:0]  ahead_word,

  input  logic         preload,
  input  logic [127:0] preload_words,

  output logic         done,
  input  logic         digest_shift,
  output logic [31:0]  digest_word,
  output logic [255:0] digest
);

  function automatic logic [31:0] round_constant(input logic [5:0] index);
    case (index)
      6'd0: return 32'h428a2f98;
      6'd1: return 32'h71374491;
      6'd2: return 32'hb5c0fbcf;
      6'd3: return 32'he9b5dba5;
      6'd4: return 32'h3956c25b;
      6'd5: return 32'h59f111f1;
      6'd6: return 32'h923f82a4;
      6'd7: return 32'hab1c5ed5;
      6'd8: return 32'hd807aa98;
      6'd9: return 32'h12835b01;
      6'd10: return 32'h243185be;
      6'd11: return 32'h550c7dc3;
      6'd12: return 32'h72be5d74;
      6'd13: return 32'h80deb1fe;
      6'd14: return 32'h9bdc06a7;
      6'd15: return 32'hc19bf174;
      6'd16: return 32'he49b69c1;
      6'd17: return 32'hefbe4786;
      6'd18: return 32'h0fc19dc6;
      6'd19: return 32'h240ca1cc;
      6'd20: return 32'h2de92c6f;
      6'd21: return 32'h4a7484aa;
      6'd22: return 32'h5cb0a9dc;
      6'd23: return 32'h76f988da;
      6'd24: return 32'h983e5152;
      6'd25: return 32'ha831c66d;
      6'd26: return 32'hb00327c8;
      6'd27: return 32'hbf597fc7;
      6'd28: return 32'hc6e00bf3;
      6'd29: return 32'hd5a79147;
      6'd30: return 32'h06ca6351;
      6'd31: return 32'h14292967;
      6'd32: return 32'h27b70a85;
      6'd33: return 32'h2e1b2138;
      6'd34: return 32'h4d2c6dfc;
      6'd35: return 32'h53380d13;
      6'd36: return 32'h650a7354;
      6'd37: return 32'h766a0abb;
      6'd38: return 32'h81c2c92e;
      6'd39: return 32'h92722c85;
      6'd40: return 32'ha2bfe8a1;
      6'd41: return 32'ha81a664b;
      6'd42: return 32'hc24b8b70;
      6'd43: return 32'hc76c51a3;
      6'd44: return 32'hd192e819;
      6'd45: return 32'hd6990624;
      6'd46: return 32'hf40e3585;
      6'd47: return 32'h106aa070;
      6'd48: return 32'h19a4c116;
      6'd49: return 32'h1e376c08;
      6'd50: return 32'h2748774c;
      6'd51: return 32'h34b0bcb5;
      6'd52: return 32'h391c0cb3;
      6'd53: return 32'h4ed8aa4a;
      6'd54: return 32'h5b9cca4f;
      6'd55: return 32'h682e6ff3;
      6'd56: return 32'h748f82ee;
      6'd57: return 32'h78a5636f;
      6'd58: return 32'h84c87814;
      6'd59: return 32'h8cc70208;
      6'd60: return 32'h90befffa;
      6'd61: return 32'ha4506ceb;
      6'd62: return 32'hbef9a3f7;
      default: return 32'hc67178f2;
    endcase
  endfunction

  // Initial hash value, H7 in the top word to match the shift order
  localparam logic [255:0] INITIAL_HASH = {
    32'h5be0cd19, 32'h1f83d9ab, 32'h9b05688c, 32'h510e527f,
    32'ha54ff53a, 32'h3c6ef372, 32'hbb67ae85, 32'h6a09e667
  };

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ROUND,
    DRAIN,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [6:0]  produced;
  logic [5:0]  round;
  logic        word_full;
  logic        first_sum;
  logic        lagging;
  logic        last_block;

  logic [31:0] a, b, c, d, e, f, g, h;
  logic [7:0][31:0] chain;
  logic [31:0] schedule [16];
  logic [31:0] word_q;
  logic [31:0] earlier_q;
  logic [31:0] constant_q;
  logic [31:0] back15_q;
  logic [31:0] partial_sum_q;
  logic [31:0] partial_carry_q;
  logic [31:0] sum_q;

  function automatic logic [31:0] rotr(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Word producer and round consumer. The round and operand selects are
  // registered from the next state, so the round adders start from flops
  // and not from a decode of the state.
  logic take_message;
  logic take_schedule;
  logic produce;
  logic consume;
  logic advance;
  logic loading;
  logic finishing;
  logic shift_in;
  logic d_select;
  logic b_select;
  logic c_select;

  // Two rounds every three core cycles. After two words in a row the next
  // cycle produces none (pause), so the word, schedule, sum, e-half and
  // a-half gates open in at most two of any three cycles while rounds run,
  // and the round's registers and logic switch at two thirds of the core
  // rate. A slower pace would take GET_CHALLENGE past 1,500 cycles. Each
  // round is still a one-cycle path: the sum formed with word_full is
  // consumed in the next cycle.
  logic pause;

  assign msg_ready = (state == ROUND) && (produced[6:4] == 3'd0) && !pause;
  assign take_message = msg_ready && msg_valid;
  assign take_schedule = (state == ROUND) && (produced[6:4] != 3'd0) && !produced[6] && !pause;
  assign produce = take_message || take_schedule;
  assign shift_in = loading || finishing;

  // Message schedule, one-hot position of the slot written next
  logic [15:0] position;
  logic [31:0] back14;
  logic [31:0] back6;
  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [31:0] schedule_word;
  logic [31:0] next_word;

  // Form W[p-15] + sigma0(W[p-14]) + W[p-6] for word p+1 while word p is
  // written. W[p-15] is the W[p-14] read one word earlier.
  always_comb begin
    back14 = 32'd0;
    back6 = 32'd0;
    for (int i = 0; i < 16; i++) begin
      back14 = back14 | ({32{position[(i + 14) % 16]}} & schedule[i]);
      back6 = back6 | ({32{position[(i + 6) % 16]}} & schedule[i]);
    end
  end

  assign ahead_word = back14;
  assign small_sigma0 = rotr(back14, 7) ^ rotr(back14, 18) ^ (back14 >> 3);
  assign small_sigma1 = rotr(earlier_q, 17) ^ rotr(earlier_q, 19) ^ (earlier_q >> 10);
  // Each carry-propagate add is a dau_add32 of its own, which synthesis keeps
  // as a module, so that it maps as a fast adder whatever the logic around it.
  // Mapped flat, the round paths came out between 5.0 and 7.5 ns on small
  // edits of this file.
  dau_add32 u_schedule_add (
    .x        (csa_sum(partial_sum_q, partial_carry_q, small_sigma1)),
    .y        (csa_carry(partial_sum_q, partial_carry_q, small_sigma1)),
    .sum      (schedule_word),
    .carry    (),
    .propagate()
  );
  assign next_word = msg_ready ? msg_word : schedule_word;

  // Write each word in place from word_q one cycle after it is produced, so
  // the wide fan-out to the slots starts at a register. Slots 10 to 13 can
  // also take the device ID and permissions of a challenge, which the
  // message reads back two slots ahead of its own writes.
  logic [15:0] written;

  assign written = {position[0], position[15:1]};

  for (genvar i = 0; i < 16; i++) begin : g_schedule
    logic        word_clk;
    logic [31:0] value;

    if ((i >= 10) && (i <= 13)) begin : g_preload
      dau_icg u_icg (
        .clk    (clk),
        .enable ((word_full && written[i]) || preload),
        .test_en(test_en),
        .gclk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= preload ? preload_words[127 - 32 * (i - 10) -: 32] : word_q;
      end
    end else begin : g_plain
      dau_icg u_icg (
        .clk    (clk),
        .enable (word_full && written[i]),
        .test_en(test_en),
        .gclk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= word_q;
      end
    end

    assign schedule[i] = value;
  end

  // Register the word, its constant and the next schedule sum
  logic word_clk;

  dau_icg u_word_icg (
    .clk    (clk),
    .enable (produce),
    .test_en(test_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= next_word;
    earlier_q <= word_q;
    back15_q <= back14;
    partial_sum_q <= csa_sum(back15_q, small_sigma0, back6);
    partial_carry_q <= csa_carry(back15_q, small_sigma0, back6);
    constant_q <= round_constant(produced[5:0]);
  end

  // Add d, h, K and W one cycle ahead, taking the values that d and h will
  // hold when the round runs. While finishing no d select is set, and this
  // adder then also forms h plus the chaining word, but the chain takes that
  // feed-forward sum from an adder of its own (below), so that the select
  // decode and the carry-save stage stay off the paths into a and the chain.
  logic [31:0] next_h;
  logic [31:0] next_d;
  logic [31:0] add_word;
  logic [31:0] add_constant;
  logic [31:0] sum_base;
  logic [31:0] sum_base_carry;
  logic [31:0] sum;

  assign next_h = consume ? g : h;
  assign next_d = ({32{d_select}} & d) | ({32{b_select}} & b) | ({32{c_select}} & c);
  assign add_word = finishing ? chain[7] : word_q;
  assign add_constant = finishing ? 32'd0 : constant_q;
  assign sum_base = csa_sum(next_h, add_constant, add_word);
  assign sum_base_carry = csa_carry(next_h, add_constant, add_word);
  dau_add32 u_sum_add (
    .x        (csa_sum(sum_base, sum_base_carry, next_d)),
    .y        (csa_carry(sum_base, sum_base_carry, next_d)),
    .sum      (sum),
    .carry    (),
    .propagate()
  );

  logic sum_clk;

  dau_icg u_sum_icg (
    .clk    (clk),
    .enable (word_full),
    .test_en(test_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum;
  end

  // Round function. The a half runs one round behind the e half and forms
  // a = T1 + T2 as e - d + T2, so each half is one carry-save stage and one
  // adder. After the first round, c holds the d of the e half and d holds the
  // d of the a half.
  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;
  logic [31:0] a_sum0;
  logic [31:0] a_carry0;
  logic [31:0] a_round;
  logic [31:0] e_round;

  assign big_sigma0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22);
  assign big_sigma1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25);
  assign choose = (e & f) ^ (~e & g);
  assign majority = (a & b) ^ (a & c) ^ (b & c);

  dau_add32 u_e_add (
    .x        (csa_sum(sum_q, choose, big_sigma1)),
    .y        (csa_carry(sum_q, choose, big_sigma1)),
    .sum      (e_round),
    .carry    (),
    .propagate()
  );

  // Subtract d as its complement plus one, the one in the free carry bit
  assign a_sum0 = csa_sum(e, ~d, majority);
  assign a_carry0 = csa_carry(e, ~d, majority) | 32'd1;
  dau_add32 u_a_add (
    .x        (csa_sum(a_sum0, a_carry0, big_sigma0)),
    .y        (csa_carry(a_sum0, a_carry0, big_sigma0)),
    .sum      (a_round),
    .carry    (),
    .propagate()
  );

  // Chain input: initial value while loading, feed-forward sum while finishing
  logic [31:0] initial_word;
  logic [31:0] chain_word;

  logic [31:0] feed_forward;

  assign initial_word = INITIAL_HASH[255 - 32 * step -: 32];
  dau_add32 u_feed_add (
    .x        (h),
    .y        (chain[7]),
    .sum      (feed_forward),
    .carry    (),
    .propagate()
  );
  assign chain_word = loading ? initial_word : feed_forward;

  // Working variables, e half and a half
  logic e_half_clk;
  logic a_half_clk;

  dau_icg u_e_half_icg (
    .clk    (clk),
    .enable (consume || shift_in),
    .test_en(test_en),
    .gclk   (e_half_clk)
  );

  dau_icg u_a_half_icg (
    .clk    (clk),
    .enable (advance || shift_in),
    .test_en(test_en),
    .gclk   (a_half_clk)
  );

  always_ff @(posedge e_half_clk) begin
    e <= consume ? e_round : d;
    f <= e;
    g <= f;
    h <= g;
  end

  always_ff @(posedge a_half_clk) begin
    a <= advance ? a_round : chain_word;
    b <= a;
    c <= b;
    d <= c;
  end

  // Chaining value, read out last word first by rotation
  logic chain_clk;

  dau_icg u_chain_icg (
    .clk    (clk),
    .enable (shift_in || digest_shift),
    .test_en(test_en),
    .gclk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain[0] <= shift_in ? chain_word : chain[7];
    for (int i = 1; i < 8; i++) begin
      chain[i] <= chain[i - 1];
    end
  end

  assign digest_word = chain[7];
  assign digest = {chain[0], chain[1], chain[2], chain[3], chain[4], chain[5], chain[6], chain[7]};

  // Control, next state
  state_t      state_next;
  logic [2:0]  step_next;
  logic [6:0]  produced_next;
  logic [5:0]  round_next;
  logic        first_sum_next;
  logic        lagging_next;
  logic        last_block_next;
  logic [15:0] position_next;
  logic        done_next;

  always_comb begin
    state_next = state;
    step_next = step;
    produced_next = produced;
    round_next = round;
    first_sum_next = first_sum && !word_full;
    lagging_next = lagging;
    last_block_next = last_block;
    position_next = position;
    done_next = 1'b0;

    case (state)
      IDLE: begin
        if (start) begin
          state_next = LOAD;
          step_next = 3'd0;
          last_block_next = 1'b0;
        end
      end

      LOAD: begin
        step_next = step + 3'd1;
        if (step == 3'd7) begin
          state_next = ROUND;
          produced_next = 7'd0;
          round_next = 6'd0;
          first_sum_next = 1'b1;
        end
      end

      ROUND: begin
        if (produce) begin
          produced_next = produced + 7'd1;
          position_next = {position[14:0], position[15]};
        end
        if (take_message && msg_last) begin
          last_block_next = 1'b1;
        end
        if (consume) begin
          round_next = round + 6'd1;
          lagging_next = 1'b1;
          if (round == 6'd63) begin
            state_next = DRAIN;
          end
        end
      end

      // Let the a half catch up with round 63
      DRAIN: begin
        state_next = FINISH;
        lagging_next = 1'b0;
        step_next = 3'd0;
      end

      // FINISH, and the unused codes
      default: begin
        step_next = step + 3'd1;
        if (step == 3'd7) begin
          produced_next = 7'd0;
          round_next = 6'd0;
          if (last_block) begin
            state_next = IDLE;
            done_next = 1'b1;
          end else begin
            state_next = ROUND;
            first_sum_next = 1'b1;
          end
        end
      end
    endcase
  end

  // Decode the selects of the next cycle. A round is consumed one cycle
  // after its sum is formed.
  logic consume_next;
  logic advance_next;
  logic loading_next;
  logic finishing_next;

  assign consume_next = (state_next == ROUND) && word_full;
  assign advance_next = (consume_next && lagging_next) || (state_next == DRAIN);
  assign loading_next = (state_next == LOAD);
  assign finishing_next = (state_next == FINISH);

  // Register the state and the selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      produced <= 7'd0;
      round <= 6'd0;
      word_full <= 1'b0;
      pause <= 1'b0;
      first_sum <= 1'b0;
      lagging <= 1'b0;
      last_block <= 1'b0;
      position <= 16'd1;
      done <= 1'b0;
      consume <= 1'b0;
      advance <= 1'b0;
      loading <= 1'b0;
      finishing <= 1'b0;
      d_select <= 1'b0;
      b_select <= 1'b0;
      c_select <= 1'b1;
    end else begin
      state <= state_next;
      step <= step_next;
      produced <= produced_next;
      round <= round_next;
      word_full <= produce;
      pause <= produce && word_full;
      first_sum <= first_sum_next;
      lagging <= lagging_next;
      last_block <= last_block_next;
      position <= position_next;
      done <= done_next;
      consume <= consume_next;
      advance <= advance_next;
      loading <= loading_next;
      finishing <= finishing_next;
      d_select <= !finishing_next && first_sum_next;
      b_select <= !finishing_next && !first_sum_next && advance_next;
      c_select <= !finishing_next && !first_sum_next && !advance_next;
    end
  end

endmodule
