`timescale 1ns / 1ps

module prx_scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 256;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  int          longest;
  int          shifts [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [31:0] state [CHAINS];
  bit          history [CHAINS][$];
  bit          done [CHAINS];

  prx dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_sob       (1'b0),
    .smp_eob       (1'b0),
    .smp_i         (10'd0),
    .smp_q         (10'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clock of 25 MHz on both domains, pclk a quarter period behind
  always #20 core_clk = ~core_clk;
  initial begin
    #10;
    forever #20 pclk = ~pclk;
  end

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // one bit in and one bit compared per falling edge of the chain's clock
  task automatic shift_edge(input int chain);
    int  delay;
    bit  expected;
    delay = shifts[chain] - CHAIN_LENGTH[chain];
    if (delay >= 0 && compared[chain] < COMPARED_BITS) begin
      expected = history[chain][delay] ^ CHAIN_INVERT[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 2) begin
          $display("SCAN: chain %0d after %0d shifts: scan_out %b, expected %b",
                   chain, shifts[chain], scan_out[chain], expected);
        end
      end
    end
    if (compared[chain] == COMPARED_BITS) begin
      done[chain] = 1'b1;
    end
    state[chain] = next_state(state[chain]);
    history[chain].push_back(state[chain][0]);
    scan_in[chain] = state[chain][0];
    shifts[chain]++;
  endtask

  always @(negedge core_clk) begin
    for (int chain = 0; chain < CHAINS - 1; chain++) begin
      shift_edge(chain);
    end
  end

  always @(negedge pclk) begin
    shift_edge(CHAINS - 1);
  end

  initial begin
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    fork
      wait (done.and());
      #((longest + COMPARED_BITS + 8) * 40);
    join_any
    disable fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != COMPARED_BITS || CHAIN_LENGTH[chain] < 1) begin
        failed++;
        $display("SCAN: chain %0d of %0d flops: %0d of %0d bits compared, %0d wrong",
                 chain, CHAIN_LENGTH[chain], compared[chain], COMPARED_BITS, mismatches[chain]);
      end else begin
        $display("SCAN: chain %0d of %0d flops: pattern out after exactly %0d shifts",
                 chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared on each", CHAINS, COMPARED_BITS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
