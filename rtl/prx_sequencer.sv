module prx_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        ctrl_enable,
  input  logic [11:0] cfg_k,
  input  logic [9:0]  cfg_f1,
  input  logic [9:0]  cfg_f2,
  input  logic        cmd_request,
  output logic        cmd_ack,
  output logic        status_req,
  input  logic        status_ack,
  output logic        snap_ready,
  output logic        snap_enabled,
  output logic        snap_idle,
  output logic [15:0] snap_burst_count,
  output logic [15:0] snap_drop_samples,
  output logic [15:0] snap_drop_bursts,
  output logic [15:0] snap_last_status,
  output logic [3:0]  snap_events,

  output logic [11:0] k,
  output logic [9:0]  f1,
  output logic [9:0]  f2,
  output logic [10:0] length,

  output logic        ingest_enable,
  input  logic        ingest_open,
  input  logic        desc_valid,
  input  logic [10:0] desc_base,
  input  logic [10:0] desc_length,
  output logic        desc_pop,
  output logic        release_words,
  input  logic        sample_dropped,
  input  logic        burst_overrun,
  input  logic        burst_malformed,

  output logic [10:0] burst_base,
  output logic [10:0] burst_length,
  output logic [1:0]  pass_index,

  output logic        est_start,
  input  logic        est_done,
  output logic        eq_start,
  input  logic        eq_done,
  input  logic        eq_nonzero,
  output logic        turbo_start,
  output logic        turbo_second,
  output logic        turbo_first,
  output logic        turbo_last,
  input  logic        turbo_done,
  input  logic        turbo_crc_ok,
  output logic        map_start,
  input  logic        map_done,

  output logic        pay_start,
  output logic        pay_ext2_valid,
  output logic [7:0]  pay_sequence,
  output logic [3:0]  pay_half_count,
  output logic        pay_zero_input,
  output logic        pay_early_stop,
  input  logic        pay_read_done,
  input  logic        pay_idle,
  input  logic        pay_delivered,
  input  logic [15:0] pay_delivered_status,

  output logic        phase_front,
  output logic        phase_decode,
  output logic        phase_remap,
  output logic        phase_sweep
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ESTIMATE,
    STATE_EQUALIZE,
    STATE_FRONT,
    STATE_HALF,
    STATE_REMAP,
    STATE_SWEEP_WAIT,
    STATE_SWEEP
  } state_t;

  localparam logic [4:0] EDGE_HOLDOFF = 5'd4;
  localparam logic [4:0] ARMED_COUNT  = 5'd31;

  logic       apb_released;
  logic       apb_alive;
  logic [4:0] settle_count;
  logic       holdoff;
  logic       armed;

  logic       enable_sync;
  logic       enable_seen;
  logic       enable_request;
  logic       enabled;
  logic       deriving;
  logic [1:0] derive_settle;
  logic [11:0] derive_remainder;
  logic [10:0] derive_length;
  logic       idle;

  logic       cmd_sync;
  logic       cmd_seen;
  logic       cmd_waiting;
  logic       cmd_sent;
  logic       cmd_edge;

  logic       ack_sync;
  logic       status_busy;
  logic       resend;
  logic       status_changed;
  logic       send;

  logic [15:0] burst_count;
  logic [15:0] drop_samples;
  logic [15:0] drop_bursts;
  logic [15:0] last_status;
  logic [3:0]  events_pending;
  logic [3:0]  events_new;

  state_t     state;
  logic [1:0] half_index;
  logic [3:0] half_count;
  logic       nonzero;
  logic       est_finished;
  logic       eq_finished;
  logic       front_finished;
  logic       early_stop;
  logic       ext2_written;
  logic [7:0] sequence_number;

  // indicator of the APB reset and settling after either reset
  prx_reset_sync u_apb_reset_seen (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_released)
  );

  // presetn clears the indicator at any moment, so its fall is synchronized before it fans out
  prx_sync #(.WIDTH(1)) u_apb_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_released),
    .q     (apb_alive)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
    end else if (!apb_alive) begin
      settle_count <= 5'd0;
    end else if (settle_count != ARMED_COUNT) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign holdoff = !apb_alive || (settle_count < EDGE_HOLDOFF);
  assign armed   = settle_count == ARMED_COUNT;

  // synchronizers from the APB side
  prx_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  prx_sync #(.WIDTH(1)) u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_request),
    .q     (cmd_sync)
  );

  prx_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (ack_sync)
  );

  // enable and configuration capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request <= 1'b0;
    end else if (!enable_sync) begin
      enable_request <= 1'b0;
    end else if (!holdoff && !enable_seen) begin
      enable_request <= 1'b1;
    end else if (enable_request && idle && armed) begin
      enable_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k  <= 12'd0;
      f1 <= 10'd0;
      f2 <= 10'd0;
    end else if (enable_request && idle && armed) begin
      k  <= cfg_k;
      f1 <= cfg_f1;
      f2 <= cfg_f2;
    end
  end

  // burst length by repeated subtraction, 16 symbols for every 15 data symbols
  // presetn clears the configuration at any moment, so a derivation lasts at least four cycles,
  // by which time ENABLE, cleared by the same reset, has crossed and stopped it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deriving         <= 1'b0;
      derive_settle    <= 2'd0;
      derive_remainder <= 12'd0;
      derive_length    <= 11'd0;
      length           <= 11'd0;
      enabled          <= 1'b0;
    end else if (!enable_sync) begin
      deriving <= 1'b0;
      enabled  <= 1'b0;
    end else if (enable_request && idle && armed) begin
      deriving         <= 1'b1;
      derive_settle    <= 2'd3;
      derive_remainder <= {1'b0, cfg_k[11:1]} - 12'd6;
      derive_length    <= 11'd32;
    end else if (deriving) begin
      if (derive_settle != 2'd0) begin
        derive_settle <= derive_settle - 2'd1;
      end
      if (derive_remainder >= 12'd15) begin
        derive_remainder <= derive_remainder - 12'd15;
        derive_length    <= derive_length + 11'd16;
      end else if (derive_settle == 2'd0) begin
        deriving <= 1'b0;
        enabled  <= 1'b1;
        if (derive_remainder != 12'd0) begin
          length <= derive_length + derive_remainder[10:0] + 11'd1;
        end else begin
          length <= derive_length;
        end
      end
    end
  end

  assign ingest_enable = enabled;
  assign idle = (state == STATE_IDLE) && !desc_valid && pay_idle && !ingest_open;

  // Commands use a four-phase handshake, and only a rising request is a command. presetn clears
  // the request at any moment, and its fall is followed without acting on it, so no command is
  // made or repeated by the reset, whichever crossing arrives first.
  assign cmd_edge = !holdoff && !cmd_waiting && cmd_sync && !cmd_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen    <= 1'b0;
      cmd_ack     <= 1'b0;
      cmd_waiting <= 1'b0;
      cmd_sent    <= 1'b0;
    end else if (holdoff) begin
      cmd_seen    <= cmd_sync;
      cmd_ack     <= cmd_sync;
      cmd_waiting <= 1'b0;
      cmd_sent    <= 1'b0;
    end else if (cmd_edge) begin
      cmd_seen    <= cmd_sync;
      cmd_waiting <= 1'b1;
    end else if (cmd_waiting) begin
      if (cmd_sent && !status_busy) begin
        cmd_ack     <= cmd_seen;
        cmd_waiting <= 1'b0;
        cmd_sent    <= 1'b0;
      end else if (send) begin
        cmd_sent <= 1'b1;
      end
    end else if (!cmd_sync && cmd_seen) begin
      cmd_seen <= 1'b0;
      cmd_ack  <= 1'b0;
    end
  end

  // counters, cleared by the command
  assign events_new = {pay_delivered && !pay_delivered_status[0], burst_malformed, burst_overrun, pay_delivered};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count  <= 16'd0;
      drop_samples <= 16'd0;
      drop_bursts  <= 16'd0;
      last_status  <= 16'd0;
    end else begin
      if (cmd_edge) begin
        burst_count  <= {15'd0, pay_delivered};
        drop_samples <= {15'd0, sample_dropped};
        drop_bursts  <= {15'd0, burst_overrun || burst_malformed};
      end else begin
        burst_count  <= burst_count + {15'd0, pay_delivered};
        drop_samples <= drop_samples + {15'd0, sample_dropped};
        drop_bursts  <= drop_bursts + {15'd0, burst_overrun || burst_malformed};
      end
      if (pay_delivered) begin
        last_status <= pay_delivered_status;
      end
    end
  end

  // status snapshot and request
  assign status_busy = status_req != ack_sync;

  assign status_changed = resend
                       || (cmd_waiting && !cmd_sent)
                       || (events_pending != 4'd0)
                       || (snap_enabled != enabled)
                       || (snap_idle != idle)
                       || (snap_burst_count != burst_count)
                       || (snap_drop_samples != drop_samples)
                       || (snap_drop_bursts != drop_bursts)
                       || (snap_last_status != last_status);

  assign send = armed && !status_busy && status_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend <= 1'b1;
    end else if (holdoff) begin
      resend <= 1'b1;
    end else if (send) begin
      resend <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_pending <= 4'd0;
    end else if (send) begin
      events_pending <= events_new;
    end else begin
      events_pending <= events_pending | events_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (send) begin
      status_req <= !status_req;
    end
  end

  // only an armed core sends, so every snapshot reports it ready
  assign snap_ready = 1'b1;

  // the snapshot has no reset, so that core_rst_n never changes it under the APB side's capture
  always_ff @(posedge clk) begin
    if (send) begin
      snap_enabled      <= enabled;
      snap_idle         <= idle;
      snap_burst_count  <= burst_count;
      snap_drop_samples <= drop_samples;
      snap_drop_bursts  <= drop_bursts;
      snap_last_status  <= last_status;
      snap_events       <= events_pending;
    end
  end

  // burst schedule
  assign front_finished = (est_finished || est_done) && (eq_finished || eq_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      desc_pop        <= 1'b0;
      release_words   <= 1'b0;
      est_start       <= 1'b0;
      eq_start        <= 1'b0;
      turbo_start     <= 1'b0;
      map_start       <= 1'b0;
      pay_start       <= 1'b0;
      burst_base      <= 11'd0;
      burst_length    <= 11'd0;
      pass_index      <= 2'd0;
      half_index      <= 2'd0;
      half_count      <= 4'd0;
      nonzero         <= 1'b0;
      est_finished    <= 1'b0;
      eq_finished     <= 1'b0;
      early_stop      <= 1'b0;
      ext2_written    <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      desc_pop      <= 1'b0;
      release_words <= 1'b0;
      est_start     <= 1'b0;
      eq_start      <= 1'b0;
      turbo_start   <= 1'b0;
      map_start     <= 1'b0;
      pay_start     <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (desc_valid) begin
            desc_pop     <= 1'b1;
            burst_base   <= desc_base;
            burst_length <= desc_length;
            pass_index   <= 2'd0;
            half_index   <= 2'd0;
            half_count   <= 4'hf;
            early_stop   <= 1'b0;
            ext2_written <= 1'b0;
            est_start    <= 1'b1;
            state        <= STATE_ESTIMATE;
          end
        end

        STATE_ESTIMATE: begin
          if (est_done) begin
            eq_start <= 1'b1;
            state    <= STATE_EQUALIZE;
          end
        end

        STATE_EQUALIZE: begin
          if (eq_done) begin
            nonzero     <= eq_nonzero;
            turbo_start <= 1'b1;
            state       <= STATE_HALF;
          end
        end

        STATE_FRONT: begin
          if (est_done) begin
            est_finished <= 1'b1;
          end
          if (eq_done) begin
            eq_finished <= 1'b1;
            nonzero     <= eq_nonzero;
          end
          if (front_finished) begin
            est_finished <= 1'b0;
            eq_finished  <= 1'b0;
            turbo_start  <= 1'b1;
            state        <= STATE_HALF;
          end
        end

        STATE_HALF: begin
          if (turbo_done) begin
            half_count <= half_count + 4'd1;
            if (half_index[0]) begin
              ext2_written <= 1'b1;
            end
            if (!half_index[0] && turbo_crc_ok && nonzero) begin
              early_stop <= 1'b1;
              state      <= STATE_SWEEP_WAIT;
            end else if (half_index != 2'd3) begin
              half_index  <= half_index + 2'd1;
              turbo_start <= 1'b1;
            end else if (pass_index == 2'd3) begin
              state <= STATE_SWEEP_WAIT;
            end else begin
              map_start <= 1'b1;
              state     <= STATE_REMAP;
            end
          end
        end

        STATE_REMAP: begin
          if (map_done) begin
            pass_index <= pass_index + 2'd1;
            half_index <= 2'd0;
            est_start  <= 1'b1;
            eq_start   <= 1'b1;
            state      <= STATE_FRONT;
          end
        end

        STATE_SWEEP_WAIT: begin
          if (pay_idle) begin
            release_words <= 1'b1;
            pay_start     <= 1'b1;
            state         <= STATE_SWEEP;
          end
        end

        STATE_SWEEP: begin
          if (pay_read_done) begin
            sequence_number <= sequence_number + 8'd1;
            state           <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign turbo_second = half_index[0];
  assign turbo_first  = (pass_index == 2'd0) && (half_index == 2'd0);
  assign turbo_last   = half_index[1];

  assign pay_ext2_valid = ext2_written;
  assign pay_sequence   = sequence_number;
  assign pay_half_count = half_count;
  assign pay_zero_input = !nonzero;
  assign pay_early_stop = early_stop;

  // phases for the memory steering
  assign phase_front  = (state == STATE_ESTIMATE) || (state == STATE_EQUALIZE) || (state == STATE_FRONT);
  assign phase_decode = state == STATE_HALF;
  assign phase_remap  = state == STATE_REMAP;
  assign phase_sweep  = state == STATE_SWEEP;

endmodule
