module tb_memory (
  input  logic        clk,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] cells [512];
  logic [31:0] macro_out;
  logic        read_pending;
  int          collisions;

  initial begin
    collisions = 0;
    read_pending = 1'b0;
  end

  // a read and a write of one row in one cycle return garbage, as the macro
  always @(posedge clk) begin
    if (en1) begin
      if (we0 && addr0 == addr1) begin
        macro_out <= cells[addr1] ^ 32'h2aaa_5555;
        collisions <= collisions + 1;
      end else begin
        macro_out <= cells[addr1];
      end
    end
    if (we0) begin
      cells[addr0] <= wdata0;
    end
    read_pending <= en1;
    if (read_pending) begin
      rdata1 <= macro_out;
    end
  end

endmodule
