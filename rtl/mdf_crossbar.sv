module mdf_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] spine_data,
  input  logic [15:0]  spine_valid,
  input  logic [15:0]  spine_start,
  input  logic [15:0]  spine_end,
  input  logic [15:0]  spine_dec_valid,
  input  logic [15:0]  spine_dec_hit,
  input  logic [111:0] spine_dec_group,
  input  logic [7:0]   port_enable,
  input  logic [31:0]  lane_select,
  output logic [351:0] port_word,
  output logic [7:0]   port_in_frame,
  output logic [7:0]   lane_waiting
);

  localparam int LANES = 16;
  localparam int PORTS = 8;
  localparam int WIDTH = 44;

  // lane words
  logic [LANES*WIDTH-1:0] lane_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_word[WIDTH*l +: WIDTH] = {
      spine_dec_group[7*l +: 7],
      spine_dec_hit[l],
      spine_dec_valid[l],
      spine_end[l],
      spine_start[l],
      spine_valid[l],
      spine_data[32*l +: 32]
    };
  end

  // A port that was disabled at the previous edge selects the written lane at
  // once, so the start captured at the edge at which it is enabled comes from
  // the lane written with the enable.
  logic [PORTS*4-1:0]     select_q;
  logic [PORTS-1:0]       disabled_q;
  logic [PORTS*4-1:0]     select_in_force;
  logic [PORTS*WIDTH-1:0] port_next;

  for (genvar p = 0; p < PORTS; p++) begin : g_select
    assign select_in_force[4*p +: 4] = disabled_q[p] ? lane_select[4*p +: 4] : select_q[4*p +: 4];
  end

  // bit slices: spine input register, lane select, crossbar register
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [LANES-1:0] lane_bit;
    logic [LANES-1:0] lane_q;
    logic [PORTS-1:0] port_q;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_bit
      assign lane_bit[l] = lane_word[WIDTH*l + b];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else begin
        lane_q <= lane_bit;
      end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port_bit
      // a disabled port passes no valid word, so the filter never opens a
      // frame whose start the crossbar did not follow
      if (b == 32) begin : g_valid
        assign port_next[WIDTH*p + b] = lane_q[select_in_force[4*p +: 4]] & port_enable[p];
      end else begin : g_field
        assign port_next[WIDTH*p + b] = lane_q[select_in_force[4*p +: 4]];
      end
      assign port_word[WIDTH*p + b] = port_q[p];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          port_q[p] <= 1'b0;
        end else begin
          port_q[p] <= port_next[WIDTH*p + b];
        end
      end
    end
  end

  // frame flag and lane select in force
  logic [PORTS-1:0] frame_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic captured_valid;
    logic captured_start;
    logic captured_end;
    logic frame_next;

    assign captured_valid = port_next[WIDTH*p + 32];
    assign captured_start = port_next[WIDTH*p + 33];
    assign captured_end = port_next[WIDTH*p + 34];

    assign frame_next = port_enable[p] & ((captured_valid & captured_start & ~captured_end) | (frame_q[p] & ~(captured_valid & captured_end)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_q[p] <= 1'b0;
        disabled_q[p] <= 1'b1;
        select_q[4*p +: 4] <= 4'd0;
      end else begin
        frame_q[p] <= frame_next;
        disabled_q[p] <= ~port_enable[p];
        if (disabled_q[p] || !frame_next) begin
          select_q[4*p +: 4] <= lane_select[4*p +: 4];
        end
      end
    end

    assign lane_waiting[p] = select_in_force[4*p +: 4] != lane_select[4*p +: 4];
  end

  assign port_in_frame = frame_q;

endmodule
