// Reset crossing case that must fail: the fabric's copy of the core reset feeds two registers
module reset_crossing_bad (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic test_mode,
  input  logic start,
  output logic core_busy,
  output logic request,
  output logic pending
);

  logic core_rst_sync_n;
  logic core_reset_seen_n;
  logic busy_seen;

  // core side
  bad_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= ~core_busy;
    end
  end

  // fabric side
  bad_reset_sync u_core_reset_copy (
    .clk        (fab_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_seen_n)
  );

  bad_sync u_busy_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (!core_reset_seen_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      request <= start;
      pending <= request | busy_seen;
    end
  end

endmodule

module bad_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule

module bad_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
