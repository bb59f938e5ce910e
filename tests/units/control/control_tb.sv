`timescale 1ns / 1ps

module control_tb;

  localparam logic [11:0] ADDRESS_CTRL        = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h004;
  localparam logic [11:0] ADDRESS_FORMAT      = 12'h008;
  localparam logic [11:0] ADDRESS_QPP         = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDRESS_COMMAND     = 12'h018;
  localparam logic [11:0] ADDRESS_BURST_COUNT = 12'h01c;
  localparam logic [11:0] ADDRESS_DROP_COUNT  = 12'h020;
  localparam logic [11:0] ADDRESS_LAST_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_ID          = 12'h028;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_sync_n;

  always #6.25 core_clk = !core_clk;
  always #10 pclk = !pclk;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        ctrl_enable;
  logic [11:0] cfg_k;
  logic [9:0]  cfg_f1;
  logic [9:0]  cfg_f2;
  logic        cmd_request;
  logic        cmd_ack;
  logic        status_req;
  logic        status_ack;
  logic        snap_ready;
  logic        snap_enabled;
  logic        snap_idle;
  logic [15:0] snap_burst_count;
  logic [15:0] snap_drop_samples;
  logic [15:0] snap_drop_bursts;
  logic [15:0] snap_last_status;
  logic [3:0]  snap_events;

  logic [11:0] k;
  logic [9:0]  f1;
  logic [9:0]  f2;
  logic [10:0] length;
  logic        ingest_enable;
  logic        ingest_open = 1'b0;
  logic        desc_valid;
  logic        desc_pop;
  logic        release_words;
  logic        sample_dropped = 1'b0;
  logic        burst_overrun = 1'b0;
  logic        burst_malformed = 1'b0;
  logic [10:0] burst_base;
  logic [10:0] burst_length;
  logic [1:0]  pass_index;
  logic        est_start;
  logic        est_done = 1'b0;
  logic        eq_start;
  logic        eq_done = 1'b0;
  logic        eq_nonzero = 1'b1;
  logic        turbo_start;
  logic        turbo_second;
  logic        turbo_first;
  logic        turbo_last;
  logic        turbo_done = 1'b0;
  logic        turbo_crc_ok = 1'b0;
  logic        map_start;
  logic        map_done = 1'b0;
  logic        pay_start;
  logic        pay_ext2_valid;
  logic [7:0]  pay_sequence;
  logic [3:0]  pay_half_count;
  logic        pay_zero_input;
  logic        pay_early_stop;
  logic        pay_read_done = 1'b0;
  logic        pay_idle = 1'b1;
  logic        pay_delivered = 1'b0;
  logic [15:0] pay_delivered_status = '0;
  logic        phase_front;
  logic        phase_decode;
  logic        phase_remap;
  logic        phase_sweep;

  int errors = 0;

  prx_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  prx_apb_regs u_regs (
    .pclk              (pclk),
    .presetn           (presetn),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (3'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .ctrl_enable       (ctrl_enable),
    .cfg_k             (cfg_k),
    .cfg_f1            (cfg_f1),
    .cfg_f2            (cfg_f2),
    .cmd_request        (cmd_request),
    .cmd_ack           (cmd_ack),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .snap_ready        (snap_ready),
    .snap_enabled      (snap_enabled),
    .snap_idle         (snap_idle),
    .snap_burst_count  (snap_burst_count),
    .snap_drop_samples (snap_drop_samples),
    .snap_drop_bursts  (snap_drop_bursts),
    .snap_last_status  (snap_last_status),
    .snap_events       (snap_events)
  );

  prx_sequencer u_seq (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .presetn              (presetn),
    .test_mode            (1'b0),
    .ctrl_enable          (ctrl_enable),
    .cfg_k                (cfg_k),
    .cfg_f1               (cfg_f1),
    .cfg_f2               (cfg_f2),
    .cmd_request           (cmd_request),
    .cmd_ack              (cmd_ack),
    .status_req           (status_req),
    .status_ack           (status_ack),
    .snap_ready           (snap_ready),
    .snap_enabled         (snap_enabled),
    .snap_idle            (snap_idle),
    .snap_burst_count     (snap_burst_count),
    .snap_drop_samples    (snap_drop_samples),
    .snap_drop_bursts     (snap_drop_bursts),
    .snap_last_status     (snap_last_status),
    .snap_events          (snap_events),
    .k                    (k),
    .f1                   (f1),
    .f2                   (f2),
    .length               (length),
    .ingest_enable        (ingest_enable),
    .ingest_open          (ingest_open),
    .desc_valid           (desc_valid),
    .desc_base            (11'd0),
    .desc_length          (length),
    .desc_pop             (desc_pop),
    .release_words        (release_words),
    .sample_dropped       (sample_dropped),
    .burst_overrun        (burst_overrun),
    .burst_malformed      (burst_malformed),
    .burst_base           (burst_base),
    .burst_length         (burst_length),
    .pass_index           (pass_index),
    .est_start            (est_start),
    .est_done             (est_done),
    .eq_start             (eq_start),
    .eq_done              (eq_done),
    .eq_nonzero           (eq_nonzero),
    .turbo_start          (turbo_start),
    .turbo_second         (turbo_second),
    .turbo_first          (turbo_first),
    .turbo_last           (turbo_last),
    .turbo_done           (turbo_done),
    .turbo_crc_ok         (turbo_crc_ok),
    .map_start            (map_start),
    .map_done             (map_done),
    .pay_start            (pay_start),
    .pay_ext2_valid       (pay_ext2_valid),
    .pay_sequence         (pay_sequence),
    .pay_half_count       (pay_half_count),
    .pay_zero_input       (pay_zero_input),
    .pay_early_stop       (pay_early_stop),
    .pay_read_done        (pay_read_done),
    .pay_idle             (pay_idle),
    .pay_delivered        (pay_delivered),
    .pay_delivered_status (pay_delivered_status),
    .phase_front          (phase_front),
    .phase_decode         (phase_decode),
    .phase_remap          (phase_remap),
    .phase_sweep          (phase_sweep)
  );

  // unit stubs
  int queued = 0;
  int turbo_runs = 0;
  int crc_ok_after = 99;
  int unit_delay = 6;
  int est_timer = 0;
  int eq_timer = 0;
  int turbo_timer = 0;
  int map_timer = 0;
  int pay_timer = 0;
  int pass_seen = 0;
  int half_in_pass = 0;
  logic [15:0] sweep_status;
  int sweeps = 0;
  int releases = 0;

  assign desc_valid = queued > 0;

  always @(posedge core_clk) begin
    est_done        <= 1'b0;
    eq_done         <= 1'b0;
    turbo_done      <= 1'b0;
    map_done        <= 1'b0;
    pay_read_done   <= 1'b0;
    pay_delivered   <= 1'b0;

    if (desc_pop) begin
      queued <= queued - 1;
      turbo_runs <= 0;
    end
    if (est_start) begin
      est_timer <= unit_delay;
    end else if (est_timer == 1) begin
      est_done  <= 1'b1;
      est_timer <= 0;
    end else if (est_timer > 1) begin
      est_timer <= est_timer - 1;
    end
    if (eq_start) begin
      eq_timer <= unit_delay + 3;
    end else if (eq_timer == 1) begin
      eq_done  <= 1'b1;
      eq_timer <= 0;
    end else if (eq_timer > 1) begin
      eq_timer <= eq_timer - 1;
    end
    if (turbo_start) begin
      turbo_timer <= unit_delay;
      if (turbo_first != (turbo_runs == 0)) begin
        $display("BENCH FAIL first flag wrong at half-iteration %0d", turbo_runs);
        errors <= errors + 1;
      end
      if (turbo_second != turbo_runs[0]) begin
        $display("BENCH FAIL type wrong at half-iteration %0d", turbo_runs);
        errors <= errors + 1;
      end
      if (turbo_last != turbo_runs[1]) begin
        $display("BENCH FAIL last-iteration flag wrong at half-iteration %0d", turbo_runs);
        errors <= errors + 1;
      end
      if (int'(pass_index) != turbo_runs / 4) begin
        $display("BENCH FAIL pass index %0d at half-iteration %0d", pass_index, turbo_runs);
        errors <= errors + 1;
      end
    end else if (turbo_timer == 1) begin
      turbo_done   <= 1'b1;
      turbo_crc_ok <= (turbo_runs >= crc_ok_after) && !turbo_runs[0];
      turbo_timer  <= 0;
      turbo_runs   <= turbo_runs + 1;
    end else if (turbo_timer > 1) begin
      turbo_timer <= turbo_timer - 1;
    end
    if (map_start) begin
      map_timer <= unit_delay;
    end else if (map_timer == 1) begin
      map_done  <= 1'b1;
      map_timer <= 0;
    end else if (map_timer > 1) begin
      map_timer <= map_timer - 1;
    end
    if (release_words) begin
      releases <= releases + 1;
    end
    if (pay_start) begin
      if (!pay_idle) begin
        $display("BENCH FAIL sweep started while the payload is busy");
        errors <= errors + 1;
      end
      pay_idle     <= 1'b0;
      pay_timer    <= 20;
      sweep_status <= {pay_sequence, pay_half_count, pay_zero_input, pay_early_stop, 1'b0, !pay_zero_input};
    end else if (pay_timer == 12) begin
      pay_read_done <= 1'b1;
      pay_timer     <= pay_timer - 1;
    end else if (pay_timer == 1) begin
      pay_delivered        <= 1'b1;
      pay_delivered_status <= sweep_status;
      pay_idle             <= 1'b1;
      pay_timer            <= 0;
      sweeps               <= sweeps + 1;
    end else if (pay_timer > 1) begin
      pay_timer <= pay_timer - 1;
    end
  end

  // stubs follow the core reset
  always @(negedge core_rst_sync_n) begin
    queued      = 0;
    est_timer   = 0;
    eq_timer    = 0;
    turbo_timer = 0;
    map_timer   = 0;
    pay_timer   = 0;
    pay_idle    = 1'b1;
  end

  // commands performed by the core and snapshots taken by the APB side
  int commands_done = 0;
  int captures = 0;
  int sends = 0;

  always @(posedge core_clk) begin
    if (u_seq.cmd_edge) begin
      commands_done <= commands_done + 1;
    end
    if (u_seq.send) begin
      sends <= sends + 1;
    end
  end

  always @(posedge pclk) begin
    if (u_regs.capture) begin
      captures <= captures + 1;
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        slave_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] result, output logic error);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? strobe : 4'd0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
    end
    result = apb_prdata;
    error  = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, 4'hf, unused, error);
    if (error !== expect_error) begin
      $display("BENCH FAIL write %03h = %08h: pslverr %0b, expected %0b at %0t", address, data, error, expect_error, $time);
      errors++;
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, 32'd0, 4'd0, value, error);
    if (error || ((value & mask) !== expected)) begin
      $display("BENCH FAIL read %03h = %08h (pslverr %0b), expected %08h under mask %08h at %0t",
               address, value, error, expected, mask, $time);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'd0, value, error);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_register(ADDRESS_STATUS, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    $display("BENCH FAIL STATUS = %08h never reached %08h under mask %08h at %0t", value, expected, mask, $time);
    errors++;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("BENCH FAIL %s at %0t", message, $time);
      errors++;
    end
  endtask

  task automatic enable_core(input logic [11:0] size, input logic [9:0] first, input logic [9:0] second);
    wait_status(32'h1f, 32'h15, 200);
    write_register(ADDRESS_FORMAT, {20'd0, size}, 1'b0);
    write_register(ADDRESS_QPP, {6'd0, second, 6'd0, first}, 1'b0);
    write_register(ADDRESS_CTRL, 32'd1, 1'b0);
    wait_status(32'h3, 32'h3, 200);
  endtask

  task automatic disable_core();
    write_register(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_status(32'h17, 32'h15, 400);
  endtask

  // a command performed, with the request and the acknowledge both still high
  task automatic command_acknowledged();
    commands_before = commands_done;
    write_register(ADDRESS_COMMAND, 32'd1, 1'b0);
    wait (cmd_ack && cmd_request);
    check(commands_done == commands_before + 1, "command performed before the reset");
  endtask

  task automatic queue_burst();
    @(posedge core_clk);
    queued <= queued + 1;
  endtask

  task automatic wait_sweeps(input int count);
    int limit;
    limit = 0;
    while (sweeps < count && limit < 20000) begin
      @(posedge core_clk);
      limit++;
    end
    check(sweeps >= count, "bursts not delivered in time");
  endtask

  // cases
  int commands_before;
  logic [31:0] value;

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #35;
    presetn = 1'b1;
    #20;
    core_rst_n = 1'b1;

    $display("case: reset values and decode");
    check_register(ADDRESS_ID, 32'hffffffff, 32'h5052_0001);
    check_register(ADDRESS_CTRL, 32'hffffffff, 32'd0);
    apb_access(1'b0, 12'h02c, 32'd0, 4'd0, value, slave_error);
    check(slave_error && value == 32'd0, "unmapped read gives error and 0");
    apb_access(1'b0, 12'hffc, 32'd0, 4'd0, value, slave_error);
    check(slave_error && value == 32'd0, "unmapped read at the top gives error and 0");
    write_register(ADDRESS_ID, 32'd0, 1'b1);
    write_register(ADDRESS_STATUS, 32'd0, 1'b1);
    write_register(ADDRESS_BURST_COUNT, 32'd0, 1'b1);
    write_register(12'h030, 32'd0, 1'b1);
    check_register(ADDRESS_ID + 12'd3, 32'hffffffff, 32'h5052_0001);

    $display("case: ready and configuration while idle");
    wait_status(32'h1f, 32'h15, 200);
    write_register(ADDRESS_FORMAT, 32'h0000_0c00, 1'b0);
    write_register(ADDRESS_QPP, {6'd0, 10'd96, 6'd0, 10'd47}, 1'b0);
    check_register(ADDRESS_FORMAT, 32'hffffffff, 32'h0000_0c00);
    check_register(ADDRESS_QPP, 32'hffffffff, {6'd0, 10'd96, 6'd0, 10'd47});
    apb_access(1'b1, ADDRESS_FORMAT, 32'h0000_0028, 4'b0001, value, slave_error);
    check(!slave_error, "strobed FORMAT write accepted");
    check_register(ADDRESS_FORMAT, 32'hffffffff, 32'h0000_0c28);
    write_register(ADDRESS_FORMAT, 32'h0000_0c00, 1'b0);

    $display("case: enable handshake");
    write_register(ADDRESS_CTRL, 32'd1, 1'b0);
    check_register(ADDRESS_STATUS, 32'h10, 32'h0);
    write_register(ADDRESS_FORMAT, 32'h0000_0028, 1'b1);
    write_register(ADDRESS_QPP, 32'd0, 1'b1);
    check_register(ADDRESS_FORMAT, 32'hffffffff, 32'h0000_0c00);
    wait_status(32'h3, 32'h3, 200);
    check(k == 12'd3072 && f1 == 10'd47 && f2 == 10'd96, "core copied K, F1, F2");
    check(length == 11'd1664, "L(3072) = 1664");
    check(ingest_enable, "ingest enabled");

    $display("case: full burst, four passes");
    crc_ok_after = 99;
    queue_burst();
    wait_status(32'h4, 32'h0, 100);
    wait_sweeps(1);
    check(sweep_status == 16'h00f0 | 16'h0001, "TUSER fields of a four-pass burst");
    check(releases == 1, "one release per sweep");

    $display("case: early stop after the third half-iteration");
    crc_ok_after = 2;
    queue_burst();
    wait_sweeps(2);
    check(sweep_status == {8'd1, 4'd2, 1'b0, 1'b1, 1'b0, 1'b1}, "TUSER fields of an early stop");

    $display("case: zero input never stops early");
    crc_ok_after = 0;
    eq_nonzero = 1'b0;
    queue_burst();
    wait_sweeps(3);
    check(sweep_status == {8'd2, 4'd15, 1'b1, 1'b0, 1'b0, 1'b0}, "TUSER fields of a zero-input burst");
    eq_nonzero = 1'b1;
    crc_ok_after = 99;

    $display("case: status snapshots and interrupt");
    repeat (20) @(posedge pclk);
    check_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'd3);
    check_register(ADDRESS_LAST_STATUS, 32'hffffffff, {16'd0, 8'd2, 4'd15, 1'b1, 1'b0, 1'b0, 1'b0});
    check_register(ADDRESS_IRQ_STATUS, 32'hffffffff, 32'h9);
    check(!irq, "irq low while disabled by IRQ_ENABLE");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1, 1'b0);
    repeat (2) @(posedge pclk);
    check(irq, "irq follows BURST_DONE");
    write_register(ADDRESS_IRQ_STATUS, 32'h1, 1'b0);
    repeat (2) @(posedge pclk);
    check(!irq, "irq falls after the clear");
    check_register(ADDRESS_IRQ_STATUS, 32'hffffffff, 32'h8);
    write_register(ADDRESS_IRQ_STATUS, 32'h8, 1'b0);
    @(posedge core_clk);
    burst_overrun <= 1'b1;
    sample_dropped <= 1'b1;
    @(posedge core_clk);
    burst_overrun <= 1'b0;
    burst_malformed <= 1'b1;
    @(posedge core_clk);
    burst_malformed <= 1'b0;
    sample_dropped <= 1'b0;
    repeat (20) @(posedge pclk);
    check_register(ADDRESS_DROP_COUNT, 32'hffffffff, {16'd2, 16'd2});
    check_register(ADDRESS_IRQ_STATUS, 32'hffffffff, 32'h6);
    write_register(ADDRESS_IRQ_STATUS, 32'hf, 1'b0);

    $display("case: command busy and acknowledge");
    commands_before = commands_done;
    write_register(ADDRESS_COMMAND, 32'd1, 1'b0);
    check_register(ADDRESS_STATUS, 32'h8, 32'h8);
    write_register(ADDRESS_COMMAND, 32'd1, 1'b1);
    wait_status(32'h8, 32'h0, 50);
    check_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'd0);
    check_register(ADDRESS_DROP_COUNT, 32'hffffffff, 32'd0);
    check_register(ADDRESS_LAST_STATUS, 32'hffff, {8'd2, 4'd15, 1'b1, 1'b0, 1'b0, 1'b0});
    check(commands_done == commands_before + 1, "one command performed");
    write_register(ADDRESS_COMMAND, 32'd0, 1'b0);
    repeat (20) @(posedge pclk);
    check(commands_done == commands_before + 1, "a COMMAND write with bit 0 clear does nothing");

    $display("case: configuration refused while the core is not idle");
    unit_delay = 40;
    queue_burst();
    queue_burst();
    repeat (10) @(posedge pclk);
    write_register(ADDRESS_CTRL, 32'd0, 1'b0);
    repeat (10) @(posedge pclk);
    check_register(ADDRESS_STATUS, 32'h16, 32'h0);
    write_register(ADDRESS_FORMAT, 32'h0000_0028, 1'b1);
    write_register(ADDRESS_CTRL, 32'd1, 1'b1);
    check(!ingest_enable, "ingest disabled after ENABLE clear");
    wait_status(32'h17, 32'h15, 2000);
    check(sweeps == 5, "queued bursts finished after disable");
    unit_delay = 6;

    $display("case: re-enable with K = 40");
    enable_core(12'd40, 10'd3, 10'd10);
    check(length == 11'd47, "L(40) = 47");

    $display("case: core reset alone with a command acknowledged");
    command_acknowledged();
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    write_register(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_status(32'h1f, 32'h15, 200);
    check(commands_done == commands_before + 1, "no command repeated by the core reset");
    check_register(ADDRESS_STATUS, 32'h8, 32'h0);
    enable_core(12'd40, 10'd3, 10'd10);

    $display("case: APB reset alone with a command acknowledged");
    command_acknowledged();
    presetn = 1'b0;
    #25;
    presetn = 1'b1;
    wait_status(32'h1f, 32'h15, 200);
    check(commands_done == commands_before + 1, "no command repeated by the APB reset");
    check_register(ADDRESS_STATUS, 32'h8, 32'h0);
    enable_core(12'd40, 10'd3, 10'd10);

    $display("case: core reset alone during a command");
    commands_before = commands_done;
    write_register(ADDRESS_COMMAND, 32'd1, 1'b0);
    core_rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    check(u_regs.holdoff, "reset indicator asserted within three pclk edges");
    check_register(ADDRESS_STATUS, 32'h1, 32'h0);
    write_register(ADDRESS_COMMAND, 32'd1, 1'b1);
    write_register(ADDRESS_CTRL, 32'd0, 1'b0);
    write_register(ADDRESS_CTRL, 32'd1, 1'b1);
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    check_register(ADDRESS_STATUS, 32'h1, 32'h0);
    wait_status(32'h1f, 32'h15, 200);
    check(commands_done == commands_before, "no command performed across the core reset");
    check_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'd0);
    enable_core(12'd3072, 10'd47, 10'd96);
    commands_before = commands_done;
    write_register(ADDRESS_COMMAND, 32'd1, 1'b0);
    wait_status(32'h8, 32'h0, 50);
    check(commands_done == commands_before + 1, "first command after the core reset performed once");

    $display("case: core reset alone during a status transfer");
    queue_burst();
    wait_sweeps(6);
    wait (u_seq.status_busy);
    repeat (2) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    check_register(ADDRESS_ID, 32'hffffffff, 32'h5052_0001);
    wait_status(32'h7, 32'h5, 200);
    check_register(ADDRESS_CTRL, 32'hffffffff, 32'd1);
    check(!ingest_enable, "core not enabled after the core reset");
    write_register(ADDRESS_CTRL, 32'd0, 1'b0);
    wait_status(32'h1f, 32'h15, 200);
    check(captures <= sends, "no snapshot invented");
    check(!u_seq.status_busy, "status transfer closed after the core reset");
    check_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'd0);

    $display("case: APB reset alone during a command");
    enable_core(12'd3072, 10'd47, 10'd96);
    commands_before = commands_done;
    write_register(ADDRESS_COMMAND, 32'd1, 1'b0);
    presetn = 1'b0;
    #30;
    presetn = 1'b1;
    check_register(ADDRESS_ID, 32'hffffffff, 32'h5052_0001);
    check_register(ADDRESS_CTRL, 32'hffffffff, 32'd0);
    write_register(ADDRESS_COMMAND, 32'd1, 1'b1);
    wait_status(32'h1f, 32'h15, 200);
    check(commands_done <= commands_before + 1, "command across the APB reset performed at most once");
    check(!ingest_enable, "core disabled after the APB reset");

    $display("case: APB reset alone during a status transfer");
    enable_core(12'd3072, 10'd47, 10'd96);
    queue_burst();
    wait_sweeps(7);
    wait (u_seq.status_busy);
    @(posedge core_clk);
    presetn = 1'b0;
    #25;
    presetn = 1'b1;
    check_register(ADDRESS_STATUS, 32'h1, 32'h0);
    wait_status(32'h1f, 32'h15, 200);
    check(!u_seq.status_busy, "status transfer closed after the APB reset");
    check_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'd1);

    $display("case: late command after the APB reset");
    enable_core(12'd3072, 10'd47, 10'd96);
    unit_delay = 30;
    queue_burst();
    queue_burst();
    repeat (5) @(posedge pclk);
    commands_before = commands_done;
    presetn = 1'b0;
    #25;
    presetn = 1'b1;
    begin
      int refusals;
      refusals = 0;
      for (int attempt = 0; attempt < 200; attempt++) begin
        apb_access(1'b1, ADDRESS_COMMAND, 32'd1, 4'hf, value, slave_error);
        if (!slave_error) begin
          break;
        end
        refusals++;
      end
      check(refusals > 0, "command refused right after the APB reset");
      check(!slave_error, "command accepted once the core is armed");
    end
    check_register(ADDRESS_STATUS, 32'h1, 32'h1);
    wait_status(32'h8, 32'h0, 50);
    check(commands_done == commands_before + 1, "late command performed exactly once");
    check(!ingest_enable, "core disabled after the APB reset");
    wait_status(32'h17, 32'h15, 2000);
    check(sweeps == 9, "queued bursts finished with the copied configuration");
    unit_delay = 6;

    $display("case: first access in the first cycle after the APB reset");
    @(posedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    #3;
    presetn = 1'b1;
    check_register(ADDRESS_ID, 32'hffffffff, 32'h5052_0001);
    check_register(ADDRESS_IRQ_ENABLE, 32'hffffffff, 32'd0);

    repeat (10) @(posedge pclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
