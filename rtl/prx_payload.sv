module prx_payload (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [11:0] k,
  input  logic        ext2_valid,
  input  logic [7:0]  sequence_number,
  input  logic [3:0]  half_count,
  input  logic        zero_input,
  input  logic        early_stop,
  output logic        read_done,
  output logic        idle,
  output logic        delivered,
  output logic [15:0] delivered_status,

  output logic        llr_sys_rd_en,
  output logic [8:0]  llr_sys_rd_addr,
  input  logic [31:0] llr_sys_rd_data,
  output logic        ext1_rd_en,
  output logic [8:0]  ext1_rd_addr,
  input  logic [31:0] ext1_rd_data,
  output logic        ext2_rd_en,
  output logic [8:0]  ext2_rd_addr,
  input  logic [31:0] ext2_rd_data,

  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;

  logic        reading;
  logic [8:0]  word_address;
  logic [11:0] bit_base;
  logic [11:0] k_held;
  logic        ext2_held;
  logic        zero_held;
  logic [15:1] status_held;

  logic [11:0] remaining;
  logic [2:0]  issue_count;
  logic        issue_last;
  logic        issue;

  logic        stage1_valid;
  logic [2:0]  stage1_count;
  logic        stage1_last;
  logic        stage2_valid;
  logic [2:0]  stage2_count;
  logic        stage2_last;

  logic [5:0]  decisions;
  logic        decision_valid;
  logic [5:0]  decision_bits;
  logic [2:0]  decision_count;
  logic        decision_last;

  logic [31:0] pack_bits;
  logic [4:0]  pack_fill;
  logic        flush_pending;
  logic [37:0] combined;
  logic [5:0]  total;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;

  logic [31:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        pop;
  logic [31:0] head_data;
  logic        head_last;
  logic [15:0] head_user;

  logic [23:0] crc_remainder;
  logic        crc_zero;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [15:0] skid_user;
  logic        advance;

  // read issue, one word of six values a cycle while the queue has room
  assign remaining   = k_held - bit_base;
  assign issue_last  = remaining <= 12'd6;
  assign issue_count = issue_last ? remaining[2:0] : 3'd6;
  assign issue       = reading && (fifo_count <= 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      word_address <= 9'd0;
      bit_base     <= 12'd0;
      k_held       <= 12'd0;
      ext2_held    <= 1'b0;
      zero_held    <= 1'b0;
      status_held  <= 15'd0;
      read_done    <= 1'b0;
    end else begin
      read_done <= issue && issue_last;
      if (start) begin
        reading      <= 1'b1;
        word_address <= 9'd0;
        bit_base     <= 12'd0;
        k_held       <= k;
        ext2_held    <= ext2_valid;
        zero_held    <= zero_input;
        status_held  <= {sequence_number, half_count, zero_input, early_stop, 1'b0};
      end else if (issue) begin
        word_address <= word_address + 9'd1;
        bit_base     <= bit_base + 12'd6;
        if (issue_last) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign llr_sys_rd_en   = issue;
  assign llr_sys_rd_addr = word_address;
  assign ext1_rd_en      = issue;
  assign ext1_rd_addr    = word_address;
  assign ext2_rd_en      = issue && ext2_held;
  assign ext2_rd_addr    = word_address;

  // read latency of two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_count <= 3'd0;
      stage1_last  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_count <= 3'd0;
      stage2_last  <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_count <= issue_count;
      stage1_last  <= issue_last;
      stage2_valid <= stage1_valid;
      stage2_count <= stage1_count;
      stage2_last  <= stage1_last;
    end
  end

  // decisions, 1 where the sum of the three LLRs is negative
  always_comb begin
    for (int value = 0; value < 6; value++) begin
      logic signed [6:0] systematic;
      logic signed [6:0] extrinsic1;
      logic signed [6:0] extrinsic2;
      logic signed [6:0] sum;
      systematic = 7'(signed'(llr_sys_rd_data[5 * value +: 5]));
      extrinsic1 = 7'(signed'(ext1_rd_data[5 * value +: 5]));
      extrinsic2 = ext2_held ? 7'(signed'(ext2_rd_data[5 * value +: 5])) : 7'sd0;
      sum = systematic + extrinsic1 + extrinsic2;
      decisions[value] = sum[6] && (value < int'(stage2_count));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_bits  <= 6'd0;
      decision_count <= 3'd0;
      decision_last  <= 1'b0;
    end else begin
      decision_valid <= stage2_valid;
      if (stage2_valid) begin
        decision_bits  <= decisions;
        decision_count <= stage2_count;
        decision_last  <= stage2_last;
      end
    end
  end

  // crc over the bits sent
  prx_crc u_crc (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start),
    .data_valid     (decision_valid),
    .data           (decision_bits),
    .data_count     (decision_count),
    .remainder      (crc_remainder),
    .remainder_zero (crc_zero)
  );

  // packing into beats
  assign combined = {6'd0, pack_bits} | ({32'd0, decision_bits} << pack_fill);
  assign total    = {1'b0, pack_fill} + {3'd0, decision_count};

  always_comb begin
    push      = 1'b0;
    push_data = combined[31:0];
    push_last = 1'b0;
    if (flush_pending) begin
      push      = 1'b1;
      push_data = pack_bits;
      push_last = 1'b1;
    end else if (decision_valid) begin
      if (total >= 6'd32) begin
        push      = 1'b1;
        push_last = decision_last && (total == 6'd32);
      end else if (decision_last) begin
        push      = 1'b1;
        push_last = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits     <= 32'd0;
      pack_fill     <= 5'd0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      pack_bits     <= 32'd0;
      pack_fill     <= 5'd0;
      flush_pending <= 1'b0;
    end else if (decision_valid) begin
      if (total >= 6'd32) begin
        pack_bits     <= {26'd0, combined[37:32]};
        pack_fill     <= total[4:0];
        flush_pending <= decision_last && (total != 6'd32);
      end else if (decision_last) begin
        pack_bits <= 32'd0;
        pack_fill <= 5'd0;
      end else begin
        pack_bits <= combined[31:0];
        pack_fill <= total[4:0];
      end
    end
  end

  // beat queue
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= push_data;
      fifo_last[write_pointer] <= push_last;
    end
  end

  assign pop       = (fifo_count != 4'd0) && !skid_valid;
  assign head_data = fifo_data[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_user = {status_held, head_last && crc_zero && !zero_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // skid and output registers; tready reaches only their load enables
  assign advance = m_axis_tready || !m_axis_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 32'd0;
      skid_last <= 1'b0;
      skid_user <= 16'd0;
    end else if (!skid_valid) begin
      skid_data <= head_data;
      skid_last <= head_last;
      skid_user <= head_user;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 32'd0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 16'd0;
    end else if (advance) begin
      m_axis_tvalid <= skid_valid || pop;
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (pop) begin
        m_axis_tdata <= head_data;
        m_axis_tlast <= head_last;
        m_axis_tuser <= head_user;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered        <= 1'b0;
      delivered_status <= 16'd0;
    end else begin
      delivered <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
        delivered_status <= m_axis_tuser;
      end
    end
  end

  assign idle = !reading
             && !stage1_valid
             && !stage2_valid
             && !decision_valid
             && !flush_pending
             && (fifo_count == 4'd0)
             && !skid_valid
             && !m_axis_tvalid;

endmodule
