module prx_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  output logic        done,
  input  logic [10:0] base,
  input  logic [10:0] length,
  input  logic [2:0]  pass_index,
  input  logic        bank,
  input  logic [6:0]  seg_count,
  output logic        nonzero,

  output logic        sb_rd_en,
  output logic [10:0] sb_rd_addr,
  input  logic [31:0] sb_rd_data,
  input  logic        estimator_rd_en,
  input  logic [10:0] estimator_rd_addr,

  output logic        seg_rd_en,
  output logic [7:0]  seg_rd_addr,
  input  logic [31:0] seg_rd_data,

  output logic        llr_sys_wr_en,
  output logic [8:0]  llr_sys_wr_addr,
  output logic [31:0] llr_sys_wr_data,
  output logic        llr_par_wr_en,
  output logic [8:0]  llr_par_wr_addr,
  output logic [31:0] llr_par_wr_data
);

  localparam int Lag = 50;

  typedef struct packed {
    logic       valid;
    logic       data;
    logic       fetch;
    logic       first;
    logic       shift;
    logic [3:0] offset;
    logic       first_segment;
    logic       last_segment;
    logic       last;
  } tag_t;

  logic gated_clk;
  logic busy;

  prx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || done),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // issue, one position a cycle
  logic [10:0] position;
  logic [5:0]  lag_count;
  logic [1:0]  stall_count;
  logic        stalling;
  logic        issuing;
  logic [6:0]  segments;
  logic [6:0]  segment;
  logic [3:0]  offset;
  logic        known;
  logic        fetch;
  logic [6:0]  fetch_segment;
  logic        estimate_ready;
  logic        issue;

  assign segments = 7'((length + 11'd15) >> 4);
  assign segment = position[10:4];
  assign offset = position[3:0];
  assign known = position < 11'd26 || offset == 4'd0;
  assign fetch = position == 11'd0 || (offset == 4'd8 && segment + 7'd1 < segments);
  assign fetch_segment = position == 11'd0 ? 7'd0 : segment + 7'd1;
  assign estimate_ready = seg_count > fetch_segment;

  // a late estimate stalls the reads for four cycles at a time to keep the
  // lag behind the estimator at 2 mod 4
  assign issue = issuing && lag_count == 6'd0 && !stalling && (!fetch || estimate_ready);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      position <= '0;
      lag_count <= '0;
      stalling <= 1'b0;
      stall_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        position <= '0;
        lag_count <= pass_index == 3'd1 ? 6'd0 : 6'(Lag);
        stalling <= 1'b0;
        stall_count <= '0;
      end else begin
        if (lag_count != 6'd0) begin
          lag_count <= lag_count - 6'd1;
        end
        if (stalling) begin
          stall_count <= stall_count - 2'd1;
          if (stall_count == 2'd1) begin
            stalling <= 1'b0;
          end
        end else if (issuing && lag_count == 6'd0 && fetch && !estimate_ready) begin
          stalling <= 1'b1;
          stall_count <= 2'd3;
        end
        if (issue) begin
          position <= position + 11'd1;
          if (position == length - 11'd1) begin
            issuing <= 1'b0;
          end
        end
        if (done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rd_en <= 1'b0;
      sb_rd_addr <= '0;
      seg_rd_en <= 1'b0;
      seg_rd_addr <= '0;
      tag1 <= '0;
    end else begin
      sb_rd_en <= issue && !known;
      sb_rd_addr <= base + position;
      seg_rd_en <= issue && fetch;
      seg_rd_addr <= {bank, fetch_segment};
      tag1.valid <= issue;
      tag1.data <= !known;
      tag1.fetch <= fetch;
      tag1.first <= position == 11'd0;
      tag1.shift <= offset == 4'd0 && segment != 7'd0;
      tag1.offset <= offset;
      tag1.first_segment <= segment == 7'd0;
      tag1.last_segment <= segment + 7'd1 == segments;
      tag1.last <= position == length - 11'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
    end else begin
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
      tag5 <= tag4;
    end
  end

  // capture registers straight from the memories
  logic [19:0] sample_raw;
  logic [31:0] segment_raw;

  always_ff @(posedge gated_clk) begin
    sample_raw <= sb_rd_data[19:0];
    segment_raw <= seg_rd_data;
  end

  // segment window around the symbol
  logic [31:0] previous_word;
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic [19:0] sample_window;

  always_ff @(posedge gated_clk) begin
    if (tag4.valid && tag4.first) begin
      current_word <= segment_raw;
    end else if (tag4.valid && tag4.shift) begin
      previous_word <= current_word;
      current_word <= next_word;
    end
    if (tag4.valid && tag4.fetch && !tag4.first) begin
      next_word <= segment_raw;
    end
    sample_window <= sample_raw;
  end

  // interpolation weights
  logic [5:0]         weight;
  logic signed [10:0] first_i;
  logic signed [10:0] first_q;
  logic signed [10:0] second_i;
  logic signed [10:0] second_q;

  always_comb begin
    first_i = current_word[10:0];
    first_q = current_word[21:11];
    second_i = current_word[10:0];
    second_q = current_word[21:11];
    weight = 6'd0;
    if (tag5.offset < 4'd8 && !tag5.first_segment) begin
      first_i = previous_word[10:0];
      first_q = previous_word[21:11];
      weight = {1'b0, tag5.offset, 1'b0} + 6'd17;
    end
    if (tag5.offset >= 4'd8 && !tag5.last_segment) begin
      second_i = next_word[10:0];
      second_q = next_word[21:11];
      weight = {1'b0, tag5.offset, 1'b0} - 6'd15;
    end
  end

  // registered multiplier inputs
  logic signed [10:0] selected_first_i;
  logic signed [10:0] selected_first_q;
  logic signed [10:0] selected_second_i;
  logic signed [10:0] selected_second_q;
  logic [5:0]         selected_weight;
  logic [19:0]        sample_selected;
  logic [9:0]         inverse_selected;

  always_ff @(posedge gated_clk) begin
    selected_first_i <= first_i;
    selected_first_q <= first_q;
    selected_second_i <= second_i;
    selected_second_q <= second_q;
    selected_weight <= weight;
    sample_selected <= sample_window;
    inverse_selected <= current_word[31:22];
  end

  tag_t               tag6;
  logic signed [17:0] part_first_i;
  logic signed [17:0] part_first_q;
  logic signed [17:0] part_second_i;
  logic signed [17:0] part_second_q;
  logic [19:0]        sample6;
  logic [9:0]         inverse6;

  always_ff @(posedge gated_clk) begin
    part_first_i <= selected_first_i * $signed({1'b0, 6'd32 - selected_weight});
    part_first_q <= selected_first_q * $signed({1'b0, 6'd32 - selected_weight});
    part_second_i <= selected_second_i * $signed({1'b0, selected_weight});
    part_second_q <= selected_second_q * $signed({1'b0, selected_weight});
    sample6 <= sample_selected;
    inverse6 <= inverse_selected;
  end

  tag_t               tag7;
  logic signed [10:0] gain_i;
  logic signed [10:0] gain_q;
  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic [9:0]         inverse7;

  always_ff @(posedge gated_clk) begin
    gain_i <= 11'((part_first_i + part_second_i + 18'sd16) >>> 5);
    gain_q <= 11'((part_first_q + part_second_q + 18'sd16) >>> 5);
    y_i <= sample6[9:0];
    y_q <= sample6[19:10];
    inverse7 <= inverse6;
  end

  // one-tap correction y conj(g) and |g|^2
  tag_t               tag8;
  logic signed [20:0] product_ii;
  logic signed [20:0] product_qq;
  logic signed [20:0] product_qi;
  logic signed [20:0] product_iq;
  logic signed [21:0] square_i;
  logic signed [21:0] square_q;
  logic [9:0]         inverse8;

  always_ff @(posedge gated_clk) begin
    product_ii <= y_i * gain_i;
    product_qq <= y_q * gain_q;
    product_qi <= y_q * gain_i;
    product_iq <= y_i * gain_q;
    square_i <= 22'(gain_i * gain_i);
    square_q <= 22'(gain_q * gain_q);
    inverse8 <= inverse7;
  end

  tag_t               tag9;
  logic signed [21:0] projection_i;
  logic signed [21:0] projection_q;
  logic signed [22:0] energy;
  logic [9:0]         inverse9;

  always_ff @(posedge gated_clk) begin
    projection_i <= 22'(product_ii) + 22'(product_qq);
    projection_q <= 22'(product_qi) - 22'(product_iq);
    energy <= 23'(square_i) + 23'(square_q);
    inverse9 <= inverse8;
  end

  // max-log metrics of the two bits of each axis
  function automatic logic signed [24:0] sign_metric(input logic signed [21:0] projection,
                                                       input logic signed [22:0] energy_value);
    logic signed [24:0] doubled;
    logic signed [24:0] magnitude;
    doubled = 25'(projection) <<< 1;
    magnitude = doubled < 0 ? -doubled : doubled;
    if (magnitude <= 25'(energy_value)) begin
      sign_metric = doubled;
    end else if (doubled > 0) begin
      sign_metric = (doubled <<< 1) - 25'(energy_value);
    end else begin
      sign_metric = (doubled <<< 1) + 25'(energy_value);
    end
  endfunction

  function automatic logic signed [24:0] magnitude_metric(input logic signed [21:0] projection,
                                                            input logic signed [22:0] energy_value);
    logic signed [24:0] doubled;
    doubled = 25'(projection) <<< 1;
    magnitude_metric = 25'(energy_value) - (doubled < 0 ? -doubled : doubled);
  endfunction

  tag_t               tag10;
  logic signed [24:0] metric_sign_i;
  logic signed [24:0] metric_sign_q;
  logic signed [24:0] metric_magnitude_i;
  logic signed [24:0] metric_magnitude_q;
  logic [9:0]         inverse10;

  always_ff @(posedge gated_clk) begin
    metric_sign_i <= sign_metric(projection_i, energy);
    metric_sign_q <= sign_metric(projection_q, energy);
    metric_magnitude_i <= magnitude_metric(projection_i, energy);
    metric_magnitude_q <= magnitude_metric(projection_q, energy);
    inverse10 <= inverse9;
  end

  // scale by the inverse noise variance, shift first, then mantissa
  function automatic logic signed [10:0] scaled(input logic signed [24:0] metric,
                                                input logic [4:0] shift);
    logic signed [24:0] shifted;
    shifted = metric >>> shift;
    if (shifted > 25'sd1023) begin
      scaled = 11'sd1023;
    end else if (shifted < -25'sd1023) begin
      scaled = -11'sd1023;
    end else begin
      scaled = shifted[10:0];
    end
  endfunction

  tag_t               tag11;
  logic signed [10:0] scaled_sign_i;
  logic signed [10:0] scaled_sign_q;
  logic signed [10:0] scaled_magnitude_i;
  logic signed [10:0] scaled_magnitude_q;
  logic [5:0]         mantissa11;

  always_ff @(posedge gated_clk) begin
    scaled_sign_i <= scaled(metric_sign_i, inverse10[9:5]);
    scaled_sign_q <= scaled(metric_sign_q, inverse10[9:5]);
    scaled_magnitude_i <= scaled(metric_magnitude_i, inverse10[9:5]);
    scaled_magnitude_q <= scaled(metric_magnitude_q, inverse10[9:5]);
    mantissa11 <= {1'b1, inverse10[4:0]};
  end

  tag_t               tag12;
  logic signed [17:0] weighted_sign_i;
  logic signed [17:0] weighted_sign_q;
  logic signed [17:0] weighted_magnitude_i;
  logic signed [17:0] weighted_magnitude_q;

  always_ff @(posedge gated_clk) begin
    weighted_sign_i <= scaled_sign_i * $signed({1'b0, mantissa11});
    weighted_sign_q <= scaled_sign_q * $signed({1'b0, mantissa11});
    weighted_magnitude_i <= scaled_magnitude_i * $signed({1'b0, mantissa11});
    weighted_magnitude_q <= scaled_magnitude_q * $signed({1'b0, mantissa11});
  end

  function automatic logic [4:0] llr_value(input logic signed [17:0] weighted);
    logic signed [17:0] rounded;
    rounded = (weighted + 18'sd512) >>> 10;
    if (rounded > 18'sd15) begin
      llr_value = 5'd15;
    end else if (rounded < -18'sd15) begin
      llr_value = 5'b10001;
    end else begin
      llr_value = rounded[4:0];
    end
  endfunction

  tag_t       tag13;
  tag_t       tag14;
  logic [4:0] llr_sign_i;
  logic [4:0] llr_sign_q;
  logic [4:0] llr_magnitude_i;
  logic [4:0] llr_magnitude_q;

  always_ff @(posedge gated_clk) begin
    llr_sign_i <= llr_value(weighted_sign_i);
    llr_sign_q <= llr_value(weighted_sign_q);
    llr_magnitude_i <= llr_value(weighted_magnitude_i);
    llr_magnitude_q <= llr_value(weighted_magnitude_q);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag6 <= '0;
      tag7 <= '0;
      tag8 <= '0;
      tag9 <= '0;
      tag10 <= '0;
      tag11 <= '0;
      tag12 <= '0;
      tag13 <= '0;
      tag14 <= '0;
    end else begin
      tag6 <= tag5;
      tag7 <= tag6;
      tag8 <= tag7;
      tag9 <= tag8;
      tag10 <= tag9;
      tag11 <= tag10;
      tag12 <= tag11;
      tag13 <= tag12;
      tag14 <= tag13;
    end
  end

  // six values to a word, the last partial word flushed
  logic [1:0]  slot;
  logic [8:0]  word_index;
  logic [29:0] sys_word;
  logic [29:0] par_word;
  logic [29:0] sys_next;
  logic [29:0] par_next;
  logic        store;

  assign store = tag14.valid && tag14.data;

  always_comb begin
    sys_next = slot == 2'd0 ? 30'd0 : sys_word;
    par_next = slot == 2'd0 ? 30'd0 : par_word;

    // constant slices, to keep a negative select base out of the netlist
    for (int lane = 0; lane < 3; lane++) begin
      if (slot == 2'(lane)) begin
        sys_next[10 * lane +: 10] = {llr_sign_q, llr_sign_i};
        par_next[10 * lane +: 10] = {llr_magnitude_q, llr_magnitude_i};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      word_index <= '0;
      sys_word <= '0;
      par_word <= '0;
      llr_sys_wr_en <= 1'b0;
      llr_sys_wr_addr <= '0;
      llr_sys_wr_data <= '0;
      llr_par_wr_en <= 1'b0;
      llr_par_wr_addr <= '0;
      llr_par_wr_data <= '0;
      nonzero <= 1'b0;
      done <= 1'b0;
    end else begin
      llr_sys_wr_en <= 1'b0;
      llr_par_wr_en <= 1'b0;
      done <= 1'b0;
      if (start) begin
        slot <= '0;
        word_index <= '0;
        nonzero <= 1'b0;
      end else if (store) begin
        sys_word <= sys_next;
        par_word <= par_next;
        if (llr_sign_i != 5'd0 || llr_sign_q != 5'd0) begin
          nonzero <= 1'b1;
        end
        if (slot == 2'd2 || tag14.last) begin
          slot <= '0;
          word_index <= word_index + 9'd1;
          llr_sys_wr_en <= 1'b1;
          llr_sys_wr_addr <= word_index;
          llr_sys_wr_data <= {2'b00, sys_next};
          llr_par_wr_en <= 1'b1;
          llr_par_wr_addr <= word_index;
          llr_par_wr_data <= {2'b00, par_next};
        end else begin
          slot <= slot + 2'd1;
        end
        if (tag14.last) begin
          done <= 1'b1;
        end
      end
    end
  end

  // the estimator and the equalizer never read one sample-buffer macro in a cycle
  one_reader_per_macro : assert property (@(posedge clk) disable iff (!rst_n)
    !(sb_rd_en && estimator_rd_en && sb_rd_addr[1:0] == estimator_rd_addr[1:0]));

  // a segment word is read only once this pass has written it
  segment_written : assert property (@(posedge clk) disable iff (!rst_n)
    !(seg_rd_en && seg_count <= seg_rd_addr[6:0]));

endmodule
