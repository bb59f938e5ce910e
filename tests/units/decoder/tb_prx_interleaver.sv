module tb_prx_interleaver #(
  parameter int WINDOW_LENGTH = 20
);

  localparam int W = WINDOW_LENGTH;
  localparam int SIZES = 21;

  // 3GPP TS 36.212, Table 5.1.3-3 rows, then two pairs above K that reduce
  // to the first row's
  localparam int K_LIST [SIZES] = '{40, 48, 56, 64, 72, 80, 88, 96, 104, 112, 120, 128, 256, 512, 1024,
                                    1536, 2048, 2560, 3072, 40, 40};
  localparam int F1_LIST [SIZES] = '{3, 7, 19, 7, 7, 11, 5, 11, 7, 41, 103, 15, 15, 31, 31,
                                     71, 31, 39, 47, 43, 1003};
  localparam int F2_LIST [SIZES] = '{10, 12, 42, 16, 18, 20, 22, 24, 26, 84, 90, 32, 32, 64, 64,
                                     48, 64, 80, 96, 90, 1010};

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        advance;
  logic [11:0] k_length;
  logic [9:0]  f1;
  logic [9:0]  f2;
  logic        natural_ready;
  logic [8:0]  natural_word;
  logic [2:0]  natural_lane;
  logic        reversed_ready;
  logic [8:0]  reversed_word;
  logic [2:0]  reversed_lane;

  prx_interleaver #(
    .REVERSED_WINDOWS (1'b0),
    .WINDOW_LENGTH    (W)
  ) u_natural (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .advance  (advance),
    .k_length (k_length),
    .f1       (f1),
    .f2       (f2),
    .ready    (natural_ready),
    .word     (natural_word),
    .lane     (natural_lane)
  );

  prx_interleaver #(
    .REVERSED_WINDOWS (1'b1),
    .WINDOW_LENGTH    (W)
  ) u_reversed (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .advance  (advance),
    .k_length (k_length),
    .f1       (f1),
    .f2       (f2),
    .ready    (reversed_ready),
    .word     (reversed_word),
    .lane     (reversed_lane)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int qpp(input int k, input int f1_value, input int f2_value, input int size);
    longint value;
    value = (longint'(f1_value) * k + longint'(f2_value) * k * k) % size;
    return int'(value);
  endfunction

  int errors;
  int setup_cycles;

  // each size is run twice, the second time from the cached set-up
  task automatic run_size(input int index, input int pass);
    int size;
    int windows;
    int step;
    int expected;
    size = K_LIST[index];
    k_length = 12'(size);
    f1 = 10'(F1_LIST[index]);
    f2 = 10'(F2_LIST[index]);
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    setup_cycles = 1;
    while (!(natural_ready && reversed_ready) && setup_cycles < 200) begin
      @(posedge clk);
      #1 setup_cycles++;
    end
    if (!(natural_ready && reversed_ready)) begin
      $fatal(1, "K %0d: no ready after %0d cycles", size, setup_cycles);
    end
    windows = (size + W - 1) / W;
    for (int j = 0; j < windows * W; j++) begin
      step = (j / W) * W + W - 1 - (j % W);
      expected = qpp(step, F1_LIST[index], F2_LIST[index], size);
      if (int'(reversed_word) * 6 + int'(reversed_lane) != expected || reversed_lane > 5) begin
        if (errors < 10) begin
          $display("MISMATCH K %0d reversed step %0d: got %0d/%0d expected %0d", size, step,
                   reversed_word, reversed_lane, expected);
        end
        errors++;
      end
      expected = qpp(j, F1_LIST[index], F2_LIST[index], size);
      if (j < size && (int'(natural_word) * 6 + int'(natural_lane) != expected || natural_lane > 5)) begin
        if (errors < 10) begin
          $display("MISMATCH K %0d natural step %0d: got %0d/%0d expected %0d", size, j,
                   natural_word, natural_lane, expected);
        end
        errors++;
      end
      advance = 1'b1;
      @(posedge clk);
      #1 advance = 1'b0;
    end
    $display("K %0d f1 %0d f2 %0d pass %0d: set-up %0d cycles", size, F1_LIST[index], F2_LIST[index],
             pass, setup_cycles);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    start = 1'b0;
    advance = 1'b0;
    k_length = '0;
    f1 = '0;
    f2 = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int index = 0; index < SIZES; index++) begin
      run_size(index, 1);
      run_size(index, 2);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL interleaver: %0d mismatches", errors);
    end
    $display("PASS interleaver, WINDOW_LENGTH %0d, %0d parameter sets", W, SIZES);
    $finish;
  end

endmodule
