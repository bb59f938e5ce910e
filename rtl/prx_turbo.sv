module prx_turbo #(
  parameter int WINDOW_LENGTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        done,
  input  logic        half_kind,
  input  logic        first_of_burst,
  input  logic        last_iteration,
  input  logic [11:0] k_length,
  input  logic [9:0]  f1,
  input  logic [9:0]  f2,
  output logic        crc_ok,

  output logic        llr_sys_rd_en,
  output logic [8:0]  llr_sys_rd_addr,
  input  logic [31:0] llr_sys_rd_data,

  output logic        llr_par_rd_en,
  output logic [8:0]  llr_par_rd_addr,
  input  logic [31:0] llr_par_rd_data,
  output logic        llr_par_wr_en,
  output logic [8:0]  llr_par_wr_addr,
  output logic [31:0] llr_par_wr_data,

  output logic        ext1_rd_en,
  output logic [8:0]  ext1_rd_addr,
  input  logic [31:0] ext1_rd_data,
  output logic        ext1_wr_en,
  output logic [8:0]  ext1_wr_addr,
  output logic [31:0] ext1_wr_data,

  output logic        ext2_rd_en,
  output logic [8:0]  ext2_rd_addr,
  input  logic [31:0] ext2_rd_data,
  output logic        ext2_wr_en,
  output logic [8:0]  ext2_wr_addr,
  output logic [31:0] ext2_wr_data
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    FEED,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       feed;
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] lane;
    logic [2:0] interleaved_lane;
  } feed_tag_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] word;
    logic [2:0] lane;
    logic [4:0] ext;
  } update_tag_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  word;
    logic [29:0] data;
  } update_t;

  function automatic logic [4:0] lane_value(input logic [31:0] word, input logic [2:0] lane);
    return word[5 * lane +: 5];
  endfunction

  function automatic logic [29:0] lane_insert(input logic [29:0] word, input logic [2:0] lane, input logic [4:0] value);
    logic [29:0] result;
    result = word;

    // write through constant slices. A variable part-select write is netlisted
    // as a select with a negative base, which simulators can read as zero.
    for (int position = 0; position < 6; position++) begin
      if (lane == 3'(position)) begin
        result[5 * position +: 5] = value;
      end
    end
    return result;
  endfunction

  state_t state;
  logic   feeding;
  logic   natural;

  assign feeding = (state == FEED);
  assign natural = !half_kind;

  // interleaved addresses for the reads and for the updates. Both start on
  // every half-iteration, so a type 2 finds the set-up of the type 1 before it.
  logic       read_address_ready;
  logic [8:0] read_address_word;
  logic [2:0] read_address_lane;
  logic       write_address_ready;
  logic [8:0] write_address_word;
  logic [2:0] write_address_lane;
  logic       siso_out_valid;

  prx_interleaver #(
    .REVERSED_WINDOWS (1'b1),
    .WINDOW_LENGTH    (WINDOW_LENGTH)
  ) u_read_address (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .advance  (feeding && half_kind),
    .k_length (k_length),
    .f1       (f1),
    .f2       (f2),
    .ready    (read_address_ready),
    .word     (read_address_word),
    .lane     (read_address_lane)
  );

  prx_interleaver #(
    .REVERSED_WINDOWS (1'b0),
    .WINDOW_LENGTH    (WINDOW_LENGTH)
  ) u_write_address (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .advance  (siso_out_valid && half_kind),
    .k_length (k_length),
    .f1       (f1),
    .f2       (f2),
    .ready    (write_address_ready),
    .word     (write_address_word),
    .lane     (write_address_lane)
  );

  // steps are fed window by window, each from its last step down. Steps at K
  // and above pad the last window.
  localparam int W = WINDOW_LENGTH;
  localparam logic [8:0] W_WORDS = 9'(W / 6);
  localparam logic [2:0] W_LANES = 3'(W % 6);
  localparam logic [8:0] TOP_WORD = 9'((W - 1) / 6);
  localparam logic [2:0] TOP_LANE = 3'((W - 1) % 6);

  logic [11:0] step;
  logic [8:0]  step_word;
  logic [2:0]  step_lane;
  logic [11:0] next_top;
  logic [8:0]  next_top_word;
  logic [2:0]  next_top_lane;
  logic [4:0]  window_position;
  logic        window_end;
  logic        feed_end;
  logic        step_valid;
  logic [3:0]  top_lane_sum;
  logic        top_carry;

  assign window_end = (window_position == 5'(W - 1));
  assign feed_end = window_end && next_top >= k_length + 12'(W - 1);
  assign top_lane_sum = {1'b0, next_top_lane} + {1'b0, W_LANES};
  assign top_carry = (top_lane_sum >= 4'd6);

  logic done_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      step_word <= '0;
      step_lane <= '0;
      next_top <= '0;
      next_top_word <= '0;
      next_top_lane <= '0;
      window_position <= '0;
      step_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= half_kind ? SETUP : FEED;
            step <= 12'(W - 1);
            step_word <= TOP_WORD;
            step_lane <= TOP_LANE;
            next_top <= 12'(2 * W - 1);
            next_top_word <= TOP_WORD + W_WORDS + 9'((int'(TOP_LANE) + int'(W_LANES)) / 6);
            next_top_lane <= 3'((int'(TOP_LANE) + int'(W_LANES)) % 6);
            window_position <= '0;
            step_valid <= 1'b1;
          end
        end

        SETUP: begin
          if (read_address_ready && write_address_ready) begin
            state <= FEED;
          end
        end

        FEED: begin
          if (window_end) begin
            window_position <= '0;
            step <= next_top;
            step_word <= next_top_word;
            step_lane <= next_top_lane;
            next_top <= next_top + 12'(W);
            next_top_word <= next_top_word + W_WORDS + {8'd0, top_carry};
            next_top_lane <= top_carry ? 3'(top_lane_sum - 4'd6) : top_lane_sum[2:0];
            step_valid <= (next_top < k_length);
          end else begin
            window_position <= window_position + 5'd1;
            step <= step - 12'd1;
            step_valid <= (step <= k_length);
            if (step_lane == 3'd0) begin
              step_lane <= 3'd5;
              step_word <= step_word - 9'd1;
            end else begin
              step_lane <= step_lane - 3'd1;
            end
          end
          if (feed_end) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (done_next) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // reads, one word for every step below K
  logic step_read;
  logic update_read;

  assign step_read = feeding && step_valid;

  assign llr_sys_rd_en = step_read;
  assign llr_sys_rd_addr = natural ? step_word : read_address_word;
  assign llr_par_rd_en = step_read;
  assign llr_par_rd_addr = step_word;
  assign ext1_rd_en = step_read && half_kind;
  assign ext1_rd_addr = read_address_word;
  assign ext2_rd_en = natural ? (step_read && !first_of_burst) : update_read;
  assign ext2_rd_addr = natural ? step_word : write_address_word;

  // read data returns two cycles after the request
  feed_tag_t feed_tag_now;
  feed_tag_t feed_tag [1:2];

  assign feed_tag_now = '{feed: feeding, valid: step_read, first: step == 12'(W - 1) && next_top == 12'(2 * W - 1),
                         last: step == k_length - 12'd1, lane: step_lane, interleaved_lane: read_address_lane};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_tag[1] <= '0;
      feed_tag[2] <= '0;
    end else begin
      feed_tag[1] <= feed_tag_now;
      feed_tag[2] <= feed_tag[1];
    end
  end

  logic       siso_start;
  logic       siso_in_valid;
  logic       siso_in_last;
  logic [4:0] siso_in_sys;
  logic [4:0] siso_in_apriori;
  logic [4:0] siso_in_par;
  logic       siso_in_par_used;
  logic [2:0] source_lane;

  assign siso_start = feed_tag[2].feed && feed_tag[2].first;
  assign source_lane = natural ? feed_tag[2].lane : feed_tag[2].interleaved_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      siso_in_valid <= 1'b0;
      siso_in_last <= 1'b0;
    end else begin
      siso_in_valid <= feed_tag[2].valid;
      siso_in_last <= feed_tag[2].valid && feed_tag[2].last;
    end
  end

  always_ff @(posedge clk) begin
    siso_in_sys <= lane_value(llr_sys_rd_data, source_lane);
    if (natural) begin
      siso_in_apriori <= first_of_burst ? 5'd0 : lane_value(ext2_rd_data, feed_tag[2].lane);
    end else begin
      siso_in_apriori <= lane_value(ext1_rd_data, feed_tag[2].interleaved_lane);
    end
    siso_in_par <= lane_value(llr_par_rd_data, feed_tag[2].lane);
    siso_in_par_used <= natural ? !feed_tag[2].lane[0] : feed_tag[2].lane[0];
  end

  logic       siso_out_last;
  logic [4:0] siso_out_ext;
  logic [4:0] siso_out_par;
  logic       siso_out_bit;

  prx_siso #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_siso (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (siso_start),
    .in_valid    (siso_in_valid),
    .in_last     (siso_in_last),
    .in_sys      (siso_in_sys),
    .in_apriori  (siso_in_apriori),
    .in_par      (siso_in_par),
    .in_par_used (siso_in_par_used),
    .out_valid   (siso_out_valid),
    .out_last    (siso_out_last),
    .out_ext     (siso_out_ext),
    .out_par     (siso_out_par),
    .out_bit     (siso_out_bit)
  );

  // outputs arrive in natural step order
  logic [8:0]  output_word;
  logic [2:0]  output_lane;
  logic [29:0] ext_collect;
  logic [29:0] par_collect;
  logic [29:0] ext_word;
  logic [29:0] par_word;
  logic        word_complete;

  assign ext_word = lane_insert((output_lane == 3'd0) ? 30'd0 : ext_collect, output_lane, siso_out_ext);
  assign par_word = lane_insert((output_lane == 3'd0) ? 30'd0 : par_collect, output_lane, siso_out_par);
  assign word_complete = siso_out_valid && (output_lane == 3'd5 || siso_out_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_word <= '0;
      output_lane <= '0;
      ext1_wr_en <= 1'b0;
      llr_par_wr_en <= 1'b0;
    end else begin
      if (start) begin
        output_word <= '0;
        output_lane <= '0;
      end else if (siso_out_valid) begin
        if (output_lane == 3'd5) begin
          output_lane <= '0;
          output_word <= output_word + 9'd1;
        end else begin
          output_lane <= output_lane + 3'd1;
        end
      end
      ext1_wr_en <= word_complete && natural;
      llr_par_wr_en <= word_complete && last_iteration;
    end
  end

  always_ff @(posedge clk) begin
    if (siso_out_valid) begin
      ext_collect <= ext_word;
      par_collect <= par_word;
    end
    if (word_complete) begin
      ext1_wr_addr <= output_word;
      ext1_wr_data <= {2'b00, ext_word};
      llr_par_wr_addr <= output_word;
      llr_par_wr_data <= {2'b00, par_word};
    end
  end

  // decisions of a type 1 half-iteration
  logic crc_zero;

  prx_crc u_crc (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start),
    .data_valid     (siso_out_valid && natural),
    .data           ({5'd0, siso_out_bit}),
    .data_count     (3'd1),
    .remainder      (),
    .remainder_zero (crc_zero)
  );

  // u_ext2 read-modify-write, with the write three cycles after the read. The
  // read cannot see the three merges still in flight, so they are forwarded.
  update_tag_t update_tag_now;
  update_tag_t update_tag [1:2];
  update_t     update_history [1:3];
  logic [29:0] update_base;
  update_t     update_merge;

  assign update_read = siso_out_valid && half_kind;
  assign update_tag_now = '{valid: update_read, word: write_address_word,
                           lane: write_address_lane, ext: siso_out_ext};

  always_comb begin
    if (update_history[1].valid && update_history[1].word == update_tag[2].word) begin
      update_base = update_history[1].data;
    end else if (update_history[2].valid && update_history[2].word == update_tag[2].word) begin
      update_base = update_history[2].data;
    end else if (update_history[3].valid && update_history[3].word == update_tag[2].word) begin
      update_base = update_history[3].data;
    end else begin
      update_base = ext2_rd_data[29:0];
    end
  end

  assign update_merge = '{valid: update_tag[2].valid, word: update_tag[2].word,
                          data: lane_insert(update_base, update_tag[2].lane, update_tag[2].ext)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tag[1] <= '0;
      update_tag[2] <= '0;
      for (int i = 1; i < 4; i++) begin
        update_history[i] <= '0;
      end
    end else begin
      update_tag[1] <= update_tag_now;
      update_tag[2] <= update_tag[1];
      update_history[1] <= update_merge;
      update_history[2] <= update_history[1];
      update_history[3] <= update_history[2];
    end
  end

  assign ext2_wr_en = update_history[1].valid;
  assign ext2_wr_addr = update_history[1].word;
  assign ext2_wr_data = {2'b00, update_history[1].data};

  // done after the last write has been issued
  logic [2:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[1:0], siso_out_last};
    end
  end

  assign done_next = half_kind ? last_delay[2] : last_delay[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      crc_ok <= 1'b0;
    end else begin
      done <= done_next && state == DRAIN;
      if (done_next && state == DRAIN && natural) begin
        crc_ok <= crc_zero;
      end
    end
  end

endmodule
