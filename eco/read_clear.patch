diff --git a/design.json b/design.json
index dcd9f2b..83c55a1 100644
--- a/design.json
+++ b/design.json
@@ -37,7 +37,7 @@
       "+test=runts",
       "+test=bit_slip",
       "+test=reconfig",
-      "+test=registers",
+      "+test=registers,read_clear",
       "+test=core_reset",
       "+test=core_reset +stop_clock=1",
       "+test=fabric_reset",
diff --git a/designs/mdf_tile.json b/designs/mdf_tile.json
index 72fec6e..43c6f57 100644
--- a/designs/mdf_tile.json
+++ b/designs/mdf_tile.json
@@ -39,7 +39,7 @@
       "+test=runts",
       "+test=bit_slip",
       "+test=reconfig",
-      "+test=registers",
+      "+test=registers,read_clear",
       "+test=core_reset",
       "+test=core_reset +stop_clock=1",
       "+test=fabric_reset",
diff --git a/model/mdf_model.sv b/model/mdf_model.sv
index 04fc336..6312987 100644
--- a/model/mdf_model.sv
+++ b/model/mdf_model.sv
@@ -127,12 +127,17 @@ package mdf_model_pkg;
     bit [31:0]    forwarded [PORTS];
     bit [31:0]    cut [PORTS];
 
+    // frames counted since reset, which no access clears
+    bit [31:0]    forwarded_frames [PORTS];
+    bit [31:0]    cut_frames [PORTS];
+
     int           port_count;
     int           lane_count;
     int           line_count;
 
     // hypothesis bookkeeping for the predictor
-    int           last_write;
+    int           last_access;
+    bit [31:0]    read_value;
     bit [31:0]    read_values [$];
 
     function new(int unsigned eq_depth);
@@ -141,7 +146,8 @@ package mdf_model_pkg;
       lane_count = LANES;
       line_count = DEPTH_MAX;
       in_reset = 0;
-      last_write = 0;
+      last_access = 0;
+      read_value = '0;
       clear();
     endfunction
 
@@ -185,6 +191,8 @@ package mdf_model_pkg;
         mask[p] = '0;
         forwarded[p] = '0;
         cut[p] = '0;
+        forwarded_frames[p] = '0;
+        cut_frames[p] = '0;
       end
     endfunction
 
@@ -233,15 +241,20 @@ package mdf_model_pkg;
         twin.mask[p] = mask[p];
         twin.forwarded[p] = forwarded[p];
         twin.cut[p] = cut[p];
+        twin.forwarded_frames[p] = forwarded_frames[p];
+        twin.cut_frames[p] = cut_frames[p];
       end
-      twin.last_write = last_write;
+      twin.last_access = last_access;
+      twin.read_value = read_value;
       twin.read_values = read_values;
       return twin;
     endfunction
 
     // loops run to a variable bound, so that the compiler keeps them as loops
     function bit same(mdf_model other);
-      if (in_reset != other.in_reset || last_write != other.last_write)
+      if (in_reset != other.in_reset || last_access != other.last_access)
+        return 0;
+      if (read_value != other.read_value)
         return 0;
       if (window_base != other.window_base || base_copy != other.base_copy)
         return 0;
@@ -258,6 +271,10 @@ package mdf_model_pkg;
           return 0;
         if (forwarded[p] != other.forwarded[p] || cut[p] != other.cut[p])
           return 0;
+        if (forwarded_frames[p] != other.forwarded_frames[p])
+          return 0;
+        if (cut_frames[p] != other.cut_frames[p])
+          return 0;
         if (mask[p] != other.mask[p])
           return 0;
         if (cfg_enable[p] != other.cfg_enable[p] || cfg_lane[p] != other.cfg_lane[p])
@@ -330,8 +347,9 @@ package mdf_model_pkg;
     endfunction
 
     // one core_clk edge: src holds the lane words sampled at this edge, and a
-    // write (if any) is performed at this same edge
-    function void step(lane_word_t src [LANES], bit write, bit [15:0] addr, bit [31:0] data);
+    // register access (if any) is performed at this same edge
+    function void step(lane_word_t src [LANES], bit access, bit write, bit [15:0] addr,
+                       bit [31:0] data);
       int port;
       int index;
       reg_kind_t kind;
@@ -341,7 +359,14 @@ package mdf_model_pkg;
         return;
       end
 
-      kind = write ? decode(addr, port, index) : REG_NONE;
+      kind = access ? decode(addr, port, index) : REG_NONE;
+
+      // a read returns the value before this edge, and clears only a counter
+      if (access && !write) begin
+        read_value = read(addr);
+        if (kind != REG_PORT_FORWARDED && kind != REG_PORT_CUT)
+          kind = REG_NONE;
+      end
 
       for (int p = 0; p < port_count; p++)
         step_port(p, (kind >= REG_PORT_CONFIG && port == p) ? kind : REG_NONE, index, data);
@@ -502,6 +527,8 @@ package mdf_model_pkg;
 
       forwarded[p] += 32'(forward_count);
       cut[p] += 32'(cut_count);
+      forwarded_frames[p] += 32'(forward_count);
+      cut_frames[p] += 32'(cut_count);
 
       case (kind)
         REG_PORT_CONFIG: begin
@@ -584,19 +611,21 @@ package mdf_model_pkg;
 
   // Every register access crosses between hclk and core_clk and lands on an edge
   // that the bench cannot see, so the predictor keeps one model for each edge at
-  // which a write may have been performed and drops those that the egress ports
-  // or the read data contradict.
+  // which a write or a counter read may have been performed and drops those that
+  // the egress ports or the read data contradict. Other reads change nothing and
+  // are matched against the values of every edge of their window.
   class mdf_predictor;
 
     typedef struct {
       int        id;
+      bit        write;
       bit [15:0] addr;
       bit [31:0] data;
-    } write_t;
+    } access_t;
 
     mdf_model  models [$];
-    write_t    writes [$];
-    int        next_write;
+    access_t   accesses [$];
+    int        next_access;
     bit        read_open;
     bit [15:0] read_addr;
     bit        release_open;
@@ -605,7 +634,7 @@ package mdf_model_pkg;
     function new(int unsigned eq_depth);
       mdf_model first = new(eq_depth);
       models.push_back(first);
-      next_write = 1;
+      next_access = 1;
       read_open = 0;
       release_open = 0;
       most_models = 1;
@@ -615,33 +644,79 @@ package mdf_model_pkg;
       return models[0];
     endfunction
 
-    // a write launched by the bench; it may be performed from the next edge on
-    function int open_write(bit [15:0] addr, bit [31:0] data);
-      write_t entry;
-      entry.id = next_write;
+    static function bit clears_on_read(bit [15:0] addr);
+      int port;
+      int index;
+      reg_kind_t kind = decode(addr, port, index);
+      return kind == REG_PORT_FORWARDED || kind == REG_PORT_CUT;
+    endfunction
+
+    // a write or counter read launched by the bench; it may be performed from
+    // the next edge on
+    function int open_access(bit write, bit [15:0] addr, bit [31:0] data);
+      access_t entry;
+      entry.id = next_access;
+      entry.write = write;
       entry.addr = addr;
       entry.data = data;
-      writes.push_back(entry);
-      next_write++;
+      accesses.push_back(entry);
+      next_access++;
       return entry.id;
     endfunction
 
     // Performed means the slave answered OKAY, otherwise ERROR and no effect.
-    // A write that a fabric reset cut short is never closed: it stays possible,
-    // not required, until a later write is answered, which closes every earlier one.
-    function void close_write(int id, bit performed);
+    // An access that a fabric reset cut short is never closed: it stays possible,
+    // not required, until a later one is answered, which closes every earlier one.
+    function void close_access(int id, bit performed);
       mdf_model kept [$];
-      write_t open [$];
+      access_t open [$];
       foreach (models[i]) begin
-        if (performed ? (models[i].last_write >= id) : (models[i].last_write != id))
+        if (performed ? (models[i].last_access >= id) : (models[i].last_access != id))
           kept.push_back(models[i]);
       end
       models = kept;
-      foreach (writes[i]) begin
-        if (writes[i].id > id || (!performed && writes[i].id < id))
-          open.push_back(writes[i]);
+      foreach (accesses[i]) begin
+        if (accesses[i].id > id || (!performed && accesses[i].id < id))
+          open.push_back(accesses[i]);
+      end
+      accesses = open;
+    endfunction
+
+    // a counter read answered OKAY; returns 1 when some model that performed it
+    // read this value
+    function bit close_counter_read(int id, bit [31:0] value, output string expected);
+      mdf_model kept [$];
+      mdf_model performed [$];
+      bit [31:0] seen [$];
+      foreach (models[i]) begin
+        if (models[i].last_access == id) begin
+          performed.push_back(models[i]);
+          if (models[i].read_value == value)
+            kept.push_back(models[i]);
+        end
       end
-      writes = open;
+      expected = "";
+      if (kept.size() == 0) begin
+        foreach (performed[i]) begin
+          bit known = 0;
+          foreach (seen[j])
+            if (seen[j] == performed[i].read_value)
+              known = 1;
+          if (!known) begin
+            seen.push_back(performed[i].read_value);
+            expected = {expected, $sformatf(" %08x", performed[i].read_value)};
+          end
+        end
+        if (performed.size() == 0) begin
+          expected = " (no core edge)";
+          close_access(id, 0);
+          return 0;
+        end
+        kept = performed;
+      end
+      models = kept;
+      close_access(id, 1);
+      return expected == "";
     endfunction
 
     function void open_read(bit [15:0] addr);
@@ -697,10 +772,10 @@ package mdf_model_pkg;
     function void core_reset();
       mdf_model fresh = new(models[0].depth);
       fresh.in_reset = 1;
-      fresh.last_write = next_write - 1;
+      fresh.last_access = next_access - 1;
       models.delete();
       models.push_back(fresh);
-      writes.delete();
+      accesses.delete();
       read_open = 0;
       release_open = 0;
     endfunction
@@ -727,18 +802,18 @@ package mdf_model_pkg;
         if (release_open && model.in_reset) begin
           mdf_model released = model.copy();
           released.in_reset = 0;
-          released.step(src, 0, '0, '0);
+          released.step(src, 0, 0, '0, '0);
           next.push_back(released);
         end
-        foreach (writes[k]) begin
-          if (writes[k].id > model.last_write && !model.in_reset) begin
-            mdf_model written = model.copy();
-            written.last_write = writes[k].id;
-            written.step(src, 1, writes[k].addr, writes[k].data);
-            next.push_back(written);
+        foreach (accesses[k]) begin
+          if (accesses[k].id > model.last_access && !model.in_reset) begin
+            mdf_model performed = model.copy();
+            performed.last_access = accesses[k].id;
+            performed.step(src, 1, accesses[k].write, accesses[k].addr, accesses[k].data);
+            next.push_back(performed);
           end
         end
-        model.step(src, 0, '0, '0);
+        model.step(src, 0, 0, '0, '0);
         next.push_back(model);
       end
       models = next;
diff --git a/rtl/mdf_tile_regs.sv b/rtl/mdf_tile_regs.sv
index af9ea94..4ac6a4e 100644
--- a/rtl/mdf_tile_regs.sv
+++ b/rtl/mdf_tile_regs.sv
@@ -81,8 +81,8 @@ module mdf_tile_regs (
     assign mask_write[4*p + 1] = port_write[p] & (register == PORT_MASK1);
     assign mask_write[4*p + 2] = port_write[p] & (register == PORT_MASK2);
     assign mask_write[4*p + 3] = port_write[p] & (register == PORT_MASK3);
-    assign forwarded_clear[p] = port_write[p] & (register == PORT_FORWARDED);
-    assign cut_clear[p] = port_write[p] & (register == PORT_CUT);
+    assign forwarded_clear[p] = access & (port == 3'(p)) & (register == PORT_FORWARDED);
+    assign cut_clear[p] = access & (port == 3'(p)) & (register == PORT_CUT);
 
     // port configuration as written
     logic        config_clk;
diff --git a/tb/mdf_tb.sv b/tb/mdf_tb.sv
index c7fc97e..cd07b02 100644
--- a/tb/mdf_tb.sv
+++ b/tb/mdf_tb.sv
@@ -260,6 +260,7 @@ module mdf_tb;
   bit [15:0]    traffic_lanes;
   bit           single_words_on;
   bit [31:0]    single_words_destination;
+  bit           back_to_back_on;
 
   // egress frame rebuild
   bit           port_inside [PORTS];
@@ -309,13 +310,14 @@ module mdf_tb;
   bit           access_closed;
   bit           access_is_write;
   bit           access_mapped;
+  bit           access_acts;
   bit [15:0]    access_addr;
   bit [31:0]    access_data;
   realtime      access_open_ns;
   realtime      access_end_ns;
   int           access_result;
   bit [31:0]    access_rdata;
-  int           access_write_id;
+  int           access_id;
   int           access_epoch;
 
   // core reset as the checker sees it
@@ -344,6 +346,7 @@ module mdf_tb;
     traffic_lanes = '0;
     single_words_on = 0;
     single_words_destination = '0;
+    back_to_back_on = 0;
     for (int l = 0; l < LANES; l++) begin
       driven[l] = '0;
       last_start_edge[l] = 0;
@@ -379,13 +382,14 @@ module mdf_tb;
     access_closed = 0;
     access_is_write = 0;
     access_mapped = 0;
+    access_acts = 0;
     access_addr = '0;
     access_data = '0;
     access_open_ns = 0.0;
     access_end_ns = 0.0;
     access_result = OKAY;
     access_rdata = '0;
-    access_write_id = 0;
+    access_id = 0;
     access_epoch = 0;
     reset_epoch = 0;
     fall_pending = 0;
@@ -481,6 +485,34 @@ module mdf_tb;
     end
   endtask
 
+  // frames back to back on every lane until back_to_back_on drops: runts on
+  // every fourth lane, 11 words (decided on the end word) on the next, and 18
+  // words, the shortest IPv4 frame, on the others
+  task automatic back_to_back_generator(bit [31:0] base);
+    while (back_to_back_on) begin
+      for (int l = 0; l < LANES; l++) begin
+        while (source.queue[l].size() < 40) begin
+          int length = VIRUS_FRAME;
+          if (l % 4 == 3)
+            length = 1 + pick(4);
+          else if (l % 4 == 2)
+            length = 11;
+          source.frame(l, length, 16'h0800, base + 32'(pick(128)));
+        end
+      end
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic start_back_to_back(bit [31:0] base);
+    if (!back_to_back_on) begin
+      back_to_back_on = 1;
+      fork
+        back_to_back_generator(base);
+      join_none
+    end
+  endtask
+
   task automatic wait_cycles(int cycles);
     repeat (cycles)
       @(negedge core_clk);
@@ -549,23 +581,28 @@ module mdf_tb;
     if (!access_busy)
       return;
     if (access_tracked && access_epoch == reset_epoch) begin
-      if (!access_opened && access_result == LOST && access_is_write && access_mapped) begin
+      if (!access_opened && access_result == LOST && access_acts) begin
         // cut short by hresetn before it could reach the core side: it may
         // still be performed later, whole
-        void'(predictor.open_write(access_addr, access_data));
+        void'(predictor.open_access(access_is_write, access_addr, access_data));
       end else if (!access_opened) begin
         if (access_result == OKAY)
           fail($sformatf("%s %04x answered OKAY with no core_clk edge in between",
                          access_is_write ? "write" : "read", access_addr));
-      end else if (access_is_write) begin
-        if (access_mapped && access_result != LOST)
-          predictor.close_write(access_write_id, access_result == OKAY);
-      end else if (access_result == OKAY) begin
-        if (!predictor.close_read(access_rdata, expected))
+      end else if (access_acts) begin
+        if (access_is_write || access_result != OKAY) begin
+          if (access_result != LOST)
+            predictor.close_access(access_id, access_result == OKAY);
+        end else if (!predictor.close_counter_read(access_id, access_rdata, expected)) begin
+          fail($sformatf("read %04x gave %08x, expected one of%s", access_addr, access_rdata,
+                         expected));
+        end
+      end else if (!access_is_write) begin
+        if (access_result != OKAY)
+          predictor.drop_read();
+        else if (!predictor.close_read(access_rdata, expected))
           fail($sformatf("read %04x gave %08x, expected one of%s", access_addr, access_rdata,
                          expected));
-      end else begin
-        predictor.drop_read();
       end
     end
     access_busy = 0;
@@ -576,10 +613,10 @@ module mdf_tb;
       return;
     if (!access_opened && edge_ns > access_open_ns && access_epoch == reset_epoch) begin
       access_opened = 1;
-      if (!access_is_write)
+      if (access_acts)
+        access_id = predictor.open_access(access_is_write, access_addr, access_data);
+      else if (!access_is_write)
         predictor.open_read(access_addr);
-      else if (access_mapped)
-        access_write_id = predictor.open_write(access_addr, access_data);
     end
     if (access_closed && edge_ns > access_end_ns)
       finish_access();
@@ -826,6 +863,7 @@ module mdf_tb;
     access_is_write = write;
     kind = decode(addr, port, index);
     access_mapped = (kind != REG_NONE) && (size == 3'd2);
+    access_acts = access_mapped && (write || mdf_predictor::clears_on_read(addr));
     access_addr = addr;
     access_data = wdata;
     // the core side sees a request two core_clk edges after it is raised at the
@@ -1315,9 +1353,9 @@ module mdf_tb;
 
     read_counters();
     for (int p = 0; p < PORTS; p++)
-      if (delivered[p] != int'(predictor.lead().forwarded[p]))
+      if (delivered[p] != int'(predictor.lead().forwarded_frames[p]))
         fail($sformatf("port %0d: %0d frames rebuilt from the bit stream, %0d forwarded", p,
-                       delivered[p], predictor.lead().forwarded[p]));
+                       delivered[p], predictor.lead().forwarded_frames[p]));
   endtask
 
   task automatic test_reconfig();
@@ -2021,6 +2059,138 @@ module mdf_tb;
     read_counters();
   endtask
 
+  // A read clears its counter, so the values read while every lane runs at full
+  // rate, and a last read once the lanes are quiet, must add up to the frames
+  // that the model counted on each port.
+  task automatic test_read_clear();
+    bit [31:0] base = 32'hE0A0_0000;
+    bit [31:0] data;
+    bit [15:0] others [$];
+    bit [31:0] forwarded_sum [PORTS];
+    bit [31:0] cut_sum [PORTS];
+    bit [31:0] forwarded_start [PORTS];
+    bit [31:0] cut_start [PORTS];
+    longint    forwarded_total;
+    longint    cut_total;
+    int        counter_reads;
+    realtime   started_ns;
+
+    enable_everything(base, 0);
+    for (int r = 0; r < 4; r++)
+      others.push_back(16'(4 * r));
+    for (int p = 0; p < PORTS; p++)
+      for (int r = 0; r < 6; r++)
+        others.push_back(port_address(p, 4 * r));
+
+    note("a first read clears every counter while the lanes are idle");
+    read_counters();
+    for (int p = 0; p < PORTS; p++) begin
+      forwarded_sum[p] = '0;
+      cut_sum[p] = '0;
+      forwarded_start[p] = predictor.lead().forwarded_frames[p];
+      cut_start[p] = predictor.lead().cut_frames[p];
+    end
+
+    // Each counter is read three times or more, each other register once, and
+    // every sixteenth step adds a byte or halfword read and an unaligned read
+    // of the counter, which are refused.
+    note("counters read again and again at full rate, other registers in between");
+    start_back_to_back(base);
+    wait_cycles(40);
+    started_ns = $realtime;
+    counter_reads = 0;
+    foreach (others[k]) begin
+      int counter = (k * 53) % (2 * PORTS);
+      int port = counter / 2;
+      bit [15:0] addr = port_address(port, 24 + 4 * (counter % 2));
+      reg_read(addr, data);
+      if (counter % 2 == 0)
+        forwarded_sum[port] += data;
+      else
+        cut_sum[port] += data;
+      counter_reads++;
+      reg_read(others[k], data);
+      if (k % 16 == 5) begin
+        expect_error(0, addr, 3'(k % 2), 0);
+        expect_error(0, addr | 16'(1 + k % 3), 3'd2, 0);
+      end
+    end
+
+    note("a last read once the lanes are quiet");
+    back_to_back_on = 0;
+    wait_quiet();
+    for (int p = 0; p < PORTS; p++) begin
+      reg_read(port_address(p, 24), data);
+      forwarded_sum[p] += data;
+      reg_read(port_address(p, 28), data);
+      cut_sum[p] += data;
+    end
+    counter_reads += 2 * PORTS;
+
+    forwarded_total = 0;
+    cut_total = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      bit [31:0] forwarded = predictor.lead().forwarded_frames[p] - forwarded_start[p];
+      bit [31:0] cut = predictor.lead().cut_frames[p] - cut_start[p];
+      if (forwarded_sum[p] != forwarded || cut_sum[p] != cut)
+        fail($sformatf("port %0d: reads add up to %0d forwarded and %0d cut, counted %0d and %0d",
+                       p, forwarded_sum[p], cut_sum[p], forwarded, cut));
+      if (forwarded + cut == 0)
+        fail($sformatf("port %0d counted no frame", p));
+      forwarded_total += longint'(forwarded);
+      cut_total += longint'(cut);
+    end
+    $display("read_clear: %0d counter reads in %0.0f ns, %0d frames forwarded and %0d cut",
+             counter_reads, $realtime - started_ns, forwarded_total, cut_total);
+
+    // A read whose request was raised before hresetn fell is still performed,
+    // and its value is lost, so the model keeps it possible until the next read.
+    // The ports read here take 18-word frames, so that few of the edges at
+    // which it may have been performed leave different counts.
+    note("counter reads cut short by hresetn at every phase");
+    start_back_to_back(base);
+    for (int trial = 0; trial < 10; trial++) begin
+      bit [15:0] addr = port_address((20 * trial + trial % 2) % PORTS, 24 + 4 * (trial / 2 % 2));
+      fork
+        begin
+          int lost;
+          bit [31:0] ignored;
+          @(negedge hclk);
+          ahb_transfer(0, addr, 3'd2, 0, 1, lost, ignored);
+        end
+        begin
+          repeat (1 + trial)
+            @(negedge hclk);
+          hresetn = 0;
+        end
+      join
+      @(negedge hclk);
+      hresetn = 1;
+      reg_read(addr, data);
+    end
+    back_to_back_on = 0;
+    wait_quiet();
+    read_counters();
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "filter": test_filter();
+      "runts": test_runts();
+      "bit_slip": test_bit_slip();
+      "reconfig": test_reconfig();
+      "registers": test_registers();
+      "core_reset": test_core_reset();
+      "fabric_reset": test_fabric_reset();
+      "lost_end": test_lost_end();
+      "bridge_race": test_bridge_race();
+      "random": test_random();
+      "read_clear": test_read_clear();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // run control
 
   task automatic run_core_clock();
@@ -2052,6 +2222,8 @@ module mdf_tb;
   initial begin
     int period_ps;
     real limit_ns;
+    string tests [$];
+    int first;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2084,7 +2256,17 @@ module mdf_tb;
     ahb_sel = 0;
     ahb_wdata = '0;
 
-    limit_ns = (test_name == "workload") ? 80000.0 : 60000.0;
+    // a run may name several tests, which run one after the other
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    limit_ns = 0.0;
+    foreach (tests[i])
+      limit_ns += (tests[i] == "workload") ? 80000.0 : 60000.0;
     fork
       run_core_clock();
       run_hclk();
@@ -2093,20 +2275,8 @@ module mdf_tb;
     join_none
 
     start_up();
-    case (test_name)
-      "workload": test_workload();
-      "filter": test_filter();
-      "runts": test_runts();
-      "bit_slip": test_bit_slip();
-      "reconfig": test_reconfig();
-      "registers": test_registers();
-      "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "lost_end": test_lost_end();
-      "bridge_race": test_bridge_race();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i])
+      run_test(tests[i]);
     finish_run();
   end
 
