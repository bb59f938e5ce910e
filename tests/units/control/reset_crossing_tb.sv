`timescale 1ns / 1ps

module reset_crossing_pair (
  input  logic         core_clk,
  input  logic         pclk,
  input  logic         core_rst_n,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic         pay_delivered,
  input  logic [15:0]  pay_delivered_status,
  input  logic         sample_dropped,
  input  logic         burst_overrun,
  input  logic         pay_idle,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [511:0] signature
);

  logic        core_rst_sync_n;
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
  logic        desc_pop;
  logic        release_words;
  logic [10:0] burst_base;
  logic [10:0] burst_length;
  logic [1:0]  pass_index;
  logic        est_start;
  logic        eq_start;
  logic        turbo_start;
  logic        turbo_second;
  logic        turbo_first;
  logic        turbo_last;
  logic        map_start;
  logic        pay_start;
  logic        pay_ext2_valid;
  logic [7:0]  pay_sequence;
  logic [3:0]  pay_half_count;
  logic        pay_zero_input;
  logic        pay_early_stop;
  logic        phase_front;
  logic        phase_decode;
  logic        phase_remap;
  logic        phase_sweep;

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
`ifdef DIRECT_RESET_INDICATOR
    .cmd_toggle        (cmd_request),
`else
    .cmd_request       (cmd_request),
`endif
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

  // the burst units stay idle, events and the payload state come from the bench
  prx_sequencer u_seq (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .presetn              (presetn),
    .test_mode            (1'b0),
    .ctrl_enable          (ctrl_enable),
    .cfg_k                (cfg_k),
    .cfg_f1               (cfg_f1),
    .cfg_f2               (cfg_f2),
`ifdef DIRECT_RESET_INDICATOR
    .cmd_toggle           (cmd_request),
`else
    .cmd_request          (cmd_request),
`endif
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
    .ingest_open          (1'b0),
    .desc_valid           (1'b0),
    .desc_base            (11'd0),
    .desc_length          (11'd0),
    .desc_pop             (desc_pop),
    .release_words        (release_words),
    .sample_dropped       (sample_dropped),
    .burst_overrun        (burst_overrun),
    .burst_malformed      (1'b0),
    .burst_base           (burst_base),
    .burst_length         (burst_length),
    .pass_index           (pass_index),
    .est_start            (est_start),
    .est_done             (1'b0),
    .eq_start             (eq_start),
    .eq_done              (1'b0),
    .eq_nonzero           (1'b1),
    .turbo_start          (turbo_start),
    .turbo_second         (turbo_second),
    .turbo_first          (turbo_first),
    .turbo_last           (turbo_last),
    .turbo_done           (1'b0),
    .turbo_crc_ok         (1'b0),
    .map_start            (map_start),
    .map_done             (1'b0),
    .pay_start            (pay_start),
    .pay_ext2_valid       (pay_ext2_valid),
    .pay_sequence         (pay_sequence),
    .pay_half_count       (pay_half_count),
    .pay_zero_input       (pay_zero_input),
    .pay_early_stop       (pay_early_stop),
    .pay_read_done        (1'b0),
    .pay_idle             (pay_idle),
    .pay_delivered        (pay_delivered),
    .pay_delivered_status (pay_delivered_status),
    .phase_front          (phase_front),
    .phase_decode         (phase_decode),
    .phase_remap          (phase_remap),
    .phase_sweep          (phase_sweep)
  );

  assign signature = 512'({apb_prdata, apb_pready, apb_pslverr, irq, ctrl_enable, cfg_k, cfg_f1, cfg_f2,
                           cmd_request, cmd_ack, status_req, status_ack, snap_ready, snap_enabled, snap_idle,
                           snap_burst_count, snap_drop_samples, snap_drop_bursts, snap_last_status, snap_events,
                           k, f1, f2, length, ingest_enable, desc_pop, release_words, burst_base, burst_length,
                           pass_index, est_start, eq_start, turbo_start, turbo_second, turbo_first, turbo_last,
                           map_start, pay_start, pay_ext2_valid, pay_sequence, pay_half_count, pay_zero_input,
                           pay_early_stop, phase_front, phase_decode, phase_remap, phase_sweep});

endmodule

module reset_crossing_tb;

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

  localparam real CORE_PHASE  = 6.25;
  localparam real CORE_PERIOD = 12.5;
  localparam real PCLK_PHASE  = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SKEW        = 0.1;

  localparam int SEEDS = 16;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  always #6.25 core_clk = !core_clk;
  always #10 pclk = !pclk;

  logic core_rst_n_a = 1'b0;
  logic core_rst_n_b = 1'b0;
  logic presetn_a = 1'b0;
  logic presetn_b = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] apb_prdata_b;
  logic        apb_pready_b;
  logic        apb_pslverr_b;

  logic        pay_delivered = 1'b0;
  logic [15:0] pay_delivered_status = '0;
  logic        sample_dropped = 1'b0;
  logic        burst_overrun = 1'b0;
  logic        pay_idle = 1'b1;

  logic [511:0] signature_a;
  logic [511:0] signature_b;

  int errors = 0;

  // two copies driven alike
  reset_crossing_pair u_copy_a (
    .core_clk             (core_clk),
    .pclk                 (pclk),
    .core_rst_n           (core_rst_n_a),
    .presetn              (presetn_a),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .pay_delivered        (pay_delivered),
    .pay_delivered_status (pay_delivered_status),
    .sample_dropped       (sample_dropped),
    .burst_overrun        (burst_overrun),
    .pay_idle             (pay_idle),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .signature            (signature_a)
  );

  reset_crossing_pair u_copy_b (
    .core_clk             (core_clk),
    .pclk                 (pclk),
    .core_rst_n           (core_rst_n_b),
    .presetn              (presetn_b),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .pay_delivered        (pay_delivered),
    .pay_delivered_status (pay_delivered_status),
    .sample_dropped       (sample_dropped),
    .burst_overrun        (burst_overrun),
    .pay_idle             (pay_idle),
    .apb_prdata           (apb_prdata_b),
    .apb_pready           (apb_pready_b),
    .apb_pslverr          (apb_pslverr_b),
    .signature            (signature_b)
  );

  // failure reports, three per check and case
  int    failures[string];
  int    differed[string];
  string context_text;
  logic  window = 1'b0;
  logic  diverged = 1'b0;

  // counters written by another process are only ever added to and read as differences, since
  // the simulator can fold a constant assigned here into a later read across waits
  int mixes = 0;
  int mixes_at_moment = 0;
  int crosses = 0;
  int clears = 0;
  int enable_rises = 0;
  int case_mixes;
  int case_at_moment;

  task automatic fail(input string what, input string message);
    errors++;
    failures[what] = failures.exists(what) ? failures[what] + 1 : 1;
    if (failures[what] <= 3) begin
      $display("BENCH FAIL %s at %0t", message, $time);
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message, message);
    end
  endtask

  task automatic open_case(input string title);
    $display("case: %s", title);
    case_mixes     = mixes;
    case_at_moment = mixes_at_moment;
  endtask

  task automatic close_case(input string title, input string moment);
    string names;
    names = "";
    foreach (failures[what]) begin
      if (failures[what] > 3) begin
        $display("BENCH FAIL %s, in %0d more mixes at %0t", what, failures[what] - 3, $time);
      end
    end
    foreach (differed[name]) begin
      names = {names, $sformatf(" %s (%0d)", name, differed[name])};
    end
    $display("case: %s: %0d mixes, %0d %s, flops that differed:%s", title, mixes - case_mixes,
             mixes_at_moment - case_at_moment, moment, names);
    failures.delete();
    differed.delete();
    diverged = 1'b0;
  endtask

  // copies agree outside the mix
  always @(negedge core_clk or negedge pclk) begin
    if (!window && !diverged && signature_a !== signature_b) begin
      diverged = 1'b1;
      fail("copies diverged", $sformatf("copies diverged, outputs %0h against %0h (%s)",
                                        signature_a ^ signature_b, signature_a, context_text));
    end
  end

  // bit mix
  logic [31:0] random_state;
  int          bias;
  string       mixed;
  logic        flop_write;
  int          flop_count;
  string       flop_name[80];
  logic [63:0] flop_a[80];
  logic [63:0] flop_b[80];
  logic [63:0] flop_mixed[80];

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed_random(input int seed, input int salt);
    random_state = (32'(seed + 1) * 32'h9e37_79b9) ^ (32'(salt) * 32'h85eb_ca6b) ^ 32'h6d2b_79f5;
    if (random_state == 32'd0) begin
      random_state = 32'd1;
    end
    repeat (4) void'(next_random());
    bias = next_random() % 9;
  endtask

`define MIX(path) \
    if (flop_write) begin \
      u_copy_a.path = flop_mixed[flop_count]; \
      u_copy_b.path = flop_mixed[flop_count]; \
    end else begin \
      flop_name[flop_count] = `"path`"; \
      flop_a[flop_count]    = 64'(u_copy_a.path); \
      flop_b[flop_count]    = 64'(u_copy_b.path); \
    end \
    flop_count++;

  // every flop of the sequencer, DIRECT_RESET_INDICATOR for the rtl without indicator synchronizers
  task automatic core_flops();
    `MIX(u_seq.u_apb_reset_seen.stage1)
    `MIX(u_seq.u_apb_reset_seen.stage2)
`ifndef DIRECT_RESET_INDICATOR
    `MIX(u_seq.u_apb_alive_sync.stage1)
    `MIX(u_seq.u_apb_alive_sync.q)
    `MIX(u_seq.derive_settle)
`else
    `MIX(u_seq.snap_ready)
`endif
    `MIX(u_seq.settle_count)
    `MIX(u_seq.u_enable_sync.stage1)
    `MIX(u_seq.u_enable_sync.q)
    `MIX(u_seq.u_cmd_sync.stage1)
    `MIX(u_seq.u_cmd_sync.q)
    `MIX(u_seq.u_ack_sync.stage1)
    `MIX(u_seq.u_ack_sync.q)
    `MIX(u_seq.enable_seen)
    `MIX(u_seq.enable_request)
    `MIX(u_seq.k)
    `MIX(u_seq.f1)
    `MIX(u_seq.f2)
    `MIX(u_seq.deriving)
    `MIX(u_seq.derive_remainder)
    `MIX(u_seq.derive_length)
    `MIX(u_seq.length)
    `MIX(u_seq.enabled)
    `MIX(u_seq.cmd_seen)
    `MIX(u_seq.cmd_ack)
    `MIX(u_seq.cmd_waiting)
    `MIX(u_seq.cmd_sent)
    `MIX(u_seq.burst_count)
    `MIX(u_seq.drop_samples)
    `MIX(u_seq.drop_bursts)
    `MIX(u_seq.last_status)
    `MIX(u_seq.resend)
    `MIX(u_seq.events_pending)
    `MIX(u_seq.status_req)
    `MIX(u_seq.snap_enabled)
    `MIX(u_seq.snap_idle)
    `MIX(u_seq.snap_burst_count)
    `MIX(u_seq.snap_drop_samples)
    `MIX(u_seq.snap_drop_bursts)
    `MIX(u_seq.snap_last_status)
    `MIX(u_seq.snap_events)
    if (flop_write) begin
      void'($cast(u_copy_a.u_seq.state, flop_mixed[flop_count][2:0]));
      void'($cast(u_copy_b.u_seq.state, flop_mixed[flop_count][2:0]));
    end else begin
      flop_name[flop_count] = "u_seq.state";
      flop_a[flop_count]    = 64'(u_copy_a.u_seq.state);
      flop_b[flop_count]    = 64'(u_copy_b.u_seq.state);
    end
    flop_count++;
    `MIX(u_seq.desc_pop)
    `MIX(u_seq.release_words)
    `MIX(u_seq.est_start)
    `MIX(u_seq.eq_start)
    `MIX(u_seq.turbo_start)
    `MIX(u_seq.map_start)
    `MIX(u_seq.pay_start)
    `MIX(u_seq.burst_base)
    `MIX(u_seq.burst_length)
    `MIX(u_seq.pass_index)
    `MIX(u_seq.half_index)
    `MIX(u_seq.half_count)
    `MIX(u_seq.nonzero)
    `MIX(u_seq.est_finished)
    `MIX(u_seq.eq_finished)
    `MIX(u_seq.early_stop)
    `MIX(u_seq.ext2_written)
    `MIX(u_seq.sequence_number)
  endtask

  // every flop of the register file
  task automatic apb_flops();
    `MIX(u_regs.u_reset_sync.stage1)
    `MIX(u_regs.u_reset_sync.stage2)
    `MIX(u_regs.u_core_reset_seen.stage1)
    `MIX(u_regs.u_core_reset_seen.stage2)
`ifndef DIRECT_RESET_INDICATOR
    `MIX(u_regs.u_core_alive_sync.stage1)
    `MIX(u_regs.u_core_alive_sync.q)
    `MIX(u_regs.req_delay)
    `MIX(u_regs.cmd_request)
`else
    `MIX(u_regs.cmd_toggle)
`endif
    `MIX(u_regs.holdoff_count)
    `MIX(u_regs.u_req_sync.stage1)
    `MIX(u_regs.u_req_sync.q)
    `MIX(u_regs.u_ack_sync.stage1)
    `MIX(u_regs.u_ack_sync.q)
    `MIX(u_regs.req_seen)
    `MIX(u_regs.core_ready)
    `MIX(u_regs.core_enabled)
    `MIX(u_regs.core_idle)
    `MIX(u_regs.burst_count)
    `MIX(u_regs.drop_samples)
    `MIX(u_regs.drop_bursts)
    `MIX(u_regs.last_status)
    `MIX(u_regs.apb_pready)
    `MIX(u_regs.apb_pslverr)
    `MIX(u_regs.apb_prdata)
    `MIX(u_regs.ctrl_enable)
    `MIX(u_regs.cfg_k)
    `MIX(u_regs.cfg_f1)
    `MIX(u_regs.cfg_f2)
    `MIX(u_regs.irq_enable)
    `MIX(u_regs.irq_status)
    `MIX(u_regs.irq)
  endtask

  // a reset in the setup window of an edge leaves each flop with its value from either side of
  // the reset, so both copies go on from one mix, each bit from copy A with a chance of bias eighths
  task automatic mix_flops(input logic apb_reset);
    logic [63:0] mask;
    flop_write = 1'b0;
    flop_count = 0;
    if (apb_reset) begin
      core_flops();
    end else begin
      apb_flops();
    end

    mixed = "";
    for (int index = 0; index < flop_count; index++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        mask[bit_index] = (next_random() % 8) < bias;
      end
      flop_mixed[index] = (flop_a[index] & mask) | (flop_b[index] & ~mask);
      if (flop_a[index] != flop_b[index]) begin
        mixed = {mixed, $sformatf(" %s %0h/%0h>%0h", flop_name[index], flop_a[index], flop_b[index],
                                  flop_mixed[index])};
        differed[flop_name[index]] = differed.exists(flop_name[index]) ? differed[flop_name[index]] + 1 : 1;
      end
    end
    if (mixed == "") begin
      mixed = " nothing";
    end

    flop_write = 1'b1;
    flop_count = 0;
    if (apb_reset) begin
      core_flops();
    end else begin
      apb_flops();
    end
  endtask

  function automatic real next_edge(input real phase, input real period);
    return phase + ($floor(($realtime - phase) / period) + 1.0) * period;
  endfunction

  function automatic logic configuration_capture();
    return u_copy_a.u_seq.enable_request && u_copy_a.u_seq.idle && u_copy_a.u_seq.armed;
  endfunction

  // monitors
  logic        count_clears = 1'b0;
  logic        watch_enable = 1'b0;
  string       enable_text;
  logic [11:0] enable_k;
  logic [9:0]  enable_f1;
  logic [9:0]  enable_f2;
  logic [10:0] enable_length;
  real         edge_time = 1.0e12;

  // up to edge E the clear is counted in copy B, which meets the reset after E, and from the mix on in copy A
  always @(posedge core_clk) begin
    if (count_clears) begin
      clears += ($realtime <= edge_time + SKEW) ? int'(u_copy_b.u_seq.cmd_edge) : int'(u_copy_a.u_seq.cmd_edge);
    end
  end

  always @(posedge u_copy_a.ingest_enable) begin
    if (watch_enable) begin
      enable_rises++;
      enable_k      = u_copy_a.k;
      enable_f1     = u_copy_a.f1;
      enable_f2     = u_copy_a.f2;
      enable_length = u_copy_a.length;
      enable_text   = $sformatf("k %0d, f1 %0d, f2 %0d, length %0d", enable_k, enable_f1, enable_f2, enable_length);
    end
  end

  // the reset falls just before edge E in copy A and just after it in copy B
  localparam int CROSS_CLEAR         = 0;
  localparam int CROSS_CONFIGURATION = 1;
  localparam int CROSS_CAPTURE       = 2;

  event arm_cross;
  int   cross_kind;
  int   cross_offset;
  logic cross_pulse;
  int   cross_target;

  task automatic cross_reset(input real edge_at, input logic apb_reset, input logic pulse);
    #(edge_at - 3 * SKEW - $realtime);
    edge_time    = edge_at;
    watch_enable = 1'b1;
    if (apb_reset ? (u_copy_a.u_seq.cmd_edge || configuration_capture()) : u_copy_a.u_regs.capture) begin
      mixes_at_moment++;
    end
    pay_delivered  = pulse;
    sample_dropped = pulse;
    burst_overrun  = pulse;
    #(2 * SKEW);
    window = 1'b1;
    if (apb_reset) begin
      presetn_a = 1'b0;
    end else begin
      core_rst_n_a = 1'b0;
    end
    #(2 * SKEW);
    if (apb_reset) begin
      presetn_b = 1'b0;
    end else begin
      core_rst_n_b = 1'b0;
    end
    #(SKEW);
    mix_flops(apb_reset);
    context_text = {context_text, $sformatf(", bias %0d/8, mixed%s", bias, mixed)};
    mixes++;
    window = 1'b0;
    #(SKEW);
    pay_delivered  = 1'b0;
    sample_dropped = 1'b0;
    burst_overrun  = 1'b0;
  endtask

  initial begin
    real edge_at;
    forever begin
      @(arm_cross);
      case (cross_kind)
        CROSS_CLEAR: begin
          @(u_copy_a.cmd_request);
          edge_at = next_edge(CORE_PHASE, CORE_PERIOD) + cross_offset * CORE_PERIOD;
        end
        CROSS_CONFIGURATION: begin
          @(posedge u_copy_a.ctrl_enable);
          edge_at = next_edge(CORE_PHASE, CORE_PERIOD);
          for (int step = 0; step < cross_offset; step++) begin
            #(edge_at - 5 * SKEW - $realtime);
            if (configuration_capture()) begin
              break;
            end
            edge_at += CORE_PERIOD;
          end
        end
        default: begin
          @(u_copy_a.status_req);
          edge_at = next_edge(PCLK_PHASE, PCLK_PERIOD) + (cross_offset - 1) * PCLK_PERIOD;
        end
      endcase
      cross_reset(edge_at, cross_kind != CROSS_CAPTURE, cross_pulse);
      crosses++;
    end
  end

  task automatic start_cross(input int kind, input int offset, input logic pulse);
    cross_kind   = kind;
    cross_offset = offset;
    cross_pulse  = pulse;
    cross_target = crosses + 1;
    -> arm_cross;
  endtask

  // APB master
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
    check(error === expect_error, $sformatf("write %03h = %08h: pslverr %0b, expected %0b (%s)",
                                            address, data, error, expect_error, context_text));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'd0, value, error);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected,
          $sformatf("read %03h = %08h, expected %08h (%s)", address, value, expected, context_text));
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int limit);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_register(address, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("register %03h never reached", address),
         $sformatf("register %03h = %08h never reached %08h under mask %08h (%s)",
                   address, value, expected, mask, context_text));
  endtask

  // both copies from reset to ready, idle and open for configuration
  task automatic start_copies(input string text);
    context_text = text;
    edge_time    = 1.0e12;
    watch_enable = 1'b0;
    pay_idle     = 1'b1;
    @(negedge pclk);
    core_rst_n_a = 1'b0;
    core_rst_n_b = 1'b0;
    presetn_a    = 1'b0;
    presetn_b    = 1'b0;
    repeat (2) @(negedge pclk);
    presetn_a = 1'b1;
    presetn_b = 1'b1;
    @(negedge pclk);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    wait_register(ADDRESS_STATUS, 32'h1f, 32'h15, 200);
  endtask

  task automatic release_resets();
    @(negedge pclk);
    presetn_a    = 1'b1;
    presetn_b    = 1'b1;
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
  endtask

  task automatic pulse_events(input int count, input logic [15:0] status);
    @(negedge core_clk);
    pay_delivered        = 1'b1;
    sample_dropped       = 1'b1;
    burst_overrun        = 1'b1;
    pay_delivered_status = status;
    repeat (count) @(negedge core_clk);
    pay_delivered  = 1'b0;
    sample_dropped = 1'b0;
    burst_overrun  = 1'b0;
  endtask

  task automatic wait_status_sent();
    wait (!u_copy_a.u_seq.status_busy && !u_copy_a.u_seq.status_changed);
    repeat (4) @(posedge pclk);
  endtask

  // case 1: counter clear across the APB reset
  task automatic clear_across_apb_reset(input int offset, input int seed);
    logic        pulse;
    logic [15:0] never;
    logic [15:0] early;
    logic [15:0] late;
    logic [15:0] count;
    logic [31:0] value;
    int          clears_before;
    int          rises_before;
    start_copies($sformatf("clear, offset %0d, seed %0d", offset, seed));
    seed_random(seed, offset);
    pulse = next_random() % 2;
    pulse_events(255, 16'h0000);
    wait_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'h0000_00ff, 50);

    clears_before = clears;
    rises_before  = enable_rises;
    count_clears  = 1'b1;
    start_cross(CROSS_CLEAR, offset, pulse);
    write_register(ADDRESS_COMMAND, 32'd1, 1'b0);
    wait (crosses == cross_target);

    repeat (6) @(posedge core_clk);
    pulse_events(2, 16'h0000);
    repeat (4) @(posedge pclk);
    release_resets();
    wait_register(ADDRESS_STATUS, 32'h1, 32'h1, 200);
    pulse_events(1, 16'h0000);
    repeat (30) @(posedge pclk);
    count_clears = 1'b0;
    watch_enable = 1'b0;

    never = 16'h00ff + 16'(pulse) + 16'd3;
    early = 16'(pulse) + 16'd3;
    late  = 16'd3;
    count = u_copy_a.u_seq.burst_count;
    if (count != u_copy_a.u_seq.drop_samples || count != u_copy_a.u_seq.drop_bursts
        || !(count == never || count == early || count == late)) begin
      fail("counters", $sformatf("counters %04h %04h %04h, expected all %04h, %04h or %04h (%s)",
                                 count, u_copy_a.u_seq.drop_samples, u_copy_a.u_seq.drop_bursts,
                                 never, early, late, context_text));
    end
    read_register(ADDRESS_BURST_COUNT, value);
    if (value != {16'd0, count}) begin
      fail("BURST_COUNT", $sformatf("BURST_COUNT %08h, core %04h (%s)", value, count, context_text));
    end
    read_register(ADDRESS_DROP_COUNT, value);
    if (value != {u_copy_a.u_seq.drop_bursts, u_copy_a.u_seq.drop_samples}) begin
      fail("DROP_COUNT", $sformatf("DROP_COUNT %08h, core %04h %04h (%s)",
                                   value, u_copy_a.u_seq.drop_bursts, u_copy_a.u_seq.drop_samples, context_text));
    end
    if (clears - clears_before > 1) begin
      fail("clears", $sformatf("clear performed %0d times (%s)", clears - clears_before, context_text));
    end
    if (enable_rises != rises_before) begin
      fail("enabled", $sformatf("ingest enabled without ENABLE, %s (%s)", enable_text, context_text));
    end
  endtask

  // case 1, variant: configuration capture across the APB reset
  task automatic enable_across_apb_reset(input int offset, input int seed);
    logic [11:0] size;
    logic [10:0] size_length;
    logic [9:0]  first;
    logic [9:0]  second;
    logic [11:0] next_size;
    logic [10:0] next_length;
    int          rises_before;
    start_copies($sformatf("configuration, offset %0d, seed %0d", offset, seed));
    seed_random(seed, 16 + offset);
    if (seed % 2 == 0) begin
      size        = 12'd12;
      size_length = 11'd32;
      next_size   = 12'd40;
      next_length = 11'd47;
    end else begin
      size        = 12'd40;
      size_length = 11'd47;
      next_size   = 12'd12;
      next_length = 11'd32;
    end
    first  = 10'(next_random());
    second = 10'(next_random());
    write_register(ADDRESS_FORMAT, {20'd0, size}, 1'b0);
    write_register(ADDRESS_QPP, {6'd0, second, 6'd0, first}, 1'b0);

    rises_before = enable_rises;
    start_cross(CROSS_CONFIGURATION, offset, 1'b0);
    write_register(ADDRESS_CTRL, 32'd1, 1'b0);
    wait (crosses == cross_target);

    repeat (8) @(posedge pclk);
    release_resets();
    wait_register(ADDRESS_STATUS, 32'h1f, 32'h15, 200);
    watch_enable = 1'b0;
    if (enable_rises != rises_before) begin
      fail("enabled", $sformatf("ingest enabled after the APB reset with %s, written k %0d (%s)",
                                enable_text, size, context_text));
      if (enable_k != size || enable_f1 != first || enable_f2 != second || enable_length != size_length) begin
        fail("unwritten configuration", $sformatf("ingest enabled with %s, written k %0d, f1 %0d, f2 %0d (%s)",
                                                  enable_text, size, first, second, context_text));
      end
    end
    check(!u_copy_a.ingest_enable, $sformatf("ingest disabled after the APB reset (%s)", context_text));

    write_register(ADDRESS_FORMAT, {20'd0, next_size}, 1'b0);
    write_register(ADDRESS_QPP, {6'd0, second, 6'd0, first}, 1'b0);
    write_register(ADDRESS_CTRL, 32'd1, 1'b0);
    wait_register(ADDRESS_STATUS, 32'h3, 32'h3, 200);
    if (!u_copy_a.ingest_enable || u_copy_a.k != next_size || u_copy_a.f1 != first || u_copy_a.f2 != second
        || u_copy_a.length != next_length) begin
      fail("re-enable", $sformatf("re-enabled with k %0d, f1 %0d, f2 %0d, length %0d, expected %0d, %0d, %0d, %0d (%s)",
                                  u_copy_a.k, u_copy_a.f1, u_copy_a.f2, u_copy_a.length,
                                  next_size, first, second, next_length, context_text));
    end
  endtask

  // case 2: snapshot capture, reads and COMMAND decision across the core reset
  localparam logic [11:0] SNAPSHOT_ADDRESS[3] = '{ADDRESS_BURST_COUNT, ADDRESS_DROP_COUNT, ADDRESS_LAST_STATUS};
  localparam logic [31:0] PREVIOUS_VALUE[3]   = '{32'h0000_00ff, 32'h00ff_00ff, 32'h0000_5a5a};
  localparam logic [31:0] NEXT_VALUE[3]       = '{32'h0000_0100, 32'h0100_0100, 32'h0000_a5a5};

  task automatic check_snapshot_read(input int index);
    logic [31:0] value;
    read_register(SNAPSHOT_ADDRESS[index], value);
    if (value != PREVIOUS_VALUE[index] && value != NEXT_VALUE[index] && value != 32'd0) begin
      fail($sformatf("read %03h", SNAPSHOT_ADDRESS[index]),
           $sformatf("read %03h = %08h, expected %08h (previous), %08h (new) or 0 (%s)",
                     SNAPSHOT_ADDRESS[index], value, PREVIOUS_VALUE[index], NEXT_VALUE[index], context_text));
    end
  endtask

  task automatic command_decision();
    logic        request;
    logic [31:0] unused;
    logic        error;
    request = u_copy_a.cmd_request;
    apb_access(1'b1, ADDRESS_COMMAND, 32'd1, 4'hf, unused, error);
    @(negedge pclk);
    if (error ? (u_copy_a.cmd_request != request) : (u_copy_a.cmd_request == request)) begin
      fail("command decision", $sformatf("COMMAND write with pslverr %0b took the command line from %0b to %0b (%s)",
                                         error, request, u_copy_a.cmd_request, context_text));
    end
  endtask

  task automatic capture_across_core_reset(input int offset, input int lag, input logic command, input int seed);
    logic [31:0] value;
    int          first;
    string       access;
    if (command) begin
      access = "command";
    end else begin
      access = "reads";
    end
    start_copies($sformatf("capture, offset %0d, lag %0d, %s, seed %0d", offset, lag, access, seed));
    seed_random(seed, 32 + offset * 4 + lag * 2 + int'(command));
    first = next_random() % 3;
    write_register(ADDRESS_IRQ_ENABLE, 32'hf, 1'b0);
    pulse_events(255, 16'h5a5a);
    wait_register(ADDRESS_BURST_COUNT, 32'hffffffff, 32'h0000_00ff, 50);
    wait_status_sent();

    // an idle change sends one more snapshot, so that the reset undoes the request toggle
    // in half the seeds
    if (u_copy_a.status_req != seed[0]) begin
      pay_idle = 1'b0;
      wait_status_sent();
    end
    for (int index = 0; index < 3; index++) begin
      check_register(SNAPSHOT_ADDRESS[index], PREVIOUS_VALUE[index]);
    end
    write_register(ADDRESS_IRQ_STATUS, 32'hf, 1'b0);

    start_cross(CROSS_CAPTURE, offset, 1'b0);
    pulse_events(1, 16'ha5a5);
    @(u_copy_a.status_req);
    repeat (offset + lag - 1) @(posedge pclk);
    if (command) begin
      command_decision();
    end else begin
      for (int read = 0; read < 6; read++) begin
        check_snapshot_read((first + read) % 3);
      end
    end
    wait (crosses == cross_target);

    for (int attempt = 0; attempt < 10 && !u_copy_a.u_regs.holdoff; attempt++) begin
      @(posedge pclk);
    end
    write_register(ADDRESS_IRQ_STATUS, 32'hf, 1'b0);
    repeat (4) @(posedge pclk);
    release_resets();
    wait_register(ADDRESS_STATUS, 32'h1, 32'h1, 200);
    repeat (20) @(posedge pclk);
    for (int read = 0; read < 3; read++) begin
      check_snapshot_read(read);
    end
    read_register(ADDRESS_IRQ_STATUS, value);
    if (value != 32'd0) begin
      fail("IRQ_STATUS", $sformatf("IRQ_STATUS %08h after the clear and the core reset (%s)", value, context_text));
    end
  endtask

  // cases
  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    open_case("counter clear across the APB reset");
    for (int offset = 0; offset < 8; offset++) begin
      for (int seed = 0; seed < SEEDS; seed++) begin
        clear_across_apb_reset(offset, seed);
      end
    end
    close_case("counter clear across the APB reset", "at a command edge");

    open_case("configuration capture across the APB reset");
    for (int offset = 0; offset < 6; offset++) begin
      for (int seed = 0; seed < SEEDS; seed++) begin
        enable_across_apb_reset(offset, seed);
      end
    end
    close_case("configuration capture across the APB reset", "at the capture edge");

    open_case("snapshot capture, reads and command across the core reset");
    for (int offset = 2; offset < 8; offset++) begin
      for (int lag = 0; lag < 2; lag++) begin
        for (int command = 0; command < 2; command++) begin
          for (int seed = 0; seed < SEEDS; seed++) begin
            capture_across_core_reset(offset, lag, command[0], seed);
          end
        end
      end
    end
    close_case("snapshot capture, reads and command across the core reset", "at a capture edge");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
