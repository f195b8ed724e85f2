`timescale 1ns/1ps

module mdf_tile_bus_test (
  input  logic core_clk,
  output bit   done,
  output int   errors
);

  import mdf_model_pkg::*;

  localparam int CASES_MAX = 256;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int FRAME_WORDS = 6;

  // one bus cycle a line
  typedef struct packed {
    bit        past_end;
    bit        valid;
    bit        sel;
    bit        write;
    bit [7:0]  addr;
    bit [31:0] wdata;
  } bus_cycle_t;

  bit [43:0]  cases [CASES_MAX];
  string      case_file;

  // tile pins
  logic         tile_rst_n;
  logic         reg_valid;
  logic         reg_sel;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [255:0] egr_data;
  logic [7:0]   egr_valid;
  logic [7:0]   egr_start;
  logic [7:0]   egr_end;
  logic [7:0]   egr_error;
  logic [15:0]  scan_out;
  logic [511:0] spine_data;
  logic [15:0]  spine_valid;
  logic [15:0]  spine_start;
  logic [15:0]  spine_end;
  logic [15:0]  spine_dec_valid;
  logic [15:0]  spine_dec_hit;
  logic [111:0] spine_dec_group;

  // The hub raises a tile's select only together with the request valid, and
  // the edge at which a write is performed is known only at the tile's own
  // pins, so the tile is driven there.
  mdf_tile tile (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n),
    .spine_data      (spine_data),
    .spine_valid     (spine_valid),
    .spine_start     (spine_start),
    .spine_end       (spine_end),
    .spine_dec_valid (spine_dec_valid),
    .spine_dec_hit   (spine_dec_hit),
    .spine_dec_group (spine_dec_group),
    .egr_data        (egr_data),
    .egr_valid       (egr_valid),
    .egr_start       (egr_start),
    .egr_end         (egr_end),
    .egr_error       (egr_error),
    .reg_valid       (reg_valid),
    .reg_sel         (reg_sel),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // registers as the interface manual gives them, for a tile with an idle spine
  bit [31:0] config_written [8];
  bit [31:0] mask_written [8][4];
  int        config_cycle [8];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: tile bus: %s", $realtime, message);
  endfunction

  function automatic bit [15:0] tile_address(bit [5:0] addr);
    return 16'h1000 | 16'({addr, 2'b00});
  endfunction

  // read data of a request performed at this edge, and the write it makes
  function automatic bit [31:0] perform(bus_cycle_t request, int cycle, output bit judged);
    int port;
    int index;
    reg_kind_t kind = decode(tile_address(request.addr[5:0]), port, index);
    bit [31:0] value = '0;

    judged = 1;
    if (!request.valid || !request.sel)
      return '0;

    if (request.write) begin
      case (kind)
        REG_PORT_CONFIG: begin
          config_written[port] = config_value(request.wdata[0], int'(request.wdata[7:4]),
                                              int'(request.wdata[10:8]),
                                              int'(request.wdata[20:16]));
          config_cycle[port] = cycle;
        end
        REG_PORT_MASK: mask_written[port][index] = request.wdata;
        default: ;
      endcase
      return '0;
    end

    case (kind)
      REG_PORT_CONFIG: value = config_written[port];
      REG_PORT_MASK: value = mask_written[port][index];
      // with no traffic the status is zero once a new setting is in force
      REG_PORT_STATUS: judged = cycle - config_cycle[port] > SETTLE_CYCLES;
      default: value = '0;
    endcase
    return value;
  endfunction

  task automatic drive(bus_cycle_t request);
    reg_valid = request.valid;
    reg_sel = request.sel;
    reg_write = request.write;
    reg_addr = request.addr[5:0];
    reg_wdata = request.wdata;
  endtask

  task automatic run_cases();
    bus_cycle_t idle = '0;
    bus_cycle_t sampled;
    bus_cycle_t performed;
    int count = 0;
    int requests = 0;
    bit [31:0] expected;
    bit judged;

    foreach (cases[i])
      cases[i] = '1;
    $readmemh(case_file, cases);
    while (count < CASES_MAX) begin
      bus_cycle_t line = cases[count];
      if (line.past_end)
        break;
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no bus cycles read from %s", case_file));
      return;
    end

    foreach (config_written[p]) begin
      config_written[p] = '0;
      config_cycle[p] = -SETTLE_CYCLES - 1;
      for (int k = 0; k < 4; k++)
        mask_written[p][k] = '0;
    end

    // reset
    tile_rst_n = 0;
    drive(idle);
    @(negedge core_clk);
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    tile_rst_n = 1;
    repeat (SETTLE_CYCLES)
      @(negedge core_clk);

    // Each line is sampled at the next edge and performed at the one after,
    // and its read data is then on reg_rdata until the following edge.
    sampled = idle;
    performed = idle;
    for (int cycle = 0; cycle < count + 3; cycle++) begin
      expected = perform(performed, cycle, judged);
      if (performed.valid && performed.sel)
        requests++;
      if (judged && reg_rdata !== expected)
        fail($sformatf("bus cycle %0d (%0d%0d%0d %02x %08x): read data %08x, expected %08x",
                       cycle - 1, performed.valid, performed.sel, performed.write,
                       performed.addr, performed.wdata, reg_rdata, expected));
      performed = sampled;
      sampled = (cycle < count) ? cases[cycle] : idle;
      drive(sampled);
      @(negedge core_clk);
    end

    $display("tile bus: %0d cycles, %0d requests performed", count, requests);
  endtask

  // spine frames of six words, decided on their third word

  function automatic bit [31:0] frame_word(int lane, int index);
    return {4'hC, 4'(lane), 16'h5A00, 8'(index)};
  endfunction

  function automatic void drive_spine_idle();
    spine_data = '0;
    spine_valid = '0;
    spine_start = '0;
    spine_end = '0;
    spine_dec_valid = '0;
    spine_dec_hit = '0;
    spine_dec_group = '0;
  endfunction

  function automatic void drive_lane_word(int lane, int index);
    spine_data[32 * lane +: 32] = frame_word(lane, index);
    spine_valid[lane] = 1;
    spine_start[lane] = index == 0;
    spine_end[lane] = index == FRAME_WORDS - 1;
    spine_dec_valid[lane] = index == 2;
    spine_dec_hit[lane] = index == 2;
    spine_dec_group[7 * lane +: 7] = (index == 2) ? 7'(9 * lane) : 7'd0;
  endfunction

  function automatic bus_cycle_t bus_request(bit write, bit [5:0] addr, bit [31:0] wdata);
    bus_cycle_t request = '0;
    request.valid = 1;
    request.sel = 1;
    request.write = write;
    request.addr = 8'(addr);
    request.wdata = wdata;
    return request;
  endfunction

  task automatic reset_tile();
    tile_rst_n = 0;
    drive('0);
    drive_spine_idle();
    @(negedge core_clk);
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    tile_rst_n = 1;
    repeat (SETTLE_CYCLES)
      @(negedge core_clk);
  endtask

  task automatic bus_write(bit [5:0] addr, bit [31:0] data);
    drive(bus_request(1, addr, data));
    @(negedge core_clk);
    drive('0);
    @(negedge core_clk);
  endtask

  task automatic bus_read(input bit [5:0] addr, output bit [31:0] data);
    drive(bus_request(0, addr, '0));
    @(negedge core_clk);
    drive('0);
    @(negedge core_clk);
    data = reg_rdata;
  endtask

  task automatic bus_check(string name, bit [5:0] addr, string register, bit [31:0] expected);
    bit [31:0] data;
    bus_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: %s reads %08x, expected %08x", name, register, data, expected));
  endtask

  // The tile samples the write of PORT_CONFIG at edge W - 1 and performs it at
  // edge W, which also samples the first word of a frame on each busy lane. The
  // port must send the new lane's frame whole and no word of the old lane.
  task automatic enable_new_lane(int port, int old_lane, int new_lane, bit old_busy,
                                 bit new_busy);
    string name;
    string starts = "both lanes";
    bit [5:0] base = 6'(8 * port);
    bit [31:0] written = config_value(1, new_lane, 0, 0);
    egress_word_t sent [$];
    int sent_cycle [$];
    int old_words = 0;

    if (!new_busy)
      starts = "the old lane alone";
    else if (!old_busy)
      starts = "the new lane alone";
    name = $sformatf("port %0d enabled and moved from lane %0d to lane %0d, starts on %s", port,
                     old_lane, new_lane, starts);

    reset_tile();
    for (int k = 0; k < 4; k++)
      bus_write(base + 6'(2 + k), '1);
    bus_write(base, config_value(0, old_lane, 0, 0));
    repeat (2)
      @(negedge core_clk);

    // cycle k drives what edge W + k samples; PORT_STATUS is read at W + 5,
    // while the new lane's frame is inside the crossbar and forwarded
    for (int k = -1; k < 20; k++) begin
      bus_cycle_t request = '0;
      if (k == -1)
        request = bus_request(1, base, written);
      else if (k == 4)
        request = bus_request(0, base + 6'd1, '0);
      drive(request);
      drive_spine_idle();
      if (k >= 0 && k < FRAME_WORDS) begin
        if (old_busy)
          drive_lane_word(old_lane, k);
        if (new_busy)
          drive_lane_word(new_lane, k);
      end
      @(negedge core_clk);

      if (k == 5 && reg_rdata !== (new_busy ? 32'h6 : 32'h0))
        fail($sformatf("%s: PORT_STATUS at W + 5 reads %08x, expected %08x", name, reg_rdata,
                       new_busy ? 32'h6 : 32'h0));

      for (int p = 0; p < 8; p++) begin
        egress_word_t word = {egr_data[32 * p +: 32], egr_valid[p], egr_start[p], egr_end[p],
                              egr_error[p]};
        if (p != port) begin
          if (word !== '0)
            fail($sformatf("%s: disabled port %0d sends %08x/v%0d", name, p, word.data,
                           word.valid));
        end else if (word.valid) begin
          if (word.data[31:24] == {4'hC, 4'(old_lane)})
            old_words++;
          sent.push_back(word);
          sent_cycle.push_back(k);
        end
      end
    end
    drive('0);

    // the new lane's frame, whole and in consecutive cycles
    if (old_words != 0)
      fail($sformatf("%s: the port sends %0d words of lane %0d, its old lane", name, old_words,
                     old_lane));
    if (!new_busy && sent.size() != 0)
      fail($sformatf("%s: the port sends %0d words, expected none", name, sent.size()));
    if (new_busy) begin
      if (sent.size() != FRAME_WORDS)
        fail($sformatf("%s: the port sends %0d words, expected the %0d of lane %0d's frame",
                       name, sent.size(), FRAME_WORDS, new_lane));
      foreach (sent[i]) begin
        egress_word_t want = {frame_word(new_lane, i), 1'b1, 1'(i == 0),
                              1'(i == FRAME_WORDS - 1), 1'b0};
        if (i >= FRAME_WORDS)
          break;
        if (sent[i] !== want) begin
          fail($sformatf("%s: egress word %0d is %s, expected %s", name, i,
                         mdf_predictor::show(sent[i]), mdf_predictor::show(want)));
          break;
        end
        if (i > 0 && sent_cycle[i] != sent_cycle[i - 1] + 1) begin
          fail($sformatf("%s: egress word %0d comes %0d cycles after word %0d", name, i,
                         sent_cycle[i] - sent_cycle[i - 1], i - 1));
          break;
        end
      end
    end

    bus_check(name, base, "PORT_CONFIG", written);
    bus_check(name, base + 6'd1, "PORT_STATUS", 32'h0);
    bus_check(name, base + 6'd6, "PORT_FORWARDED", new_busy ? 32'd1 : 32'd0);
    bus_check(name, base + 6'd7, "PORT_CUT", 32'd0);
  endtask

  task automatic run_enable_new_lane();
    int ports [3] = '{5, 0, 7};
    int old_lanes [3] = '{3, 9, 15};
    int new_lanes [3] = '{12, 2, 0};
    foreach (ports[i]) begin
      enable_new_lane(ports[i], old_lanes[i], new_lanes[i], 1, 1);
      enable_new_lane(ports[i], old_lanes[i], new_lanes[i], 1, 0);
      enable_new_lane(ports[i], old_lanes[i], new_lanes[i], 0, 1);
    end
    $display("tile bus: %0d enabling writes with starts at their edge", 3 * $size(ports));
  endtask

  initial begin
    string case_name;

    done = 0;
    errors = 0;
    tile_rst_n = 0;
    drive('0);
    drive_spine_idle();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "tile_bus_select_alone";
    if (case_name == "enable_new_lane") begin
      run_enable_new_lane();
    end else begin
      case_file = {"tests/cases/", case_name, ".hex"};
      run_cases();
    end
    done = 1;
  end

endmodule
