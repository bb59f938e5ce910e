module prx #(
  parameter int WINDOW_LENGTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        smp_valid,
  input  logic        smp_sob,
  input  logic        smp_eob,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst_n;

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
  logic        burst_open;
  logic        desc_valid;
  logic [10:0] desc_base;
  logic [10:0] desc_length;
  logic        desc_pop;
  logic        release_words;
  logic        event_drop;
  logic        event_overrun;
  logic        event_malformed;
  logic [10:0] burst_base;
  logic [10:0] burst_length;
  logic [1:0]  pass_index;
  logic [2:0]  pass_number;
  logic        bank;
  logic [6:0]  seg_count;

  logic        est_start;
  logic        est_done;
  logic        eq_start;
  logic        eq_done;
  logic        eq_nonzero;
  logic        turbo_start;
  logic        turbo_second;
  logic        turbo_first;
  logic        turbo_last;
  logic        turbo_done;
  logic        turbo_crc_ok;
  logic        map_start;
  logic        map_done;
  logic        pay_start;
  logic        pay_ext2_valid;
  logic [7:0]  pay_sequence;
  logic [3:0]  pay_half_count;
  logic        pay_zero_input;
  logic        pay_early_stop;
  logic        pay_read_done;
  logic        pay_idle;
  logic        pay_delivered;
  logic [15:0] pay_delivered_status;

  logic        phase_front;
  logic        phase_decode;
  logic        phase_remap;
  logic        phase_sweep;

  // unit memory requests
  logic        ingest_sb_wr_en;
  logic [10:0] ingest_sb_wr_addr;
  logic [31:0] ingest_sb_wr_data;

  logic        est_sb_rd_en;
  logic [10:0] est_sb_rd_addr;
  logic [31:0] est_sb_rd_data;
  logic        est_seg_wr_en;
  logic [7:0]  est_seg_wr_addr;
  logic [31:0] est_seg_wr_data;

  logic        eq_sb_rd_en;
  logic [10:0] eq_sb_rd_addr;
  logic [31:0] eq_sb_rd_data;
  logic        eq_seg_rd_en;
  logic [7:0]  eq_seg_rd_addr;
  logic        eq_llr_sys_wr_en;
  logic [8:0]  eq_llr_sys_wr_addr;
  logic [31:0] eq_llr_sys_wr_data;
  logic        eq_llr_par_wr_en;
  logic [8:0]  eq_llr_par_wr_addr;
  logic [31:0] eq_llr_par_wr_data;

  logic        map_sb_rd_en;
  logic [10:0] map_sb_rd_addr;
  logic [31:0] map_sb_rd_data;
  logic        map_sb_wr_en;
  logic [10:0] map_sb_wr_addr;
  logic [31:0] map_sb_wr_data;
  logic        map_llr_sys_rd_en;
  logic [8:0]  map_llr_sys_rd_addr;
  logic        map_llr_par_rd_en;
  logic [8:0]  map_llr_par_rd_addr;
  logic        map_ext1_rd_en;
  logic [8:0]  map_ext1_rd_addr;
  logic        map_ext2_rd_en;
  logic [8:0]  map_ext2_rd_addr;

  logic        turbo_llr_sys_rd_en;
  logic [8:0]  turbo_llr_sys_rd_addr;
  logic        turbo_llr_par_rd_en;
  logic [8:0]  turbo_llr_par_rd_addr;
  logic        turbo_llr_par_wr_en;
  logic [8:0]  turbo_llr_par_wr_addr;
  logic [31:0] turbo_llr_par_wr_data;
  logic        turbo_ext1_rd_en;
  logic [8:0]  turbo_ext1_rd_addr;
  logic        turbo_ext1_wr_en;
  logic [8:0]  turbo_ext1_wr_addr;
  logic [31:0] turbo_ext1_wr_data;
  logic        turbo_ext2_rd_en;
  logic [8:0]  turbo_ext2_rd_addr;
  logic        turbo_ext2_wr_en;
  logic [8:0]  turbo_ext2_wr_addr;
  logic [31:0] turbo_ext2_wr_data;

  logic        pay_llr_sys_rd_en;
  logic [8:0]  pay_llr_sys_rd_addr;
  logic        pay_ext1_rd_en;
  logic [8:0]  pay_ext1_rd_addr;
  logic        pay_ext2_rd_en;
  logic [8:0]  pay_ext2_rd_addr;

  // macro ports
  logic        sb_we0    [4];
  logic [8:0]  sb_addr0  [4];
  logic [31:0] sb_wdata0 [4];
  logic        sb_en1    [4];
  logic [8:0]  sb_addr1  [4];
  logic [31:0] sb_rdata1 [4];

  logic [31:0] seg_rdata1;

  logic        llr_sys_en1;
  logic [8:0]  llr_sys_addr1;
  logic [31:0] llr_sys_rdata1;

  logic        llr_par_we0;
  logic [8:0]  llr_par_addr0;
  logic [31:0] llr_par_wdata0;
  logic        llr_par_en1;
  logic [8:0]  llr_par_addr1;
  logic [31:0] llr_par_rdata1;

  logic        ext1_en1;
  logic [8:0]  ext1_addr1;
  logic [31:0] ext1_rdata1;

  logic        ext2_en1;
  logic [8:0]  ext2_addr1;
  logic [31:0] ext2_rdata1;

  logic [1:0]  est_macro [2];
  logic [1:0]  eq_macro  [2];
  logic [1:0]  map_macro [2];

  // core reset
  prx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // register file and sequencer
  prx_apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn           (presetn),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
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

  prx_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .test_mode            (test_mode),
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
    .ingest_open          (burst_open),
    .desc_valid           (desc_valid),
    .desc_base            (desc_base),
    .desc_length          (desc_length),
    .desc_pop             (desc_pop),
    .release_words        (release_words),
    .sample_dropped       (event_drop),
    .burst_overrun        (event_overrun),
    .burst_malformed      (event_malformed),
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

  // the estimator counts passes from 1, and each pass alternates the segment bank
  assign pass_number = {1'b0, pass_index} + 3'd1;
  assign bank        = pass_index[0];

  // units
  prx_ingest u_ingest (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .enable          (ingest_enable),
    .burst_length    (length),
    .smp_valid       (smp_valid),
    .smp_sob         (smp_sob),
    .smp_eob         (smp_eob),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .sb_wr_en        (ingest_sb_wr_en),
    .sb_wr_addr      (ingest_sb_wr_addr),
    .sb_wr_data      (ingest_sb_wr_data),
    .desc_valid      (desc_valid),
    .desc_base       (desc_base),
    .desc_length     (desc_length),
    .desc_pop        (desc_pop),
    .release_words   (release_words),
    .release_length  (burst_length),
    .burst_open      (burst_open),
    .event_drop      (event_drop),
    .event_malformed (event_malformed),
    .event_overrun   (event_overrun)
  );

  prx_estimator u_estimator (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (est_start),
    .done        (est_done),
    .base        (burst_base),
    .length      (burst_length),
    .pass_index  (pass_number),
    .bank        (bank),
    .seg_count   (seg_count),
    .sb_rd_en    (est_sb_rd_en),
    .sb_rd_addr  (est_sb_rd_addr),
    .sb_rd_data  (est_sb_rd_data),
    .seg_wr_en   (est_seg_wr_en),
    .seg_wr_addr (est_seg_wr_addr),
    .seg_wr_data (est_seg_wr_data)
  );

  prx_equalizer u_equalizer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .start             (eq_start),
    .done              (eq_done),
    .base              (burst_base),
    .length            (burst_length),
    .pass_index        (pass_number),
    .bank              (bank),
    .seg_count         (seg_count),
    .nonzero           (eq_nonzero),
    .sb_rd_en          (eq_sb_rd_en),
    .sb_rd_addr        (eq_sb_rd_addr),
    .sb_rd_data        (eq_sb_rd_data),
    .estimator_rd_en   (est_sb_rd_en),
    .estimator_rd_addr (est_sb_rd_addr),
    .seg_rd_en         (eq_seg_rd_en),
    .seg_rd_addr       (eq_seg_rd_addr),
    .seg_rd_data       (seg_rdata1),
    .llr_sys_wr_en     (eq_llr_sys_wr_en),
    .llr_sys_wr_addr   (eq_llr_sys_wr_addr),
    .llr_sys_wr_data   (eq_llr_sys_wr_data),
    .llr_par_wr_en     (eq_llr_par_wr_en),
    .llr_par_wr_addr   (eq_llr_par_wr_addr),
    .llr_par_wr_data   (eq_llr_par_wr_data)
  );

  prx_turbo #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_turbo (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (turbo_start),
    .done            (turbo_done),
    .half_kind       (turbo_second),
    .first_of_burst  (turbo_first),
    .last_iteration  (turbo_last),
    .k_length        (k),
    .f1              (f1),
    .f2              (f2),
    .crc_ok          (turbo_crc_ok),
    .llr_sys_rd_en   (turbo_llr_sys_rd_en),
    .llr_sys_rd_addr (turbo_llr_sys_rd_addr),
    .llr_sys_rd_data (llr_sys_rdata1),
    .llr_par_rd_en   (turbo_llr_par_rd_en),
    .llr_par_rd_addr (turbo_llr_par_rd_addr),
    .llr_par_rd_data (llr_par_rdata1),
    .llr_par_wr_en   (turbo_llr_par_wr_en),
    .llr_par_wr_addr (turbo_llr_par_wr_addr),
    .llr_par_wr_data (turbo_llr_par_wr_data),
    .ext1_rd_en      (turbo_ext1_rd_en),
    .ext1_rd_addr    (turbo_ext1_rd_addr),
    .ext1_rd_data    (ext1_rdata1),
    .ext1_wr_en      (turbo_ext1_wr_en),
    .ext1_wr_addr    (turbo_ext1_wr_addr),
    .ext1_wr_data    (turbo_ext1_wr_data),
    .ext2_rd_en      (turbo_ext2_rd_en),
    .ext2_rd_addr    (turbo_ext2_rd_addr),
    .ext2_rd_data    (ext2_rdata1),
    .ext2_wr_en      (turbo_ext2_wr_en),
    .ext2_wr_addr    (turbo_ext2_wr_addr),
    .ext2_wr_data    (turbo_ext2_wr_data)
  );

  prx_soft_mapper u_soft_mapper (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (map_start),
    .done            (map_done),
    .base            (burst_base),
    .length          (burst_length),
    .ext2_valid      (pay_ext2_valid),
    .sb_rd_en        (map_sb_rd_en),
    .sb_rd_addr      (map_sb_rd_addr),
    .sb_rd_data      (map_sb_rd_data),
    .sb_wr_en        (map_sb_wr_en),
    .sb_wr_addr      (map_sb_wr_addr),
    .sb_wr_data      (map_sb_wr_data),
    .ingest_wr_en    (ingest_sb_wr_en),
    .ingest_wr_addr  (ingest_sb_wr_addr),
    .llr_sys_rd_en   (map_llr_sys_rd_en),
    .llr_sys_rd_addr (map_llr_sys_rd_addr),
    .llr_sys_rd_data (llr_sys_rdata1),
    .ext1_rd_en      (map_ext1_rd_en),
    .ext1_rd_addr    (map_ext1_rd_addr),
    .ext1_rd_data    (ext1_rdata1),
    .ext2_rd_en      (map_ext2_rd_en),
    .ext2_rd_addr    (map_ext2_rd_addr),
    .ext2_rd_data    (ext2_rdata1),
    .llr_par_rd_en   (map_llr_par_rd_en),
    .llr_par_rd_addr (map_llr_par_rd_addr),
    .llr_par_rd_data (llr_par_rdata1)
  );

  prx_payload u_payload (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .start            (pay_start),
    .k                (k),
    .ext2_valid       (pay_ext2_valid),
    .sequence_number  (pay_sequence),
    .half_count       (pay_half_count),
    .zero_input       (pay_zero_input),
    .early_stop       (pay_early_stop),
    .read_done        (pay_read_done),
    .idle             (pay_idle),
    .delivered        (pay_delivered),
    .delivered_status (pay_delivered_status),
    .llr_sys_rd_en    (pay_llr_sys_rd_en),
    .llr_sys_rd_addr  (pay_llr_sys_rd_addr),
    .llr_sys_rd_data  (llr_sys_rdata1),
    .ext1_rd_en       (pay_ext1_rd_en),
    .ext1_rd_addr     (pay_ext1_rd_addr),
    .ext1_rd_data     (ext1_rdata1),
    .ext2_rd_en       (pay_ext2_rd_en),
    .ext2_rd_addr     (pay_ext2_rd_addr),
    .ext2_rd_data     (ext2_rdata1),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

  // sample buffer steering, word a in macro a mod 4 at row a div 4
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic ingest_hit;
      logic map_write_hit;
      logic est_hit;
      logic eq_hit;
      logic map_read_hit;
      ingest_hit    = ingest_sb_wr_en && (ingest_sb_wr_addr[1:0] == 2'(macro));
      map_write_hit = phase_remap && map_sb_wr_en && (map_sb_wr_addr[1:0] == 2'(macro));
      est_hit       = phase_front && est_sb_rd_en && (est_sb_rd_addr[1:0] == 2'(macro));
      eq_hit        = phase_front && eq_sb_rd_en && (eq_sb_rd_addr[1:0] == 2'(macro));
      map_read_hit  = phase_remap && map_sb_rd_en && (map_sb_rd_addr[1:0] == 2'(macro));

      sb_we0[macro]    = ingest_hit || map_write_hit;
      sb_addr0[macro]  = ingest_hit ? ingest_sb_wr_addr[10:2] : map_sb_wr_addr[10:2];
      sb_wdata0[macro] = ingest_hit ? ingest_sb_wr_data : map_sb_wr_data;

      sb_en1[macro] = est_hit || eq_hit || map_read_hit;
      if (eq_hit) begin
        sb_addr1[macro] = eq_sb_rd_addr[10:2];
      end else if (est_hit) begin
        sb_addr1[macro] = est_sb_rd_addr[10:2];
      end else begin
        sb_addr1[macro] = map_sb_rd_addr[10:2];
      end
    end
  end

  // read data comes back from the macro that was read two cycles earlier
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_macro[0] <= 2'd0;
      est_macro[1] <= 2'd0;
      eq_macro[0]  <= 2'd0;
      eq_macro[1]  <= 2'd0;
      map_macro[0] <= 2'd0;
      map_macro[1] <= 2'd0;
    end else begin
      est_macro[0] <= est_sb_rd_addr[1:0];
      est_macro[1] <= est_macro[0];
      eq_macro[0]  <= eq_sb_rd_addr[1:0];
      eq_macro[1]  <= eq_macro[0];
      map_macro[0] <= map_sb_rd_addr[1:0];
      map_macro[1] <= map_macro[0];
    end
  end

  assign est_sb_rd_data = sb_rdata1[est_macro[1]];
  assign eq_sb_rd_data  = sb_rdata1[eq_macro[1]];
  assign map_sb_rd_data = sb_rdata1[map_macro[1]];

  // decoder memories by phase
  always_comb begin
    llr_sys_en1   = 1'b0;
    llr_sys_addr1 = pay_llr_sys_rd_addr;
    ext1_en1      = 1'b0;
    ext1_addr1    = pay_ext1_rd_addr;
    ext2_en1      = 1'b0;
    ext2_addr1    = pay_ext2_rd_addr;
    llr_par_en1   = 1'b0;
    llr_par_addr1 = map_llr_par_rd_addr;
    if (phase_decode) begin
      llr_sys_en1   = turbo_llr_sys_rd_en;
      llr_sys_addr1 = turbo_llr_sys_rd_addr;
      ext1_en1      = turbo_ext1_rd_en;
      ext1_addr1    = turbo_ext1_rd_addr;
      ext2_en1      = turbo_ext2_rd_en;
      ext2_addr1    = turbo_ext2_rd_addr;
      llr_par_en1   = turbo_llr_par_rd_en;
      llr_par_addr1 = turbo_llr_par_rd_addr;
    end else if (phase_remap) begin
      llr_sys_en1   = map_llr_sys_rd_en;
      llr_sys_addr1 = map_llr_sys_rd_addr;
      ext1_en1      = map_ext1_rd_en;
      ext1_addr1    = map_ext1_rd_addr;
      ext2_en1      = map_ext2_rd_en;
      ext2_addr1    = map_ext2_rd_addr;
      llr_par_en1   = map_llr_par_rd_en;
    end else if (phase_sweep) begin
      llr_sys_en1 = pay_llr_sys_rd_en;
      ext1_en1    = pay_ext1_rd_en;
      ext2_en1    = pay_ext2_rd_en;
    end
  end

  assign llr_par_we0    = phase_decode ? turbo_llr_par_wr_en : (phase_front && eq_llr_par_wr_en);
  assign llr_par_addr0  = phase_decode ? turbo_llr_par_wr_addr : eq_llr_par_wr_addr;
  assign llr_par_wdata0 = phase_decode ? turbo_llr_par_wr_data : eq_llr_par_wr_data;

  // memories
  prx_sram_512x32 u_sb0 (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (sb_we0[0]),
    .addr0  (sb_addr0[0]),
    .wdata0 (sb_wdata0[0]),
    .en1    (sb_en1[0]),
    .addr1  (sb_addr1[0]),
    .rdata1 (sb_rdata1[0])
  );

  prx_sram_512x32 u_sb1 (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (sb_we0[1]),
    .addr0  (sb_addr0[1]),
    .wdata0 (sb_wdata0[1]),
    .en1    (sb_en1[1]),
    .addr1  (sb_addr1[1]),
    .rdata1 (sb_rdata1[1])
  );

  prx_sram_512x32 u_sb2 (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (sb_we0[2]),
    .addr0  (sb_addr0[2]),
    .wdata0 (sb_wdata0[2]),
    .en1    (sb_en1[2]),
    .addr1  (sb_addr1[2]),
    .rdata1 (sb_rdata1[2])
  );

  prx_sram_512x32 u_sb3 (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (sb_we0[3]),
    .addr0  (sb_addr0[3]),
    .wdata0 (sb_wdata0[3]),
    .en1    (sb_en1[3]),
    .addr1  (sb_addr1[3]),
    .rdata1 (sb_rdata1[3])
  );

  prx_sram_512x32 u_llr_sys (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (eq_llr_sys_wr_en),
    .addr0  (eq_llr_sys_wr_addr),
    .wdata0 (eq_llr_sys_wr_data),
    .en1    (llr_sys_en1),
    .addr1  (llr_sys_addr1),
    .rdata1 (llr_sys_rdata1)
  );

  prx_sram_512x32 u_llr_par (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (llr_par_we0),
    .addr0  (llr_par_addr0),
    .wdata0 (llr_par_wdata0),
    .en1    (llr_par_en1),
    .addr1  (llr_par_addr1),
    .rdata1 (llr_par_rdata1)
  );

  prx_sram_512x32 u_ext1 (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (turbo_ext1_wr_en),
    .addr0  (turbo_ext1_wr_addr),
    .wdata0 (turbo_ext1_wr_data),
    .en1    (ext1_en1),
    .addr1  (ext1_addr1),
    .rdata1 (ext1_rdata1)
  );

  prx_sram_512x32 u_ext2 (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (turbo_ext2_wr_en),
    .addr0  (turbo_ext2_wr_addr),
    .wdata0 (turbo_ext2_wr_data),
    .en1    (ext2_en1),
    .addr1  (ext2_addr1),
    .rdata1 (ext2_rdata1)
  );

  prx_sram_256x32 u_seg (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .we0    (est_seg_wr_en),
    .addr0  (est_seg_wr_addr),
    .wdata0 (est_seg_wr_data),
    .en1    (eq_seg_rd_en),
    .addr1  (eq_seg_rd_addr),
    .rdata1 (seg_rdata1)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
