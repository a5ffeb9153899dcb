`timescale 1ns / 1ps
// Simulation model of the OpenRAM macro sky130_sram_1kbyte_1rw1r_32x256_8
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter ADDR_WIDTH = 8;
  parameter READ_DELAY = 3;
  parameter HOLD_DELAY = 1;

  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [3:0]            wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [31:0]           din0;
  output reg [31:0]       dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output reg [31:0]       dout1;

  reg [31:0] mem [0:(1 << ADDR_WIDTH) - 1];

  reg                  csb0_q;
  reg                  web0_q;
  reg [3:0]            wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [31:0]           din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;

  wire write0 = !csb0_q && !web0_q;
  wire read0 = !csb0_q && web0_q;
  wire collision = write0 && !csb1_q && (addr0_q == addr1_q);

  // port 0 capture
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #(HOLD_DELAY) 32'bx;
  end

  // port 1 capture
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #(HOLD_DELAY) 32'bx;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (write0) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (read0) begin
      dout0 <= #(READ_DELAY) mem[addr0_q];
    end
  end

  // port 1 read
  // A read of the word that port 0 writes in the same cycle returns unknown
  // data, so such a collision shows in simulation.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (collision) dout1 <= #(READ_DELAY) 32'bx;
      else dout1 <= #(READ_DELAY) mem[addr1_q];
    end
  end

endmodule
