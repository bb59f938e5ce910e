module prx_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic        test_mode,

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

  output logic        ctrl_enable,
  output logic [11:0] cfg_k,
  output logic [9:0]  cfg_f1,
  output logic [9:0]  cfg_f2,
  output logic        cmd_request,
  input  logic        cmd_ack,

  input  logic        status_req,
  output logic        status_ack,
  input  logic        snap_ready,
  input  logic        snap_enabled,
  input  logic        snap_idle,
  input  logic [15:0] snap_burst_count,
  input  logic [15:0] snap_drop_samples,
  input  logic [15:0] snap_drop_bursts,
  input  logic [15:0] snap_last_status,
  input  logic [3:0]  snap_events
);

  localparam logic [31:0] ID_VALUE = 32'h5052_0001;

  localparam logic [9:0] INDEX_CTRL        = 10'd0;
  localparam logic [9:0] INDEX_STATUS      = 10'd1;
  localparam logic [9:0] INDEX_FORMAT      = 10'd2;
  localparam logic [9:0] INDEX_QPP         = 10'd3;
  localparam logic [9:0] INDEX_IRQ_STATUS  = 10'd4;
  localparam logic [9:0] INDEX_IRQ_ENABLE  = 10'd5;
  localparam logic [9:0] INDEX_COMMAND     = 10'd6;
  localparam logic [9:0] INDEX_BURST_COUNT = 10'd7;
  localparam logic [9:0] INDEX_DROP_COUNT  = 10'd8;
  localparam logic [9:0] INDEX_LAST_STATUS = 10'd9;
  localparam logic [9:0] INDEX_ID          = 10'd10;

  logic       rst_n;
  logic       core_released;
  logic       core_alive;
  logic [2:0] holdoff_count;
  logic       holdoff;

  logic       req_crossed;
  logic [1:0] req_delay;
  logic       req_sync;
  logic       req_seen;
  logic       capture;
  logic       ack_sync;

  logic        core_ready;
  logic        core_enabled;
  logic        core_idle;
  logic [15:0] burst_count;
  logic [15:0] drop_samples;
  logic [15:0] drop_bursts;
  logic [15:0] last_status;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  logic        ready_seen;
  logic        enabled_seen;
  logic        idle_seen;
  logic        command_busy;
  logic        config_open;

  logic [9:0]  index;
  logic        decode;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic        error_next;
  logic [31:0] rdata_next;
  logic        write_commit;
  logic        write_byte0;
  logic        enable_rise;

  // reset and the core reset indicator
  prx_reset_sync u_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  prx_reset_sync u_core_reset_seen (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_released)
  );

  // core_rst_n clears the indicator at any moment, so its fall is synchronized before it fans out
  prx_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_released),
    .q     (core_alive)
  );

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 3'd4;
    end else if (!core_alive) begin
      holdoff_count <= 3'd4;
    end else if (holdoff_count != 3'd0) begin
      holdoff_count <= holdoff_count - 3'd1;
    end
  end

  assign holdoff = !core_alive || (holdoff_count != 3'd0);

  // synchronizers from the core
  prx_sync #(.WIDTH(1)) u_req_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (req_crossed)
  );

  // core_rst_n clears the request toggle and the indicator together, so the toggle is two flops
  // later than the indicator, and a toggle undone by the reset never captures a snapshot again
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req_delay <= 2'd0;
    end else begin
      req_delay <= {req_delay[0], req_crossed};
    end
  end

  assign req_sync = req_delay[1];

  prx_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  // status request edge
  assign capture = !holdoff && (req_sync != req_seen);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign status_ack = req_seen;

  // status snapshot copy
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready   <= 1'b0;
      core_enabled <= 1'b0;
      core_idle    <= 1'b0;
      burst_count  <= 16'd0;
      drop_samples <= 16'd0;
      drop_bursts  <= 16'd0;
      last_status  <= 16'd0;
    end else if (holdoff) begin
      core_ready   <= 1'b0;
      core_enabled <= 1'b0;
      core_idle    <= 1'b0;
      burst_count  <= 16'd0;
      drop_samples <= 16'd0;
      drop_bursts  <= 16'd0;
      last_status  <= 16'd0;
    end else if (capture) begin
      core_ready   <= snap_ready;
      core_enabled <= snap_enabled;
      core_idle    <= snap_idle;
      burst_count  <= snap_burst_count;
      drop_samples <= snap_drop_samples;
      drop_bursts  <= snap_drop_bursts;
      last_status  <= snap_last_status;
    end
  end

  // the flags drop as soon as the core reset is seen, a cycle before the copies clear
  assign ready_seen   = core_ready && !holdoff;
  assign enabled_seen = core_enabled && !holdoff;
  assign idle_seen    = core_idle && !holdoff;
  assign command_busy = cmd_request || ack_sync;
  assign config_open  = !ctrl_enable && ready_seen && !enabled_seen && idle_seen;

  // decode in the setup phase
  assign index  = apb_paddr[11:2];
  assign decode = apb_psel && !(apb_penable && apb_pready);
  assign mapped = index <= INDEX_ID;

  always_comb begin
    case (index)
      INDEX_STATUS,
      INDEX_BURST_COUNT,
      INDEX_DROP_COUNT,
      INDEX_LAST_STATUS,
      INDEX_ID: read_only = 1'b1;
      default:  read_only = 1'b0;
    endcase
  end

  assign enable_rise = apb_pstrb[0] && apb_pwdata[0] && !ctrl_enable;

  always_comb begin
    case (index)
      INDEX_CTRL:    refused = enable_rise && !config_open;
      INDEX_FORMAT,
      INDEX_QPP:     refused = !config_open;
      INDEX_COMMAND: refused = command_busy || !ready_seen;
      default:       refused = 1'b0;
    endcase
  end

  assign error_next = !mapped || (apb_pwrite && (read_only || refused));

  always_comb begin
    rdata_next = 32'd0;
    if (!apb_pwrite) begin
      case (index)
        INDEX_CTRL:        rdata_next[0]     = ctrl_enable;
        INDEX_STATUS:      rdata_next[4:0]   = {config_open, command_busy, idle_seen, enabled_seen, ready_seen};
        INDEX_FORMAT:      rdata_next[11:0]  = cfg_k;
        INDEX_QPP:         rdata_next        = {6'd0, cfg_f2, 6'd0, cfg_f1};
        INDEX_IRQ_STATUS:  rdata_next[3:0]   = irq_status;
        INDEX_IRQ_ENABLE:  rdata_next[3:0]   = irq_enable;
        INDEX_BURST_COUNT: rdata_next[15:0]  = burst_count;
        INDEX_DROP_COUNT:  rdata_next        = {drop_bursts, drop_samples};
        INDEX_LAST_STATUS: rdata_next[15:0]  = last_status;
        INDEX_ID:          rdata_next        = ID_VALUE;
        default:           rdata_next        = 32'd0;
      endcase
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= 1'b1;
      if (decode) begin
        apb_pslverr <= error_next;
        apb_prdata  <= rdata_next;
      end
    end
  end

  // register writes in the access phase
  assign write_commit = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;
  assign write_byte0  = write_commit && apb_pstrb[0];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      cfg_k       <= 12'd0;
      cfg_f1      <= 10'd0;
      cfg_f2      <= 10'd0;
      irq_enable  <= 4'd0;
    end else if (write_commit) begin
      case (index)
        INDEX_CTRL: begin
          if (apb_pstrb[0]) begin
            ctrl_enable <= apb_pwdata[0];
          end
        end
        INDEX_FORMAT: begin
          if (apb_pstrb[0]) begin
            cfg_k[7:0] <= apb_pwdata[7:0];
          end
          if (apb_pstrb[1]) begin
            cfg_k[11:8] <= apb_pwdata[11:8];
          end
        end
        INDEX_QPP: begin
          if (apb_pstrb[0]) begin
            cfg_f1[7:0] <= apb_pwdata[7:0];
          end
          if (apb_pstrb[1]) begin
            cfg_f1[9:8] <= apb_pwdata[9:8];
          end
          if (apb_pstrb[2]) begin
            cfg_f2[7:0] <= apb_pwdata[23:16];
          end
          if (apb_pstrb[3]) begin
            cfg_f2[9:8] <= apb_pwdata[25:24];
          end
        end
        INDEX_IRQ_ENABLE: begin
          if (apb_pstrb[0]) begin
            irq_enable <= apb_pwdata[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // command request, held until the core acknowledges it
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_request <= 1'b0;
    end else if (ack_sync) begin
      cmd_request <= 1'b0;
    end else if (write_byte0 && (index == INDEX_COMMAND) && apb_pwdata[0]) begin
      cmd_request <= 1'b1;
    end
  end

  // interrupt status, a core event wins over a clear in the same cycle
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
    end else begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (capture && snap_events[bit_index]) begin
          irq_status[bit_index] <= 1'b1;
        end else if (write_byte0 && (index == INDEX_IRQ_STATUS) && apb_pwdata[bit_index]) begin
          irq_status[bit_index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
