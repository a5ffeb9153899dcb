// AHB-Lite slave with the configuration and status registers
//
// Writes complete without wait states and take the write data at the end of
// the data phase. Reads insert one wait state and return registered read
// data, and an illegal transfer gets the two-cycle ERROR response. An
// accepted START copies the live configuration into a shadow that the core
// captures during the start handshake.
module mcdi_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // start handshake and status
  output logic        start_request,
  input  logic        pending,
  input  logic        busy,
  input  logic        core_in_reset,
  input  logic        abort_event,
  input  logic        done_event,
  input  logic [13:0] blocks,

  // shadow configuration
  output logic [6:0]  shadow_width,
  output logic [6:0]  shadow_height,
  output logic        shadow_parity,
  output logic [15:0] shadow_global,
  output logic [7:0]  shadow_still,
  output logic [7:0]  shadow_agree,
  output logic [15:0] shadow_cost
);

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_FIELD = 3'd2;
  localparam logic [2:0] ADDR_GLOBAL = 3'd3;
  localparam logic [2:0] ADDR_THRESH = 3'd4;
  localparam logic [2:0] ADDR_COST = 3'd5;
  localparam logic [2:0] ADDR_STATUS = 3'd6;
  localparam logic [2:0] ADDR_BLOCKS = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4449;

  logic       take;
  logic       legal;
  logic       take_read;
  logic       take_write;
  logic       take_error;
  logic       read_wait;
  logic       write_phase;
  logic [2:0] word;

  logic [6:0]  width;
  logic [6:0]  height;
  logic        parity;
  logic [15:0] global_vector;
  logic [7:0]  still;
  logic [7:0]  agree;
  logic [15:0] cost;
  logic        start_error;
  logic        abort;
  logic        done;

  logic        write_ctrl;
  logic        write_status;
  logic        field_ok;
  logic        start_refused;
  logic [31:0] read_value;
  logic        shadow_clk;

  // address phase
  assign take = hsel & hready & htrans[1];
  assign legal = (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'd0) & (hsize == 3'd2);
  assign take_read = take & legal & ~hwrite;
  assign take_write = take & legal & hwrite;
  assign take_error = take & ~legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      write_phase <= 1'b0;
      word <= 3'd0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      read_wait <= take_read;
      write_phase <= take_write;
      if (take_read | take_write) begin
        word <= haddr[4:2];
      end
      hreadyout <= ~(take_read | take_error);
      // The ERROR response keeps hresp high for one cycle after the wait state.
      hresp <= take_error | (hresp & ~hreadyout);
      hrdata <= read_wait ? read_value : 32'd0;
    end
  end

  // read data
  always_comb begin
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_FIELD: read_value = {15'd0, parity, 1'b0, height, 1'b0, width};
      ADDR_GLOBAL: read_value = {16'd0, global_vector};
      ADDR_THRESH: read_value = {16'd0, agree, still};
      ADDR_COST: read_value = {16'd0, cost};
      ADDR_STATUS: read_value = {21'd0, done, abort, start_error, 6'd0, pending, busy};
      ADDR_BLOCKS: read_value = {18'd0, blocks};
      default: read_value = 32'd0;
    endcase
  end

  // START
  assign write_ctrl = write_phase & (word == ADDR_CTRL) & hwdata[0];
  assign write_status = write_phase & (word == ADDR_STATUS);
  assign field_ok = (width != 7'd0) & (width <= 7'd90) & (height != 7'd0) & (height <= 7'd72);
  assign start_refused = pending | core_in_reset | ~field_ok;
  assign start_request = write_ctrl & ~start_refused;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 7'd90;
      height <= 7'd60;
      parity <= 1'b0;
      global_vector <= 16'd0;
      still <= 8'd6;
      agree <= 8'd2;
      cost <= 16'd2048;
    end else if (write_phase) begin
      case (word)
        ADDR_FIELD: begin
          width <= hwdata[6:0];
          height <= hwdata[14:8];
          parity <= hwdata[16];
        end
        ADDR_GLOBAL: global_vector <= hwdata[15:0];
        ADDR_THRESH: begin
          still <= hwdata[7:0];
          agree <= hwdata[15:8];
        end
        ADDR_COST: cost <= hwdata[15:0];
        default: ;
      endcase
    end
  end

  // status flags
  // An event in the same cycle as a write-one-to-clear wins, so it is never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_error <= 1'b0;
      abort <= 1'b0;
      done <= 1'b0;
    end else begin
      if (write_ctrl & start_refused) begin
        start_error <= 1'b1;
      end else if (write_status & hwdata[8]) begin
        start_error <= 1'b0;
      end
      if (abort_event) begin
        abort <= 1'b1;
      end else if (write_status & hwdata[9]) begin
        abort <= 1'b0;
      end
      if (done_event) begin
        done <= 1'b1;
      end else if (write_status & hwdata[10]) begin
        done <= 1'b0;
      end
    end
  end

  // shadow copy
  // The shadow has no reset. It is loaded by every accepted START before the
  // core can capture it.
  mcdi_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (start_request),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_width <= width;
    shadow_height <= height;
    shadow_parity <= parity;
    shadow_global <= global_vector;
    shadow_still <= still;
    shadow_agree <= agree;
    shadow_cost <= cost;
  end

endmodule
