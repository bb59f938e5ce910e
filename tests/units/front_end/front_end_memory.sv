module front_end_memory #(
  parameter int AddressBits = 9
) (
  input  logic                   clk,
  input  logic                   we0,
  input  logic [AddressBits-1:0] addr0,
  input  logic [31:0]            wdata0,
  input  logic                   en1,
  input  logic [AddressBits-1:0] addr1,
  output logic [31:0]            rdata1
);

  logic [31:0]            contents [1 << AddressBits];
  logic                   pending;
  logic [AddressBits-1:0] pending_address;
  int                     collisions;

  initial begin
    collisions = 0;
    pending = 1'b0;
  end

  // the macro returns undefined data when a read meets a write to its row
  always @(posedge clk) begin
    if (en1 && we0 && addr0 == addr1) begin
      collisions = collisions + 1;
    end
    if (pending && we0 && addr0 == pending_address) begin
      collisions = collisions + 1;
    end
    if (pending) begin
      rdata1 <= contents[pending_address];
    end
    pending <= en1;
    pending_address <= addr1;
    if (we0) begin
      contents[addr0] <= wdata0;
    end
  end

endmodule
