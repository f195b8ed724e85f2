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

  // The hub raises a tile's select only together with the request valid, so
  // the tile is driven on its own pins to take the two apart.
  mdf_tile tile (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n),
    .spine_data      (512'd0),
    .spine_valid     (16'd0),
    .spine_start     (16'd0),
    .spine_end       (16'd0),
    .spine_dec_valid (16'd0),
    .spine_dec_hit   (16'd0),
    .spine_dec_group (112'd0),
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

  initial begin
    string case_name;

    done = 0;
    errors = 0;
    tile_rst_n = 0;
    drive('0);
    if (!$value$plusargs("case=%s", case_name))
      case_name = "tile_bus_select_alone";
    case_file = {"tests/cases/", case_name, ".hex"};
    run_cases();
    done = 1;
  end

endmodule
