// Scan shift through every chain of the stitched mcdi netlist
`timescale 1ns / 1ps

module mcdi_scan_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  PATTERN_BITS = 64;
  localparam int  MAX_LENGTH = 4096;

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

  // Both domains shift on one 40 ns clock, so no chain crosses clocks.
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

  int length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic [7:0] seen [];
  int cycles;
  int longest;
  int failed;

  // Each pattern starts 0011 0101, then a marker byte with the chain's number, then random bits.
  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [PATTERN_BITS-1:0] bits;
    bits[PATTERN_BITS-1 -: 8] = 8'b0011_0101;
    bits[PATTERN_BITS-9 -: 8] = {5'b11110, chain[2:0]};
    for (int i = 0; i < PATTERN_BITS - 16; i++) bits[i] = $urandom_range(1);
    return bits;
  endfunction

  // bit shifted in before edge t
  function automatic logic sent(int chain, int t);
    return (t >= 0 && t < PATTERN_BITS) ? pattern[chain][PATTERN_BITS-1-t] : 1'b0;
  endfunction

  // shift count after which the whole pattern was seen at scan_out, or -1
  function automatic int pattern_delay(int chain);
    for (int delay = 0; delay + PATTERN_BITS <= cycles; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = 0; t < PATTERN_BITS && match; t++)
        if (seen[delay + t][chain] !== sent(chain, t)) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  initial begin
    void'($urandom(7));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: no length given (+chain%0d=N)", chain, chain);
        $fatal(1, "missing chain length");
      end
      pattern[chain] = make_pattern(chain);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS + 8;
    seen = new[cycles];

    // Inputs change mid-cycle, scan_out is sampled just before each rising edge.
    @(negedge clock);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent(chain, t);
      @(posedge clock);
      @(negedge clock);
      seen[t] = scan_out;
    end

    // seen[t] holds the chain's last flop after t+1 edges, which is bit t+1-length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int delay;
      wrong = 0;
      for (int t = 0; t < PATTERN_BITS; t++)
        if (seen[length[chain] - 1 + t][chain] !== sent(chain, t)) wrong++;
      if (wrong == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d-bit pattern out after %0d shifts", chain, length[chain],
                 PATTERN_BITS, length[chain]);
      end else begin
        failed++;
        delay = pattern_delay(chain);
        if (delay < 0)
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, pattern never seen at scan_out[%0d]",
                   chain, wrong, PATTERN_BITS, length[chain], chain);
        else
          $display("SCAN FAIL chain %0d: pattern out after %0d shifts, expected %0d", chain, delay + 1, length[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
