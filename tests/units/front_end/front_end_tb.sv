`timescale 1ns / 1ps

module front_end_tb;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #6.25 clk = !clk;
  end

  // unit controls
  logic        enable;
  logic [10:0] burst_length;
  logic        smp_valid;
  logic        smp_sob;
  logic        smp_eob;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        desc_valid;
  logic [10:0] desc_base;
  logic [10:0] desc_length;
  logic        desc_pop;
  logic        release_words;
  logic [10:0] release_length;
  logic        burst_open;
  logic        event_drop;
  logic        event_malformed;
  logic        event_overrun;

  logic        estimator_start;
  logic        estimator_done;
  logic        equalizer_start;
  logic        equalizer_done;
  logic        mapper_start;
  logic        mapper_done;
  logic [10:0] base;
  logic [2:0]  pass_index;
  logic        bank;
  logic        ext2_valid;
  logic [6:0]  seg_count;
  logic        nonzero;
  logic        remap;

  // memory request signals of the units
  logic        ingest_wr_en;
  logic [10:0] ingest_wr_addr;
  logic [31:0] ingest_wr_data;
  logic        estimator_rd_en;
  logic [10:0] estimator_rd_addr;
  logic [31:0] estimator_rd_data;
  logic        equalizer_rd_en;
  logic [10:0] equalizer_rd_addr;
  logic [31:0] equalizer_rd_data;
  logic        mapper_rd_en;
  logic [10:0] mapper_rd_addr;
  logic [31:0] mapper_rd_data;
  logic        mapper_wr_en;
  logic [10:0] mapper_wr_addr;
  logic [31:0] mapper_wr_data;
  logic        seg_wr_en;
  logic [7:0]  seg_wr_addr;
  logic [31:0] seg_wr_data;
  logic        seg_rd_en;
  logic [7:0]  seg_rd_addr;
  logic [31:0] seg_rd_data;
  logic        llr_sys_wr_en;
  logic [8:0]  llr_sys_wr_addr;
  logic [31:0] llr_sys_wr_data;
  logic        llr_par_wr_en;
  logic [8:0]  llr_par_wr_addr;
  logic [31:0] llr_par_wr_data;
  logic        llr_sys_rd_en;
  logic [8:0]  llr_sys_rd_addr;
  logic [31:0] llr_sys_rd_data;
  logic        llr_par_rd_en;
  logic [8:0]  llr_par_rd_addr;
  logic [31:0] llr_par_rd_data;
  logic        ext1_rd_en;
  logic [8:0]  ext1_rd_addr;
  logic [31:0] ext1_rd_data;
  logic        ext2_rd_en;
  logic [8:0]  ext2_rd_addr;
  logic [31:0] ext2_rd_data;

  prx_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .burst_length    (burst_length),
    .smp_valid       (smp_valid),
    .smp_sob         (smp_sob),
    .smp_eob         (smp_eob),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .sb_wr_en        (ingest_wr_en),
    .sb_wr_addr      (ingest_wr_addr),
    .sb_wr_data      (ingest_wr_data),
    .desc_valid      (desc_valid),
    .desc_base       (desc_base),
    .desc_length     (desc_length),
    .desc_pop        (desc_pop),
    .release_words   (release_words),
    .release_length  (release_length),
    .burst_open      (burst_open),
    .event_drop      (event_drop),
    .event_malformed (event_malformed),
    .event_overrun   (event_overrun)
  );

  prx_estimator u_estimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .start       (estimator_start),
    .done        (estimator_done),
    .base        (base),
    .length      (burst_length),
    .pass_index  (pass_index),
    .bank        (bank),
    .seg_count   (seg_count),
    .sb_rd_en    (estimator_rd_en),
    .sb_rd_addr  (estimator_rd_addr),
    .sb_rd_data  (estimator_rd_data),
    .seg_wr_en   (seg_wr_en),
    .seg_wr_addr (seg_wr_addr),
    .seg_wr_data (seg_wr_data)
  );

  prx_equalizer u_equalizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .start             (equalizer_start),
    .done              (equalizer_done),
    .base              (base),
    .length            (burst_length),
    .pass_index        (pass_index),
    .bank              (bank),
    .seg_count         (seg_count),
    .nonzero           (nonzero),
    .sb_rd_en          (equalizer_rd_en),
    .sb_rd_addr        (equalizer_rd_addr),
    .sb_rd_data        (equalizer_rd_data),
    .estimator_rd_en   (estimator_rd_en),
    .estimator_rd_addr (estimator_rd_addr),
    .seg_rd_en         (seg_rd_en),
    .seg_rd_addr       (seg_rd_addr),
    .seg_rd_data       (seg_rd_data),
    .llr_sys_wr_en     (llr_sys_wr_en),
    .llr_sys_wr_addr   (llr_sys_wr_addr),
    .llr_sys_wr_data   (llr_sys_wr_data),
    .llr_par_wr_en     (llr_par_wr_en),
    .llr_par_wr_addr   (llr_par_wr_addr),
    .llr_par_wr_data   (llr_par_wr_data)
  );

  prx_soft_mapper u_soft_mapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .start           (mapper_start),
    .done            (mapper_done),
    .base            (base),
    .length          (burst_length),
    .ext2_valid      (ext2_valid),
    .sb_rd_en        (mapper_rd_en),
    .sb_rd_addr      (mapper_rd_addr),
    .sb_rd_data      (mapper_rd_data),
    .sb_wr_en        (mapper_wr_en),
    .sb_wr_addr      (mapper_wr_addr),
    .sb_wr_data      (mapper_wr_data),
    .ingest_wr_en    (ingest_wr_en),
    .ingest_wr_addr  (ingest_wr_addr),
    .llr_sys_rd_en   (llr_sys_rd_en),
    .llr_sys_rd_addr (llr_sys_rd_addr),
    .llr_sys_rd_data (llr_sys_rd_data),
    .ext1_rd_en      (ext1_rd_en),
    .ext1_rd_addr    (ext1_rd_addr),
    .ext1_rd_data    (ext1_rd_data),
    .ext2_rd_en      (ext2_rd_en),
    .ext2_rd_addr    (ext2_rd_addr),
    .ext2_rd_data    (ext2_rd_data),
    .llr_par_rd_en   (llr_par_rd_en),
    .llr_par_rd_addr (llr_par_rd_addr),
    .llr_par_rd_data (llr_par_rd_data)
  );

  // sample buffer, word a in macro a mod 4 at row a div 4
  logic        sb_we0 [4];
  logic [8:0]  sb_addr0 [4];
  logic [31:0] sb_wdata0 [4];
  logic        sb_en1 [4];
  logic [8:0]  sb_addr1 [4];
  logic [31:0] sb_rdata1 [4];
  int          port0_clashes;
  int          port1_clashes;

  for (genvar m = 0; m < 4; m++) begin : g_sb
    logic ingest_here;
    logic mapper_write_here;
    logic estimator_here;
    logic equalizer_here;
    logic mapper_read_here;

    assign ingest_here = ingest_wr_en && ingest_wr_addr[1:0] == 2'(m);
    assign mapper_write_here = mapper_wr_en && mapper_wr_addr[1:0] == 2'(m);
    assign estimator_here = estimator_rd_en && estimator_rd_addr[1:0] == 2'(m);
    assign equalizer_here = equalizer_rd_en && equalizer_rd_addr[1:0] == 2'(m);
    assign mapper_read_here = mapper_rd_en && mapper_rd_addr[1:0] == 2'(m);

    assign sb_we0[m] = ingest_here || mapper_write_here;
    assign sb_addr0[m] = ingest_here ? ingest_wr_addr[10:2] : mapper_wr_addr[10:2];
    assign sb_wdata0[m] = ingest_here ? ingest_wr_data : mapper_wr_data;
    assign sb_en1[m] = remap ? mapper_read_here : (estimator_here || equalizer_here);
    assign sb_addr1[m] = remap ? mapper_rd_addr[10:2] : (estimator_here ? estimator_rd_addr[10:2] : equalizer_rd_addr[10:2]);

    always @(posedge clk) begin
      if (ingest_here && mapper_write_here) begin
        port0_clashes = port0_clashes + 1;
      end
      if (estimator_here && equalizer_here) begin
        port1_clashes = port1_clashes + 1;
      end
    end

    front_end_memory #(.AddressBits(9)) u_sb (
      .clk    (clk),
      .we0    (sb_we0[m]),
      .addr0  (sb_addr0[m]),
      .wdata0 (sb_wdata0[m]),
      .en1    (sb_en1[m]),
      .addr1  (sb_addr1[m]),
      .rdata1 (sb_rdata1[m])
    );
  end

  // read data back from the macro addressed two cycles before
  logic [1:0] estimator_select [2];
  logic [1:0] equalizer_select [2];
  logic [1:0] mapper_select [2];

  always @(posedge clk) begin
    estimator_select[0] <= estimator_rd_addr[1:0];
    estimator_select[1] <= estimator_select[0];
    equalizer_select[0] <= equalizer_rd_addr[1:0];
    equalizer_select[1] <= equalizer_select[0];
    mapper_select[0] <= mapper_rd_addr[1:0];
    mapper_select[1] <= mapper_select[0];
  end

  assign estimator_rd_data = sb_rdata1[estimator_select[1]];
  assign equalizer_rd_data = sb_rdata1[equalizer_select[1]];
  assign mapper_rd_data = sb_rdata1[mapper_select[1]];

  front_end_memory #(.AddressBits(8)) u_seg (
    .clk    (clk),
    .we0    (seg_wr_en),
    .addr0  (seg_wr_addr),
    .wdata0 (seg_wr_data),
    .en1    (seg_rd_en),
    .addr1  (seg_rd_addr),
    .rdata1 (seg_rd_data)
  );

  front_end_memory #(.AddressBits(9)) u_llr_sys (
    .clk    (clk),
    .we0    (llr_sys_wr_en),
    .addr0  (llr_sys_wr_addr),
    .wdata0 (llr_sys_wr_data),
    .en1    (llr_sys_rd_en),
    .addr1  (llr_sys_rd_addr),
    .rdata1 (llr_sys_rd_data)
  );

  front_end_memory #(.AddressBits(9)) u_llr_par (
    .clk    (clk),
    .we0    (llr_par_wr_en),
    .addr0  (llr_par_wr_addr),
    .wdata0 (llr_par_wr_data),
    .en1    (llr_par_rd_en),
    .addr1  (llr_par_rd_addr),
    .rdata1 (llr_par_rd_data)
  );

  front_end_memory #(.AddressBits(9)) u_ext1 (
    .clk    (clk),
    .we0    (1'b0),
    .addr0  (9'd0),
    .wdata0 (32'd0),
    .en1    (ext1_rd_en),
    .addr1  (ext1_rd_addr),
    .rdata1 (ext1_rd_data)
  );

  front_end_memory #(.AddressBits(9)) u_ext2 (
    .clk    (clk),
    .we0    (1'b0),
    .addr0  (9'd0),
    .wdata0 (32'd0),
    .en1    (ext2_rd_en),
    .addr1  (ext2_rd_addr),
    .rdata1 (ext2_rd_data)
  );

  // event counters
  int drops;
  int malformed_bursts;
  int overrun_bursts;

  always @(posedge clk) begin
    if (rst_n) begin
      drops = drops + (event_drop ? 1 : 0);
      malformed_bursts = malformed_bursts + (event_malformed ? 1 : 0);
      overrun_bursts = overrun_bursts + (event_overrun ? 1 : 0);
    end
  end

  // vectors
  string       folder;
  string       case_name;
  logic [31:0] params [13];
  logic [31:0] samples [4096];
  logic [31:0] expected_words [2048];
  logic [31:0] expected_segments [128];
  logic [31:0] expected_sys [512];
  logic [31:0] expected_par [512];
  logic [31:0] load_ext1 [512];
  logic [31:0] load_ext2 [512];
  logic [31:0] load_par [512];
  int          failures;
  int          corrupt;
  int          late;
  int          wrap;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20) begin
      $display("BENCH MISMATCH %s: %s", case_name, message);
    end
  endtask

  function automatic logic [31:0] sample_buffer_word(input int address);
    logic [31:0] word;
    case (address % 4)
      0: word = g_sb[0].u_sb.contents[address / 4];
      1: word = g_sb[1].u_sb.contents[address / 4];
      2: word = g_sb[2].u_sb.contents[address / 4];
      default: word = g_sb[3].u_sb.contents[address / 4];
    endcase
    return word;
  endfunction

  task automatic feed_burst(input int count, input int length_limit, input bit with_gaps);
    int n;
    int stored;
    stored = 0;
    while (samples[stored] != 32'hffffffff) begin
      stored = stored + 1;
    end
    n = 0;
    while (n < count) begin
      if (with_gaps) begin
        repeat (int'(samples[n % stored][31:24])) @(negedge clk);
      end
      smp_valid <= 1'b1;
      smp_sob <= n == 0;
      smp_eob <= n == length_limit - 1;
      smp_i <= samples[n % stored][9:0];
      smp_q <= samples[n % stored][19:10];
      @(negedge clk);
      smp_valid <= 1'b0;
      smp_sob <= 1'b0;
      smp_eob <= 1'b0;
      n = n + 1;
    end
  endtask

  // stimulus changes on the falling edge, away from the gated clocks' edges
  function automatic logic unit_done(input int unit);
    case (unit)
      0: return estimator_done;
      1: return equalizer_done;
      default: return mapper_done;
    endcase
  endfunction

  task automatic wait_done(input int unit, input int limit, output int cycles);
    cycles = 0;
    while (!unit_done(unit)) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (cycles > limit) begin
        fail("unit never finished");
        return;
      end
    end
  endtask

  task automatic check_segments(input int pass_number, input int segments);
    for (int s = 0; s < segments; s++) begin
      logic [31:0] got;
      got = u_seg.contents[128 * int'(bank) + s];
      if (got !== expected_segments[s]) begin
        fail($sformatf("pass %0d segment %0d: got %08x, expected %08x", pass_number, s, got, expected_segments[s]));
      end
    end
  endtask

  task automatic check_llrs(input int pass_number, input int words);
    for (int w = 0; w < words; w++) begin
      if (u_llr_sys.contents[w] !== expected_sys[w]) begin
        fail($sformatf("pass %0d llr_sys word %0d: got %08x, expected %08x", pass_number, w, u_llr_sys.contents[w], expected_sys[w]));
      end
      if (u_llr_par.contents[w] !== expected_par[w]) begin
        fail($sformatf("pass %0d llr_par word %0d: got %08x, expected %08x", pass_number, w, u_llr_par.contents[w], expected_par[w]));
      end
    end
  endtask

  task automatic check_words(input string what, input int burst_base, input int length);
    for (int i = 0; i < length; i++) begin
      logic [31:0] got;
      got = sample_buffer_word((burst_base + i) % 2048);
      if (got !== expected_words[i]) begin
        fail($sformatf("%s symbol %0d: got %08x, expected %08x", what, i, got, expected_words[i]));
      end
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    enable = 1'b0;
    smp_valid = 1'b0;
    smp_sob = 1'b0;
    smp_eob = 1'b0;
    smp_i = '0;
    smp_q = '0;
    desc_pop = 1'b0;
    release_words = 1'b0;
    release_length = '0;
    estimator_start = 1'b0;
    equalizer_start = 1'b0;
    mapper_start = 1'b0;
    pass_index = 3'd1;
    bank = 1'b0;
    ext2_valid = 1'b0;
    remap = 1'b0;
    base = '0;
    drops = 0;
    malformed_bursts = 0;
    overrun_bursts = 0;
    port0_clashes = 0;
    port1_clashes = 0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // no control output is unknown once reset has acted
    if ($isunknown({estimator_done, equalizer_done, mapper_done, seg_count, nonzero,
                    estimator_rd_en, equalizer_rd_en, mapper_rd_en, mapper_wr_en, seg_wr_en, seg_rd_en,
                    llr_sys_wr_en, llr_par_wr_en, llr_sys_rd_en, llr_par_rd_en, ext1_rd_en, ext2_rd_en,
                    ingest_wr_en, desc_valid, burst_open, event_drop, event_malformed, event_overrun})) begin
      fail("a control output is unknown after reset");
    end
  endtask

  task automatic run_burst_case();
    int K;
    int length;
    int segments;
    int words;
    int cycles;
    int other;
    int total;
    bit busy_ingest;
    int expected_overruns;

    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/ingest.hex"}, expected_words);
    K = int'(params[0]);
    length = int'(params[1]);
    segments = int'(params[2]);
    words = int'(params[3]);
    busy_ingest = params[11][0];
    expected_overruns = 0;
    if (corrupt != 0) begin
      expected_words[length / 2] = expected_words[length / 2] ^ 32'h1;
    end

    reset_all();
    burst_length <= 11'(length);
    enable <= 1'b1;
    @(negedge clk);

    // an earlier burst, taken and released, moves this one up the buffer
    if (wrap != 0) begin
      feed_burst(length, length, 1'b0);
      repeat (4) @(negedge clk);
      desc_pop <= 1'b1;
      release_words <= 1'b1;
      release_length <= 11'(length);
      @(negedge clk);
      desc_pop <= 1'b0;
      release_words <= 1'b0;
    end

    feed_burst(length, length, 1'b1);
    repeat (4) @(negedge clk);
    if (!desc_valid || desc_base != 11'(wrap != 0 ? length : 0) || desc_length != 11'(length)) begin
      fail("no descriptor for the burst");
    end
    base <= desc_base;
    desc_pop <= 1'b1;
    @(negedge clk);
    desc_pop <= 1'b0;
    check_words("ingest", int'(base), length);

    for (int p = 1; p <= 4; p++) begin
      pass_index <= 3'(p);
      bank <= 1'((p - 1) % 2);
      @(negedge clk);
      if (p == 1) begin
        estimator_start <= 1'b1;
        @(negedge clk);
        estimator_start <= 1'b0;
        wait_done(0, 20000, cycles);
        equalizer_start <= 1'b1;
        @(negedge clk);
        equalizer_start <= 1'b0;
        wait_done(1, 20000, other);
        total = cycles + other + 2;
      end else begin
        // a late estimator makes the equalizer wait on the segment flag
        equalizer_start <= 1'b1;
        estimator_start <= late == 0;
        @(negedge clk);
        equalizer_start <= 1'b0;
        estimator_start <= 1'b0;
        if (late != 0) begin
          repeat (late - 1) @(negedge clk);
          estimator_start <= 1'b1;
          @(negedge clk);
          estimator_start <= 1'b0;
        end
        wait_done(1, 20000, cycles);
        total = cycles + 1 + late;
      end
      $display("FIGURE %s_pass%0d_cycles %0d", case_name, p, total);
      repeat (2) @(negedge clk);

      $readmemh($sformatf("%s/seg%0d.hex", folder, p), expected_segments);
      $readmemh($sformatf("%s/sys%0d.hex", folder, p), expected_sys);
      $readmemh($sformatf("%s/par%0d.hex", folder, p), expected_par);
      check_segments(p, segments);
      if (p == 1 && params[12][0]) begin
        // a pooled variance from a noisy burst is neither zero nor saturated
        if (u_seg.contents[0][31:22] == 10'h01f || u_seg.contents[0][31:22] == 10'h3e0) begin
          fail("pass 1 inverse variance is saturated");
        end
      end
      check_llrs(p, words);
      if (nonzero !== params[3 + p][0]) begin
        fail($sformatf("pass %0d nonzero flag %0d", p, nonzero));
      end

      if (p < 4) begin
        $readmemh($sformatf("%s/ext1_%0d.hex", folder, p), load_ext1);
        $readmemh($sformatf("%s/ext2_%0d.hex", folder, p), load_ext2);
        $readmemh($sformatf("%s/apar_%0d.hex", folder, p), load_par);
        $readmemh($sformatf("%s/words%0d.hex", folder, p), expected_words);
        for (int w = 0; w < words; w++) begin
          u_ext1.contents[w] = load_ext1[w];
          u_ext2.contents[w] = load_ext2[w];
          u_llr_par.contents[w] = load_par[w];
        end
        ext2_valid <= params[7 + p][0];
        remap <= 1'b1;
        @(negedge clk);
        if (busy_ingest) begin
          // a second burst arrives at one sample a cycle during the remap
          fork
            begin
              mapper_start <= 1'b1;
              @(negedge clk);
              mapper_start <= 1'b0;
              wait_done(2, 20000, cycles);
            end
            begin
              feed_burst(length, length, 1'b0);
            end
          join
          if (length > 384) begin
            expected_overruns = expected_overruns + 1;
          end
        end else begin
          mapper_start <= 1'b1;
          @(negedge clk);
          mapper_start <= 1'b0;
          wait_done(2, 20000, cycles);
        end
        $display("FIGURE %s_remap%0d_cycles %0d", case_name, p, cycles + 1);
        remap <= 1'b0;
        repeat (2) @(negedge clk);
        check_words($sformatf("remap %0d", p), int'(base), length);
      end
    end

    repeat (10) @(negedge clk);
    if (overrun_bursts != expected_overruns) begin
      fail($sformatf("%0d overrun bursts, expected %0d", overrun_bursts, expected_overruns));
    end
    if (expected_overruns != 0 && drops != expected_overruns * (length - 384)) begin
      fail($sformatf("%0d dropped samples, expected %0d", drops, expected_overruns * (length - 384)));
    end
    if (busy_ingest && length <= 384) begin
      for (int b = 1; b <= 3; b++) begin
        if (!desc_valid || desc_base != 11'(int'(base) + b * length)) begin
          fail($sformatf("burst %0d during remap not queued at %0d", b, int'(base) + b * length));
        end
        desc_pop <= 1'b1;
        @(negedge clk);
        desc_pop <= 1'b0;
      end
    end
    if (malformed_bursts != 0) begin
      fail("a good burst was reported malformed");
    end
  endtask

  // framing rules of ingest on bursts of 47 symbols
  task automatic run_framing_case();
    int queued;

    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/samples.hex"}, samples);
    reset_all();
    burst_length <= 11'd47;
    enable <= 1'b1;
    @(negedge clk);

    // too short
    feed_burst(10, 10, 1'b0);
    // start while open, then a good burst from the rewound pointer
    feed_burst(20, 0, 1'b0);
    feed_burst(47, 47, 1'b0);
    // too long
    feed_burst(50, 50, 1'b0);
    repeat (4) @(negedge clk);
    if (malformed_bursts != 3) begin
      fail($sformatf("%0d malformed bursts, expected 3", malformed_bursts));
    end
    if (!desc_valid || desc_base != 11'd0) begin
      fail("good burst after discarded ones is not at the rewound base");
    end

    // disabled: a new burst is ignored
    enable <= 1'b0;
    @(negedge clk);
    feed_burst(47, 47, 1'b0);
    enable <= 1'b1;
    @(negedge clk);

    // three more fill the queue, the fifth is an overrun
    for (int b = 0; b < 4; b++) begin
      feed_burst(47, 47, 1'b0);
    end
    repeat (4) @(negedge clk);
    if (overrun_bursts != 1 || drops != 47) begin
      fail($sformatf("queue full: %0d overruns and %0d drops, expected 1 and 47", overrun_bursts, drops));
    end
    queued = 0;
    while (desc_valid) begin
      if (desc_base != 11'(47 * queued) || desc_length != 11'd47) begin
        fail($sformatf("descriptor %0d at %0d", queued, desc_base));
      end
      desc_pop <= 1'b1;
      @(negedge clk);
      desc_pop <= 1'b0;
      queued = queued + 1;
    end
    if (queued != 4) begin
      fail($sformatf("%0d descriptors, expected 4", queued));
    end
    if (malformed_bursts != 3) begin
      fail("disabled burst was counted");
    end

    // free space: releasing all words lets a full buffer of bursts in again
    release_length <= 11'd188;
    release_words <= 1'b1;
    @(negedge clk);
    release_words <= 1'b0;
    for (int b = 0; b < 4; b++) begin
      feed_burst(47, 47, 1'b0);
    end
    repeat (4) @(negedge clk);
    if (overrun_bursts != 1 || !desc_valid || desc_base != 11'd188) begin
      fail("bursts after a release were not queued at 188");
    end
  endtask

  initial begin
    failures = 0;
    corrupt = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/front_end/vectors";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "clean_3072";
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    late = 0;
    void'($value$plusargs("late=%d", late));
    wrap = 0;
    void'($value$plusargs("wrap=%d", wrap));
    folder = {folder, "/", case_name == "framing" ? "short_40" : case_name};

    fork
      begin
        if (case_name == "framing") begin
          run_framing_case();
        end else begin
          run_burst_case();
        end
      end
      begin
        repeat (200000) @(negedge clk);
        fail("watchdog");
      end
    join_any

    if (port0_clashes != 0) begin
      fail($sformatf("%0d port 0 writes of ingest and soft mapper on one macro", port0_clashes));
    end
    if (port1_clashes != 0) begin
      fail($sformatf("%0d port 1 reads of estimator and equalizer on one macro", port1_clashes));
    end
    for (int m = 0; m < 4; m++) begin
      int collisions;
      case (m)
        0: collisions = g_sb[0].u_sb.collisions;
        1: collisions = g_sb[1].u_sb.collisions;
        2: collisions = g_sb[2].u_sb.collisions;
        default: collisions = g_sb[3].u_sb.collisions;
      endcase
      if (collisions != 0) begin
        fail($sformatf("read met a write on one row of u_sb%0d", m));
      end
    end
    if (u_seg.collisions != 0) begin
      fail("read met a write on one row of u_seg");
    end

    if (failures == 0) begin
      $display("BENCH PASS %s", case_name);
    end else begin
      $display("BENCH FAIL %s (%0d mismatches)", case_name, failures);
    end
    $finish;
  end

endmodule
