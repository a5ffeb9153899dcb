// Throughput, interpolator rate, coupled sinks, status timing and reset timing of mcdi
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
  localparam int SINK_HOLD_VEC = 4;
  localparam int SINK_HOLD_PIX = 5;
  localparam int SINK_HOLD_VEC_FROM = 6;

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
  // An alignment request stretches one low phase of fab_clk, so that its next rising
  // edge comes a set time after a core_clk rising edge and a case repeats exactly.
  real core_period;
  real fab_offset;
  bit fab_align = 0;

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
      SINK_HOLD_VEC: return "hold_vec";
      SINK_HOLD_PIX: return "hold_pix";
      SINK_HOLD_VEC_FROM: return "hold_vec";
      default: return "free";
    endcase
  endfunction

  function automatic void report_deadlock();
    $display("mcdi_rates_tb: deadlock size %0dx%0d parity %0d sink %s: no transfer for %0d core cycles, beats %0d of %0d, pixel pairs %0d, vector words %0d",
             job.model.width, job.model.height, job.model.parity, sink_text(sink_mode), STALL_LIMIT, beat_index,
             job.total_beats(), pix_sent, vec_sent);
    $display("mcdi_rates_tb: deadlock state pix_valid %b pix_ready %b vec_valid %b vec_ready %b fetch_ready %b search state %0d interpolator load %b lines %0d send %b pair %0d lines full %b label queue %0d",
             pix_valid, pix_ready, vec_valid, vec_ready, fetch_ready, int'(dut.u_core.u_candgen.state),
             dut.u_core.u_interp.load_active, dut.u_core.u_interp.lines_done, dut.u_core.u_interp.send_active,
             dut.u_core.u_interp.pixel, dut.u_core.u_interp.line_full, dut.u_core.u_interp.queue_count);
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

  // the held sinks take their transfers from this core edge on
  longint vec_release_cycle;
  longint pix_release_cycle;
  int hold_from;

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
        SINK_HOLD_VEC: begin
          pix_ready = 1'b1;
          vec_ready = core_cycle + 1 >= vec_release_cycle;
        end
        SINK_HOLD_PIX: begin
          pix_ready = pix_sent < 32 * hold_from || core_cycle + 1 >= pix_release_cycle;
          vec_ready = 1'b1;
        end
        SINK_HOLD_VEC_FROM: begin
          pix_ready = 1'b1;
          vec_ready = vec_sent < hold_from || core_cycle + 1 >= vec_release_cycle;
        end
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
  int take_count;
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
    take_count = 0;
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

  // one cycle of the interpolator: the loaded block for the load, the sent block for the send, the
  // port's block for the search
  function automatic void probe_cycle();
    int block;
    int loading;
    int sending;
    bit win_blocked, cur_blocked;
    if (!probe_on || job == null) return;
    block = pix_sent / 32;
    if (block >= job.model.blocks()) return;
    // the loader is free to take a label and the queue holds none
    if (dut.u_core.u_interp.load_active === 1'b0 && dut.u_core.u_interp.handed === 1'b1 &&
        dut.u_core.u_interp.queue_count == 3'd0) starved = 1;
    if (dut.u_core.u_interp.queue_pop === 1'b1 && pop_count < job.model.blocks()) begin
      backlogged[pop_count] = !starved;
      starved = 0;
      pop_count++;
    end
    if (dut.u_core.u_interp.take === 1'b1) take_count++;
    if (pix_ready !== 1'b1) stalled[block] = 1;
    if (dut.u_core.search_win_request_next === 1'b1 || dut.u_core.search_cur_request_next === 1'b1)
      search_port_cycles[block]++;
    loading = pop_count - 1;
    sending = take_count - 1;
    if (sending >= 0 && sending < job.model.blocks() && dut.u_core.u_interp.send_active === 1'b1)
      send_cycles[sending]++;
    if (loading < 0) return;
    win_blocked = dut.u_core.u_interp.win_line != 3'd4 && dut.u_core.search_win_request_next === 1'b1;
    cur_blocked = dut.u_core.u_interp.cur_line != 3'd5 && dut.u_core.search_cur_request_next === 1'b1;
    if (dut.u_core.u_interp.load_active === 1'b1) begin
      load_cycles[loading]++;
      if (win_blocked || cur_blocked) blocked_cycles[loading]++;
    end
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

  // present the stream on the core side
  task automatic present_field(mcdi_job field, int sink);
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
  endtask

  task automatic program_field(mcdi_job field);
    ahb_write(REG_FIELD, {15'd0, field.model.parity, 1'b0, 7'(field.model.height), 1'b0, 7'(field.model.width)});
    ahb_write(REG_GLOBAL, {16'd0, field.model.global_vector});
    ahb_write(REG_THRESH, {16'd0, 8'(field.model.agree_threshold), 8'(field.model.still_threshold)});
    ahb_write(REG_COST, {16'd0, 16'(field.model.cost_threshold)});
  endtask

  // present the stream, program and START
  task automatic start_field(mcdi_job field, int sink);
    logic [31:0] status;
    present_field(field, sink);
    fab_step();
    program_field(field);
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

  // STATUS and reset timing over phases of fab_clk against core_clk
  localparam real RESET_NS = 64.0;
  localparam int WAIT_LIMIT = 4000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] QUIET_BITS = 32'h0000_0403;
  localparam logic [31:0] FIELD_1X1 = 32'h0000_0101;

  int phases;

  // probe records of one case: edge times, changes, and STATUS and BLOCKS after each fab_clk edge
  typedef struct {
    string name;
    logic value;
    longint cycle;
  } change_t;

  bit record_on = 0;
  realtime core_time[longint];
  realtime fab_time[longint];
  change_t core_changes[$];
  change_t fab_changes[$];
  logic [31:0] status_at[longint];
  logic [31:0] blocks_at[longint];
  logic running_last;
  logic acknowledge_last;
  logic seen_last;
  logic [31:0] status_last;
  logic [31:0] blocks_last;

  // reads and START writes as the master sees them
  bit read_open;
  bit write_open;
  longint read_edge;
  logic [11:0] read_address;
  logic [11:0] write_address;
  longint read_edges[$];
  logic [11:0] read_addresses[$];
  logic [31:0] read_values[$];
  longint start_end_edge;
  logic start_taken;
  int reads_checked;

  realtime core_fall_time;
  realtime core_rise_time;
  realtime fab_release_time;

  function automatic string bit_name(int index);
    case (index)
      0: return "busy";
      1: return "pending";
      8: return "start_error";
      9: return "abort";
      default: return "done";
    endcase
  endfunction

  function automatic string edge_text(longint count);
    return count < 0 ? "none" : $sformatf("%0d", count);
  endfunction

  function automatic logic [31:0] status_probe();
    return {21'd0, dut.u_ahb_regs.done, dut.u_ahb_regs.abort, dut.u_ahb_regs.start_error, 6'd0,
            dut.u_cfg_cdc.pending, dut.u_cfg_cdc.busy};
  endfunction

  function automatic void clear_records();
    core_time.delete();
    fab_time.delete();
    core_changes.delete();
    fab_changes.delete();
    status_at.delete();
    blocks_at.delete();
    read_edges.delete();
    read_addresses.delete();
    read_values.delete();
    running_last = dut.u_core.running;
    acknowledge_last = dut.u_cfg_cdc.acknowledge;
    seen_last = dut.u_cfg_cdc.core_in_reset;
    status_last = status_probe();
    blocks_last = {18'd0, dut.u_cfg_cdc.blocks};
    read_open = 0;
    write_open = 0;
    start_end_edge = -1;
    start_taken = 1'bx;
    core_fall_time = -1.0;
    core_rise_time = -1.0;
    fab_release_time = -1.0;
    record_on = 1;
  endfunction

  // edge times, taken before the counters move on
  // Edges of both clocks closer than 5 ps are counted. At such an edge a synchronizer takes
  // the other domain's value from before its edge, one of the two outcomes of the hardware.
  realtime core_rise_last = -1.0;
  realtime fab_rise_last = -1.0;
  int coincident_edges = 0;

  always @(posedge core_clk) begin
    if (record_on) begin
      core_time[core_cycle + 1] = $realtime;
      if ($realtime - fab_rise_last < 0.005) coincident_edges++;
    end
    core_rise_last = $realtime;
  end

  always @(posedge fab_clk) begin
    if (record_on) begin
      fab_time[fab_cycle + 1] = $realtime;
      if ($realtime - core_rise_last < 0.005) coincident_edges++;
    end
    fab_rise_last = $realtime;
  end

  // Core probes are taken at the falling edge, where they hold what the last rising edge
  // set, and field_ending already holds what the next one will take.
  always @(negedge core_clk) begin
    if (record_on) begin
      if (dut.u_core.running !== running_last) core_changes.push_back('{"running", dut.u_core.running, core_cycle});
      if (dut.u_cfg_cdc.acknowledge !== acknowledge_last)
        core_changes.push_back('{"acknowledge", dut.u_cfg_cdc.acknowledge, core_cycle});
      if (dut.u_core.field_ending === 1'b1) core_changes.push_back('{"ending", 1'b1, core_cycle + 1});
      running_last = dut.u_core.running;
      acknowledge_last = dut.u_cfg_cdc.acknowledge;
    end
  end

  // fabric probes and the bus, at the falling edge of fab_clk
  int status_bits[5] = '{0, 1, 8, 9, 10};

  always @(negedge fab_clk) begin
    logic [31:0] status;
    logic [31:0] blocks;
    logic [31:0] expected;
    if (record_on) begin
      status = status_probe();
      blocks = {18'd0, dut.u_cfg_cdc.blocks};
      status_at[fab_cycle] = status;
      blocks_at[fab_cycle] = blocks;
      foreach (status_bits[i])
        if (status[status_bits[i]] !== status_last[status_bits[i]])
          fab_changes.push_back('{bit_name(status_bits[i]), status[status_bits[i]], fab_cycle});
      if (blocks !== blocks_last) fab_changes.push_back('{"blocks", 1'b1, fab_cycle});
      if (dut.u_cfg_cdc.core_in_reset !== seen_last)
        fab_changes.push_back('{"core_in_reset", dut.u_cfg_cdc.core_in_reset, fab_cycle});
      status_last = status;
      blocks_last = blocks;
      seen_last = dut.u_cfg_cdc.core_in_reset;

      // A read returns the register as it stood after its address phase.
      if (fab_rst_n !== 1'b1) begin
        read_open = 0;
        write_open = 0;
      end
      if (read_open && ahb_hreadyout === 1'b1) begin
        read_open = 0;
        if (read_address == REG_STATUS || read_address == REG_BLOCKS) begin
          expected = read_address == REG_STATUS ? status_at[read_edge] : blocks_at[read_edge];
          reads_checked++;
          read_edges.push_back(read_edge);
          read_addresses.push_back(read_address);
          read_values.push_back(ahb_hrdata);
          if (!status_at.exists(read_edge))
            fail($sformatf("read of %h at fab edge %0d has no probe record", read_address, read_edge));
          else if (ahb_hrdata !== expected)
            fail($sformatf("read of %h with its address phase at fab edge %0d returned %h, the registers held %h",
                           read_address, read_edge, ahb_hrdata, expected));
        end
      end
      if (write_open) begin
        write_open = 0;
        if (write_address == REG_CTRL && ahb_hwdata[0] === 1'b1) begin
          start_end_edge = fab_cycle + 1;
          start_taken = dut.u_ahb_regs.start_request;
        end
      end
      if (fab_rst_n === 1'b1 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
        if (ahb_hwrite === 1'b1) begin
          write_open = 1;
          write_address = ahb_haddr;
        end else begin
          read_open = 1;
          read_edge = fab_cycle + 1;
          read_address = ahb_haddr;
        end
      end
    end
  end

  // back-to-back reads, one every two fab_clk edges
  bit poll_on = 0;
  bit poll_both = 0;
  bit polling = 0;
  logic [11:0] poll_address;

  always @(posedge fab_clk) begin
    #2;
    if (poll_on) begin
      if (polling && poll_both && ahb_hreadyout === 1'b0)
        poll_address = poll_address == REG_STATUS ? REG_BLOCKS : REG_STATUS;
      ahb_address(1'b0, poll_address);
      polling = 1;
    end else if (polling) begin
      ahb_idle();
      polling = 0;
    end
  end

  // record lookups
  function automatic longint fab_change(string name, logic value, longint after);
    foreach (fab_changes[i])
      if (fab_changes[i].name == name && fab_changes[i].value === value && fab_changes[i].cycle > after)
        return fab_changes[i].cycle;
    return -1;
  endfunction

  function automatic longint core_change(string name, logic value, longint after);
    foreach (core_changes[i])
      if (core_changes[i].name == name && core_changes[i].value === value && core_changes[i].cycle > after)
        return core_changes[i].cycle;
    return -1;
  endfunction

  // edges in (from, to]
  function automatic int fab_edges(realtime from, realtime to);
    int count;
    count = 0;
    foreach (fab_time[i]) if (fab_time[i] > from && fab_time[i] <= to) count++;
    return count;
  endfunction

  function automatic int core_edges(realtime from, realtime to);
    int count;
    count = 0;
    foreach (core_time[i]) if (core_time[i] > from && core_time[i] <= to) count++;
    return count;
  endfunction

  function automatic real fab_lead(realtime from);
    real lead;
    lead = -1.0;
    foreach (fab_time[i])
      if (fab_time[i] > from && (lead < 0.0 || fab_time[i] - from < lead)) lead = fab_time[i] - from;
    return lead;
  endfunction

  function automatic real core_lead(realtime from);
    real lead;
    lead = -1.0;
    foreach (core_time[i])
      if (core_time[i] > from && (lead < 0.0 || core_time[i] - from < lead)) lead = core_time[i] - from;
    return lead;
  endfunction

  function automatic longint last_core_edge(realtime at);
    longint latest;
    latest = -1;
    foreach (core_time[i]) if (core_time[i] <= at && i > latest) latest = i;
    return latest;
  endfunction

  // figures, min and max over the cases
  int figure_low[string];
  int figure_high[string];
  int figure_count[string];
  string figure_names[$];
  real lead_samples[string][$];
  real lead_period[string];
  string lead_names[$];

  // widest stretch of the other clock's period that no origin of a latency fell in
  function automatic real widest_gap(real leads[$], real period);
    real sorted[$];
    real gap;
    sorted = leads;
    sorted.sort();
    gap = sorted[0] + period - sorted[sorted.size() - 1];
    for (int i = 1; i < sorted.size(); i++) if (sorted[i] - sorted[i - 1] > gap) gap = sorted[i] - sorted[i - 1];
    return gap;
  endfunction

  function automatic void figure(string name, int value);
    if (!figure_count.exists(name)) begin
      figure_names.push_back(name);
      figure_low[name] = value;
      figure_high[name] = value;
      figure_count[name] = 0;
    end
    if (value < figure_low[name]) figure_low[name] = value;
    if (value > figure_high[name]) figure_high[name] = value;
    figure_count[name]++;
  endfunction

  function automatic void figure_summary();
    foreach (figure_names[i])
      $display("mcdi_rates_tb: summary %s: min %0d max %0d over %0d cases", figure_names[i],
               figure_low[figure_names[i]], figure_high[figure_names[i]], figure_count[figure_names[i]]);
    foreach (lead_names[i])
      $display("mcdi_rates_tb: summary %s: %0d origins over the %s period, widest gap %0.3f ns", lead_names[i],
               lead_samples[lead_names[i]].size(), lead_period[lead_names[i]] == FAB_PERIOD ? "fab_clk" : "core_clk",
               widest_gap(lead_samples[lead_names[i]], lead_period[lead_names[i]]));
    $display("mcdi_rates_tb: summary %0d STATUS and BLOCKS reads, each equal to the probed registers after its address phase",
             reads_checked);
    $display("mcdi_rates_tb: summary %0d rising edges of core_clk and fab_clk closer than 5 ps", coincident_edges);
    if (reads_checked == 0) fail("no read was checked against the probes");
  endfunction

  // latency from a time to the fab_clk edge that changed a register, counted in edges of both clocks
  function automatic void latency(int phase, string name, realtime from, longint target, bit fab_origin);
    realtime to;
    int fab, core;
    if (target < 0 || !fab_time.exists(target)) begin
      fail($sformatf("phase %0d %s: the change was not seen", phase, name));
      return;
    end
    to = fab_time[target];
    fab = fab_edges(from, to);
    core = core_edges(from, to);
    figure({name, ", fab_clk edges"}, fab);
    figure({name, ", core_clk edges"}, core);
    if (!lead_samples.exists(name)) lead_names.push_back(name);
    lead_samples[name].push_back(fab_origin ? core_lead(from) : fab_lead(from));
    lead_period[name] = fab_origin ? core_period : FAB_PERIOD;
    $display("mcdi_rates_tb: phase %0d %s: %0d fab_clk edges, %0d core_clk edges, %0.3f ns (next edges after the origin: fab_clk %0.3f ns, core_clk %0.3f ns)",
             phase, name, fab, core, to - from, fab_lead(from), core_lead(from));
  endfunction

  // fab_clk rises this long after a core_clk rising edge once aligned
  function automatic real phase_rise(int phase);
    return 0.37 + phase * core_period / phases;
  endfunction

  // a reset edge this long after a fab_clk rising edge
  function automatic real phase_delay(int phase);
    return 1.0 + phase * (FAB_PERIOD - 2.0) / phases;
  endfunction

  // both resets, fab_clk aligned for the phase, the fabric's released just after a fab_clk edge
  task automatic fresh_start(int phase);
    job = null;
    poll_on = 0;
    fab_step(2);
    record_on = 0;
    ahb_idle();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    vec_release_cycle = NEVER;
    fab_offset = phase_rise(phase) + core_period - FAB_PERIOD / 2.0;
    fab_align = 1;
    wait (!fab_align);
    #(RESET_NS);
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    #4.3;
    core_rst_n = 1'b1;
    first_field_flag = 1;
    fab_step(12);
    clear_records();
  endtask

  // core_rst_n low from a time after one fab_clk edge to a time after a later one
  task automatic core_reset_window(longint fall_edge, real fall_delay, longint rise_edge, real rise_delay);
    wait (fab_cycle >= fall_edge);
    #(fall_delay);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    wait (fab_cycle >= rise_edge);
    #(rise_delay);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic wait_running();
    int count;
    count = 0;
    while (!(dut.u_cfg_cdc.busy === 1'b1 && dut.u_cfg_cdc.pending === 1'b0) && count < WAIT_LIMIT) begin
      fab_step();
      count++;
    end
    if (count >= WAIT_LIMIT) fail("the field never showed busy with pending clear");
  endtask

  // a field with no fetch stream, which runs until a core reset
  task automatic start_idle_field();
    ahb_write(REG_FIELD, FIELD_1X1);
    ahb_write(REG_CTRL, 32'h1);
    if (start_taken !== 1'b1) fail("START refused");
    wait_running();
  endtask

  task automatic poll_off();
    poll_on = 0;
    fab_step(4);
  endtask

  // start and end of a field, read by polling STATUS, or STATUS and BLOCKS in turn (mode 2)
  task automatic timing_case(int phase, int mode);
    mcdi_job field;
    longint write_end, pending_rise, pending_fall, busy_rise, busy_fall, done_rise, blocks_load;
    longint acknowledge_rise, acknowledge_fall, running_rise, last_edge, ending_edge;
    int quiet_states, quiet_reads, end_states, end_reads, order, spacing;
    string place;

    // Idle cycles before START move it against core_clk, so the seed reaches phases that
    // the fixed steps from the alignment skip.
    field = new_field(1, 1, phase % 2);
    spacing = random_range(0, 7);
    fresh_start(phase);
    present_field(field, SINK_FREE);
    fab_step();
    program_field(field);
    fab_step(spacing);
    ahb_write(REG_CTRL, 32'h1);
    if (mode == 1) fab_step();
    poll_address = REG_STATUS;
    poll_both = mode == 2;
    poll_on = 1;
    finish_field();
    fab_step(10);
    poll_off();
    poll_both = 0;
    if (deadlock) begin
      fail("deadlock in a status timing case");
      return;
    end

    write_end = start_end_edge;
    if (write_end < 0 || start_taken !== 1'b1) begin
      fail($sformatf("phase %0d: START not seen or refused", phase));
      return;
    end
    pending_rise = fab_change("pending", 1'b1, write_end - 1);
    pending_fall = fab_change("pending", 1'b0, pending_rise);
    busy_rise = fab_change("busy", 1'b1, write_end - 1);
    busy_fall = fab_change("busy", 1'b0, busy_rise);
    done_rise = fab_change("done", 1'b1, write_end);
    blocks_load = fab_change("blocks", 1'b1, write_end);
    acknowledge_rise = core_change("acknowledge", 1'b1, -1);
    acknowledge_fall = core_change("acknowledge", 1'b0, acknowledge_rise);
    running_rise = core_change("running", 1'b1, -1);
    last_edge = last_pix_cycle > last_vec_cycle ? last_pix_cycle : last_vec_cycle;
    ending_edge = core_change("ending", 1'b1, -1);
    if (acknowledge_rise < 0 || acknowledge_fall < 0 || running_rise < 0) begin
      fail($sformatf("phase %0d: acknowledge or running not seen", phase));
      return;
    end
    if (ending_edge != last_edge || core_change("ending", 1'b1, ending_edge) >= 0)
      fail($sformatf("phase %0d: field_ending at core edge %0d, last transfer at %0d", phase, ending_edge, last_edge));

    $display("mcdi_rates_tb: phase %0d poll %0d: fab_clk rises %0.2f ns after core_clk, %0d idle cycles, START data phase ends at fab edge %0d, acknowledge %0d-%0d and running %0d (core edges), last transfer at core edge %0d (%s)",
             phase, mode, phase_rise(phase), spacing, write_end, acknowledge_rise, acknowledge_fall, running_rise, last_edge,
             last_pix_cycle > last_vec_cycle ? "pixel pair" : last_pix_cycle == last_vec_cycle ? "both" : "vector word");
    latency(phase, "busy rise after running rise", core_time[running_rise], busy_rise, 0);
    latency(phase, "busy rise after the START data phase", fab_time[write_end], busy_rise, 1);
    latency(phase, "pending rise after the START data phase", fab_time[write_end], pending_rise, 1);
    latency(phase, "pending fall after acknowledge rise", core_time[acknowledge_rise], pending_fall, 0);
    latency(phase, "pending fall after acknowledge fall", core_time[acknowledge_fall], pending_fall, 0);
    latency(phase, "busy fall after the last transfer", core_time[last_edge], busy_fall, 0);
    latency(phase, "done rise after the last transfer", core_time[last_edge], done_rise, 0);
    latency(phase, "BLOCKS load after the last transfer", core_time[last_edge], blocks_load, 0);
    if (first_beat_cycle < 0 || !core_time.exists(first_beat_cycle)) fail($sformatf("phase %0d: no fetch beat seen", phase));
    else figure("first fetch beat taken after the START data phase, core_clk edges",
                core_edges(fab_time[write_end], core_time[first_beat_cycle]));
    if (blocks_load >= 0 && blocks_at[blocks_load] !== 32'(field.model.blocks()))
      fail($sformatf("phase %0d: BLOCKS loaded %0d", phase, blocks_at[blocks_load]));

    // fab_clk edges after which a read shows busy, pending and done all 0 before the field starts
    quiet_states = 0;
    for (longint cycle = write_end; cycle < busy_rise; cycle++)
      if ((status_at[cycle] & QUIET_BITS) == 0) quiet_states++;
    quiet_reads = 0;
    foreach (read_edges[i])
      if (read_addresses[i] == REG_STATUS && read_edges[i] >= write_end && read_edges[i] < busy_rise &&
          (read_values[i] & QUIET_BITS) == 0) quiet_reads++;
    figure("start: fab_clk edges after pending falls and before busy rises, busy pending done all 0", quiet_states);
    figure("start: STATUS reads of the poll showing busy pending done all 0", quiet_reads);

    // done against busy at the end, in fab_clk edges
    order = int'(done_rise - busy_fall);
    place = order < 0 ? "before" : order == 0 ? "with" : "after";
    end_states = 0;
    for (longint cycle = busy_fall; cycle < done_rise; cycle++)
      if ((status_at[cycle] & QUIET_BITS) == 0) end_states++;
    end_reads = 0;
    foreach (read_edges[i])
      if (read_addresses[i] == REG_STATUS && read_edges[i] >= busy_fall && read_edges[i] < done_rise &&
          (read_values[i] & QUIET_BITS) == 0) end_reads++;
    figure("end: done rise minus busy fall, fab_clk edges", order);
    figure("end: fab_clk edges after busy falls and before done rises, busy pending done all 0", end_states);
    figure("end: STATUS reads of the poll showing busy pending done all 0", end_reads);
    $display("mcdi_rates_tb: phase %0d poll %0d: %0d edges with busy pending done 0 at the start (%0d poll reads show it), done rises %s busy falls (%0d fab_clk edges, %0d poll reads show all 0)",
             phase, mode, quiet_states, quiet_reads, place, order, end_reads);
  endtask

  task automatic measure_status_timing();
    for (int phase = 0; phase < phases; phase++)
      for (int mode = 0; mode < 3; mode++) timing_case(phase, mode);
    figure_summary();
  endtask

  // START with its data phase ending at fab_clk edge `target` counted from core_rst_n falling
  task automatic start_near_fall(int phase, int target, output bit accepted);
    logic [31:0] status;
    longint anchor, abort_rise, seen_rise;
    int write_count, abort_count, seen_count;
    real delay;
    fresh_start(phase);
    ahb_write(REG_FIELD, FIELD_1X1);
    delay = phase_delay(phase);
    anchor = fab_cycle + 3;
    fork
      core_reset_window(anchor, delay, anchor + 8, delay);
    join_none
    fab_step(int'(anchor + target - 2 - fab_cycle));
    ahb_write(REG_CTRL, 32'h1);
    fab_step(int'(anchor + 20 - fab_cycle));
    ahb_read(REG_STATUS, status);

    accepted = start_taken === 1'b1;
    write_count = start_end_edge <= anchor ? -int'(fab_edges(fab_time[start_end_edge], core_fall_time))
                                           : fab_edges(core_fall_time, fab_time[start_end_edge]);
    seen_rise = fab_change("core_in_reset", 1'b1, anchor);
    abort_rise = fab_change("abort", 1'b1, anchor);
    seen_count = seen_rise < 0 ? -1 : fab_edges(core_fall_time, fab_time[seen_rise]);
    abort_count = abort_rise < 0 ? -1 : fab_edges(core_fall_time, fab_time[abort_rise]);
    if (write_count != target) fail($sformatf("START meant for edge %0d ended at edge %0d", target, write_count));
    if (accepted && (abort_rise < 0 || status[9] !== 1'b1 || status[8] !== 1'b0))
      fail($sformatf("phase %0d: START accepted at edge %0d, STATUS %h with no abort", phase, target, status));
    if (!accepted && (status[8] !== 1'b1 || status[9] !== 1'b0))
      fail($sformatf("phase %0d: START refused at edge %0d, STATUS %h", phase, target, status));
    figure("fabric sees the core reset, fab_clk edges after the fall", seen_count);
    if (accepted && target > 0) figure($sformatf("abort rise after the fall, START accepted at edge %0d", target), abort_count);
    $display("mcdi_rates_tb: phase %0d core_rst_n falls %0.2f ns after a fab_clk edge, START data phase ends at edge %0d: %s, fabric sees the reset at edge %s, abort at edge %s, STATUS read after %h",
             phase, delay, target, accepted ? "accepted" : "refused", edge_text(seen_count), edge_text(abort_count),
             status);
  endtask

  // START with its data phase ending at fab_clk edge `target` counted from core_rst_n rising
  task automatic start_near_rise(int phase, int target, output bit accepted);
    logic [31:0] status;
    longint anchor, seen_fall;
    int write_count, seen_count;
    real delay;
    fresh_start(phase);
    ahb_write(REG_FIELD, FIELD_1X1);
    delay = phase_delay(phase);
    anchor = fab_cycle + 2;
    fork
      core_reset_window(anchor, delay, anchor + 6, delay);
    join_none
    fab_step(int'(anchor + 6 + target - 2 - fab_cycle));
    ahb_write(REG_CTRL, 32'h1);
    fab_step(12);
    ahb_read(REG_STATUS, status);

    accepted = start_taken === 1'b1;
    write_count = fab_edges(core_rise_time, fab_time[start_end_edge]);
    seen_fall = fab_change("core_in_reset", 1'b0, anchor + 6);
    seen_count = seen_fall < 0 ? -1 : fab_edges(core_rise_time, fab_time[seen_fall]);
    if (write_count != target) fail($sformatf("START meant for edge %0d ended at edge %0d", target, write_count));
    if (accepted && (status[8] !== 1'b0 || status[1:0] == 2'b00))
      fail($sformatf("phase %0d: START accepted at edge %0d after the rise, STATUS %h", phase, target, status));
    if (!accepted && status[8] !== 1'b1)
      fail($sformatf("phase %0d: START refused at edge %0d after the rise, STATUS %h", phase, target, status));
    figure("fabric sees the core out of reset, fab_clk edges after the rise", seen_count);
    $display("mcdi_rates_tb: phase %0d core_rst_n rises %0.2f ns after a fab_clk edge, START data phase ends at edge %0d: %s, fabric sees the core out of reset at edge %s, STATUS read after %h",
             phase, delay, target, accepted ? "accepted" : "refused", edge_text(seen_count), status);
  endtask

  // abort after a core reset of a running field, alone or with a START queued behind it
  task automatic abort_case(int phase, bit queued);
    logic [31:0] status;
    longint anchor, abort_rise, seen_rise;
    int abort_count;
    real delay;
    string what;
    fresh_start(phase);
    start_idle_field();
    if (queued) begin
      ahb_write(REG_CTRL, 32'h1);
      if (start_taken !== 1'b1 || dut.u_cfg_cdc.pending !== 1'b1) fail("queued START not pending");
    end
    delay = phase_delay(phase);
    anchor = fab_cycle + 3;
    fork
      core_reset_window(anchor, delay, anchor + 8, delay);
    join_none
    if (phase % 2 == 1) fab_step();
    poll_address = REG_STATUS;
    poll_on = 1;
    fab_step(int'(anchor + 20 - fab_cycle));
    poll_off();
    ahb_read(REG_STATUS, status);

    what = queued ? "pending handshake" : "running field";
    seen_rise = fab_change("core_in_reset", 1'b1, anchor);
    abort_rise = fab_change("abort", 1'b1, anchor);
    if (abort_rise < 0 || seen_rise < 0 || status[9] !== 1'b1) begin
      fail($sformatf("phase %0d %s: no abort after a core reset, STATUS %h", phase, what, status));
      return;
    end
    abort_count = fab_edges(core_fall_time, fab_time[abort_rise]);
    figure({"abort rise after the fall, ", what, ", fab_clk edges"}, abort_count);
    figure({"abort rise after the fabric sees the reset, ", what, ", fab_clk edges"}, int'(abort_rise - seen_rise));
    $display("mcdi_rates_tb: phase %0d %s: core_rst_n falls %0.2f ns after a fab_clk edge, fabric sees it at edge %0d, abort at edge %0d, STATUS read after %h",
             phase, what, delay, fab_edges(core_fall_time, fab_time[seen_rise]), abort_count, status);
  endtask

  task automatic measure_core_reset();
    bit accepted;
    int last_accepted, first_refused, first_accepted;
    for (int phase = 0; phase < phases; phase++) begin
      last_accepted = -1;
      first_refused = -1;
      for (int target = 0; target <= 5; target++) begin
        start_near_fall(phase, target, accepted);
        if (accepted) last_accepted = target;
        else if (first_refused < 0) first_refused = target;
      end
      if (first_refused < 0 || last_accepted > first_refused)
        $display("mcdi_rates_tb: phase %0d: START acceptance near the fall is not one run of edges", phase);
      figure("START near the fall: first fab_clk edge refused", first_refused);
      figure("START near the fall: last fab_clk edge accepted", last_accepted);

      first_accepted = -1;
      for (int target = 1; target <= 5; target++) begin
        start_near_rise(phase, target, accepted);
        if (accepted && first_accepted < 0) first_accepted = target;
        else if (!accepted && first_accepted > 0)
          $display("mcdi_rates_tb: phase %0d: START refused at edge %0d after the rise, later than an accepted one", phase, target);
      end
      figure("START after the rise: first fab_clk edge accepted", first_accepted);

      abort_case(phase, 0);
      abort_case(phase, 1);
    end
    figure_summary();
  endtask

  // fabric reset across a running field, with a core reset after fab_clk edge `offset` from the release
  task automatic fabric_cut_case(int phase, int offset, bit core_cut, int parity);
    logic [31:0] status, blocks;
    longint release_edge, busy_rise, abort_rise, seen_rise, first_busy_read;
    int fall_count, busy_count, abort_count;
    real delay;
    fresh_start(phase);
    start_idle_field();
    fab_step(2);
    fab_rst_n = 1'b0;
    release_edge = fab_cycle + 6;
    delay = phase_delay(phase);
    if (core_cut) begin
      fork
        core_reset_window(release_edge + offset, delay, release_edge + offset + 6, delay);
      join_none
    end
    fab_step(int'(release_edge - 1 - fab_cycle));
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    fab_release_time = $realtime;
    #0.5;
    if (parity == 1) fab_step();
    poll_address = REG_STATUS;
    poll_on = 1;
    fab_step(offset > 0 ? offset + 24 : 24);
    poll_off();
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BLOCKS, blocks);

    busy_rise = fab_change("busy", 1'b1, release_edge);
    abort_rise = fab_change("abort", 1'b1, release_edge);
    busy_count = busy_rise < 0 ? -1 : fab_edges(fab_release_time, fab_time[busy_rise]);
    abort_count = abort_rise < 0 ? -1 : fab_edges(fab_release_time, fab_time[abort_rise]);
    first_busy_read = -1;
    foreach (read_edges[i])
      if (first_busy_read < 0 && read_addresses[i] == REG_STATUS && read_values[i][0] === 1'b1)
        first_busy_read = fab_edges(fab_release_time, fab_time[read_edges[i]]);
    if (status[9] !== (abort_rise >= 0)) fail($sformatf("phase %0d: abort probe and STATUS %h differ", phase, status));

    if (!core_cut) begin
      if (busy_rise < 0) fail($sformatf("phase %0d: busy not seen after the fabric reset", phase));
      figure("busy rise after the fabric reset release, fab_clk edges", busy_count);
      figure($sformatf("first poll read showing busy after the release, reads from edge %0d", parity + 1),
             int'(first_busy_read));
      $display("mcdi_rates_tb: phase %0d fabric reset released, reads from edge %0d: busy rises at edge %s, first read showing it at edge %s, STATUS read after %h",
               phase, parity + 1, edge_text(busy_count), edge_text(first_busy_read), status);
      return;
    end

    seen_rise = fab_change("core_in_reset", 1'b1, release_edge);
    fall_count = core_fall_time > fab_release_time ? fab_edges(fab_release_time, core_fall_time)
                                                   : -fab_edges(core_fall_time, fab_release_time);
    if (fall_count != offset) fail($sformatf("core reset meant after edge %0d fell after edge %0d", offset, fall_count));
    figure($sformatf("core reset after release edge %0d: abort set (1) or not (0)", offset), abort_rise >= 0);
    if (abort_rise >= 0)
      figure($sformatf("core reset after release edge %0d: abort rise, fab_clk edges after the release", offset),
             abort_count);
    $display("mcdi_rates_tb: phase %0d core_rst_n falls %0.2f ns after release edge %0d: busy rises at edge %s, fabric sees the reset at edge %s, abort at edge %s, STATUS read after %h BLOCKS %h",
             phase, delay, offset, edge_text(busy_count),
             edge_text(seen_rise < 0 ? -1 : fab_edges(fab_release_time, fab_time[seen_rise])), edge_text(abort_count),
             status, blocks);
  endtask

  // a field whose vector word, its last transfer, is taken at core edge `offset` from the fabric release
  task automatic fabric_end_case(int phase, int offset, output int measured, output bit done_set);
    mcdi_job field;
    logic [31:0] status, blocks;
    longint release_edge, before_release, done_rise, busy_rise, busy_fall, last_edge;
    realtime release_at;
    int count;
    field = new_field(1, 1, phase % 2);
    fresh_start(phase);
    present_field(field, SINK_HOLD_VEC);
    fab_step();
    program_field(field);
    ahb_write(REG_CTRL, 32'h1);
    count = 0;
    while (!(pix_sent == 32 && vec_valid === 1'b1) && count < WAIT_LIMIT) begin
      fab_step();
      count++;
    end
    if (count >= WAIT_LIMIT) begin
      fail($sformatf("phase %0d: the held vector word never came", phase));
      return;
    end
    fab_step(2);
    fab_rst_n = 1'b0;
    release_edge = fab_cycle + 6;

    // The core edges run on evenly, so the edge before the release is known ahead.
    release_at = fab_time[fab_cycle] + (release_edge - fab_cycle) * FAB_PERIOD + 0.5;
    before_release = core_cycle + longint'($floor((release_at - core_time[core_cycle]) / core_period));
    vec_release_cycle = before_release + offset;
    fab_step(int'(release_edge - 1 - fab_cycle));
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    fab_release_time = $realtime;
    #0.5;
    if (phase % 2 == 1) fab_step();
    poll_address = REG_STATUS;
    poll_on = 1;
    finish_field();
    fab_step(16);
    poll_off();
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BLOCKS, blocks);

    last_edge = last_vec_cycle;
    measured = int'(last_edge - last_core_edge(fab_release_time));
    if (last_pix_cycle > last_vec_cycle) fail($sformatf("phase %0d: the vector word was not the last transfer", phase));
    if (core_change("ending", 1'b1, -1) != last_edge)
      fail($sformatf("phase %0d: field_ending not at the last transfer, core edge %0d", phase, last_edge));
    done_rise = fab_change("done", 1'b1, release_edge);
    busy_rise = fab_change("busy", 1'b1, release_edge);
    busy_fall = fab_change("busy", 1'b0, release_edge);
    done_set = done_rise >= 0;
    if (status[10] !== done_set || (done_set && blocks !== 32'd1) || (!done_set && blocks !== 32'd0))
      fail($sformatf("phase %0d: done probe %0d, STATUS %h BLOCKS %h", phase, done_set, status, blocks));
    $display("mcdi_rates_tb: phase %0d last transfer at core edge %0d from the fabric release (%0.2f ns after it): busy rises at fab edge %s and falls at %s, done rises at %s, STATUS read after %h BLOCKS %h",
             phase, measured, core_time[last_edge] - fab_release_time,
             edge_text(busy_rise < 0 ? -1 : fab_edges(fab_release_time, fab_time[busy_rise])),
             edge_text(busy_fall < 0 ? -1 : fab_edges(fab_release_time, fab_time[busy_fall])),
             edge_text(done_set ? fab_edges(fab_release_time, fab_time[done_rise]) : -1), status, blocks);
    if (measured != offset)
      $display("mcdi_rates_tb: phase %0d last transfer meant for core edge %0d came at %0d", phase, offset, measured);
  endtask

  // lead of one output stream over the other
  // The held sink takes the first `from` blocks of its stream, then nothing until no transfer has
  // moved for LEAD_QUIET cycles.
  localparam int LEAD_QUIET = 2000;

  task automatic lead_case(int width, int height, bit parity, int sink, int from);
    mcdi_job field;
    int pairs, words, beats, lead;
    string name;
    vec_release_cycle = NEVER;
    pix_release_cycle = NEVER;
    hold_from = from;
    field = new_field(width, height, parity);
    start_field(field, sink);
    while (field_open() && quiet_cycles < LEAD_QUIET && !deadlock) begin
      @(posedge core_clk);
      #2;
    end
    pairs = pix_sent;
    words = vec_sent;
    beats = beat_index;
    if (sink == SINK_HOLD_PIX) pix_release_cycle = core_cycle + 1;
    else vec_release_cycle = core_cycle + 1;
    finish_field();
    vec_release_cycle = NEVER;
    pix_release_cycle = NEVER;
    hold_from = 0;
    if (deadlock) begin
      fail($sformatf("deadlock at %0dx%0d parity %0d after the %s sink was released", width, height, parity,
                     sink_text(sink)));
      recover();
      return;
    end
    if (sink == SINK_HOLD_PIX) begin
      if (pairs != 32 * from) fail($sformatf("%0d pixel pairs taken from a sink held after %0d", pairs, 32 * from));
      lead = words - from;
      name = "vector words ahead of the held pixel stream";
    end else begin
      if (words != from) fail($sformatf("%0d vector words taken from a sink held after %0d", words, from));
      if (pairs % 32 != 0) fail($sformatf("stopped inside a block, %0d pixel pairs", pairs));
      lead = pairs / 32 - from;
      name = "blocks of pixel pairs ahead of the held vector stream";
    end
    figure($sformatf("%s, %s", name, pairs + words == 33 * field.model.blocks() ? "to the field's end" : "inside the field"),
           lead);
    $display("mcdi_rates_tb: lead size %0dx%0d parity %0d sink %s after %0d blocks: stopped with %0d pixel pairs, %0d vector words and %0d of %0d beats taken, lead %0d; the field then completed",
             width, height, parity, sink_text(sink), from, pairs, words, beats, field.total_beats(), lead);
  endtask

  task automatic measure_lead();
    string sizes_text;
    int widths[$];
    int heights[$];
    int blocks;
    int points[9];
    if (!$value$plusargs("sizes=%s", sizes_text)) sizes_text = "1x1,2x1,3x1,1x2,2x2,8x4,30x3,90x2";
    parse_sizes(sizes_text, widths, heights);
    foreach (widths[i])
      for (int parity = 0; parity < 2; parity++) begin
        blocks = widths[i] * heights[i];
        points = '{0, 1, 5, widths[i] - 2, widths[i] - 1, 2 * widths[i] - 2, blocks / 2, blocks - 3, blocks - 1};
        points.sort();
        foreach (points[k]) begin
          if (points[k] < 0 || points[k] >= blocks || (k > 0 && points[k] <= points[k - 1])) continue;
          lead_case(widths[i], heights[i], parity, SINK_HOLD_PIX, points[k]);
          lead_case(widths[i], heights[i], parity, SINK_HOLD_VEC_FROM, points[k]);
        end
      end
    foreach (figure_names[i])
      $display("mcdi_rates_tb: summary %s: min %0d max %0d over %0d cases", figure_names[i],
               figure_low[figure_names[i]], figure_high[figure_names[i]], figure_count[figure_names[i]]);
    if (figure_names.size() == 0) fail("no lead was measured");
  endtask

  int cut_offsets[9] = '{-3, -1, 0, 1, 2, 3, 4, 5, 7};
  int end_offsets[10] = '{-4, -2, -1, 0, 1, 2, 3, 4, 5, 6};

  task automatic measure_fab_reset();
    int measured, last_lost, first_kept;
    bit done_set;
    for (int phase = 0; phase < phases; phase++) begin
      foreach (cut_offsets[i]) fabric_cut_case(phase, cut_offsets[i], 1, phase % 2);
      fabric_cut_case(phase, 0, 0, 0);
      fabric_cut_case(phase, 0, 0, 1);
      last_lost = -100;
      first_kept = 100;
      foreach (end_offsets[i]) begin
        fabric_end_case(phase, end_offsets[i], measured, done_set);
        if (!done_set && measured > last_lost) last_lost = measured;
        if (done_set && measured < first_kept) first_kept = measured;
      end
      if (last_lost > first_kept)
        $display("mcdi_rates_tb: phase %0d: done kept at core edge %0d but lost at %0d", phase, first_kept, last_lost);
      figure("last transfer after the fabric release: last core_clk edge without done", last_lost);
      figure("last transfer after the fabric release: first core_clk edge with done", first_kept);
    end
    figure_summary();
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
    if (!$value$plusargs("phases=%d", phases)) phases = 16;
    // +test_mode=1 holds test_mode at 1 (scan_en stays 0), for the reset measurements
    if (!$value$plusargs("test_mode=%b", test_mode)) test_mode = 1'b0;
    vec_release_cycle = NEVER;
    pix_release_cycle = NEVER;
    random_seed(seed);
    $display("mcdi_rates_tb: measure %s seed %0d check %0d interleave %0d core period %0.3f ns test_mode %b", measure,
             seed, check_outputs, interleave, core_period, test_mode);

    // resets, the fabric's released just after a fab_clk edge
    #100;
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
    #4.3;
    core_rst_n = 1'b1;
    fab_step(12);

    if (phases < 1) fail($sformatf("phases %0d, at least 1", phases));
    case (measure)
      "throughput": measure_fields(SINK_FREE);
      "vec_after_pix": measure_fields(SINK_VEC_AFTER_PIX);
      "pix_after_vec": measure_fields(SINK_PIX_AFTER_VEC);
      "rate": measure_rate();
      "status": measure_status();
      "status_timing": measure_status_timing();
      "core_reset": measure_core_reset();
      "fab_reset": measure_fab_reset();
      "lead": measure_lead();
      default: fail($sformatf("unknown measurement %s", measure));
    endcase

    if (failures == 0) $display("CHECK PASS");
    else $display("CHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
