module prx_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [10:0] burst_length,

  input  logic        smp_valid,
  input  logic        smp_sob,
  input  logic        smp_eob,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  output logic        sb_wr_en,
  output logic [10:0] sb_wr_addr,
  output logic [31:0] sb_wr_data,

  output logic        desc_valid,
  output logic [10:0] desc_base,
  output logic [10:0] desc_length,
  input  logic        desc_pop,

  input  logic        release_words,
  input  logic [10:0] release_length,

  output logic        burst_open,
  output logic        event_drop,
  output logic        event_malformed,
  output logic        event_overrun
);

  localparam int QueueDepth = 4;

  // sync word signs, bit i set where the axis value of symbol i is -3
  localparam logic [23:0] SyncNegativeI = 24'b101010110011010011010010;
  localparam logic [23:0] SyncNegativeQ = 24'b011001100101001010110100;

  logic        in_valid;
  logic        in_sob;
  logic        in_eob;
  logic [9:0]  in_i;
  logic [9:0]  in_q;

  logic        open;
  logic        dropping;
  logic [10:0] base;
  logic [10:0] write_pointer;
  logic [10:0] position;
  logic [11:0] free_words;

  logic [10:0] queue_base [QueueDepth];
  logic [10:0] queue_length [QueueDepth];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  // input register, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sob <= 1'b0;
      in_eob <= 1'b0;
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_valid <= smp_valid;
      in_sob <= smp_sob;
      in_eob <= smp_eob;
      in_i <= smp_i;
      in_q <= smp_q;
    end
  end

  // framing, worked through in order for the registered sample
  logic        open_next;
  logic        dropping_next;
  logic [10:0] base_next;
  logic [10:0] pointer_next;
  logic [10:0] position_next;
  logic [11:0] free_next;
  logic        in_burst;
  logic [10:0] sample_position;
  logic        store;
  logic        drop;
  logic        push;
  logic        malformed;
  logic        overrun;
  logic        queue_full;
  logic        pop;

  assign queue_full = queue_count == 3'(QueueDepth);
  assign pop = desc_pop && desc_valid;

  always_comb begin
    open_next = open;
    dropping_next = dropping;
    base_next = base;
    pointer_next = write_pointer;
    position_next = position;
    free_next = free_words;
    in_burst = 1'b0;
    store = 1'b0;
    drop = 1'b0;
    push = 1'b0;
    malformed = 1'b0;
    overrun = 1'b0;

    if (release_words) begin
      free_next = free_next + {1'b0, release_length};
    end

    // a start while a burst is open discards the open one
    if (in_valid && in_sob && open) begin
      if (dropping) begin
        overrun = 1'b1;
      end else begin
        malformed = 1'b1;
        free_next = free_next + {1'b0, write_pointer - base};
        pointer_next = base;
      end
      open_next = 1'b0;
    end

    if (in_valid && in_sob && enable) begin
      open_next = 1'b1;
      dropping_next = queue_full;
      base_next = pointer_next;
      position_next = '0;
    end

    in_burst = in_valid && open_next && (in_sob ? enable : open);
    sample_position = position_next;

    if (in_burst && sample_position < burst_length) begin
      position_next = sample_position + 11'd1;
      if (dropping_next) begin
        drop = 1'b1;
      end else if (free_next == 12'd0) begin
        drop = 1'b1;
        dropping_next = 1'b1;
        free_next = free_next + {1'b0, pointer_next - base_next};
        pointer_next = base_next;
      end else begin
        store = 1'b1;
        pointer_next = pointer_next + 11'd1;
        free_next = free_next - 12'd1;
      end
    end

    if (in_burst && in_eob) begin
      open_next = 1'b0;
      if (dropping_next) begin
        overrun = 1'b1;
      end else if (position_next != burst_length || sample_position >= burst_length) begin
        malformed = 1'b1;
        free_next = free_next + {1'b0, pointer_next - base_next};
        pointer_next = base_next;
      end else begin
        push = 1'b1;
      end
    end
  end

  // burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      dropping <= 1'b0;
      base <= '0;
      write_pointer <= '0;
      position <= '0;
      free_words <= 12'd2048;
    end else begin
      open <= open_next;
      dropping <= dropping_next;
      base <= base_next;
      write_pointer <= pointer_next;
      position <= position_next;
      free_words <= free_next;
    end
  end

  // sample buffer write
  logic       known;
  logic [4:0] sync_index;
  logic       negative_i;
  logic       negative_q;
  logic [5:0] soft_i;
  logic [5:0] soft_q;

  assign known = sample_position < 11'd26 || sample_position[3:0] == 4'd0;
  assign sync_index = sample_position[4:0];
  assign negative_i = sample_position < 11'd24 && SyncNegativeI[sync_index];
  assign negative_q = sample_position < 11'd24 && SyncNegativeQ[sync_index];
  assign soft_i = !known ? 6'd0 : (negative_i ? -6'sd24 : 6'sd24);
  assign soft_q = !known ? 6'd0 : (negative_q ? -6'sd24 : 6'sd24);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_wr_en <= 1'b0;
      sb_wr_addr <= '0;
      sb_wr_data <= '0;
    end else begin
      sb_wr_en <= store;
      sb_wr_addr <= base_next + sample_position;
      sb_wr_data <= {soft_q, soft_i, in_q, in_i};
    end
  end

  // descriptor queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < QueueDepth; entry++) begin
        queue_base[entry] <= '0;
        queue_length[entry] <= '0;
      end
    end else begin
      if (push) begin
        queue_base[queue_tail] <= base_next;
        queue_length[queue_tail] <= burst_length;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign desc_valid = queue_count != 3'd0;
  assign desc_base = queue_base[queue_head];
  assign desc_length = queue_length[queue_head];
  assign burst_open = open;

  // events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_drop <= 1'b0;
      event_malformed <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      event_drop <= drop;
      event_malformed <= malformed;
      event_overrun <= overrun;
    end
  end

endmodule
