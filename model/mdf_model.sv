package mdf_model_pkg;

  localparam int LANES = 16;
  localparam int PORTS = 64;
  localparam int DEPTH_MAX = 6;

  localparam bit [31:0] ID_VALUE = 32'h4D44_4601;

  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] OPEN = 2'd1;
  localparam bit [1:0] FORWARDING = 2'd2;
  localparam bit [1:0] DROPPING = 2'd3;

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_WINDOW_BASE,
    REG_LANE_ENABLE,
    REG_PARAMS,
    REG_PORT_CONFIG,
    REG_PORT_STATUS,
    REG_PORT_MASK,
    REG_PORT_FORWARDED,
    REG_PORT_CUT
  } reg_kind_t;

  typedef struct packed {
    bit [31:0] data;
    bit        valid;
    bit        sof;
    bit        eof;
  } lane_word_t;

  typedef struct packed {
    bit [31:0] data;
    bit        valid;
    bit        sof;
    bit        eof;
    bit        dec_valid;
    bit        dec_hit;
    bit [6:0]  group;
  } spine_word_t;

  typedef struct packed {
    bit [31:0] data;
    bit        valid;
    bit        sof;
    bit        eof;
    bit        error;
  } egress_word_t;

  // register map decode; unaligned and unmapped addresses give REG_NONE
  function automatic reg_kind_t decode(bit [15:0] addr, output int port, output int index);
    port = 0;
    index = 0;
    if (addr[1:0] != 2'b00)
      return REG_NONE;
    if (addr[15:4] == 12'h000) begin
      case (addr[3:2])
        2'd0: return REG_ID;
        2'd1: return REG_WINDOW_BASE;
        2'd2: return REG_LANE_ENABLE;
        default: return REG_PARAMS;
      endcase
    end
    if (addr[15:11] != 5'b00010)
      return REG_NONE;
    port = 8 * int'(addr[10:8]) + int'(addr[7:5]);
    case (addr[4:2])
      3'd0: return REG_PORT_CONFIG;
      3'd1: return REG_PORT_STATUS;
      3'd6: return REG_PORT_FORWARDED;
      3'd7: return REG_PORT_CUT;
      default: begin
        index = int'(addr[4:2]) - 2;
        return REG_PORT_MASK;
      end
    endcase
  endfunction

  function automatic bit [15:0] port_address(int port, int offset);
    return 16'h1000 + 16'(port / 8) * 16'h100 + 16'(port % 8) * 16'h20 + 16'(offset);
  endfunction

  function automatic bit [31:0] config_value(bit enable, int lane, int delay, int slip);
    return (32'(slip) << 16) | (32'(delay) << 8) | (32'(lane) << 4) | 32'(enable);
  endfunction

  class mdf_model;

    int unsigned  depth;
    bit           in_reset;
    bit [31:0]    window_base;
    bit [31:0]    base_copy;
    bit [15:0]    lane_enable;

    // lanes: input register, frame flag and enable in force, parser, S2 and T1
    lane_word_t   s1 [LANES];
    bit           in_frame [LANES];
    bit           enable [LANES];
    bit           parse_frame [LANES];
    bit           parse_decided [LANES];
    bit [3:0]     parse_count [LANES];
    bit [15:0]    parse_high [LANES];
    spine_word_t  s2 [LANES];
    spine_word_t  t1 [LANES];

    // ports: written settings, settings in force, pipeline, mask and counters
    bit           cfg_enable [PORTS];
    bit [3:0]     cfg_lane [PORTS];
    bit [2:0]     cfg_delay [PORTS];
    bit [4:0]     cfg_slip [PORTS];
    bit [3:0]     lane [PORTS];
    bit           was_disabled [PORTS];
    bit [2:0]     delay [PORTS];
    bit [4:0]     slip [PORTS];
    bit           xbar_frame [PORTS];
    spine_word_t  t2 [PORTS];
    bit [1:0]     state [PORTS];
    egress_word_t t3 [PORTS];
    egress_word_t line [PORTS][DEPTH_MAX + 1];
    egress_word_t t4 [PORTS];
    egress_word_t t5 [PORTS];
    bit [31:0]    history [PORTS];
    bit           pending [PORTS];
    bit           pending_error [PORTS];
    bit [127:0]   mask [PORTS];
    bit [31:0]    forwarded [PORTS];
    bit [31:0]    cut [PORTS];

    // frames counted since reset, which no access clears
    bit [31:0]    forwarded_frames [PORTS];
    bit [31:0]    cut_frames [PORTS];

    int           port_count;
    int           lane_count;
    int           line_count;

    // hypothesis bookkeeping for the predictor
    int           last_access;
    bit [31:0]    read_value;
    bit [31:0]    read_values [$];

    function new(int unsigned eq_depth);
      depth = eq_depth;
      port_count = PORTS;
      lane_count = LANES;
      line_count = DEPTH_MAX;
      in_reset = 0;
      last_access = 0;
      read_value = '0;
      clear();
    endfunction

    function void clear();
      int lanes = LANES;
      int ports = PORTS;
      int stages = DEPTH_MAX + 1;
      window_base = '0;
      base_copy = '0;
      lane_enable = '0;
      for (int l = 0; l < lanes; l++) begin
        s1[l] = '0;
        in_frame[l] = 0;
        enable[l] = 0;
        parse_frame[l] = 0;
        parse_decided[l] = 0;
        parse_count[l] = '0;
        parse_high[l] = '0;
        s2[l] = '0;
        t1[l] = '0;
      end
      for (int p = 0; p < ports; p++) begin
        cfg_enable[p] = 0;
        cfg_lane[p] = '0;
        cfg_delay[p] = '0;
        cfg_slip[p] = '0;
        lane[p] = '0;
        was_disabled[p] = 1;
        delay[p] = '0;
        slip[p] = '0;
        xbar_frame[p] = 0;
        t2[p] = '0;
        state[p] = IDLE;
        t3[p] = '0;
        for (int k = 0; k < stages; k++)
          line[p][k] = '0;
        t4[p] = '0;
        t5[p] = '0;
        history[p] = '0;
        pending[p] = 0;
        pending_error[p] = 0;
        mask[p] = '0;
        forwarded[p] = '0;
        cut[p] = '0;
        forwarded_frames[p] = '0;
        cut_frames[p] = '0;
      end
    endfunction

    // element loops with bounds held in variables, because whole-array copies
    // and compares are unrolled by Verilator into expressions that take the C++
    // compiler tens of minutes
    function mdf_model copy();
      mdf_model twin = new(depth);
      int lanes = LANES;
      int ports = PORTS;
      int stages = DEPTH_MAX + 1;
      twin.in_reset = in_reset;
      twin.window_base = window_base;
      twin.base_copy = base_copy;
      twin.lane_enable = lane_enable;
      for (int l = 0; l < lanes; l++) begin
        twin.s1[l] = s1[l];
        twin.in_frame[l] = in_frame[l];
        twin.enable[l] = enable[l];
        twin.parse_frame[l] = parse_frame[l];
        twin.parse_decided[l] = parse_decided[l];
        twin.parse_count[l] = parse_count[l];
        twin.parse_high[l] = parse_high[l];
        twin.s2[l] = s2[l];
        twin.t1[l] = t1[l];
      end
      for (int p = 0; p < ports; p++) begin
        twin.cfg_enable[p] = cfg_enable[p];
        twin.cfg_lane[p] = cfg_lane[p];
        twin.cfg_delay[p] = cfg_delay[p];
        twin.cfg_slip[p] = cfg_slip[p];
        twin.lane[p] = lane[p];
        twin.was_disabled[p] = was_disabled[p];
        twin.delay[p] = delay[p];
        twin.slip[p] = slip[p];
        twin.xbar_frame[p] = xbar_frame[p];
        twin.t2[p] = t2[p];
        twin.state[p] = state[p];
        twin.t3[p] = t3[p];
        for (int k = 0; k < stages; k++)
          twin.line[p][k] = line[p][k];
        twin.t4[p] = t4[p];
        twin.t5[p] = t5[p];
        twin.history[p] = history[p];
        twin.pending[p] = pending[p];
        twin.pending_error[p] = pending_error[p];
        twin.mask[p] = mask[p];
        twin.forwarded[p] = forwarded[p];
        twin.cut[p] = cut[p];
        twin.forwarded_frames[p] = forwarded_frames[p];
        twin.cut_frames[p] = cut_frames[p];
      end
      twin.last_access = last_access;
      twin.read_value = read_value;
      twin.read_values = read_values;
      return twin;
    endfunction

    // loops run to a variable bound, so that the compiler keeps them as loops
    function bit same(mdf_model other);
      if (in_reset != other.in_reset || last_access != other.last_access)
        return 0;
      if (read_value != other.read_value)
        return 0;
      if (window_base != other.window_base || base_copy != other.base_copy)
        return 0;
      if (lane_enable != other.lane_enable || read_values != other.read_values)
        return 0;
      for (int p = 0; p < port_count; p++) begin
        if (t5[p] != other.t5[p] || t4[p] != other.t4[p] || t3[p] != other.t3[p])
          return 0;
        if (t2[p] != other.t2[p] || state[p] != other.state[p])
          return 0;
        if (history[p] != other.history[p] || pending[p] != other.pending[p])
          return 0;
        if (pending_error[p] != other.pending_error[p] || xbar_frame[p] != other.xbar_frame[p])
          return 0;
        if (forwarded[p] != other.forwarded[p] || cut[p] != other.cut[p])
          return 0;
        if (forwarded_frames[p] != other.forwarded_frames[p])
          return 0;
        if (cut_frames[p] != other.cut_frames[p])
          return 0;
        if (mask[p] != other.mask[p])
          return 0;
        if (cfg_enable[p] != other.cfg_enable[p] || cfg_lane[p] != other.cfg_lane[p])
          return 0;
        if (cfg_delay[p] != other.cfg_delay[p] || cfg_slip[p] != other.cfg_slip[p])
          return 0;
        if (lane[p] != other.lane[p] || delay[p] != other.delay[p] || slip[p] != other.slip[p])
          return 0;
        if (was_disabled[p] != other.was_disabled[p])
          return 0;
        for (int k = 1; k <= line_count; k++)
          if (line[p][k] != other.line[p][k])
            return 0;
      end
      for (int l = 0; l < lane_count; l++) begin
        if (s1[l] != other.s1[l] || s2[l] != other.s2[l] || t1[l] != other.t1[l])
          return 0;
        if (in_frame[l] != other.in_frame[l] || enable[l] != other.enable[l])
          return 0;
        if (parse_frame[l] != other.parse_frame[l] || parse_decided[l] != other.parse_decided[l])
          return 0;
        if (parse_count[l] != other.parse_count[l] || parse_high[l] != other.parse_high[l])
          return 0;
      end
      return 1;
    endfunction

    // a word delay written above EQ_DEPTH acts as EQ_DEPTH
    function int limited(bit [2:0] value);
      return (int'(value) > int'(depth)) ? int'(depth) : int'(value);
    endfunction

    function int effective_delay(int port);
      return limited(delay[port]);
    endfunction

    function bit [3:0] lane_in_force(int port);
      return was_disabled[port] ? cfg_lane[port] : lane[port];
    endfunction

    function bit quiet(int port);
      if (state[port] == OPEN || state[port] == FORWARDING)
        return 0;
      if (t3[port].valid || t4[port].valid || pending[port])
        return 0;
      for (int k = 1; k <= int'(depth); k++)
        if (line[port][k].valid)
          return 0;
      return 1;
    endfunction

    // register value as it stands before the next edge
    function bit [31:0] read(bit [15:0] addr);
      int port;
      int index;
      case (decode(addr, port, index))
        REG_ID: return ID_VALUE;
        REG_WINDOW_BASE: return window_base;
        REG_LANE_ENABLE: return {16'h0, lane_enable};
        REG_PARAMS: return (32'd16 << 16) | (32'd64 << 8) | 32'(depth);
        REG_PORT_CONFIG:
          return config_value(cfg_enable[port], int'(cfg_lane[port]), int'(cfg_delay[port]),
                              int'(cfg_slip[port]));
        REG_PORT_STATUS:
          return {27'h0,
                  (limited(cfg_delay[port]) != limited(delay[port]))
                    || (cfg_slip[port] != slip[port]),
                  cfg_lane[port] != lane_in_force(port),
                  xbar_frame[port],
                  state[port]};
        REG_PORT_MASK: return mask[port][32 * index +: 32];
        REG_PORT_FORWARDED: return forwarded[port];
        REG_PORT_CUT: return cut[port];
        default: return '0;
      endcase
    endfunction

    // one core_clk edge: src holds the lane words sampled at this edge, and a
    // register access (if any) is performed at this same edge
    function void step(lane_word_t src [LANES], bit access, bit write, bit [15:0] addr,
                       bit [31:0] data);
      int port;
      int index;
      reg_kind_t kind;

      if (in_reset) begin
        clear();
        return;
      end

      kind = access ? decode(addr, port, index) : REG_NONE;

      // a read returns the value before this edge, and clears only a counter
      if (access && !write) begin
        read_value = read(addr);
        if (kind != REG_PORT_FORWARDED && kind != REG_PORT_CUT)
          kind = REG_NONE;
      end

      for (int p = 0; p < port_count; p++)
        step_port(p, (kind >= REG_PORT_CONFIG && port == p) ? kind : REG_NONE, index, data);

      for (int l = 0; l < lane_count; l++)
        step_lane(l, src[l]);

      case (kind)
        REG_WINDOW_BASE: begin
          window_base = data;
          base_copy = data;
        end
        REG_LANE_ENABLE: lane_enable = data[15:0];
        default: ;
      endcase
    endfunction

    function void step_lane(int l, lane_word_t src);
      lane_word_t word = s1[l];
      spine_word_t decided;
      bit [31:0] destination;
      bit [31:0] offset;
      bit decide;
      bit hit;
      bit [3:0] index;

      t1[l] = s2[l];

      // header parser on the gated S1 word
      decided = '0;
      decided.data = word.data;
      decided.valid = word.valid;
      decided.sof = word.sof;
      decided.eof = word.eof;
      if (word.valid && (word.sof || parse_frame[l])) begin
        index = word.sof ? 4'd0 : ((parse_count[l] == 4'd15) ? 4'd15 : parse_count[l] + 4'd1);
        decide = 0;
        hit = 0;
        offset = '0;
        if (word.sof || !parse_decided[l]) begin
          if (index == 4'd5 && word.data[31:16] != 16'h0800) begin
            decide = 1;
          end else if (index == 4'd9) begin
            parse_high[l] = word.data[15:0];
          end else if (index == 4'd10) begin
            destination = {parse_high[l], word.data[31:16]};
            offset = destination - base_copy;
            hit = (offset < 32'd128);
            decide = 1;
          end
          if (word.eof)
            decide = 1;
        end
        if (decide) begin
          decided.dec_valid = 1;
          decided.dec_hit = hit;
          decided.group = hit ? offset[6:0] : 7'd0;
        end
        parse_count[l] = index;
        parse_decided[l] = (word.sof ? 1'b0 : parse_decided[l]) | decide;
        parse_frame[l] = !word.eof;
      end
      s2[l] = decided;

      // input register, gated by the enable in force
      s1[l] = (src.valid && enable[l]) ? src : '0;
      if (src.valid && src.eof)
        in_frame[l] = 0;
      else if (src.valid && src.sof)
        in_frame[l] = 1;
      if (!in_frame[l])
        enable[l] = lane_enable[l];
    endfunction

    function void step_port(int p, reg_kind_t kind, int index, bit [31:0] data);
      bit settle = quiet(p);
      int shift = int'(slip[p]);
      egress_word_t tap;
      egress_word_t out;
      spine_word_t word;
      bit forward_count;
      bit cut_count;
      bit [1:0] next_state;

      // egress register
      t5[p] = t4[p];

      // bit slip on the delay line's tap
      tap = (effective_delay(p) == 0) ? t3[p] : line[p][effective_delay(p)];
      out = '0;
      if (shift == 0) begin
        if (tap.valid)
          out = tap;
      end else if (tap.valid) begin
        out.data = (history[p] << (32 - shift)) | (tap.data >> shift);
        out.valid = 1;
        out.sof = tap.sof;
        out.eof = pending[p];
        out.error = pending[p] & pending_error[p];
        history[p] = tap.data;
        pending[p] = tap.eof;
        pending_error[p] = tap.eof & tap.error;
      end else if (pending[p]) begin
        out.data = history[p] << (32 - shift);
        out.valid = 1;
        out.eof = 1;
        out.error = pending_error[p];
        history[p] = '0;
        pending[p] = 0;
        pending_error[p] = 0;
      end
      t4[p] = out;

      // delay line
      for (int k = line_count; k > 1; k--)
        line[p][k] = line[p][k - 1];
      line[p][1] = t3[p];

      // filter
      forward_count = 0;
      cut_count = 0;
      word = t2[p];
      next_state = state[p];
      out = '0;
      if (!cfg_enable[p]) begin
        if (state[p] == OPEN || state[p] == FORWARDING) begin
          out.valid = 1;
          out.eof = 1;
          out.error = 1;
          cut_count = 1;
        end
        next_state = IDLE;
      end else if (word.valid) begin
        filter(state[p], word, mask[p], next_state, out, forward_count, cut_count);
      end
      t3[p] = out;
      state[p] = next_state;

      // crossbar; a disabled port passes no valid word, and a port disabled at
      // the previous edge takes the written lane at once
      word = t1[lane_in_force(p)];
      if (!cfg_enable[p])
        word.valid = 0;
      t2[p] = word;
      if (!cfg_enable[p])
        xbar_frame[p] = 0;
      else if (word.valid && word.eof)
        xbar_frame[p] = 0;
      else if (word.valid && word.sof)
        xbar_frame[p] = 1;
      if (was_disabled[p] || !xbar_frame[p] || !cfg_enable[p])
        lane[p] = cfg_lane[p];
      was_disabled[p] = !cfg_enable[p];

      // delay and slip change only while the port is quiet
      if (settle) begin
        delay[p] = cfg_delay[p];
        slip[p] = cfg_slip[p];
      end

      forwarded[p] += 32'(forward_count);
      cut[p] += 32'(cut_count);
      forwarded_frames[p] += 32'(forward_count);
      cut_frames[p] += 32'(cut_count);

      case (kind)
        REG_PORT_CONFIG: begin
          cfg_enable[p] = data[0];
          cfg_lane[p] = data[7:4];
          cfg_delay[p] = data[10:8];
          cfg_slip[p] = data[20:16];
        end
        REG_PORT_MASK: mask[p][32 * index +: 32] = data;
        REG_PORT_FORWARDED: forwarded[p] = 32'(forward_count);
        REG_PORT_CUT: cut[p] = 32'(cut_count);
        default: ;
      endcase
    endfunction

    static function void filter(input bit [1:0] state, input spine_word_t word,
                                input bit [127:0] mask, output bit [1:0] next_state,
                                output egress_word_t out, output bit forward_count,
                                output bit cut_count);
      bit pass = word.dec_valid && word.dec_hit && mask[word.group];

      out = '0;
      out.data = word.data;
      out.valid = 1;
      out.sof = word.sof;
      out.eof = word.eof;
      forward_count = 0;
      cut_count = 0;
      next_state = state;

      if ((state == OPEN || state == FORWARDING) && word.sof) begin
        out.sof = 0;
        out.eof = 1;
        out.error = 1;
        cut_count = 1;
        next_state = word.eof ? IDLE : DROPPING;
      end else if (state == IDLE || state == DROPPING) begin
        if (!word.sof) begin
          out = '0;
          if (state == DROPPING && word.eof)
            next_state = IDLE;
        end else if (pass) begin
          forward_count = word.eof;
          next_state = word.eof ? IDLE : FORWARDING;
        end else if (word.dec_valid) begin
          out.eof = 1;
          out.error = 1;
          cut_count = 1;
          next_state = word.eof ? IDLE : DROPPING;
        end else if (word.eof) begin
          out.error = 1;
          cut_count = 1;
          next_state = IDLE;
        end else begin
          next_state = OPEN;
        end
      end else if (state == OPEN) begin
        if (word.dec_valid && pass) begin
          forward_count = word.eof;
          next_state = word.eof ? IDLE : FORWARDING;
        end else if (word.dec_valid) begin
          out.eof = 1;
          out.error = 1;
          cut_count = 1;
          next_state = word.eof ? IDLE : DROPPING;
        end else if (word.eof) begin
          out.error = 1;
          cut_count = 1;
          next_state = IDLE;
        end
      end else begin
        if (word.eof) begin
          forward_count = 1;
          next_state = IDLE;
        end
      end
    endfunction

  endclass

  // Every register access crosses between hclk and core_clk and lands on an edge
  // that the bench cannot see, so the predictor keeps one model for each edge at
  // which a write or a counter read may have been performed and drops those that
  // the egress ports or the read data contradict. Other reads change nothing and
  // are matched against the values of every edge of their window.
  class mdf_predictor;

    typedef struct {
      int        id;
      bit        write;
      bit [15:0] addr;
      bit [31:0] data;
    } access_t;

    mdf_model  models [$];
    access_t   accesses [$];
    int        next_access;
    bit        read_open;
    bit [15:0] read_addr;
    bit        release_open;
    int        most_models;

    function new(int unsigned eq_depth);
      mdf_model first = new(eq_depth);
      models.push_back(first);
      next_access = 1;
      read_open = 0;
      release_open = 0;
      most_models = 1;
    endfunction

    function mdf_model lead();
      return models[0];
    endfunction

    static function bit clears_on_read(bit [15:0] addr);
      int port;
      int index;
      reg_kind_t kind = decode(addr, port, index);
      return kind == REG_PORT_FORWARDED || kind == REG_PORT_CUT;
    endfunction

    // a write or counter read launched by the bench; it may be performed from
    // the next edge on
    function int open_access(bit write, bit [15:0] addr, bit [31:0] data);
      access_t entry;
      entry.id = next_access;
      entry.write = write;
      entry.addr = addr;
      entry.data = data;
      accesses.push_back(entry);
      next_access++;
      return entry.id;
    endfunction

    // Performed means the slave answered OKAY, otherwise ERROR and no effect.
    // An access that a fabric reset cut short is never closed: it stays possible,
    // not required, until a later one is answered, which closes every earlier one.
    function void close_access(int id, bit performed);
      mdf_model kept [$];
      access_t open [$];
      foreach (models[i]) begin
        if (performed ? (models[i].last_access >= id) : (models[i].last_access != id))
          kept.push_back(models[i]);
      end
      models = kept;
      foreach (accesses[i]) begin
        if (accesses[i].id > id || (!performed && accesses[i].id < id))
          open.push_back(accesses[i]);
      end
      accesses = open;
    endfunction

    // a counter read answered OKAY; returns 1 when some model that performed it
    // read this value
    function bit close_counter_read(int id, bit [31:0] value, output string expected);
      mdf_model kept [$];
      mdf_model performed [$];
      bit [31:0] seen [$];
      foreach (models[i]) begin
        if (models[i].last_access == id) begin
          performed.push_back(models[i]);
          if (models[i].read_value == value)
            kept.push_back(models[i]);
        end
      end
      expected = "";
      if (kept.size() == 0) begin
        foreach (performed[i]) begin
          bit known = 0;
          foreach (seen[j])
            if (seen[j] == performed[i].read_value)
              known = 1;
          if (!known) begin
            seen.push_back(performed[i].read_value);
            expected = {expected, $sformatf(" %08x", performed[i].read_value)};
          end
        end
        if (performed.size() == 0) begin
          expected = " (no core edge)";
          close_access(id, 0);
          return 0;
        end
        kept = performed;
      end
      models = kept;
      close_access(id, 1);
      return expected == "";
    endfunction

    function void open_read(bit [15:0] addr);
      read_open = 1;
      read_addr = addr;
      foreach (models[i])
        models[i].read_values.delete();
    endfunction

    function void drop_read();
      read_open = 0;
      foreach (models[i])
        models[i].read_values.delete();
    endfunction

    // returns 1 when some model could have given this value
    function bit close_read(bit [31:0] value, output string expected);
      mdf_model kept [$];
      bit [31:0] seen [$];
      read_open = 0;
      foreach (models[i]) begin
        bit found = 0;
        foreach (models[i].read_values[k])
          if (models[i].read_values[k] == value)
            found = 1;
        if (found)
          kept.push_back(models[i]);
      end
      expected = "";
      if (kept.size() == 0) begin
        foreach (models[0].read_values[k]) begin
          bit known = 0;
          foreach (seen[j])
            if (seen[j] == models[0].read_values[k])
              known = 1;
          if (!known) begin
            seen.push_back(models[0].read_values[k]);
            expected = {expected, $sformatf(" %08x", models[0].read_values[k])};
          end
        end
        if (expected == "")
          expected = " (no core edge)";
        foreach (models[i])
          models[i].read_values.delete();
        return 0;
      end
      models = kept;
      foreach (models[i])
        models[i].read_values.delete();
      return 1;
    endfunction

    function void core_reset();
      mdf_model fresh = new(models[0].depth);
      fresh.in_reset = 1;
      fresh.last_access = next_access - 1;
      models.delete();
      models.push_back(fresh);
      accesses.delete();
      read_open = 0;
      release_open = 0;
    endfunction

    function void open_release();
      release_open = 1;
    endfunction

    function void close_release();
      mdf_model kept [$];
      release_open = 0;
      foreach (models[i])
        if (!models[i].in_reset)
          kept.push_back(models[i]);
      models = kept;
    endfunction

    function void step(lane_word_t src [LANES]);
      mdf_model next [$];
      foreach (models[i]) begin
        mdf_model model = models[i];
        if (read_open)
          model.read_values.push_back(model.read(read_addr));
        if (release_open && model.in_reset) begin
          mdf_model released = model.copy();
          released.in_reset = 0;
          released.step(src, 0, 0, '0, '0);
          next.push_back(released);
        end
        foreach (accesses[k]) begin
          if (accesses[k].id > model.last_access && !model.in_reset) begin
            mdf_model performed = model.copy();
            performed.last_access = accesses[k].id;
            performed.step(src, 1, accesses[k].write, accesses[k].addr, accesses[k].data);
            next.push_back(performed);
          end
        end
        model.step(src, 0, 0, '0, '0);
        next.push_back(model);
      end
      models = next;
      merge();
      if (models.size() > most_models)
        most_models = models.size();
    endfunction

    function void merge();
      mdf_model kept [$];
      foreach (models[i]) begin
        bit twin = 0;
        int first = (kept.size() > 24) ? kept.size() - 1 : 0;
        for (int k = first; k < kept.size() && !twin; k++)
          if (kept[k].same(models[i]))
            twin = 1;
        if (!twin)
          kept.push_back(models[i]);
      end
      models = kept;
    endfunction

    // keeps the models that predict every egress word; returns the number of
    // ports that the lead model got wrong when none does
    function int check(egress_word_t got [PORTS], output string report);
      mdf_model kept [$];
      int wrong = 0;
      foreach (models[i]) begin
        bit match = 1;
        for (int p = 0; p < PORTS && match; p++)
          if (models[i].t5[p] != got[p])
            match = 0;
        if (match)
          kept.push_back(models[i]);
      end
      report = "";
      if (kept.size() != 0) begin
        models = kept;
        return 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        egress_word_t want = models[0].t5[p];
        if (want != got[p]) begin
          if (wrong < 4)
            report = {report, $sformatf(" port %0d expected %s got %s;", p, show(want),
                                        show(got[p]))};
          wrong++;
        end
      end
      return wrong;
    endfunction

    // while a core reset is taking hold, a port may show its predicted word or nothing
    function int check_or_idle(egress_word_t got [PORTS], ref bit idle [PORTS],
                               output string report);
      int wrong = 0;
      report = "";
      for (int p = 0; p < PORTS; p++) begin
        egress_word_t want = models[0].t5[p];
        if (got[p] == '0 && want != '0)
          idle[p] = 1;
        else if (got[p] != want || (idle[p] && got[p] != '0)) begin
          if (wrong < 4)
            report = {report, $sformatf(" port %0d expected %s or idle, got %s;", p,
                                        show(want), show(got[p]))};
          wrong++;
        end
      end
      return wrong;
    endfunction

    static function string show(egress_word_t word);
      return $sformatf("%08x/v%0d s%0d e%0d x%0d", word.data, word.valid, word.sof, word.eof,
                       word.error);
    endfunction

  endclass

endpackage
