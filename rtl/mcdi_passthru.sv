// Pass-through bus, two register stages on the fabric clock
//
// Each stage holds a valid bit and 144 data bits. The valid bits are reset by
// the fabric reset, while the data registers have no reset and sit behind a
// clock gate that opens only for a valid beat, so the output data holds the
// last valid beat that has reached it.
module mcdi_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [143:0] in_data,
  output logic         out_valid,
  output logic [143:0] out_data
);

  logic         stage1_valid;
  logic [143:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

  // stage 1 data
  mcdi_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // stage 2 data
  mcdi_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

endmodule
