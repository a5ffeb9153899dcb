// Spare scan flops of a stitched mcdi netlist through shift, capture and a reset in test mode
`timescale 1ns / 1ps

module mcdi_spare_capture_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  FILL_CYCLES = 1400;

  logic         clock = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         fetch_ready;
  logic         pix_valid;
  logic [15:0]  pix_data;
  logic [1:0]   pix_source;
  logic         vec_valid;
  logic [31:0]  vec_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         pt_out_valid;
  logic [143:0] pt_out_data;

  mcdi dut (
    .core_clk      (clock),
    .fab_clk       (clock),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .fetch_valid   (1'b0),
    .fetch_ready   (fetch_ready),
    .fetch_data    (64'd0),
    .fetch_tag     (3'd0),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b0),
    .pix_data      (pix_data),
    .pix_source    (pix_source),
    .vec_valid     (vec_valid),
    .vec_ready     (1'b0),
    .vec_data      (vec_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pt_in_valid   (1'b0),
    .pt_in_data    (144'd0),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // generated from the netlist: COUNT, id[], used[], and q and d of every spare flop
  mcdi_spare_taps taps ();

  int failed = 0;
  int idle = 0;

  task automatic fail(string text);
    failed++;
    if (failed <= 30) $display("CAPTURE FAIL %s", text);
  endtask

  task automatic shift(logic value, int cycles);
    scan_in = {8{value}};
    repeat (cycles) @(negedge clock);
  endtask

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  initial begin
    logic [taps.COUNT-1:0] d_before;

    @(negedge clock);

    // shift: ones through every chain reach every spare flop
    shift(1'b1, FILL_CYCLES);
    for (int i = 0; i < taps.COUNT; i++)
      if (taps.q[i] !== 1'b1) fail($sformatf("spare_%0d: Q %b after shifting ones, expected 1", taps.id[i], taps.q[i]));

    // capture: one edge with scan_en low
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 2 - 1.0);
    d_before = taps.d;
    @(negedge clock);
    scan_en = 1'b1;
    for (int i = 0; i < taps.COUNT; i++) begin
      if (!taps.used[i]) begin
        idle++;
        if (taps.q[i] !== 1'b0) fail($sformatf("spare_%0d: idle, captured %b, expected its D tie 0", taps.id[i], taps.q[i]));
      end else if ($isunknown(d_before[i]) || taps.q[i] !== d_before[i]) begin
        fail($sformatf("spare_%0d: in use, captured %b from D %b", taps.id[i], taps.q[i], d_before[i]));
      end
    end

    // reset in test mode: the resets act directly, but RESET_B of every spare is tied high
    shift(1'b1, FILL_CYCLES);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(SHIFT_PERIOD / 4);
    for (int i = 0; i < taps.COUNT; i++)
      if (taps.q[i] !== 1'b1) fail($sformatf("spare_%0d: Q %b with the resets low, expected 1", taps.id[i], taps.q[i]));
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // shift: zeros replace the ones
    @(negedge clock);
    shift(1'b0, FILL_CYCLES);
    for (int i = 0; i < taps.COUNT; i++)
      if (taps.q[i] !== 1'b0) fail($sformatf("spare_%0d: Q %b after shifting zeros, expected 0", taps.id[i], taps.q[i]));

    $display("CAPTURE %0d spare flops, %0d idle, %0d in use", taps.COUNT, idle, taps.COUNT - idle);
    if (failed == 0) $display("CAPTURE PASS");
    else $display("CAPTURE FAIL %0d misses", failed);
    $finish;
  end

endmodule
