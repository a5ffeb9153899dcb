// 256 x 32 dual-port SRAM (one read/write port, one read port)
module mcdi_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic clk0;
  logic clk1;

  mcdi_sram_port_clocks u_clocks (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (csb0),
    .csb1    (csb1),
    .clk0    (clk0),
    .clk1    (clk1)
  );

  // Port 0 is only written, so its read data is left open.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
