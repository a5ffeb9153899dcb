// Self-checking top-level testbench of mcdi
`timescale 1ns/1ps
module mcdi_tb;
  import mcdi_model_pkg::*;
  import mcdi_stim_pkg::*;

  // register map
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_FIELD  = 12'h008;
  localparam logic [11:0] REG_GLOBAL = 12'h00C;
  localparam logic [11:0] REG_THRESH = 12'h010;
  localparam logic [11:0] REG_COST   = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_BLOCKS = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h4D43_4449;
  localparam logic [31:0] FIELD_MASK   = 32'h0001_7F7F;
  localparam logic [31:0] FIELD_RESET  = 32'h0000_3C5A;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0206;
  localparam logic [31:0] COST_RESET   = 32'h0000_0800;

  localparam real FAB_PERIOD = 15.151;
  localparam real RESET_NS = 64.0;
  localparam int BLOCK_CYCLES_MAX = 231;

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

  mcdi dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .fetch_tag(fetch_tag),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_source(pix_source),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name;
  int seed;
  int errors;
  int fail_limit;
  real core_period;
  real timeout_ns;
  bit core_checks_on;
  bit fab_checks_on;
  int fields_checked;
  int pixels_checked;
  int vectors_checked;
  int beats_checked;
  int transfers_checked;
  int pt_checked;
  int status_bits_checked;
  int status_bits_open;
  int stimulus_moved;

  function automatic void finish_run();
    $display("checked %0d fields, %0d pixel pairs, %0d vector words, %0d fetch beats, %0d AHB transfers, %0d pt beats",
             fields_checked, pixels_checked, vectors_checked, beats_checked, transfers_checked, pt_checked);
    $display("STATUS bits compared %0d, left open near an event %0d", status_bits_checked, status_bits_open);
    $display("asynchronous stimulus moved off a check instant %0d times", stimulus_moved);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (errors >= fail_limit) finish_run();
  endfunction

  // clocks
  initial begin
    core_period = 13.333;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    #(3.1);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(1.7);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  longint core_cycle;
  longint fab_cycle;
  initial begin
    core_cycle = 0;
    fab_cycle = 0;
  end
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;
  always @(posedge fab_clk) fab_edge_since_step = 1;
  always @(posedge core_clk) core_edge_since_step = 1;

  // time steps of the checks and of the asynchronous stimulus
  localparam longint CHECK_DELAY_PS = 1000;
  longint core_edge_ps;
  longint fab_edge_ps;
  longint core_check_ps;
  longint fab_check_ps;
  longint reset_edge_ps;
  string reset_edge_name;

  // The product goes through a variable, because Verilator rounds $realtime to the unit inside
  // an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge core_clk) core_edge_ps = now_ps();
  always @(posedge fab_clk) fab_edge_ps = now_ps();

  function automatic bit at_check_instant();
    longint now;
    now = now_ps();
    return now == core_edge_ps + CHECK_DELAY_PS || now == fab_edge_ps + CHECK_DELAY_PS;
  endfunction

  // A reset edge in the time step of a check is a race between the bench and the design's
  // asynchronous clear, so it fails the run whichever of the two the simulator takes first.
  function automatic void reset_edge_seen(string name);
    reset_edge_ps = now_ps();
    reset_edge_name = name;
    if (reset_edge_ps == core_check_ps || reset_edge_ps == fab_check_ps)
      fail($sformatf("bench: %s changed in the time step of a check", name));
  endfunction

  function automatic void check_instant_seen(output longint check_ps, input longint other_ps, input string domain);
    check_ps = now_ps();
    if (check_ps == reset_edge_ps)
      fail($sformatf("bench: %s check in the time step of a %s edge", domain, reset_edge_name));
    if (check_ps == other_ps) fail("bench: core and fabric checks in one time step");
  endfunction

  always @(core_rst_n) reset_edge_seen("core_rst_n");
  always @(fab_rst_n) reset_edge_seen("fab_rst_n");
  always @(test_mode) reset_edge_seen("test_mode");

  // Asynchronous stimulus waits a quarter nanosecond when it would fall on a check instant.
  task automatic clear_of_checks();
    while (at_check_instant()) begin
      stimulus_moved++;
      #0.25;
    end
  endtask

  task automatic set_core_reset(logic value);
    clear_of_checks();
    core_rst_n = value;
  endtask

  task automatic set_fab_reset(logic value);
    clear_of_checks();
    fab_rst_n = value;
  endtask

  task automatic set_test_mode(logic value);
    clear_of_checks();
    test_mode = value;
  endtask

  // bench state

  mcdi_job jobs[$];
  mcdi_job upcoming;
  int job_count;
  bit first_field_flag;

  // status expectations
  sticky_bit start_error_bit;
  sticky_bit abort_bit;
  sticky_bit done_bit;
  longint busy_settle_fab;
  longint pending_settle_fab;
  longint blocks_settle_fab;
  int blocks_value;
  int blocks_old;
  longint core_reset_assert_fab;
  longint core_reset_release_fab;
  bit core_reset_release_clear;
  realtime fab_edge_time;
  longint start_write_fab;

  // live registers
  logic [31:0] field_register;
  logic [31:0] global_register;
  logic [31:0] thresh_register;
  logic [31:0] cost_register;

  // coverage of the stimulus
  int label_total[4];
  int source_total[4];
  int forward_predictor_total[6];
  int backward_predictor_total[6];
  int still_total;
  int edge_total;
  int direction_total[3];
  int invalid_total;
  int blocks_total;

  // core side

  mcdi_job present_job;
  int present_index;
  bit present_valid;
  bit fetch_fire;
  bit pix_fire;
  bit vec_fire;
  bit core_reset_seen;
  bit core_edge_since_step;
  bit previous_pix_valid;
  bit previous_pix_ready;
  bit previous_vec_valid;
  bit previous_vec_ready;
  int fetch_gap_percent;
  int pix_stall_percent;
  int vec_stall_percent;
  int stall_burst_max;
  int block_stall_first;
  int block_stall_cycles;
  int pix_stall_left;
  int vec_stall_left;
  int fetch_gap_left;
  bit reset_traffic;
  longint idle_cycles;
  longint progress_limit;
  longint workload_first_beat;
  longint workload_last_pix;

  // a field starts with its first beat
  function automatic void start_job(mcdi_job job);
    job.started = 1;
    job.tentative = 0;
    job.first_beat_core = core_cycle;
    job.first_beat_fab = fab_cycle;
    busy_settle_fab = fab_cycle + 6;
    pending_settle_fab = fab_cycle + 6;
    job.model.first_field = first_field_flag;
    first_field_flag = 0;
    job.model.run();
    foreach (label_total[i]) label_total[i] += job.model.label_count[i];
    foreach (source_total[i]) source_total[i] += job.model.source_count[i];
    foreach (forward_predictor_total[i]) begin
      forward_predictor_total[i] += job.model.forward_predictor_count[i];
      backward_predictor_total[i] += job.model.backward_predictor_count[i];
    end
    foreach (direction_total[i]) direction_total[i] += job.model.direction_count[i];
    still_total += job.model.still_count;
    edge_total += job.model.edge_count;
    invalid_total += job.model.invalid_count;
    blocks_total += job.model.blocks();
  endfunction

  function automatic void complete_job(mcdi_job job);
    job.complete = 1;
    job.complete_fab = fab_cycle;
    job.last_pix_core = core_cycle;
    if (job.beats_taken != job.total_beats())
      fail($sformatf("field %0d completed with %0d of %0d fetch beats taken", job.id, job.beats_taken,
                     job.total_beats()));
    void'(jobs.pop_front());
    fields_checked++;
    done_bit.set(fab_cycle, 1);
    blocks_old = blocks_value;
    blocks_value = job.model.blocks();
    blocks_settle_fab = fab_cycle + 6;
    busy_settle_fab = fab_cycle + 6;
  endfunction

  // beat taken at the edge just passed, 1 for a two-cycle beat
  function automatic bit take_beat();
    mcdi_job job;
    beat_t beat;
    job = present_job;
    present_valid = 0;
    idle_cycles = 0;
    if (job == null) begin
      fail("fetch beat taken while none was presented");
      return 0;
    end
    if (jobs.size() == 0 || jobs[0] != job || job.beats_taken != present_index) begin
      fail($sformatf("fetch beat %0d of field %0d taken before that field started", present_index, job.id));
      return 0;
    end
    if (present_index == 0) start_job(job);
    beat = job.plan.beats[present_index];
    job.beats_taken++;
    beats_checked++;
    return beat.tag == TAG_CUR || beat.tag == TAG_OLD;
  endfunction

  function automatic string block_text(mcdi_job job, int block);
    mcdi_field_model m;
    m = job.model;
    return $sformatf("field %0d block (%0d, %0d) label %0d F %h (cost %0d, index %0d) B %h (cost %0d, index %0d)",
                     job.id, block / m.width, block % m.width, m.label[block], m.forward[block],
                     m.cost_forward[block], m.forward_index[block], m.backward[block], m.cost_backward[block],
                     m.backward_index[block]);
  endfunction

  function automatic void check_pix();
    mcdi_job job;
    int index, block, x, y;
    if (pix_valid === 1'b0) begin
      if (previous_pix_valid && !previous_pix_ready)
        fail("pix_valid fell before its transfer");
      return;
    end
    if (pix_valid !== 1'b1) begin
      fail("pix_valid unknown");
      return;
    end
    if (jobs.size() == 0 || !jobs[0].started || jobs[0].pix_sent >= 32 * jobs[0].model.blocks()) begin
      fail("pix_valid high with no pixel pair due");
      return;
    end
    job = jobs[0];
    index = job.pix_sent;
    if (pix_data !== job.model.pix_data[index] || pix_source !== job.model.pix_source[index]) begin
      block = index / 32;
      y = 4 * (block / job.model.width) + (index % 32) / 8;
      x = 8 * (block % job.model.width) + index % 8;
      fail($sformatf("pixel pair %0d (x %0d, y %0d): expected %h source %0d, got %h source %0d; %s", index, x, y,
                     job.model.pix_data[index], job.model.pix_source[index], pix_data, pix_source,
                     block_text(job, block)));
    end
  endfunction

  function automatic void check_vec();
    mcdi_job job;
    if (vec_valid === 1'b0) begin
      if (previous_vec_valid && !previous_vec_ready)
        fail("vec_valid fell before its transfer");
      return;
    end
    if (vec_valid !== 1'b1) begin
      fail("vec_valid unknown");
      return;
    end
    if (jobs.size() == 0 || !jobs[0].started || jobs[0].vec_sent >= jobs[0].model.blocks()) begin
      fail("vec_valid high with no vector word due");
      return;
    end
    job = jobs[0];
    if (vec_data !== job.model.vector_word(job.vec_sent))
      fail($sformatf("vector word %0d: expected %h, got %h; %s", job.vec_sent, job.model.vector_word(job.vec_sent),
                     vec_data, block_text(job, job.vec_sent)));
  endfunction

  function automatic void take_pix();
    idle_cycles = 0;
    if (jobs.size() == 0) return;
    jobs[0].pix_sent++;
    if (block_stall_cycles > 0 && jobs[0].pix_sent % 32 == 1)
      pix_stall_left = jobs[0].pix_sent == 1 ? block_stall_first : block_stall_cycles;
    pixels_checked++;
    workload_last_pix = core_cycle;
    if (jobs[0].outputs_done()) complete_job(jobs[0]);
  endfunction

  function automatic void take_vec();
    idle_cycles = 0;
    if (jobs.size() == 0) return;
    jobs[0].vec_sent++;
    vectors_checked++;
    if (jobs[0].outputs_done()) complete_job(jobs[0]);
  endfunction

  // next beat to present, oldest field first
  function automatic void choose_beat(output mcdi_job job, output int index);
    job = null;
    index = 0;
    if (jobs.size() > 0 && jobs[0].beats_taken < jobs[0].total_beats()) begin
      job = jobs[0];
      index = jobs[0].beats_taken;
    end else if (jobs.size() > 1) job = jobs[1];
    else if (jobs.size() == 0 && upcoming != null) job = upcoming;
    if (job != null && job.total_beats() == 0) job = null;
  endfunction

  // A beat stays until it is taken. It only changes while no field would take it.
  function automatic void drive_fetch();
    beat_t beat;
    mcdi_job job;
    int index;
    // The upstream may keep valid high with new data while the core is held in reset.
    if (reset_traffic && !core_rst_n) begin
      present_valid = 0;
      fetch_valid = 1'b1;
      fetch_tag = 3'(random32());
      fetch_data = {random32(), random32()};
      return;
    end
    choose_beat(job, index);
    if (present_valid && job == present_job && index == present_index) return;
    present_valid = 0;
    if (fetch_gap_left > 0) fetch_gap_left--;
    else if (chance(fetch_gap_percent)) fetch_gap_left = random_range(0, stall_burst_max);
    else if (job != null) begin
      present_job = job;
      present_index = index;
      present_valid = 1;
    end
    if (present_valid) begin
      beat = present_job.plan.beats[present_index];
      fetch_valid = 1'b1;
      fetch_tag = beat.tag;
      fetch_data = beat.data;
    end else begin
      fetch_valid = 1'b0;
      fetch_tag = 3'(random32());
      fetch_data = {random32(), random32()};
    end
  endfunction

  function automatic void drive_sinks();
    if (pix_stall_left > 0) pix_stall_left--;
    else if (chance(pix_stall_percent)) pix_stall_left = random_range(0, stall_burst_max);
    if (vec_stall_left > 0) vec_stall_left--;
    else if (chance(vec_stall_percent)) vec_stall_left = random_range(0, stall_burst_max);
    pix_ready = pix_stall_left == 0;
    vec_ready = vec_stall_left == 0;
  endfunction

  task automatic core_step();
    bit long_beat;
    long_beat = 0;
    core_edge_since_step = 0;
    check_instant_seen(core_check_ps, fab_check_ps, "core");

    // transfers at the edge just passed
    if (!core_reset_seen && core_rst_n) begin
      if (fetch_fire) long_beat = take_beat();
      if (pix_fire) take_pix();
      if (vec_fire) take_vec();
    end
    core_reset_seen = 0;

    // abandoned handshakes
    if (jobs.size() > 0 && jobs[0].tentative && !jobs[0].started && core_cycle > jobs[0].tentative_core + 400) begin
      jobs[0].aborted = 1;
      void'(jobs.pop_front());
    end

    // watchdog
    if (jobs.size() > 0) idle_cycles++;
    else idle_cycles = 0;
    if (idle_cycles > progress_limit) begin
      fail($sformatf("no transfer for %0d core cycles with field %0d under way", idle_cycles, jobs[0].id));
      finish_run();
    end

    // outputs of this cycle
    if (core_checks_on) begin
      if (!core_rst_n && (fetch_ready !== 1'b0 || pix_valid !== 1'b0 || vec_valid !== 1'b0))
        fail($sformatf("core outputs not idle in reset: fetch_ready %b pix_valid %b vec_valid %b", fetch_ready,
                       pix_valid, vec_valid));
      if (long_beat && fetch_ready !== 1'b0) fail("fetch_ready high in the cycle after a CUR or OLD beat");
      if ((jobs.size() == 0 || jobs[0].beats_taken >= jobs[0].total_beats()) && !jobs_tentative() &&
          fetch_ready !== 1'b0)
        fail("fetch_ready high while no field takes beats");
      if (core_rst_n) begin
        check_pix();
        check_vec();
      end
    end

    // inputs for the next edge
    drive_fetch();
    drive_sinks();
    fetch_fire = fetch_valid === 1'b1 && fetch_ready === 1'b1;
    pix_fire = pix_valid === 1'b1 && pix_ready === 1'b1;
    vec_fire = vec_valid === 1'b1 && vec_ready === 1'b1;
    previous_pix_valid = pix_valid === 1'b1 && core_rst_n;
    previous_pix_ready = pix_ready;
    previous_vec_valid = vec_valid === 1'b1 && core_rst_n;
    previous_vec_ready = vec_ready;
  endtask

  function automatic bit jobs_tentative();
    return jobs.size() > 0 && jobs[0].tentative;
  endfunction

  initial forever begin
    @(posedge core_clk);
    #1;
    core_step();
  end

  // core reset cuts every field
  function automatic void core_reset_event();
    bit certain, maybe;
    longint now;
    now = fab_cycle;

    // transfers at an edge just before the reset
    if (core_edge_since_step && !core_reset_seen && core_checks_on) begin
      if (fetch_fire) void'(take_beat());
      if (pix_fire) take_pix();
      if (vec_fire) take_vec();
    end
    fetch_fire = 0;
    pix_fire = 0;
    vec_fire = 0;
    core_reset_seen = 1;
    core_checks_on = 1;
    core_reset_assert_fab = now;
    certain = 0;
    maybe = now < busy_settle_fab;
    foreach (jobs[i]) begin
      if (jobs[i].started) begin
        if (jobs[i].first_beat_fab + 6 <= now) certain = 1;
        else maybe = 1;
      end else if (jobs[i].tentative) maybe = 1;
      else if (i > 0 || now <= jobs[i].accept_fab + 2) certain = 1;
      else maybe = 1;
      jobs[i].aborted = 1;
    end
    if (certain) abort_bit.set(now, 1);
    else if (maybe) abort_bit.set(now, 0);
    jobs.delete();
    first_field_flag = 1;
    present_valid = 0;
    previous_pix_valid = 0;
    previous_vec_valid = 0;
    busy_settle_fab = now + 6;
    pending_settle_fab = now + 6;
  endfunction

  always @(negedge core_rst_n) core_reset_event();
  always @(posedge fab_clk) fab_edge_time = $realtime;

  // A release at least 1 ns from any fab_clk edge has an exact edge count.
  always @(posedge core_rst_n) begin
    core_reset_release_fab = fab_cycle;
    core_reset_release_clear = $realtime - fab_edge_time > 1.0 && $realtime - fab_edge_time < FAB_PERIOD - 1.0;
  end

  // AHB master

  typedef struct {
    bit real_request;
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int id;
    longint address_cycle;
  } ahb_phase_t;

  ahb_phase_t ahb_queue[$];
  ahb_phase_t address_phase;
  ahb_phase_t data_phase;
  bit data_phase_valid;
  int ahb_next_id;
  int ahb_state[int];
  logic [31:0] ahb_result[int];
  bit other_ready;
  bit data_owner_ours;
  int idle_sel_percent;
  int other_wait_percent;

  // what the last edge saw
  bit seen_hready;
  bit seen_hsel;
  logic [1:0] seen_htrans;
  bit seen_hwrite;
  logic [11:0] seen_haddr;
  logic [2:0] seen_hsize;
  logic [31:0] seen_hrdata;
  bit seen_hresp;
  bit seen_pt_valid;
  logic [143:0] seen_pt_data;
  bit fab_reset_seen;
  bit fab_edge_since_step;
  bit fab_release_request;
  bit fab_release_step;
  bit ahb_restart;

  assign ahb_hready = data_owner_ours ? ahb_hreadyout : other_ready;

  function automatic bit bad_transfer(logic [11:0] addr, logic [2:0] size);
    return addr > 12'h01C || addr[1:0] != 2'b00 || size != 3'd2;
  endfunction

  function automatic bit field_valid(logic [31:0] value);
    return value[6:0] >= 1 && value[6:0] <= 90 && value[14:8] >= 1 && value[14:8] <= 72;
  endfunction

  function automatic int core_in_reset_expect(longint now);
    if (!core_rst_n) return now >= core_reset_assert_fab + 3 ? 1 : 2;
    if (core_reset_release_clear) return now <= core_reset_release_fab + 2 ? 1 : 0;
    return now >= core_reset_release_fab + 10 ? 0 : 2;
  endfunction

  function automatic int pending_expect(longint now);
    if (now < pending_settle_fab) return 2;
    foreach (jobs[i])
      if (!jobs[i].started) begin
        if (jobs[i].tentative) return 0;
        if (i > 0) return 1;
        if (now <= jobs[i].accept_fab + 2) return 1;
        return 2;
      end
    return 0;
  endfunction

  function automatic int busy_expect(longint now);
    if (now < busy_settle_fab) return 2;
    if (jobs.size() > 0) begin
      if (jobs[0].started) return 1;
      if (now + 2 >= jobs[0].accept_fab + 3) return 2;
    end
    return 0;
  endfunction

  // accepted START copies the live registers into the field
  function automatic void start_request(longint now);
    int pending, in_reset;
    mcdi_job job;
    pending = pending_expect(now);
    in_reset = core_in_reset_expect(now);
    if (!field_valid(field_register) || pending == 1 || in_reset == 1) begin
      start_error_bit.set(now, 1);
      return;
    end
    if (pending == 2 || in_reset == 2) begin
      fail($sformatf("bench: START written in an uncertain state (pending %0d, core reset %0d)", pending, in_reset));
      start_error_bit.set(now, 0);
      return;
    end
    job = upcoming;
    if (job == null) begin
      fail("bench: START accepted with no field prepared");
      return;
    end
    if (job.model.width != int'(field_register[6:0]) || job.model.height != int'(field_register[14:8]) ||
        job.model.parity != field_register[16])
      fail($sformatf("bench: FIELD %h does not match the prepared field %0d", field_register, job.id));
    job.model.global_vector = global_register[15:0];
    job.model.still_threshold = int'(thresh_register[7:0]);
    job.model.agree_threshold = int'(thresh_register[15:8]);
    job.model.cost_threshold = int'(cost_register[15:0]);
    job.accept_fab = now;
    jobs.push_back(job);
    upcoming = null;
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, longint now);
    case (addr)
      REG_CTRL: if (data[0]) begin
        start_write_fab = now;
        start_request(now);
      end
      REG_FIELD: field_register = data & FIELD_MASK;
      REG_GLOBAL: global_register = data & 32'hFFFF;
      REG_THRESH: thresh_register = data & 32'hFFFF;
      REG_COST: cost_register = data & 32'hFFFF;
      REG_STATUS: begin
        if (data[8]) start_error_bit.clear(now);
        if (data[9]) abort_bit.clear(now);
        if (data[10]) done_bit.clear(now);
      end
      default: ;
    endcase
  endfunction

  // expected read data, bits to compare and a second allowed value
  function automatic void expect_register(logic [11:0] addr, longint now, output logic [31:0] value,
                                          output logic [31:0] mask, output logic [31:0] other);
    int bits[5];
    value = 0;
    mask = 32'hFFFF_FFFF;
    case (addr)
      REG_ID: value = ID_VALUE;
      REG_FIELD: value = field_register;
      REG_GLOBAL: value = global_register;
      REG_THRESH: value = thresh_register;
      REG_COST: value = cost_register;
      REG_STATUS: begin
        bits[0] = busy_expect(now);
        bits[1] = pending_expect(now);
        bits[2] = start_error_bit.expect_at(now);
        bits[3] = abort_bit.expect_at(now);
        bits[4] = done_bit.expect_at(now);
        value[0] = bits[0] == 1;
        value[1] = bits[1] == 1;
        value[8] = bits[2] == 1;
        value[9] = bits[3] == 1;
        value[10] = bits[4] == 1;
        if (bits[0] == 2) mask[0] = 0;
        if (bits[1] == 2) mask[1] = 0;
        if (bits[2] == 2) mask[8] = 0;
        if (bits[3] == 2) mask[9] = 0;
        if (bits[4] == 2) mask[10] = 0;
      end
      REG_BLOCKS: begin
        value = blocks_value;
        other = now < blocks_settle_fab ? blocks_old : blocks_value;
      end
      default: value = 0;
    endcase
    if (addr != REG_BLOCKS) other = value;
  endfunction

  function automatic void ahb_complete(ahb_phase_t phase, logic [31:0] rdata, bit resp, longint now);
    logic [31:0] value, mask, other;
    bit error_expected;
    error_expected = bad_transfer(phase.addr, phase.size);
    if (resp !== error_expected)
      fail($sformatf("AHB %s of %h size %0d: response %b, expected %b", phase.write ? "write" : "read", phase.addr,
                     phase.size, resp, error_expected));
    if (!phase.write && !error_expected) begin
      expect_register(phase.addr, phase.address_cycle, value, mask, other);
      if (phase.addr == REG_STATUS) begin
        status_bits_checked += $countones(mask & 32'h0000_0703);
        status_bits_open += 5 - $countones(mask & 32'h0000_0703);
      end
      if ((rdata & mask) !== (value & mask) && rdata !== other)
        fail($sformatf("AHB read of %h: got %h, expected %h (mask %h)", phase.addr, rdata, value, mask));
    end
    if (phase.write && !error_expected) apply_write(phase.addr, phase.wdata, now);
    ahb_state[phase.id] = resp ? 2 : 1;
    transfers_checked++;
    ahb_result[phase.id] = rdata;
  endfunction

  function automatic ahb_phase_t idle_phase();
    ahb_phase_t phase;
    phase.real_request = 0;
    phase.sel = chance(idle_sel_percent);
    phase.trans = chance(70) ? 2'b00 : 2'b01;
    phase.write = random32() % 2;
    phase.addr = 12'(random32());
    phase.size = 3'(random32());
    phase.wdata = random32();
    phase.id = -1;
    phase.address_cycle = 0;
    return phase;
  endfunction

  function automatic void ahb_abort_all();
    if (address_phase.real_request && address_phase.id >= 0) ahb_state[address_phase.id] = 3;
    if (data_phase_valid && data_phase.real_request && data_phase.id >= 0) ahb_state[data_phase.id] = 3;
    foreach (ahb_queue[i]) ahb_state[ahb_queue[i].id] = 3;
    ahb_queue.delete();
    address_phase = idle_phase();
    address_phase.sel = 0;
    data_phase_valid = 0;
    data_owner_ours = 0;
    other_ready = 1;
  endfunction

  // legal register transfer that the slave must ignore while in reset
  function automatic ahb_phase_t reset_phase();
    ahb_phase_t phase;
    phase = idle_phase();
    phase.sel = 1;
    phase.trans = chance(50) ? 2'b10 : 2'b11;
    phase.write = chance(75);
    phase.addr = 12'(4 * random_range(0, 7));
    phase.size = 3'd2;
    return phase;
  endfunction

  function automatic void ahb_master_step();
    if (!fab_rst_n && reset_traffic) begin
      address_phase = reset_phase();
      data_phase_valid = 0;
      data_owner_ours = 0;
      other_ready = !chance(10);
      ahb_hsel = address_phase.sel;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_haddr = address_phase.addr;
      ahb_hsize = address_phase.size;
      // Odd data makes every CTRL write a START, which the slave in reset must not take.
      ahb_hwdata = random32() | 32'h1;
      return;
    end
    if (!fab_rst_n) begin
      // garbage while in reset
      address_phase = idle_phase();
      address_phase.sel = random32() % 2;
      address_phase.trans = 2'(random32());
      data_phase_valid = 0;
      data_owner_ours = 0;
      other_ready = random32() % 2;
      ahb_hsel = address_phase.sel;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_haddr = address_phase.addr;
      ahb_hsize = address_phase.size;
      ahb_hwdata = random32();
      return;
    end
    if (ahb_restart) begin
      ahb_restart = 0;
      data_phase_valid = 0;
      if (ahb_queue.size() > 0) address_phase = ahb_queue.pop_front();
      else address_phase = idle_phase();
    end else if (seen_hready && !fab_reset_seen) begin
      if (data_phase_valid && data_phase.real_request && data_phase.sel)
        ahb_complete(data_phase, seen_hrdata, seen_hresp, fab_cycle);
      else if (data_phase_valid && data_phase.real_request) ahb_state[data_phase.id] = 1;
      data_phase = address_phase;
      data_phase.address_cycle = fab_cycle;
      data_phase_valid = address_phase.sel || address_phase.real_request;
      if (ahb_queue.size() > 0) address_phase = ahb_queue.pop_front();
      else address_phase = idle_phase();
    end
    data_owner_ours = data_phase_valid && data_phase.sel;
    if (data_phase_valid && !data_phase.sel && data_phase.real_request && data_phase.trans[1])
      other_ready = !chance(other_wait_percent);
    else other_ready = 1;
    ahb_hsel = address_phase.sel;
    ahb_htrans = address_phase.trans;
    ahb_hwrite = address_phase.write;
    ahb_haddr = address_phase.addr;
    ahb_hsize = address_phase.size;
    ahb_hwdata = data_phase_valid && data_phase.write ? data_phase.wdata : random32();
  endfunction

  function automatic int ahb_submit(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, bit sel);
    ahb_phase_t phase;
    phase.real_request = 1;
    phase.sel = sel;
    phase.trans = 2'b10;
    phase.write = write;
    phase.addr = addr;
    phase.size = size;
    phase.wdata = wdata;
    phase.id = ahb_next_id++;
    phase.address_cycle = 0;
    ahb_state[phase.id] = 0;
    ahb_queue.push_back(phase);
    return phase.id;
  endfunction

  task automatic ahb_wait(int id);
    longint limit;
    limit = fab_cycle + 2000;
    while (ahb_state[id] == 0 && fab_cycle < limit) begin
      @(posedge fab_clk);
      #2;
    end
    if (ahb_state[id] == 0) fail($sformatf("AHB transfer %0d never completed", id));
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_wait(ahb_submit(1, addr, data, size, 1));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_submit(0, addr, 0, size, 1);
    ahb_wait(id);
    data = ahb_result[id];
  endtask

  // AHB response rules

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_READ_WAIT = 1;
  localparam int PHASE_READ_DATA = 2;
  localparam int PHASE_ERROR_FIRST = 3;
  localparam int PHASE_ERROR_LAST = 4;
  localparam int PHASE_WRITE = 5;
  int slave_phase;

  function automatic void slave_reference();
    if (fab_reset_seen || !fab_rst_n) slave_phase = PHASE_IDLE;
    else if (slave_phase == PHASE_READ_WAIT) slave_phase = PHASE_READ_DATA;
    else if (slave_phase == PHASE_ERROR_FIRST) slave_phase = PHASE_ERROR_LAST;
    else if (seen_hready && seen_hsel && seen_htrans[1]) begin
      if (bad_transfer(seen_haddr, seen_hsize)) slave_phase = PHASE_ERROR_FIRST;
      else slave_phase = seen_hwrite ? PHASE_WRITE : PHASE_READ_WAIT;
    end else slave_phase = PHASE_IDLE;
  endfunction

  function automatic void slave_check();
    bit readyout, resp;
    readyout = !(slave_phase == PHASE_READ_WAIT || slave_phase == PHASE_ERROR_FIRST);
    resp = slave_phase == PHASE_ERROR_FIRST || slave_phase == PHASE_ERROR_LAST;
    if (ahb_hreadyout !== readyout || ahb_hresp !== resp)
      fail($sformatf("AHB hreadyout %b hresp %b, expected %b %b (phase %0d)", ahb_hreadyout, ahb_hresp, readyout,
                     resp, slave_phase));
    if (slave_phase != PHASE_READ_DATA && ahb_hrdata !== 32'h0)
      fail($sformatf("AHB hrdata %h outside a read's data cycle (phase %0d)", ahb_hrdata, slave_phase));
  endfunction

  // pass-through

  bit pt_stage1_valid;
  bit pt_stage2_valid;
  logic [143:0] pt_stage1_data;
  logic [143:0] pt_stage2_data;
  bit pt_stage2_known;
  int pt_percent;
  bit pt_force;

  function automatic void pt_reference();
    if (fab_reset_seen || !fab_rst_n) begin
      pt_stage1_valid = 0;
      pt_stage2_valid = 0;
      return;
    end
    pt_advance();
  endfunction

  function automatic void pt_advance();
    if (pt_stage1_valid) begin
      pt_stage2_data = pt_stage1_data;
      pt_stage2_known = 1;
    end
    pt_stage2_valid = pt_stage1_valid;
    pt_checked += pt_stage2_valid;
    if (seen_pt_valid) pt_stage1_data = seen_pt_data;
    pt_stage1_valid = seen_pt_valid;
  endfunction

  function automatic void pt_check();
    if (pt_out_valid !== pt_stage2_valid)
      fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, pt_stage2_valid));
    if (pt_stage2_known && pt_out_data !== pt_stage2_data)
      fail($sformatf("pt_out_data %h, expected %h", pt_out_data, pt_stage2_data));
  endfunction

  function automatic void pt_drive();
    pt_in_data = {random32(), random32(), random32(), random32(), 16'(random32())};
    if (!fab_rst_n) pt_in_valid = reset_traffic;
    else begin
      pt_in_valid = pt_force || chance(pt_percent);
      pt_force = 0;
    end
  endfunction

  // fabric side

  task automatic fab_step();
    fab_edge_since_step = 0;
    check_instant_seen(fab_check_ps, core_check_ps, "fabric");
    slave_reference();
    pt_reference();
    if (fab_release_step) begin
      fab_release_step = 0;
      ahb_restart = 1;
      start_error_bit.clear(fab_cycle);
      abort_bit.clear(fab_cycle);
      done_bit.clear(fab_cycle);
      busy_settle_fab = fab_cycle + 6;
      pending_settle_fab = fab_cycle;
    end
    ahb_master_step();
    fab_reset_seen = 0;
    if (fab_checks_on) begin
      slave_check();
      pt_check();
    end
    pt_drive();
    seen_hready = data_owner_ours ? ahb_hreadyout : other_ready;
    seen_hsel = ahb_hsel;
    seen_htrans = ahb_htrans;
    seen_hwrite = ahb_hwrite;
    seen_haddr = ahb_haddr;
    seen_hsize = ahb_hsize;
    seen_hrdata = ahb_hrdata;
    seen_hresp = ahb_hresp;
    seen_pt_valid = pt_in_valid;
    seen_pt_data = pt_in_data;
  endtask

  initial forever begin
    @(posedge fab_clk);
    #1;
    fab_step();
  end

  // A requested release comes half a nanosecond after a fab_clk edge, ahead of that edge's check.
  // The edge itself found the fabric in reset, which the check's reference must know.
  initial forever begin
    @(posedge fab_clk);
    #0.5;
    if (fab_release_request) begin
      set_fab_reset(1'b1);
      fab_release_request = 0;
      fab_release_step = 1;
      fab_reset_seen = 1;
    end
  end

  // fabric reset clears the registers and abandons a handshake
  function automatic void fab_reset_event();
    longint now;
    now = fab_cycle;

    // Data seen before the first reset came from an unknown state, so forget it.
    if (!fab_checks_on) pt_stage2_known = 0;

    // An edge just before the reset still counts, so finish its transfers first.
    if (fab_edge_since_step && !fab_reset_seen && fab_checks_on) begin
      pt_advance();
      if (seen_hready && data_phase_valid && data_phase.real_request && data_phase.sel)
        ahb_complete(data_phase, seen_hrdata, seen_hresp, now);
    end
    fab_reset_seen = 1;
    fab_checks_on = 1;
    field_register = FIELD_RESET;
    global_register = 0;
    thresh_register = THRESH_RESET;
    cost_register = COST_RESET;
    start_error_bit.clear(now);
    abort_bit.clear(now);
    done_bit.clear(now);
    blocks_value = 0;
    blocks_old = 0;
    blocks_settle_fab = 0;
    pending_settle_fab = now;
    busy_settle_fab = now + 6;
    ahb_abort_all();
    pt_stage1_valid = 0;
    pt_stage2_valid = 0;
    foreach (jobs[i])
      if (!jobs[i].started && !jobs[i].tentative) begin
        jobs[i].tentative = 1;
        jobs[i].tentative_core = core_cycle;
      end
  endfunction

  always @(negedge fab_rst_n) fab_reset_event();

  // reset tasks

  task automatic core_reset_pulse(real length_ns);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
  endtask

  // asserted at any time, released just after a fab_clk edge
  task automatic fab_reset_pulse(real length_ns);
    set_fab_reset(1'b0);
    #(length_ns);
    fab_release_request = 1;
    wait (fab_rst_n === 1'b1 && !fab_release_step);
  endtask

  task automatic both_reset_pulse(real length_ns, real skew_ns);
    fork
      core_reset_pulse(length_ns);
      begin
        #(skew_ns);
        fab_reset_pulse(length_ns);
      end
    join
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #3;
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
    #3;
  endtask

  // field helpers

  function automatic mcdi_job new_job(int width, int height, bit parity);
    mcdi_job job;
    job = new(++job_count, width, height, parity);
    return job;
  endfunction

  function automatic void wild_last_vectors(mcdi_job job);
    foreach (job.model.last_forward[i]) begin
      job.model.last_forward[i] = chance(50) ? wild_vector() : random_vector(6, 64);
      job.model.last_backward[i] = chance(50) ? wild_vector() : random_vector(6, 64);
    end
  endfunction

  // mixed scene with fitting predictors and thresholds
  function automatic void mosaic_job(mcdi_job job, int max_dy, int max_dx, mcdi_job previous);
    logic [15:0] motion_backward[];
    logic [15:0] motion_forward[];
    int choice;
    mcdi_scene::mosaic(job.model, int'(random32()), max_dy, max_dx, motion_backward, motion_forward);
    foreach (job.model.last_forward[i]) begin
      choice = random_range(0, 9);
      if (choice < 5) begin
        job.model.last_forward[i] = motion_forward[i];
        job.model.last_backward[i] = motion_backward[i];
      end else if (choice < 8 && previous != null && previous.model.blocks() == job.model.blocks() &&
                   previous.started) begin
        job.model.last_forward[i] = previous.model.forward[i];
        job.model.last_backward[i] = previous.model.backward[i];
      end else begin
        job.model.last_forward[i] = chance(30) ? wild_vector() : random_vector(max_dy, max_dx);
        job.model.last_backward[i] = chance(30) ? wild_vector() : random_vector(max_dy, max_dx);
      end
    end
    job.model.global_vector = chance(70) ? motion_forward[random_range(0, job.model.blocks() - 1)] :
                              chance(50) ? wild_vector() : 16'h0000;
    job.model.still_threshold = random_range(0, 3) == 0 ? random_range(0, 255) : random_range(2, 12);
    job.model.agree_threshold = random_range(0, 4) == 0 ? random_range(0, 255) : random_range(0, 4);
    case (random_range(0, 5))
      0: job.model.cost_threshold = random_range(0, 600);
      1: job.model.cost_threshold = random_range(3000, 9000);
      2: job.model.cost_threshold = random_range(0, 65535);
      default: job.model.cost_threshold = random_range(1000, 4000);
    endcase
  endfunction

  // thresholds on the edge of one block's decision, from a trial run of the model
  function automatic void edge_thresholds(mcdi_job job, bit first);
    int block, spread, x, y;
    job.model.first_field = first;
    job.model.run();
    block = random_range(0, job.model.blocks() - 1);
    case (random_range(0, 2))
      0: job.model.cost_threshold = job.model.cost_forward[block] < job.model.cost_backward[block] ?
                                    job.model.cost_forward[block] : job.model.cost_backward[block];
      1: begin
        spread = distance(job.model.forward[block], job.model.backward[block]);
        job.model.agree_threshold = spread > 0 ? spread : 1;
        job.model.cost_threshold = 16'hFFFF;
      end
      default: begin
        x = random_range(0, job.model.pixels_per_line() - 1);
        y = random_range(0, job.model.lines() - 1);
        job.model.still_threshold = magnitude(job.model.pixel(PLANE_CUR, x, y) - job.model.pixel(PLANE_OLD, x, y));
        job.model.cost_threshold = random_range(0, 300);
      end
    endcase
  endfunction

  // label by the rules, with the neighbours' winners given
  function automatic int label_from(mcdi_field_model m, int block, logic [15:0] neighbour_forward[$],
                                    logic [15:0] neighbour_backward[$]);
    int agree_forward, agree_backward;
    if ((m.cost_forward[block] < m.cost_backward[block] ? m.cost_forward[block] : m.cost_backward[block]) >
        m.cost_threshold)
      return LABEL_UNRELIABLE;
    if (distance(m.forward[block], m.backward[block]) <= m.agree_threshold) return LABEL_CONSISTENT;
    agree_forward = 0;
    agree_backward = 0;
    foreach (neighbour_forward[i]) begin
      if (distance(m.forward[block], neighbour_forward[i]) <= m.agree_threshold) agree_forward++;
      if (distance(m.backward[block], neighbour_backward[i]) <= m.agree_threshold) agree_backward++;
    end
    if (agree_backward != agree_forward) return agree_backward > agree_forward ? LABEL_COVERED : LABEL_UNCOVERED;
    return m.cost_backward[block] <= m.cost_forward[block] ? LABEL_COVERED : LABEL_UNCOVERED;
  endfunction

  // label by the rules with the left neighbour replaced (-1 for none)
  function automatic int label_with_left(mcdi_field_model m, int row, int column, int left);
    int block;
    int neighbours[$];
    logic [15:0] forward[$];
    logic [15:0] backward[$];
    block = row * m.width + column;
    if (left >= 0) neighbours.push_back(left);
    if (column < m.width - 1) neighbours.push_back(block + 1);
    if (row > 0) neighbours.push_back(block - m.width);
    foreach (neighbours[i]) begin
      forward.push_back(m.forward[neighbours[i]]);
      backward.push_back(m.backward[neighbours[i]]);
    end
    return label_from(m, block, forward, backward);
  endfunction

  // label of a first-row block if the winners given counted as its upper neighbour
  function automatic int label_with_upper(mcdi_field_model m, int column, logic [15:0] upper_forward,
                                          logic [15:0] upper_backward);
    logic [15:0] forward[$];
    logic [15:0] backward[$];
    if (column > 0) begin
      forward.push_back(m.forward[column - 1]);
      backward.push_back(m.backward[column - 1]);
    end
    if (column < m.width - 1) begin
      forward.push_back(m.forward[column + 1]);
      backward.push_back(m.backward[column + 1]);
    end
    forward.push_back(upper_forward);
    backward.push_back(upper_backward);
    return label_from(m, column, forward, backward);
  endfunction

  // Mixed scene, redrawn until some label hangs on the left neighbour: a block past the
  // first column that loses its label without it, or a first-column block that would
  // change if the last block of the row above counted as its left.
  function automatic void left_sensitive_job(mcdi_job job, mcdi_job previous, bit first_column);
    int without_left, false_left, block;
    for (int attempt = 0; attempt < 200; attempt++) begin
      mosaic_job(job, 3, 20, previous);
      job.model.agree_threshold = random_range(0, 3);
      job.model.cost_threshold = 16'hFFFF;
      job.model.first_field = 0;
      job.model.run();
      without_left = 0;
      false_left = 0;
      for (int r = 0; r < job.model.height; r++)
        for (int b = 0; b < job.model.width; b++) begin
          block = r * job.model.width + b;
          if (b > 0 && label_with_left(job.model, r, b, -1) != job.model.label[block]) without_left++;
          if (b == 0 && r > 0 && label_with_left(job.model, r, b, block - 1) != job.model.label[block]) false_left++;
        end
      if (first_column ? false_left > 0 : without_left > 0) begin
        $display("field %0d: %0d labels hang on the left neighbour, %0d on a false left (attempt %0d)", job.id,
                 without_left, false_left, attempt + 1);
        return;
      end
    end
    fail("stimulus: no scene with a label that hangs on the left neighbour");
  endfunction

  // Mixed scene after a field of at least its width and two rows, redrawn until a first-row label
  // would change if the winners stored for the row above (the last odd row of the field before,
  // in the vector memories) counted as its upper neighbour.
  function automatic void upper_sensitive_job(mcdi_job job, mcdi_job previous);
    int last_odd, stored, false_upper;
    if (previous.model.height < 2 || previous.model.width < job.model.width || !previous.complete)
      fail("stimulus: the field before a first-row scene must be complete, as wide and two rows high");
    last_odd = previous.model.height / 2 * 2 - 1;
    for (int attempt = 0; attempt < 200; attempt++) begin
      mosaic_job(job, 3, 20, previous);
      job.model.agree_threshold = random_range(0, 3);
      job.model.cost_threshold = 16'hFFFF;
      job.model.first_field = 0;
      job.model.run();
      false_upper = 0;
      for (int b = 0; b < job.model.width; b++) begin
        stored = last_odd * previous.model.width + b;
        if (label_with_upper(job.model, b, previous.model.forward[stored], previous.model.backward[stored]) !=
            job.model.label[b])
          false_upper++;
      end
      if (false_upper > 0) begin
        $display("field %0d: %0d first-row labels hang on a false upper neighbour (attempt %0d)", job.id,
                 false_upper, attempt + 1);
        return;
      end
    end
    fail("stimulus: no scene with a first-row label that a false upper neighbour changes");
  endfunction

  function automatic logic [31:0] field_word(mcdi_job job);
    return {15'd0, job.model.parity, 1'b0, 7'(job.model.height), 1'b0, 7'(job.model.width)};
  endfunction

  // write the four configuration registers back to back
  task automatic configure(mcdi_job job);
    int ids[4];
    ids[0] = ahb_submit(1, REG_FIELD, field_word(job) | (random32() & ~FIELD_MASK), 3'd2, 1);
    ids[1] = ahb_submit(1, REG_GLOBAL, {16'(random32()), job.model.global_vector}, 3'd2, 1);
    ids[2] = ahb_submit(1, REG_THRESH, {16'(random32()), 8'(job.model.agree_threshold),
                                        8'(job.model.still_threshold)}, 3'd2, 1);
    ids[3] = ahb_submit(1, REG_COST, {16'(random32()), 16'(job.model.cost_threshold)}, 3'd2, 1);
    foreach (ids[i]) ahb_wait(ids[i]);
  endtask

  task automatic prepare(mcdi_job job, int interleave = -1);
    job.plan.build(job.model, interleave < 0 ? random_range(0, 2) : interleave);
    upcoming = job;
  endtask

  // program, START, and check that the bench saw it taken
  task automatic start(mcdi_job job, int interleave = -1);
    if (upcoming != job || job.total_beats() == 0) prepare(job, interleave);
    configure(job);
    ahb_write(REG_CTRL, 32'h1 | (random32() & 32'hFFFF_FFFE));
    if (job.accept_fab < 0) fail($sformatf("bench: START of field %0d not taken", job.id));
  endtask

  task automatic wait_started(mcdi_job job);
    longint limit;
    limit = core_cycle + progress_limit + 2000;
    while (!job.started && !job.aborted && core_cycle < limit) begin
      @(posedge core_clk);
      #3;
    end
    if (!job.started && !job.aborted) fail($sformatf("field %0d never started", job.id));
  endtask

  task automatic wait_pixels(mcdi_job job, int count);
    while (job.pix_sent < count && !job.complete && !job.aborted) begin
      @(posedge core_clk);
      #3;
    end
  endtask

  task automatic finish(mcdi_job job);
    while (!job.complete && !job.aborted) begin
      @(posedge core_clk);
      #3;
    end
  endtask

  // idle, with the status settled and read back
  task automatic settle();
    logic [31:0] data;
    while (jobs.size() > 0) begin
      @(posedge core_clk);
      #3;
    end
    wait_fab(10);
    ahb_read(REG_STATUS, data);
    ahb_read(REG_BLOCKS, data);
  endtask

  task automatic run_field(mcdi_job job);
    start(job);
    finish(job);
  endtask

  // background traffic

  bit poll_on;

  task automatic status_poller();
    forever begin
      wait_fab(random_range(10, 60));
      if (poll_on && fab_rst_n) void'(ahb_submit(0, chance(70) ? REG_STATUS : REG_BLOCKS, 0, 3'd2, 1));
    end
  endtask

  // tests

  // both resets from whatever state the design wakes up in
  task automatic power_on();
    core_checks_on = 0;
    fab_checks_on = 0;
    wait_core(random_range(2, 6));
    #(random32() % 7);
    fork
      core_reset_pulse(RESET_NS + random_range(0, 60));
      begin
        #(random32() % 5);
        fab_reset_pulse(RESET_NS + random_range(0, 60));
      end
    join
    wait_fab(12);
  endtask

  task automatic check_stimulus(bit labels, bit predictors);
    if (labels) begin
      foreach (label_total[i])
        if (label_total[i] == 0) fail($sformatf("stimulus: no block got label %0d", i));
      foreach (source_total[i])
        if (source_total[i] == 0) fail($sformatf("stimulus: no pixel got source %0d", i));
      if (still_total == 0 || edge_total == 0) fail("stimulus: still or edge-directed pixels missing");
      foreach (direction_total[i])
        if (direction_total[i] == 0) fail($sformatf("stimulus: edge direction %0d never taken", i));
    end
    if (predictors)
      foreach (forward_predictor_total[i])
        if (forward_predictor_total[i] == 0 || backward_predictor_total[i] == 0)
          fail($sformatf("stimulus: predictor %0d never won (forward %0d, backward %0d)", i,
                         forward_predictor_total[i], backward_predictor_total[i]));
  endtask

  task automatic report_stimulus();
    $display("blocks %0d labels %0d/%0d/%0d/%0d sources %0d/%0d/%0d/%0d still %0d edge %0d invalid candidates %0d",
             blocks_total, label_total[0], label_total[1], label_total[2], label_total[3], source_total[0],
             source_total[1], source_total[2], source_total[3], still_total, edge_total, invalid_total);
    $display("forward predictors %0d/%0d/%0d/%0d/%0d/%0d backward %0d/%0d/%0d/%0d/%0d/%0d",
             forward_predictor_total[0], forward_predictor_total[1], forward_predictor_total[2],
             forward_predictor_total[3], forward_predictor_total[4], forward_predictor_total[5],
             backward_predictor_total[0], backward_predictor_total[1], backward_predictor_total[2],
             backward_predictor_total[3], backward_predictor_total[4], backward_predictor_total[5]);
  endtask

  // scene where each later predictor alone reaches the motion
  function automatic void predictor_job(mcdi_job job, int which);
    logic [15:0] truth;
    truth = make_vector(1, 20);
    mcdi_scene::shift(job.model, int'(random32()), 1, 20, 0);
    foreach (job.model.last_forward[i]) begin
      job.model.last_forward[i] = 16'h0000;
      job.model.last_backward[i] = 16'h0000;
    end
    job.model.global_vector = which == 2 ? truth : 16'h0000;
    if (which == 4) job.model.last_forward[1 * job.model.width + 4] = truth;
    if (which == 5) job.model.last_backward[2 * job.model.width + 3] = truth;
    job.model.still_threshold = 6;
    job.model.agree_threshold = 2;
    job.model.cost_threshold = 2048;
  endfunction

  task automatic test_workload();
    mcdi_job job;
    int interior, per_block;
    poll_on = 1;
    job = new_job(90, 2, 0);
    mcdi_scene::shift(job.model, int'(random32()), 0, 5, 1);
    wild_last_vectors(job);
    job.model.global_vector = make_vector(0, 5);
    fetch_gap_percent = 0;
    pix_stall_percent = 0;
    vec_stall_percent = 0;
    run_field(job);
    settle();

    // known shift found in every block it fits
    interior = 0;
    for (int b = 1; b < 89; b++)
      for (int r = 0; r < 2; r++)
        if (job.model.forward[r * 90 + b] === make_vector(0, 5) && job.model.backward[r * 90 + b] === make_vector(0, 5))
          interior++;
    if (interior != 176) fail($sformatf("model: shift found in %0d of 176 blocks", interior));

    per_block = int'((job.last_pix_core - job.first_beat_core + job.model.blocks() - 1) / job.model.blocks());
    $display("FIGURE block_cycles %0d", per_block);
    $display("field of %0d blocks: %0d core cycles from the first beat to the last pixel pair", job.model.blocks(),
             job.last_pix_core - job.first_beat_core);
    if (per_block > BLOCK_CYCLES_MAX)
      fail($sformatf("%0d core cycles a block, budget %0d", per_block, BLOCK_CYCLES_MAX));
  endtask

  task automatic test_fields();
    mcdi_job first, second, job, previous;
    poll_on = 1;
    fetch_gap_percent = 5;

    // first field ignores the vectors, the queued second one uses them
    first = new_job(6, 4, 0);
    mosaic_job(first, 3, 24, null);
    wild_last_vectors(first);
    start(first);
    wait_started(first);
    second = new_job(6, 4, 1);
    mosaic_job(second, 3, 24, first);
    wait_pixels(first, 40);
    start(second);
    finish(first);
    finish(second);

    // predictor scenes
    for (int which = 2; which <= 5; which++) begin
      job = new_job(8, 4, which % 2);
      predictor_job(job, which);
      run_field(job);
    end

    // mixed scenes, both parities, vectors from the field before, thresholds on a decision edge
    previous = second;
    for (int i = 0; i < 6; i++) begin
      job = new_job(6, 4, i % 2);
      mosaic_job(job, 4, 30, previous);
      if (i >= 2) edge_thresholds(job, 0);
      run_field(job);
      previous = job;
    end

    // labels that hang on the left neighbour
    for (int i = 0; i < 2; i++) begin
      job = i == 0 ? new_job(3, 8, 0) : new_job(6, 4, 1);
      left_sensitive_job(job, previous, i == 0);
      run_field(job);
      previous = job;
    end

    // a first-row label that the winners stored for the row above would change
    job = new_job(6, 4, 0);
    upper_sensitive_job(job, previous);
    run_field(job);

    settle();
    report_stimulus();
    check_stimulus(1, 1);
  endtask

  task automatic test_edges();
    mcdi_job job;
    int sizes[10][2] = '{'{1, 1}, '{1, 2}, '{2, 1}, '{3, 3}, '{5, 2}, '{1, 4}, '{4, 3}, '{2, 2}, '{3, 1}, '{90, 1}};
    int shifts[4][2] = '{'{0, -12}, '{0, 12}, '{-3, 1}, '{3, -1}};
    poll_on = 1;
    fetch_gap_percent = 10;
    pix_stall_percent = 5;
    vec_stall_percent = 5;

    // motion out of each edge, predictors beyond the clamp
    foreach (shifts[i]) begin
      job = new_job(4, 3, i % 2);
      mcdi_scene::shift(job.model, int'(random32()), shifts[i][0], shifts[i][1], 0);
      wild_last_vectors(job);
      job.model.global_vector = make_vector(shifts[i][0], shifts[i][1]);
      run_field(job);
      if (job.model.invalid_count == 0) fail("stimulus: no invalid candidate in an edge scene");
    end

    // Noise everywhere except the first column, where next one line down repeats cur
    // and prev one line up repeats it with the two words of each group swapped. No
    // candidate matches there, so those blocks must stay unreliable. A search region
    // that is overwritten while still being scored would make (1, 0) match.
    for (int i = 0; i < 3; i++) begin
      int texture_seed;
      job = new_job(2 + i, 6, i % 2);
      texture_seed = int'(random32());
      for (int y = 0; y < job.model.lines(); y++)
        for (int x = 0; x < job.model.pixels_per_line(); x++) begin
          job.model.set_pixel(PLANE_CUR, x, y, texture(texture_seed, x, y, 0));
          job.model.set_pixel(PLANE_PREV, x, y, texture(texture_seed + 1, x, y, 0));
          job.model.set_pixel(PLANE_NEXT, x, y, texture(texture_seed + 2, x, y, 0));
          job.model.set_pixel(PLANE_OLD, x, y, texture(texture_seed + 3, x, y, 0));
        end
      for (int y = 0; y < job.model.lines(); y++)
        for (int x = 0; x < 8; x++) begin
          if (y + 1 < job.model.lines()) job.model.set_pixel(PLANE_PREV, x, y, job.model.pixel(PLANE_CUR, x ^ 4, y + 1));
          if (y > 0) job.model.set_pixel(PLANE_NEXT, x, y, job.model.pixel(PLANE_CUR, x, y - 1));
        end
      wild_last_vectors(job);
      job.model.global_vector = make_vector(0, -2);
      job.model.cost_threshold = 1500;
      job.model.agree_threshold = 2;
      job.model.still_threshold = 6;
      run_field(job);
    end

    // small and odd sizes
    foreach (sizes[i]) begin
      job = new_job(sizes[i][0], sizes[i][1], i % 2);
      mosaic_job(job, 6, 64, null);
      wild_last_vectors(job);
      job.model.global_vector = wild_vector();
      run_field(job);
    end
    settle();
    report_stimulus();
  endtask

  task automatic test_stream();
    mcdi_job first, second, third;
    poll_on = 1;
    fetch_gap_percent = 0;
    pix_stall_percent = 0;
    vec_stall_percent = 0;
    progress_limit = 600;

    // tallest field, then two queued fields of several rows
    first = new_job(1, 72, 1);
    mosaic_job(first, 6, 0, null);
    start(first);
    wait_started(first);
    second = new_job(7, 6, 0);
    mosaic_job(second, 5, 40, null);
    wait_pixels(first, 64);
    start(second);
    finish(first);
    wait_started(second);
    third = new_job(7, 6, 1);
    mosaic_job(third, 5, 40, second);
    start(third);
    finish(second);
    finish(third);
    settle();
    if ((third.last_pix_core - third.first_beat_core) > BLOCK_CYCLES_MAX * third.model.blocks())
      fail($sformatf("field %0d took %0d core cycles for %0d blocks", third.id,
                     third.last_pix_core - third.first_beat_core, third.model.blocks()));
    report_stimulus();
  endtask

  task automatic test_reset_edge();
    mcdi_job job, next;
    int ids[4];
    int traffic_ids[$];
    poll_on = 0;
    fetch_gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      // write, read and pt beat in the first cycle after release
      wait_fab(random_range(3, 20));
      #(random32() % 15);
      set_fab_reset(1'b0);
      #(RESET_NS + round * 7);
      @(posedge fab_clk);
      ids[0] = ahb_submit(1, REG_GLOBAL, random32(), 3'd2, 1);
      ids[1] = ahb_submit(0, REG_GLOBAL, 0, 3'd2, 1);
      ids[2] = ahb_submit(0, REG_FIELD, 0, 3'd2, 1);
      ids[3] = ahb_submit(1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, 1);
      pt_force = 1;
      fab_release_request = 1;
      wait (fab_rst_n === 1'b1 && !fab_release_step);
      foreach (ids[i]) ahb_wait(ids[i]);

      // first beat waiting when the core reset ends
      job = new_job(2 + round, 2, round % 2);
      mosaic_job(job, 3, 16, null);
      prepare(job, 0);
      wait_core(random_range(2, 9));
      #(random32() % 13);
      core_reset_pulse(RESET_NS + round * 11);

      // the fabric must see the core out of reset before START
      wait_fab(12);
      start(job);
      finish(job);
      settle();
    end

    // both released together
    job = new_job(3, 2, 1);
    mosaic_job(job, 3, 16, null);
    prepare(job, 1);
    both_reset_pulse(RESET_NS, 0);
    wait_fab(12);
    run_field(job);
    settle();

    // test mode, resets without synchronizers
    set_test_mode(1'b1);
    job = new_job(2, 2, 0);
    mosaic_job(job, 3, 16, null);
    prepare(job, 2);
    both_reset_pulse(RESET_NS, 5.0);
    wait_fab(12);
    run_field(job);
    settle();
    set_test_mode(1'b0);
    both_reset_pulse(RESET_NS, 3.0);
    wait_fab(12);
    job = new_job(2, 1, 1);
    mosaic_job(job, 3, 16, null);
    run_field(job);
    settle();

    // traffic on every port through each reset
    reset_traffic = 1;
    pt_percent = 60;
    for (int round = 0; round < 3; round++) begin
      // writes in flight when the fabric reset falls, legal writes and pt beats while it is low
      for (int i = 0; i < 4; i++) void'(ahb_submit(chance(50), 12'(4 * random_range(2, 5)), random32(), 3'd2, 1));
      wait_fab(random_range(0, 3));
      #(random32() % 15);
      set_fab_reset(1'b0);
      #(RESET_NS + round * 13);

      // a transfer and a pt beat in the first cycle after release, then every register read back
      @(posedge fab_clk);
      traffic_ids.delete();
      if (round % 2 == 0) traffic_ids.push_back(ahb_submit(1, REG_GLOBAL, random32(), 3'd2, 1));
      else traffic_ids.push_back(ahb_submit(0, REG_FIELD, 0, 3'd2, 1));
      for (int a = 0; a <= 12'h1C; a += 4) traffic_ids.push_back(ahb_submit(0, 12'(a), 0, 3'd2, 1));
      pt_force = 1;
      fab_release_request = 1;
      wait (fab_rst_n === 1'b1 && !fab_release_step);
      foreach (traffic_ids[i]) begin
        ahb_wait(traffic_ids[i]);
        if (ahb_state[traffic_ids[i]] != 1) fail($sformatf("AHB transfer %0d after the fabric reset not completed",
                                                            traffic_ids[i]));
      end
      wait_fab(10);

      // core reset in a running field, fetch valid with new data throughout, next field waiting at release
      job = new_job(3, 2, round % 2);
      mosaic_job(job, 3, 16, null);
      start(job);
      wait_pixels(job, 10 + round * 30);
      #(random32() % 11);
      set_core_reset(1'b0);
      next = new_job(2 + round, 2, (round + 1) % 2);
      mosaic_job(next, 3, 16, null);
      prepare(next, round);
      #(RESET_NS + round * 11);
      set_core_reset(1'b1);
      wait_fab(12);
      start(next);
      finish(next);
      if (!next.complete) fail($sformatf("field %0d after a core reset with fetch traffic not completed", next.id));
      settle();
    end
    reset_traffic = 0;
  endtask

  task automatic test_start();
    mcdi_job job, queued;
    logic [31:0] data;
    logic [31:0] bad_fields[6] = '{32'h0000_0100, 32'h0000_015B, 32'h0000_017F, 32'h0000_0001, 32'h0000_4901,
                                  32'h0001_7F7F};
    int ids[$];
    poll_on = 0;
    fetch_gap_percent = 5;

    // bad FIELD refused, nothing starts
    job = new_job(2, 2, 0);
    mosaic_job(job, 3, 16, null);
    prepare(job);
    foreach (bad_fields[i]) begin
      ahb_write(REG_FIELD, bad_fields[i]);
      ahb_write(REG_CTRL, 32'h1);
      ahb_read(REG_STATUS, data);
      if (!data[8]) fail($sformatf("START with FIELD %h not refused", bad_fields[i]));
      ahb_write(REG_STATUS, 32'h0000_0100);
      ahb_read(REG_STATUS, data);
    end
    wait_core(100);

    // configuration writes in every cycle after START use only the live registers
    for (int round = 0; round < 2; round++) begin
      job = new_job(3, 2, round);
      mosaic_job(job, 3, 16, null);
      prepare(job);
      configure(job);
      ids.delete();
      ids.push_back(ahb_submit(1, REG_FIELD, field_word(job), 3'd2, 1));
      ids.push_back(ahb_submit(1, REG_CTRL, 32'h1, 3'd2, 1));
      for (int i = 0; i < 48; i++)
        ids.push_back(ahb_submit(1, REG_FIELD + 12'(4 * (i % 4)), random32(), 3'd2, 1));
      ids.push_back(ahb_submit(0, REG_STATUS, 0, 3'd2, 1));
      foreach (ids[i]) ahb_wait(ids[i]);
      if (job.accept_fab < 0) fail("START after FIELD not taken");
      finish(job);
      settle();
    end

    // START while pending is refused and leaves the shadow alone
    job = new_job(2, 3, 1);
    mosaic_job(job, 3, 16, null);
    prepare(job);
    configure(job);
    ids.delete();
    ids.push_back(ahb_submit(1, REG_CTRL, 32'h1, 3'd2, 1));
    ids.push_back(ahb_submit(1, REG_GLOBAL, random32(), 3'd2, 1));
    ids.push_back(ahb_submit(1, REG_CTRL, 32'h1, 3'd2, 1));
    ids.push_back(ahb_submit(0, REG_STATUS, 0, 3'd2, 1));
    foreach (ids[i]) ahb_wait(ids[i]);
    ahb_read(REG_STATUS, data);
    if (!data[8]) fail("second START while pending not refused");
    ahb_write(REG_STATUS, 32'h0000_0100);
    finish(job);
    settle();

    // START during a field queued, the next one refused
    job = new_job(4, 3, 0);
    mosaic_job(job, 3, 16, null);
    start(job);
    wait_started(job);
    queued = new_job(3, 3, 1);
    mosaic_job(queued, 3, 16, job);
    wait_pixels(job, 64);
    start(queued);
    ahb_read(REG_STATUS, data);
    if (data[1:0] != 2'b11) fail($sformatf("STATUS %h with a field running and one queued", data));
    for (int i = 0; i < 12; i++) ahb_write(REG_FIELD + 12'(4 * (i % 4)), random32());
    ahb_write(REG_FIELD, field_word(queued));
    ahb_write(REG_CTRL, 32'h1);
    ahb_read(REG_STATUS, data);
    if (!data[8]) fail("START while queued not refused");
    ahb_write(REG_STATUS, 32'h0000_0700);
    finish(job);
    finish(queued);
    settle();

    // START while the core is in reset is refused
    job = new_job(2, 2, 0);
    mosaic_job(job, 3, 16, null);
    prepare(job);
    configure(job);
    set_core_reset(1'b0);
    wait_fab(8);
    ahb_write(REG_CTRL, 32'h1);
    ahb_read(REG_STATUS, data);
    if (!data[8]) fail("START in core reset not refused");
    wait_fab(4);
    set_core_reset(1'b1);
    wait_core(300);
    ahb_write(REG_STATUS, 32'h0000_0700);
    run_field(job);
    settle();

    // START ending at the first, second and third fab_clk edge after the core reset ends
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      int id;
      job = new_job(2, 1, edge_count % 2);
      mosaic_job(job, 2, 8, null);
      prepare(job);
      configure(job);
      set_core_reset(1'b0);
      wait_fab(8);
      id = ahb_submit(1, REG_CTRL, 32'h1, 3'd2, 1);
      repeat (3 - edge_count) @(posedge fab_clk);
      #(edge_count == 3 ? FAB_PERIOD / 2.0 - 3.0 : FAB_PERIOD / 2.0);
      set_core_reset(1'b1);
      ahb_wait(id);
      if (start_write_fab - core_reset_release_fab != edge_count || !core_reset_release_clear)
        fail($sformatf("bench: START ended %0d fab_clk edges after the core reset, meant %0d",
                       start_write_fab - core_reset_release_fab, edge_count));
      ahb_read(REG_STATUS, data);
      if (data[8] !== (edge_count < 3))
        fail($sformatf("START at fab_clk edge %0d after the core reset: start_error %b", edge_count, data[8]));
      ahb_write(REG_STATUS, 32'h0000_0700);
      if (edge_count == 3) finish(job);
      else wait_core(200);
      settle();
    end
  endtask

  task automatic test_stalls();
    mcdi_job job, previous;
    poll_on = 1;
    previous = null;
    for (int i = 0; i < 6; i++) begin
      case (i % 3)
        0: begin
          fetch_gap_percent = 30;
          pix_stall_percent = 40;
          vec_stall_percent = 10;
          stall_burst_max = 6;
        end
        1: begin
          fetch_gap_percent = 10;
          pix_stall_percent = 5;
          vec_stall_percent = 60;
          stall_burst_max = 40;
        end
        default: begin
          fetch_gap_percent = 50;
          pix_stall_percent = 50;
          vec_stall_percent = 50;
          stall_burst_max = 2;
        end
      endcase
      job = new_job(i < 3 ? 5 : 4, i < 3 ? 3 : 4, i % 2);
      mosaic_job(job, 4, 30, previous);
      if (i % 2 == 1) edge_thresholds(job, 0);
      run_field(job);
      previous = job;
    end

    // Motion of 60 pixels with the pixel sink stopped in every block, so the filler
    // runs to the ring limit while the next block still reads eight groups back.
    fetch_gap_percent = 0;
    pix_stall_percent = 0;
    vec_stall_percent = 0;
    progress_limit = 6000;
    job = new_job(44, 1, seed % 2);
    mcdi_scene::shift(job.model, int'(random32()), 0, seed % 2 ? -60 : 60, 1);
    wild_last_vectors(job);
    job.model.global_vector = make_vector(0, seed % 2 ? -60 : 60);
    block_stall_first = 2500;
    block_stall_cycles = 300;
    run_field(job);
    block_stall_cycles = 0;
    progress_limit = 3000;
    previous = job;

    // one long stall on each sink
    for (int i = 0; i < 2; i++) begin
      fetch_gap_percent = 0;
      pix_stall_percent = 0;
      vec_stall_percent = 0;
      job = new_job(6, 2, i);
      mosaic_job(job, 4, 30, previous);
      start(job);
      wait_pixels(job, 1);
      if (i == 0) pix_stall_left = 2000;
      else vec_stall_left = 2000;
      finish(job);
    end
    settle();
    report_stimulus();
  endtask

  // one tiny field cut by a reset n cycles after its START
  task automatic handshake_cut(bit core_side, int delay);
    mcdi_job job, check;
    int id;
    job = new_job(1, 1, delay % 2);
    mosaic_job(job, 1, 2, null);
    prepare(job, 0);
    configure(job);
    id = ahb_submit(1, REG_CTRL, 32'h1, 3'd2, 1);
    ahb_wait(id);
    if (job.accept_fab < 0) fail("bench: START before a reset cut not taken");
    if (core_side) begin
      wait_core(delay);
      #(random32() % 9);
      core_reset_pulse(RESET_NS);
    end else begin
      wait_fab(delay);
      #(random32() % 12);
      fab_reset_pulse(RESET_NS);
    end
    wait_core(500);
    finish(job);
    settle();
    ahb_write(REG_STATUS, 32'h0000_0700);

    // the next field is right
    check = new_job(2, 1, (delay + 1) % 2);
    mosaic_job(check, 1, 6, null);
    run_field(check);
  endtask

  task automatic test_resets();
    mcdi_job job;
    logic [31:0] data;
    poll_on = 1;
    fetch_gap_percent = 10;
    pix_stall_percent = 10;
    vec_stall_percent = 10;

    // core reset in mid-field, then a first field again
    job = new_job(4, 3, 0);
    mosaic_job(job, 3, 20, null);
    start(job);
    wait_pixels(job, 100);
    #(random32() % 11);
    core_reset_pulse(RESET_NS);
    wait_fab(12);
    ahb_read(REG_STATUS, data);
    if (data[9] !== 1'b1 || data[0] !== 1'b0) fail($sformatf("STATUS %h after a core reset in a field", data));
    ahb_write(REG_STATUS, 32'h0000_0700);
    job = new_job(4, 3, 1);
    mosaic_job(job, 3, 20, null);
    run_field(job);

    // fabric reset in mid-field, which runs to its end
    job = new_job(4, 3, 0);
    mosaic_job(job, 3, 20, null);
    start(job);
    wait_pixels(job, 150);
    #(random32() % 11);
    fab_reset_pulse(RESET_NS);
    finish(job);
    if (!job.complete) fail("field cut by a fabric reset");
    settle();

    // both together, staggered
    for (int i = 0; i < 2; i++) begin
      job = new_job(3, 3, i);
      mosaic_job(job, 3, 20, null);
      start(job);
      wait_pixels(job, 60);
      both_reset_pulse(RESET_NS + i * 20, i * 9.0);
      settle();
    end
    job = new_job(3, 2, 1);
    mosaic_job(job, 3, 20, null);
    run_field(job);
    settle();

    // every cycle of the handshake
    for (int delay = 0; delay < 24; delay++) handshake_cut(1, delay);
    for (int delay = 0; delay < 20; delay++) handshake_cut(0, delay);
    settle();
  endtask

  // random data that never requests a field
  function automatic logic [31:0] no_start(logic [11:0] address, logic [31:0] data);
    return address == REG_CTRL ? data & 32'hFFFF_FFFE : data;
  endfunction

  task automatic test_ahb();
    logic [31:0] data;
    logic [11:0] address;
    int ids[$];
    logic [11:0] bad_addresses[7] = '{12'h020, 12'h024, 12'h7FC, 12'hFFC, 12'h001, 12'h00A, 12'h01F};
    mcdi_job job;
    poll_on = 0;

    // reset values
    for (int a = 0; a <= 12'h1C; a += 4) ahb_read(12'(a), data);

    // read-write and read-only registers
    for (int i = 0; i < 24; i++) begin
      address = 12'(4 * random_range(0, 7));
      ahb_write(address, no_start(address, random32()));
      ahb_read(12'(4 * random_range(0, 7)), data);
    end
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_BLOCKS, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_CTRL, 32'h0);
    for (int a = 0; a <= 12'h1C; a += 4) ahb_read(12'(a), data);

    // W1C bit by bit
    ahb_write(REG_FIELD, 32'h0);
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_STATUS, 32'hFFFF_F8FF);
    ahb_read(REG_STATUS, data);
    ahb_write(REG_STATUS, 32'h0000_0600);
    ahb_read(REG_STATUS, data);
    ahb_write(REG_STATUS, 32'h0000_0100);
    ahb_read(REG_STATUS, data);

    // error responses write nothing
    foreach (bad_addresses[i]) begin
      ahb_write(bad_addresses[i], random32());
      ahb_read(bad_addresses[i], data);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_write(REG_GLOBAL, random32(), 3'(size));
        ahb_read(REG_THRESH, data, 3'(size));
        ahb_read(REG_GLOBAL, data);
      end

    // pipelined traffic with other slaves' wait states and idle cycles
    other_wait_percent = 60;
    idle_sel_percent = 60;
    for (int i = 0; i < 300; i++) begin
      case (random_range(0, 5))
        0: ids.push_back(ahb_submit(0, 12'(random32()), 0, 3'd2, 0));
        1: ids.push_back(ahb_submit(1, 12'(random32()), random32(), 3'(random32()), 0));
        2: ids.push_back(ahb_submit(1, 12'(4 * random_range(2, 5)), random32(), 3'd2, 1));
        3: ids.push_back(ahb_submit(0, 12'(4 * random_range(0, 7)), 0, 3'd2, 1));
        4: begin
          address = chance(50) ? 12'(random32()) : 12'(4 * random_range(0, 9));
          ids.push_back(ahb_submit(random32() % 2, address, no_start(address, random32()),
                                   chance(70) ? 3'd2 : 3'(random32()), 1));
        end
        default: begin
          ids.push_back(ahb_submit(1, REG_THRESH, random32(), 3'd2, 1));
          ids.push_back(ahb_submit(0, REG_THRESH, 0, 3'd2, 1));
        end
      endcase
      if (chance(20)) begin
        foreach (ids[k]) ahb_wait(ids[k]);
        ids.delete();
        wait_fab(random_range(0, 3));
      end
    end
    foreach (ids[k]) ahb_wait(ids[k]);

    // pass-through bursts, gaps and a long hold
    pt_percent = 100;
    wait_fab(20);
    pt_percent = 0;
    wait_fab(20);
    pt_percent = 50;
    wait_fab(100);

    // a field with the status polled throughout
    idle_sel_percent = 30;
    other_wait_percent = 30;
    poll_on = 1;
    job = new_job(3, 2, 0);
    mosaic_job(job, 3, 16, null);
    run_field(job);
    settle();
  endtask

  // main

  initial begin
    // idle inputs
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fetch_valid = 1'b0;
    fetch_data = '0;
    fetch_tag = '0;
    pix_ready = 1'b0;
    vec_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // bench state
    errors = 0;
    fail_limit = 20;
    fields_checked = 0;
    pixels_checked = 0;
    vectors_checked = 0;
    beats_checked = 0;
    transfers_checked = 0;
    pt_checked = 0;
    status_bits_checked = 0;
    status_bits_open = 0;
    job_count = 0;
    first_field_flag = 1;
    upcoming = null;
    present_job = null;
    present_valid = 0;
    present_index = 0;
    fetch_fire = 0;
    pix_fire = 0;
    vec_fire = 0;
    core_reset_seen = 0;
    core_edge_since_step = 0;
    previous_pix_valid = 0;
    previous_pix_ready = 0;
    previous_vec_valid = 0;
    previous_vec_ready = 0;
    fetch_gap_percent = 0;
    pix_stall_percent = 0;
    vec_stall_percent = 0;
    stall_burst_max = 8;
    block_stall_first = 0;
    block_stall_cycles = 0;
    pix_stall_left = 0;
    vec_stall_left = 0;
    fetch_gap_left = 0;
    reset_traffic = 0;
    idle_cycles = 0;
    progress_limit = 3000;
    core_checks_on = 0;
    fab_checks_on = 0;
    start_error_bit = new(0);
    abort_bit = new(6);
    done_bit = new(6);
    busy_settle_fab = 0;
    pending_settle_fab = 0;
    blocks_settle_fab = 0;
    blocks_value = 0;
    blocks_old = 0;
    core_reset_assert_fab = -100;
    core_reset_release_fab = -100;
    core_reset_release_clear = 0;
    fab_edge_time = 0;
    start_write_fab = -1;
    field_register = FIELD_RESET;
    global_register = 0;
    thresh_register = THRESH_RESET;
    cost_register = COST_RESET;
    foreach (label_total[i]) label_total[i] = 0;
    foreach (source_total[i]) source_total[i] = 0;
    foreach (forward_predictor_total[i]) begin
      forward_predictor_total[i] = 0;
      backward_predictor_total[i] = 0;
    end
    foreach (direction_total[i]) direction_total[i] = 0;
    still_total = 0;
    edge_total = 0;
    invalid_total = 0;
    blocks_total = 0;
    ahb_next_id = 0;
    address_phase = '{default: 0};
    data_phase = '{default: 0};
    data_phase_valid = 0;
    other_ready = 1;
    data_owner_ours = 0;
    idle_sel_percent = 30;
    other_wait_percent = 30;
    seen_hready = 1;
    seen_hsel = 0;
    seen_htrans = 0;
    seen_hwrite = 0;
    seen_haddr = 0;
    seen_hsize = 0;
    seen_hrdata = 0;
    seen_hresp = 0;
    seen_pt_valid = 0;
    seen_pt_data = 0;
    fab_reset_seen = 0;
    fab_edge_since_step = 0;
    fab_release_request = 0;
    fab_release_step = 0;
    ahb_restart = 0;
    core_edge_ps = -1000000;
    fab_edge_ps = -1000000;
    core_check_ps = -1;
    fab_check_ps = -1;
    reset_edge_ps = -1;
    reset_edge_name = "";
    stimulus_moved = 0;
    slave_phase = PHASE_IDLE;
    pt_stage1_valid = 0;
    pt_stage2_valid = 0;
    pt_stage1_data = 0;
    pt_stage2_data = 0;
    pt_stage2_known = 0;
    pt_percent = 40;
    pt_force = 0;
    poll_on = 0;

    $timeformat(-9, 3, " ns", 0);

    // run selection
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    timeout_ns = 4.0e6;
    random_seed(seed);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    if (model_selftest() != 0) fail("model selftest");

    fork
      begin
        #(timeout_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, timeout_ns));
        finish_run();
      end
      status_poller();
    join_none

    power_on();
    case (test_name)
      "workload": test_workload();
      "fields": test_fields();
      "edges": test_edges();
      "stream": test_stream();
      "reset_edge": test_reset_edge();
      "start": test_start();
      "stalls": test_stalls();
      "resets": test_resets();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_fab(10);
    finish_run();
  end

endmodule
