// Status registers against a core reset that falls near a fab_clk edge, with one of their inputs from the crossing arriving late
`timescale 1ns/1ps
module mcdi_crossing_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real FAB_PERIOD = 15.151;
  localparam real RESET_NS = 80.0;
  localparam int SETTLE_FAB = 4;
  localparam int READ_DELAY_FAB = 10;
  localparam int AHB_WAIT_LIMIT = 16;

  // Where the core reset falls, in ns before the fab_clk edge that matters (negative: after it).
  localparam real LEADS [7] = '{3.0, 0.5, 0.15, 0.05, -0.05, -0.15, -0.5};
  localparam real LATE_NS [2] = '{0.3, 1.0};
  localparam int LATE_NETS = 6;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FIELD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [31:0] STATUS_START_ERROR = 32'h0000_0100;
  localparam logic [31:0] STATUS_ABORT = 32'h0000_0200;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic core_rst_sync_n;
  logic test_mode;
  logic scan_en;

  // AHB-Lite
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

  // fabric side of the crossing
  logic start_request;
  logic pending;
  logic busy;
  logic core_in_reset;
  logic abort_event;
  logic done_event;
  logic [13:0] blocks;
  logic [6:0] shadow_width;
  logic [6:0] shadow_height;
  logic shadow_parity;
  logic [15:0] shadow_global;
  logic [7:0] shadow_still;
  logic [7:0] shadow_agree;
  logic [15:0] shadow_cost;

  // core side, an idle core that never ends a field
  // Both names of the completion ports are here, so that the bench also builds with the RTL of
  // release 1.4.1, whose ports are field_done and field_blocks.
  logic core_idle;
  logic field_ending;
  logic [13:0] field_count;
  logic field_done;
  logic [13:0] field_blocks;
  logic cfg_start;
  logic [6:0] cfg_width;
  logic [6:0] cfg_height;
  logic cfg_parity;
  logic [15:0] cfg_global;
  logic [7:0] cfg_still;
  logic [7:0] cfg_agree;
  logic [15:0] cfg_cost;

  assign core_idle = 1'b1;
  assign field_ending = 1'b0;
  assign field_count = 14'd0;
  assign field_done = 1'b0;
  assign field_blocks = 14'd0;

  // late copies
  // One net at a time reaches the status registers after a transport delay, as a longer wire or
  // one more gate would. The others arrive at once.
  real late_ns [LATE_NETS];
  logic pending_late;
  logic busy_late;
  logic core_in_reset_late;
  logic abort_event_late;
  logic done_event_late;
  logic [13:0] blocks_late;

  always @(pending) pending_late <= #(late_ns[0]) pending;
  always @(busy) busy_late <= #(late_ns[1]) busy;
  always @(core_in_reset) core_in_reset_late <= #(late_ns[2]) core_in_reset;
  always @(abort_event) abort_event_late <= #(late_ns[3]) abort_event;
  always @(done_event) done_event_late <= #(late_ns[4]) done_event;
  always @(blocks) blocks_late <= #(late_ns[5]) blocks;

  function automatic string net_name(int index);
    case (index)
      0: return "pending";
      1: return "busy";
      2: return "core_in_reset";
      3: return "abort_event";
      4: return "done_event";
      default: return "blocks";
    endcase
  endfunction

  mcdi_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  mcdi_ahb_regs u_ahb_regs (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .scan_en       (scan_en),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .start_request (start_request),
    .pending       (pending_late),
    .busy          (busy_late),
    .core_in_reset (core_in_reset_late),
    .abort_event   (abort_event_late),
    .done_event    (done_event_late),
    .blocks        (blocks_late),
    .shadow_width  (shadow_width),
    .shadow_height (shadow_height),
    .shadow_parity (shadow_parity),
    .shadow_global (shadow_global),
    .shadow_still  (shadow_still),
    .shadow_agree  (shadow_agree),
    .shadow_cost   (shadow_cost)
  );

  mcdi_cfg_cdc u_cfg_cdc (
    .core_rst_async_n (core_rst_n),
    .*
  );

  // The bench is the only AHB master.
  assign ahb_hready = ahb_hreadyout;

  int errors = 0;
  int cases_run = 0;
  int cases_failed = 0;

  function automatic void fail(string what);
    errors++;
    $display("CHECK FAIL at %t: %s", $realtime, what);
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  realtime fab_rise = 0.0;
  always @(posedge fab_clk) fab_rise = $realtime;

  // AHB-Lite master
  task automatic address_phase(bit write, logic [11:0] addr);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
  endtask

  task automatic idle_phase();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    logic ready;
    int waits;
    @(posedge fab_clk);
    #1;
    address_phase(write, addr);
    @(posedge fab_clk);
    #1;
    idle_phase();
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
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, addr, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(0, addr, 32'd0, data);
  endtask

  // Both resets, then FIELD (2 x 1 blocks).
  task automatic fresh_start();
    #1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    idle_phase();
    ahb_hwdata = 32'd0;
    #(RESET_NS);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1'b1;
    repeat (SETTLE_FAB) @(posedge fab_clk);
    ahb_write(REG_FIELD, {16'd0, 1'b0, 7'd1, 1'b0, 7'd2});
  endtask

  // core_rst_n falls lead ns before the next fab_clk edge, is held 80 ns and released clear of
  // both clocks' edges. The bench calls it 1 ns after an edge.
  task automatic core_reset_before_edge(real lead);
    #(fab_rise + FAB_PERIOD - lead - $realtime);
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // STATUS from the tenth fab_clk edge after the release
  task automatic read_status(output logic [31:0] status);
    repeat (READ_DELAY_FAB - 1) @(posedge fab_clk);
    ahb_read(REG_STATUS, status);
  endtask

  // A START is accepted while the core is idle; the core reset falls near the second fab_clk
  // edge after the write's data phase, while the handshake is still pending. STATUS must
  // show abort alone.
  task automatic pending_case(int net, real late, real lead);
    logic [31:0] status;
    logic was_pending;
    string name;
    name = $sformatf("pending START, %s %.2f ns late, core reset %.2f ns before the edge", net_name(net), late, lead);
    foreach (late_ns[i]) late_ns[i] = 0.0;
    late_ns[net] = late;
    fresh_start();
    ahb_write(REG_CTRL, 32'd1);
    was_pending = pending;
    core_reset_before_edge(lead);
    read_status(status);
    cases_run++;
    if (was_pending !== 1'b1) begin
      fail($sformatf("%s: the START was not pending after its write", name));
      cases_failed++;
    end else if (status !== STATUS_ABORT) begin
      fail($sformatf("%s: STATUS %h, expected %h", name, status, STATUS_ABORT));
      cases_failed++;
    end
  endtask

  // The START's data phase ends at the fab_clk edge near which the core reset falls. The START
  // is either refused or accepted and then aborted, never both and never neither.
  task automatic edge_case(int net, real late, real lead);
    logic [31:0] status;
    string name;
    name = $sformatf("START at the edge, %s %.2f ns late, core reset %.2f ns before it", net_name(net), late, lead);
    foreach (late_ns[i]) late_ns[i] = 0.0;
    late_ns[net] = late;
    fresh_start();
    @(posedge fab_clk);
    #1;
    address_phase(1, REG_CTRL);
    @(posedge fab_clk);
    #1;
    idle_phase();
    ahb_hwdata = 32'd1;
    core_reset_before_edge(lead);
    ahb_hwdata = 32'd0;
    read_status(status);
    cases_run++;
    if (status !== STATUS_START_ERROR && status !== STATUS_ABORT) begin
      fail($sformatf("%s: STATUS %h, expected %h or %h", name, status, STATUS_START_ERROR, STATUS_ABORT));
      cases_failed++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ahb_haddr = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    idle_phase();
    foreach (late_ns[i]) late_ns[i] = 0.0;

    for (int net = 0; net < LATE_NETS; net++)
      foreach (LATE_NS[l])
        foreach (LEADS[k]) begin
          pending_case(net, LATE_NS[l], LEADS[k]);
          edge_case(net, LATE_NS[l], LEADS[k]);
        end

    $display("mcdi_crossing_tb: %0d cases, %0d with a wrong STATUS, %0d failed checks", cases_run, cases_failed, errors);
    if (errors == 0 && cases_run == 0) fail("no case ran");
    if (errors == 0) $display("CHECK PASS");
    else $error("mcdi_crossing_tb: %0d failed checks", errors);
    $finish;
  end

endmodule
