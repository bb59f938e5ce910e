module prx_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        data_valid,
  input  logic [5:0]  data,
  input  logic [2:0]  data_count,
  output logic [23:0] remainder,
  output logic        remainder_zero
);

  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;

  logic [23:0] after_bit [7];
  logic [23:0] remainder_next;

  // one division step per bit, data[0] first
  always_comb begin
    after_bit[0] = remainder;
    for (int i = 0; i < 6; i++) begin
      after_bit[i + 1] = {after_bit[i][22:0], 1'b0} ^ ({24{after_bit[i][23] ^ data[i]}} & POLYNOMIAL);
    end
  end

  always_comb begin
    case (data_count)
      3'd1:    remainder_next = after_bit[1];
      3'd2:    remainder_next = after_bit[2];
      3'd3:    remainder_next = after_bit[3];
      3'd4:    remainder_next = after_bit[4];
      3'd5:    remainder_next = after_bit[5];
      3'd6:    remainder_next = after_bit[6];
      default: remainder_next = remainder;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (clear) begin
      remainder <= '0;
    end else if (data_valid) begin
      remainder <= remainder_next;
    end
  end

  assign remainder_zero = (remainder == '0);

endmodule
