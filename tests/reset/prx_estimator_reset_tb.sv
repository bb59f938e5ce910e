`timescale 1ns / 1ps

// Core resets while the estimator takes a burst, seen at the ports of prx.
//
// Case estimator_reset (tests/cases, written by model/prx_model/cases.py; +case=NAME names
// another of the same shape) holds two bursts of
// K = 40. Burst 0 runs every pass, so its decisions follow the noise variance that the
// estimator pools over its known symbols on pass 1. Burst 1 carries noise ten times its
// signal, so each residual of one of its known symbols is far larger than any of burst 0's.
//
// The case is played, and the core is reset a number of cycles after burst 0's last beat,
// while the estimator works on burst 1. The case is then played again, so that burst 0 is the
// first burst after the reset: a residual of burst 1 that outlived the reset and entered the
// next pool changes burst 0's beats. Each reset comes at another cycle, RESET_FIRST to
// RESET_LAST in steps of RESET_STEP, and the case is played whole after the last one. Every
// beat is compared with the case's expected beats, which come from the bit-exact model.
module prx_estimator_reset_tb;

  localparam int RESET_FIRST = 30;
  localparam int RESET_LAST = 150;
  localparam int RESET_STEP = 6;
  localparam int SAMPLE_DEPTH = 256;
  localparam int BEAT_DEPTH = 16;
  localparam int MESSAGE_LIMIT = 30;
  localparam longint WATCHDOG_CYCLES = 400_000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FORMAT = 12'h008;
  localparam logic [11:0] QPP = 12'h00c;
  localparam logic [11:0] BURST_COUNT = 12'h01c;

  // clocks: pclk starts 3.7 ns late so that its edges never meet core_clk edges
  real core_period = 12.5;
  real pclk_period = 20.0;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // design
  logic        core_rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_sob = 1'b0;
  logic        smp_eob = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  prx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .smp_valid     (smp_valid),
    .smp_sob       (smp_sob),
    .smp_eob       (smp_eob),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("BENCH FAIL: %s (time %0t, cycle %0d)", message, $time, cycle);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // APB: one access at a time, set up 1 ns after a pclk edge
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h refused", data, address));
    end
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      apb_access(1'b0, address, '0, data, error);
      tries++;
    end while ((data & mask) !== value && tries < limit);
    if ((data & mask) !== value) begin
      fail($sformatf("timed out waiting for %s (register %h reads %h)", what, address, data));
    end
  endtask

  // the case
  logic [31:0] config_words[3];
  logic [31:0] sample_words[SAMPLE_DEPTH];
  logic [51:0] expected_beats[BEAT_DEPTH];
  int          sample_count = 0;
  int          expected_count = 0;

  string case_name = "estimator_reset";

  task automatic load_case();
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      sample_words[i] = 32'hffff_ffff;
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      expected_beats[i] = 52'hf_ffff_ffff_ffff;
    end
    config_words[0] = '0;
    $readmemh($sformatf("tests/cases/%s/config.hex", case_name), config_words);
    $readmemh($sformatf("tests/cases/%s/samples.hex", case_name), sample_words);
    $readmemh($sformatf("tests/cases/%s/expected.hex", case_name), expected_beats);
    while (sample_count < SAMPLE_DEPTH && sample_words[sample_count] != 32'hffff_ffff) begin
      sample_count++;
    end
    while (expected_count < BEAT_DEPTH && expected_beats[expected_count] != 52'hf_ffff_ffff_ffff) begin
      expected_count++;
    end
    // two bursts of two beats each at K = 40
    if (config_words[0] != 32'd40 || sample_count == SAMPLE_DEPTH || expected_count != 4) begin
      fail($sformatf("case %s: K %0d, %0d samples, %0d expected beats", case_name,
                     config_words[0], sample_count, expected_count));
      finish_run();
    end
  endtask

  // sample driver: the idle cycles before each sample are in its bits 31:24
  bit drive_active = 1'b0;
  int drive_index = 0;
  int drive_gap = 0;

  always @(posedge core_clk) begin
    if (!drive_active || drive_gap > 0) begin
      if (drive_active) begin
        drive_gap--;
      end
      smp_valid <= 1'b0;
      smp_sob <= 1'b0;
      smp_eob <= 1'b0;
    end else begin
      smp_valid <= 1'b1;
      smp_sob <= sample_words[drive_index][21];
      smp_eob <= sample_words[drive_index][20];
      smp_q <= sample_words[drive_index][19:10];
      smp_i <= sample_words[drive_index][9:0];
      drive_index++;
      if (drive_index >= sample_count) begin
        drive_active = 1'b0;
      end else begin
        drive_gap = int'(sample_words[drive_index][31:24]);
      end
    end
  end

  // scoreboard: each case starts right after a reset, so its bursts are numbered from 0 as in
  // the expected beats
  bit scoreboard_armed = 1'b0;
  int beat_index = 0;
  int delivered = 0;
  string round = "";

  always @(posedge core_clk) begin
    logic [51:0] expected;
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!scoreboard_armed || beat_index >= expected_count) begin
        fail($sformatf("%s: beat with nothing expected (tdata %h, tuser %h)", round,
                       m_axis_tdata, m_axis_tuser));
      end else begin
        expected = expected_beats[beat_index];
        if (m_axis_tdata !== expected[31:0] || m_axis_tuser !== expected[47:32]
            || m_axis_tlast !== expected[48]) begin
          fail($sformatf("%s beat %0d: got tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                         round, beat_index, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                         expected[48], expected[47:32], expected[31:0]));
        end
        beat_index++;
        if (m_axis_tlast === 1'b1) begin
          delivered++;
        end
      end
    end
  end

  task automatic start_case(input string name);
    round = name;
    write_ok(CTRL, 32'h0);
    wait_register(STATUS, 32'h17, 32'h15, 20000, "configuration open");
    write_ok(FORMAT, config_words[0]);
    write_ok(QPP, {6'd0, config_words[2][9:0], 6'd0, config_words[1][9:0]});
    write_ok(CTRL, 32'h1);
    wait_register(STATUS, 32'h3, 32'h3, 200, "core enabled");
    beat_index = 0;
    delivered = 0;
    scoreboard_armed = 1'b1;
    @(posedge core_clk);
    #1;
    drive_index = 0;
    drive_gap = int'(sample_words[0][31:24]);
    drive_active = 1'b1;
  endtask

  task automatic wait_delivered(input int count, input string what);
    longint stop;
    stop = cycle + 100_000;
    while (delivered < count && cycle < stop) begin
      @(posedge core_clk);
    end
    if (delivered < count) begin
      fail($sformatf("%s: %0d of %0d bursts delivered", what, delivered, count));
    end
  endtask

  // both resets fall after time 0, so that the asynchronous resets see an edge; each rises
  // 3 ns after an edge of its clock
  task automatic reset_all();
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    @(posedge pclk);
    #5;
    presetn = 1'b1;
    wait_register(STATUS, 32'h1, 32'h1, 200, "core ready after reset");
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    scoreboard_armed = 1'b0;
    repeat (10) @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    wait_register(STATUS, 32'h1f, 32'h05, 200, "core armed and idle");
  endtask

  initial begin
    $display("estimator reset bench, core_clk %0.3f ns", core_period);
    load_case();
    reset_all();
    for (int offset = RESET_FIRST; offset <= RESET_LAST; offset += RESET_STEP) begin
      start_case(offset == RESET_FIRST ? "first play"
                 : $sformatf("play after a reset %0d cycles after burst 0", offset - RESET_STEP));
      wait_delivered(1, round);
      repeat (offset) @(posedge core_clk);
      #1;
      if (drive_active || delivered != 1 || beat_index != 2) begin
        fail($sformatf("%s: samples still driven or %0d beats delivered", round, beat_index));
      end
      core_reset();
      wait_register(BURST_COUNT, 32'hffff_ffff, 32'h0, 4, "burst count cleared by the reset");
    end

    // the case whole after the last reset
    start_case($sformatf("whole case after a reset %0d cycles after burst 0", RESET_LAST));
    wait_delivered(2, round);
    repeat (300) @(posedge core_clk);
    if (beat_index != expected_count) begin
      fail($sformatf("whole case: %0d of %0d beats", beat_index, expected_count));
    end
    finish_run();
  end

endmodule
