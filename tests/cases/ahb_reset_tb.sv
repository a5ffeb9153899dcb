// AHB slave across the fabric reset: a write whose address phase lies in reset is not taken
module ahb_reset_tb;

  localparam logic [31:0] FIELD_RESET = 32'h0000_3C5A;
  localparam logic [31:0] GLOBAL_RESET = 32'h0000_0000;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0206;
  localparam logic [31:0] COST_RESET = 32'h0000_0800;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'h0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        start_request;
  logic [6:0]  shadow_width;
  logic [6:0]  shadow_height;
  logic        shadow_parity;
  logic [15:0] shadow_global;
  logic [7:0]  shadow_still;
  logic [7:0]  shadow_agree;
  logic [15:0] shadow_cost;
  int          failures = 0;
  int          checks = 0;

  assign hready = hreadyout;

  mcdi_ahb_regs u_regs (
    .clk, .rst_n, .scan_en (1'b0), .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready, .hreadyout,
    .hrdata, .hresp, .start_request, .pending (1'b0), .busy (1'b0), .core_in_reset (1'b0),
    .abort_event (1'b0), .done_event (1'b0), .blocks (14'd0), .shadow_width, .shadow_height,
    .shadow_parity, .shadow_global, .shadow_still, .shadow_agree, .shadow_cost
  );

  always #7.5755 clk = ~clk;

  function automatic void fail(string text);
    failures++;
    $display("CHECK FAIL at %0t: %s", $time, text);
  endfunction

  // inputs change 1 ns after a rising edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    step();
    idle();
    step();
    checks++;
    if (hrdata !== expected) begin
      fail($sformatf("%s: read of %03h got %08h, expected %08h", what, address, hrdata, expected));
    end
  endtask

  // A write's address phase in the last cycle of reset, its data phase in the first cycle after.
  task automatic write_across_release(input logic [11:0] address, input logic [31:0] data,
                                      input logic [31:0] reset_value);
    rst_n = 1'b0;
    idle();
    repeat (4) step();
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    #0.5;
    idle();
    hwdata = data;
    step();
    hwdata = 32'h0;
    read_check(address, reset_value, "write with its address phase in reset");
  endtask

  // A write whose address phase is the first cycle after the release is taken.
  task automatic write_after_release(input logic [11:0] address, input logic [31:0] data,
                                     input logic [31:0] mask);
    rst_n = 1'b0;
    idle();
    repeat (4) step();
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    #0.5;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    step();
    idle();
    hwdata = data;
    step();
    hwdata = 32'h0;
    read_check(address, data & mask, "write in the first cycle after reset");
  endtask

  initial begin
    write_across_release(12'h008, 32'h0001_0716, FIELD_RESET);
    write_across_release(12'h00C, 32'h0000_1234, GLOBAL_RESET);
    write_across_release(12'h010, 32'h0000_E67A, THRESH_RESET);
    write_across_release(12'h014, 32'h0000_0777, COST_RESET);
    write_after_release(12'h008, 32'h0001_0716, 32'h0001_7F7F);
    write_after_release(12'h010, 32'h0000_E67A, 32'h0000_FFFF);
    if (failures == 0 && checks == 6) begin
      $display("ahb_reset_tb: %0d reads checked", checks);
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL: %0d failures in %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
