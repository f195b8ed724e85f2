`timescale 1ns/1ps

// source-lane traffic: frames and gaps queued per lane, and the record of
// every whole frame sent, by content
class frame_source;

  localparam int LANES = mdf_model_pkg::LANES;

  mdf_model_pkg::lane_word_t queue [LANES][$];
  int        sent [bit [63:0]];
  bit        sent_prefix [bit [63:0]];
  int        serial;
  bit [31:0] state;
  bit [31:0] base;
  int        long_extra;
  int        gap_percent;

  function new(int unsigned seed);
    state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (state == 0)
      state = 1;
    serial = 0;
    base = '0;
    long_extra = 28;
    gap_percent = 10;
  endfunction

  function bit [31:0] random32();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int pick(int count);
    return int'(random32() % 32'(count));
  endfunction

  static function bit [63:0] hash_step(bit [63:0] value, bit [31:0] data);
    value = (value ^ 64'(data)) * 64'h0000_0100_0000_01B3;
    return value ^ (value >> 29);
  endfunction

  // hash of the first count words (all of them when count is negative)
  static function bit [63:0] hash(bit [31:0] words [$], int count = -1);
    bit [63:0] value = 64'hCBF2_9CE4_8422_2325;
    if (count < 0)
      count = words.size();
    for (int i = 0; i < count; i++)
      value = hash_step(value, words[i]);
    return value ^ 64'(count);
  endfunction

  static function bit [31:0] word(int index, int length, bit [15:0] ethertype,
                                  bit [31:0] destination, int lane, int number,
                                  bit alternate);
    case (index)
      0: return 32'h5555_5555;
      1: return 32'h5555_55D5;
      2: return {24'h01_005E, 1'b0, destination[22:16]};
      3: return {destination[15:0], 8'h02, 8'(lane)};
      4: return 32'(number);
      5: return {ethertype, 16'h4500};
      6: return {16'(length * 4 - 22), 16'(number)};
      7: return 32'h4000_4011;
      8: return {16'h0000, 8'd10, 8'(lane)};
      9: return {16'(number), destination[31:16]};
      10: return {destination[15:0], 16'h1F90};
      default: begin
        if (alternate)
          return (index % 2 == 1) ? 32'h5555_5555 : 32'hAAAA_AAAA;
        return (32'(number) * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA6B) ^ 32'(lane);
      end
    endcase
  endfunction

  function void gap(int lane, int cycles);
    repeat (cycles)
      queue[lane].push_back('0);
  endfunction

  // A frame of length words with gaps inside at the given percentage and idle
  // cycles after it. With cut_at above 0 it stops without an end after that
  // many words, and split puts a gap of split_gap cycles in front of that word.
  function void frame(int lane, int length, bit [15:0] ethertype, bit [31:0] destination,
                      int inside_gaps = 0, int gap_after = 0, bit alternate = 0, int cut_at = 0,
                      int split = -1, int split_gap = 0);
    bit [31:0] words [$];
    bit [63:0] running = 64'hCBF2_9CE4_8422_2325;
    int number = serial++;
    int count = (cut_at > 0) ? cut_at : length;
    for (int i = 0; i < count; i++) begin
      mdf_model_pkg::lane_word_t item;
      item.data = word(i, length, ethertype, destination, lane, number, alternate);
      item.valid = 1;
      item.sof = (i == 0);
      item.eof = (cut_at == 0) && (i == length - 1);
      words.push_back(item.data);
      running = hash_step(running, item.data);
      sent_prefix[running ^ 64'(i + 1)] = 1;
      if (i > 0 && inside_gaps > 0 && pick(100) < inside_gaps)
        gap(lane, 1 + pick(3));
      if (i == split)
        gap(lane, split_gap);
      queue[lane].push_back(item);
    end
    if (cut_at == 0)
      sent[hash(words)] = lane;
    gap(lane, gap_after);
  endfunction

  // a frame of the given words, back to back
  function void words_frame(int lane, bit [31:0] words [$]);
    bit [63:0] running = 64'hCBF2_9CE4_8422_2325;
    foreach (words[i]) begin
      mdf_model_pkg::lane_word_t item;
      item.data = words[i];
      item.valid = 1;
      item.sof = (i == 0);
      item.eof = (i == words.size() - 1);
      running = hash_step(running, item.data);
      sent_prefix[running ^ 64'(i + 1)] = 1;
      queue[lane].push_back(item);
    end
    sent[hash(words)] = lane;
  endfunction

  function void random_frame(int lane);
    int choice = pick(100);
    int length;
    bit [15:0] ethertype = 16'h0800;
    bit [31:0] destination;
    if (choice < 6)
      length = 1 + pick(4);
    else if (choice < 16)
      length = 5 + pick(7);
    else if (choice < 60)
      length = 18 + pick(7);
    else
      length = 12 + pick(long_extra);
    if (pick(100) < 8) begin
      case (pick(4))
        0: ethertype = 16'h86DD;
        1: ethertype = 16'h0806;
        2: ethertype = 16'h8100;
        default: ethertype = 16'h0801;
      endcase
    end
    destination = base + ((pick(100) < 85) ? 32'(pick(128)) : (32'(pick(400)) - 32'd136));
    if (pick(100) < 4)
      frame(lane, 40, 16'h0800, destination, 0, 0, 0, 1 + pick(16));
    frame(lane, length, ethertype, destination, (pick(100) < gap_percent) ? 15 : 0,
          (pick(3) == 0) ? pick(6) : 0);
  endfunction

  function bit empty();
    foreach (queue[l])
      if (queue[l].size() != 0)
        return 0;
    return 1;
  endfunction

endclass

module mdf_tb;

  import mdf_model_pkg::*;

  localparam int VIRUS_CYCLES = 20000;
  localparam int VIRUS_FRAME = 18;
  localparam int MAX_MODELS = 400;
  localparam int MAX_ERRORS = 12;
  localparam real HCLK_HALF_NS = 1.25;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;

  // run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         hclk_phase_ns;
  int          stop_clock;
  bit          verbose;
  int          trace_port;
  int          trace_lane;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit   core_clock_on = 1'b1;

  // design ports
  logic [511:0]  src_data;
  logic [15:0]   src_valid;
  logic [15:0]   src_start;
  logic [15:0]   src_end;
  logic [2047:0] egr_data;
  logic [63:0]   egr_valid;
  logic [63:0]   egr_start;
  logic [63:0]   egr_end;
  logic [63:0]   egr_error;
  logic          ahb_sel;
  logic [15:0]   ahb_addr;
  logic [1:0]    ahb_trans;
  logic          ahb_write;
  logic [2:0]    ahb_size;
  logic [2:0]    ahb_burst;
  logic [3:0]    ahb_prot;
  logic [31:0]   ahb_wdata;
  logic          ahb_ready;
  logic          ahb_readyout;
  logic [31:0]   ahb_rdata;
  logic          ahb_resp;
  logic          scan_en;
  logic [135:0]  scan_in;
  logic [135:0]  scan_out;
  bit            hold_ready_low;

  // a single slave, so HREADY is its own HREADYOUT
  assign ahb_ready = ahb_readyout & !hold_ready_low;

  mdf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .src_data     (src_data),
    .src_valid    (src_valid),
    .src_start    (src_start),
    .src_end      (src_end),
    .egr_data     (egr_data),
    .egr_valid    (egr_valid),
    .egr_start    (egr_start),
    .egr_end      (egr_end),
    .egr_error    (egr_error),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // checking state
  mdf_predictor predictor;
  bit           tracking;
  int           errors;
  int           eq_depth;
  longint       edge_count;
  realtime      edge_ns;

  // source lanes
  frame_source  source;
  lane_word_t   driven [LANES];
  bit           junk_idle;
  longint       last_start_edge [LANES];
  longint       last_end_edge [LANES];

  // background traffic
  bit           traffic_on;
  bit [15:0]    traffic_lanes;
  bit           single_words_on;
  bit [31:0]    single_words_destination;
  bit           back_to_back_on;
  bit           counting_on;

  // egress frame rebuild
  bit           port_inside [PORTS];
  bit           port_held_valid [PORTS];
  bit [31:0]    port_held [PORTS];
  int           port_slip [PORTS];
  bit [31:0]    port_words [PORTS][$];
  int           delivered [PORTS];
  bit           delivered_hash [PORTS][bit [63:0]];
  int           terminators [PORTS];

  // figures
  bit           latency_armed;
  longint       latency_source_edge;
  longint       latency_egress_edge;
  bit           virus_armed;
  bit           virus_measure;
  longint       virus_start_edge;
  realtime      virus_start_ns;
  bit           virus_end_printed;
  bit           window_open [PORTS];
  longint       window_first [PORTS];
  int           window_valid [PORTS];

  // register bus requests
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        track;
    bit        now;
    bit        pipelined;
  } bus_request_t;

  bus_request_t bus_queue [$];
  int           bus_issued;
  int           bus_done;
  realtime      bus_free_ns;
  bit           next_driven;
  event         next_address;
  int           bus_results [int];
  bit [31:0]    bus_read_data [int];

  // the access in flight, followed on core_clk edges
  bit           data_phase;
  bit           access_busy;
  bit           access_tracked;
  bit           access_opened;
  bit           access_closed;
  bit           access_is_write;
  bit           access_mapped;
  bit           access_acts;
  bit [15:0]    access_addr;
  bit [31:0]    access_data;
  realtime      access_open_ns;
  realtime      access_end_ns;
  int           access_result;
  bit [31:0]    access_rdata;
  int           access_id;
  int           access_epoch;

  // core reset as the checker sees it
  int           reset_epoch;
  bit           fall_pending;
  realtime      fall_ns;
  bit           rise_seen;
  realtime      rise_ns;
  bit           settling;
  int           settle_edges;
  bit           release_wait;
  bit           releasing;
  int           release_edges;
  bit           settle_idle [PORTS];

  // bridge request timing as the ports show it
  realtime      hclk_rises [$];
  realtime      core_rises [$];
  bit           slave_ready;
  bit           slave_resp;
  bit           answer_pending;
  realtime      okay_edge_ns;
  realtime      address_edge_ns;
  realtime      address_okay_ns;
  bit           address_accepted;
  bit           hresetn_sampled_low;
  realtime      hresetn_low_ns;

  // one port watched while a write enables it on a new lane
  bit           move_watch;
  int           move_port;
  int           move_old_lane;
  int           move_new_lane;
  int           move_old_words;
  int           move_new_words;
  bit [23:0]    move_last_serial;

  // every port checked word by word against its lane in the lane sweep
  localparam int SWEEP_FRAMES = 2;
  localparam int SWEEP_LENGTH = 14;

  bit           sweep_watch;
  int           sweep_round;
  bit [31:0]    sweep_base;
  int           sweep_lane [PORTS];
  int           sweep_frame [PORTS];
  int           sweep_index [PORTS];

  // Every variable is set here, because gate-level runs fill the bench's own
  // state with random values or all ones before time 0.
  function automatic void clear_state();
    tracking = 0;
    errors = 0;
    eq_depth = 4;
    edge_count = 0;
    edge_ns = 0.0;
    junk_idle = 0;
    traffic_on = 0;
    traffic_lanes = '0;
    single_words_on = 0;
    single_words_destination = '0;
    back_to_back_on = 0;
    counting_on = 0;
    for (int l = 0; l < LANES; l++) begin
      driven[l] = '0;
      last_start_edge[l] = 0;
      last_end_edge[l] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_inside[p] = 0;
      port_held_valid[p] = 0;
      port_held[p] = '0;
      port_slip[p] = 0;
      delivered[p] = 0;
      terminators[p] = 0;
      window_open[p] = 0;
      window_first[p] = 0;
      window_valid[p] = 0;
      settle_idle[p] = 0;
    end
    latency_armed = 0;
    latency_source_edge = -1;
    latency_egress_edge = -1;
    virus_armed = 0;
    virus_measure = 0;
    virus_start_edge = -1;
    virus_start_ns = 0.0;
    virus_end_printed = 0;
    bus_issued = 0;
    bus_done = 0;
    bus_free_ns = -1.0;
    next_driven = 0;
    data_phase = 0;
    access_busy = 0;
    access_tracked = 0;
    access_opened = 0;
    access_closed = 0;
    access_is_write = 0;
    access_mapped = 0;
    access_acts = 0;
    access_addr = '0;
    access_data = '0;
    access_open_ns = 0.0;
    access_end_ns = 0.0;
    access_result = OKAY;
    access_rdata = '0;
    access_id = 0;
    access_epoch = 0;
    reset_epoch = 0;
    fall_pending = 0;
    fall_ns = 0.0;
    rise_seen = 0;
    rise_ns = 0.0;
    settling = 0;
    settle_edges = 0;
    release_wait = 0;
    releasing = 0;
    release_edges = 0;
    hold_ready_low = 0;
    core_clock_on = 1;
    hclk_rises.delete();
    core_rises.delete();
    slave_ready = 1;
    slave_resp = 0;
    answer_pending = 0;
    okay_edge_ns = -1.0;
    address_edge_ns = -1.0;
    address_okay_ns = -1.0;
    address_accepted = 0;
    hresetn_sampled_low = 0;
    hresetn_low_ns = -1.0;
    move_watch = 0;
    move_port = 0;
    move_old_lane = 0;
    move_new_lane = 0;
    move_old_words = 0;
    move_new_words = 0;
    move_last_serial = '0;
    sweep_watch = 0;
    sweep_round = 0;
    sweep_base = '0;
    for (int p = 0; p < PORTS; p++) begin
      sweep_lane[p] = 0;
      sweep_frame[p] = 0;
      sweep_index[p] = 0;
    end
  endfunction

  // utilities

  function automatic bit [31:0] random32();
    return source.random32();
  endfunction

  function automatic int pick(int count);
    return source.pick(count);
  endfunction

  function automatic bit [127:0] random_mask();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $error("BENCH FAIL %s", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string result_name(int result);
    case (result)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no answer";
    endcase
  endfunction

  task automatic traffic_generator();
    while (traffic_on) begin
      for (int l = 0; l < LANES; l++)
        while (traffic_lanes[l] && source.queue[l].size() < 48)
          source.random_frame(l);
      @(negedge core_clk);
    end
  endtask

  task automatic start_traffic(bit [15:0] lanes, bit [31:0] base, int long_extra = 28,
                               int gap_percent = 10);
    traffic_lanes = lanes;
    source.base = base;
    source.long_extra = long_extra;
    source.gap_percent = gap_percent;
    if (!traffic_on) begin
      traffic_on = 1;
      fork
        traffic_generator();
      join_none
    end
  endtask

  // one-word frames back to back on every lane until single_words_on drops
  task automatic single_word_generator();
    while (single_words_on) begin
      for (int l = 0; l < LANES; l++)
        while (source.queue[l].size() < 8)
          source.frame(l, 1, 16'h0800, single_words_destination);
      @(negedge core_clk);
    end
  endtask

  task automatic start_single_words(bit [31:0] destination);
    single_words_destination = destination;
    if (!single_words_on) begin
      single_words_on = 1;
      fork
        single_word_generator();
      join_none
    end
  endtask

  // frames back to back on every lane until back_to_back_on drops: runts on
  // every fourth lane, 11 words (decided on the end word) on the next, and 18
  // words, the shortest IPv4 frame, on the others
  task automatic back_to_back_generator(bit [31:0] base);
    while (back_to_back_on) begin
      for (int l = 0; l < LANES; l++) begin
        while (source.queue[l].size() < 40) begin
          int length = VIRUS_FRAME;
          if (l % 4 == 3)
            length = 1 + pick(4);
          else if (l % 4 == 2)
            length = 11;
          source.frame(l, length, 16'h0800, base + 32'(pick(128)));
        end
      end
      @(negedge core_clk);
    end
  endtask

  task automatic start_back_to_back(bit [31:0] base);
    if (!back_to_back_on) begin
      back_to_back_on = 1;
      fork
        back_to_back_generator(base);
      join_none
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic wait_lanes_empty();
    do
      @(negedge core_clk);
    while (!source.empty());
  endtask

  // lanes empty and every port drained through its deepest delay
  task automatic wait_quiet();
    traffic_on = 0;
    wait_lanes_empty();
    wait_cycles(16 + eq_depth);
  endtask

  task automatic wait_start(int lane);
    longint seen = last_start_edge[lane];
    while (last_start_edge[lane] == seen)
      @(negedge core_clk);
  endtask

  task automatic wait_end(int lane);
    longint seen = last_end_edge[lane];
    while (last_end_edge[lane] == seen)
      @(negedge core_clk);
  endtask

  // core_clk side: lanes, model and egress checks

  function automatic void drive_lanes();
    for (int l = 0; l < LANES; l++) begin
      lane_word_t word = '0;
      if (source.queue[l].size() != 0)
        word = source.queue[l].pop_front();
      if (!word.valid && junk_idle) begin
        word.data = random32();
        word.sof = random32() % 2 == 1;
        word.eof = random32() % 2 == 1;
      end
      driven[l] = word;
      src_data[32 * l +: 32] = word.data;
      src_valid[l] = word.valid;
      src_start[l] = word.sof;
      src_end[l] = word.eof;
      if (word.valid && word.sof) begin
        last_start_edge[l] = edge_count + 1;
        if (latency_armed && latency_source_edge < 0)
          latency_source_edge = edge_count;
        if (virus_armed && virus_start_edge < 0) begin
          virus_start_edge = edge_count + 1;
          virus_start_ns = $realtime + core_low_ns;
          virus_measure = 1;
          $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
        end
      end
      if (word.valid && word.eof)
        last_end_edge[l] = edge_count + 1;
    end
  endfunction

  function automatic void finish_access();
    string expected;
    if (!access_busy)
      return;
    if (access_tracked && access_epoch == reset_epoch) begin
      if (!access_opened && access_result == LOST && access_acts) begin
        // cut short by hresetn before it could reach the core side: it may
        // still be performed later, whole
        void'(predictor.open_access(access_is_write, access_addr, access_data));
      end else if (!access_opened) begin
        if (access_result == OKAY)
          fail($sformatf("%s %04x answered OKAY with no core_clk edge in between",
                         access_is_write ? "write" : "read", access_addr));
      end else if (access_acts) begin
        if (access_is_write || access_result != OKAY) begin
          if (access_result != LOST)
            predictor.close_access(access_id, access_result == OKAY);
        end else if (!predictor.close_counter_read(access_id, access_rdata, expected)) begin
          fail($sformatf("read %04x gave %08x, expected one of%s", access_addr, access_rdata,
                         expected));
        end
      end else if (!access_is_write) begin
        if (access_result != OKAY)
          predictor.drop_read();
        else if (!predictor.close_read(access_rdata, expected))
          fail($sformatf("read %04x gave %08x, expected one of%s", access_addr, access_rdata,
                         expected));
      end
    end
    access_busy = 0;
  endfunction

  function automatic void follow_access();
    if (!access_busy || !access_tracked)
      return;
    if (!access_opened && edge_ns > access_open_ns && access_epoch == reset_epoch) begin
      access_opened = 1;
      if (access_acts)
        access_id = predictor.open_access(access_is_write, access_addr, access_data);
      else if (!access_is_write)
        predictor.open_read(access_addr);
    end
    if (access_closed && edge_ns > access_end_ns)
      finish_access();
  endfunction

  function automatic void follow_core_reset();
    if (fall_pending && edge_ns > fall_ns) begin
      fall_pending = 0;
      settling = 1;
      settle_edges = 0;
      release_wait = 0;
      releasing = 0;
      foreach (settle_idle[p])
        settle_idle[p] = 0;
    end
    if (settling) begin
      settle_edges++;
      if (settle_edges > 6) begin
        settling = 0;
        predictor.core_reset();
        reset_epoch++;
        release_wait = 1;
        foreach (port_inside[p]) begin
          port_inside[p] = 0;
          port_held_valid[p] = 0;
        end
      end
    end
    if (release_wait && rise_seen && edge_ns > rise_ns) begin
      release_wait = 0;
      releasing = 1;
      release_edges = 0;
      predictor.open_release();
    end
    if (releasing) begin
      release_edges++;
      if (release_edges > 8) begin
        releasing = 0;
        predictor.close_release();
      end
    end
  endfunction

  // A cut frame may end on a word that is not its own (the terminator, or the
  // first word of the frame that cut it), so all words but the last must begin
  // a frame that some lane sent.
  function automatic void finish_frame(int port, bit error);
    bit [63:0] hash;
    if (error) begin
      if (port_words[port].size() > 1 &&
          !source.sent_prefix.exists(frame_source::hash(port_words[port],
                                                        port_words[port].size() - 1))) begin
        if (verbose)
          foreach (port_words[port][i])
            $display("  word %0d %08x", i, port_words[port][i]);
        fail($sformatf("port %0d cut a %0d-word frame that no sent frame begins with (slip %0d)",
                       port, port_words[port].size(), port_slip[port]));
      end
      return;
    end
    hash = frame_source::hash(port_words[port]);
    if (!source.sent.exists(hash)) begin
      if (verbose)
        foreach (port_words[port][i])
          $display("  word %0d %08x", i, port_words[port][i]);
      fail($sformatf("port %0d delivered a %0d-word frame that no lane sent (slip %0d)", port,
                     port_words[port].size(), port_slip[port]));
    end else if (delivered_hash[port].exists(hash))
      fail($sformatf("port %0d delivered a frame twice", port));
    else begin
      delivered_hash[port][hash] = 1;
      delivered[port]++;
    end
  endfunction

  // rebuilds each port's frames from its egress bit stream and matches them
  // against the frames that the lanes sent
  function automatic void rebuild_frames(egress_word_t got [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      egress_word_t word = got[p];
      int slip = port_slip[p];
      bit closing;
      if (!word.valid) begin
        if (word != '0)
          fail($sformatf("port %0d drives an idle word with data or markers: %s", p,
                         mdf_predictor::show(word)));
        continue;
      end
      if (word.error && !word.eof)
        fail($sformatf("port %0d error marker without end", p));
      closing = port_inside[p] && slip != 0;
      if (closing) begin
        if (port_held_valid[p])
          port_words[p].push_back((port_held[p] << slip) | (word.data >> (32 - slip)));
        port_held_valid[p] = 0;
        if (word.eof) begin
          finish_frame(p, word.error);
          port_inside[p] = 0;
        end
      end
      if (word.sof) begin
        if (port_inside[p])
          fail($sformatf("port %0d starts a frame inside an open frame", p));
        port_inside[p] = 1;
        port_words[p].delete();
        port_slip[p] = int'(predictor.lead().slip[p]);
        slip = port_slip[p];
      end else if (!port_inside[p]) begin
        if (!closing)
          fail($sformatf("port %0d drives a word outside a frame: %s", p,
                         mdf_predictor::show(word)));
        continue;
      end
      if (slip == 0) begin
        port_words[p].push_back(word.data);
        if (word.eof) begin
          finish_frame(p, word.error);
          port_inside[p] = 0;
        end
      end else begin
        port_held[p] = word.data;
        port_held_valid[p] = 1;
      end
    end
  endfunction

  function automatic void measure(egress_word_t got [PORTS]);
    if (latency_armed && latency_egress_edge < 0) begin
      for (int p = 0; p < PORTS; p++)
        if (got[p].valid && got[p].sof && latency_egress_edge < 0)
          latency_egress_edge = edge_count;
    end
    if (virus_measure) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!window_open[p] && got[p].valid) begin
          window_open[p] = 1;
          window_first[p] = edge_count;
        end
        if (window_open[p] && got[p].valid &&
            edge_count < window_first[p] + longint'(VIRUS_CYCLES))
          window_valid[p]++;
      end
      if (!virus_end_printed && edge_count == virus_start_edge + longint'(VIRUS_CYCLES)) begin
        virus_end_printed = 1;
        $display("FIGURE virus_end_ns %0.3f", edge_ns);
      end
    end
  endfunction

  // +trace_port=P +trace_lane=L prints one port and one lane on every busy edge
  function automatic void trace(egress_word_t word);
    mdf_model model = predictor.lead();
    int p = trace_port;
    lane_word_t source_word = driven[trace_lane];
    if (!word.valid && !source_word.valid)
      return;
    $display("%0.3f ns edge %0d: port %0d %s state %0d lane %0d delay %0d slip %0d | %s",
             $realtime, edge_count, p, mdf_predictor::show(word), model.state[p], model.lane[p],
             model.delay[p], model.slip[p],
             $sformatf("lane %0d %08x/v%0d s%0d e%0d", trace_lane, source_word.data,
                       source_word.valid, source_word.sof, source_word.eof));
  endfunction

  always @(negedge core_clk) begin
    egress_word_t got [PORTS];
    string report;
    int wrong;

    edge_count++;
    edge_ns = $realtime - core_high_ns;
    for (int p = 0; p < PORTS; p++)
      got[p] = {egr_data[32 * p +: 32], egr_valid[p], egr_start[p], egr_end[p], egr_error[p]};

    if (tracking && trace_port >= 0)
      trace(got[trace_port]);
    if (tracking) begin
      follow_access();
      follow_core_reset();
      predictor.step(driven);
      if (settling)
        wrong = predictor.check_or_idle(got, settle_idle, report);
      else
        wrong = predictor.check(got, report);
      if (wrong != 0)
        fail($sformatf("edge %0d: %0d egress ports differ from the model:%s", edge_count, wrong,
                       report));
      if (predictor.models.size() > MAX_MODELS) begin
        fail($sformatf("%0d register timings still open", predictor.models.size()));
        predictor.models = predictor.models[0:MAX_MODELS - 1];
      end
      rebuild_frames(got);
      measure(got);
      for (int p = 0; p < PORTS; p++)
        if (got[p].valid && !got[p].sof && got[p].eof && got[p].error && got[p].data == 0)
          terminators[p]++;
    end

    drive_lanes();
  end

  // AHB-Lite master

  task automatic drive_bus_idle();
    ahb_sel = pick(2) == 1;
    ahb_trans = 2'b00;
    ahb_addr = 16'(random32());
    ahb_write = pick(2) == 1;
    ahb_size = 3'(pick(8));
    ahb_burst = 3'(pick(8));
    ahb_prot = 4'(pick(16));
  endtask

  function automatic void drive_address(bit write, bit [15:0] addr, bit [2:0] size);
    ahb_sel = 1;
    ahb_trans = (pick(4) == 0) ? 2'b11 : 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    ahb_burst = 3'(pick(8));
    ahb_prot = 4'(pick(16));
  endfunction

  // a request queued as pipelined gets its address phase in the last cycle of
  // the transfer before it, as AHB-Lite allows
  function automatic bit drive_next();
    if (bus_queue.size() == 0 || !bus_queue[0].pipelined)
      return 0;
    drive_address(bus_queue[0].write, bus_queue[0].addr, bus_queue[0].size);
    -> next_address;
    return 1;
  endfunction

  // starts at an hclk falling edge with the address phase, or just after the
  // rising edge that samples it when the transfer before drove it (driven);
  // returns OKAY, ERROR or LOST (not accepted, or cut short by hresetn)
  task automatic bus_transfer(input bit write, input bit [15:0] addr, input bit [2:0] size,
                              input bit [31:0] wdata, input bit track, input bit driven,
                              output int result, output bit [31:0] rdata);
    int waits = 0;
    int kind;
    int port;
    int index;
    bit follow = 0;

    rdata = '0;
    if (!driven) begin
      drive_address(write, addr, size);
      @(posedge hclk);
    end
    if (!hresetn || !ahb_ready) begin
      result = LOST;
      data_phase = 0;
      @(negedge hclk);
      drive_bus_idle();
      return;
    end

    data_phase = 1;
    access_busy = 1;
    access_tracked = track && tracking;
    access_opened = 0;
    access_closed = 0;
    access_is_write = write;
    kind = decode(addr, port, index);
    access_mapped = (kind != REG_NONE) && (size == 3'd2);
    access_acts = access_mapped && (write || mdf_predictor::clears_on_read(addr));
    access_addr = addr;
    access_data = wdata;
    // the core side sees a request two core_clk edges after it is raised at the
    // earliest, and a write's data only comes one hclk cycle after its address
    access_open_ns = $realtime + (write ? 2.0 * HCLK_HALF_NS : 0.0) + 2.0 * period_ns;
    access_epoch = reset_epoch;

    @(negedge hclk);
    drive_bus_idle();
    ahb_wdata = write ? wdata : random32();
    forever begin
      if (!hresetn) begin
        result = LOST;
        break;
      end
      if (ahb_readyout && !ahb_resp) begin
        result = OKAY;
        rdata = ahb_rdata;
        if (write && rdata != 0)
          fail($sformatf("write %04x: read data %08x with OKAY", addr, rdata));
        follow = drive_next();
        break;
      end
      if (ahb_resp) begin
        if (ahb_readyout)
          fail($sformatf("access %04x: ERROR without its first cycle", addr));
        if (ahb_rdata != 0)
          fail($sformatf("access %04x: read data %08x with ERROR", addr, ahb_rdata));
        @(negedge hclk);
        if (!hresetn) begin
          result = LOST;
          break;
        end
        if (!ahb_readyout || !ahb_resp)
          fail($sformatf("access %04x: ERROR not finished in its second cycle", addr));
        result = ERROR;
        follow = drive_next();
        break;
      end
      if (ahb_rdata != 0)
        fail($sformatf("access %04x: read data %08x in a wait state", addr, ahb_rdata));
      waits++;
      if (waits > 200) begin
        fail($sformatf("access %04x never finishes", addr));
        result = LOST;
        break;
      end
      @(negedge hclk);
    end

    @(posedge hclk);
    access_closed = 1;
    access_end_ns = $realtime;
    access_result = result;
    access_rdata = rdata;

    // The next transfer's address phase ends at this edge. This access was
    // performed several core_clk edges before its answer, so it is closed now
    // and the next one takes the tracker.
    if (follow) begin
      finish_access();
      next_driven = 1;
      return;
    end

    data_phase = 0;
    if (result != OKAY || !access_tracked)
      finish_access();
    while (access_busy)
      #(0.25);
    @(negedge hclk);
    ahb_wdata = random32();
  endtask

  // One process drives the bus, so that the transfer code exists once; callers
  // queue a request and wait for its answer.
  task automatic bus_server();
    forever begin
      bus_request_t request;
      int result;
      bit [31:0] rdata;
      bit driven;
      wait (bus_queue.size() != 0);
      request = bus_queue.pop_front();
      if (!next_driven && !request.now && $realtime != bus_free_ns)
        @(negedge hclk);
      driven = next_driven;
      next_driven = 0;
      bus_transfer(request.write, request.addr, request.size, request.wdata, request.track,
                   driven, result, rdata);
      bus_free_ns = $realtime;
      bus_results[bus_done + 1] = result;
      bus_read_data[bus_done + 1] = rdata;
      bus_done++;
    end
  endtask

  // now: the caller is at an hclk falling edge and the address phase starts there
  task automatic ahb_transfer(input bit write, input bit [15:0] addr, input bit [2:0] size,
                              input bit [31:0] wdata, input bit track, output int result,
                              output bit [31:0] rdata, input bit now = 1);
    bus_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.track = track;
    request.now = now;
    request.pipelined = 0;
    bus_queue.push_back(request);
    bus_issued++;
    ticket = bus_issued;
    wait (bus_done >= ticket);
    result = bus_results[ticket];
    rdata = bus_read_data[ticket];
    bus_results.delete(ticket);
    bus_read_data.delete(ticket);
  endtask

  // two tracked accesses, the second a word access with its address phase in the
  // last cycle of the first
  task automatic access_pair(input bit first_write, input bit [15:0] first_addr,
                             input bit [2:0] first_size, input bit [31:0] first_wdata,
                             input bit second_write, input bit [15:0] second_addr,
                             input bit [31:0] second_wdata, output int first_result,
                             output bit [31:0] first_rdata, output int second_result,
                             output bit [31:0] second_rdata);
    bus_request_t request;
    int ticket;
    request.size = first_size;
    request.track = 1;
    request.now = 0;
    request.write = first_write;
    request.addr = first_addr;
    request.wdata = first_wdata;
    request.pipelined = 0;
    bus_queue.push_back(request);
    request.size = 3'd2;
    request.write = second_write;
    request.addr = second_addr;
    request.wdata = second_wdata;
    request.pipelined = 1;
    bus_queue.push_back(request);
    bus_issued += 2;
    ticket = bus_issued - 1;
    wait (bus_done >= ticket + 1);
    first_result = bus_results[ticket];
    first_rdata = bus_read_data[ticket];
    second_result = bus_results[ticket + 1];
    second_rdata = bus_read_data[ticket + 1];
    for (int k = 0; k < 2; k++) begin
      bus_results.delete(ticket + k);
      bus_read_data.delete(ticket + k);
    end
  endtask

  task automatic reg_pair(input bit first_write, input bit [15:0] first_addr,
                          input bit second_write, input bit [15:0] second_addr,
                          output bit [31:0] first_rdata, output bit [31:0] second_rdata);
    int first_result;
    int second_result;
    access_pair(first_write, first_addr, 3'd2, random32(), second_write, second_addr, random32(),
                first_result, first_rdata, second_result, second_rdata);
    if (first_result != OKAY || second_result != OKAY)
      fail($sformatf("%s %04x and %s %04x back to back answered %s and %s",
                     first_write ? "write" : "read", first_addr, second_write ? "write" : "read",
                     second_addr, result_name(first_result), result_name(second_result)));
  endtask

  task automatic access(input bit write, input bit [15:0] addr, input bit [2:0] size,
                        input bit [31:0] wdata, output int result, output bit [31:0] rdata);
    ahb_transfer(write, addr, size, wdata, 1, result, rdata, 0);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    int result;
    bit [31:0] rdata;
    access(1, addr, 3'd2, data, result, rdata);
    if (result != OKAY)
      fail($sformatf("write %04x answered %s", addr, result_name(result)));
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    int result;
    access(0, addr, 3'd2, 0, result, data);
    if (result != OKAY)
      fail($sformatf("read %04x answered %s", addr, result_name(result)));
  endtask

  task automatic reg_check(bit [15:0] addr, bit [31:0] expected);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("read %04x gave %08x, expected %08x", addr, data, expected));
  endtask

  task automatic expect_error(bit write, bit [15:0] addr, bit [2:0] size, bit [31:0] data);
    int result;
    bit [31:0] rdata;
    access(write, addr, size, data, result, rdata);
    if (result != ERROR)
      fail($sformatf("%s %04x size %0d answered %s, expected ERROR", write ? "write" : "read",
                     addr, size, result_name(result)));
  endtask

  task automatic set_port(int port, bit enable, int lane, int delay, int slip);
    reg_write(port_address(port, 0), config_value(enable, lane, delay, slip));
  endtask

  task automatic set_mask(int port, bit [127:0] mask);
    for (int k = 0; k < 4; k++)
      reg_write(port_address(port, 8 + 4 * k), mask[32 * k +: 32]);
  endtask

  task automatic read_counters();
    bit [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_address(p, 24), data);
      reg_read(port_address(p, 28), data);
    end
  endtask

  task automatic read_status();
    bit [31:0] data;
    for (int p = 0; p < PORTS; p++)
      reg_read(port_address(p, 4), data);
  endtask

  // slave outputs between transfers and during hresetn
  always @(negedge hclk) begin
    if (tracking && !data_phase) begin
      if (!ahb_readyout || ahb_resp || ahb_rdata != 0)
        fail($sformatf("idle slave drives readyout %0d resp %0d rdata %08x", ahb_readyout,
                       ahb_resp, ahb_rdata));
    end
  end

  // resets

  task automatic core_reset_fall();
    fall_ns = $realtime;
    fall_pending = 1;
    rise_seen = 0;
    core_rst_n = 0;
  endtask

  task automatic core_reset_rise();
    rise_ns = $realtime;
    rise_seen = 1;
    core_rst_n = 1;
  endtask

  // Polls until the core domain answers again. The fabric side sees the end of
  // a core reset within eight hclk cycles of core_rst_n rising (or of core_clk
  // starting again), so an access begun later than that must not be refused.
  task automatic wait_core_ready(realtime released_ns);
    int result;
    bit [31:0] data;
    realtime started_ns;
    for (int i = 0; i < 40; i++) begin
      started_ns = $realtime;
      access(0, 16'h0000, 3'd2, 0, result, data);
      if (result == OKAY) begin
        if (data != ID_VALUE)
          fail($sformatf("ID read %08x after a core reset", data));
        return;
      end
      if (started_ns > released_ns + 9.0 * 2.0 * HCLK_HALF_NS)
        fail($sformatf("access begun %0.1f ns after the core reset ended answered ERROR",
                       started_ns - released_ns));
    end
    fail("core domain never answers after its reset");
  endtask

  task automatic start_up();
    bit [31:0] params;
    int result;

    core_rst_n = 0;
    hresetn = 0;
    repeat (8)
      @(negedge core_clk);
    repeat (3)
      @(negedge hclk);
    hresetn = 1;
    @(negedge core_clk);
    core_rst_n = 1;

    for (int i = 0; i < 40; i++) begin
      access(0, 16'h000C, 3'd2, 0, result, params);
      if (result == OKAY)
        break;
    end
    if (result != OKAY) begin
      fail("PARAMS never readable after reset");
      finish_run();
    end
    eq_depth = int'(params[3:0]);
    if (params[15:8] != 8'd64 || params[23:16] != 8'd16 || params[31:24] != 0 ||
        params[7:4] != 0 || eq_depth < 2 || eq_depth > 6)
      fail($sformatf("PARAMS reads %08x", params));
    if (eq_depth < 2 || eq_depth > DEPTH_MAX)
      eq_depth = 4;
    predictor = new(eq_depth);
    tracking = 1;
    junk_idle = 1;
  endtask

  task automatic finish_run();
    wait_cycles(4);
    if (predictor != null)
      $display("models at most %0d", predictor.most_models);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  task automatic enable_everything(bit [31:0] base, bit all_pass = 1);
    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      set_mask(p, all_pass ? '1 : random_mask());
      set_port(p, 1, p % LANES, 0, 0);
    end
    reg_write(16'h0008, 32'h0000_FFFF);
  endtask

  // tests

  task automatic test_workload();
    bit [31:0] base = 32'hE000_0000;
    int frames;
    int lowest;
    real rate;

    enable_everything(base);

    note("latency at zero delay and slip");
    latency_source_edge = -1;
    latency_egress_edge = -1;
    latency_armed = 1;
    for (int l = 0; l < LANES; l++)
      source.frame(l, VIRUS_FRAME, 16'h0800, base + 32'(l), 0, 0, 1);
    wait_quiet();
    latency_armed = 0;
    if (latency_source_edge < 0 || latency_egress_edge < 0)
      fail("no frame reached an egress port");
    else
      $display("FIGURE latency_cycles %0d", latency_egress_edge - latency_source_edge);

    note("mid-depth equalizers");
    for (int p = 0; p < PORTS; p++)
      set_port(p, 1, p % LANES, eq_depth / 2, 16);
    read_status();

    note("power virus");
    frames = (VIRUS_CYCLES + 8 * eq_depth + 40) / VIRUS_FRAME + 1;
    virus_start_edge = -1;
    virus_armed = 1;
    for (int i = 0; i < frames; i++)
      for (int l = 0; l < LANES; l++)
        source.frame(l, VIRUS_FRAME, 16'h0800, base + 32'((i * LANES + l * 5) % 128), 0, 0, 1);
    wait_quiet();
    virus_armed = 0;
    virus_measure = 0;

    lowest = VIRUS_CYCLES;
    for (int p = 0; p < PORTS; p++) begin
      if (window_valid[p] < lowest)
        lowest = window_valid[p];
      if (window_valid[p] != VIRUS_CYCLES)
        fail($sformatf("port %0d: %0d valid words in its %0d-cycle window", p, window_valid[p],
                       VIRUS_CYCLES));
    end
    rate = real'(lowest) * 32.0 / (real'(VIRUS_CYCLES) * period_ns);
    $display("FIGURE port_gbps %0.3f", rate);

    read_counters();
    for (int p = 0; p < PORTS; p++)
      if (delivered[p] != frames + 1)
        fail($sformatf("port %0d delivered %0d whole frames, expected %0d", p, delivered[p],
                       frames + 1));
  endtask

  task automatic test_filter();
    bit [31:0] base = 32'hEF01_0080;
    bit [31:0] wrap_bases [3] = '{32'hFFFF_FFC0, 32'hFFFF_FF80, 32'h0000_0000};
    bit [31:0] mask_word;
    int target = 5;
    int group = 77;

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      bit [127:0] mask = random_mask();
      if (p % LANES == 0)
        mask = '1;
      else if (p % LANES == 1)
        mask = '0;
      else if (p == target)
        mask[group] = 0;
      set_mask(p, mask);
      set_port(p, 1, p % LANES, (p / 16) % 2 == 1 ? eq_depth : 0, (p / 32) == 1 ? 7 : 0);
    end
    reg_write(16'h0008, 32'h0000_FFFF);

    note("every group on every lane, and the window's edges");
    for (int l = 0; l < LANES; l++) begin
      int order = 1 + 2 * l;
      for (int i = 0; i < 128; i++)
        source.frame(l, 18 + pick(4), 16'h0800, base + 32'((i * order + 3 * l) % 128), 5,
                    pick(3));
      source.frame(l, 18, 16'h0800, base - 1);
      source.frame(l, 18, 16'h0800, base);
      source.frame(l, 18, 16'h0800, base + 127);
      source.frame(l, 18, 16'h0800, base + 128);
      source.frame(l, 18, 16'h86DD, base + 1);
      source.frame(l, 18, 16'h0806, base + 2, 0, 1);
      source.frame(l, 18, 16'h8100, base + 3);
      source.frame(l, 18, 16'h0801, base + 4);
      source.frame(l, 18, 16'h0800, random32());
    end
    wait_quiet();

    note("the window wraps at 2^32");
    foreach (wrap_bases[w]) begin
      bit [31:0] start = wrap_bases[w];
      reg_write(16'h0004, start);
      for (int l = 0; l < LANES; l++) begin
        source.frame(l, 18, 16'h0800, start - 1);
        source.frame(l, 18, 16'h0800, start);
        source.frame(l, 18, 16'h0800, start + 63);
        source.frame(l, 18, 16'h0800, start + 64);
        source.frame(l, 18, 16'h0800, start + 127);
        source.frame(l, 18, 16'h0800, start + 128);
        source.frame(l, 18, 16'h0800, 32'hFFFF_FFFF);
        source.frame(l, 18, 16'h0800, 32'h0000_0000);
        source.frame(l, 18, 16'h0800, start + 32'(l * 8), 0, 2);
      end
      wait_quiet();
    end
    reg_write(16'h0004, base);

    // a mask write during a frame of that group: before the decision the
    // frame sees it, after the decision it does not
    note("mask write during a frame of that group");
    mask_word = predictor.lead().mask[target][64 +: 32];
    source.frame(target % LANES, 30, 16'h0800, base + 32'(group), 0, 0, 0, 0, 10, 60);
    wait_start(target % LANES);
    wait_cycles(14);
    mask_word[group - 64] = 1;
    reg_write(port_address(target, 16), mask_word);
    wait_quiet();
    source.frame(target % LANES, 30, 16'h0800, base + 32'(group), 0, 0, 0, 0, 14, 60);
    wait_start(target % LANES);
    wait_cycles(20);
    mask_word[group - 64] = 0;
    reg_write(port_address(target, 16), mask_word);
    source.frame(target % LANES, 18, 16'h0800, base + 32'(group));
    wait_quiet();

    note("and at every offset around the decision");
    for (int offset = 0; offset < 24; offset++) begin
      source.frame(target % LANES, 24, 16'h0800, base + 32'(group), 0, 4);
      source.frame(target % LANES, 20, 16'h0800, base + 32'(group), 0, 20);
      wait_start(target % LANES);
      wait_cycles(offset);
      mask_word[group - 64] = !mask_word[group - 64];
      reg_write(port_address(target, 16), mask_word);
      wait_lanes_empty();
    end
    wait_quiet();

    read_counters();
  endtask

  task automatic test_runts();
    bit [31:0] base = 32'hE800_0000;
    int lengths [] = '{18, 8, 18, 1, 18, 4, 5, 6, 8, 9, 10, 11, 12, 18, 1, 1, 2, 3, 7, 8, 18,
                       11, 10, 8, 8, 18};

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      set_mask(p, (p % 5 == 4) ? random_mask() : '1);
      set_port(p, 1, p % LANES, (p % 7 == 3) ? eq_depth : 0, (p % 11 == 5) ? 3 : 0);
    end
    reg_write(16'h0008, 32'h0000_FFFF);

    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < LANES; l++) begin
        foreach (lengths[i]) begin
          int length = lengths[(i + l + round) % lengths.size()];
          bit [15:0] ethertype = (pick(6) == 0) ? 16'h86DD : 16'h0800;
          source.frame(l, length, ethertype, base + 32'(pick(128)), (round == 2) ? 20 : 0,
                      (round == 1) ? pick(3) : 0);
        end
        // runts that end on the words the parser reads
        source.frame(l, 5, 16'h0800, base + 1);
        source.frame(l, 6, 16'h88CC, base + 2);
        source.frame(l, 6, 16'h0800, base + 3);
        source.frame(l, 10, 16'h0800, base + 4);
        source.frame(l, 11, 16'h0800, base + 5);
        source.frame(l, 11, 16'h0800, base + 200);
      end
      wait_lanes_empty();
    end
    wait_quiet();
    read_counters();
  endtask

  task automatic test_bit_slip();
    bit [31:0] base = 32'hE900_1000;
    int slips [8] = '{0, 1, 16, 31, 0, 1, 16, 31};

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      int tile = p / 8;
      int delay = (tile >= 4) ? eq_depth : 0;
      if (p == 63)
        delay = 7;
      set_mask(p, (p % 8 == 3) ? random_mask() : '1);
      set_port(p, 1, p % LANES, delay, slips[tile]);
    end
    reg_write(16'h0008, 32'h0000_FFFF);

    for (int phase = 0; phase < 2; phase++) begin
      for (int l = 0; l < LANES; l++) begin
        // back to back
        for (int i = 0; i < 8; i++)
          source.frame(l, 18 + pick(12), 16'h0800, base + 32'(pick(128)));
        // gaps between frames
        for (int i = 0; i < 6; i++)
          source.frame(l, 18 + pick(6), 16'h0800, base + 32'(pick(128)), 0, 1 + pick(5));
        // gaps inside frames
        for (int i = 0; i < 6; i++)
          source.frame(l, 18 + pick(6), 16'h0800, base + 32'(pick(128)), 25, pick(2));
        // short frames back to back, cut with their error marker
        for (int i = 0; i < 6; i++)
          source.frame(l, 1 + pick(3), 16'h0800, base);
        source.frame(l, 18, 16'h0800, base + 32'(pick(128)));
        source.frame(l, 12, 16'h0800, base + 300, 0, 1);
        source.frame(l, 18, 16'h0800, base + 32'(pick(128)), 0, 3);
      end
      wait_quiet();

      note("new slips take effect between frames with an empty history");
      for (int p = 0; p < PORTS; p++)
        set_port(p, 1, p % LANES, (p / 8 >= 4) ? eq_depth : 0, (slips[p / 8] + 15 + p) % 32);
    end

    read_counters();
    for (int p = 0; p < PORTS; p++)
      if (delivered[p] != int'(predictor.lead().forwarded_frames[p]))
        fail($sformatf("port %0d: %0d frames rebuilt from the bit stream, %0d forwarded", p,
                       delivered[p], predictor.lead().forwarded_frames[p]));
  endtask

  task automatic test_reconfig();
    bit [31:0] base = 32'hE90A_0000;
    int slips [4] = '{0, 1, 16, 31};
    int lane_now;

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      if (p < 8 || p % 9 == 0)
        set_mask(p, '1);
      set_port(p, 1, p % LANES, (p % 3 == 1) ? eq_depth : 0, (p % 4 == 2) ? 9 : 0);
    end
    reg_write(16'h0008, 32'h0000_FFFF);
    start_traffic(16'hFFFF, base, 12, 20);
    wait_cycles(60);

    note("lane select at every word offset, also right after a start passed the crossbar");
    lane_now = 0;
    for (int offset = 0; offset < 26; offset++) begin
      wait_start(lane_now);
      wait_cycles(offset);
      lane_now = (lane_now == 0) ? 1 : 0;
      set_port(0, 1, lane_now, 0, 0);
      wait_cycles(8);
    end

    note("enable at every offset");
    for (int offset = 0; offset < 26; offset++) begin
      wait_start(1);
      wait_cycles(offset);
      set_port(1, offset % 2 == 1, 1, eq_depth, 0);
      wait_cycles(6);
    end
    set_port(1, 1, 1, eq_depth, 0);

    // enable and a new lane in one write, at every offset of the old lane's frame
    // Lane 5 carries short frames back to back, so that some enable lands
    // while the crossbar holds one of their starts; lane 6 carries long ones.
    note("enable with a new lane at every offset");
    traffic_lanes = 16'hFF9F;
    for (int offset = 0; offset < 26; offset++) begin
      set_port(5, 0, 5, 0, 0);
      while (source.queue[5].size() != 0 || source.queue[6].size() != 0)
        @(negedge core_clk);
      source.gap(5, offset % 3);
      for (int i = 0; i < 40; i++)
        source.frame(5, 3, 16'h0800, base + 32'(i));
      for (int i = 0; i < 4; i++)
        source.frame(6, 40, 16'h0800, base + 32'(i));
      wait_cycles(offset / 3);
      set_port(5, 1, 6, 0, 0);
      wait_cycles(40);
    end
    traffic_lanes = 16'hFFFF;

    note("word delay at every offset, and right after an end");
    for (int offset = 0; offset < 26; offset++) begin
      if (offset % 2 == 0)
        wait_start(2);
      else
        wait_end(2);
      wait_cycles(offset / 2);
      set_port(2, 1, 2, (offset % 4 < 2) ? 0 : 4, 0);
      wait_cycles(6);
    end

    note("bit slip at every offset");
    for (int offset = 0; offset < 26; offset++) begin
      wait_start(3);
      wait_cycles(offset);
      set_port(3, 1, 3, offset % 3, slips[offset % 4]);
      wait_cycles(6);
    end

    note("everything at once on one port of the far tile");
    for (int offset = 0; offset < 20; offset++) begin
      wait_start(offset % 2);
      wait_cycles(offset);
      set_port(63, 1, offset % 2, pick(8), slips[pick(4)]);
    end

    note("window base mid-frame");
    for (int offset = 0; offset < 12; offset++) begin
      wait_start(4);
      wait_cycles(2 * offset);
      reg_write(16'h0004, (offset % 2 == 1) ? base + 64 : base);
    end
    reg_write(16'h0004, base);

    note("starts inside open frames, before and after the decision");
    traffic_on = 0;
    wait_cycles(4);
    for (int l = 0; l < LANES; l++) begin
      source.frame(l, 30, 16'h0800, base + 32'(l), 0, 0, 0, 4 + l);
      source.frame(l, 18, 16'h0800, base + 32'(l + 1));
      source.frame(l, 30, 16'h0800, base + 32'(l + 2), 0, 0, 0, 1);
      source.frame(l, 1, 16'h0800, base);
      source.frame(l, 20, 16'h0800, base + 32'(l + 3), 0, 2);
    end
    wait_quiet();

    // Each write lands inside a long frame with gaps, so the lane waits for
    // the crossbar to leave the frame and the word delay and bit slip for the
    // port to go quiet. The status reads in the same frame show both waiting.
    note("lane, word delay and bit slip written mid-frame on every port");
    for (int p = 0; p < PORTS; p++)
      reg_write(port_address(p, 8), 32'hFFFF_FFFF);
    for (int l = 0; l < LANES; l++)
      source.frame(l, 3400, 16'h0800, base + 32'(l), 4);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      mdf_model written = predictor.lead();
      int lane_old = int'(written.cfg_lane[p]);
      int delay_new = (written.limited(written.cfg_delay[p]) + 1) % (eq_depth + 1);
      int slip_new = (int'(written.cfg_slip[p]) + 1 + p % 31) % 32;
      set_port(p, 1, (lane_old + 5) % LANES, delay_new, slip_new);
      if (source.queue[lane_old].size() == 0)
        fail($sformatf("port %0d: its frame ended before the new settings were written", p));
    end
    read_status();
    for (int p = 0; p < PORTS; p++)
      if (source.queue[int'(predictor.lead().lane[p])].size() == 0)
        fail($sformatf("port %0d: its frame ended before its status was read", p));
    wait_quiet();
    for (int l = 0; l < LANES; l++) begin
      source.frame(l, 18, 16'h0800, base + 32'(l), 0, 1);
      source.frame(l, 20, 16'h0800, base + 32'(l + 1), 20);
    end
    wait_quiet();

    read_status();
    read_counters();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int result;
    bit [15:0] unmapped [] = '{16'h0010, 16'h0014, 16'h0020, 16'h00FC, 16'h0100, 16'h0FFC,
                              16'h1800, 16'h1804, 16'h1FFC, 16'h2000, 16'h4000, 16'h8000,
                              16'hF000, 16'hFFFC};
    bit [15:0] unaligned [] = '{16'h0005, 16'h0006, 16'h0007, 16'h1009, 16'h100A, 16'h100B,
                               16'h17FF, 16'h1402};
    bit [2:0] sizes [] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};

    note("reset values");
    reg_check(16'h0000, ID_VALUE);
    reg_check(16'h0004, 32'h0);
    reg_check(16'h0008, 32'h0);
    reg_check(16'h000C, (32'd16 << 16) | (32'd64 << 8) | 32'(eq_depth));
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 8; r++)
        reg_check(port_address(p, 4 * r), 32'h0);

    note("write every register, read-only ones included");
    reg_write(16'h0000, 32'hFFFF_FFFF);
    reg_write(16'h000C, 32'h0);
    reg_write(16'h0004, 32'hA5C3_0F81);
    reg_write(16'h0008, 32'hFFFF_0000 | 32'(random32() % 65536));
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_address(p, 0), random32());
      if (p % 9 == 0)
        reg_write(port_address(p, 4), random32());
      for (int k = 0; k < 4; k++)
        reg_write(port_address(p, 8 + 4 * k), random32());
    end
    reg_check(16'h0000, ID_VALUE);
    reg_check(16'h000C, (32'd16 << 16) | (32'd64 << 8) | 32'(eq_depth));
    reg_check(16'h0004, 32'hA5C3_0F81);
    reg_read(16'h0008, data);
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 6; r++)
        if (r != 1 || p % 9 == 0)
          reg_read(port_address(p, 4 * r), data);

    note("counters count, and a write of any value clears them");
    reg_write(16'h0004, 32'hE000_0000);
    for (int p = 0; p < PORTS; p++)
      set_port(p, 1, p % LANES, 0, 0);
    reg_write(16'h0008, 32'h0000_FFFF);
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 3; i++)
        source.frame(l, 18, 16'h0800, 32'hE000_0000 + 32'(pick(128)), 0, 1);
    wait_quiet();
    for (int p = 0; p < PORTS; p += 5) begin
      reg_read(port_address(p, 24), data);
      reg_read(port_address(p, 28), data);
      reg_write(port_address(p, 24), random32());
      reg_write(port_address(p, 28), random32());
      reg_check(port_address(p, 24), 0);
      reg_check(port_address(p, 28), 0);
    end

    note("refused accesses");
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 3'd2, random32());
      expect_error(0, unmapped[i], 3'd2, 0);
    end
    foreach (unaligned[i]) begin
      expect_error(1, unaligned[i], 3'd2, random32());
      expect_error(0, unaligned[i], 3'd2, 0);
    end
    foreach (sizes[i]) begin
      expect_error(1, 16'h0004, sizes[i], random32());
      expect_error(0, 16'h0004, sizes[i], 0);
      expect_error(1, port_address(9, 12), sizes[i], random32());
    end
    reg_check(16'h0004, 32'hE000_0000);
    reg_read(port_address(9, 12), data);
    reg_read(port_address(0, 0), data);

    note("IDLE and BUSY get a zero-wait OKAY; unselected or not-ready transfers are ignored");
    @(negedge hclk);
    ahb_sel = 1;
    ahb_trans = 2'b00;
    ahb_write = 1;
    ahb_addr = 16'h0004;
    ahb_size = 3'd2;
    @(negedge hclk);
    ahb_trans = 2'b01;
    ahb_wdata = 32'h1111_1111;
    @(negedge hclk);
    ahb_sel = 0;
    ahb_trans = 2'b10;
    ahb_wdata = 32'h2222_2222;
    @(negedge hclk);
    drive_bus_idle();
    ahb_wdata = 32'h3333_3333;
    @(negedge hclk);
    hold_ready_low = 1;
    ahb_transfer(1, 16'h0004, 3'd2, 32'h4444_4444, 1, result, data);
    hold_ready_low = 0;
    if (result != LOST)
      fail("transfer accepted while HREADY was low");
    reg_check(16'h0004, 32'hE000_0000);

    note("writes in the first and in the second hclk cycle after hresetn rises");
    for (int late = 0; late < 2; late++) begin
      @(negedge hclk);
      hresetn = 0;
      repeat (2 + late)
        @(negedge hclk);
      hresetn = 1;
      repeat (late)
        @(negedge hclk);
      ahb_transfer(1, 16'h0004, 3'd2, 32'h0BAD_F00D + 32'(late), 1, result, data);
      if (result != OKAY)
        fail($sformatf("write in cycle %0d after hresetn answered %s", late + 1,
                       result_name(result)));
      reg_check(16'h0004, 32'h0BAD_F00D + 32'(late));
      @(negedge hclk);
      ahb_transfer(1, port_address(17, 8), 3'd2, 32'h600D_0000 + 32'(late), 1, result, data);
      reg_check(port_address(17, 8), 32'h600D_0000 + 32'(late));
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    bit [31:0] base = 32'hE0C0_0000;
    bit [31:0] data;
    int result;
    bit nonzero;
    realtime released_ns;

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 == 0)
        set_mask(p, random_mask());
      set_port(p, 1, p % LANES, p % 3, (p % 5 == 0) ? 12 : 0);
    end
    reg_write(16'h0008, 32'h0000_FFFF);
    start_traffic(16'hFFFF, base, 20, 10);
    wait_cycles(400);
    nonzero = 0;
    for (int p = 0; p < 16; p++) begin
      reg_read(port_address(p, 28), data);
      if (data != 0)
        nonzero = 1;
    end
    if (!nonzero)
      fail("no cut frame counted before the reset");

    note("long frames that the reset cuts, whose tails arrive after it");
    traffic_on = 0;
    wait_cycles(2);
    for (int l = 0; l < LANES; l++)
      source.frame(l, 3000, 16'h0800, base + 32'(l), 0, 0, 0, 1800 + 20 * l);
    wait_cycles(100 + pick(20));

    // every access is refused from three hclk cycles after the fall on
    @(negedge core_clk);
    core_reset_fall();
    repeat (3)
      @(posedge hclk);
    expect_error(1, 16'h0004, 3'd2, 32'h1234_5678);
    if (stop_clock != 0) begin
      wait_cycles(2);
      core_clock_on = 0;
      repeat (2)
        @(negedge hclk);
    end
    expect_error(0, port_address(0, 8), 3'd2, 0);
    expect_error(1, port_address(4, 8), 3'd2, 32'h1234_5678);
    if (stop_clock != 0) begin
      #(3.3);
      core_reset_rise();
      repeat (3)
        @(negedge hclk);
      expect_error(0, 16'h0004, 3'd2, 0);
      #(1.7);
      core_clock_on = 1;
      released_ns = $realtime;
    end else begin
      @(negedge core_clk);
      core_reset_rise();
      released_ns = $realtime;
    end

    note("an access in the first cycle after the reset");
    @(negedge hclk);
    ahb_transfer(1, port_address(12, 8), 3'd2, 32'h0F0F_1234, 1, result, data);
    wait_core_ready(released_ns);
    reg_read(port_address(12, 8), data);
    if (result == OKAY && data != 32'h0F0F_1234)
      fail($sformatf("write answered OKAY in the first cycle after reset reads back %08x", data));
    if (result != OKAY && data != 0)
      fail($sformatf("write answered ERROR in the first cycle after reset reads back %08x", data));

    note("reset values, then ports and lanes on again while the tails still arrive");
    reg_check(16'h0004, 32'h0);
    reg_check(16'h0008, 32'h0);
    for (int p = 0; p < 16; p++) begin
      reg_check(port_address(p, 0), 32'h0);
      reg_check(port_address(p, 28), 32'h0);
    end
    reg_write(16'h0004, base);
    for (int p = 0; p < 16; p++)
      set_port(p, 1, p % LANES, 0, 0);
    reg_write(16'h0008, 32'h0000_FFFF);
    for (int p = 0; p < 16; p++)
      set_mask(p, '1);
    for (int p = 16; p < PORTS; p++) begin
      reg_check(port_address(p, 0), 32'h0);
      reg_check(port_address(p, 24), 32'h0);
      reg_check(port_address(p, 28), 32'h0);
      if (p % 9 == 0) begin
        reg_check(port_address(p, 4), 32'h0);
        for (int k = 0; k < 4; k++)
          reg_check(port_address(p, 8 + 4 * k), 32'h0);
      end
    end
    for (int p = 16; p < PORTS; p++)
      set_port(p, 1, p % LANES, p % 2, 0);
    wait_lanes_empty();
    start_traffic(16'hFFFF, base, 20, 10);
    wait_cycles(500);
    wait_quiet();
    read_counters();
  endtask

  // fabric reset alone, in mid-traffic and mid-access
  task automatic test_fabric_reset();
    bit [31:0] base = 32'hE0F0_0000;
    bit [31:0] data;
    int result;

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      if (p % 2 == 0) begin
        set_mask(p, random_mask());
        set_port(p, 1, p % LANES, p % 4, (p % 6 == 0) ? 5 : 0);
      end
    end
    reg_write(16'h0008, 32'h0000_FFFF);
    start_traffic(16'hFFFF, base, 20, 10);
    wait_cycles(100);

    // Odd phases cut a read and then read another register in the first cycle
    // after the reset, so that an old answer taken for the new request shows.
    for (int phase = 0; phase < 16; phase++) begin
      int target = (2 * phase + 1) % 32;
      bit reading = phase % 2 == 1;
      bit [15:0] addr = port_address(target, 8 + 4 * (phase % 4));
      bit [31:0] old_value;
      bit [31:0] new_value = random32() | 32'h0000_0100;
      reg_write(addr, random32() | 32'h0001_0000);
      reg_read(addr, old_value);

      fork
        begin
          int lost;
          bit [31:0] ignored;
          @(negedge hclk);
          ahb_transfer(!reading, addr, 3'd2, new_value, 1, lost, ignored);
        end
        begin
          repeat (1 + phase % 12)
            @(negedge hclk);
          hresetn = 0;
        end
      join

      note("an access while hresetn is low is not accepted");
      @(negedge hclk);
      ahb_transfer(1, 16'h0004, 3'd2, 32'hDEAD_0000, 1, result, data);
      if (result != LOST)
        fail("transfer accepted while hresetn was low");
      repeat (phase % 3)
        @(negedge hclk);
      hresetn = 1;

      note("an access in the first cycle after it is served");
      if (reading) begin
        ahb_transfer(0, 16'h0004, 3'd2, 0, 1, result, data);
        if (result != OKAY || data != base)
          fail($sformatf("read in the first cycle after hresetn answered %s with %08x",
                         result_name(result), data));
      end else begin
        ahb_transfer(1, port_address(target + 16, 8), 3'd2, 32'hC0DE_0000 + 32'(phase), 1,
                     result, data);
        if (result != OKAY)
          fail($sformatf("write in the first cycle after hresetn answered %s",
                         result_name(result)));
        reg_check(port_address(target + 16, 8), 32'hC0DE_0000 + 32'(phase));
      end
      reg_read(addr, data);
      if (data != old_value && data != new_value)
        fail($sformatf("write cut by hresetn left %08x, neither %08x nor %08x", data, old_value,
                       new_value));
      reg_check(16'h0004, base);
      reg_read(port_address(target, 0), data);
      reg_read(port_address(target ^ 1, 8 + 4 * (phase % 4)), data);
      reg_read(port_address(0, 0), data);
    end
    wait_quiet();
    read_counters();
  endtask

  task automatic test_lost_end();
    bit [31:0] base = 32'hE100_0000;
    bit [31:0] data;
    string state_name;

    reg_write(16'h0004, base);
    set_mask(0, '1);
    set_mask(1, '1);
    set_mask(10, '1);
    set_mask(33, '1);
    set_port(0, 1, 3, 0, 0);
    set_port(1, 1, 3, eq_depth, 7);
    set_port(10, 1, 5, 0, 0);
    set_port(33, 1, 4, 0, 0);
    reg_write(16'h0008, 32'h0000_FFFF);

    note("lane 3 stops in the middle of a frame that ports 0 and 1 forward");
    source.frame(3, 18, 16'h0800, base + 2);
    source.frame(3, 60, 16'h0800, base + 9, 0, 0, 0, 30);
    source.frame(4, 18, 16'h0800, base + 3, 0, 2);
    wait_cycles(120);
    reg_check(port_address(0, 4), 32'h6);
    set_port(0, 1, 4, 0, 0);
    set_port(1, 1, 3, 0, 16);
    reg_check(port_address(0, 4), 32'hE);
    set_port(0, 1, 4, 1, 0);
    reg_check(port_address(0, 4), 32'h1E);
    set_port(0, 1, 4, 0, 0);
    reg_check(port_address(1, 4), 32'h16);
    set_port(1, 1, 3, 7, 7);
    reg_read(port_address(1, 4), data);
    set_port(1, 1, 3, 0, 16);
    for (int l = 4; l < 6; l++)
      source.frame(l, 18, 16'h0800, base + 32'(l), 0, 3);
    wait_cycles(60);

    note("disabling the port ends the frame at once with end and error");
    set_port(0, 0, 4, 0, 0);
    set_port(1, 0, 3, 0, 16);
    wait_cycles(20);
    reg_check(port_address(0, 4), 32'h0);
    reg_check(port_address(1, 4), 32'h0);

    note("remapping then works");
    set_port(0, 1, 4, 0, 0);
    set_port(1, 1, 3, 0, 16);
    for (int i = 0; i < 3; i++) begin
      source.frame(4, 18, 16'h0800, base + 32'(i), 0, 1);
      source.frame(3, 18, 16'h0800, base + 32'(i), 0, 2);
    end
    wait_quiet();
    reg_check(port_address(0, 24), 32'h4);

    note("clearing a lane's enable mid-frame lets the frame finish");
    source.frame(5, 80, 16'h0800, base + 20);
    source.frame(5, 18, 16'h0800, base + 21);
    source.frame(3, 80, 16'h0800, base + 22);
    wait_start(5);
    wait_cycles(12);
    reg_write(16'h0008, 32'h0000_FFD7);
    wait_quiet();

    note("re-enabling mid-frame resumes only at the next start");
    source.frame(5, 80, 16'h0800, base + 23, 0, 2);
    source.frame(5, 18, 16'h0800, base + 24);
    source.frame(3, 80, 16'h0800, base + 25, 0, 3);
    source.frame(3, 18, 16'h0800, base + 26);
    wait_start(5);
    wait_cycles(10);
    reg_write(16'h0008, 32'h0000_FFFF);
    wait_quiet();

    note("a one-word frame leaves the crossbar outside a frame");
    source.frame(4, 1, 16'h0800, base);
    wait_cycles(12);
    reg_check(port_address(33, 4), 32'h0);
    set_port(33, 1, 6, 0, 0);
    reg_check(port_address(33, 4), 32'h0);
    source.frame(6, 18, 16'h0800, base + 7);
    wait_quiet();
    reg_read(port_address(33, 24), data);

    note("a lane that lost its end starts again");
    source.frame(3, 20, 16'h0800, base + 40, 0, 0, 0, 9);
    source.frame(3, 18, 16'h0800, base + 41);
    wait_quiet();

    // A long gap before word 4 holds every filter open in round 0, and round 1
    // disables the ports well after the decision. A port whose frame moved on
    // before its write completed would test nothing, so that fails too.
    note("every port disabled mid-frame, once while open and once while forwarding");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_address(p, 8), 32'hFFFF_FFFF);
      set_port(p, 1, p % LANES, p % (eq_depth + 1), 0);
    end
    for (int round = 0; round < 2; round++) begin
      foreach (terminators[p])
        terminators[p] = 0;
      for (int l = 0; l < LANES; l++) begin
        if (round == 0)
          source.frame(l, 24, 16'h0800, base + 32'(l), 0, 0, 0, 0, 4, 1800);
        else
          source.frame(l, 1800, 16'h0800, base + 32'(l));
      end
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++) begin
        set_port(p, 0, p % LANES, p % (eq_depth + 1), 0);
        if (source.queue[p % LANES].size() < ((round == 0) ? 20 : 1))
          fail($sformatf("port %0d: its frame moved on before the port was disabled", p));
      end
      wait_quiet();
      if (round == 0)
        state_name = "open";
      else
        state_name = "forwarding";
      for (int p = 0; p < PORTS; p++) begin
        if (terminators[p] != 1)
          fail($sformatf("port %0d: %0d terminators after it was disabled while %s", p,
                         terminators[p], state_name));
        if (round == 0)
          set_port(p, 1, p % LANES, p % (eq_depth + 1), 0);
      end
    end

    // The word that the crossbar captures at the edge of the enable carries the
    // markers of a one-word frame but no valid bit, and must not count.
    note("every port enabled, then moved to another lane, among one-word frames");
    start_single_words(base + 32'd500);
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++)
      set_port(p, 1, (p + 3) % LANES, p % (eq_depth + 1), 0);
    for (int p = 0; p < PORTS; p++)
      set_port(p, 1, (p + 10) % LANES, p % (eq_depth + 1), 0);
    single_words_on = 0;
    wait_quiet();
    read_status();
    read_counters();
  endtask

  // core reset and fabric reset against a launched register access
  task automatic test_bridge_race();
    bit [31:0] data;
    int result;

    note("core reset for four cycles at many phases of a pending mask write or read");
    for (int trial = 0; trial < 36; trial++) begin
      int port = (trial * 7) % PORTS;
      bit [15:0] addr = port_address(port, 8 + 4 * (trial % 4));
      bit [31:0] old_value = random32() | 32'h8000_0000;
      bit reading = trial % 3 == 2;
      int outcome;
      bit [31:0] seen;
      reg_write(addr, old_value);
      fork
        begin
          @(negedge hclk);
          ahb_transfer(!reading, addr, 3'd2, random32() | 32'h0000_0001, 0, outcome, seen);
        end
        begin
          @(negedge hclk);
          #(0.37 * real'(trial) + 0.05);
          core_reset_fall();
          #(4.0 * period_ns);
          core_reset_rise();
        end
      join
      if (reading && outcome == OKAY && seen != old_value)
        fail($sformatf("read raced by a core reset answered OKAY with %08x, held %08x", seen,
                       old_value));
      if (outcome == LOST)
        fail("access raced by a core reset was never answered");
      wait_core_ready(rise_ns);
      reg_check(addr, 32'h0);
    end

    note("hresetn pulses at every phase of a launched write");
    reg_write(16'h0004, 32'h7777_0000);
    reg_write(16'h0008, 32'h0000_1234);
    for (int trial = 0; trial < 30; trial++) begin
      int port = (trial * 5 + 1) % PORTS;
      bit [15:0] addr = (trial % 5 == 0) ? 16'h0004 : port_address(port, 8 + 4 * (trial % 4));
      bit [31:0] old_value = random32();
      bit [31:0] new_value = ~old_value;
      reg_write(addr, old_value);
      fork
        begin
          int lost;
          bit [31:0] ignored;
          @(negedge hclk);
          ahb_transfer(1, addr, 3'd2, new_value, 1, lost, ignored);
        end
        begin
          @(negedge hclk);
          repeat (trial % 10)
            @(negedge hclk);
          hresetn = 0;
          @(negedge hclk);
          repeat (trial % 2)
            @(negedge hclk);
          hresetn = 1;
        end
      join
      if (!hresetn)
        @(negedge hclk);
      reg_write(port_address((port + 32) % PORTS, 0), config_value(0, trial % 16, 1, 2));
      reg_read(addr, data);
      if (data != old_value && data != new_value)
        fail($sformatf("write cut by hresetn left %08x at %04x, neither %08x nor %08x", data, addr,
                       old_value, new_value));
      reg_read(16'h0004, data);
      reg_read(16'h0008, data);
      reg_read(port_address(0, 0), data);
      reg_read(port_address(0, 8), data);
      reg_read(port_address(port, 8 + 4 * ((trial + 1) % 4)), data);
    end
  endtask

  task automatic test_random();
    bit [31:0] base = random32();
    bit [31:0] data;

    reg_write(16'h0004, base);
    for (int p = 0; p < PORTS; p++) begin
      case (pick(4))
        0: set_mask(p, '1);
        1: set_mask(p, random_mask());
        2: set_mask(p, random_mask() & random_mask());
        default: ;
      endcase
      set_port(p, pick(6) != 0, pick(LANES), pick(8), (pick(3) == 0) ? pick(32) : 0);
    end
    reg_write(16'h0008, 32'(random32() | 32'h0000_F0F0) & 32'h0000_FFFF);
    start_traffic(16'hFFFF, base, 30, 15);

    for (int step = 0; step < 90; step++) begin
      int port = pick(PORTS);
      case (pick(10))
        0, 1: set_port(port, pick(8) != 0, pick(LANES), pick(8), (pick(3) == 0) ? pick(32) : 0);
        2: reg_write(port_address(port, 8 + 4 * pick(4)), random32());
        3: begin
          base = base + 32'(pick(64)) - 32'd32;
          source.base = base;
          reg_write(16'h0004, base);
        end
        4: reg_write(16'h0008, random32() & 32'h0000_FFFF);
        5: begin
          reg_write(port_address(port, 24 + 4 * pick(2)), random32());
          reg_read(port_address(port, 24), data);
          reg_read(port_address(port, 28), data);
        end
        6: reg_read(port_address(port, 4 * pick(8)), data);
        7: begin
          wait_quiet();
          set_port(port, 1, pick(LANES), pick(8), pick(32));
          start_traffic(16'hFFFF, base, 30, 15);
        end
        default: wait_cycles(pick(40));
      endcase
    end
    reg_write(16'h0008, 32'h0000_FFFF);
    wait_quiet();
    read_status();
    read_counters();
  endtask

  // A read clears its counter, so the values read while every lane runs at full
  // rate, and a last read once the lanes are quiet, must add up to the frames
  // that the model counted on each port.
  task automatic test_read_clear();
    bit [31:0] base = 32'hE0A0_0000;
    bit [31:0] data;
    bit [15:0] others [$];
    bit [31:0] forwarded_sum [PORTS];
    bit [31:0] cut_sum [PORTS];
    bit [31:0] forwarded_start [PORTS];
    bit [31:0] cut_start [PORTS];
    longint    forwarded_total;
    longint    cut_total;
    int        counter_reads;
    realtime   started_ns;

    enable_everything(base, 0);
    for (int r = 0; r < 4; r++)
      others.push_back(16'(4 * r));
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 6; r++)
        others.push_back(port_address(p, 4 * r));

    note("a first read clears every counter while the lanes are idle");
    read_counters();
    for (int p = 0; p < PORTS; p++) begin
      forwarded_sum[p] = '0;
      cut_sum[p] = '0;
      forwarded_start[p] = predictor.lead().forwarded_frames[p];
      cut_start[p] = predictor.lead().cut_frames[p];
    end

    // Each counter is read three times or more, each other register once, and
    // every sixteenth step adds a byte or halfword read and an unaligned read
    // of the counter, which are refused.
    note("counters read again and again at full rate, other registers in between");
    start_back_to_back(base);
    wait_cycles(40);
    started_ns = $realtime;
    counter_reads = 0;
    foreach (others[k]) begin
      int counter = (k * 53) % (2 * PORTS);
      int port = counter / 2;
      bit [15:0] addr = port_address(port, 24 + 4 * (counter % 2));
      reg_read(addr, data);
      if (counter % 2 == 0)
        forwarded_sum[port] += data;
      else
        cut_sum[port] += data;
      counter_reads++;
      reg_read(others[k], data);
      if (k % 16 == 5) begin
        expect_error(0, addr, 3'(k % 2), 0);
        expect_error(0, addr | 16'(1 + k % 3), 3'd2, 0);
      end
    end

    note("a last read once the lanes are quiet");
    back_to_back_on = 0;
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_address(p, 24), data);
      forwarded_sum[p] += data;
      reg_read(port_address(p, 28), data);
      cut_sum[p] += data;
    end
    counter_reads += 2 * PORTS;

    forwarded_total = 0;
    cut_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] forwarded = predictor.lead().forwarded_frames[p] - forwarded_start[p];
      bit [31:0] cut = predictor.lead().cut_frames[p] - cut_start[p];
      if (forwarded_sum[p] != forwarded || cut_sum[p] != cut)
        fail($sformatf("port %0d: reads add up to %0d forwarded and %0d cut, counted %0d and %0d",
                       p, forwarded_sum[p], cut_sum[p], forwarded, cut));
      if (forwarded + cut == 0)
        fail($sformatf("port %0d counted no frame", p));
      forwarded_total += longint'(forwarded);
      cut_total += longint'(cut);
    end
    $display("read_clear: %0d counter reads in %0.0f ns, %0d frames forwarded and %0d cut",
             counter_reads, $realtime - started_ns, forwarded_total, cut_total);

    // A read whose request was raised before hresetn fell is still performed,
    // and its value is lost, so the model keeps it possible until the next read.
    // The ports read here take 18-word frames, so that few of the edges at
    // which it may have been performed leave different counts.
    note("counter reads cut short by hresetn at every phase");
    start_back_to_back(base);
    for (int trial = 0; trial < 10; trial++) begin
      bit [15:0] addr = port_address((20 * trial + trial % 2) % PORTS, 24 + 4 * (trial / 2 % 2));
      fork
        begin
          int lost;
          bit [31:0] ignored;
          @(negedge hclk);
          ahb_transfer(0, addr, 3'd2, 0, 1, lost, ignored);
        end
        begin
          repeat (1 + trial)
            @(negedge hclk);
          hresetn = 0;
        end
      join
      @(negedge hclk);
      hresetn = 1;
      reg_read(addr, data);
    end
    back_to_back_on = 0;
    wait_quiet();
    read_counters();
  endtask

  // Even lanes carry 11-word frames back to back, decided on their end word, and
  // odd lanes one-word frames back to back. A port on an odd lane then counts a
  // cut frame at every edge, and one on an even lane with groups 0 to 31 passing
  // a forwarded frame at every eleventh edge.
  task automatic counting_generator(bit [31:0] base);
    while (counting_on) begin
      for (int l = 0; l < LANES; l++)
        while (source.queue[l].size() < 24)
          source.frame(l, (l % 2 == 0) ? 11 : 1, 16'h0800, base + 32'(pick(32)));
      @(negedge core_clk);
    end
  endtask

  task automatic start_counting(bit [31:0] base);
    if (!counting_on) begin
      counting_on = 1;
      fork
        counting_generator(base);
      join_none
    end
  endtask

  task automatic stop_counting();
    counting_on = 0;
    wait_quiet();
  endtask

  task automatic setup_counting(bit [31:0] base, int ports [$]);
    reg_write(16'h0004, base);
    foreach (ports[i]) begin
      reg_write(port_address(ports[i], 8), 32'hFFFF_FFFF);
      set_port(ports[i], 1, ports[i] % LANES, 0, 0);
    end
    reg_write(16'h0008, 32'h0000_FFFF);
  endtask

  // two ports a tile, one on an even and one on an odd lane
  function automatic void counting_ports(ref int ports [$]);
    ports.delete();
    for (int tile = 0; tile < 8; tile++) begin
      ports.push_back(8 * tile + tile % 8);
      ports.push_back(8 * tile + (tile + 3) % 8);
    end
  endfunction

  // the counter that counts on a port of the counting traffic
  function automatic bit [15:0] busy_counter(int port);
    return port_address(port, (port % 2 == 1) ? 28 : 24);
  endfunction

  function automatic bit [31:0] counted(int port, bit cut_counter);
    mdf_model model = predictor.lead();
    return cut_counter ? model.cut_frames[port] : model.forwarded_frames[port];
  endfunction

  // the counter's value when every model agrees on it, else 0
  function automatic bit [31:0] held_value(int port, bit cut_counter);
    bit [31:0] value [$];
    foreach (predictor.models[i])
      value.push_back(cut_counter ? predictor.models[i].cut[port]
                                  : predictor.models[i].forwarded[port]);
    foreach (value[i])
      if (value[i] != value[0])
        return 0;
    return value[0];
  endfunction

  // reads of both counters of the ports, added to the sums
  task automatic read_and_add(int ports [$], ref bit [31:0] sums [PORTS][2]);
    bit [31:0] data;
    foreach (ports[i])
      for (int c = 0; c < 2; c++) begin
        reg_read(port_address(ports[i], 24 + 4 * c), data);
        sums[ports[i]][c] += data;
      end
  endtask

  function automatic void start_sums(int ports [$], ref bit [31:0] sums [PORTS][2],
                                     ref bit [31:0] starts [PORTS][2]);
    foreach (ports[i])
      for (int c = 0; c < 2; c++) begin
        sums[ports[i]][c] = '0;
        starts[ports[i]][c] = counted(ports[i], c[0]);
      end
  endfunction

  function automatic void check_sums(string what, int ports [$], bit [31:0] sums [PORTS][2],
                                     bit [31:0] starts [PORTS][2]);
    string names [2] = '{"forwarded", "cut"};
    foreach (ports[i])
      for (int c = 0; c < 2; c++) begin
        bit [31:0] frames = counted(ports[i], c[0]) - starts[ports[i]][c];
        if (sums[ports[i]][c] != frames)
          fail($sformatf("%s: port %0d %s reads add up to %0d, counted %0d", what, ports[i],
                         names[c], sums[ports[i]][c], frames));
        else if (ports[i] % 2 == c && frames == 0)
          fail($sformatf("%s: port %0d counted no frame", what, ports[i]));
      end
  endfunction

  // A read performed at an edge at which its counter counts returns the count
  // before that edge and leaves the counter at 1. Ports on odd lanes count at
  // every edge, so every read of their PORT_CUT falls on such an edge, and a
  // counter left at 0 would lose one frame a read.
  task automatic test_read_clear_same_edge();
    bit [31:0] base = 32'hE0B0_0000;
    bit [31:0] data;
    int ports [$];
    bit [31:0] sums [PORTS][2];
    bit [31:0] starts [PORTS][2];

    counting_ports(ports);
    setup_counting(base, ports);
    read_and_add(ports, sums);
    start_sums(ports, sums, starts);
    start_counting(base);
    wait_cycles(30);

    for (int round = 0; round < 6; round++)
      foreach (ports[i]) begin
        int port = ports[(i * 7 + round * 3) % ports.size()];
        reg_read(busy_counter(port), data);
        sums[port][port % 2] += data;
        if (port % 2 == 1 && data == 0)
          fail($sformatf("port %0d: PORT_CUT read 0 while it counts at every edge", port));
      end

    stop_counting();
    read_and_add(ports, sums);
    check_sums("same edge", ports, sums, starts);
  endtask

  // Two reads back to back return every frame once. A write clear next to a read
  // loses only the frames counted between them, which the model follows edge by
  // edge. Pairs are pipelined (the second address phase in the first answer's
  // last cycle), and single accesses follow each other with one idle cycle.
  task automatic test_read_clear_back_to_back();
    bit [31:0] base = 32'hE0B8_0000;
    bit [31:0] first;
    bit [31:0] second;
    int ports [$];
    bit [31:0] sums [PORTS][2];
    bit [31:0] starts [PORTS][2];

    counting_ports(ports);
    setup_counting(base, ports);
    read_and_add(ports, sums);
    start_sums(ports, sums, starts);
    start_counting(base);
    wait_cycles(30);

    note("reads back to back");
    foreach (ports[i]) begin
      int port = ports[i];
      bit [15:0] addr = busy_counter(port);
      reg_pair(0, addr, 0, addr, first, second);
      sums[port][port % 2] += first + second;
      reg_read(addr, first);
      reg_read(addr, second);
      sums[port][port % 2] += first + second;
      reg_pair(0, port_address(port, 24), 0, port_address(port, 28), first, second);
      sums[port][0] += first;
      sums[port][1] += second;
    end
    stop_counting();
    read_and_add(ports, sums);
    check_sums("back to back", ports, sums, starts);

    // A write returns no value that tells the model its edge, so write clears go
    // to the forwarded counters, and each port ends with a read of its counter
    // standing still. A counter that counts at every edge would leave a model
    // for each pair of edges of a write and the read after it.
    note("a read and a write clear back to back, in both orders");
    foreach (ports[i]) begin
      bit [15:0] addr = port_address(ports[i], 24);
      if (ports[i] % 2 == 1)
        continue;
      start_counting(base);
      wait_cycles(12 + i);
      reg_pair(0, addr, 1, addr, first, second);
      reg_read(addr, first);
      reg_pair(1, addr, 0, addr, first, second);
      reg_read(addr, first);
      reg_write(addr, random32());
      reg_read(addr, second);
      stop_counting();
      reg_read(addr, first);
    end
    read_counters();
  endtask

  // Accesses answered ERROR, transfers that are not accepted, and reads of other
  // registers next to a counter read clear nothing, so the counter reads still
  // add up to every frame counted.
  task automatic test_read_clear_refused();
    bit [31:0] base = 32'hE0C8_0000;
    bit [31:0] data;
    bit [31:0] first;
    bit [31:0] second;
    int result;
    int second_result;
    int ports [$];
    bit [31:0] sums [PORTS][2];
    bit [31:0] starts [PORTS][2];
    bit [2:0] sizes [] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    bit [15:0] aliases [] = '{16'h2000, 16'h8000, 16'h0800, 16'h1000, 16'h4000};

    counting_ports(ports);
    setup_counting(base, ports);
    read_and_add(ports, sums);
    start_sums(ports, sums, starts);
    start_counting(base);
    wait_cycles(30);

    foreach (ports[i]) begin
      int port = ports[i];
      bit [15:0] addr = busy_counter(port);

      note("other sizes, unaligned and unmapped addresses");
      foreach (sizes[k])
        if ((k + i) % 2 == 0)
          expect_error(0, addr, sizes[k], 0);
        else
          expect_error(1, addr, sizes[k], random32());
      for (int offset = 1; offset < 4; offset++)
        expect_error(offset % 2, addr + 16'(offset), 3'd2, random32());
      expect_error(i % 2, addr ^ aliases[i % aliases.size()], 3'd2, random32());
      expect_error(0, addr & 16'h00FF, 3'd2, 0);
      reg_read(addr, data);
      sums[port][port % 2] += data;

      note("the other registers of the port, right before a counter read");
      reg_pair(0, port_address(port, 4 * (i % 6)), 0, addr, first, second);
      sums[port][port % 2] += second;
      reg_read(port_address(port, 4 * ((i + 3) % 6)), data);

      note("IDLE and BUSY transfers, an unselected one and one without HREADY");
      @(negedge hclk);
      ahb_sel = 1;
      ahb_trans = 2'b00;
      ahb_write = i % 2;
      ahb_addr = addr;
      ahb_size = 3'd2;
      @(negedge hclk);
      ahb_trans = 2'b01;
      @(negedge hclk);
      ahb_sel = 0;
      ahb_trans = 2'b10;
      @(negedge hclk);
      drive_bus_idle();
      @(negedge hclk);
      hold_ready_low = 1;
      ahb_transfer(i % 2, addr, 3'd2, random32(), 1, result, data);
      hold_ready_low = 0;
      if (result != LOST)
        fail("transfer accepted while HREADY was low");

      note("an ERROR answer right before a counter read");
      access_pair(i % 2, addr, 3'(i % 2), random32(), 0, addr, 0, result, first, second_result,
                  second);
      if (result != ERROR || second_result != OKAY)
        fail($sformatf("size %0d access and read of %04x back to back answered %s and %s",
                       i % 2, addr, result_name(result), result_name(second_result)));
      sums[port][port % 2] += second;
    end

    stop_counting();
    read_and_add(ports, sums);
    check_sums("refused accesses", ports, sums, starts);
  endtask

  // A counter read raced by a core reset is answered OKAY with the count at the
  // edge at which it was performed, or ERROR, and never left without an answer.
  // Either way the reset clears the counter. Counters count again only from the
  // reset on, and then every frame is read once.
  task automatic test_read_clear_core_reset();
    bit [31:0] base = 32'hE0E0_0000;
    bit [31:0] data;
    int ports [$];
    bit [31:0] sums [PORTS][2];
    bit [31:0] starts [PORTS][2];

    for (int tile = 0; tile < 8; tile++)
      ports.push_back(9 * tile);

    for (int trial = 0; trial < 10; trial++) begin
      int port = ports[trial % ports.size()];
      bit [15:0] addr = busy_counter(port);
      bit quiet = trial % 2 == 0;
      bit long_reset = trial % 4 >= 2;
      bit stopped = stop_clock != 0 && long_reset;
      bit [31:0] held;
      int outcome;
      int next_outcome;
      bit [31:0] seen;
      bit [31:0] next_seen;
      realtime released_ns;

      setup_counting(base, ports);
      start_counting(base);
      wait_cycles(40 + trial);
      reg_read(addr, data);
      wait_cycles(20);
      if (quiet) begin
        stop_counting();
        held = held_value(port, port % 2 == 1);
        if (held == 0)
          fail($sformatf("port %0d holds no count, or the models disagree on it", port));
      end

      // The reset falls from the address phase to past the answer. A short one
      // lasts the four cycles that core_clk must run, and a long one lasts
      // until the raced read is answered, so that a counter read can follow in
      // the first hclk cycle after it. With stop_clock, core_clk stops after its
      // four cycles of a long reset, core_rst_n rises while it is stopped, and
      // the reset ends when core_clk runs again.
      next_outcome = LOST;
      fork
        begin
          @(negedge hclk);
          ahb_transfer(0, addr, 3'd2, 0, 1, outcome, seen);
        end
        begin
          @(negedge hclk);
          #(1.85 * real'(trial) + 0.3);
          core_reset_fall();
          if (!long_reset) begin
            #(4.0 * period_ns);
            @(negedge core_clk);
            core_reset_rise();
          end else if (stopped) begin
            wait_cycles(4);
            core_clock_on = 0;
            #(12.0);
            core_reset_rise();
            #(1.3 + 0.4 * real'(trial % 3));
            core_clock_on = 1;
            @(negedge core_clk);
          end else begin
            wait_cycles(16);
            core_reset_rise();
          end
          released_ns = $realtime;

          if (long_reset) begin
            @(negedge hclk);
            if (access_busy || bus_queue.size() != 0)
              fail("the raced read is still on the bus when the core reset ends");
            ahb_transfer(0, addr, 3'd2, 0, 1, next_outcome, next_seen);
          end
        end
      join
      if (outcome == LOST)
        fail($sformatf("read of %04x raced by a core reset was never answered", addr));
      if (quiet && outcome == OKAY && seen != held)
        fail($sformatf("read of %04x raced by a core reset answered OKAY with %0d, held %0d",
                       addr, seen, held));
      if (long_reset && next_outcome == OKAY && next_seen != 0)
        fail($sformatf("read of %04x in the first cycle after a core reset gave %0d", addr,
                       next_seen));
      if (long_reset && next_outcome == LOST)
        fail($sformatf("read of %04x in the first cycle after a core reset was not answered",
                       addr));

      note("a counter read as soon as the raced one is answered");
      ahb_transfer(0, addr, 3'd2, 0, 1, next_outcome, seen);
      if (next_outcome == OKAY && seen != 0)
        fail($sformatf("read of %04x right after a core reset gave %0d", addr, seen));
      wait_core_ready(released_ns);
      foreach (ports[i])
        reg_check(busy_counter(ports[i]), 32'h0);
    end

    note("every frame counted after the last reset is read once");
    start_sums(ports, sums, starts);
    setup_counting(base, ports);
    start_counting(base);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(30);
      read_and_add(ports, sums);
    end
    stop_counting();
    read_and_add(ports, sums);
    check_sums("after a core reset", ports, sums, starts);
  endtask

  // Rising edges of both clocks, the last OKAY and the last address phase, from
  // which the bench finds the edge at which the bridge raises a request. The
  // slave's outputs are taken at the falling edge, so that each rising edge sees
  // the values that it samples.
  always @(posedge core_clk) begin
    core_rises.push_back($realtime);
    if (core_rises.size() > 256)
      void'(core_rises.pop_front());
  end

  always @(negedge hclk) begin
    slave_ready = ahb_readyout;
    slave_resp = ahb_resp;
  end

  always @(posedge hclk) begin
    hclk_rises.push_back($realtime);
    if (hclk_rises.size() > 256)
      void'(hclk_rises.pop_front());

    // ahb_readyout rose at the edge before this one
    if (answer_pending && slave_ready) begin
      answer_pending = 0;
      if (!slave_resp)
        okay_edge_ns = hclk_rises[hclk_rises.size() - 2];
    end

    if (!hresetn) begin
      answer_pending = 0;
      if (!hresetn_sampled_low)
        hresetn_low_ns = $realtime;
      hresetn_sampled_low = 1;
    end else begin
      hresetn_sampled_low = 0;
    end

    if (ahb_sel && slave_ready && !hold_ready_low && ahb_trans[1]) begin
      address_edge_ns = $realtime;
      address_okay_ns = okay_edge_ns;
      address_accepted = hresetn;
      answer_pending = hresetn;
    end
  end

  // the count-th rising edge after time_ns, or -1 if it is not in the history
  function automatic realtime rise_after(ref realtime rises [$], input realtime time_ns,
                                         input int count);
    foreach (rises[i])
      if (rises[i] > time_ns)
        return (i + count - 1 < rises.size()) ? rises[i + count - 1] : -1.0;
    return -1.0;
  endfunction

  // The request falls at the edge at which ahb_readyout rises for the OKAY, the
  // acknowledge falls at the third core_clk edge after it, and the request of
  // the next transfer is raised at the third hclk edge after that, or at the
  // first edge of its data phase if that is later.
  function automatic realtime request_edge(realtime address_ns, realtime okay_ns);
    realtime data_edge = rise_after(hclk_rises, address_ns, 1);
    realtime acknowledge_low;
    realtime acknowledge_seen_low;
    if (okay_ns < 0.0)
      return data_edge;
    acknowledge_low = rise_after(core_rises, okay_ns, 3);
    if (acknowledge_low < 0.0)
      return -1.0;
    acknowledge_seen_low = rise_after(hclk_rises, acknowledge_low, 3);
    if (data_edge < 0.0 || acknowledge_seen_low < 0.0)
      return -1.0;
    return (acknowledge_seen_low > data_edge) ? acknowledge_seen_low : data_edge;
  endfunction

  // hclk edges from the one that samples the address phase
  function automatic int edges_from(realtime address_ns, realtime edge_ns);
    return int'((edge_ns - address_ns) / (2.0 * HCLK_HALF_NS));
  endfunction

  // A counter read is performed, and clears the counter, exactly when its
  // request is raised at an hclk edge before the first one that samples hresetn
  // low. The request's edge is found from the clock edges and the slave's
  // answers. The counters hold still, so the next read shows whether the
  // counter was cleared. hresetn is sampled low first at each edge from the one
  // that samples the read's address phase (cut in cycle 1) to past its answer
  // (cycle 8), after an idle bus, after an ordinary access with one idle cycle
  // between, and with the address phase in the last cycle of an ordinary access.
  // Two more groups cut in the cycle where the previous acknowledge decides,
  // cycle 3 after one idle cycle and cycle 4 back to back, with the access before
  // started at eight phases of core_clk.
  task automatic test_read_clear_fabric_reset();
    bit [31:0] base = 32'hE0D8_0000;
    bit [31:0] data;
    int ports [$];
    int misses = 0;
    int reads [3];
    int performed_reads [3];
    int late_reads [3];
    int late_performed [3];
    int late_decided [3];
    string spacing [3] = '{"after an idle bus", "after one idle cycle", "back to back"};
    string verdict;

    counting_ports(ports);
    setup_counting(base, ports);
    for (int gap = 0; gap < 3; gap++) begin
      reads[gap] = 0;
      performed_reads[gap] = 0;
      late_reads[gap] = 0;
      late_performed[gap] = 0;
      late_decided[gap] = 0;
    end

    for (int group = 0; group < 8; group++) begin
      int gap = (group < 6) ? group / 2 : group - 5;
      start_counting(base);
      wait_cycles(60);
      stop_counting();
      for (int trial = 0; trial < 8; trial++) begin
        int port = ports[(2 * trial + group % 2) % ports.size()];
        bit [15:0] addr = busy_counter(port);
        int cut_cycle = (group < 6) ? 1 + trial : gap + 2;
        int settle = (group < 6) ? 0 : trial;
        bit [31:0] held = held_value(port, port % 2 == 1);
        realtime address_ns;
        realtime okay_ns;
        realtime low_ns;
        realtime request_ns;
        bit accepted;
        bit performed;
        int result;
        int outcome;
        bit [31:0] seen;

        if (held == 0)
          fail($sformatf("port %0d holds no count, or the models disagree on it", port));
        repeat (settle)
          @(negedge hclk);
        if (gap != 2)
          reg_read(16'h0000, data);
        if (gap == 0)
          repeat (12)
            @(negedge hclk);

        fork
          begin
            if (gap == 2)
              access_pair(0, 16'h0000, 3'd2, 0, 0, addr, 0, result, data, outcome, seen);
            else
              ahb_transfer(0, addr, 3'd2, 0, 1, outcome, seen);
          end
          begin
            if (gap == 2)
              @(next_address);
            repeat (cut_cycle - 1)
              @(negedge hclk);
            hresetn = 0;
          end
        join
        address_ns = address_edge_ns;
        okay_ns = address_okay_ns;
        accepted = address_accepted;
        low_ns = hresetn_low_ns;
        if (outcome == OKAY && seen != held)
          fail($sformatf("read of %04x answered OKAY with %0d, held %0d", addr, seen, held));

        // the next read is in the first cycle after hresetn rises
        @(negedge hclk);
        hresetn = 1;
        ahb_transfer(0, addr, 3'd2, 0, 1, result, data);

        request_ns = request_edge(address_ns, okay_ns);
        reads[gap]++;
        if (okay_ns < 0.0 || request_ns < 0.0 || edges_from(address_ns, low_ns) != cut_cycle - 1) begin
          fail($sformatf("read of %04x cut in cycle %0d: bus or clock edges not seen", addr,
                         cut_cycle));
          continue;
        end
        performed = accepted && request_ns < low_ns;
        if (performed)
          performed_reads[gap]++;

        // raised after the first edge of the data phase
        if (accepted && edges_from(address_ns, request_ns) > 1) begin
          late_reads[gap]++;
          if (performed)
            late_performed[gap]++;
          else if (edges_from(address_ns, low_ns) > 1)
            late_decided[gap]++;
        end
        if (!accepted)
          verdict = "not accepted";
        else
          verdict = $sformatf("request at edge +%0d", edges_from(address_ns, request_ns));
        if (performed)
          verdict = {verdict, ", performed"};
        else
          verdict = {verdict, ", not performed"};
        $display("read_clear_fabric_reset: %04x %s, hresetn low at edge +%0d, %s", addr,
                 spacing[gap], cut_cycle - 1, verdict);

        if (result != OKAY)
          fail($sformatf("read of %04x in the first cycle after hresetn answered %s", addr,
                         result_name(result)));
        else if (data != (performed ? 32'h0 : held)) begin
          misses++;
          if (performed)
            verdict = "expected 0, performed";
          else
            verdict = $sformatf("expected %0d, never performed", held);
          fail($sformatf("read of %04x cut by hresetn in cycle %0d %s: next read gives %0d, %s",
                         addr, cut_cycle, spacing[gap], data, verdict));
        end
      end
    end

    // per spacing
    for (int gap = 0; gap < 3; gap++) begin
      verdict = $sformatf("%s, %0d of %0d cut reads performed", spacing[gap],
                          performed_reads[gap], reads[gap]);
      verdict = {verdict, $sformatf(", %0d requests raised after the first data phase edge",
                                    late_reads[gap])};
      verdict = {verdict, $sformatf(", %0d of them performed and %0d not performed only because",
                                    late_performed[gap], late_decided[gap])};
      $display("read_clear_fabric_reset: %s of that", verdict);
    end
    for (int gap = 1; gap < 3; gap++)
      if (late_performed[gap] == 0 || late_decided[gap] == 0)
        fail($sformatf("%s, no late request fell on each side of the reset edge", spacing[gap]));
    if (misses != 0)
      $display("read_clear_fabric_reset: %0d of %0d cut reads did not end as specified", misses,
               reads[0] + reads[1] + reads[2]);
    read_counters();
  endtask

  // one-word frames whose data names their lane and their order on it
  localparam bit [3:0] OLD_LANE_TAG = 4'hA;
  localparam bit [3:0] NEW_LANE_TAG = 4'hB;

  function automatic void tagged_word(int lane, bit [3:0] tag, int serial);
    lane_word_t word;
    word.data = {tag, 4'(lane), 24'(serial)};
    word.valid = 1;
    word.sof = 1;
    word.eof = 1;
    source.queue[lane].push_back(word);
  endfunction

  // A word of the old lane must never leave the watched port. The new lane's
  // one-word frames are cut by their miss, and once the first has left, every
  // later one follows in order with none missing.
  always @(negedge core_clk) begin
    bit [31:0] data;
    if (tracking && move_watch && egr_valid[move_port]) begin
      data = egr_data[32 * move_port +: 32];
      if (data[31:24] == {OLD_LANE_TAG, 4'(move_old_lane)}) begin
        move_old_words++;
        fail($sformatf("port %0d enabled on lane %0d sends %08x of lane %0d, its old lane",
                       move_port, move_new_lane, data, move_old_lane));
      end else if (data[31:24] != {NEW_LANE_TAG, 4'(move_new_lane)}) begin
        fail($sformatf("port %0d sends %08x, a word of neither lane %0d nor lane %0d", move_port,
                       data, move_old_lane, move_new_lane));
      end else begin
        if (!egr_start[move_port] || !egr_end[move_port] || !egr_error[move_port])
          fail($sformatf("port %0d sends lane %0d's one-word frame %08x without its markers",
                         move_port, move_new_lane, data));
        if (move_new_words != 0 && data[23:0] != move_last_serial + 24'd1)
          fail($sformatf("port %0d sends lane %0d's frame %0d after frame %0d", move_port,
                         move_new_lane, data[23:0], move_last_serial));
        move_last_serial = data[23:0];
        move_new_words++;
      end
    end
  end

  // One PORT_CONFIG write enables a disabled port and moves it to a new lane.
  // The edge at which it is performed is free, so the lanes carry one-word
  // frames back to back: every edge then holds a start, and none of the old
  // lane's may leave the port. Trials take the old lane alone, the new lane
  // alone and both, each with the write at several phases.
  task automatic test_enable_new_lane();
    int ports [4] = '{3, 12, 45, 60};

    reg_write(16'h0004, 32'hE0E1_0000);
    reg_write(16'h0008, 32'h0000_FFFF);

    for (int trial = 0; trial < 12; trial++) begin
      int port = ports[trial % 4];
      int old_lane = (port + trial) % LANES;
      int new_lane = (old_lane + 1 + (5 * trial) % 15) % LANES;
      bit old_busy = trial % 3 != 1;
      bit new_busy = trial % 3 != 0;

      set_port(port, 0, old_lane, 0, 0);
      wait_quiet();

      move_port = port;
      move_old_lane = old_lane;
      move_new_lane = new_lane;
      move_old_words = 0;
      move_new_words = 0;
      move_watch = 1;
      for (int i = 0; i < 160; i++) begin
        if (old_busy)
          tagged_word(old_lane, OLD_LANE_TAG, i);
        if (new_busy)
          tagged_word(new_lane, NEW_LANE_TAG, i);
      end
      wait_cycles(2 + trial);
      set_port(port, 1, new_lane, 0, 0);
      if ((old_busy && source.queue[old_lane].size() < 20) ||
          (new_busy && source.queue[new_lane].size() < 20))
        fail($sformatf("port %0d: the lanes ran dry before the write was answered", port));
      wait_quiet();
      move_watch = 0;

      if (new_busy && move_new_words == 0)
        fail($sformatf("port %0d sends no frame of lane %0d, its new lane", port, new_lane));
      note($sformatf("port %0d from lane %0d to lane %0d: %0d old and %0d new words", port,
                     old_lane, new_lane, move_old_words, move_new_words));
    end
    read_status();
    read_counters();
  endtask

  // A write in the first cycle after hresetn rises must be answered OKAY and
  // take effect, and one refused must have no effect. first_cycle is the time
  // of the hclk falling edge at which hresetn rose, or negative for a write at
  // any later edge.
  task automatic write_after_resets(string when, bit [15:0] addr, bit [31:0] value,
                                    realtime first_cycle);
    int written;
    int result;
    bit [31:0] data;
    bit [31:0] expected;

    ahb_transfer(1, addr, 3'd2, value, 1, written, data);
    if (first_cycle >= 0.0 && (address_edge_ns < first_cycle ||
                               address_edge_ns > first_cycle + 2.0 * HCLK_HALF_NS - 0.01))
      fail($sformatf("%s: the write's address phase missed the first cycle after hresetn", when));
    if (written != OKAY)
      fail($sformatf("%s: write of %04x answered %s", when, addr, result_name(written)));

    // the core reset cleared the register, so a refused write leaves it at 0
    expected = (written == OKAY) ? value : 32'h0;
    for (int i = 0; i < 40; i++) begin
      access(0, addr, 3'd2, 0, result, data);
      if (result == OKAY)
        break;
    end
    if (result != OKAY)
      fail($sformatf("%s: the core domain never answers", when));
    else if (data != expected)
      fail($sformatf("%s: %04x reads %08x after a write answered %s, expected %08x", when, addr,
                     data, result_name(written), expected));
  endtask

  task automatic both_resets_low(int core_cycles);
    @(negedge hclk);
    hresetn = 0;
    #(0.4);
    core_reset_fall();
    wait_cycles(core_cycles);
  endtask

  // fabric and core resets that meet, each followed by a write in the first
  // hclk cycle at which the interface manual has it served
  task automatic test_fabric_core_reset();
    int later [3] = '{11, 24, 40};
    int earlier [2] = '{1, 12};
    real phases [3] = '{0.3, 1.1, 1.9};
    int point = 0;
    realtime rose_ns;

    note("power-up order: core_rst_n rises first, hresetn 10 to 40 hclk cycles later");
    foreach (later[i]) begin
      both_resets_low(12);
      core_reset_rise();
      repeat (later[i])
        @(negedge hclk);
      hresetn = 1;
      rose_ns = $realtime;
      write_after_resets($sformatf("hresetn rising %0d hclk cycles after core_rst_n", later[i]),
                         16'h0004, 32'h5E70_0000 + 32'(point), rose_ns);
      point++;
    end

    note("reverse order: hresetn rises first, the write at the ninth hclk edge after core_rst_n");
    foreach (earlier[i]) begin
      both_resets_low(12);
      @(negedge hclk);
      hresetn = 1;
      repeat (earlier[i])
        @(negedge hclk);
      #(phases[i]);
      core_reset_rise();
      repeat (8)
        @(posedge hclk);
      @(negedge hclk);
      write_after_resets($sformatf("core_rst_n rising %0d hclk cycles after hresetn", earlier[i]),
                         16'h0004, 32'h5E70_0000 + 32'(point), -1.0);
      point++;
    end

    // core_rst_n is low for four core_clk edges, and hresetn is sampled low
    // from the second hclk edge after the fall for 14 edges
    note("a fabric reset that begins during a core reset");
    foreach (phases[i]) begin
      bit [15:0] addr = port_address((9 * point + 5) % PORTS, 8 + 4 * (point % 4));
      @(negedge hclk);
      #(phases[i]);
      core_reset_fall();
      fork
        begin
          wait_cycles(4);
          core_reset_rise();
        end
        begin
          @(posedge hclk);
          @(negedge hclk);
          hresetn = 0;
          repeat (14)
            @(negedge hclk);
          hresetn = 1;
        end
      join
      rose_ns = $realtime;
      write_after_resets($sformatf("hresetn low during a core reset, phase %0.1f ns", phases[i]),
                         addr, 32'hC0E5_0000 + 32'(point), rose_ns);
      point++;
    end

    // hresetn falls at the first to fourth hclk falling edge after core_rst_n
    // rises, within the eight hclk cycles that the release may take
    note("a fabric reset that begins within the core reset's release");
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      bit [15:0] addr = port_address((9 * point + 5) % PORTS, 8 + 4 * (point % 4));
      @(negedge hclk);
      #(phases[edge_index % 3]);
      core_reset_fall();
      wait_cycles(4);
      core_reset_rise();
      repeat (edge_index)
        @(negedge hclk);
      hresetn = 0;
      repeat (14)
        @(negedge hclk);
      hresetn = 1;
      rose_ns = $realtime;
      write_after_resets($sformatf("hresetn falling at hclk edge %0d of the core reset's release",
                                   edge_index), addr, 32'hC0E5_0000 + 32'(point), rose_ns);
      point++;
    end
  endtask

  // Word 4 names the lane, round and frame, and words 5, 9 and 10 hold what
  // the decision reads, with group 0 in frame 0 and group 127 in frame 1. Any
  // other word i of frame 0 is all ones where bit (i mod 4) of the lane number
  // is set, and frame 1 inverts it, so that two lanes differ in every data bit
  // of some word and each data bit of a lane is both 0 and 1.
  function automatic bit [31:0] sweep_data(int lane, int round, int number, int index);
    bit lane_bit = 1'((lane >> (index % 4)) & 1);
    bit [31:0] fill = {32{lane_bit ^ (number % 2 == 1)}};
    bit [31:0] destination = sweep_base + ((number % 2 == 1) ? 32'd127 : 32'd0);
    case (index)
      4: return {8'h5E, 4'(lane), 4'(round), 8'(number), fill[7:0]};
      5: return {16'h0800, fill[15:0]};
      9: return {fill[31:16], destination[31:16]};
      10: return {destination[15:0], fill[15:0]};
      default: return fill;
    endcase
  endfunction

  always @(negedge core_clk) begin
    egress_word_t word;
    bit [31:0] expected;
    int lane;
    if (tracking && sweep_watch) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!egr_valid[p])
          continue;
        word = {egr_data[32 * p +: 32], egr_valid[p], egr_start[p], egr_end[p], egr_error[p]};
        lane = sweep_lane[p];
        if (sweep_frame[p] >= SWEEP_FRAMES) begin
          fail($sformatf("round %0d: port %0d on lane %0d sends %s after its lane's %0d frames",
                         sweep_round, p, lane, mdf_predictor::show(word), SWEEP_FRAMES));
          continue;
        end
        expected = sweep_data(lane, sweep_round, sweep_frame[p], sweep_index[p]);
        if (word.data != expected || word.sof != (sweep_index[p] == 0) ||
            word.eof != (sweep_index[p] == SWEEP_LENGTH - 1) || word.error)
          fail($sformatf("round %0d: port %0d on lane %0d, frame %0d word %0d: %s, expected %08x",
                         sweep_round, p, lane, sweep_frame[p], sweep_index[p],
                         mdf_predictor::show(word), expected));
        if (word.eof) begin
          sweep_index[p] = 0;
          sweep_frame[p]++;
        end else begin
          sweep_index[p]++;
        end
      end
    end
  end

  // Any port can take any lane. Port p takes lane (p + r) mod 16 in round r, so
  // that after 16 rounds every port has forwarded both frames of every lane.
  task automatic test_lane_sweep();
    mdf_model model;

    // Writes of values already in place are left out to keep the run short,
    // because every access takes about nine hclk cycles.
    sweep_base = 32'hE5A0_0000;
    reg_write(16'h0004, sweep_base);
    model = predictor.lead();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        if (model.mask[p][32 * k +: 32] != '1)
          reg_write(port_address(p, 8 + 4 * k), 32'hFFFF_FFFF);
    reg_write(16'h0008, 32'h0000_FFFF);
    wait_quiet();

    sweep_watch = 1;
    for (int round = 0; round < LANES; round++) begin
      sweep_round = round;
      for (int p = 0; p < PORTS; p++) begin
        sweep_lane[p] = (p + round) % LANES;
        sweep_frame[p] = 0;
        sweep_index[p] = 0;
        model = predictor.lead();
        if (!model.cfg_enable[p] || model.cfg_lane[p] != 4'(sweep_lane[p]) ||
            model.cfg_delay[p] != 0 || model.cfg_slip[p] != 0)
          set_port(p, 1, sweep_lane[p], 0, 0);
      end

      // lane l starts l cycles late, so that two lanes differ in every marker
      // and in the decision at some edge
      for (int l = 0; l < LANES; l++) begin
        source.gap(l, l);
        for (int number = 0; number < SWEEP_FRAMES; number++) begin
          bit [31:0] words [$];
          for (int i = 0; i < SWEEP_LENGTH; i++)
            words.push_back(sweep_data(l, round, number, i));
          source.words_frame(l, words);
        end
      end
      wait_quiet();

      for (int p = 0; p < PORTS; p++)
        if (sweep_frame[p] != SWEEP_FRAMES || sweep_index[p] != 0)
          fail($sformatf("round %0d: port %0d on lane %0d sends %0d whole frames, expected %0d",
                         round, p, sweep_lane[p], sweep_frame[p], SWEEP_FRAMES));
    end
    sweep_watch = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "filter": test_filter();
      "runts": test_runts();
      "bit_slip": test_bit_slip();
      "reconfig": test_reconfig();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "lost_end": test_lost_end();
      "bridge_race": test_bridge_race();
      "random": test_random();
      "read_clear": test_read_clear();
      "read_clear_same_edge": test_read_clear_same_edge();
      "read_clear_back_to_back": test_read_clear_back_to_back();
      "read_clear_refused": test_read_clear_refused();
      "read_clear_core_reset": test_read_clear_core_reset();
      "read_clear_fabric_reset": test_read_clear_fabric_reset();
      "enable_new_lane": test_enable_new_lane();
      "fabric_core_reset": test_fabric_core_reset();
      "lane_sweep": test_lane_sweep();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run control

  task automatic run_core_clock();
    forever begin
      #(core_low_ns);
      if (core_clock_on)
        core_clk = 1;
      #(core_high_ns);
      core_clk = 0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase_ns);
    forever begin
      hclk = 1;
      #(HCLK_HALF_NS);
      hclk = 0;
      #(HCLK_HALF_NS);
    end
  endtask

  task automatic run_watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
    finish_run();
  endtask

  initial begin
    int period_ps;
    real limit_ns;
    string tests [$];
    int first;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 0.3;
    if (!$value$plusargs("stop_clock=%d", stop_clock))
      stop_clock = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace_port=%d", trace_port) || trace_port >= PORTS)
      trace_port = -1;
    if (!$value$plusargs("trace_lane=%d", trace_lane) || trace_lane >= LANES || trace_lane < 0)
      trace_lane = 0;
    source = new(seed);
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;

    clear_state();
    src_data = '0;
    src_valid = '0;
    src_start = '0;
    src_end = '0;
    scan_en = 0;
    scan_in = '0;
    drive_bus_idle();
    ahb_sel = 0;
    ahb_wdata = '0;

    // a run may name several tests, which run one after the other
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    limit_ns = 0.0;
    foreach (tests[i])
      limit_ns += (tests[i] == "workload") ? 80000.0 : 60000.0;
    fork
      run_core_clock();
      run_hclk();
      run_watchdog(limit_ns);
      bus_server();
    join_none

    start_up();
    foreach (tests[i])
      run_test(tests[i]);
    finish_run();
  end

endmodule
