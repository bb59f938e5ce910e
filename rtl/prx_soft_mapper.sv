module prx_soft_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  output logic        done,
  input  logic [10:0] base,
  input  logic [10:0] length,
  input  logic        ext2_valid,

  output logic        sb_rd_en,
  output logic [10:0] sb_rd_addr,
  input  logic [31:0] sb_rd_data,
  output logic        sb_wr_en,
  output logic [10:0] sb_wr_addr,
  output logic [31:0] sb_wr_data,
  input  logic        ingest_wr_en,
  input  logic [10:0] ingest_wr_addr,

  output logic        llr_sys_rd_en,
  output logic [8:0]  llr_sys_rd_addr,
  input  logic [31:0] llr_sys_rd_data,
  output logic        ext1_rd_en,
  output logic [8:0]  ext1_rd_addr,
  input  logic [31:0] ext1_rd_data,
  output logic        ext2_rd_en,
  output logic [8:0]  ext2_rd_addr,
  input  logic [31:0] ext2_rd_data,
  output logic        llr_par_rd_en,
  output logic [8:0]  llr_par_rd_addr,
  input  logic [31:0] llr_par_rd_data
);

  localparam int QueueDepth = 8;
  localparam int Latency = 6;

  logic gated_clk;
  logic busy;

  prx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || done),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // read issue, data positions only
  logic [10:0] position;
  logic [1:0]  lane;
  logic [8:0]  word_index;
  logic        issuing;
  logic        last_issued;
  logic [3:0]  in_flight;
  logic [3:0]  queue_count;
  logic        credit;
  logic [10:0] queue_address [QueueDepth];
  logic [31:0] queue_data [QueueDepth];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_push;
  logic        queue_pop;
  logic        blocked;
  logic        issue;
  logic        last_position;
  logic [10:0] next_position;

  // a slot that the queue frees in this cycle can take the new read
  assign credit = ({1'b0, in_flight} + {1'b0, queue_count} - {4'd0, queue_pop}) < 5'(QueueDepth);
  assign issue = issuing && credit;
  assign last_position = position == length - 11'd1;
  assign next_position = (position[3:0] == 4'd15) ? position + 11'd2 : position + 11'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      last_issued <= 1'b0;
      position <= '0;
      lane <= '0;
      word_index <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        last_issued <= 1'b0;
        position <= 11'd26;
        lane <= '0;
        word_index <= '0;
      end else if (issue) begin
        position <= next_position;
        if (lane == 2'd2) begin
          lane <= '0;
          word_index <= word_index + 9'd1;
        end else begin
          lane <= lane + 2'd1;
        end
        if (last_position) begin
          issuing <= 1'b0;
          last_issued <= 1'b1;
        end
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rd_en <= 1'b0;
      sb_rd_addr <= '0;
      llr_sys_rd_en <= 1'b0;
      ext1_rd_en <= 1'b0;
      ext2_rd_en <= 1'b0;
      llr_par_rd_en <= 1'b0;
      llr_sys_rd_addr <= '0;
      ext1_rd_addr <= '0;
      ext2_rd_addr <= '0;
      llr_par_rd_addr <= '0;
    end else begin
      sb_rd_en <= issue;
      sb_rd_addr <= base + position;
      llr_sys_rd_en <= issue && lane == 2'd0;
      ext1_rd_en <= issue && lane == 2'd0;
      ext2_rd_en <= issue && lane == 2'd0 && ext2_valid;
      llr_par_rd_en <= issue && lane == 2'd0;
      llr_sys_rd_addr <= word_index;
      ext1_rd_addr <= word_index;
      ext2_rd_addr <= word_index;
      llr_par_rd_addr <= word_index;
    end
  end

  // item tags through the read latency
  logic [1:0]         lane_issued;
  logic [Latency-1:0] valid_pipe;
  logic [1:0]         lane_pipe [3];
  logic               fetch_pipe [3];
  logic [10:0]        address_pipe [Latency];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        lane_pipe[stage] <= '0;
        fetch_pipe[stage] <= 1'b0;
      end
      for (int stage = 0; stage < Latency; stage++) begin
        address_pipe[stage] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[Latency-2:0], sb_rd_en};
      lane_pipe[0] <= lane_issued;
      fetch_pipe[0] <= llr_sys_rd_en;
      address_pipe[0] <= sb_rd_addr;
      for (int stage = 1; stage < 3; stage++) begin
        lane_pipe[stage] <= lane_pipe[stage-1];
        fetch_pipe[stage] <= fetch_pipe[stage-1];
      end
      for (int stage = 1; stage < Latency; stage++) begin
        address_pipe[stage] <= address_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_issued <= '0;
    end else begin
      lane_issued <= lane;
    end
  end

  // capture registers straight from the memories
  logic [31:0] sample_word;
  logic [29:0] sys_raw;
  logic [29:0] ext1_raw;
  logic [29:0] ext2_raw;
  logic [29:0] par_raw;

  always_ff @(posedge gated_clk) begin
    sample_word <= sb_rd_data;
    sys_raw <= llr_sys_rd_data[29:0];
    ext1_raw <= ext1_rd_data[29:0];
    ext2_raw <= ext2_rd_data[29:0];
    par_raw <= llr_par_rd_data[29:0];
  end

  // a fetched word serves the next two symbols too
  logic [29:0] sys_held;
  logic [29:0] ext1_held;
  logic [29:0] ext2_held;
  logic [29:0] par_held;
  logic [29:0] sys_word;
  logic [29:0] ext1_word;
  logic [29:0] ext2_word;
  logic [29:0] par_word;

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[2] && fetch_pipe[2]) begin
      sys_held <= sys_raw;
      ext1_held <= ext1_raw;
      ext2_held <= ext2_raw;
      par_held <= par_raw;
    end
  end

  assign sys_word = fetch_pipe[2] ? sys_raw : sys_held;
  assign ext1_word = fetch_pipe[2] ? ext1_raw : ext1_held;
  assign ext2_word = fetch_pipe[2] ? ext2_raw : ext2_held;
  assign par_word = fetch_pipe[2] ? par_raw : par_held;

  // a posteriori llrs of the symbol
  logic signed [4:0] sys_i;
  logic signed [4:0] sys_q;
  logic signed [4:0] ext1_i;
  logic signed [4:0] ext1_q;
  logic signed [4:0] ext2_i;
  logic signed [4:0] ext2_q;
  logic signed [6:0] sum_i;
  logic signed [6:0] sum_q;
  logic [1:0]        lane_read;

  function automatic logic [9:0] lane_pair(input logic [29:0] word, input logic [1:0] select);
    case (select)
      2'd0: lane_pair = word[9:0];
      2'd1: lane_pair = word[19:10];
      default: lane_pair = word[29:20];
    endcase
  endfunction

  assign lane_read = lane_pipe[2];
  assign {sys_q, sys_i} = lane_pair(sys_word, lane_read);
  assign {ext1_q, ext1_i} = lane_pair(ext1_word, lane_read);
  assign {ext2_q, ext2_i} = ext2_valid ? lane_pair(ext2_word, lane_read) : 10'd0;
  assign sum_i = 7'(sys_i) + 7'(ext1_i) + 7'(ext2_i);
  assign sum_q = 7'(sys_q) + 7'(ext1_q) + 7'(ext2_q);

  logic signed [6:0] sign_llr_i;
  logic signed [6:0] sign_llr_q;
  logic signed [4:0] magnitude_llr_i;
  logic signed [4:0] magnitude_llr_q;
  logic [19:0]       sample_a;

  always_ff @(posedge gated_clk) begin
    sign_llr_i <= sum_i;
    sign_llr_q <= sum_q;
    {magnitude_llr_q, magnitude_llr_i} <= lane_pair(par_word, lane_read);
    sample_a <= sample_word[19:0];
  end

  // table of round(64 tanh(m/4))
  function automatic logic [6:0] tanh_table(input logic [4:0] index);
    case (index)
      5'd0: tanh_table = 7'd0;
      5'd1: tanh_table = 7'd16;
      5'd2: tanh_table = 7'd30;
      5'd3: tanh_table = 7'd41;
      5'd4: tanh_table = 7'd49;
      5'd5: tanh_table = 7'd54;
      5'd6: tanh_table = 7'd58;
      5'd7: tanh_table = 7'd60;
      5'd8: tanh_table = 7'd62;
      5'd9: tanh_table = 7'd63;
      5'd10: tanh_table = 7'd63;
      5'd11: tanh_table = 7'd63;
      default: tanh_table = 7'd64;
    endcase
  endfunction

  function automatic logic [4:0] clamped_magnitude(input logic signed [6:0] value);
    logic [6:0] magnitude;
    magnitude = value[6] ? 7'(-value) : 7'(value);
    clamped_magnitude = magnitude > 7'd31 ? 5'd31 : magnitude[4:0];
  endfunction

  logic [6:0] t_sign_i;
  logic [6:0] t_sign_q;
  logic [7:0] magnitude_factor_i;
  logic [7:0] magnitude_factor_q;
  logic       negative_i;
  logic       negative_q;
  logic [19:0] sample_b;

  always_ff @(posedge gated_clk) begin
    t_sign_i <= tanh_table(clamped_magnitude(sign_llr_i));
    t_sign_q <= tanh_table(clamped_magnitude(sign_llr_q));
    magnitude_factor_i <= magnitude_llr_i[4] ? 8'd128 + 8'(tanh_table(clamped_magnitude(7'(magnitude_llr_i)))) : 8'd128 - 8'(tanh_table(clamped_magnitude(7'(magnitude_llr_i))));
    magnitude_factor_q <= magnitude_llr_q[4] ? 8'd128 + 8'(tanh_table(clamped_magnitude(7'(magnitude_llr_q)))) : 8'd128 - 8'(tanh_table(clamped_magnitude(7'(magnitude_llr_q))));
    negative_i <= sign_llr_i[6];
    negative_q <= sign_llr_q[6];
    sample_b <= sample_a;
  end

  // expected axis value, 8 units per constellation unit
  logic [14:0] product_i;
  logic [14:0] product_q;
  logic        negative_c_i;
  logic        negative_c_q;
  logic [19:0] sample_c;

  always_ff @(posedge gated_clk) begin
    product_i <= t_sign_i * magnitude_factor_i;
    product_q <= t_sign_q * magnitude_factor_q;
    negative_c_i <= negative_i;
    negative_c_q <= negative_q;
    sample_c <= sample_b;
  end

  logic [5:0] soft_magnitude_i;
  logic [5:0] soft_magnitude_q;
  logic [5:0] soft_i;
  logic [5:0] soft_q;

  assign soft_magnitude_i = 6'((product_i + 15'd256) >> 9);
  assign soft_magnitude_q = 6'((product_q + 15'd256) >> 9);
  assign soft_i = negative_c_i ? -soft_magnitude_i : soft_magnitude_i;
  assign soft_q = negative_c_q ? -soft_magnitude_q : soft_magnitude_q;

  // write-back queue, held while ingest writes the same macro

  assign queue_push = valid_pipe[Latency-1];
  assign blocked = ingest_wr_en && ingest_wr_addr[1:0] == queue_address[queue_head][1:0];
  assign queue_pop = queue_count != 4'd0 && !blocked;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (start) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
      end else begin
        if (queue_push) begin
          queue_tail <= queue_tail + 3'd1;
        end
        if (queue_pop) begin
          queue_head <= queue_head + 3'd1;
        end
        queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue_address[queue_tail] <= address_pipe[Latency-1];
      queue_data[queue_tail] <= {soft_q, soft_i, sample_c};
    end
  end

  assign sb_wr_en = queue_pop;
  assign sb_wr_addr = queue_address[queue_head];
  assign sb_wr_data = queue_data[queue_head];

  // reads between issue and queue entry
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (start) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {3'd0, issue} - {3'd0, queue_push};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && last_issued && in_flight == 4'd0 && queue_count == 4'd0 && !done && !start;
    end
  end

endmodule
