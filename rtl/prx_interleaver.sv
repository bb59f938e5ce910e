module prx_interleaver #(
  parameter bit REVERSED_WINDOWS = 1'b0,
  parameter int WINDOW_LENGTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        advance,
  input  logic [11:0] k_length,
  input  logic [9:0]  f1,
  input  logic [9:0]  f2,
  output logic        ready,
  output logic [8:0]  word,
  output logic [2:0]  lane
);

  // mixed radix, value = 6 word + lane with a signed word
  typedef struct packed {
    logic signed [11:0] word;
    logic [2:0]         lane;
  } mixed_t;

  typedef enum logic [2:0] {
    IDLE,
    CONVERT,
    REDUCE,
    PRIME,
    RUN
  } state_t;

  function automatic mixed_t mixed_add(input mixed_t a, input mixed_t b);
    logic [3:0] lane_sum;
    logic       carry;
    mixed_t     result;
    lane_sum = {1'b0, a.lane} + {1'b0, b.lane};
    carry = (lane_sum >= 4'd6);
    result.lane = carry ? 3'(lane_sum - 4'd6) : lane_sum[2:0];
    result.word = a.word + b.word + {11'd0, carry};
    return result;
  endfunction

  function automatic mixed_t mixed_sub(input mixed_t a, input mixed_t b);
    logic [3:0] lane_diff;
    logic       borrow;
    mixed_t     result;
    lane_diff = {1'b0, a.lane} - {1'b0, b.lane};
    borrow = lane_diff[3];
    result.lane = borrow ? 3'(lane_diff + 4'd6) : lane_diff[2:0];
    result.word = a.word - b.word - {11'd0, borrow};
    return result;
  endfunction

  // shift one binary digit into a mixed-radix accumulator
  function automatic mixed_t mixed_shift_in(input mixed_t a, input logic bit_in);
    logic [3:0] lane_double;
    logic       carry;
    mixed_t     result;
    lane_double = {a.lane, bit_in};
    carry = (lane_double >= 4'd6);
    result.lane = carry ? 3'(lane_double - 4'd6) : lane_double[2:0];
    result.word = {a.word[10:0], carry};
    return result;
  endfunction

  // a difference of two values below K, brought back below K
  function automatic mixed_t modulo_sub(input mixed_t a, input mixed_t b, input mixed_t modulus);
    mixed_t difference;
    difference = mixed_sub(a, b);
    return difference.word[11] ? mixed_add(difference, modulus) : difference;
  endfunction

  localparam int W = WINDOW_LENGTH;

  state_t      state;
  logic [3:0]  bit_count;
  logic [4:0]  window_position;
  logic [11:0] k_bits;
  logic [11:0] f1_bits;
  logic [11:0] f2_bits;
  mixed_t      k_mixed;
  mixed_t      f1_mixed;
  mixed_t      f2_mixed;
  mixed_t      step;
  mixed_t      step_minus_k;

  // forward generator, position pi(j) and increment g(j)
  mixed_t      position;
  mixed_t      increment;
  mixed_t      increment_minus_k;

  // backward generator for reversed windows, position pi(j) and increment
  // g(j - 1)
  mixed_t      back_position;
  mixed_t      back_increment;

  // state at the first step, kept for a later start with the same parameters
  mixed_t      start_position;
  mixed_t      start_increment;
  mixed_t      start_increment_minus_k;
  mixed_t      start_back_position;
  mixed_t      start_back_increment;
  logic        cache_valid;
  logic [11:0] cached_k;
  logic [9:0]  cached_f1;
  logic [9:0]  cached_f2;
  logic        cache_hit;

  assign cache_hit = cache_valid && cached_k == k_length && cached_f1 == f1 && cached_f2 == f2;

  mixed_t      increment_reduced;
  mixed_t      step_reduced;
  mixed_t      position_wrapped;
  mixed_t      position_plain;
  mixed_t      position_next;
  mixed_t      increment_wrapped;
  mixed_t      increment_plain;
  mixed_t      increment_minus_k_wrapped;
  mixed_t      increment_minus_k_plain;
  logic        window_end;

  assign increment_reduced = mixed_sub(increment, k_mixed);
  assign step_reduced = mixed_sub(step, k_mixed);

  // next address and increment, both kept below K without a divider
  assign position_wrapped = mixed_add(position, increment_minus_k);
  assign position_plain = mixed_add(position, increment);
  assign position_next = !position_wrapped.word[11] ? position_wrapped : position_plain;
  assign increment_wrapped = mixed_add(increment, step_minus_k);
  assign increment_plain = mixed_add(increment, step);
  assign increment_minus_k_wrapped = mixed_add(increment_minus_k, step_minus_k);
  assign increment_minus_k_plain = mixed_add(increment_minus_k, step);

  // the forward generator runs one window ahead. At the end of a window the
  // backward generator takes the last step of the next window from it.
  assign window_end = (window_position == 5'(W - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bit_count <= '0;
      window_position <= '0;
      k_bits <= '0;
      f1_bits <= '0;
      f2_bits <= '0;
      k_mixed <= '0;
      f1_mixed <= '0;
      f2_mixed <= '0;
      step <= '0;
      step_minus_k <= '0;
      position <= '0;
      increment <= '0;
      increment_minus_k <= '0;
      back_position <= '0;
      back_increment <= '0;
      start_position <= '0;
      start_increment <= '0;
      start_increment_minus_k <= '0;
      start_back_position <= '0;
      start_back_increment <= '0;
      cache_valid <= 1'b0;
      cached_k <= '0;
      cached_f1 <= '0;
      cached_f2 <= '0;
    end else begin
      case (state)
        IDLE: begin
        end

        // binary to mixed radix, most significant bit first
        CONVERT: begin
          k_mixed <= mixed_shift_in(k_mixed, k_bits[11]);
          f1_mixed <= mixed_shift_in(f1_mixed, f1_bits[11]);
          f2_mixed <= mixed_shift_in(f2_mixed, f2_bits[11]);
          k_bits <= {k_bits[10:0], 1'b0};
          f1_bits <= {f1_bits[10:0], 1'b0};
          f2_bits <= {f2_bits[10:0], 1'b0};
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd11) begin
            state <= REDUCE;
          end
        end

        // increment f1 + f2 and step 2 f2, reduced below K
        REDUCE: begin
          if (bit_count == 4'd12) begin
            increment <= mixed_add(f1_mixed, f2_mixed);
            step <= mixed_add(f2_mixed, f2_mixed);
            bit_count <= 4'd13;
          end else if (!increment_reduced.word[11]) begin
            increment <= increment_reduced;
          end else if (!step_reduced.word[11]) begin
            step <= step_reduced;
          end else begin
            increment_minus_k <= increment_reduced;
            step_minus_k <= step_reduced;
            position <= '0;
            window_position <= '0;
            if (REVERSED_WINDOWS) begin
              state <= PRIME;
            end else begin
              start_position <= '0;
              start_increment <= increment;
              start_increment_minus_k <= increment_reduced;
              cache_valid <= 1'b1;
              state <= RUN;
            end
          end
        end

        // steps 0 to W - 1, so that the first window can start at its end
        PRIME: begin
          position <= position_next;
          increment <= !increment_wrapped.word[11] ? increment_wrapped : increment_plain;
          increment_minus_k <= !increment_wrapped.word[11] ? increment_minus_k_wrapped : increment_minus_k_plain;
          window_position <= window_position + 5'd1;
          if (window_position == 5'(W - 2)) begin
            back_position <= position_next;
            back_increment <= increment;
            start_position <= position_next;
            start_increment <= !increment_wrapped.word[11] ? increment_wrapped : increment_plain;
            start_increment_minus_k <= !increment_wrapped.word[11] ? increment_minus_k_wrapped : increment_minus_k_plain;
            start_back_position <= position_next;
            start_back_increment <= increment;
            cache_valid <= 1'b1;
            window_position <= '0;
            state <= RUN;
          end
        end

        RUN: begin
          if (advance) begin
            position <= position_next;
            if (!increment_wrapped.word[11]) begin
              increment <= increment_wrapped;
              increment_minus_k <= increment_minus_k_wrapped;
            end else begin
              increment <= increment_plain;
              increment_minus_k <= increment_minus_k_plain;
            end
            window_position <= window_end ? 5'd0 : window_position + 5'd1;
            if (window_end) begin
              back_position <= position_next;
              back_increment <= increment;
            end else begin
              back_position <= modulo_sub(back_position, back_increment, k_mixed);
              back_increment <= modulo_sub(back_increment, step, k_mixed);
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (start && cache_hit) begin
        state <= RUN;
        window_position <= '0;
        position <= start_position;
        increment <= start_increment;
        increment_minus_k <= start_increment_minus_k;
        back_position <= start_back_position;
        back_increment <= start_back_increment;
      end else if (start) begin
        state <= CONVERT;
        bit_count <= '0;
        k_bits <= k_length;
        f1_bits <= {2'b00, f1};
        f2_bits <= {2'b00, f2};
        k_mixed <= '0;
        f1_mixed <= '0;
        f2_mixed <= '0;
        cache_valid <= 1'b0;
        cached_k <= k_length;
        cached_f1 <= f1;
        cached_f2 <= f2;
      end
    end
  end

  assign ready = (state == RUN);
  assign word = REVERSED_WINDOWS ? back_position.word[8:0] : position.word[8:0];
  assign lane = REVERSED_WINDOWS ? back_position.lane : position.lane;

endmodule
