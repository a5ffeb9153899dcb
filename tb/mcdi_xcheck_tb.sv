// Four-state check that no control output of mcdi is unknown during or after reset
`timescale 1ns / 1ps

module mcdi_xcheck_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real FAB_PERIOD = 15.151;
  localparam real RESET_NS = 64.0;
  localparam int  FIELD_BEATS = 1 + 43;
  localparam int  FIELD_PAIRS = 32;
  localparam int  WATCHDOG_CYCLES = 4000;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         fab_rst_n = 1'bx;

  logic         fetch_valid = 1'bx;
  logic         fetch_ready;
  logic [63:0]  fetch_data = 'x;
  logic [2:0]   fetch_tag = 'x;
  logic         pix_valid;
  logic         pix_ready = 1'bx;
  logic [15:0]  pix_data;
  logic [1:0]   pix_source;
  logic         vec_valid;
  logic         vec_ready = 1'bx;
  logic [31:0]  vec_data;

  logic         ahb_hsel = 1'bx;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         pt_in_valid = 1'bx;
  logic [143:0] pt_in_data = 'x;
  logic         pt_out_valid;
  logic [143:0] pt_out_data;

  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  // Before the fabric leaves reset hready is unknown, later the slave drives it alone.
  logic fab_live = 1'b0;
  assign ahb_hready = fab_live ? ahb_hreadyout : 1'bx;

  mcdi dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  int errors = 0;
  int beats_taken = 0;
  int pairs_taken = 0;
  int vectors_taken = 0;
  int core_samples = 0;
  int fab_samples = 0;
  bit core_checked = 1'b0;
  bit fab_checked = 1'b0;
  bit in_reset = 1'b0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("XCHECK FAIL %0.1f ns: %s", $realtime, text);
  endtask

  // control outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(fetch_ready)) fail("fetch_ready unknown");
      if ($isunknown(pix_valid)) fail("pix_valid unknown");
      if ($isunknown(vec_valid)) fail("vec_valid unknown");
      if (in_reset && (fetch_ready !== 1'b0 || pix_valid !== 1'b0 || vec_valid !== 1'b0))
        fail($sformatf("core outputs %b%b%b in reset, expected 000", fetch_ready, pix_valid, vec_valid));
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checked) begin
      fab_samples++;
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp)) fail("ahb_hresp unknown");
      if ($isunknown(ahb_hrdata)) fail($sformatf("ahb_hrdata %h unknown", ahb_hrdata));
      if ($isunknown(pt_out_valid)) fail("pt_out_valid unknown");
      if (in_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0 || pt_out_valid !== 1'b0))
        fail($sformatf("fabric outputs hreadyout %b hresp %b hrdata %h pt_out_valid %b in reset",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata, pt_out_valid));
    end
  end

  // transfers on the output streams
  always @(posedge core_clk) begin
    if (core_checked && !in_reset) begin
      if (pix_valid === 1'b1 && pix_ready === 1'b1) pairs_taken++;
      if (vec_valid === 1'b1 && vec_ready === 1'b1) vectors_taken++;
    end
  end

  // sinks stall at random
  always @(posedge core_clk) begin
    if (!in_reset && core_checked) begin
      #1;
      pix_ready = $urandom_range(3) != 0;
      vec_ready = $urandom_range(1);
    end
  end

  // pass-through beats, data left unknown
  always @(posedge fab_clk) begin
    if (fab_live) begin
      #1;
      pt_in_valid = $urandom_range(1);
    end
  end

  // AHB-Lite master
  task automatic wait_hready();
    logic ready;
    do begin
      @(negedge fab_clk);
      ready = ahb_hready;
      @(posedge fab_clk);
    end while (ready !== 1'b1);
  endtask

  task automatic ahb_address(logic [11:0] addr, logic write, logic [2:0] size);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = size;
    wait_hready();
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_haddr = 'x;
    ahb_hsize = 'x;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_address(addr, 1'b1, 3'd2);
    ahb_hwdata = data;
    wait_hready();
    #1;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    logic ready;
    ahb_address(addr, 1'b0, size);
    do begin
      @(negedge fab_clk);
      ready = ahb_hready;
      data = ahb_hrdata;
      @(posedge fab_clk);
    end while (ready !== 1'b1);
  endtask

  // fetch source
  task automatic fetch_beat(logic [2:0] tag);
    logic ready;
    @(posedge core_clk);
    #1;
    fetch_valid = 1'b1;
    fetch_tag = tag;
    fetch_data = {$urandom, $urandom};
    do begin
      @(negedge core_clk);
      ready = fetch_ready;
      @(posedge core_clk);
    end while (ready !== 1'b1);
    beats_taken++;
    #1;
    fetch_valid = 1'b0;
    fetch_tag = 'x;
    fetch_data = 'x;
  endtask

  // One field of one block: the preamble, then 16 PREV, 16 NEXT, 5 CUR, 5 OLD and one VEC beat.
  task automatic fetch_field();
    fetch_beat(3'd4);
    repeat (16) fetch_beat(3'd0);
    repeat (16) fetch_beat(3'd1);
    repeat (5) fetch_beat(3'd2);
    repeat (5) fetch_beat(3'd3);
    fetch_beat(3'd4);
  endtask

  logic [31:0] value;
  int cycles;
  realtime reset_start;

  initial begin
    void'($urandom(1));

    // Resets are asserted with every other input still unknown, and held for the minimum of 64 ns.
    // They start so that the release falls 1 ns after the fifth fab_clk edge.
    @(posedge fab_clk);
    #(1.0 + 5 * FAB_PERIOD - RESET_NS);
    reset_start = $realtime;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    in_reset = 1'b1;
    #1;
    core_checked = 1'b1;
    fab_checked = 1'b1;
    #(RESET_NS - 1.0);

    // release, with the control inputs driven from here on
    in_reset = 1'b0;
    $display("XCHECK resets held %0.2f ns", $realtime - reset_start);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fab_live = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fetch_valid = 1'b0;
    pix_ready = 1'b1;
    vec_ready = 1'b1;
    pt_in_valid = 1'b0;

    // registers, an ERROR transfer and a START
    ahb_read(12'h000, value);
    if (value !== 32'h4D43_4449) fail($sformatf("ID read %h", value));
    ahb_read(12'h002, value, 3'd1);
    ahb_write(12'h008, 32'h0000_0101);
    ahb_write(12'h004, 32'h0000_0001);
    ahb_read(12'h018, value);

    // one field, with the sinks stalling
    fork
      fetch_field();
      begin
        cycles = 0;
        while ((pairs_taken < FIELD_PAIRS || vectors_taken < 1) && cycles < WATCHDOG_CYCLES) begin
          @(posedge core_clk);
          cycles++;
        end
      end
    join
    repeat (20) @(posedge fab_clk);
    ahb_read(12'h018, value);
    if (value[10] !== 1'b1) fail($sformatf("STATUS %h after the field, done not set", value));
    ahb_read(12'h01C, value);
    if (value !== 32'd1) fail($sformatf("BLOCKS %h after the field, expected 1", value));

    // Outcome. A run that did not get through the field has not exercised the outputs.
    if (beats_taken != FIELD_BEATS || pairs_taken != FIELD_PAIRS || vectors_taken != 1)
      fail($sformatf("field incomplete: %0d beats, %0d pixel pairs, %0d vectors", beats_taken, pairs_taken,
                     vectors_taken));
    $display("XCHECK samples core %0d fabric %0d, beats %0d, pixel pairs %0d, vectors %0d, errors %0d",
             core_samples, fab_samples, beats_taken, pairs_taken, vectors_taken, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown or wrong samples", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
