// Directed check of the SRAM wrappers' port clocks against the macro model's latching of CSB
`timescale 1ns / 1ps

module mcdi_sram_gate_tb;

  localparam real PERIOD = 13.333;
  localparam real DRIVE_DELAY = 2.0;
  localparam bit  GATED = mcdi_power_pkg::CLOCK_GATES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'b1111;
  logic [8:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic        csb1 = 1'b1;
  logic [8:0]  addr1 = '0;
  logic [31:0] dout_large;
  logic [31:0] dout_small;

  // Both wrappers share the inputs. The tests keep to words below 256, so the
  // two macros hold the same data.
  mcdi_sram_512x32 u_large (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (csb0),
    .web0    (web0),
    .wmask0  (wmask0),
    .addr0   (addr0),
    .din0    (din0),
    .csb1    (csb1),
    .addr1   (addr1),
    .dout1   (dout_large)
  );

  mcdi_sram_256x32 u_small (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (csb0),
    .web0    (web0),
    .wmask0  (wmask0),
    .addr0   (addr0[7:0]),
    .din0    (din0),
    .csb1    (csb1),
    .addr1   (addr1[7:0]),
    .dout1   (dout_small)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  string phase = "start";

  task automatic report(string where, string text);
    errors++;
    $display("SRAM GATE FAIL %0.1f ns, %s: %s", $realtime, where, text);
  endtask

  task automatic fail(string text);
    report(phase, text);
  endtask

  // rising edges of the core clock and of every port clock
  localparam int PORTS = 4;
  localparam string PORT_NAMES [PORTS] = '{"512x32 port 0", "512x32 port 1", "256x32 port 0", "256x32 port 1"};
  int core_edges = 0;
  int port_edges [PORTS] = '{default: 0};
  int core_mark = 0;
  int port_marks [PORTS] = '{default: 0};
  int windows_checked = 0;

  always @(posedge clk) core_edges++;
  always @(posedge u_large.clk0) port_edges[0]++;
  always @(posedge u_large.clk1) port_edges[1]++;
  always @(posedge u_small.clk0) port_edges[2]++;
  always @(posedge u_small.clk1) port_edges[3]++;

  task automatic mark_edges();
    core_mark = core_edges;
    port_marks = port_edges;
  endtask

  // Edges of each port since the last mark. The gated counts apply to mcdi_lp,
  // every other revision must clock its ports on every core edge.
  task automatic expect_edges(int write_port, int read_port);
    int cycles = core_edges - core_mark;
    for (int port = 0; port < PORTS; port++) begin
      int seen = port_edges[port] - port_marks[port];
      int expected = !GATED ? cycles : (port % 2 == 0 ? write_port : read_port);
      if (seen != expected)
        fail($sformatf("%s clock rose %0d times in %0d cycles, expected %0d", PORT_NAMES[port], seen, cycles, expected));
    end
    windows_checked++;
    mark_edges();
  endtask

  // port inputs of one cycle, driven just after the rising edge as the design's registers drive them
  logic [31:0] written [256];

  task automatic cycle(bit write, logic [7:0] write_address, logic [31:0] data, bit read, logic [7:0] read_address);
    @(posedge clk);
    #(DRIVE_DELAY);
    csb0 = !write;
    web0 = !write;
    addr0 = {1'b0, write_address};
    din0 = data;
    csb1 = !read;
    addr1 = {1'b0, read_address};
    if (write) written[write_address] = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle(1'b0, '0, '0, 1'b0, '0);
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    cycle(1'b1, address, data, 1'b0, '0);
  endtask

  task automatic read(logic [7:0] address);
    cycle(1'b0, '0, '0, 1'b1, address);
  endtask

  // Read data is checked at the second rising edge after the read is driven,
  // where the design samples it. The model turns it unknown 1 ns later.
  bit          read_latched = 1'b0;
  logic [7:0]  read_address;
  logic [31:0] read_expected;
  string       read_phase;
  int          reads_checked = 0;

  task automatic check_read(string name, logic [31:0] data);
    if ($isunknown(data))
      report(read_phase, $sformatf("%s read of word %0d returned unknown data %h, expected %h", name, read_address,
                                   data, read_expected));
    else if (data !== read_expected)
      report(read_phase, $sformatf("%s read of word %0d returned %h, expected %h", name, read_address, data,
                                   read_expected));
  endtask

  always @(posedge clk) begin
    if (read_latched) begin
      check_read("512x32", dout_large);
      check_read("256x32", dout_small);
      reads_checked++;
    end
    read_latched = rst_n === 1'b1 && csb1 === 1'b0;
    read_address = addr1[7:0];
    read_expected = written[addr1[7:0]];
    read_phase = phase;
  end

  initial begin
    // reset with both ports idle
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    idle(4);
    mark_edges();

    // Port 0 writes a word and then stays idle, so its clock stops. The word
    // is then read on port 1.
    phase = "read after the write port stopped";
    write(8'd5, 32'h1234_5678);
    idle(1);
    mark_edges();
    idle(1);
    expect_edges(1, 0);
    idle(20);
    expect_edges(0, 0);
    read(8'd5);
    idle(2);
    expect_edges(0, 2);
    idle(6);
    expect_edges(0, 0);

    // write, then read of the same word in the next cycle
    phase = "back-to-back write and read";
    write(8'd9, 32'hcafe_0009);
    read(8'd9);
    idle(4);
    write(8'd10, 32'h0a0a_5555);
    write(8'd11, 32'h0b0b_aaaa);
    read(8'd11);
    read(8'd10);
    idle(4);

    // reads beside writes of other words
    phase = "reads beside writes";
    write(8'd20, 32'h2020_2020);
    cycle(1'b1, 8'd21, 32'h2121_2121, 1'b1, 8'd20);
    cycle(1'b1, 8'd22, 32'h2222_2222, 1'b1, 8'd21);
    read(8'd22);
    idle(4);

    // reads while port 0 stays idle, which must not wake its clock
    phase = "reads with the write port idle";
    idle(10);
    mark_edges();
    read(8'd5);
    read(8'd9);
    read(8'd20);
    idle(1);
    read(8'd10);
    idle(8);
    expect_edges(0, 6);

    // Reset arrives one edge after a write of a burst is latched, with the
    // selects taken high at once as the design's reset does. The first read
    // after reset is of that word.
    phase = "read after a reset in a write burst";
    for (int word = 0; word < 4; word++) write(8'd40 + 8'(word), 32'h4000_0000 | (32'(word) << 8) | 32'(word));
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    csb0 = 1'b1;
    web0 = 1'b1;
    csb1 = 1'b1;
    repeat (6) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    csb1 = 1'b0;
    addr1 = {1'b0, 8'd43};
    for (int word = 0; word < 3; word++) read(8'd40 + 8'(word));
    idle(8);
    mark_edges();
    idle(10);
    expect_edges(0, 0);

    // Scan enable opens every gate while both ports stay idle.
    phase = "scan enable";
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    mark_edges();
    idle(8);
    scan_en = 1'b0;
    if (GATED) begin
      for (int port = 0; port < PORTS; port++)
        if (port_edges[port] - port_marks[port] != core_edges - core_mark)
          fail($sformatf("%s clock rose %0d times in %0d cycles with scan enable high", PORT_NAMES[port],
                         port_edges[port] - port_marks[port], core_edges - core_mark));
      windows_checked++;
      mark_edges();
    end else begin
      expect_edges(0, 0);
    end
    idle(10);
    expect_edges(0, 0);

    // summary
    @(posedge clk);
    if (reads_checked != 15) fail($sformatf("%0d reads checked, expected 15", reads_checked));
    if (errors == 0)
      $display("SRAM GATE PASS (clock gates %s, %0d reads, %0d clock windows)", GATED ? "on" : "off",
               reads_checked, windows_checked);
    else
      $display("SRAM GATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
