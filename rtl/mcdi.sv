// Ocotillo-MCDI motion-compensated deinterlacer, top level
module mcdi (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  // fetch stream
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [63:0]  fetch_data,
  input  logic [2:0]   fetch_tag,

  // pixel stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [15:0]  pix_data,
  output logic [1:0]   pix_source,

  // vector stream
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [31:0]  vec_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // pass-through bus
  input  logic         pt_in_valid,
  input  logic [143:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [143:0] pt_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic        core_rst_sync_n;

  logic        cfg_start;
  logic [6:0]  cfg_width;
  logic [6:0]  cfg_height;
  logic        cfg_parity;
  logic [15:0] cfg_global;
  logic [7:0]  cfg_still;
  logic [7:0]  cfg_agree;
  logic [15:0] cfg_cost;
  logic        core_idle;
  logic        field_ending;
  logic [13:0] field_count;

  logic        start_request;
  logic        pending;
  logic        busy;
  logic        core_in_reset;
  logic        abort_event;
  logic        done_event;
  logic [13:0] blocks;
  logic [6:0]  shadow_width;
  logic [6:0]  shadow_height;
  logic        shadow_parity;
  logic [15:0] shadow_global;
  logic [7:0]  shadow_still;
  logic [7:0]  shadow_agree;
  logic [15:0] shadow_cost;

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 8'd0;

  // core reset
  mcdi_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // core domain
  mcdi_core u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .cfg_start    (cfg_start),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_parity   (cfg_parity),
    .cfg_global   (cfg_global),
    .cfg_still    (cfg_still),
    .cfg_agree    (cfg_agree),
    .cfg_cost     (cfg_cost),
    .core_idle    (core_idle),
    .field_ending (field_ending),
    .field_count  (field_count),
    .fetch_valid  (fetch_valid),
    .fetch_ready  (fetch_ready),
    .fetch_data   (fetch_data),
    .fetch_tag    (fetch_tag),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_source   (pix_source),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data)
  );

  // configuration and status registers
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
    .pending       (pending),
    .busy          (busy),
    .core_in_reset (core_in_reset),
    .abort_event   (abort_event),
    .done_event    (done_event),
    .blocks        (blocks),
    .shadow_width  (shadow_width),
    .shadow_height (shadow_height),
    .shadow_parity (shadow_parity),
    .shadow_global (shadow_global),
    .shadow_still  (shadow_still),
    .shadow_agree  (shadow_agree),
    .shadow_cost   (shadow_cost)
  );

  // clock domain crossing
  mcdi_cfg_cdc u_cfg_cdc (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .start_request    (start_request),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .shadow_parity    (shadow_parity),
    .shadow_global    (shadow_global),
    .shadow_still     (shadow_still),
    .shadow_agree     (shadow_agree),
    .shadow_cost      (shadow_cost),
    .pending          (pending),
    .busy             (busy),
    .core_in_reset    (core_in_reset),
    .abort_event      (abort_event),
    .done_event       (done_event),
    .blocks           (blocks),
    .core_clk         (core_clk),
    .core_rst_async_n (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_idle        (core_idle),
    .field_ending     (field_ending),
    .field_count      (field_count),
    .cfg_start        (cfg_start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_parity       (cfg_parity),
    .cfg_global       (cfg_global),
    .cfg_still        (cfg_still),
    .cfg_agree        (cfg_agree),
    .cfg_cost         (cfg_cost)
  );

  // pass-through bus
  mcdi_passthru u_passthru (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
