// Throughput, interpolator rate, coupled sinks and status timing of mcdi
`timescale 1ns/1ps
module mcdi_rates_tb;
  import mcdi_model_pkg::*;
  import mcdi_stim_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_FIELD  = 12'h008;
  localparam logic [11:0] REG_GLOBAL = 12'h00C;
  localparam logic [11:0] REG_THRESH = 12'h010;
  localparam logic [11:0] REG_COST   = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_BLOCKS = 12'h01C;

  localparam real FAB_PERIOD = 15.151;
  localparam int BLOCK_BUDGET = 231;
  localparam int STALL_LIMIT = 20000;

  // sink behaviours
  localparam int SINK_FREE = 0;
  localparam int SINK_VEC_AFTER_PIX = 1;
  localparam int SINK_PIX_AFTER_VEC = 2;
  localparam int SINK_BACKLOG = 3;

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

  // The only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks
  real core_period;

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

  // run control
  int failures;
  int seed;
  bit check_outputs;
  int interleave;
  bit first_field_flag;
  int job_count;

  function automatic void fail(string message);
    failures++;
    $display("mcdi_rates_tb: FAIL at %0t: %s", $time, message);
  endfunction

  // present field on the core side
  mcdi_job job;
  int sink_mode;
  int beat_index;
  int pix_sent;
  int vec_sent;
  bit fetch_fire;
  bit pix_fire;
  bit vec_fire;
  longint first_beat_cycle;
  longint last_pix_cycle;
  longint last_vec_cycle;
  longint quiet_cycles;
  longint pix_held;
  longint vec_held;
  bit deadlock;
  int mismatches;

  function automatic bit field_open();
    return job != null && (pix_sent < 32 * job.model.blocks() || vec_sent < job.model.blocks());
  endfunction

  // transfers at the edge just passed
  function automatic void take_transfers();
    if (fetch_fire) begin
      if (beat_index == 0) first_beat_cycle = core_cycle;
      beat_index++;
    end
    if (pix_fire) begin
      pix_sent++;
      last_pix_cycle = core_cycle;
    end
    if (vec_fire) begin
      vec_sent++;
      last_vec_cycle = core_cycle;
    end
    if (fetch_fire || pix_fire || vec_fire || !field_open()) quiet_cycles = 0;
    else quiet_cycles++;
    if (quiet_cycles == STALL_LIMIT && !deadlock) begin
      deadlock = 1;
      report_deadlock();
    end
  endfunction

  function automatic string sink_text(int sink);
    case (sink)
      SINK_VEC_AFTER_PIX: return "vec_after_pix";
      SINK_PIX_AFTER_VEC: return "pix_after_vec";
      SINK_BACKLOG: return "backlog";
      default: return "free";
    endcase
  endfunction

  function automatic void report_deadlock();
    $display("mcdi_rates_tb: deadlock size %0dx%0d parity %0d sink %s: no transfer for %0d core cycles, beats %0d of %0d, pixel pairs %0d, vector words %0d",
             job.model.width, job.model.height, job.model.parity, sink_text(sink_mode), STALL_LIMIT, beat_index,
             job.total_beats(), pix_sent, vec_sent);
    $display("mcdi_rates_tb: deadlock state pix_valid %b pix_ready %b vec_valid %b vec_ready %b fetch_ready %b search state %0d interpolator state %0d label queue %0d",
             pix_valid, pix_ready, vec_valid, vec_ready, fetch_ready, int'(dut.u_core.u_candgen.state),
             int'(dut.u_core.u_interp.state), dut.u_core.u_interp.queue_count);
  endfunction

  // output data against the model
  function automatic void check_pix();
    if (!check_outputs || mismatches >= 10) return;
    if (pix_data !== job.model.pix_data[pix_sent] || pix_source !== job.model.pix_source[pix_sent]) begin
      mismatches++;
      fail($sformatf("pixel pair %0d: expected %h source %0d, got %h source %0d", pix_sent,
                     job.model.pix_data[pix_sent], job.model.pix_source[pix_sent], pix_data, pix_source));
    end
  endfunction

  function automatic void check_vec();
    if (!check_outputs || mismatches >= 10) return;
    if (vec_data !== job.model.vector_word(vec_sent)) begin
      mismatches++;
      fail($sformatf("vector word %0d: expected %h, got %h", vec_sent, job.model.vector_word(vec_sent), vec_data));
    end
  endfunction

  // backlog sink: stalls that let labels pile up
  int backlog_stride;
  int backlog_hold;
  int backlog_spread;
  int stall_left;
  int stall_block;
  bit end_stall;
  int end_release;

  function automatic void drive_backlog_sink();
    int block;
    block = pix_sent / 32;
    if (pix_sent % 32 == 0 && block != stall_block && block > 0 && block < job.model.blocks() - 4 &&
        block % backlog_stride == 0) begin
      stall_block = block;
      stall_left = backlog_hold + random_range(0, backlog_spread);
    end

    // Hold the last four blocks until the search is done, so they drain with the search idle.
    if (pix_sent == 32 * (job.model.blocks() - 4) && job.model.blocks() >= 6 && block != stall_block) begin
      stall_block = block;
      end_stall = 1;
      end_release = 20;
    end
    if (end_stall && dut.u_core.search_finished === 1'b1) begin
      if (end_release > 0) end_release--;
      else end_stall = 0;
    end
    pix_ready = !(stall_left > 0 || end_stall);
    if (stall_left > 0) stall_left--;
    vec_ready = 1'b1;
  endfunction

  // inputs for the next edge
  function automatic void drive_core_inputs();
    beat_t beat;
    if (job != null && beat_index < job.total_beats()) begin
      beat = job.plan.beats[beat_index];
      fetch_valid = 1'b1;
      fetch_tag = beat.tag;
      fetch_data = beat.data;
    end else begin
      fetch_valid = 1'b0;
    end
    if (job == null) begin
      pix_ready = 1'b1;
      vec_ready = 1'b1;
    end else begin
      case (sink_mode)
        SINK_VEC_AFTER_PIX: begin
          pix_ready = 1'b1;
          vec_ready = pix_sent >= 32 * (vec_sent + 1);
        end
        SINK_PIX_AFTER_VEC: begin
          pix_ready = vec_sent > pix_sent / 32;
          vec_ready = 1'b1;
        end
        SINK_BACKLOG: drive_backlog_sink();
        default: begin
          pix_ready = 1'b1;
          vec_ready = 1'b1;
        end
      endcase
    end
    fetch_fire = fetch_valid === 1'b1 && fetch_ready === 1'b1;
    pix_fire = job != null && pix_valid === 1'b1 && pix_ready === 1'b1;
    vec_fire = job != null && vec_valid === 1'b1 && vec_ready === 1'b1;
    if (job != null && pix_valid === 1'b1 && pix_ready !== 1'b1) pix_held++;
    if (job != null && vec_valid === 1'b1 && vec_ready !== 1'b1) vec_held++;
    if (pix_fire) check_pix();
    if (vec_fire) check_vec();
  endfunction

  // interpolator probes, read only
  bit probe_on;
  int pop_count;
  bit starved;
  bit backlogged[];
  bit stalled[];
  bit search_done_at_end[];
  int search_port_cycles[];
  int blocked_cycles[];
  int load_cycles[];
  int send_cycles[];
  longint last_pair_cycle[];

  function automatic void probe_reset(int blocks);
    pop_count = 0;
    starved = 0;
    backlogged = new[blocks];
    stalled = new[blocks];
    search_done_at_end = new[blocks];
    search_port_cycles = new[blocks];
    blocked_cycles = new[blocks];
    load_cycles = new[blocks];
    send_cycles = new[blocks];
    last_pair_cycle = new[blocks];
    foreach (backlogged[i]) begin
      backlogged[i] = 0;
      stalled[i] = 0;
      search_done_at_end[i] = 0;
      search_port_cycles[i] = 0;
      blocked_cycles[i] = 0;
      load_cycles[i] = 0;
      send_cycles[i] = 0;
      last_pair_cycle[i] = -1;
    end
  endfunction

  // one cycle of the interpolator: its own block for load and send, the port's block for the search
  function automatic void probe_cycle();
    int block;
    int state;
    int loading;
    bit win_blocked, cur_blocked;
    if (!probe_on || job == null) return;
    block = pix_sent / 32;
    if (block >= job.model.blocks()) return;
    state = int'(dut.u_core.u_interp.state);
    if (state == 0) begin
      if (dut.u_core.u_interp.queue_count == 3'd0) starved = 1;
      else if (pop_count < job.model.blocks()) begin
        backlogged[pop_count] = !starved;
        starved = 0;
        pop_count++;
      end
    end
    if (pix_ready !== 1'b1) stalled[block] = 1;
    if (dut.u_core.search_win_request_next === 1'b1 || dut.u_core.search_cur_request_next === 1'b1)
      search_port_cycles[block]++;
    loading = pop_count - 1;
    if (loading < 0) return;
    win_blocked = dut.u_core.u_interp.win_count != 4'd8 && dut.u_core.search_win_request_next === 1'b1;
    cur_blocked = dut.u_core.u_interp.cur_count != 5'd20 && dut.u_core.search_cur_request_next === 1'b1;
    if (state == 1) begin
      load_cycles[loading]++;
      if (win_blocked || cur_blocked) blocked_cycles[loading]++;
    end
    if (state == 2) send_cycles[loading]++;
  endfunction

  function automatic void probe_pair_sent();
    int block;
    if (!probe_on || pix_sent % 32 != 0) return;
    block = pix_sent / 32 - 1;
    last_pair_cycle[block] = core_cycle;
    search_done_at_end[block] = dut.u_core.search_finished === 1'b1;
  endfunction

  // core-side step
  initial forever begin
    @(posedge core_clk);
    #1;
    if (core_rst_n === 1'b1 && job != null) begin
      take_transfers();
      if (pix_fire) probe_pair_sent();
    end else begin
      fetch_fire = 0;
      pix_fire = 0;
      vec_fire = 0;
    end
    drive_core_inputs();
    probe_cycle();
  end

  // AHB master, one transfer at a time, each task entered and left just after a fab_clk edge
  task automatic fab_step(int cycles = 1);
    repeat (cycles) begin
      @(posedge fab_clk);
      #1;
    end
  endtask

  task automatic ahb_address(logic write, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // data phase from the address edge to the edge where hreadyout is high
  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic [31:0] first_value, output logic [31:0] last_value);
    ahb_address(write, address);
    fab_step();
    ahb_idle();
    if (write) ahb_hwdata = wdata;
    first_value = dut.u_ahb_regs.read_value;
    last_value = first_value;
    while (ahb_hreadyout !== 1'b1) begin
      fab_step();
      last_value = dut.u_ahb_regs.read_value;
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response to %s of %h", write ? "write" : "read", address));
    fab_step();
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused, first, last;
    ahb_transfer(1'b1, address, data, unused, first, last);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] first, last;
    ahb_transfer(1'b0, address, 32'h0, data, first, last);
  endtask

  // field setup
  function automatic mcdi_job new_field(int width, int height, bit parity);
    mcdi_job field;
    logic [15:0] motion_backward[];
    logic [15:0] motion_forward[];
    field = new(++job_count, width, height, parity);
    mcdi_scene::mosaic(field.model, int'(random32()), 3, 20, motion_backward, motion_forward);
    foreach (field.model.last_forward[i]) begin
      field.model.last_forward[i] = motion_forward[i];
      field.model.last_backward[i] = motion_backward[i];
    end
    field.model.global_vector = motion_forward[field.model.blocks() / 2];
    field.plan.build(field.model, interleave);
    return field;
  endfunction

  // present the stream, program and START
  task automatic start_field(mcdi_job field, int sink);
    logic [31:0] status;
    if (check_outputs) begin
      field.model.first_field = first_field_flag;
      field.model.run();
    end
    first_field_flag = 0;

    // between core steps, so no step sees half a field
    @(posedge core_clk);
    #2;
    job = field;
    sink_mode = sink;
    beat_index = 0;
    pix_sent = 0;
    vec_sent = 0;
    first_beat_cycle = -1;
    last_pix_cycle = -1;
    last_vec_cycle = -1;
    quiet_cycles = 0;
    pix_held = 0;
    vec_held = 0;
    deadlock = 0;
    mismatches = 0;
    stall_left = 0;
    stall_block = -1;
    end_stall = 0;
    probe_reset(field.model.blocks());
    fab_step();
    ahb_write(REG_FIELD, {15'd0, field.model.parity, 1'b0, 7'(field.model.height), 1'b0, 7'(field.model.width)});
    ahb_write(REG_GLOBAL, {16'd0, field.model.global_vector});
    ahb_write(REG_THRESH, {16'd0, 8'(field.model.agree_threshold), 8'(field.model.still_threshold)});
    ahb_write(REG_COST, {16'd0, 16'(field.model.cost_threshold)});
    ahb_write(REG_CTRL, 32'h1);
    ahb_read(REG_STATUS, status);
    if (status[8]) fail("START refused");
  endtask

  task automatic finish_field();
    while (field_open() && !deadlock) begin
      @(posedge core_clk);
      #2;
    end
    if (!deadlock && beat_index != job.total_beats())
      fail($sformatf("field completed with %0d of %0d beats taken", beat_index, job.total_beats()));
  endtask

  // core reset to leave a deadlock, then the fabric must see the core again
  task automatic recover();
    @(posedge core_clk);
    #5;
    core_rst_n = 1'b0;
    job = null;
    #100;
    core_rst_n = 1'b1;
    first_field_flag = 1;
    fab_step(12);
    ahb_write(REG_STATUS, 32'h0000_0700);
  endtask

  function automatic real per_block(longint cycles, int blocks);
    return real'(cycles) / real'(blocks);
  endfunction

  // sizes given as WxH,WxH
  function automatic void parse_sizes(string text, ref int widths[$], ref int heights[$]);
    int value, width;
    bit have_width;
    value = 0;
    have_width = 0;
    widths.delete();
    heights.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (have_width) begin
          widths.push_back(width);
          heights.push_back(value);
        end else fail($sformatf("size list %s not understood", text));
        value = 0;
        have_width = 0;
      end else if (text[i] == "x") begin
        width = value;
        value = 0;
        have_width = 1;
      end else if (text[i] >= "0" && text[i] <= "9") value = value * 10 + (text[i] - "0");
      else fail($sformatf("size list %s not understood", text));
    end
  endfunction

  // field throughput for each size and parity, with the sink given
  task automatic measure_fields(int sink);
    string sizes_text, parity_text;
    int widths[$];
    int heights[$];
    int parities[$];
    longint cycles;
    mcdi_job field;
    if (!$value$plusargs("sizes=%s", sizes_text)) sizes_text = "1x1,2x1,1x2,2x2,3x1,3x2,4x2,8x4";
    if (!$value$plusargs("parity=%s", parity_text)) parity_text = "both";
    parse_sizes(sizes_text, widths, heights);
    if (parity_text == "0") parities = '{0};
    else if (parity_text == "1") parities = '{1};
    else if (parity_text == "both") parities = '{0, 1};
    else fail($sformatf("parity %s not understood", parity_text));
    foreach (widths[i])
      foreach (parities[p]) begin
        if (widths[i] < 1 || widths[i] > 90 || heights[i] < 1 || heights[i] > 72) begin
          fail($sformatf("size %0dx%0d outside 1x1 to 90x72", widths[i], heights[i]));
          break;
        end
        field = new_field(widths[i], heights[i], parities[p]);
        start_field(field, sink);
        finish_field();
        if (deadlock) begin
          fail($sformatf("deadlock at %0dx%0d parity %0d with sink %s", widths[i], heights[i], parities[p],
                         sink_text(sink)));
          recover();
          continue;
        end
        cycles = last_pix_cycle - first_beat_cycle;
        $display("mcdi_rates_tb: throughput size %0dx%0d parity %0d sink %s blocks %0d cycles %0d per_block %0.2f budget %0d %s last_vector %0d pix_held %0d vec_held %0d",
                 widths[i], heights[i], parities[p], sink_text(sink), field.model.blocks(), cycles,
                 per_block(cycles, field.model.blocks()), BLOCK_BUDGET,
                 per_block(cycles, field.model.blocks()) <= BLOCK_BUDGET ? "within" : "over",
                 last_vec_cycle - first_beat_cycle, pix_held, vec_held);
      end
  endtask

  // interpolator rate with a backlog of labelled blocks, from the probes above
  int idle_periods[$];
  int running_periods[$];
  int waiting_periods[$];

  task automatic rate_samples(mcdi_job field);
    int period;
    string search;
    for (int block = 1; block < field.model.blocks(); block++) begin
      if (!backlogged[block] || stalled[block] || stalled[block - 1]) continue;
      period = int'(last_pair_cycle[block] - last_pair_cycle[block - 1]);
      if (search_done_at_end[block - 1]) begin
        search = "idle";
        idle_periods.push_back(period);
      end else if (search_done_at_end[block]) continue;
      else if (search_port_cycles[block] > 0) begin
        search = "running";
        running_periods.push_back(period);
      end else begin
        search = "waiting";
        waiting_periods.push_back(period);
      end
      $display("mcdi_rates_tb: rate size %0dx%0d parity %0d block %0d search %s period %0d load %0d send %0d load_blocked %0d search_port %0d",
               field.model.width, field.model.height, field.model.parity, block, search, period, load_cycles[block],
               send_cycles[block], blocked_cycles[block], search_port_cycles[block]);
    end
  endtask

  function automatic void rate_summary(string search, int periods[$], bit required);
    int low, high;
    real total;
    if (periods.size() == 0) begin
      if (required) fail($sformatf("no rate sample with the search %s", search));
      else $display("mcdi_rates_tb: rate summary search %s samples 0", search);
      return;
    end
    low = periods[0];
    high = periods[0];
    total = 0.0;
    foreach (periods[i]) begin
      if (periods[i] < low) low = periods[i];
      if (periods[i] > high) high = periods[i];
      total += periods[i];
    end
    $display("mcdi_rates_tb: rate summary search %s samples %0d min %0d max %0d mean %0.2f cycles a block of 32 pairs",
             search, periods.size(), low, high, total / periods.size());
  endfunction

  task automatic measure_rate();
    string sizes_text;
    int widths[$];
    int heights[$];
    mcdi_job field;
    if (!$value$plusargs("sizes=%s", sizes_text)) sizes_text = "12x4";
    if (!$value$plusargs("stride=%d", backlog_stride)) backlog_stride = 4;
    if (!$value$plusargs("hold=%d", backlog_hold)) backlog_hold = 1500;
    if (!$value$plusargs("spread=%d", backlog_spread)) backlog_spread = 0;
    parse_sizes(sizes_text, widths, heights);
    probe_on = 1;
    foreach (widths[i])
      for (int parity = 0; parity < 2; parity++) begin
        field = new_field(widths[i], heights[i], parity);
        start_field(field, SINK_BACKLOG);
        finish_field();
        if (deadlock) begin
          fail("deadlock with the backlog sink");
          recover();
          continue;
        end
        rate_samples(field);
      end
    probe_on = 0;
    rate_summary("idle", idle_periods, 1);
    rate_summary("running", running_periods, 1);
    rate_summary("waiting", waiting_periods, 0);
  endtask

  // status register timing around the done event
  longint done_event_cycle;
  longint status_write_cycle;
  longint read_data_cycle;

  initial forever begin
    @(posedge fab_clk);
    #1;
    if (dut.u_cfg_cdc.done_event === 1'b1) done_event_cycle = fab_cycle;
    if (dut.u_ahb_regs.write_phase === 1'b1 && dut.u_ahb_regs.word === 3'd6) status_write_cycle = fab_cycle;
    if (dut.u_ahb_regs.read_wait === 1'b1) read_data_cycle = fab_cycle;
  end

  // The done toggle has reached the first synchronizer stage, so done_event is high
  // in the next cycle.
  task automatic wait_done_toggle();
    longint limit;
    limit = fab_cycle + 5000;
    while (dut.u_cfg_cdc.u_done_sync.stage1 === dut.u_cfg_cdc.u_done_sync.stage2 && fab_cycle < limit) fab_step();
    if (fab_cycle >= limit) fail("done toggle never reached the fabric");
  endtask

  task automatic status_field(int round);
    mcdi_job field;
    field = new_field(1 + round % 2, 1, round % 2);
    ahb_write(REG_STATUS, 32'h0000_0700);
    start_field(field, SINK_FREE);
  endtask

  task automatic settle_field();
    finish_field();
    fab_step(10);
  endtask

  logic [11:0] status_targets[2] = '{REG_STATUS, REG_BLOCKS};

  task automatic measure_status();
    logic [31:0] rdata, first, last, status;
    longint offset;
    int round;
    round = 0;

    // W1C of done against the done event
    for (int delay = 0; delay <= 1; delay++) begin
      status_field(round++);
      wait_done_toggle();
      fab_step(delay);
      ahb_transfer(1'b1, REG_STATUS, 32'h0000_0400, rdata, first, last);
      settle_field();
      ahb_read(REG_STATUS, status);
      offset = status_write_cycle - done_event_cycle;
      $display("mcdi_rates_tb: w1c done write data phase %0d fab cycles after the done event, STATUS after %h, done %b",
               offset, status, status[10]);
      if (offset != delay) fail($sformatf("W1C data phase %0d cycles from the event, meant %0d", offset, delay));
      else if (status[10] !== (delay == 0)) fail($sformatf("done %b with the W1C %0d cycles after its event", status[10], delay));
    end

    // reads of STATUS and BLOCKS that the done event changes
    foreach (status_targets[t])
      for (int delay = 0; delay <= 1; delay++) begin
        status_field(round++);
        wait_done_toggle();
        fab_step(delay);
        ahb_transfer(1'b0, status_targets[t], 32'h0, rdata, first, last);
        settle_field();
        offset = read_data_cycle - done_event_cycle;
        $display("mcdi_rates_tb: read %s first data cycle %0d fab cycles after the done event, first data cycle %h, second data cycle %h, hrdata %h (%s)",
                 t == 0 ? "STATUS" : "BLOCKS", offset, first, last, rdata,
                 rdata === first && first !== last ? "first cycle" : rdata === last && first !== last ? "second cycle" :
                 "no change inside the read");
        if (offset != delay) fail($sformatf("read data phase %0d cycles from the event, meant %0d", offset, delay));
        if (rdata !== first) fail($sformatf("read returned %h, first data cycle held %h", rdata, first));
        if (delay == 0 && first === last) fail("register did not change between the two data cycles");
      end
  endtask

  // main
  initial begin
    string measure;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fetch_valid = 1'b0;
    fetch_data = '0;
    fetch_tag = '0;
    pix_ready = 1'b1;
    vec_ready = 1'b1;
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
    failures = 0;
    job = null;
    job_count = 0;
    first_field_flag = 1;
    probe_on = 0;
    fetch_fire = 0;
    pix_fire = 0;
    vec_fire = 0;
    done_event_cycle = -1;
    status_write_cycle = -1;
    read_data_cycle = -1;

    if (!$value$plusargs("measure=%s", measure)) measure = "throughput";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("check=%d", check_outputs)) check_outputs = 1;
    if (!$value$plusargs("interleave=%d", interleave)) interleave = 0;
    random_seed(seed);
    $display("mcdi_rates_tb: measure %s seed %0d check %0d interleave %0d core period %0.3f ns", measure, seed,
             check_outputs, interleave, core_period);

    // resets, the fabric's released just after a fab_clk edge
    #100;
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    #4.3;
    core_rst_n = 1'b1;
    fab_step(12);

    case (measure)
      "throughput": measure_fields(SINK_FREE);
      "vec_after_pix": measure_fields(SINK_VEC_AFTER_PIX);
      "pix_after_vec": measure_fields(SINK_PIX_AFTER_VEC);
      "rate": measure_rate();
      "status": measure_status();
      default: fail($sformatf("unknown measurement %s", measure));
    endcase

    if (failures == 0) $display("CHECK PASS");
    else $display("CHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
