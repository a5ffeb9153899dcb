// Vector output with a skid buffer
//
// Holds up to two vector words. The search admits a block's last predictor
// only while room is reported, so a word is never offered to a full buffer.
module mcdi_vec_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        room,
  output logic        empty,
  output logic        empty_next,
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [31:0] vec_data
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        out_free;

  assign out_free = !vec_valid || vec_ready;
  assign room = !skid_valid;
  assign empty = !vec_valid && !skid_valid;
  assign empty_next = out_free && !skid_valid && !in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      vec_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        vec_data <= skid_data;
      end else if (in_valid) begin
        vec_data <= in_data;
      end
    end else if (in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
