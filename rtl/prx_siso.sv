module prx_siso #(
  parameter int WINDOW_LENGTH = 20
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,
  input  logic       in_valid,
  input  logic       in_last,
  input  logic [4:0] in_sys,
  input  logic [4:0] in_apriori,
  input  logic [4:0] in_par,
  input  logic       in_par_used,
  output logic       out_valid,
  output logic       out_last,
  output logic [4:0] out_ext,
  output logic [4:0] out_par,
  output logic       out_bit
);

  if (WINDOW_LENGTH < 16 || WINDOW_LENGTH > 24) begin : g_window_check
    $fatal(1, "prx_siso: WINDOW_LENGTH must be 16 to 24");
  end

  localparam int W = WINDOW_LENGTH;
  localparam int DELAY = 8;
  localparam logic signed [9:0] METRIC_START = -10'sd256;

  typedef logic signed [9:0] metric_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       par_used;
    logic [4:0] par;
    logic [4:0] apriori;
    logic [4:0] sys;
  } step_t;

  typedef struct packed {
    logic signed [6:0] a_plus_p;
    logic signed [6:0] a_minus_p;
    logic signed [6:0] minus_a_plus_p;
    logic signed [6:0] minus_a_minus_p;
    logic signed [5:0] a;
    logic signed [4:0] p;
    logic [4:0]        par;
    logic              par_used;
    logic              valid;
    logic              last;
  } branch_t;

  typedef struct packed {
    logic       run;
    logic       parity;
    logic [4:0] position;
    logic [1:0] seen;
  } control_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [4:0] ext;
    logic [4:0] par;
    logic       decision;
  } result_t;

  // trellis of the constituent encoder, state = 4 d1 + 2 d2 + d3
  function automatic logic [2:0] next_state(input int state, input int u);
    logic w;
    w = 1'(u) ^ 1'(state >> 1) ^ 1'(state);
    return {w, 1'(state >> 2), 1'(state >> 1)};
  endfunction

  function automatic logic parity_bit(input int state, input int u);
    logic w;
    w = 1'(u) ^ 1'(state >> 1) ^ 1'(state);
    return w ^ 1'(state >> 2) ^ 1'(state);
  endfunction

  // modulo compare. The sign of the wrapped difference of the two sums picks
  // the larger. That difference is formed from the metrics and the registered
  // branch difference, so it does not wait for the sums.
  function automatic metric_t pick(input metric_t first, input metric_t second,
                                   input metric_t first_branch, input metric_t second_branch,
                                   input metric_t branch_difference);
    metric_t difference;
    difference = first - second + branch_difference;
    return difference[9] ? second + second_branch : first + first_branch;
  endfunction

  function automatic branch_t make_branch(input step_t s, input logic allowed);
    branch_t b;
    b.a = $signed({s.sys[4], s.sys}) + $signed({s.apriori[4], s.apriori});
    b.p = s.par_used ? $signed(s.par) : 5'sd0;
    b.a_plus_p = $signed({b.a[5], b.a}) + $signed({{2{b.p[4]}}, b.p});
    b.a_minus_p = $signed({b.a[5], b.a}) - $signed({{2{b.p[4]}}, b.p});
    b.minus_a_plus_p = -b.a_plus_p;
    b.minus_a_minus_p = -b.a_minus_p;
    b.par = s.par;
    b.par_used = s.par_used;
    b.valid = s.valid && allowed;
    b.last = s.last;
    return b;
  endfunction

  // row of a window store. The direction alternates each slot, so a row read
  // in reverse is written again in the same cycle.
  function automatic logic [4:0] row_of(input logic parity, input logic [4:0] position);
    return parity ? 5'(W - 1 - int'(position)) : position;
  endfunction

  function automatic logic [1:0] previous_slot(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // timeline
  logic       running;
  logic [1:0] slot;
  logic       parity;
  logic [4:0] position;
  logic [1:0] seen;
  logic       finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      parity <= 1'b0;
      position <= '0;
      seen <= '0;
    end else if (start) begin
      running <= 1'b1;
      slot <= '0;
      parity <= 1'b0;
      position <= '0;
      seen <= '0;
    end else if (running) begin
      if (finished) begin
        running <= 1'b0;
      end
      if (position == 5'(W - 1)) begin
        position <= '0;
        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        parity <= !parity;
        if (seen != 2'd3) begin
          seen <= seen + 2'd1;
        end
      end else begin
        position <= position + 5'd1;
      end
    end
  end

  // input window buffer, three windows, each written in reverse step order
  step_t step_in;
  step_t buffer [3][W];
  logic  buffer_clk [3][W];

  assign step_in = '{valid: in_valid, last: in_last, par_used: in_par_used,
                     par: in_par, apriori: in_apriori, sys: in_sys};

  for (genvar b = 0; b < 3; b++) begin : g_buffer_window
    for (genvar r = 0; r < W; r++) begin : g_buffer_row
      prx_clock_gate u_gate (
        .clk         (clk),
        .enable      (running && slot == 2'(b) && position == 5'(r)),
        .test_enable (test_mode),
        .gated_clk   (buffer_clk[b][r])
      );

      step_t row;

      always_ff @(posedge buffer_clk[b][r]) begin
        row <= step_in;
      end

      assign buffer[b][r] = row;
    end
  end

  // the warm-up runs on the input of window s as it arrives. The forward
  // recursion reads window s-1 back in step order, and the output recursion
  // reads window s-2 in the order it arrived.
  logic [4:0] reverse_position;
  step_t      warm_read;
  step_t      forward_read;
  step_t      output_read;
  control_t   control_now;
  control_t   control [1:DELAY];

  assign reverse_position = 5'(W - 1 - int'(position));
  assign warm_read = step_in;
  assign forward_read = buffer[previous_slot(slot)][reverse_position];
  assign output_read = buffer[previous_slot(previous_slot(slot))][position];

  assign control_now = '{run: running, parity: parity, position: position, seen: seen};

  step_t warm_step;
  step_t forward_step;
  step_t output_step;
  logic  warm_allowed;
  logic  forward_allowed;
  logic  output_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= DELAY; i++) begin
        control[i] <= '0;
      end
      warm_allowed <= 1'b0;
      forward_allowed <= 1'b0;
      output_allowed <= 1'b0;
    end else begin
      control[1] <= control_now;
      for (int i = 2; i <= DELAY; i++) begin
        control[i] <= control[i - 1];
      end
      warm_allowed <= running;
      forward_allowed <= running && seen >= 2'd1;
      output_allowed <= running && seen >= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    warm_step <= warm_read;
    forward_step <= forward_read;
    output_step <= output_read;
  end

  // branch metrics, registered ahead of the recursions
  branch_t warm_branch;
  branch_t forward_branch;
  branch_t output_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_branch <= '0;
      forward_branch <= '0;
      output_branch <= '0;
    end else begin
      warm_branch <= make_branch(warm_step, warm_allowed);
      forward_branch <= make_branch(forward_step, forward_allowed);
      output_branch <= make_branch(output_step, output_allowed);
    end
  end

  // recursions, one trellis step a cycle
  metric_t alpha [8];
  metric_t alpha_next [8];
  metric_t beta_warm [8];
  metric_t beta_warm_next [8];
  metric_t beta_warm_kept [8];
  metric_t beta_out [8];
  metric_t beta_out_next [8];
  logic    window_last;

  // at the end of a slot the warm-up result moves to the output recursion, and
  // the warm-up restarts from zero. The select is decoded a cycle early and
  // sits after the add-compare-select, so its fan-out stays out of the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_last <= 1'b0;
    end else begin
      window_last <= (control[1].position == 5'(W - 1));
    end
  end

  metric_t forward_gamma [4];
  metric_t warm_gamma [4];
  metric_t output_gamma [4];
  metric_t forward_delta [4];
  metric_t warm_delta [4];
  metric_t output_delta [4];

  // branch metric by {u, z}, and its difference to the branch {~u, ~z}
  assign forward_gamma = '{10'(forward_branch.a_plus_p), 10'(forward_branch.a), 10'(forward_branch.p), '0};
  assign warm_gamma = '{10'(warm_branch.a_plus_p), 10'(warm_branch.a), 10'(warm_branch.p), '0};
  assign output_gamma = '{10'(output_branch.a_plus_p), 10'(output_branch.a), 10'(output_branch.p), '0};
  assign forward_delta = '{10'(forward_branch.a_plus_p), 10'(forward_branch.a_minus_p),
                           10'(forward_branch.minus_a_minus_p), 10'(forward_branch.minus_a_plus_p)};
  assign warm_delta = '{10'(warm_branch.a_plus_p), 10'(warm_branch.a_minus_p),
                        10'(warm_branch.minus_a_minus_p), 10'(warm_branch.minus_a_plus_p)};
  assign output_delta = '{10'(output_branch.a_plus_p), 10'(output_branch.a_minus_p),
                          10'(output_branch.minus_a_minus_p), 10'(output_branch.minus_a_plus_p)};

  for (genvar s = 0; s < 8; s++) begin : g_state
    // forward, from predecessors {s[1], s[0], c}
    localparam int FROM0 = (s & 3) << 1;
    localparam int FROM1 = FROM0 + 1;
    localparam int U0 = int'((s >> 2) & 1) ^ int'((FROM0 >> 1) & 1) ^ 0;
    localparam int U1 = int'((s >> 2) & 1) ^ int'((FROM1 >> 1) & 1) ^ 1;
    localparam int FORWARD0 = 2 * U0 + int'(parity_bit(FROM0, U0));
    localparam int FORWARD1 = 2 * U1 + int'(parity_bit(FROM1, U1));
    // backward, to successors for u = 0 and u = 1
    localparam int TO0 = int'(next_state(s, 0));
    localparam int TO1 = int'(next_state(s, 1));
    localparam int BACKWARD0 = int'(parity_bit(s, 0));
    localparam int BACKWARD1 = 2 + int'(parity_bit(s, 1));

    // the two branches into or out of a state differ in both u and z
    assign alpha_next[s] = pick(alpha[FROM0], alpha[FROM1], forward_gamma[FORWARD0], forward_gamma[FORWARD1],
                                forward_delta[FORWARD0]);
    assign beta_warm_next[s] = pick(beta_warm[TO0], beta_warm[TO1], warm_gamma[BACKWARD0],
                                    warm_gamma[BACKWARD1], warm_delta[BACKWARD0]);
    assign beta_out_next[s] = pick(beta_out[TO0], beta_out[TO1], output_gamma[BACKWARD0],
                                   output_gamma[BACKWARD1], output_delta[BACKWARD0]);
    assign beta_warm_kept[s] = warm_branch.valid ? beta_warm_next[s] : beta_warm[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        alpha[s] <= (s == 0) ? '0 : METRIC_START;
        beta_warm[s] <= '0;
        beta_out[s] <= '0;
      end
    end else if (start) begin
      for (int s = 0; s < 8; s++) begin
        alpha[s] <= (s == 0) ? '0 : METRIC_START;
        beta_warm[s] <= '0;
      end
    end else begin
      if (forward_branch.valid) begin
        alpha <= alpha_next;
      end
      if (control[2].run && window_last) begin
        for (int s = 0; s < 8; s++) begin
          beta_warm[s] <= '0;
        end
        beta_out <= beta_warm_kept;
      end else if (control[2].run) begin
        beta_warm <= beta_warm_kept;
        if (output_branch.valid) begin
          beta_out <= beta_out_next;
        end
      end
    end
  end

  // forward-metric store of states 1 to 7 relative to state 0. It is written
  // a cycle after the recursion, so the loop registers drive nothing else.
  metric_t     alpha_copy [8];
  logic [69:0] alpha_write;
  logic [69:0] alpha_store [W];
  logic        alpha_clk [W];
  logic [4:0]  alpha_row;
  logic [69:0] alpha_read;

  always_ff @(posedge clk) begin
    alpha_copy <= alpha;
  end

  assign alpha_row = row_of(control[3].parity, control[3].position);
  assign alpha_read = alpha_store[alpha_row];

  always_comb begin
    for (int s = 1; s < 8; s++) begin
      alpha_write[10 * (s - 1) +: 10] = alpha_copy[s] - alpha_copy[0];
    end
  end

  for (genvar r = 0; r < W; r++) begin : g_alpha_row
    prx_clock_gate u_gate (
      .clk         (clk),
      .enable      (control[3].run && alpha_row == 5'(r)),
      .test_enable (test_mode),
      .gated_clk   (alpha_clk[r])
    );

    logic [69:0] row;

    always_ff @(posedge alpha_clk[r]) begin
      row <= alpha_write;
    end

    assign alpha_store[r] = row;
  end

  // output pipeline
  metric_t beta_step [8];
  branch_t branch_3;
  metric_t alpha_relative [8];
  metric_t beta_relative [8];
  branch_t branch_4;
  logic signed [11:0] ext_candidate [2][8];
  logic signed [11:0] par_candidate [2][8];
  branch_t branch_5;
  logic signed [11:0] ext_partial [2][2];
  logic signed [11:0] par_partial [2][2];
  branch_t branch_6;
  logic signed [12:0] ext_raw;
  logic signed [13:0] par_raw;
  branch_t branch_7;
  logic [4:0] ext_scaled;
  logic [4:0] par_final;
  branch_t branch_8;

  function automatic logic signed [11:0] larger(input logic signed [11:0] first, input logic signed [11:0] second);
    return (first >= second) ? first : second;
  endfunction

  function automatic logic [4:0] saturate(input logic signed [15:0] value);
    logic [4:0] result;
    if (value > 16'sd15) begin
      result = 5'd15;
    end else if (value < -16'sd15) begin
      result = 5'b10001;
    end else begin
      result = value[4:0];
    end
    return result;
  endfunction

  logic signed [15:0] ext_times_three;
  logic signed [15:0] ext_rounded;

  assign ext_times_three = 16'(ext_raw) + (16'(ext_raw) <<< 1) + 16'sd2;
  assign ext_rounded = ext_times_three >>> 2;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      beta_step[s] <= beta_out[s];
    end
    branch_3 <= output_branch;

    alpha_relative[0] <= '0;
    for (int s = 1; s < 8; s++) begin
      alpha_relative[s] <= alpha_read[10 * (s - 1) +: 10];
    end
    for (int s = 0; s < 8; s++) begin
      beta_relative[s] <= beta_step[s] - beta_step[0];
    end
    branch_4 <= branch_3;

    // u picks the extrinsic group of a transition and z its parity group
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 2; u++) begin
        ext_candidate[u][s] <= 12'(alpha_relative[s]) + 12'(beta_relative[next_state(s, u)])
                               + (parity_bit(s, u) ? 12'sd0 : 12'(branch_4.p));
        par_candidate[int'(parity_bit(s, u))][s] <= 12'(alpha_relative[s]) + 12'(beta_relative[next_state(s, u)])
                                                    + ((u != 0) ? 12'sd0 : 12'(branch_4.a));
      end
    end
    branch_5 <= branch_4;

    for (int g = 0; g < 2; g++) begin
      for (int h = 0; h < 2; h++) begin
        ext_partial[g][h] <= larger(larger(ext_candidate[g][4 * h], ext_candidate[g][4 * h + 1]),
                                    larger(ext_candidate[g][4 * h + 2], ext_candidate[g][4 * h + 3]));
        par_partial[g][h] <= larger(larger(par_candidate[g][4 * h], par_candidate[g][4 * h + 1]),
                                    larger(par_candidate[g][4 * h + 2], par_candidate[g][4 * h + 3]));
      end
    end
    branch_6 <= branch_5;

    ext_raw <= 13'(larger(ext_partial[0][0], ext_partial[0][1])) - 13'(larger(ext_partial[1][0], ext_partial[1][1]));
    par_raw <= 14'(branch_6.p) + 14'(larger(par_partial[0][0], par_partial[0][1])) - 14'(larger(par_partial[1][0], par_partial[1][1]));
    branch_7 <= branch_6;

    ext_scaled <= saturate(ext_rounded);
    par_final <= branch_7.par_used ? saturate(16'(par_raw)) : branch_7.par;
    branch_8 <= branch_7;
  end

  // output LIFO, back to natural order within each window
  result_t    result_in;
  result_t    lifo [W];
  logic       lifo_clk [W];
  logic [4:0] lifo_row;
  result_t    lifo_read;
  logic signed [6:0] decision_sum;

  assign decision_sum = 7'(branch_8.a) + 7'($signed(ext_scaled));
  assign result_in = '{valid: branch_8.valid, last: branch_8.last, ext: ext_scaled,
                       par: par_final, decision: decision_sum[6]};
  assign lifo_row = row_of(control[DELAY].parity, control[DELAY].position);
  assign lifo_read = lifo[lifo_row];

  for (genvar r = 0; r < W; r++) begin : g_lifo_row
    prx_clock_gate u_gate (
      .clk         (clk),
      .enable      (control[DELAY].run && lifo_row == 5'(r)),
      .test_enable (test_mode),
      .gated_clk   (lifo_clk[r])
    );

    result_t row;

    always_ff @(posedge lifo_clk[r]) begin
      row <= result_in;
    end

    assign lifo[r] = row;
  end

  logic lifo_allowed;

  assign lifo_allowed = running && control[DELAY].run && control[DELAY].seen == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= lifo_allowed && lifo_read.valid;
      out_last <= lifo_allowed && lifo_read.valid && lifo_read.last;
    end
  end

  always_ff @(posedge clk) begin
    out_ext <= lifo_read.ext;
    out_par <= lifo_read.par;
    out_bit <= lifo_read.decision;
  end

  assign finished = out_last;

endmodule
