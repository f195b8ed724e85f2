module mdf_tile_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          reg_valid,
  input  logic          reg_sel,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic [7:0]    port_enable,
  output logic [31:0]   lane_select,
  output logic [23:0]   word_delay,
  output logic [39:0]   bit_slip,
  output logic [31:0]   mask_write,
  output logic [31:0]   write_data,
  output logic [7:0]    forwarded_clear,
  output logic [7:0]    cut_clear,
  input  logic [15:0]   filter_state,
  input  logic [7:0]    port_in_frame,
  input  logic [7:0]    lane_waiting,
  input  logic [7:0]    settings_waiting,
  input  logic [1023:0] mask,
  input  logic [255:0]  forwarded_count,
  input  logic [255:0]  cut_count
);

  localparam logic [2:0] PORT_CONFIG = 3'd0;
  localparam logic [2:0] PORT_STATUS = 3'd1;
  localparam logic [2:0] PORT_MASK0 = 3'd2;
  localparam logic [2:0] PORT_MASK1 = 3'd3;
  localparam logic [2:0] PORT_MASK2 = 3'd4;
  localparam logic [2:0] PORT_MASK3 = 3'd5;
  localparam logic [2:0] PORT_FORWARDED = 3'd6;
  localparam logic [2:0] PORT_CUT = 3'd7;

  // request registers
  logic        request_valid_q;
  logic        request_sel_q;
  logic        request_write_q;
  logic [5:0]  request_addr_q;
  logic [31:0] request_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_sel_q <= 1'b0;
      request_write_q <= 1'b0;
      request_addr_q <= '0;
      request_wdata_q <= '0;
    end else begin
      request_valid_q <= reg_valid;
      request_sel_q <= reg_sel;
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  // decode
  logic       access;
  logic       write;
  logic       read;
  logic [2:0] port;
  logic [2:0] register;

  assign access = request_valid_q & request_sel_q;
  assign write = access & request_write_q;
  assign read = access & ~request_write_q;
  assign port = request_addr_q[5:3];
  assign register = request_addr_q[2:0];
  assign write_data = request_wdata_q;

  logic [7:0] port_write;
  logic [7:0] config_write;

  for (genvar p = 0; p < 8; p++) begin : g_port
    assign port_write[p] = write & (port == 3'(p));
    assign config_write[p] = port_write[p] & (register == PORT_CONFIG);
    assign mask_write[4*p + 0] = port_write[p] & (register == PORT_MASK0);
    assign mask_write[4*p + 1] = port_write[p] & (register == PORT_MASK1);
    assign mask_write[4*p + 2] = port_write[p] & (register == PORT_MASK2);
    assign mask_write[4*p + 3] = port_write[p] & (register == PORT_MASK3);
    assign forwarded_clear[p] = access & (port == 3'(p)) & (register == PORT_FORWARDED);
    assign cut_clear[p] = access & (port == 3'(p)) & (register == PORT_CUT);

    // port configuration as written
    logic        config_clk;
    logic        enable_q;
    logic [3:0]  lane_q;
    logic [2:0]  delay_q;
    logic [4:0]  slip_q;

    mdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (config_write[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        lane_q <= '0;
        delay_q <= '0;
        slip_q <= '0;
      end else begin
        enable_q <= request_wdata_q[0];
        lane_q <= request_wdata_q[7:4];
        delay_q <= request_wdata_q[10:8];
        slip_q <= request_wdata_q[20:16];
      end
    end

    assign port_enable[p] = enable_q;
    assign lane_select[4*p +: 4] = lane_q;
    assign word_delay[3*p +: 3] = delay_q;
    assign bit_slip[5*p +: 5] = slip_q;
  end

  // read data
  logic [255:0] port_read;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      case (register)
        PORT_CONFIG: port_read[32*p +: 32] = {11'd0, bit_slip[5*p +: 5], 5'd0, word_delay[3*p +: 3], lane_select[4*p +: 4], 3'd0, port_enable[p]};
        PORT_STATUS: port_read[32*p +: 32] = {27'd0, settings_waiting[p], lane_waiting[p], port_in_frame[p], filter_state[2*p +: 2]};
        PORT_MASK0: port_read[32*p +: 32] = mask[128*p + 0 +: 32];
        PORT_MASK1: port_read[32*p +: 32] = mask[128*p + 32 +: 32];
        PORT_MASK2: port_read[32*p +: 32] = mask[128*p + 64 +: 32];
        PORT_MASK3: port_read[32*p +: 32] = mask[128*p + 96 +: 32];
        PORT_FORWARDED: port_read[32*p +: 32] = forwarded_count[32*p +: 32];
        PORT_CUT: port_read[32*p +: 32] = cut_count[32*p +: 32];
      endcase
    end
  end

  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (read) begin
      rdata_q <= port_read[32*port +: 32];
    end else begin
      rdata_q <= '0;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
