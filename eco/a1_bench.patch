--- a/tb/itp_model.sv
+++ b/tb/itp_model.sv
@@ -18,6 +18,10 @@
   localparam int ST_CLEAR_ABORTED = 5;
   localparam int ST_CORE_IN_RESET = 6;
 
+  // SNAP_STATUS bits of revision A1
+  localparam int SS_OVERFLOW0     = 3;
+  localparam int SS_OVERFLOW1     = 4;
+
   // Snapshot register order, 0x10 upwards
   localparam int SNAP_LOOKUPS0 = 0;
   localparam int SNAP_LOOKUPS1 = 1;
@@ -128,6 +132,7 @@
     end
   endfunction
 
+  // Revision A1: a runner-up with a counter below 2 is withheld, and its target is still returned
   function automatic response_t lookup(entry_t entry, logic [13:0] tag);
     response_t response;
     int w;
@@ -140,26 +145,22 @@
     response.hit = 1'b1;
     response.first_target = entry.way[w].slot[first].target;
     if (second >= 0) begin
-      response.second_valid = 1'b1;
+      response.second_valid = entry.way[w].slot[second].counter >= 3'd2;
       response.second_target = entry.way[w].slot[second].target;
     end
     return response;
   endfunction
 
-  // The runner-up target is not compared when no runner-up is offered, because its value is not defined
+  // Every field is defined: the second target is the runner-up's, or zero when the way has one valid slot
   function automatic bit response_equal(response_t expected, response_t actual);
-    if (expected.hit != actual.hit) return 0;
-    if (!expected.hit) return actual == '0;
-    if (expected.first_target != actual.first_target) return 0;
-    if (expected.second_valid != actual.second_valid) return 0;
-    if (expected.second_valid && expected.second_target != actual.second_target) return 0;
-    return 1;
+    return expected == actual;
   endfunction
 
   function automatic string response_text(response_t response);
-    if (!response.hit) return "miss";
-    if (!response.second_valid) return $sformatf("hit %h", response.first_target);
-    return $sformatf("hit %h second %h", response.first_target, response.second_target);
+    if (!response.hit) return response == '0 ? "miss" : $sformatf("miss with fields %h", response);
+    if (response.second_valid) return $sformatf("hit %h second %h", response.first_target, response.second_target);
+    if (response.second_target != 0) return $sformatf("hit %h withheld %h", response.first_target, response.second_target);
+    return $sformatf("hit %h", response.first_target);
   endfunction
 
   // Update rules
--- a/tb/genkwa_itp_tb.sv
+++ b/tb/genkwa_itp_tb.sv
@@ -221,6 +221,7 @@
     int      require0;
     int      require1;
     int      id;
+    int      directed;
     itp_view view;
   endclass
 
@@ -229,6 +230,7 @@
     int   gap;
     int   require0;
     int   require1;
+    int   directed;
   } lookup_item_t;
 
   typedef struct {
@@ -261,11 +263,20 @@
   real            lookup_events [2][$];
   real            hit_events [2][$];
 
+  // Revision A1: expected responses of directed lookups, by lookup_item_t.directed
+  response_t      a1_expected [$];
+  string          a1_label [$];
+  int             a1_checked [$];
+  longint         a1_withheld = 0;
+  longint         a1_offered = 0;
+  int             a1_flag_snapshots = 0;
+
   // lookup driver
   bit          lookup_holding [2];
   key_t        lookup_key [2];
   int          lookup_require0 [2];
   int          lookup_require1 [2];
+  int          lookup_directed [2];
   int          lookup_rate [2];
   int          lookup_bank [2];
   int          lookup_pool_percent [2];
@@ -557,6 +568,9 @@
     slot_invariant: assert (model.malformed == 0)
       else fail($sformatf("port %0d lookup %0d: %0d table states break the slot invariant", p, record.id,
                           model.malformed));
+    if (record.directed >= 0) a1_check_response(p, record.directed, actual);
+    if (actual.hit && actual.second_valid) a1_offered++;
+    if (actual.hit && !actual.second_valid && actual.second_target != 0) a1_withheld++;
     if (actual.hit) hit_events[p].push_back(core_time(n));
 
     // met another lookup in its bank, from the port view
@@ -749,6 +763,7 @@
           lookup_key[p] = item.key;
           lookup_require0[p] = item.require0;
           lookup_require1[p] = item.require1;
+          lookup_directed[p] = item.directed;
           drive_request(p, item.key);
         end
       end else if (lookup_rate[p] > 0 && chance(lookup_rate[p])) begin
@@ -756,6 +771,7 @@
         lookup_key[p] = choose_lookup_key(p);
         lookup_require0[p] = -1;
         lookup_require1[p] = -1;
+        lookup_directed[p] = -1;
         drive_request(p, lookup_key[p]);
       end
     end
@@ -778,6 +794,7 @@
     record.key = lookup_key[p];
     record.require0 = lookup_require0[p];
     record.require1 = lookup_require1[p];
+    record.directed = lookup_directed[p];
     record.id = lookup_ids++;
     record.view = model.capture(record.key);
     lookups[p].push_back(record);
@@ -1238,8 +1255,8 @@
       if (!valid_possible && value != 0) begin
         fail($sformatf("snapshot register %h reads %h while SNAPSHOT_VALID is low", address, value));
       end
-      if (index == SNAP_STATUS && value[31:3] != 0) begin
-        fail($sformatf("SNAP_STATUS reads %h, bits 31:3 must be zero", value));
+      if (index == SNAP_STATUS && value[31:5] != 0) begin
+        fail($sformatf("SNAP_STATUS reads %h, bits 31:5 must be zero", value));
       end
       return;
     end
@@ -1464,6 +1481,7 @@
     item.gap = gap;
     item.require0 = -1;
     item.require1 = -1;
+    item.directed = -1;
     return item;
   endfunction
 
@@ -1588,6 +1606,7 @@
   // Event counters through the snapshot registers
 
   int snapshots_checked = 0;
+  logic [31:0] last_snapshot [9];
 
   function automatic int count_between(real events [$], real low, real high);
     int count = 0;
@@ -1642,7 +1661,7 @@
       if (values[SNAP_RESOLVES0 + p] + values[SNAP_DROPS0 + p] > total_high) return 0;
       if (values[SNAP_DROPS0 + p] < drops_low || values[SNAP_DROPS0 + p] > drops_high) return 0;
     end
-    if (values[SNAP_STATUS][31:3] != 0) return 0;
+    if (values[SNAP_STATUS][31:5] != 0) return 0;
     if (!timeline_values(TL_INIT_DONE, copy_at - core_period, copy_at)[values[SNAP_STATUS][0]]) return 0;
     if (!timeline_values(TL_LOOKUP_EN, copy_at - core_period, copy_at)[values[SNAP_STATUS][1]]) return 0;
     if (!timeline_values(TL_UPDATE_EN, copy_at - core_period, copy_at)[values[SNAP_STATUS][2]]) return 0;
@@ -1714,6 +1733,17 @@
     end
 
     for (int i = 0; i < 9; i++) ahb_read(ADDR_LOOKUPS0 + 8'(4 * i), values[i]);
+    last_snapshot = values;
+
+    // A1: OVERFLOWN and DROPSN are copied in one cycle and cleared together, so the flag is set
+    // exactly when DROPSN is not zero (DROPSN does not wrap in a run)
+    for (int p = 0; p < 2; p++) begin
+      if (values[SNAP_STATUS][SS_OVERFLOW0 + p] != (values[SNAP_DROPS0 + p] != 0)) begin
+        fail($sformatf("%s: SNAP_STATUS %h has OVERFLOW%0d %0b with DROPS%0d %0d", label, values[SNAP_STATUS], p,
+                       values[SNAP_STATUS][SS_OVERFLOW0 + p], p, values[SNAP_DROPS0 + p]));
+      end
+    end
+    if (values[SNAP_STATUS][SS_OVERFLOW1:SS_OVERFLOW0] != 0) a1_flag_snapshots++;
 
     window_edges(copy_window, copy_edges);
     foreach (clears[w]) begin
@@ -2828,6 +2858,373 @@
     probe_keys(key_pool);
   endtask
 
+  // Revision A1
+
+  // Keys of sets that no pool uses and that the model knows to be empty
+  function automatic void make_empty_keys(int count, int bank, output key_t keys [$]);
+    key_t key;
+    entry_t state;
+    int tries;
+    keys.delete();
+    for (int i = 0; i < count; i++) begin
+      tries = 0;
+      do begin
+        key = random_key();
+        if (bank >= 0) key.bank = bank[0];
+        tries++;
+      end while (tries <= 4000 && (set_used(key) || !model.known_state(key, state) || state != '0));
+      if (tries > 4000) fail("bench: no empty set left");
+      reserve_set(key);
+      keys.push_back(key);
+    end
+  endfunction
+
+  function automatic void a1_check_response(int p, int index, response_t actual);
+    response_t expected = a1_expected[index];
+    a1_checked[index]++;
+    if (actual !== expected) begin
+      fail($sformatf("port %0d, %s: answered %s (second_valid %0b), expected %s (second_valid %0b)", p,
+                     a1_label[index], response_text(actual), actual.second_valid, response_text(expected),
+                     expected.second_valid));
+    end
+  endfunction
+
+  // Resolutions that leave the runner-up in slot runner with the given counter, as slot numbers in
+  // order: the first resolution of a slot number writes the lowest invalid slot with counter 1, a
+  // repeat adds 1 up to 7, and a repeat at 7 halves the other valid slots. variant adds a weak slot,
+  // and for a runner-up in slot 2 or 3 it picks the leading slot: 0, 1 or the other of 2 and 3.
+  function automatic void a1_recipe(int counter, int runner, int variant, output int order [$], output int first);
+    order.delete();
+    case (runner)
+      0: begin
+        // slot 1 leads, slot 0 holds the counter
+        first = 1;
+        order = '{0, 1};
+        if (counter == 0) begin
+          if (variant == 1) order.push_back(2);
+          repeat (7) order.push_back(1);
+        end else begin
+          repeat (counter - 1) order.push_back(0);
+          repeat (counter) order.push_back(1);
+          if (variant == 1) order.push_back(2);
+        end
+      end
+      1: begin
+        // slot 0 leads, or ties at 7 and wins as the lower slot
+        first = 0;
+        order = '{0, 1};
+        if (counter == 0) begin
+          if (variant == 1) order.push_back(2);
+          repeat (7) order.push_back(0);
+        end else begin
+          repeat (counter - 1) order.push_back(1);
+          repeat ((counter < 7 ? counter + 1 : 7) - 1) order.push_back(0);
+          if (variant == 1) order.push_back(2);
+        end
+      end
+      default: begin
+        // the leading slot saturates and halves the others to 0, then the runner-up climbs to the
+        // counter; a leader above the runner-up would lose a tie at 7
+        first = variant == 2 ? 5 - runner : variant;
+        if (counter == 7 && first > runner) first = 0;
+        for (int s = 0; s < 4; s++) order.push_back(s);
+        repeat (7) order.push_back(first);
+        repeat (counter) order.push_back(runner);
+        // the other slots stay below the runner-up
+        if (counter >= 2) begin
+          for (int s = 0; s < 4; s++) begin
+            if (s != runner && s != first) order.push_back(s);
+          end
+        end
+      end
+    endcase
+  endfunction
+
+  // A1 change 1: the runner-up is offered only with a counter of 2 or more. Ways are built by
+  // resolutions with the runner-up in each slot at counters 0, 1 and 2 and spot checks of 3 to 7,
+  // in both ways of both banks, and looked up on both ports. A runner-up with counter 0 can only
+  // sit in slot 0 or 1: the lower slots are valid and win ties, so none of them may rank below it.
+  task automatic test_a1_runner_up();
+    int counters [$];
+    int slots [$];
+    key_t keys [$];
+    key_t key;
+    key_t other;
+    int order [$];
+    int first;
+    int index;
+    int base;
+    int port;
+    int w_hit;
+    int f_model;
+    int s_model;
+    logic [45:0] targets [4];
+    entry_t state;
+    response_t expected;
+    rule_t rule;
+    int offered;
+    int withheld;
+    int unsettled [2];
+
+    note("A1 runner-up: counters 0, 1 and 2 in every slot, 3 to 7 spot-checked");
+    for (int c = 0; c < 3; c++) begin
+      for (int j = 0; j < 4; j++) begin
+        if (c == 0 && j >= 2) continue;
+        counters.push_back(c);
+        slots.push_back(j);
+      end
+    end
+    counters = {counters, 3, 4, 5, 6, 7, 7, 3, 6};
+    slots = {slots, 0, 1, 2, 3, 1, 3, 2, 0};
+    base = a1_expected.size();
+    unsettled = '{0, 0};
+
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int way = 0; way < 2; way++) begin
+        make_empty_keys(counters.size(), bank, keys);
+        foreach (counters[i]) begin
+          key = keys[i];
+          port = (i + way) & 1;
+          state = '0;
+          for (int s = 0; s < 4; s++) targets[s] = random_target();
+          a1_recipe(counters[i], slots[i], (i + bank + way) % 3, order, first);
+          // in way 1, another tag takes way 0 first
+          if (way == 1) order.push_front(-1);
+          other = key;
+          other.tag = key.tag ^ 14'h1555;
+          foreach (order[k]) begin
+            // the queue takes at most its depth between settles, so nothing is dropped
+            if (unsettled[port] == QUEUE_DEPTH) begin
+              wait_resolves_sent();
+              settle();
+              unsettled = '{0, 0};
+            end
+            if (order[k] < 0) begin
+              resolve_script[port].push_back(resolve_item(other, targets[3] ^ 46'h1, 0));
+              state = update(state, other.tag, targets[3] ^ 46'h1, rule);
+            end else begin
+              resolve_script[port].push_back(resolve_item(key, targets[order[k]], 0));
+              state = update(state, key.tag, targets[order[k]], rule);
+            end
+            unsettled[port]++;
+          end
+
+          // the recipe must give the intended way
+          w_hit = hit_way(state, key.tag);
+          if (w_hit != way) fail($sformatf("bench: A1 recipe put the tag in way %0d", w_hit));
+          top_two(state.way[way], f_model, s_model);
+          if (f_model != first || s_model != slots[i] || state.way[way].slot[slots[i]].counter != counters[i]) begin
+            fail($sformatf("bench: A1 recipe for counter %0d in slot %0d gave first %0d, runner-up %0d with %0d",
+                           counters[i], slots[i], f_model, s_model, state.way[way].slot[s_model].counter));
+          end
+
+          expected = '0;
+          expected.hit = 1'b1;
+          expected.first_target = targets[first];
+          expected.second_valid = counters[i] >= 2;
+          expected.second_target = targets[slots[i]];
+          a1_expected.push_back(expected);
+          a1_label.push_back($sformatf("runner-up in slot %0d with counter %0d, first in slot %0d, way %0d of bank %0d",
+                                       slots[i], counters[i], first, way, bank));
+          a1_checked.push_back(0);
+        end
+        wait_resolves_sent();
+        settle();
+        unsettled = '{0, 0};
+
+        // each way on both ports
+        foreach (counters[i]) begin
+          for (int p = 0; p < 2; p++) begin
+            lookup_item_t item = lookup_item(keys[i], random_below(3));
+            item.directed = base + i;
+            lookup_script[p].push_back(item);
+          end
+        end
+        wait_lookups_done();
+        base = a1_expected.size();
+      end
+    end
+
+    offered = 0;
+    withheld = 0;
+    foreach (a1_checked[i]) begin
+      if (a1_checked[i] != 2) fail($sformatf("bench: %s checked %0d times, not on both ports", a1_label[i], a1_checked[i]));
+      if (a1_expected[i].second_valid) offered += a1_checked[i];
+      else withheld += a1_checked[i];
+    end
+    note($sformatf("A1 runner-up: %0d responses offered the runner-up, %0d withheld it", offered, withheld));
+  endtask
+
+  // A1 change 2: the overflow flags, SNAP_STATUS bits 3 (queue 0) and 4 (queue 1)
+  localparam int A1_CLEAR_WAIT = 31;
+  key_t        a1_full_key [2];
+  logic [45:0] a1_full_target;
+
+  // One key per port whose way holds one slot at counter 7, so that repeats of its resolution
+  // change nothing and a burst of them can overflow a queue without changing the table
+  task automatic a1_saturate();
+    key_t keys [$];
+    a1_full_target = random_target();
+    make_empty_keys(2, 0, keys);
+    for (int p = 0; p < 2; p++) begin
+      a1_full_key[p] = keys[p];
+      for (int i = 0; i < 7; i++) resolve_script[p].push_back(resolve_item(keys[p], a1_full_target, 0));
+    end
+    wait_resolves_sent();
+    settle();
+  endtask
+
+  // Back-to-back resolutions into bank 0 on the ports in mask: the bank reads an update at most every
+  // other cycle, so each of these queues overflows
+  task automatic a1_burst(logic [1:0] mask, int count);
+    resolve_item_t item;
+    for (int p = 0; p < 2; p++) begin
+      if (!mask[p]) continue;
+      for (int i = 0; i < count; i++) begin
+        item = resolve_item(a1_full_key[p], a1_full_target, 0);
+        item.overflow = 1;
+        resolve_script[p].push_back(item);
+      end
+    end
+  endtask
+
+  // Snapshot, then SNAP_STATUS bits 4:3 as expected
+  task automatic a1_expect_flags(string label, logic [1:0] flags);
+    for (int i = 0; i < 9; i++) last_snapshot[i] = 'x;
+    snapshot_check(label);
+    if (last_snapshot[SNAP_STATUS][SS_OVERFLOW1:SS_OVERFLOW0] !== flags) begin
+      fail($sformatf("%s: SNAP_STATUS %h, OVERFLOW1:0 expected %b", label, last_snapshot[SNAP_STATUS], flags));
+    end
+    for (int p = 0; p < 2; p++) begin
+      if (flags[p] && last_snapshot[SNAP_DROPS0 + p] == 0) fail($sformatf("%s: the burst on port %0d counted no drop", label, p));
+    end
+  endtask
+
+  // Flags set by drops on each port alone and on both, held through traffic and a second
+  // snapshot, then cleared by the clear command; mask 0 starts from a clear
+  task automatic test_a1_overflow();
+    int crossed [2];
+    int drops [$];
+    logic [31:0] value;
+    longint start_edge;
+    string ports [4] = '{"no port", "port 0", "port 1", "both ports"};
+    string steps [5] = '{"", ", after traffic", ", second snapshot", ", after a clear", ", traffic after the clear"};
+
+    quiesce();
+    resolve_overflow[0] = 0;
+    resolve_overflow[1] = 0;
+    a1_saturate();
+    for (int mask = 0; mask < 4; mask++) begin
+      note($sformatf("A1 overflow: drops on %s", ports[mask]));
+      for (int step = 0; step < 5; step++) begin
+        if (step == 0 && mask != 0) begin
+          a1_burst(2'(mask), 60);
+          wait_resolves_sent();
+          settle();
+        end
+        if ((step == 0 && mask == 0) || step == 3) clear_counters();
+        // the copy stays readable until the next snapshot
+        if (step == 3) begin
+          ahb_read(ADDR_SNAP_STATUS, value);
+          if (value[SS_OVERFLOW1:SS_OVERFLOW0] != 2'(mask)) begin
+            fail($sformatf("A1 drops on %s: SNAP_STATUS %h after a clear, before a new snapshot", ports[mask], value));
+          end
+        end
+        // lookups and resolutions that drop nothing
+        if (step == 1 || step == 4) begin
+          set_traffic(60, 60, 15, 15);
+          core_cycles(250);
+          quiesce();
+        end
+        a1_expect_flags($sformatf("A1 drops on %s%s", ports[mask], steps[step]), step < 3 ? 2'(mask) : 2'b00);
+      end
+    end
+
+    // The clear is written at a fixed fabric edge and the burst starts one core cycle later in each
+    // trial, so the counter clear crosses the last drops of the burst. Each snapshot must show
+    // OVERFLOW0 set exactly when DROPS0 is not zero, also when the clear met the last drop.
+    note("A1 overflow: a clear at each cycle around the last drop");
+    crossed = '{0, 0};
+    for (int offset = 0; offset < 16; offset++) begin
+      @(posedge fabric_clk);
+      start_edge = fab_m;
+      core_cycles(offset);
+      a1_burst(2'b01, 60);
+      while (fab_m < start_edge + A1_CLEAR_WAIT) @(posedge fabric_clk);
+      clear_counters();
+      wait_resolves_sent();
+      settle();
+      snapshot_check($sformatf("A1 clear at offset %0d of a burst", offset));
+      crossed[last_snapshot[SNAP_DROPS0] != 0]++;
+      drops.push_back(last_snapshot[SNAP_DROPS0]);
+      if (offset > 0 && drops[offset - 1] == 0 && drops[offset] != 0) begin
+        note($sformatf("A1 overflow: DROPS0 0 at offset %0d and %0d one cycle later: the last drop met the clear", offset - 1,
+                       drops[offset]));
+      end
+    end
+    note($sformatf("A1 overflow: %0d clears after the last drop, %0d before it", crossed[0], crossed[1]));
+    if (crossed[0] == 0 || crossed[1] == 0) fail("bench: the clears did not cross the last drop of the burst");
+  endtask
+
+  // Flags set, then a core reset (kind 0), a fabric reset (1) or both (2). The flags are core state:
+  // a core reset clears them and a fabric reset keeps them. Either reset clears SNAPSHOT_VALID.
+  task automatic a1_reset_flags(int kind, logic [1:0] mask);
+    logic [31:0] value;
+    logic [1:0] expected;
+    string name;
+    string when;
+    if (kind == 0) name = "the core reset";
+    else if (kind == 1) name = "the fabric reset";
+    else name = "both resets";
+    note($sformatf("A1 overflow: %s with flags %b", name, mask));
+    quiesce();
+    resolve_overflow[0] = 0;
+    resolve_overflow[1] = 0;
+    a1_saturate();
+    for (int phase = 0; phase < 3; phase++) begin
+      if (phase == 2 && kind != 1) break;
+      if (phase != 1) clear_counters();
+      if (phase == 0) begin
+        a1_burst(mask, 60);
+        wait_resolves_sent();
+        settle();
+      end
+      if (phase == 1) begin
+        resolve_pause = 1;
+        if (kind != 1) begin
+          core_reset_hold = min_reset_ns;
+          core_reset_at = $realtime + (kind == 2 ? random_below(3000) / 1000.0 : 0.0);
+          core_reset_request = 1;
+        end
+        if (kind != 0) begin
+          fabric_reset_hold = min_reset_ns;
+          fabric_reset_at = $realtime;
+          fabric_reset_request = 1;
+        end
+        while (core_reset_request || fabric_reset_request) @(posedge fabric_clk);
+        wait_fabric_ready();
+        wait_core_ready();
+        core_cycles(12);
+        resolve_pause = 0;
+        wait_status_settled();
+        ahb_read(ADDR_STATUS, value);
+        if (value[ST_SNAP_VALID]) fail($sformatf("SNAPSHOT_VALID set after %s, STATUS %h", name, value));
+        ahb_read(ADDR_SNAP_STATUS, value);
+        if (value != 0) fail($sformatf("SNAP_STATUS reads %h after %s, before a new snapshot", value, name));
+      end
+      expected = (phase == 0 || (phase == 1 && kind == 1)) ? mask : 2'b00;
+      if (phase == 0) when = "before";
+      else if (phase == 1) when = "after";
+      else when = "clear after";
+      a1_expect_flags($sformatf("A1 %s %s", when, name), expected);
+    end
+  endtask
+
+  // The A1 reset checks of a run: one reset kind, or all three
+  task automatic test_a1_resets(int first, int last);
+    for (int kind = first; kind <= last; kind++) a1_reset_flags(kind, first == last ? (seed == 1 ? 2'(kind + 1) : 2'b11) : 2'(kind + 1));
+  endtask
+
   // Run control
 
   function automatic void finish_run();
@@ -2845,6 +3242,8 @@
                arbiters[i].forced_reads, arbiters[i].half_reads, arbiters[i].plain_reads);
     end
     if (forbid_checks > 0) $display("summary: %0d lookups checked against early update reads", forbid_checks);
+    $display("summary: A1: %0d hits offered a runner-up, %0d withheld a weak one, %0d snapshots had an overflow flag set",
+             a1_offered, a1_withheld, a1_flag_snapshots);
     if (model.limit_hits > 0) begin
       errors++;
       $display("BENCH FAIL: the order model hit its enumeration limit %0d times", model.limit_hits);
@@ -2890,6 +3289,7 @@
       resolve_history[p] = 0;
       resolve_target[p] = 0;
       lookup_holding[p] = 0;
+      lookup_directed[p] = -1;
       lookup_rate[p] = 0;
       lookup_bank[p] = -1;
       lookup_pool_percent[p] = 50;
@@ -2944,6 +3344,8 @@
       "workload": limit_ns = 30000.0;
       "core_reset": limit_ns = 80000.0;
       "updates": limit_ns = 60000.0;
+      "latency": limit_ns = 60000.0;
+      "a1_resets": limit_ns = 60000.0;
       default: limit_ns = 40000.0;
     endcase
 
@@ -2974,8 +3376,20 @@
       "fabric_reset": test_fabric_reset();
       "both_resets":  test_both_resets();
       "random":       test_random();
+      "a1_runner_up", "a1_overflow", "a1_resets": bring_up(min_reset_ns, min_reset_ns);
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // the revision A1 part of the run
+    case (test_name)
+      "conflicts", "a1_runner_up": test_a1_runner_up();
+      "latency", "a1_overflow":    test_a1_overflow();
+      "core_reset":                test_a1_resets(0, 0);
+      "fabric_reset":              test_a1_resets(1, 1);
+      "both_resets":               test_a1_resets(2, 2);
+      "a1_resets":                 test_a1_resets(0, 2);
+      default: ;
+    endcase
     quiesce();
     core_cycles(20);
     finish_run();
