module prx_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~we0),
    .web0   (~we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= en1;
    end
  end

  // capture straight from the macro pins, half a period after the falling edge
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata1 <= dout1;
    end
  end

endmodule
