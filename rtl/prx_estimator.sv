module prx_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  output logic        done,
  input  logic [10:0] base,
  input  logic [10:0] length,
  input  logic [2:0]  pass_index,
  input  logic        bank,
  output logic [6:0]  seg_count,

  output logic        sb_rd_en,
  output logic [10:0] sb_rd_addr,
  input  logic [31:0] sb_rd_data,

  output logic        seg_wr_en,
  output logic [7:0]  seg_wr_addr,
  output logic [31:0] seg_wr_data
);

  typedef enum logic [2:0] {
    PhaseIdle,
    PhaseFitKnown,
    PhaseReread,
    PhasePool,
    PhaseWriteKnown,
    PhaseSoft
  } phase_t;

  typedef struct packed {
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;
    logic [15:0]        energy;
    logic [24:0]        power;
    logic [4:0]         count;
  } record_t;

  logic gated_clk;
  logic busy;

  prx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || done),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  phase_t phase;
  logic [6:0] segments;

  assign segments = 7'((length + 11'd15) >> 4);

  // reader
  logic        reading;
  logic [10:0] position;
  logic        known_mode;
  logic        reread_mode;
  logic        segment_start;
  logic        segment_end;
  logic [10:0] next_position;
  logic        final_read;
  logic [2:0]  records_pending;
  logic        record_taken;
  logic        issue;

  assign known_mode = phase == PhaseFitKnown || phase == PhaseWriteKnown;
  assign reread_mode = phase == PhaseReread;

  always_comb begin
    if (known_mode) begin
      segment_start = position == 11'd0 || position == 11'd16 || position >= 11'd32;
      segment_end = position == 11'd15 || position == 11'd25 || position >= 11'd32;
      if (position == 11'd25) begin
        next_position = 11'd32;
      end else if (position >= 11'd32) begin
        next_position = position + 11'd16;
      end else begin
        next_position = position + 11'd1;
      end
      final_read = next_position >= length;
    end else begin
      segment_start = position[3:0] == 4'd0;
      segment_end = position[3:0] == 4'd15 || position == length - 11'd1;
      next_position = position + 11'd1;
      final_read = reread_mode ? position == 11'd25 : position == length - 11'd1;
    end
  end

  // the record queue holds two, so a segment is read only when one is free
  assign issue = reading && (reread_mode || !segment_start || records_pending < 3'd2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rd_en <= 1'b0;
      sb_rd_addr <= '0;
    end else begin
      sb_rd_en <= issue;
      sb_rd_addr <= base + position;
    end
  end

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       single;
    logic [4:0] position;
  } tag_t;

  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
    end else begin
      tag1.valid <= issue;
      tag1.last <= segment_end;
      tag1.single <= reread_mode;
      tag1.position <= position[4:0];
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
      tag5 <= tag4;
    end
  end

  // accumulation of conj(x) y, |x|^2 and |y|^2
  logic [31:0] word_raw;

  always_ff @(posedge gated_clk) begin
    word_raw <= sb_rd_data;
  end

  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic signed [5:0]  x_i;
  logic signed [5:0]  x_q;
  logic signed [15:0] product_xi_yi;
  logic signed [15:0] product_xq_yq;
  logic signed [15:0] product_xi_yq;
  logic signed [15:0] product_xq_yi;
  logic [10:0]        square_x_i;
  logic [10:0]        square_x_q;
  logic [18:0]        square_y_i;
  logic [18:0]        square_y_q;

  assign y_i = word_raw[9:0];
  assign y_q = word_raw[19:10];
  assign x_i = word_raw[25:20];
  assign x_q = word_raw[31:26];

  always_ff @(posedge gated_clk) begin
    product_xi_yi <= x_i * y_i;
    product_xq_yq <= x_q * y_q;
    product_xi_yq <= x_i * y_q;
    product_xq_yi <= x_q * y_i;
    square_x_i <= 11'(x_i * x_i);
    square_x_q <= 11'(x_q * x_q);
    square_y_i <= 19'(y_i * y_i);
    square_y_q <= 19'(y_q * y_q);
  end

  logic signed [16:0] item_sum_i;
  logic signed [16:0] item_sum_q;
  logic [11:0]        item_energy;
  logic [19:0]        item_power;
  record_t            accumulator;
  record_t            record_next;

  assign item_sum_i = 17'(product_xi_yi) + 17'(product_xq_yq);
  assign item_sum_q = 17'(product_xi_yq) - 17'(product_xq_yi);
  assign item_energy = 12'(square_x_i) + 12'(square_x_q);
  assign item_power = 20'(square_y_i) + 20'(square_y_q);

  always_comb begin
    record_next.sum_i = accumulator.sum_i + 22'(item_sum_i);
    record_next.sum_q = accumulator.sum_q + 22'(item_sum_q);
    record_next.energy = accumulator.energy + 16'(item_energy);
    record_next.power = accumulator.power + 25'(item_power);
    record_next.count = accumulator.count + 5'd1;
  end

  logic    record_push;
  record_t record_queue [2];
  logic    queue_head;
  logic    queue_tail;
  logic [1:0] queue_count;
  logic    record_pop;

  assign record_push = tag5.valid && tag5.last && !tag5.single;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (start) begin
      accumulator <= '0;
    end else if (tag5.valid && !tag5.single) begin
      accumulator <= tag5.last ? '0 : record_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_push) begin
      record_queue[queue_tail] <= record_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      records_pending <= '0;
    end else if (start) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      records_pending <= '0;
    end else begin
      if (record_push) begin
        queue_tail <= !queue_tail;
      end
      if (record_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, record_push} - {1'b0, record_pop};
      records_pending <= records_pending + {2'd0, issue && segment_start && !reread_mode} - {2'd0, record_taken};
    end
  end

  // gain 32 sum / energy through a reciprocal of the energy
  typedef enum logic [2:0] {
    FitIdle,
    FitDivide,
    FitMultiply,
    FitRound,
    FitOutput
  } fit_state_t;

  fit_state_t         fit_state;
  logic [6:0]         records_seen;
  logic [6:0]         fit_segment;
  record_t            window_previous;
  record_t            window_current;
  logic signed [21:0] fit_sum_i;
  logic signed [21:0] fit_sum_q;
  record_t            fit_own;
  logic [3:0]         fit_lead;
  logic [14:0]        divisor;
  logic [15:0]        remainder;
  logic [11:0]        reciprocal;
  logic [2:0]         divide_count;
  logic               fit_flush;
  logic               fit_start;
  record_t            popped;
  logic               handoff;

  assign popped = record_queue[queue_head];
  assign fit_flush = phase != PhaseSoft && records_seen == segments && fit_segment + 7'd1 == segments;

  // a new fit starts in the cycle that hands the last one on
  logic fit_ready;
  assign fit_ready = fit_state == FitIdle || handoff;

  always_comb begin
    record_pop = 1'b0;
    fit_start = 1'b0;
    if (fit_ready && (phase == PhaseFitKnown || phase == PhaseWriteKnown || phase == PhaseSoft)) begin
      if (queue_count != 2'd0) begin
        record_pop = 1'b1;
        fit_start = phase == PhaseSoft || records_seen != 7'd0;
      end else if (fit_flush) begin
        fit_start = 1'b1;
      end
    end
  end

  assign record_taken = record_pop;

  function automatic logic [3:0] leading_one15(input logic [14:0] value);
    leading_one15 = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (value[bit_index]) begin
        leading_one15 = 4'(bit_index);
      end
    end
  endfunction

  logic [15:0] remainder_step1;
  logic [15:0] remainder_step2;
  logic        quotient_bit1;
  logic        quotient_bit2;

  // two restoring steps a cycle, a one shifted in from the dividend 2^26 - 1
  always_comb begin
    quotient_bit1 = remainder >= {1'b0, divisor};
    remainder_step1 = quotient_bit1 ? remainder - {1'b0, divisor} : remainder;
    remainder_step1 = {remainder_step1[14:0], 1'b1};
    quotient_bit2 = remainder_step1 >= {1'b0, divisor};
    remainder_step2 = quotient_bit2 ? remainder_step1 - {1'b0, divisor} : remainder_step1;
    remainder_step2 = {remainder_step2[14:0], 1'b1};
  end

  logic signed [24:0] part_low_i;
  logic signed [22:0] part_high_i;
  logic signed [24:0] part_low_q;
  logic signed [22:0] part_high_q;
  logic signed [10:0] fit_gain_i;
  logic signed [10:0] fit_gain_q;

  function automatic logic signed [10:0] rounded_gain(input logic signed [24:0] part_low,
                                                      input logic signed [22:0] part_high,
                                                      input logic [3:0] lead);
    logic signed [34:0] full;
    logic signed [34:0] shifted;
    full = (35'(part_high) <<< 11) + 35'(part_low);
    full = full + (35'sd1 <<< (6 + lead));
    shifted = full >>> (7 + lead);
    if (shifted > 35'sd1023) begin
      rounded_gain = 11'sd1023;
    end else if (shifted < -35'sd1023) begin
      rounded_gain = -11'sd1023;
    end else begin
      rounded_gain = shifted[10:0];
    end
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state <= FitIdle;
      records_seen <= '0;
      fit_segment <= '0;
      divide_count <= '0;
    end else if (start) begin
      fit_state <= FitIdle;
      records_seen <= '0;
      fit_segment <= '0;
    end else if (phase == PhasePool) begin
      records_seen <= '0;
      fit_segment <= '0;
    end else begin
      case (fit_state)
        FitIdle: begin
          if (record_pop) begin
            records_seen <= records_seen + 7'd1;
          end
          if (fit_start) begin
            divide_count <= '0;
            fit_state <= FitDivide;
          end
        end
        FitDivide: begin
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd5) begin
            fit_state <= FitMultiply;
          end
        end
        FitMultiply: begin
          fit_state <= FitRound;
        end
        FitRound: begin
          fit_state <= FitOutput;
        end
        FitOutput: begin
          if (handoff) begin
            fit_segment <= fit_segment + 7'd1;
            if (record_pop) begin
              records_seen <= records_seen + 7'd1;
            end
            if (fit_start) begin
              divide_count <= '0;
              fit_state <= FitDivide;
            end else begin
              fit_state <= FitIdle;
            end
          end
        end
        default: begin
          fit_state <= FitIdle;
        end
      endcase
    end
  end

  // window of the three segments around the fitted one
  logic signed [21:0] start_sum_i;
  logic signed [21:0] start_sum_q;
  logic [15:0]        start_energy;
  logic [3:0]         start_lead;

  always_comb begin
    if (phase == PhaseSoft) begin
      start_sum_i = popped.sum_i;
      start_sum_q = popped.sum_q;
      start_energy = popped.energy;
    end else begin
      start_sum_i = window_previous.sum_i + window_current.sum_i + (record_pop ? popped.sum_i : 22'sd0);
      start_sum_q = window_previous.sum_q + window_current.sum_q + (record_pop ? popped.sum_q : 22'sd0);
      start_energy = window_previous.energy + window_current.energy + (record_pop ? popped.energy : 16'd0);
    end
    start_lead = leading_one15(start_energy[14:0]);
  end

  always_ff @(posedge gated_clk) begin
    if (start || phase == PhasePool) begin
      window_previous <= '0;
      window_current <= '0;
    end else if (fit_ready && (record_pop || fit_start)) begin
      if (phase != PhaseSoft && record_pop) begin
        window_previous <= window_current;
        window_current <= popped;
      end
    end
    if (fit_ready && fit_start) begin
      fit_sum_i <= start_sum_i;
      fit_sum_q <= start_sum_q;
      fit_own <= phase == PhaseSoft ? popped : window_current;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fit_ready && fit_start) begin
      fit_lead <= start_lead;
      divisor <= start_energy[14:0] << (4'd14 - start_lead);
      remainder <= 16'h7fff;
      reciprocal <= '0;
    end
    case (fit_state)
      FitDivide: begin
        remainder <= remainder_step2;
        reciprocal <= {reciprocal[9:0], quotient_bit1, quotient_bit2};
      end
      FitMultiply: begin
        part_low_i <= $signed({1'b0, fit_sum_i[10:0]}) * $signed({1'b0, reciprocal});
        part_high_i <= $signed(fit_sum_i[21:11]) * $signed({1'b0, reciprocal});
        part_low_q <= $signed({1'b0, fit_sum_q[10:0]}) * $signed({1'b0, reciprocal});
        part_high_q <= $signed(fit_sum_q[21:11]) * $signed({1'b0, reciprocal});
      end
      FitRound: begin
        fit_gain_i <= rounded_gain(part_low_i, part_high_i, fit_lead);
        fit_gain_q <= rounded_gain(part_low_q, part_high_q, fit_lead);
      end
      default: begin
      end
    endcase
  end

  // variance stage: write, residual or inverse variance
  typedef enum logic [2:0] {
    VarIdle,
    VarProduct,
    VarSum,
    VarNormalize,
    VarDivide,
    VarResult
  } var_state_t;

  var_state_t         var_state;
  logic signed [10:0] gain_i;
  logic signed [10:0] gain_q;
  record_t            own;
  logic [6:0]         var_segment;
  logic signed [10:0] previous_gain_i;
  logic signed [10:0] previous_gain_q;
  logic signed [10:0] gain0_i;
  logic signed [10:0] gain0_q;
  logic signed [10:0] gain1_i;
  logic signed [10:0] gain1_q;
  logic signed [10:0] gain2_i;
  logic signed [10:0] gain2_q;
  logic [9:0]         pooled_inverse;
  logic               pool_request;

  assign handoff = fit_state == FitOutput && var_state == VarIdle;

  logic signed [22:0] cross_low_i;
  logic signed [22:0] cross_high_i;
  logic signed [22:0] cross_low_q;
  logic signed [22:0] cross_high_q;
  logic signed [39:0] residual_energy;
  logic [39:0]        divide_denominator;
  logic [17:0]        divide_numerator;
  logic [15:0]        denominator_normal;
  logic [16:0]        var_remainder;
  logic [7:0]         var_quotient;
  logic [5:0]         denominator_lead;
  logic [4:0]         numerator_lead;
  logic               var_saturate;
  logic [1:0]         var_count;
  logic               var_to_pool;
  logic [39:0]        pooled_energy;
  logic [7:0]         pooled_count;

  function automatic logic [5:0] leading_one40(input logic [39:0] value);
    leading_one40 = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        leading_one40 = 6'(bit_index);
      end
    end
  endfunction

  function automatic logic [15:0] normal16(input logic [39:0] value, input logic [5:0] lead);
    if (lead >= 6'd15) begin
      normal16 = 16'(value >> (lead - 6'd15));
    end else begin
      normal16 = 16'(value << (6'd15 - lead));
    end
  endfunction

  logic [16:0] var_remainder_step1;
  logic [16:0] var_remainder_step2;
  logic        var_bit1;
  logic        var_bit2;

  always_comb begin
    var_bit1 = var_remainder >= {1'b0, denominator_normal};
    var_remainder_step1 = var_bit1 ? var_remainder - {1'b0, denominator_normal} : var_remainder;
    var_remainder_step1 = {var_remainder_step1[15:0], 1'b0};
    var_bit2 = var_remainder_step1 >= {1'b0, denominator_normal};
    var_remainder_step2 = var_bit2 ? var_remainder_step1 - {1'b0, denominator_normal} : var_remainder_step1;
    var_remainder_step2 = {var_remainder_step2[15:0], 1'b0};
  end

  // mantissa 32..63 and shift of the inverse variance
  logic [9:0] inverse_word;

  always_comb begin
    logic [6:0]        quotient7;
    logic signed [7:0] exponent;
    logic [5:0]        mantissa;
    quotient7 = var_quotient[7:1];
    if (quotient7[6]) begin
      mantissa = quotient7[6:1];
      exponent = 8'sd5 + $signed({2'b00, denominator_lead}) - $signed({3'b000, numerator_lead}) - 8'sd10;
    end else begin
      mantissa = quotient7[5:0];
      exponent = 8'sd6 + $signed({2'b00, denominator_lead}) - $signed({3'b000, numerator_lead}) - 8'sd10;
    end
    if (var_saturate || exponent < 8'sd0) begin
      inverse_word = {5'd0, 5'd31};
    end else if (exponent > 8'sd31) begin
      inverse_word = {5'd31, 5'd0};
    end else begin
      inverse_word = {exponent[4:0], mantissa[4:0]};
    end
  end

  // residual of a known symbol, |32 y - g x|^2 with |x|^2 = 1152
  logic               residual_valid;
  logic signed [10:0] residual_first_i;
  logic signed [10:0] residual_first_q;
  logic signed [10:0] residual_second_i;
  logic signed [10:0] residual_second_q;
  logic [5:0]         residual_weight;
  logic signed [15:0] residual_z_i;
  logic signed [15:0] residual_z_q;
  logic [19:0]        residual_power;
  logic               residual_from_stage;

  assign residual_from_stage = handoff && phase == PhaseFitKnown && fit_segment >= 7'd2;

  always_comb begin
    residual_valid = 1'b0;
    residual_first_i = previous_gain_i;
    residual_first_q = previous_gain_q;
    residual_second_i = fit_gain_i;
    residual_second_q = fit_gain_q;
    residual_weight = 6'd17;
    residual_z_i = 16'(fit_own.sum_i);
    residual_z_q = 16'(fit_own.sum_q);
    residual_power = 20'(fit_own.power);
    if (residual_from_stage) begin
      residual_valid = 1'b1;
    end
    if (tag5.valid && tag5.single) begin
      residual_valid = 1'b1;
      residual_z_i = 16'(item_sum_i);
      residual_z_q = 16'(item_sum_q);
      residual_power = item_power;
      if (tag5.position < 5'd8) begin
        residual_first_i = gain0_i;
        residual_first_q = gain0_q;
        residual_second_i = gain0_i;
        residual_second_q = gain0_q;
        residual_weight = 6'd0;
      end else if (tag5.position < 5'd16) begin
        residual_first_i = gain0_i;
        residual_first_q = gain0_q;
        residual_second_i = gain1_i;
        residual_second_q = gain1_q;
        residual_weight = {tag5.position, 1'b0} - 6'd15;
      end else if (tag5.position < 5'd24) begin
        residual_first_i = gain0_i;
        residual_first_q = gain0_q;
        residual_second_i = gain1_i;
        residual_second_q = gain1_q;
        residual_weight = {tag5.position, 1'b0} - 6'd15;
      end else begin
        residual_first_i = gain1_i;
        residual_first_q = gain1_q;
        residual_second_i = gain2_i;
        residual_second_q = gain2_q;
        residual_weight = {tag5.position, 1'b0} - 6'd47;
      end
    end
  end

  logic               residual_valid1;
  logic               residual_valid2;
  logic               residual_valid3;
  logic               residual_valid4;
  logic               residual_valid5;
  logic signed [10:0] residual_in_first_i;
  logic signed [10:0] residual_in_first_q;
  logic signed [10:0] residual_in_second_i;
  logic signed [10:0] residual_in_second_q;
  logic [5:0]         residual_in_weight;
  logic signed [15:0] residual_in_z_i;
  logic signed [15:0] residual_in_z_q;
  logic [19:0]        residual_in_power;
  logic signed [17:0] residual_part_first_i;
  logic signed [17:0] residual_part_first_q;
  logic signed [17:0] residual_part_second_i;
  logic signed [17:0] residual_part_second_q;
  logic signed [15:0] residual_z1_i;
  logic signed [15:0] residual_z1_q;
  logic [19:0]        residual_power1;
  logic signed [10:0] residual_gain_i;
  logic signed [10:0] residual_gain_q;
  logic signed [15:0] residual_z2_i;
  logic signed [15:0] residual_z2_q;
  logic [19:0]        residual_power2;
  logic signed [26:0] residual_cross_i;
  logic signed [26:0] residual_cross_q;
  logic [21:0]        residual_square_i;
  logic [21:0]        residual_square_q;
  logic [19:0]        residual_power3;
  logic signed [35:0] residual_item;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid1 <= 1'b0;
      residual_valid2 <= 1'b0;
      residual_valid3 <= 1'b0;
      residual_valid4 <= 1'b0;
      residual_valid5 <= 1'b0;
    end else begin
      residual_valid1 <= residual_valid;
      residual_valid2 <= residual_valid1;
      residual_valid3 <= residual_valid2;
      residual_valid4 <= residual_valid3;
      residual_valid5 <= residual_valid4;
    end
  end

  always_ff @(posedge gated_clk) begin
    residual_in_first_i <= residual_first_i;
    residual_in_first_q <= residual_first_q;
    residual_in_second_i <= residual_second_i;
    residual_in_second_q <= residual_second_q;
    residual_in_weight <= residual_weight;
    residual_in_z_i <= residual_z_i;
    residual_in_z_q <= residual_z_q;
    residual_in_power <= residual_power;

    residual_part_first_i <= residual_in_first_i * $signed({1'b0, 6'd32 - residual_in_weight});
    residual_part_first_q <= residual_in_first_q * $signed({1'b0, 6'd32 - residual_in_weight});
    residual_part_second_i <= residual_in_second_i * $signed({1'b0, residual_in_weight});
    residual_part_second_q <= residual_in_second_q * $signed({1'b0, residual_in_weight});
    residual_z1_i <= residual_in_z_i;
    residual_z1_q <= residual_in_z_q;
    residual_power1 <= residual_in_power;

    residual_gain_i <= 11'((residual_part_first_i + residual_part_second_i + 18'sd16) >>> 5);
    residual_gain_q <= 11'((residual_part_first_q + residual_part_second_q + 18'sd16) >>> 5);
    residual_z2_i <= residual_z1_i;
    residual_z2_q <= residual_z1_q;
    residual_power2 <= residual_power1;

    residual_cross_i <= residual_gain_i * residual_z2_i;
    residual_cross_q <= residual_gain_q * residual_z2_q;
    residual_square_i <= 22'(residual_gain_i * residual_gain_i);
    residual_square_q <= 22'(residual_gain_q * residual_gain_q);
    residual_power3 <= residual_power2;

    residual_item <= (36'(residual_power3) <<< 10)
                   - ((36'(residual_cross_i) + 36'(residual_cross_q)) <<< 6)
                   + ((36'(residual_square_i) + 36'(residual_square_q)) <<< 10)
                   + ((36'(residual_square_i) + 36'(residual_square_q)) <<< 7);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pooled_energy <= '0;
      pooled_count <= '0;
    end else if (start) begin
      pooled_energy <= '0;
      pooled_count <= '0;
    end else if (residual_valid5) begin
      pooled_energy <= pooled_energy + 40'(residual_item);
      pooled_count <= pooled_count + 8'd1;
    end
  end

  logic residual_busy;
  assign residual_busy = residual_valid || residual_valid1 || residual_valid2 || residual_valid3 || residual_valid4 || residual_valid5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      var_state <= VarIdle;
      var_count <= '0;
      var_to_pool <= 1'b0;
      seg_wr_en <= 1'b0;
      seg_wr_addr <= '0;
      seg_wr_data <= '0;
      seg_count <= '0;
    end else begin
      seg_wr_en <= 1'b0;
      if (start) begin
        var_state <= VarIdle;
        seg_count <= '0;
      end else begin
        case (var_state)
          VarIdle: begin
            if (pool_request) begin
              var_to_pool <= 1'b1;
              var_state <= VarNormalize;
            end else if (handoff) begin
              var_to_pool <= 1'b0;
              if (phase == PhaseSoft) begin
                var_state <= VarProduct;
              end else if (phase == PhaseWriteKnown) begin
                seg_wr_en <= 1'b1;
                seg_wr_addr <= {bank, fit_segment};
                seg_wr_data <= {pooled_inverse, fit_gain_q, fit_gain_i};
                seg_count <= seg_count + 7'd1;
              end
            end
          end
          VarProduct: begin
            var_state <= VarSum;
          end
          VarSum: begin
            var_state <= VarNormalize;
          end
          VarNormalize: begin
            var_count <= '0;
            var_state <= VarDivide;
          end
          VarDivide: begin
            var_count <= var_count + 2'd1;
            if (var_count == 2'd3) begin
              var_state <= VarResult;
            end
          end
          VarResult: begin
            var_state <= VarIdle;
            if (!var_to_pool) begin
              seg_wr_en <= 1'b1;
              seg_wr_addr <= {bank, var_segment};
              seg_wr_data <= {inverse_word, gain_q, gain_i};
              seg_count <= seg_count + 7'd1;
            end
          end
          default: begin
            var_state <= VarIdle;
          end
        endcase
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handoff) begin
      gain_i <= fit_gain_i;
      gain_q <= fit_gain_q;
      own <= fit_own;
      var_segment <= fit_segment;
      previous_gain_i <= fit_gain_i;
      previous_gain_q <= fit_gain_q;
      if (phase == PhaseFitKnown && fit_segment == 7'd0) begin
        gain0_i <= fit_gain_i;
        gain0_q <= fit_gain_q;
      end
      if (phase == PhaseFitKnown && fit_segment == 7'd1) begin
        gain1_i <= fit_gain_i;
        gain1_q <= fit_gain_q;
      end
      if (phase == PhaseFitKnown && fit_segment == 7'd2) begin
        gain2_i <= fit_gain_i;
        gain2_q <= fit_gain_q;
      end
    end
    if (var_state == VarResult && var_to_pool) begin
      pooled_inverse <= inverse_word;
    end
  end

  // residual against the segment's own sums, split products
  always_ff @(posedge gated_clk) begin
    case (var_state)
      VarProduct: begin
        cross_low_i <= $signed({1'b0, own.sum_i[10:0]}) * gain_i;
        cross_high_i <= $signed(own.sum_i[21:11]) * gain_i;
        cross_low_q <= $signed({1'b0, own.sum_q[10:0]}) * gain_q;
        cross_high_q <= $signed(own.sum_q[21:11]) * gain_q;
      end
      VarSum: begin
        residual_energy <= (40'(own.power) <<< 5)
                         - ((40'(cross_high_i) + 40'(cross_high_q)) <<< 11)
                         - (40'(cross_low_i) + 40'(cross_low_q));
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (var_to_pool) begin
      divide_denominator = pooled_energy;
      divide_numerator = {pooled_count, 10'd0};
    end else begin
      divide_denominator = residual_energy[39] ? 40'd0 : residual_energy;
      divide_numerator = {8'd0, own.count, 5'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    case (var_state)
      VarNormalize: begin
        denominator_lead <= leading_one40(divide_denominator);
        numerator_lead <= 5'(leading_one40({22'd0, divide_numerator}));
        denominator_normal <= normal16(divide_denominator, leading_one40(divide_denominator));
        var_remainder <= {1'b0, normal16({22'd0, divide_numerator}, leading_one40({22'd0, divide_numerator}))};
        var_saturate <= divide_denominator == 40'd0;
        var_quotient <= '0;
      end
      VarDivide: begin
        var_remainder <= var_remainder_step2;
        var_quotient <= {var_quotient[5:0], var_bit1, var_bit2};
      end
      default: begin
      end
    endcase
  end

  // phase sequence
  logic pool_started;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      busy <= 1'b0;
      reading <= 1'b0;
      position <= '0;
      pool_request <= 1'b0;
      pool_started <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      pool_request <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        reading <= 1'b1;
        position <= '0;
        phase <= pass_index == 3'd1 ? PhaseFitKnown : PhaseSoft;
      end else begin
        if (issue) begin
          position <= next_position;
          if (final_read) begin
            reading <= 1'b0;
          end
        end
        case (phase)
          PhaseFitKnown: begin
            if (fit_segment == segments && var_state == VarIdle && !residual_busy) begin
              phase <= PhaseReread;
              reading <= 1'b1;
              position <= '0;
            end
          end
          PhaseReread: begin
            if (!reading && !residual_busy && !tag1.valid && !tag2.valid && !tag3.valid && !tag4.valid && !tag5.valid) begin
              phase <= PhasePool;
              pool_request <= 1'b1;
              pool_started <= 1'b0;
            end
          end
          PhasePool: begin
            pool_started <= 1'b1;
            if (pool_started && var_state == VarIdle) begin
              phase <= PhaseWriteKnown;
              reading <= 1'b1;
              position <= '0;
            end
          end
          PhaseWriteKnown, PhaseSoft: begin
            if (seg_count == segments && var_state == VarIdle && !seg_wr_en) begin
              phase <= PhaseIdle;
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // a wait for a record slot would move the reads against the equalizer's
  soft_reads_never_wait : assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PhaseSoft && reading && !issue));

endmodule
