module tb_prx_crc;

  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;
  localparam int BLOCKS = 200;

  logic        clk;
  logic        rst_n;
  logic        clear;
  logic        data_valid;
  logic [5:0]  data;
  logic [2:0]  data_count;
  logic [23:0] remainder;
  logic        remainder_zero;

  prx_crc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .data_valid     (data_valid),
    .data           (data),
    .data_count     (data_count),
    .remainder      (remainder),
    .remainder_zero (remainder_zero)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [23:0] divide(input logic [23:0] register, input logic bit_in);
    logic feedback;
    feedback = register[23] ^ bit_in;
    return {register[22:0], 1'b0} ^ (feedback ? POLYNOMIAL : 24'd0);
  endfunction

  int          errors;
  int          passes;
  int          length;
  int          taken;
  int          chunk;
  int          flipped;
  logic        bits [3072];
  logic [23:0] reference;
  logic [23:0] parity;

  // random blocks with their CRC24A appended, fed in chunks of 1 to 6 bits,
  // and every other block with one bit flipped
  initial begin
    errors = 0;
    passes = 0;
    rst_n = 1'b0;
    clear = 1'b0;
    data_valid = 1'b0;
    data = '0;
    data_count = '0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int block = 0; block < BLOCKS; block++) begin
      length = 40 + ($urandom % 3033);
      parity = '0;
      for (int k = 0; k < length - 24; k++) begin
        bits[k] = 1'($urandom);
        parity = divide(parity, bits[k]);
      end
      for (int k = 0; k < 24; k++) begin
        bits[length - 24 + k] = parity[23 - k];
      end
      if (block % 2 == 1) begin
        flipped = $urandom % length;
        bits[flipped] = !bits[flipped];
      end

      clear = 1'b1;
      @(posedge clk);
      #1 clear = 1'b0;
      reference = '0;
      taken = 0;
      while (taken < length) begin
        chunk = 1 + ($urandom % 6);
        if (chunk > length - taken) begin
          chunk = length - taken;
        end
        data = '0;
        for (int i = 0; i < chunk; i++) begin
          data[i] = bits[taken + i];
        end
        // a cycle without data_valid must change nothing
        data_valid = ($urandom % 4) != 0;
        data_count = 3'(chunk);
        if (data_valid) begin
          for (int i = 0; i < chunk; i++) begin
            reference = divide(reference, bits[taken + i]);
          end
        end
        @(posedge clk);
        #1;
        if (data_valid) begin
          taken += chunk;
        end
        data_valid = 1'b0;
      end
      if (remainder !== reference || remainder_zero !== (block % 2 == 0)) begin
        if (errors < 10) begin
          $display("MISMATCH block %0d length %0d: remainder %06x reference %06x zero %0d", block, length,
                   remainder, reference, remainder_zero);
        end
        errors++;
      end else if (remainder_zero) begin
        passes++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL crc: %0d mismatches", errors);
    end
    $display("PASS crc, %0d blocks, %0d good blocks passed", BLOCKS, passes);
    $finish;
  end

endmodule
