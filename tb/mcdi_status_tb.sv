// STATUS and BLOCKS of mcdi after a core reset placed anywhere in a field's life, and after fabric resets
`timescale 1ns/1ps
module mcdi_status_tb;
  import mcdi_model_pkg::*;
  import mcdi_stim_pkg::*;

  localparam real CORE_PERIOD = 13.333;
  localparam real FAB_PERIOD = 15.151;
  localparam real RESET_NS = 64.0;
  localparam real EDGE_MARGIN = 0.3;
  localparam real RESET_FRACTION = 0.41;
  localparam int PHASES = 4;
  localparam int LAST_K = 12;
  localparam int READ_DELAY_FAB = 10;
  localparam int FIELD_LIMIT = 5000;
  localparam int MAX_BEATS = 1024;
  localparam int AHB_WAIT_LIMIT = 16;
  localparam int SCENE_SEED = 11;

  // fabric reset release, swept over fab_clk's input budget and over core_clk's phase
  localparam real RELEASE_BUDGET = 7.6;
  localparam int RELEASE_POINTS = 4;
  localparam int RELEASE_EDGES = 5;
  localparam int POLL_FAB = 40;
  localparam int MAX_FIELDS = 3;
  localparam int FAB_LEADS = 4;
  localparam int ACROSS_AT [2] = '{60, 250};

  // sweep spacing in core cycles
  localparam int SWEEP_HEAD = 40;
  localparam int SWEEP_TAIL = 20;
  localparam int SWEEP_STRIDE = 13;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FIELD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_BLOCKS = 12'h01C;

  localparam int BIT_BUSY = 0;
  localparam int BIT_PENDING = 1;
  localparam int BIT_START_ERROR = 8;
  localparam int BIT_ABORT = 9;
  localparam int BIT_DONE = 10;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0400;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;

  // ports
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic fetch_valid;
  logic fetch_ready;
  logic [63:0] fetch_data;
  logic [2:0] fetch_tag;
  logic pix_valid;
  logic pix_ready;
  logic [15:0] pix_data;
  logic [1:0] pix_source;
  logic vec_valid;
  logic vec_ready;
  logic [31:0] vec_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic pt_in_valid;
  logic [143:0] pt_in_data;
  logic pt_out_valid;
  logic [143:0] pt_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mcdi dut (.*);

  // The bench is the only AHB master.
  assign ahb_hready = ahb_hreadyout;
  assign pix_ready = 1'b1;
  assign vec_ready = 1'b1;

  // run bookkeeping
  int errors = 0;
  int cases_run = 0;
  int cases_failed = 0;

  function automatic void fail(string what);
    errors++;
    $display("CHECK FAIL at %t: %s", $realtime, what);
  endfunction

  // clocks
  // A requested alignment stretches one low phase of fab_clk, so that its next rising edge
  // comes a set time after a core_clk rising edge. Each case then repeats exactly.
  real fab_offset = 0.0;
  bit fab_align = 0;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever begin
      #(FAB_PERIOD / 2.0) fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0) fab_clk = 1'b0;
      if (fab_align) begin
        @(posedge core_clk);
        #(fab_offset);
        fab_align = 0;
      end
    end
  end

  // edge times
  longint core_cycle = 0;
  realtime core_rise = -100.0;
  realtime fab_rise = -100.0;
  longint fab_edges = 0;

  always @(posedge fab_clk) begin
    fab_rise = $realtime;
    fab_edges++;
  end

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return now - core_rise < EDGE_MARGIN || now - fab_rise < EDGE_MARGIN ||
           (core_rise + CORE_PERIOD - now < EDGE_MARGIN && core_rise + CORE_PERIOD - now > -EDGE_MARGIN) ||
           (fab_rise + FAB_PERIOD - now < EDGE_MARGIN && fab_rise + FAB_PERIOD - now > -EDGE_MARGIN);
  endfunction

  // Reset edges keep clear of both clocks' rising edges, so no case depends on the
  // simulator's order of events within one time step.
  task automatic clear_of_edges();
    while (near_edge()) #0.25;
  endtask

  // fetch stream and output transfers
  logic [2:0] stream_tag [MAX_BEATS];
  logic [63:0] stream_data [MAX_BEATS];
  int beat_total = 0;
  int beats_taken = 0;
  int pair_total = 0;
  int word_total = 0;
  int pairs_taken = 0;
  int words_taken = 0;
  bit feeding = 0;
  bit sent_all = 0;
  longint sent_cycle = -1;
  bit sent_in_fab_reset = 0;

  // start marker, the first core edge after the START write's data phase
  bit start_armed = 0;
  realtime start_edge_time = 0.0;
  longint start_cycle = -1;

  assign fetch_valid = feeding && beats_taken < beat_total;
  assign fetch_tag = fetch_valid ? stream_tag[beats_taken] : 3'd0;
  assign fetch_data = fetch_valid ? stream_data[beats_taken] : 64'd0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_rise = $realtime;
    if (start_armed && start_cycle < 0 && $realtime > start_edge_time) start_cycle = core_cycle;
    if (core_rst_n === 1'b1) begin
      if (fetch_valid && fetch_ready === 1'b1) beats_taken <= beats_taken + 1;
      if (pix_valid === 1'b1) pairs_taken++;
      if (vec_valid === 1'b1) words_taken++;
      if (!sent_all && pair_total > 0 && pairs_taken >= pair_total && words_taken >= word_total) begin
        sent_all = 1;
        sent_cycle = core_cycle;
        sent_in_fab_reset = fab_rst_n === 1'b0;
      end
    end
  end

  // one field's beats, the same in every case
  function automatic void build_stream(int width, int height);
    mcdi_field_model model;
    mcdi_fetch_plan plan;
    random_seed(SCENE_SEED);
    model = new(width, height);
    mcdi_scene::shift(model, SCENE_SEED, 0, 1, 1);
    plan = new();
    plan.build(model, 0);
    beat_total = plan.beats.size();
    foreach (plan.beats[i]) begin
      stream_tag[i] = plan.beats[i].tag;
      stream_data[i] = plan.beats[i].data;
    end
    pair_total = 32 * width * height;
    word_total = width * height;
  endfunction

  // AHB-Lite master
  // read_edge is the fab_clk edge that loaded the last read's data, which shows the registers
  // as they stood after the edge before it.
  longint read_edge = 0;
  bit read_after_sent = 0;

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, bit mark_start,
                              output logic [31:0] rdata);
    logic ready;
    int waits;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    waits = 0;
    do begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      read_edge = fab_edges;
      read_after_sent = sent_all;
      @(posedge fab_clk);
      waits++;
    end while (ready !== 1'b1 && waits < AHB_WAIT_LIMIT);
    if (ready !== 1'b1) begin
      fail($sformatf("AHB %s of %h: hreadyout low for %0d cycles", write ? "write" : "read", addr, waits));
      rdata = 'x;
    end
    if (mark_start) begin
      start_edge_time = $realtime;
      start_armed = 1;
    end
    #1;
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit mark_start = 0);
    logic [31:0] unused;
    ahb_transfer(1, addr, data, mark_start, unused);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(0, addr, 32'd0, 0, data);
  endtask

  // case steps

  // the same beats again for the next field
  task automatic restart_stream();
    beats_taken <= 0;
    pairs_taken = 0;
    words_taken = 0;
    sent_all = 0;
    sent_cycle = -1;
    sent_in_fab_reset = 0;
    start_armed = 0;
    start_cycle = -1;
  endtask

  // Both resets from a clock alignment set by the phase, held 64 ns, fab_rst_n released
  // just after a fab_clk edge.
  task automatic fresh_start(int phase, int width, int height);
    fab_offset = 0.9 + phase * FAB_PERIOD / PHASES;
    fab_align = 1;
    wait (!fab_align);

    clear_of_edges();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    feeding = 0;
    restart_stream();
    build_stream(width, height);
    #(RESET_NS);

    clear_of_edges();
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #1;
    clear_of_edges();
    fab_rst_n = 1'b1;
    feeding = 1;
  endtask

  // FIELD, then START, and wait for the core edge that follows the START write
  task automatic start_field(int width, int height);
    ahb_write(REG_FIELD, {15'd0, 1'b0, 1'b0, 7'(height), 1'b0, 7'(width)});
    ahb_write(REG_CTRL, 32'd1, 1);
    wait (start_cycle >= 0);
  endtask

  // core reset at the present instant, or just after it when a clock edge is near
  task automatic core_reset_cut(output bit sent_before, output real after_fab);
    clear_of_edges();
    sent_before = sent_all;
    after_fab = $realtime - fab_rise;
    core_rst_n = 1'b0;
    feeding = 0;
    #(RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  // STATUS and BLOCKS, read from the tenth fab_clk edge after the release
  task automatic read_outcome(output logic [31:0] status, output logic [31:0] blocks);
    repeat (READ_DELAY_FAB - 1) @(posedge fab_clk);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BLOCKS, blocks);
  endtask

  task automatic wait_field_sent();
    wait (sent_all || core_cycle > start_cycle + FIELD_LIMIT);
  endtask

  // field without a reset: the timeline that the cases rely on
  task automatic reference_run(int phase, int width, int height, output int span);
    logic [31:0] status, blocks;
    fresh_start(phase, width, height);
    start_field(width, height);
    wait_field_sent();
    span = -1;
    if (!sent_all) begin
      fail($sformatf("reference %0dx%0d phase %0d: %0d of %0d pixel pairs and %0d of %0d vector words in %0d core cycles",
                     width, height, phase, pairs_taken, pair_total, words_taken, word_total, FIELD_LIMIT));
      return;
    end
    span = int'(sent_cycle - start_cycle);
    repeat (2 * READ_DELAY_FAB) @(posedge fab_clk);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BLOCKS, blocks);
    cases_run++;
    $display("mcdi_status_tb: reference %0dx%0d phase %0d (fab_clk rises %.2f ns after core_clk at alignment), last transfer at T = START + %0d core cycles, %0d beats: STATUS %h BLOCKS %h",
             width, height, phase, fab_offset + FAB_PERIOD / 2.0, span, beats_taken, status, blocks);
    if (status !== STATUS_DONE || blocks !== 32'(width * height) || beats_taken != beat_total) begin
      cases_failed++;
      fail($sformatf("reference %0dx%0d phase %0d: STATUS %h BLOCKS %h beats %0d, expected STATUS %h BLOCKS %0d beats %0d",
                     width, height, phase, status, blocks, beats_taken, STATUS_DONE, width * height, beat_total));
    end
  endtask

  // core reset k cycles after the last transfer, which done and BLOCKS must survive
  task automatic end_case(int k, int phase);
    logic [31:0] status, blocks;
    bit sent_before;
    real after_fab;
    fresh_start(phase, 2, 1);
    start_field(2, 1);
    wait_field_sent();
    if (!sent_all) begin
      fail($sformatf("k %0d phase %0d: field not sent in %0d core cycles", k, phase, FIELD_LIMIT));
      return;
    end
    wait (core_cycle >= sent_cycle + k);
    #(RESET_FRACTION * CORE_PERIOD);
    core_reset_cut(sent_before, after_fab);
    read_outcome(status, blocks);
    cases_run++;
    $display("mcdi_status_tb: k %0d phase %0d (reset %.2f ns after fab_clk, T = START + %0d): STATUS %h BLOCKS %h",
             k, phase, after_fab, sent_cycle - start_cycle, status, blocks);
    if (status !== STATUS_DONE || blocks !== 32'd2 || beats_taken != beat_total) begin
      cases_failed++;
      fail($sformatf("k %0d phase %0d: STATUS %h BLOCKS %h after a core reset %0d cycles after the last transfer, expected STATUS %h BLOCKS 2",
                     k, phase, status, blocks, k, STATUS_DONE));
    end
  endtask

  // core reset between the core edges START + n and START + n + 1
  task automatic sweep_case(int n, int phase, int width, int height, int span, output bit sent_before,
                            output bit wrong);
    logic [31:0] status, blocks;
    real after_fab;
    string where, name, expected;
    fresh_start(phase, width, height);
    start_field(width, height);
    wait (core_cycle >= start_cycle + n);
    #(RESET_FRACTION * CORE_PERIOD);
    core_reset_cut(sent_before, after_fab);
    read_outcome(status, blocks);
    cases_run++;

    where = n < span ? $sformatf("T-%0d", span - n) : $sformatf("T+%0d", n - span);
    name = $sformatf("sweep %0dx%0d phase %0d cycle %0d (%s)", width, height, phase, n, where);
    expected = sent_before ? "done" : "abort";
    $display("  %s reset %.2f ns after fab_clk, expect %s: STATUS %h BLOCKS %h", name, after_fab, expected, status,
             blocks);

    // The live outcome decides, and it must agree with the reference timeline.
    if (sent_before != (n >= span) || (sent_before && sent_cycle - start_cycle != span))
      fail($sformatf("%s: last transfer at START + %0d, the reference run had %0d", name,
                     sent_before ? sent_cycle - start_cycle : -1, span));
    wrong = $isunknown(status) || $isunknown(blocks) || status[BIT_DONE] == status[BIT_ABORT] ||
            status[BIT_DONE] != sent_before || status[BIT_START_ERROR] || status[BIT_BUSY] || status[BIT_PENDING] ||
            blocks !== (sent_before ? 32'(width * height) : 32'd0);
    if (wrong) begin
      cases_failed++;
      fail($sformatf("%s: STATUS %h BLOCKS %h, expected %s alone with BLOCKS %0d", name, status, blocks, expected,
                     sent_before ? width * height : 0));
    end
  endtask

  task automatic sweep(int phase, int width, int height);
    int span, points, done_points, wrong_points;
    bit sent_before, wrong;
    reference_run(phase, width, height, span);
    if (span < 0) return;
    points = 0;
    done_points = 0;
    wrong_points = 0;
    for (int n = 0; n <= span + SWEEP_TAIL; n++)
      if (n < SWEEP_HEAD || n >= span - SWEEP_TAIL || (n - SWEEP_HEAD) % SWEEP_STRIDE == 0) begin
        sweep_case(n, phase, width, height, span, sent_before, wrong);
        points++;
        done_points += sent_before;
        wrong_points += wrong;
      end
    $display("mcdi_status_tb: sweep %0dx%0d phase %0d: %0d reset points from START to T+%0d, %0d before T, %0d after, %0d wrong",
             width, height, phase, points, SWEEP_TAIL, points - done_points, done_points, wrong_points);
  endtask

  // fabric reset

  // The chip may release fab_rst_n anywhere in its 7.6 ns input budget after a fab_clk edge,
  // so the delay is swept across it. A late release lets the next fab_clk edge come before the
  // next core_clk edge, which is when a core-side done toggle left set would reach the fabric.
  function automatic real release_delay(int index);
    return 0.5 + index * (RELEASE_BUDGET - 1.0) / (RELEASE_POINTS - 1);
  endfunction

  // release point after a core_clk edge
  function automatic real release_phase(int index);
    return 0.7 + index * CORE_PERIOD / RELEASE_POINTS;
  endfunction

  function automatic real core_phase(real time_ns);
    return time_ns - CORE_PERIOD * $floor(time_ns / CORE_PERIOD);
  endfunction

  realtime fab_asserted = 0.0;
  realtime fab_released = 0.0;
  real released_after_fab = 0.0;
  real released_after_core = 0.0;

  task automatic release_fabric(longint release_edge, real delay);
    fork
      begin
        wait (fab_edges >= release_edge);
        #(delay);
        fab_rst_n = 1'b1;
        fab_released = $realtime;
        released_after_fab = $realtime - fab_rise;
        released_after_core = $realtime - core_rise;
      end
    join_none
  endtask

  // fab_rst_n alone, released a set delay after a fab_clk edge and a set time after a core_clk
  // edge, which the alignment places five fab_clk edges ahead. It is held 65 ns, so that moving the
  // assertion clear of a clock edge still leaves 64 ns. The task returns in the cycle before the
  // release edge, so that the next read takes the first edge after the release as its address phase.
  task automatic fabric_reset_aligned(real delay, real phase_ns, output longint release_edge);
    fab_offset = core_phase(phase_ns - delay - FAB_PERIOD / 2.0 - RELEASE_EDGES * FAB_PERIOD);
    fab_align = 1;
    wait (!fab_align);
    release_edge = fab_edges + 1 + RELEASE_EDGES;

    #(FAB_PERIOD / 2.0 + RELEASE_EDGES * FAB_PERIOD + delay - RESET_NS - 1.0);
    clear_of_edges();
    fab_asserted = $realtime;
    fab_rst_n = 1'b0;
    release_fabric(release_edge, delay);
    wait (fab_edges >= release_edge - 1);
    #1;
  endtask

  // fab_rst_n alone from now, released a set delay after the first fab_clk edge that holds it 64 ns
  task automatic fabric_reset_now(real delay, output longint release_edge);
    clear_of_edges();
    fab_asserted = $realtime;
    fab_rst_n = 1'b0;
    #(RESET_NS - delay);
    clear_of_edges();
    release_edge = fab_edges + 1;
    release_fabric(release_edge, delay);
  endtask

  function automatic string release_text();
    return $sformatf("held %.2f ns, released %.2f ns after fab_clk and %.2f ns after core_clk",
                     fab_released - fab_asserted, released_after_fab, released_after_core);
  endfunction

  function automatic void check_release(string name, real delay);
    if (fab_released - fab_asserted < RESET_NS || released_after_fab < delay - 0.01 ||
        released_after_fab > delay + 0.01)
      fail($sformatf("%s: fab_rst_n %s, expected a hold of at least %.0f ns and a release %.2f ns after fab_clk",
                     name, release_text(), RESET_NS, delay));
  endfunction

  // STATUS and BLOCKS in turn for POLL_FAB fab_clk cycles, from the first edge after the release
  task automatic poll_cleared(longint release_edge, string name, output int reads, output int wrong);
    logic [31:0] value;
    bit blocks_read;
    reads = 0;
    wrong = 0;
    while (fab_edges < release_edge + POLL_FAB) begin
      blocks_read = reads % 2;
      ahb_read(blocks_read ? REG_BLOCKS : REG_STATUS, value);
      reads++;
      if (reads == 1 && read_edge != release_edge + 2)
        fail($sformatf("%s: first read shows fab_clk edge %0d after the release, expected 1", name,
                       read_edge - 1 - release_edge));
      if (value !== 32'd0) begin
        if (wrong == 0)
          fail($sformatf("%s: %s %h at fab_clk edge %0d after the release, expected 0", name,
                         blocks_read ? "BLOCKS" : "STATUS", value, read_edge - 1 - release_edge));
        wrong++;
      end
    end
  endtask

  // fields completed, their done cleared or left set, then a fabric reset
  task automatic after_fields_case(int fields, bit clear_done, int delay_index, int phase_index,
                                   output bit wrong_case);
    logic [31:0] status, blocks;
    longint release_edge;
    int reads, wrong;
    string name;
    name = $sformatf("fabric reset after %0d field%s (done %s) delay %0d phase %0d", fields,
                     fields > 1 ? "s" : "", clear_done ? "cleared" : "set", delay_index, phase_index);
    wrong_case = 1;
    fresh_start(phase_index, 2, 1);
    for (int i = 0; i < fields; i++) begin
      if (i > 0) restart_stream();
      start_field(2, 1);
      wait_field_sent();
      repeat (2 * READ_DELAY_FAB) @(posedge fab_clk);
      ahb_read(REG_STATUS, status);
      ahb_read(REG_BLOCKS, blocks);
      if (!sent_all || status !== STATUS_DONE || blocks !== 32'd2) begin
        fail($sformatf("%s: field %0d sent %0d, STATUS %h BLOCKS %h, expected done and BLOCKS 2", name, i + 1,
                       sent_all, status, blocks));
        return;
      end
    end
    if (clear_done) begin
      ahb_write(REG_STATUS, STATUS_DONE);
      ahb_read(REG_STATUS, status);
      if (status !== 32'd0) begin
        fail($sformatf("%s: STATUS %h after clearing done", name, status));
        return;
      end
    end

    fabric_reset_aligned(release_delay(delay_index), release_phase(phase_index), release_edge);
    poll_cleared(release_edge, name, reads, wrong);
    check_release(name, release_delay(delay_index));
    cases_run++;
    $display("mcdi_status_tb: %s, %s: %0d reads of STATUS and BLOCKS to fab_clk edge %0d, %0d not 0", name,
             release_text(), reads, read_edge - 1 - release_edge, wrong);
    wrong_case = wrong > 0;
    cases_failed += wrong_case;
  endtask

  // field running across a fabric reset, polled from fab_clk edge first_edge after the release
  task automatic across_case(int at, int point, int first_edge, output bit wrong_case);
    logic [31:0] status, blocks;
    longint release_edge;
    int reads, wrong, edge_after, first_busy;
    string name;
    name = $sformatf("fabric reset at START + %0d point %0d", at, point);
    wrong_case = 1;
    fresh_start(point, 2, 1);
    start_field(2, 1);
    wait (core_cycle >= start_cycle + at);
    if (beats_taken == 0 || sent_all) begin
      fail($sformatf("%s: field not running (%0d beats taken, sent %0d)", name, beats_taken, sent_all));
      return;
    end

    fabric_reset_aligned(release_delay(point), release_phase(point), release_edge);
    repeat (first_edge - 1) @(posedge fab_clk);
    reads = 0;
    wrong = 0;
    first_busy = -1;
    while (!sent_all && core_cycle < start_cycle + FIELD_LIMIT) begin
      ahb_read(REG_STATUS, status);
      reads++;
      edge_after = read_edge - 1 - release_edge;
      if (reads == 1 && edge_after != first_edge)
        fail($sformatf("%s: first read shows fab_clk edge %0d after the release, expected %0d", name, edge_after,
                       first_edge));
      if (first_busy < 0 && status === STATUS_BUSY) first_busy = edge_after;
      if (!read_after_sent && ((status & ~STATUS_BUSY) !== 32'd0 || (edge_after >= 2 && status !== STATUS_BUSY))) begin
        if (wrong == 0)
          fail($sformatf("%s: STATUS %h at fab_clk edge %0d after the release, expected %s", name, status,
                         edge_after, edge_after >= 2 ? "busy alone" : "0 or busy alone"));
        wrong++;
      end
    end
    check_release(name, release_delay(point));
    if (!sent_all) begin
      fail($sformatf("%s: field not sent in %0d core cycles", name, FIELD_LIMIT));
      return;
    end
    if (first_busy < 0) begin
      fail($sformatf("%s: busy never read as 1 in %0d reads before the last transfer", name, reads));
      wrong++;
    end

    repeat (2 * READ_DELAY_FAB) @(posedge fab_clk);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BLOCKS, blocks);
    cases_run++;
    $display("mcdi_status_tb: %s, %s: %0d reads of STATUS, the first with busy at fab_clk edge %0d, T = START + %0d, then STATUS %h BLOCKS %h",
             name, release_text(), reads, first_busy, sent_cycle - start_cycle, status, blocks);
    if (status !== STATUS_DONE || blocks !== 32'd2 || beats_taken != beat_total) begin
      fail($sformatf("%s: STATUS %h BLOCKS %h beats %0d after the field, expected STATUS %h BLOCKS 2 beats %0d", name,
                     status, blocks, beats_taken, STATUS_DONE, beat_total));
      wrong++;
    end
    wrong_case = wrong > 0;
    cases_failed += wrong_case;
  endtask

  // last transfer lead core cycles after fab_rst_n falls, before its release
  task automatic end_in_reset_case(int lead, int phase, int span, output bit wrong_case);
    longint release_edge;
    int reads, wrong;
    string name;
    name = $sformatf("fabric reset at T-%0d phase %0d", lead, phase);
    wrong_case = 1;
    fresh_start(phase, 2, 1);
    start_field(2, 1);
    wait (core_cycle >= start_cycle + span - lead);
    #(RESET_FRACTION * CORE_PERIOD);
    fabric_reset_now(release_delay(lead - 1), release_edge);
    poll_cleared(release_edge, name, reads, wrong);
    check_release(name, release_delay(lead - 1));
    if (!sent_all || !sent_in_fab_reset || sent_cycle - start_cycle != span) begin
      fail($sformatf("%s: last transfer at START + %0d %s the fabric reset, expected START + %0d inside it", name,
                     sent_all ? sent_cycle - start_cycle : -1, sent_in_fab_reset ? "inside" : "outside", span));
      return;
    end
    cases_run++;
    $display("mcdi_status_tb: %s, %s: %0d reads of STATUS and BLOCKS to fab_clk edge %0d, %0d not 0", name,
             release_text(), reads, read_edge - 1 - release_edge, wrong);
    wrong_case = wrong > 0;
    cases_failed += wrong_case;
  endtask

  // run
  string part;
  int reference_span;
  int fabric_cases;
  int fabric_wrong;
  bit wrong_case;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part != "all" && part != "end" && part != "sweep" && part != "fabric") begin
      fail($sformatf("unknown +part=%s (all, end, sweep or fabric)", part));
      part = "";
    end

    if (part == "all" || part == "end")
      for (int phase = 0; phase < PHASES; phase++) begin
        reference_run(phase, 2, 1, reference_span);
        for (int k = 0; k <= LAST_K; k++) end_case(k, phase);
      end

    if (part == "all" || part == "sweep") begin
      for (int phase = 0; phase < PHASES; phase++) sweep(phase, 2, 1);
      sweep(1, 1, 2);
      sweep(3, 1, 2);
    end

    if (part == "all" || part == "fabric") begin
      fabric_cases = 0;
      fabric_wrong = 0;
      for (int fields = 1; fields <= MAX_FIELDS; fields++)
        for (int clear_done = 0; clear_done < 2; clear_done++)
          for (int delay_index = 0; delay_index < RELEASE_POINTS; delay_index++)
            for (int phase_index = 0; phase_index < RELEASE_POINTS; phase_index++) begin
              after_fields_case(fields, clear_done, delay_index, phase_index, wrong_case);
              fabric_cases++;
              fabric_wrong += wrong_case;
            end
      $display("mcdi_status_tb: fabric reset after 1 to %0d fields: %0d cases, %0d wrong", MAX_FIELDS, fabric_cases,
               fabric_wrong);

      fabric_cases = 0;
      fabric_wrong = 0;
      for (int point = 0; point < RELEASE_POINTS; point++)
        for (int first_edge = 1; first_edge <= 2; first_edge++)
          foreach (ACROSS_AT[i]) begin
            across_case(ACROSS_AT[i], point, first_edge, wrong_case);
            fabric_cases++;
            fabric_wrong += wrong_case;
          end
      $display("mcdi_status_tb: field across a fabric reset: %0d cases, %0d wrong", fabric_cases, fabric_wrong);

      fabric_cases = 0;
      fabric_wrong = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        reference_run(phase, 2, 1, reference_span);
        if (reference_span < 0) continue;
        for (int lead = 1; lead <= FAB_LEADS; lead++) begin
          end_in_reset_case(lead, phase, reference_span, wrong_case);
          fabric_cases++;
          fabric_wrong += wrong_case;
        end
      end
      $display("mcdi_status_tb: last transfer in a fabric reset: %0d cases, %0d wrong", fabric_cases, fabric_wrong);
    end

    $display("mcdi_status_tb: %0d cases, %0d with a wrong STATUS or BLOCKS, %0d failed checks", cases_run,
             cases_failed, errors);
    if (errors == 0 && cases_run == 0) fail("no case ran");
    if (errors == 0) $display("CHECK PASS");
    else $error("mcdi_status_tb: %0d failed checks", errors);
    $finish;
  end

endmodule
