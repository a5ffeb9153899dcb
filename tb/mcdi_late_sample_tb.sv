// STATUS and BLOCKS of mcdi with late samples injected into the synchronizers of the clock crossing
`timescale 1ns/1ps
module mcdi_late_sample_tb;
  import mcdi_model_pkg::*;
  import mcdi_stim_pkg::*;

  localparam real CORE_PERIOD = 13.333;
  localparam real FAB_PERIOD = 15.151;
  localparam real RESET_NS = 64.0;
  localparam real EDGE_MARGIN = 0.3;
  localparam real CUT_FRACTION = 0.41;
  localparam int PHASES = 6;
  localparam int RANDOM_RUNS = 2;
  localparam int FIELD_LIMIT = 3000;
  localparam int MAX_BEATS = 1024;
  localparam int AHB_WAIT_LIMIT = 16;
  localparam int SCENE_SEED = 11;
  localparam int WIDTH = 1;
  localparam int HEIGHT = 1;
  localparam int SETTLE_FAB = 12;

  // START against core_rst_n: data phase ends at edges 1 to START_EDGES after the reset edge,
  // which falls or rises these offsets after a fab_clk edge
  localparam int START_EDGES = 5;
  localparam real RESET_OFFSETS [3] = '{0.05, 7.5, FAB_PERIOD - 0.05};

  // core reset cuts: during the handshake, mid-field, then around the last transfer
  localparam int CUTS = 7;
  localparam int MID_FIELD_CYCLES = 60;

  // fabric reset: the last transfer at core_clk edges 1 to FAB_EDGES after fab_rst_n rises,
  // released inside fab_clk's input budget
  localparam int FAB_EDGES = 5;
  localparam real RELEASE_DELAYS [4] = '{0.5, 2.5, 4.5, 6.5};

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FIELD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_BLOCKS = 12'h01C;

  localparam logic [31:0] STATUS_START_ERROR = 32'h0000_0100;
  localparam logic [31:0] STATUS_ABORT = 32'h0000_0200;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0400;

  // trace bits, STATUS order without the gaps
  localparam int BUSY = 0;
  localparam int PENDING = 1;
  localparam int START_ERROR = 2;
  localparam int ABORT = 3;
  localparam int DONE = 4;

  // synchronizer roles
  // A figure of the STATUS table may grow by one edge for each late sample on the synchronizer
  // that carries its signal. A synchronizer of unknown name counts for every figure.
  localparam int ROLE_RESET_LEVEL = 0;
  localparam int ROLE_ACKNOWLEDGE = 1;
  localparam int ROLE_IDLE = 2;
  localparam int ROLE_DONE = 3;
  localparam int ROLE_REQUEST = 4;
  localparam int ROLE_FAB_LEVEL = 5;
  localparam int ROLE_FAB_COPY = 6;
  localparam int ROLE_CORE_RESET = 7;
  localparam int ROLE_OTHER = 8;
  localparam int ROLES = 8;
  localparam string ROLE_INSTANCES [ROLES] = '{"u_core_reset_level", "u_acknowledge_sync", "u_idle_sync",
                                              "u_done_sync", "u_request_sync", "u_fab_reset_level",
                                              "u_fab_reset_copy", "u_core_reset_sync"};
  localparam int ALL_ROLES = (1 << (ROLE_OTHER + 1)) - 1;

  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_ALWAYS = 2;
  localparam int MAX_SYNCS = 16;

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
  assign vec_ready = 1'b1;

  // run bookkeeping
  int errors = 0;
  int checks_run = 0;
  int cases_run = 0;
  int cases_failed = 0;
  int case_errors = 0;
  string case_name = "";
  string case_outcome = "";

  function automatic void fail(string what);
    errors++;
    case_errors++;
    $display("CHECK FAIL at %t: %s%s", $realtime, case_name == "" ? "" : {case_name, ": "}, what);
  endfunction

  function automatic void check(bit ok, string what);
    checks_run++;
    if (!ok) fail(what);
  endfunction

  // clocks
  // A requested alignment stretches one low phase of fab_clk, so that its next rising edge
  // comes a set time after a core_clk rising edge.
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
  realtime fab_edge_time [longint];
  realtime core_edge_time [longint];

  always @(posedge fab_clk) begin
    fab_edges++;
    fab_rise = $realtime;
    fab_edge_time[fab_edges] = $realtime;
  end

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return now - core_rise < EDGE_MARGIN || now - fab_rise < EDGE_MARGIN ||
           (core_rise + CORE_PERIOD - now < EDGE_MARGIN && core_rise + CORE_PERIOD - now > -EDGE_MARGIN) ||
           (fab_rise + FAB_PERIOD - now < EDGE_MARGIN && fab_rise + FAB_PERIOD - now > -EDGE_MARGIN);
  endfunction

  // A reset edge or a held transfer at the very instant of a core_clk edge would leave the
  // outcome to the simulator's order of events, so such a step moves by shift ns.
  function automatic realtime core_clear(realtime at, real shift);
    real phase;
    phase = at - core_rise;
    phase = phase - CORE_PERIOD * $floor(phase / CORE_PERIOD);
    return phase < EDGE_MARGIN || CORE_PERIOD - phase < EDGE_MARGIN ? at + shift : at;
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) #0.25;
  endtask

  // fab_clk edges up to a time; the next edge after it is edge 1 of an event at that time
  function automatic longint fab_edges_at(realtime at);
    longint index;
    index = fab_edges;
    while (index > 0 && fab_edge_time.exists(index) && fab_edge_time[index] > at) index--;
    return index;
  endfunction

  function automatic longint core_edges_at(realtime at);
    longint index;
    index = core_cycle;
    while (index > 0 && core_edge_time.exists(index) && core_edge_time[index] > at) index--;
    return index;
  endfunction

  // fetch stream and output transfers
  // hold_last keeps pix_ready low for the field's last pixel pair, so the bench chooses the
  // core_clk edge that takes it. The vector sink is always ready, so the last vector word has
  // left by then.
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
  realtime sent_time = -1.0;
  bit hold_last = 0;
  bit last_pair_next = 0;

  assign fetch_valid = feeding && beats_taken < beat_total;
  assign fetch_tag = fetch_valid ? stream_tag[beats_taken] : 3'd0;
  assign fetch_data = fetch_valid ? stream_data[beats_taken] : 64'd0;
  assign pix_ready = !(hold_last && last_pair_next);

  always @(posedge core_clk) begin
    core_cycle++;
    core_rise = $realtime;
    core_edge_time[core_cycle] = $realtime;
    if (core_rst_n === 1'b1) begin
      if (fetch_valid && fetch_ready === 1'b1) beats_taken <= beats_taken + 1;
      if (pix_valid === 1'b1 && pix_ready === 1'b1) pairs_taken++;
      if (vec_valid === 1'b1 && vec_ready === 1'b1) words_taken++;
      if (!sent_all && pair_total > 0 && pairs_taken >= pair_total && words_taken >= word_total) begin
        sent_all = 1;
        sent_time = $realtime;
      end
    end
    last_pair_next <= pair_total > 0 && pairs_taken == pair_total - 1;
  end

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

  task automatic restart_stream();
    beats_taken <= 0;
    pairs_taken = 0;
    words_taken = 0;
    sent_all = 0;
    sent_time = -1.0;
  endtask

  // STATUS trace
  // trace[n] holds the STATUS bits as they stand after fab_clk edge n, sampled at the falling
  // edge that follows it.
  logic [4:0] trace [longint];
  logic [13:0] trace_blocks [longint];

  always @(negedge fab_clk) begin
    trace[fab_edges] = {dut.u_ahb_regs.done, dut.u_ahb_regs.abort, dut.u_ahb_regs.start_error,
                        dut.u_ahb_regs.pending, dut.u_ahb_regs.busy};
    trace_blocks[fab_edges] = dut.u_ahb_regs.blocks;
  end

  // first edge in from..to at which a trace bit has the value, or -1
  function automatic longint first_edge(int bit_index, logic value, longint from, longint to);
    for (longint n = from; n <= to; n++)
      if (trace.exists(n) && trace[n][bit_index] === value) return n;
    return -1;
  endfunction

  function automatic bit ever_set(int bit_index, longint from, longint to);
    return first_edge(bit_index, 1'b1, from, to) >= 0;
  endfunction

  // core events that the STATUS table counts from
  realtime acknowledge_fall = -1.0;
  realtime idle_fall = -1.0;

  always @(negedge dut.u_cfg_cdc.acknowledge) acknowledge_fall = $realtime;
  always @(negedge dut.u_core.core_idle) idle_fall = $realtime;

  // synchronizers and late samples
  string sync_name [MAX_SYNCS];
  int sync_role [MAX_SYNCS];
  longint sync_lates [MAX_SYNCS];
  int syncs_found = 0;
  int late_mode = MODE_OFF;
  int late_target = -1;
  int late_seed = 0;
  int first_seed = 1;
  bit late_enabled = 1;
  realtime late_times [$];
  int late_syncs [$];

  function automatic int register_sync(string path);
    int index;
    string name;
    index = syncs_found;
    if (index >= MAX_SYNCS) begin
      fail($sformatf("more than %0d synchronizers", MAX_SYNCS));
      return MAX_SYNCS - 1;
    end
    name = path;
    // drop the bench's own instance and the top's name
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    if (name.substr(0, 23) == "mcdi_late_sample_tb.dut.") name = name.substr(24, name.len() - 1);
    sync_name[index] = name;
    sync_role[index] = ROLE_OTHER;
    foreach (ROLE_INSTANCES[role]) begin
      int length;
      length = ROLE_INSTANCES[role].len();
      if (name.len() >= length && name.substr(name.len() - length, name.len() - 1) == ROLE_INSTANCES[role])
        sync_role[index] = role;
    end
    sync_lates[index] = 0;
    syncs_found++;
    return index;
  endfunction

  // The random draw hashes the seed, the case, the synchronizer and its own edge count, so it
  // does not depend on the order in which the simulator runs the samplers.
  function automatic bit late_wanted(int index, longint sync_edge);
    longint unsigned mix;
    if (!late_enabled) return 0;
    case (late_mode)
      MODE_ALWAYS: return index == late_target;
      MODE_RANDOM: begin
        mix = 64'(late_seed) * 64'h9E37_79B9_7F4A_7C15 ^ (64'(cases_run) << 20) ^ (64'(index) << 52) ^
              64'(sync_edge);
        mix ^= mix >> 33;
        mix *= 64'hFF51_AFD7_ED55_8CCD;
        mix ^= mix >> 33;
        mix *= 64'hC4CE_B9FE_1A85_EC53;
        mix ^= mix >> 33;
        return mix[40];
      end
      default: return 0;
    endcase
  endfunction

  function automatic void note_late(int index);
    sync_lates[index]++;
    late_times.push_back($realtime);
    late_syncs.push_back(index);
  endfunction

  // late samples in (from, to] on the synchronizers of the given roles
  function automatic int lates_in(int roles, realtime from, realtime to);
    int count;
    count = 0;
    foreach (late_times[i])
      if (late_times[i] > from && late_times[i] <= to &&
          ((roles >> sync_role[late_syncs[i]]) & 1 || sync_role[late_syncs[i]] == ROLE_OTHER))
        count++;
    return count;
  endfunction

  function automatic string mode_text();
    case (late_mode)
      MODE_RANDOM: return $sformatf("random late samples, seed %0d", late_seed);
      MODE_ALWAYS: return $sformatf("%s always late", sync_name[late_target]);
      default: return "no late samples";
    endcase
  endfunction

  // AHB-Lite master
  // data_end is the fab_clk edge at which the last transfer's data phase ended.
  longint data_end = 0;

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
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
      @(posedge fab_clk);
      waits++;
    end while (ready !== 1'b1 && waits < AHB_WAIT_LIMIT);
    if (ready !== 1'b1) begin
      fail($sformatf("AHB %s of %h: hreadyout low for %0d cycles", write ? "write" : "read", addr, waits));
      rdata = 'x;
    end
    #1;
    data_end = fab_edges;
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, addr, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(0, addr, 32'd0, data);
  endtask

  // START whose data phase ends at fab_clk edge target; the write's address phase starts two
  // edges before it
  task automatic start_at(longint target);
    if (fab_edges > target - 3) begin
      fail($sformatf("START for edge %0d asked at edge %0d", target, fab_edges));
      return;
    end
    wait (fab_edges == target - 3);
    #1;
    acknowledge_fall = -1.0;
    idle_fall = -1.0;
    ahb_write(REG_CTRL, 32'd1);
    if (data_end != target) fail($sformatf("START data phase ended at edge %0d, meant %0d", data_end, target));
  endtask

  // case steps

  // Both resets from the phase's clock alignment, then FIELD. The case's late samples start
  // with it, so the reset synchronizers are sampled late too.
  task automatic fresh_start(int phase);
    fab_offset = 0.9 + phase * FAB_PERIOD / PHASES;
    fab_align = 1;
    wait (!fab_align);

    clear_of_edges();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    feeding = 0;
    hold_last = 0;
    restart_stream();
    trace.delete();
    trace_blocks.delete();
    fab_edge_time.delete();
    core_edge_time.delete();
    late_times.delete();
    late_syncs.delete();
    #(RESET_NS);

    clear_of_edges();
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #1;
    clear_of_edges();
    fab_rst_n = 1'b1;
    feeding = 1;
    repeat (SETTLE_FAB) @(posedge fab_clk);
    ahb_write(REG_FIELD, {15'd0, 1'b0, 1'b0, 7'(HEIGHT), 1'b0, 7'(WIDTH)});
  endtask

  task automatic begin_case(string name);
    case_name = $sformatf("%s, %s", name, mode_text());
    case_errors = 0;
    case_outcome = "";
  endtask

  task automatic end_case();
    $display("  %s: %0d late samples, %s, %0s", case_name, late_times.size(), case_outcome,
             case_errors == 0 ? "as specified" : "FAILED");
    cases_run++;
    if (case_errors > 0) cases_failed++;
    case_name = "";
  endtask

  // STATUS and BLOCKS over the bus must equal the trace and the expected outcome
  task automatic read_outcome(logic [31:0] expected_status, logic [31:0] expected_blocks);
    logic [31:0] status, blocks;
    logic [4:0] bits;
    repeat (4) @(posedge fab_clk);
    ahb_read(REG_STATUS, status);
    bits = trace[fab_edges - 2];
    ahb_read(REG_BLOCKS, blocks);
    check(status === {21'd0, bits[DONE], bits[ABORT], bits[START_ERROR], 6'd0, bits[PENDING], bits[BUSY]},
          $sformatf("STATUS read %h, the registers held %b", status, bits));
    check(status === expected_status && blocks === expected_blocks,
          $sformatf("STATUS %h BLOCKS %h, expected STATUS %h BLOCKS %h", status, blocks, expected_status,
                    expected_blocks));
  endtask

  task automatic wait_field_sent();
    longint limit;
    limit = core_cycle + FIELD_LIMIT;
    wait (sent_all || core_cycle > limit);
  endtask

  // the field's last pixel pair offered and held
  task automatic wait_last_pair(output bit waiting);
    longint limit;
    limit = core_cycle + FIELD_LIMIT;
    wait (last_pair_next && pix_valid === 1'b1 || core_cycle > limit);
    waiting = last_pair_next && pix_valid === 1'b1 && words_taken == word_total;
    if (!waiting)
      fail($sformatf("last pixel pair not waiting (%0d of %0d pairs, %0d of %0d words)", pairs_taken, pair_total,
                     words_taken, word_total));
  endtask

  // A field from START to done without a reset, against the STATUS table. start is the edge
  // that ended the START's data phase.
  task automatic check_field(longint start, string what);
    longint pending_fall, busy_rise, busy_fall, done_rise, last, at;
    int extra;
    last = fab_edges;
    check(trace.exists(start - 1) && trace[start - 1][PENDING] === 1'b0 && trace[start][PENDING] === 1'b1,
          $sformatf("%s: pending %b after the edge before the START and %b after its edge, expected 0 then 1", what,
                    trace[start - 1][PENDING], trace[start][PENDING]));

    pending_fall = first_edge(PENDING, 1'b0, start + 1, last);
    busy_rise = first_edge(BUSY, 1'b1, start + 1, last);
    done_rise = first_edge(DONE, 1'b1, start + 1, last);
    busy_fall = busy_rise < 0 ? -1 : first_edge(BUSY, 1'b0, busy_rise + 1, last);
    if (pending_fall < 0 || busy_rise < 0 || busy_fall < 0 || done_rise < 0 || acknowledge_fall < 0.0 ||
        idle_fall < 0.0 || !sent_all) begin
      check(0, $sformatf("%s: pending fell at edge %0d, busy rose at %0d and fell at %0d, done rose at %0d, acknowledge fell %0s, core left idle %0s, field sent %0d",
                         what, pending_fall, busy_rise, busy_fall, done_rise, acknowledge_fall < 0.0 ? "never" : "",
                         idle_fall < 0.0 ? "never" : "", sent_all));
      return;
    end

    at = pending_fall - fab_edges_at(acknowledge_fall);
    extra = lates_in(1 << ROLE_ACKNOWLEDGE, acknowledge_fall, fab_edge_time[pending_fall]);
    check(at >= 3 && at <= 3 + extra,
          $sformatf("%s: pending fell at edge %0d after the acknowledge fell, %0d late samples, expected 3 + late", what,
                    at, extra));

    at = busy_rise - fab_edges_at(idle_fall);
    extra = lates_in(1 << ROLE_IDLE, idle_fall, fab_edge_time[busy_rise]);
    check(at >= 2 && at <= 2 + extra,
          $sformatf("%s: busy rose at edge %0d after the core left idle, %0d late samples, expected 2 + late", what,
                    at, extra));

    at = busy_rise - start;
    extra = lates_in(ALL_ROLES, fab_edge_time[start], fab_edge_time[busy_rise]);
    check(at >= 9 && at <= 11 + extra,
          $sformatf("%s: busy rose %0d edges after the START, %0d late samples, expected 9 to 11 + late", what, at,
                    extra));

    at = busy_fall - fab_edges_at(sent_time);
    extra = lates_in(1 << ROLE_IDLE, sent_time, fab_edge_time[busy_fall]);
    check(at >= 2 && at <= 3 + extra,
          $sformatf("%s: busy fell at edge %0d after the last transfer, %0d late samples, expected 2 or 3 + late", what,
                    at, extra));

    at = done_rise - fab_edges_at(sent_time);
    extra = lates_in(1 << ROLE_DONE, sent_time, fab_edge_time[done_rise]);
    check(at >= 3 && at <= 3 + extra,
          $sformatf("%s: done rose at edge %0d after the last transfer, %0d late samples, expected 3 + late", what, at,
                    extra));
    check(trace_blocks[done_rise] === 14'(WIDTH * HEIGHT) && trace_blocks[done_rise - 1] === 14'd0,
          $sformatf("%s: BLOCKS %0d before done's edge and %0d after it, expected 0 then %0d", what,
                    trace_blocks[done_rise - 1], trace_blocks[done_rise], WIDTH * HEIGHT));

    case_outcome = $sformatf("%s%spending fell at %0d, busy rose at %0d (%0d after START), busy fell at %0d, done at %0d",
                             case_outcome, case_outcome == "" ? "" : ", ", pending_fall - fab_edges_at(acknowledge_fall),
                             busy_rise - fab_edges_at(idle_fall), busy_rise - start, busy_fall - fab_edges_at(sent_time),
                             done_rise - fab_edges_at(sent_time));

    // at most two reads with busy, pending and done all 0 at either end
    extra = lates_in((1 << ROLE_ACKNOWLEDGE) | (1 << ROLE_IDLE), fab_edge_time[start], fab_edge_time[busy_rise]);
    check(busy_rise - pending_fall <= 2 + extra,
          $sformatf("%s: busy, pending and done all 0 for %0d edges at the start, %0d late samples", what,
                    busy_rise - pending_fall, extra));
    extra = lates_in((1 << ROLE_IDLE) | (1 << ROLE_DONE), sent_time, fab_edge_time[done_rise]);
    check(done_rise - busy_fall <= 2 + extra,
          $sformatf("%s: busy, pending and done all 0 for %0d edges at the end, %0d late samples", what,
                    done_rise - busy_fall, extra));

    check(!ever_set(ABORT, start, last) && !ever_set(START_ERROR, start, last),
          $sformatf("%s: abort or start_error set during the field", what));
  endtask

  // field without a reset
  task automatic field_case(int phase);
    longint start;
    begin_case($sformatf("field phase %0d", phase));
    fresh_start(phase);
    start = fab_edges + 4;
    start_at(start);
    wait_field_sent();
    repeat (8) @(posedge fab_clk);
    check_field(start, "field");
    read_outcome(STATUS_DONE, WIDTH * HEIGHT);
    end_case();
  endtask

  // Core reset through a field: cuts 0 and 1 fall during the handshake, cut 2 mid-field, cut 3
  // just before the edge that would take the last transfer, and cuts 4 to 6 just after the edge
  // that takes it and one and two cycles later.
  task automatic cut_case(int cut, int phase);
    longint start;
    realtime fall;
    real fall_after_fab;
    bit sent_before, waiting;
    longint abort_rise, done_rise, at;
    int extra;
    begin_case($sformatf("core reset cut %0d phase %0d", cut, phase));
    fresh_start(phase);
    hold_last = cut >= 3;
    start = fab_edges + 4;
    start_at(start);

    case (cut)
      0, 1: begin
        wait (fab_edges == start + cut);
        #(CUT_FRACTION * FAB_PERIOD);
      end
      2: begin
        repeat (MID_FIELD_CYCLES) @(posedge core_clk);
        #(CUT_FRACTION * CORE_PERIOD);
      end
      default: begin
        wait_last_pair(waiting);
        if (!waiting) begin
          end_case();
          return;
        end
        @(posedge core_clk);
        #(CUT_FRACTION * CORE_PERIOD);
        hold_last = 0;
        if (cut > 3) begin
          repeat (cut - 3) @(posedge core_clk);
          #(CUT_FRACTION * CORE_PERIOD);
        end
      end
    endcase

    clear_of_edges();
    fall = $realtime;
    fall_after_fab = fall - fab_rise;
    sent_before = sent_all;
    core_rst_n = 1'b0;
    feeding = 0;
    hold_last = 0;
    #(RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b1;
    repeat (12) @(posedge fab_clk);

    if (cut >= 4 && !sent_before) fail("the last transfer did not come before the core reset");
    if (cut == 3 && sent_before) fail("the last transfer came before the core reset");
    abort_rise = first_edge(ABORT, 1'b1, start, fab_edges);
    done_rise = first_edge(DONE, 1'b1, start, fab_edges);
    case_outcome = $sformatf("%s, done from edge %0d, abort from edge %0d", sent_before ? "completed" : "cut",
                             done_rise < 0 ? -1 : done_rise - fab_edges_at(sent_time),
                             abort_rise < 0 ? -1 : abort_rise - fab_edges_at(fall));
    if (sent_before) begin
      // done survives, and no abort for the same field
      check(done_rise >= 0 && abort_rise < 0,
            $sformatf("field completed %.2f ns before core_rst_n fell: done at edge %0d after the last transfer, abort at edge %0d after the fall, %0d late samples",
                      fall - sent_time, done_rise < 0 ? -1 : done_rise - fab_edges_at(sent_time),
                      abort_rise < 0 ? -1 : abort_rise - fab_edges_at(fall), late_times.size()));
      if (done_rise >= 0) begin
        at = done_rise - fab_edges_at(sent_time);
        extra = lates_in(1 << ROLE_DONE, sent_time, fab_edge_time[done_rise]);
        check(at >= 3 && at <= 3 + extra,
              $sformatf("done rose at edge %0d after the last transfer, %0d late samples, expected 3 + late", at, extra));
      end
      read_outcome(STATUS_DONE, WIDTH * HEIGHT);
    end else begin
      check(abort_rise >= 0 && done_rise < 0,
            $sformatf("core_rst_n fell %.2f ns after fab_clk before the field completed: abort at edge %0d after the fall, done %0s",
                      fall_after_fab, abort_rise < 0 ? -1 : abort_rise - fab_edges_at(fall), done_rise < 0 ? "clear" : "set"));
      if (abort_rise >= 0) begin
        at = abort_rise - fab_edges_at(fall);
        extra = lates_in(1 << ROLE_RESET_LEVEL, fall, fab_edge_time[abort_rise]);
        check(at >= 3 && at <= 4 + extra,
              $sformatf("abort at edge %0d after core_rst_n fell, %0d late samples, expected 3 or 4 + late", at, extra));
      end
      read_outcome(STATUS_ABORT, 0);
    end
    end_case();
  endtask

  // START against a core_rst_n edge: the reset edge comes offset ns after fab_clk edge base, and
  // the START's data phase ends at base + after.
  task automatic start_fall_case(int after, int offset_index, int phase);
    longint base, start, abort_rise, refused;
    realtime fall;
    int extra, at;
    bit accepted;
    begin_case($sformatf("START at edge %0d after core_rst_n falls %.2f ns after fab_clk, phase %0d", after,
                         RESET_OFFSETS[offset_index], phase));
    fresh_start(phase);
    base = fab_edges + 4;
    start = base + after;
    fork
      begin
        wait (fab_edges == base);
        #(core_clear($realtime + RESET_OFFSETS[offset_index], offset_index == 0 ? 2.0 * EDGE_MARGIN : -2.0 * EDGE_MARGIN) -
          $realtime);
        fall = $realtime;
        core_rst_n = 1'b0;
        feeding = 0;
      end
      start_at(start);
    join
    repeat (8) @(posedge fab_clk);

    accepted = trace[start][PENDING] === 1'b1;
    refused = first_edge(START_ERROR, 1'b1, start, fab_edges);
    abort_rise = first_edge(ABORT, 1'b1, start, fab_edges);
    extra = lates_in(1 << ROLE_RESET_LEVEL, fall, fab_edge_time[start]);
    case_outcome = $sformatf("%s, %0d late samples of the core reset level", accepted ? "accepted" : "refused", extra);
    check(accepted != (refused >= 0),
          $sformatf("pending %b after the START's edge and start_error from edge %0d", trace[start][PENDING], refused));
    // At edge 3 a late sample of the core reset lets either outcome stand.
    if (after <= 2) check(accepted, "START refused");
    else if (after >= 4 || extra == 0) check(!accepted, $sformatf("START accepted, %0d late samples", extra));
    if (accepted) begin
      check(abort_rise >= 0 && !ever_set(DONE, start, fab_edges) && refused < 0,
            $sformatf("accepted START: abort from edge %0d, expected abort alone", abort_rise));
      if (abort_rise >= 0) begin
        at = abort_rise - fab_edges_at(fall);
        extra = lates_in(1 << ROLE_RESET_LEVEL, fall, fab_edge_time[abort_rise]);
        check(at >= 3 && at <= 3 + extra,
              $sformatf("abort of the pending handshake at edge %0d after core_rst_n fell, %0d late samples, expected 3 + late",
                        at, extra));
      end
    end else begin
      check(abort_rise < 0 && !ever_set(PENDING, start, fab_edges) && !ever_set(DONE, start, fab_edges),
            "refused START changed pending, abort or done");
    end
    read_outcome(accepted ? STATUS_ABORT : STATUS_START_ERROR, 0);

    #(RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b1;
    end_case();
  endtask

  task automatic start_rise_case(int after, int offset_index, int phase);
    longint base, start, refused;
    realtime rise;
    int extra;
    bit accepted;
    begin_case($sformatf("START at edge %0d after core_rst_n rises %.2f ns after fab_clk, phase %0d", after,
                         RESET_OFFSETS[offset_index], phase));
    fresh_start(phase);
    clear_of_edges();
    core_rst_n = 1'b0;
    feeding = 0;
    #(RESET_NS);
    base = fab_edges + 4;
    start = base + after;
    fork
      begin
        wait (fab_edges == base);
        #(core_clear($realtime + RESET_OFFSETS[offset_index], offset_index == 0 ? 2.0 * EDGE_MARGIN : -2.0 * EDGE_MARGIN) -
          $realtime);
        rise = $realtime;
        restart_stream();
        core_rst_n = 1'b1;
        feeding = 1;
      end
      start_at(start);
    join
    repeat (2) @(posedge fab_clk);

    accepted = trace[start][PENDING] === 1'b1;
    refused = first_edge(START_ERROR, 1'b1, start, fab_edges);
    extra = lates_in(1 << ROLE_RESET_LEVEL, rise, fab_edge_time[start]);
    case_outcome = $sformatf("%s, %0d late samples of the core reset level", accepted ? "accepted" : "refused", extra);
    check(accepted != (refused >= 0),
          $sformatf("pending %b after the START's edge and start_error from edge %0d", trace[start][PENDING], refused));
    if (after <= 2) check(!accepted, "START accepted");
    else if (after >= 4 || extra == 0) check(accepted, $sformatf("START refused, %0d late samples", extra));
    if (accepted) begin
      wait_field_sent();
      repeat (8) @(posedge fab_clk);
      check_field(start, "field after the core reset");
      read_outcome(STATUS_DONE, WIDTH * HEIGHT);
    end else begin
      repeat (40) @(posedge fab_clk);
      check(!ever_set(PENDING, start, fab_edges) && !ever_set(BUSY, start, fab_edges) &&
            !ever_set(ABORT, start, fab_edges) && !ever_set(DONE, start, fab_edges),
            "refused START changed pending, busy, abort or done");
      read_outcome(STATUS_START_ERROR, 0);
    end
    end_case();
  endtask

  // fabric reset during a field, whose last transfer comes at core_clk edge after of the release
  task automatic fabric_case(int after, int phase);
    longint start, release_edge, done_rise, busy_rise, at;
    realtime released;
    int extra, transfer_edge;
    real delay;
    bit done_seen, waiting;
    delay = RELEASE_DELAYS[phase % $size(RELEASE_DELAYS)];
    begin_case($sformatf("last transfer at core_clk edge %0d after fab_rst_n rises %.1f ns after fab_clk, phase %0d", after,
                         delay, phase));
    fresh_start(phase);
    hold_last = 1;
    start = fab_edges + 4;
    start_at(start);
    wait_last_pair(waiting);
    if (!waiting) begin
      end_case();
      return;
    end

    clear_of_edges();
    fab_rst_n = 1'b0;
    #(RESET_NS - delay);
    @(posedge fab_clk);
    release_edge = fab_edges;
    delay = core_clear($realtime + delay, 2.0 * EDGE_MARGIN) - $realtime;
    #(delay);
    fab_rst_n = 1'b1;
    released = $realtime;
    if (after == 1) hold_last = 0;
    else begin
      repeat (after - 1) @(posedge core_clk);
      #(CUT_FRACTION * CORE_PERIOD);
      hold_last = 0;
    end
    wait_field_sent();
    repeat (10) @(posedge fab_clk);

    transfer_edge = sent_all ? core_edges_at(sent_time) - core_edges_at(released) : -1;
    if (transfer_edge != after) fail($sformatf("last transfer at core_clk edge %0d after the release", transfer_edge));
    done_rise = first_edge(DONE, 1'b1, release_edge, fab_edges);
    busy_rise = first_edge(BUSY, 1'b1, release_edge, fab_edges);
    done_seen = done_rise >= 0;
    extra = lates_in(1 << ROLE_FAB_COPY, released, sent_time);
    case_outcome = $sformatf("%s, %0d late samples of the fabric reset", done_seen ? "done" : "no done", extra);
    check(!(after <= 2 && done_seen) && !(after >= 4 && !done_seen) && !(after == 3 && !done_seen && extra == 0),
          $sformatf("done %0s after a last transfer at core_clk edge %0d, %0d late samples of the fabric reset",
                    done_seen ? "set" : "clear", after, extra));
    check(busy_rise < 0 || busy_rise >= release_edge + 2,
          $sformatf("busy read 1 at edge %0d after the release", busy_rise - release_edge));
    check(!ever_set(ABORT, release_edge, fab_edges) && !ever_set(START_ERROR, release_edge, fab_edges) &&
          !ever_set(PENDING, release_edge, fab_edges), "abort, start_error or pending set");
    if (done_seen) begin
      at = done_rise - fab_edges_at(sent_time);
      extra = lates_in(1 << ROLE_DONE, sent_time, fab_edge_time[done_rise]);
      check(at >= 3 && at <= 3 + extra,
            $sformatf("done rose at edge %0d after the last transfer, %0d late samples, expected 3 + late", at, extra));
    end
    read_outcome(done_seen ? STATUS_DONE : 32'd0, done_seen ? WIDTH * HEIGHT : 0);
    end_case();
  endtask

  // modes: no late samples, random runs, then each synchronizer always late
  task automatic set_mode(int mode);
    if (mode == 0) begin
      late_mode = MODE_OFF;
    end else if (mode <= RANDOM_RUNS) begin
      late_mode = MODE_RANDOM;
      late_seed = first_seed + mode - 1;
    end else begin
      late_mode = MODE_ALWAYS;
      late_target = mode - RANDOM_RUNS - 1;
    end
  endtask

  // run
  string late_arg;
  int modes;
  int part_cases;
  int part_failed;
  int part_checks;

  task automatic part_start();
    part_cases = cases_run;
    part_failed = cases_failed;
    part_checks = checks_run;
  endtask

  task automatic part_end(string what);
    $display("mcdi_late_sample_tb: %s: %0d cases, %0d checks, %0d cases failed", what, cases_run - part_cases,
             checks_run - part_checks, cases_failed - part_failed);
  endtask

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
`ifdef MCDI_LATE_SAMPLES_OFF
    if (!$value$plusargs("late=%s", late_arg)) late_arg = "off";
`else
    if (!$value$plusargs("late=%s", late_arg)) late_arg = "on";
`endif
    if (late_arg != "on" && late_arg != "off") begin
      fail($sformatf("unknown +late=%s (on or off)", late_arg));
      late_arg = "off";
    end
    late_enabled = late_arg == "on";
    if (!$value$plusargs("late_seed=%d", first_seed)) first_seed = 1;
    build_stream(WIDTH, HEIGHT);
    #1;

    $display("mcdi_late_sample_tb: late samples %s, %0d synchronizers, random seeds %0d to %0d", late_arg, syncs_found,
             first_seed, first_seed + RANDOM_RUNS - 1);
    for (int i = 0; i < syncs_found; i++)
      $display("mcdi_late_sample_tb: synchronizer %0d %s (%s)", i, sync_name[i],
               sync_role[i] == ROLE_OTHER ? "no role" : ROLE_INSTANCES[sync_role[i]]);
    foreach (ROLE_INSTANCES[role]) begin
      bit found;
      found = 0;
      for (int i = 0; i < syncs_found; i++) found |= sync_role[i] == role;
      check(found, $sformatf("no synchronizer %s", ROLE_INSTANCES[role]));
    end
    modes = 1 + RANDOM_RUNS + syncs_found;

    part_start();
    for (int mode = 0; mode < modes; mode++)
      for (int phase = 0; phase < PHASES; phase++) begin
        set_mode(mode);
        field_case(phase);
      end
    part_end("field without a reset");

    part_start();
    for (int mode = 0; mode < modes; mode++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int cut = 0; cut < CUTS; cut++) begin
          set_mode(mode);
          cut_case(cut, phase);
        end
    part_end("core reset through a field");

    part_start();
    for (int mode = 0; mode < modes; mode++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int after = 1; after <= START_EDGES; after++) begin
          set_mode(mode);
          start_fall_case(after, (phase + after) % $size(RESET_OFFSETS), phase);
        end
    part_end("START against core_rst_n falling");

    part_start();
    for (int mode = 0; mode < modes; mode++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int after = 1; after <= START_EDGES; after++) begin
          set_mode(mode);
          start_rise_case(after, (phase + after) % $size(RESET_OFFSETS), phase);
        end
    part_end("START against core_rst_n rising");

    part_start();
    for (int mode = 0; mode < modes; mode++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int after = 1; after <= FAB_EDGES; after++) begin
          set_mode(mode);
          fabric_case(after, phase);
        end
    part_end("field across a fabric reset");

    for (int i = 0; i < syncs_found; i++) begin
      $display("mcdi_late_sample_tb: late samples %s %0d", sync_name[i], sync_lates[i]);
      if (late_enabled) check(sync_lates[i] > 0, $sformatf("no late sample on %s", sync_name[i]));
    end
    $display("mcdi_late_sample_tb: %0d cases, %0d checks, %0d cases failed, %0d failed checks", cases_run, checks_run,
             cases_failed, errors);
    if (errors == 0 && (cases_run == 0 || checks_run == 0)) fail("no case or check ran");
    if (errors == 0) $display("CHECK PASS");
    else $error("mcdi_late_sample_tb: %0d failed checks", errors);
    $finish;
  end

endmodule

// Late sampler, bound into every synchronizer
// At an edge where the input differs from the first stage, the stage may be held at its old
// value for that edge. It is forced to the value it already has, so nothing that reads it at
// this edge sees a change, and released 1 ps later, after the edge's updates, when it keeps the
// old value until the next edge. The edge after a late one is always on time.
module mcdi_late_sampler #(
  parameter bit RESET_SYNC = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic d,
  input logic first
);

  int index;
  longint edges = 0;
  bit late_last = 0;
  bit holding = 0;

  initial index = mcdi_late_sample_tb.register_sync($sformatf("%m"));

  function automatic bit wanted();
    return rst_n === 1'b1 && first !== d && !late_last && mcdi_late_sample_tb.late_wanted(index, edges);
  endfunction

  // A reset during the hold would be masked by the force.
  always @(negedge rst_n)
    if (holding) mcdi_late_sample_tb.fail($sformatf("%m: reset asserted during a late sample"));

  if (RESET_SYNC) begin : reset_stage
    always @(posedge clk) begin
      edges++;
      if (wanted()) begin
        if (first) force mcdi_reset_sync.stage1 = 1'b1;
        else force mcdi_reset_sync.stage1 = 1'b0;
        holding = 1;
        late_last = 1;
        mcdi_late_sample_tb.note_late(index);
        #0.001;
        release mcdi_reset_sync.stage1;
        holding = 0;
      end else begin
        late_last = 0;
      end
    end
  end else begin : sync_stage
    always @(posedge clk) begin
      edges++;
      if (wanted()) begin
        if (first) force mcdi_sync.stage1 = 1'b1;
        else force mcdi_sync.stage1 = 1'b0;
        holding = 1;
        late_last = 1;
        mcdi_late_sample_tb.note_late(index);
        #0.001;
        release mcdi_sync.stage1;
        holding = 0;
      end else begin
        late_last = 0;
      end
    end
  end

endmodule

bind mcdi_sync mcdi_late_sampler u_late_sampler (.clk(clk), .rst_n(rst_n), .d(d), .first(stage1));
bind mcdi_reset_sync mcdi_late_sampler #(.RESET_SYNC(1'b1)) u_late_sampler (.clk(clk), .rst_n(rst_n), .d(1'b1),
                                                                             .first(stage1));
