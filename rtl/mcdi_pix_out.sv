// Pixel output with a skid buffer
//
// The output register drives the port and a second register takes the pair
// that arrives while the port is stalled, so in_ready can be a register.
module mcdi_pix_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [17:0] in_data,
  output logic        empty,
  output logic        empty_next,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [15:0] pix_data,
  output logic [1:0]  pix_source
);

  logic        skid_valid;
  logic [17:0] skid_data;
  logic        out_free;

  assign out_free = !pix_valid || pix_ready;
  assign in_ready = !skid_valid;
  assign empty = !pix_valid && !skid_valid;
  assign empty_next = out_free && !skid_valid && !in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      pix_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        {pix_data, pix_source} <= skid_data;
      end else if (in_valid) begin
        {pix_data, pix_source} <= in_data;
      end
    end else if (in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
