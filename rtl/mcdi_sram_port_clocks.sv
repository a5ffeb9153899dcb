// Clocks of one SRAM's two ports
//
// In mcdi_lp each port's clock runs in a cycle in which the port is selected
// and in the cycle after. The macro latches CSB on a rising edge, so the extra
// edge leaves the port latched as idle. A port whose clock stopped right after
// a write would stay latched as writing, and a read of that word on the other
// port would return unknown data. Every other revision clocks both ports free.
module mcdi_sram_port_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic csb0,
  input  logic csb1,
  output logic clk0,
  output logic clk1
);

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_gated
    // Set in reset, so that the ports keep their clock until an edge has
    // latched them as idle, even when the reset came in mid-traffic.
    logic selected0;
    logic selected1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        selected0 <= 1'b1;
        selected1 <= 1'b1;
      end else begin
        selected0 <= !csb0;
        selected1 <= !csb1;
      end
    end

    mcdi_clock_gate u_gate0 (
      .clk     (clk),
      .en      (!csb0 || selected0),
      .scan_en (scan_en),
      .gclk    (clk0)
    );

    mcdi_clock_gate u_gate1 (
      .clk     (clk),
      .en      (!csb1 || selected1),
      .scan_en (scan_en),
      .gclk    (clk1)
    );
  end else begin : g_free
    assign clk0 = clk;
    assign clk1 = clk;
  end

endmodule
