`timescale 1ns / 1ps

module payload_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = !clk;

  logic        start = 1'b0;
  logic [11:0] k = '0;
  logic        ext2_valid = 1'b0;
  logic [7:0]  sequence_number = '0;
  logic [3:0]  half_count = '0;
  logic        zero_input = 1'b0;
  logic        early_stop = 1'b0;
  logic        read_done;
  logic        idle;
  logic        delivered;
  logic [15:0] delivered_status;
  logic        llr_sys_rd_en;
  logic [8:0]  llr_sys_rd_addr;
  logic [31:0] llr_sys_rd_data;
  logic        ext1_rd_en;
  logic [8:0]  ext1_rd_addr;
  logic [31:0] ext1_rd_data;
  logic        ext2_rd_en;
  logic [8:0]  ext2_rd_addr;
  logic [31:0] ext2_rd_data;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  prx_payload dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .k                (k),
    .ext2_valid       (ext2_valid),
    .sequence_number  (sequence_number),
    .half_count       (half_count),
    .zero_input       (zero_input),
    .early_stop       (early_stop),
    .read_done        (read_done),
    .idle             (idle),
    .delivered        (delivered),
    .delivered_status (delivered_status),
    .llr_sys_rd_en    (llr_sys_rd_en),
    .llr_sys_rd_addr  (llr_sys_rd_addr),
    .llr_sys_rd_data  (llr_sys_rd_data),
    .ext1_rd_en       (ext1_rd_en),
    .ext1_rd_addr     (ext1_rd_addr),
    .ext1_rd_data     (ext1_rd_data),
    .ext2_rd_en       (ext2_rd_en),
    .ext2_rd_addr     (ext2_rd_addr),
    .ext2_rd_data     (ext2_rd_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

  // memories with the wrapper's two-cycle read
  logic [31:0] sys_memory  [512];
  logic [31:0] ext1_memory [512];
  logic [31:0] ext2_memory [512];
  logic [8:0]  sys_address;
  logic [8:0]  ext1_address;
  logic [8:0]  ext2_address;
  logic        sys_pending = 1'b0;
  logic        ext1_pending = 1'b0;
  logic        ext2_pending = 1'b0;

  always @(posedge clk) begin
    sys_pending  <= llr_sys_rd_en;
    ext1_pending <= ext1_rd_en;
    ext2_pending <= ext2_rd_en;
    if (llr_sys_rd_en) begin
      sys_address <= llr_sys_rd_addr;
    end
    if (ext1_rd_en) begin
      ext1_address <= ext1_rd_addr;
    end
    if (ext2_rd_en) begin
      ext2_address <= ext2_rd_addr;
    end
    if (sys_pending) begin
      llr_sys_rd_data <= sys_memory[sys_address];
    end
    if (ext1_pending) begin
      ext1_rd_data <= ext1_memory[ext1_address];
    end
    if (ext2_pending) begin
      ext2_rd_data <= ext2_memory[ext2_address];
    end
  end

  // reference
  logic [3071:0] bits;
  logic [31:0]   expected_beats [96];
  int            expected_count;
  logic          expected_crc;
  int            errors = 0;
  int            stall_percent = 0;

  function automatic logic [23:0] crc24a(input logic [3071:0] data, input int length);
    logic [23:0] remainder;
    remainder = '0;
    for (int index = 0; index < length; index++) begin
      logic feedback;
      feedback = remainder[23] ^ data[index];
      remainder = {remainder[22:0], 1'b0} ^ (feedback ? 24'h864cfb : 24'h0);
    end
    return remainder;
  endfunction

  function automatic logic [4:0] random_llr();
    int value;
    value = $urandom_range(30) - 15;
    return 5'(value);
  endfunction

  task automatic fill(input int size, input logic with_ext2, input int mode);
    for (int word = 0; word < 512; word++) begin
      sys_memory[word]  = '0;
      ext1_memory[word] = '0;
      ext2_memory[word] = with_ext2 ? '0 : 32'hx;
    end
    bits = '0;
    if (mode == 1) begin
      for (int index = 0; index < size - 24; index++) begin
        bits[index] = 1'($urandom_range(1));
      end
      begin
        logic [23:0] parity;
        parity = crc24a(bits, size - 24);
        for (int index = 0; index < 24; index++) begin
          bits[size - 24 + index] = parity[23 - index];
        end
      end
    end
    for (int index = 0; index < size; index++) begin
      int word;
      int slot;
      logic [4:0] systematic;
      logic [4:0] first;
      logic [4:0] second;
      int sum;
      word = index / 6;
      slot = index % 6;
      if (mode == 1) begin
        systematic = bits[index] ? 5'h1b : 5'h05;
        first  = 5'(int'($urandom_range(4)) - 2);
        second = with_ext2 ? 5'(int'($urandom_range(4)) - 2) : 5'd0;
      end else if (mode == 2) begin
        systematic = 5'd0;
        first = 5'd0;
        second = 5'd0;
      end else begin
        systematic = random_llr();
        first  = random_llr();
        second = with_ext2 ? random_llr() : random_llr();
      end
      sys_memory[word][5 * slot +: 5]  = systematic;
      ext1_memory[word][5 * slot +: 5] = first;
      if (with_ext2 || mode == 0) begin
        ext2_memory[word][5 * slot +: 5] = second;
      end
      sum = int'($signed(systematic)) + int'($signed(first)) + (with_ext2 ? int'($signed(second)) : 0);
      bits[index] = sum < 0;
    end
    expected_count = (size + 31) / 32;
    for (int beat = 0; beat < 96; beat++) begin
      expected_beats[beat] = bits[32 * beat +: 32];
    end
    expected_crc = crc24a(bits, size) == 24'd0;
  endtask

  task automatic run_burst(input int size, input logic with_ext2, input int mode, input int stalls);
    logic [15:0] status;
    int beat;
    int cycles;
    fill(size, with_ext2, mode);
    stall_percent = stalls;
    @(posedge clk);
    #1;
    if (!idle) begin
      $display("BENCH FAIL payload not idle before a burst");
      errors++;
    end
    start           = 1'b1;
    k               = 12'(size);
    ext2_valid      = with_ext2;
    sequence_number = 8'($urandom_range(255));
    half_count      = 4'($urandom_range(15));
    zero_input      = mode == 2;
    early_stop      = 1'($urandom_range(1));
    status = {sequence_number, half_count, zero_input, early_stop, 1'b0, 1'b0};
    @(posedge clk);
    #1;
    start = 1'b0;
    beat = 0;
    cycles = 0;
    while (beat < expected_count && cycles < 20000) begin
      @(posedge clk);
      cycles++;
      if (m_axis_tvalid && m_axis_tready) begin
        logic [15:0] user;
        user = status;
        user[0] = (beat == expected_count - 1) && expected_crc && !zero_input;
        if (m_axis_tdata !== expected_beats[beat] || m_axis_tuser !== user
            || m_axis_tlast !== (beat == expected_count - 1)) begin
          $display("BENCH FAIL K %0d beat %0d: data %08h user %04h last %0b, expected %08h %04h %0b",
                   size, beat, m_axis_tdata, m_axis_tuser, m_axis_tlast, expected_beats[beat], user,
                   beat == expected_count - 1);
          errors++;
        end
        beat++;
      end
    end
    if (beat != expected_count) begin
      $display("BENCH FAIL K %0d: %0d of %0d beats", size, beat, expected_count);
      errors++;
    end
    repeat (3) @(posedge clk);
    if (m_axis_tvalid) begin
      $display("BENCH FAIL K %0d: extra beat", size);
      errors++;
    end
    if (mode == 1 && !expected_crc) begin
      $display("BENCH FAIL reference CRC of a coded block is wrong");
      errors++;
    end
    $display("K %0d ext2 %0b mode %0d stalls %0d%%: %0d beats in %0d cycles, crc %0b", size, with_ext2, mode,
             stalls, beat, cycles, expected_crc);
  endtask

  // stream checks: random tready, a beat never changes or drops while it waits
  logic        held_valid = 1'b0;
  logic [48:0] held_beat;
  int          read_count = 0;
  int          delivered_count = 0;

  always @(posedge clk) begin
    m_axis_tready <= $urandom_range(99) >= stall_percent;
    if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)) begin
      $display("BENCH FAIL beat changed while waiting for tready at %0t", $time);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_beat  <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (read_done) begin
      read_count <= read_count + 1;
    end
    if (delivered) begin
      delivered_count <= delivered_count + 1;
    end
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    run_burst(40, 1'b0, 1, 0);
    run_burst(40, 1'b1, 0, 50);
    run_burst(70, 1'b1, 1, 30);
    run_burst(104, 1'b0, 0, 0);
    run_burst(2048, 1'b1, 1, 0);
    run_burst(2048, 1'b1, 0, 70);
    run_burst(3072, 1'b1, 1, 0);
    run_burst(3072, 1'b0, 2, 20);
    run_burst(1504, 1'b1, 1, 90);
    run_burst(488, 1'b1, 1, 10);
    if (read_count != 10 || delivered_count != 10) begin
      $display("BENCH FAIL %0d read_done and %0d delivered pulses, expected 10", read_count, delivered_count);
      errors++;
    end

    // core reset in the middle of a packet: tvalid falls at once and nothing of the packet follows
    fill(3072, 1'b1, 0);
    stall_percent = 50;
    @(posedge clk);
    #1;
    start = 1'b1;
    k = 12'd3072;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (100) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (m_axis_tvalid) begin
      $display("BENCH FAIL tvalid held in reset");
      errors++;
    end
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (m_axis_tvalid || !idle) begin
      $display("BENCH FAIL stream not idle after reset");
      errors++;
    end
    run_burst(40, 1'b0, 1, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
