# ----------------------------------------------------------------------------
# reg_replay.patch : served flag kept through a core reset
# ----------------------------------------------------------------------------
# Applied by make to a copy of rtl/ and tb/ (git apply -p1).


--- a/rtl/top/amf_reg_bridge.sv
+++ b/rtl/top/amf_reg_bridge.sv
@@ -36,7 +36,9 @@
   // ------------------------------------------------------------------ handshake
   // Request and reg_ack are the state: idle, requested, acknowledged. A new
   // access starts only after the core has dropped done for the last one,
-  // which also covers an access abandoned by a register reset.
+  // which also covers an access abandoned by a register reset. Request stays
+  // low for at least this cycle, long enough for the core to see it fall
+  // while a core reset holds done low.
   assign start  = reg_req & !request & !done_sync;
   assign finish = request & !reg_ack & done_sync;
 

--- a/rtl/top/amf_reg_file.sv
+++ b/rtl/top/amf_reg_file.sv
@@ -37,6 +37,7 @@
 
   logic        request_sync;
   logic        started;
+  logic        served;
   logic        start;
   logic        copy_clk;
   logic        copy_write;
@@ -66,20 +67,42 @@
 
   // The fields are copied into this clock in the first cycle of
   // request_sync and the access works from the copy a cycle later, so that
-  // only wires cross between the clocks. A core reset drops done, and the
-  // access is served again on the reset state.
+  // only wires cross between the clocks.
+  //
+  // Served is kept through a core reset and cleared only by the request
+  // falling, so that an access that the core carried out before the reset
+  // is never served again. The bridge holds request low for at least a cycle
+  // of reg_clk, which request_sync always sees. Done reports served, and is
+  // low while the core is in reset.
+  //
+  // An access in the first cycle of a core reset is lost to the reset and
+  // does not set served, so it is served again once the core leaves reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       started <= 1'b0;
-      done    <= 1'b0;
     end else begin
       started <= request_sync;
-      done    <= started;
     end
   end
 
-  assign start  = request_sync & !started;
-  assign access = started & !done;
+  always_ff @(posedge clk) begin
+    if (!request_sync) begin
+      served <= 1'b0;
+    end else if (access && rst_n) begin
+      served <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      done <= 1'b0;
+    end else begin
+      done <= served | access;
+    end
+  end
+
+  assign start  = request_sync & !started & !served;
+  assign access = started & !served;
 
   amf_clock_gate u_copy_gate (
     .clk         (clk),
@@ -224,9 +247,9 @@
   end
 
   // ------------------------------------------------------------------ checks
-  // The bridge takes the read data a few cycles of reg_clk after done rises,
-  // so it holds while done stays high.
-  rdata_held : assert property (@(posedge clk) disable iff (!rst_n)
-    done && $past(done) |-> $stable(core_rdata));
+  // The bridge may take the read data from the first cycle of done until
+  // request falls, through a core reset too.
+  rdata_held : assert property (@(posedge clk)
+    served && $past(served) |-> $stable(core_rdata));
 
 endmodule

--- a/tb/amf_ref_model.sv
+++ b/tb/amf_ref_model.sv
@@ -206,6 +206,8 @@
     bit [31:0] region_regs_before[NUM_REGIONS][4];
     bit        region_window_open;
     longint    region_window_end;
+    int        region_window_region;
+    int        region_window_field;
 
     // counters since core reset
     bit [31:0] count_local;
@@ -261,9 +263,17 @@
 
     // ------------------------------------------------------------ core reset
     // Everything in flight is lost. Word histories are dropped, so the next
-    // request to a word starts again from the value in host memory.
+    // request to a word starts again from the value in host memory. A region
+    // write still open may yet be carried out on the reset state, so it
+    // stays open until the bench learns that the reset cleared it.
     function void core_reset();
+      bit        open;
+      bit [31:0] value;
+      open  = region_window_open;
+      value = region_regs[region_window_region][region_window_field];
       clear_all();
+      if (open)
+        region_write_begin(region_window_region, region_window_field, value);
     endfunction
 
     function bit quiet();
@@ -296,9 +306,11 @@
     endfunction
 
     function void region_write_begin(int region, int field, bit [31:0] value);
-      region_regs_before        = region_regs;
+      region_regs_before         = region_regs;
       region_regs[region][field] = value & region_field_mask(field);
-      region_window_open        = 1;
+      region_window_open         = 1;
+      region_window_region       = region;
+      region_window_field        = field;
     endfunction
 
     function void region_write_end();
@@ -306,6 +318,12 @@
       region_window_end  = now_cycle;
     endfunction
 
+    // The last region write was carried out before a core reset, which
+    // cleared it, and is not carried out again.
+    function void region_write_cleared();
+      region_regs[region_window_region][region_window_field] = 0;
+    endfunction
+
     // ------------------------------------------------------------ histories
     function word_history history_of(bit [ADDR_W-1:0] addr, bit [WORD_W-1:0] memory_value);
       word_history history;

--- a/tb/amf_tb.sv
+++ b/tb/amf_tb.sv
@@ -49,6 +49,7 @@
 
   // ---------------------------------------------------------------- clocks and resets
   real    period_ns     = 0.833;
+  real    reg_period_ns = 10.0;
   real    clk_high_ns   = 0.416;
   real    clk_low_ns    = 0.417;
   string  test_name     = "workload_hit_storm";
@@ -231,7 +232,7 @@
 
   initial begin
     #3.3;
-    forever #5.0 reg_clk = ~reg_clk;
+    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
   end
 
   // ---------------------------------------------------------------- request generation
@@ -537,14 +538,19 @@
   end
 
   // ---------------------------------------------------------------- register port
-  bit        reg_abandon     = 0;
-  int        reg_reset_edges = 0;
-  bit        reg_prev_ack    = 0;
-  bit        reg_prev_req    = 0;
-  bit [31:0] reg_prev_rdata  = '0;
-  bit        core_reset_seen = 0;
-  int        reg_timeout     = 600;
-  int        reg_hold        = 0;
+  bit        reg_abandon      = 0;
+  int        reg_reset_edges  = 0;
+  bit        reg_prev_ack     = 0;
+  bit        reg_prev_req     = 0;
+  bit [31:0] reg_prev_rdata   = '0;
+  int        reg_timeout      = 600;
+  int        reg_hold         = 0;
+  int        core_reset_edges = 0;
+  bit        core_reset_acted = 0;
+  realtime   reset_acted_at   = 0.0;
+  realtime   reset_fell_at    = 0.0;
+  realtime   reset_rose_at    = 0.0;
+  realtime   reg_ack_rose_at  = 0.0;
 
   always @(posedge reg_clk) begin
     if (reg_rst_n !== 1'b1) begin
@@ -563,15 +569,41 @@
         fail("reg_ack rose without a request");
       if (reg_ack === 1'b0 && reg_prev_ack && reg_req === 1'b1)
         fail("reg_ack fell while reg_req was still high");
-      if (reg_ack === 1'b1 && !reg_prev_ack && core_reset_seen && rst_n !== 1'b1)
-        fail("reg_ack rose while the core was in reset");
     end
-    core_reset_seen = (rst_n !== 1'b1);
+    if (rst_n !== 1'b1 && core_reset_acted && $realtime > reset_acted_at)
+      core_reset_edges++;
     reg_prev_ack    = (reg_ack === 1'b1);
     reg_prev_req    = (reg_req === 1'b1);
     reg_prev_rdata  = reg_rdata;
   end
 
+  // A core reset acts from the first edge of clk with rst_n low. An access
+  // that the core carried out before it may still be acknowledged at the
+  // next two edges of reg_clk, while its completion crosses. An edge of
+  // reg_clk that coincides with that edge of clk is not counted, and the
+  // count is taken before reg_ack changes.
+  always @(negedge rst_n) begin
+    core_reset_acted = 0;
+    core_reset_edges = 0;
+    reset_fell_at    = $realtime;
+  end
+
+  always @(posedge clk)
+    if (rst_n !== 1'b1 && !core_reset_acted) begin
+      core_reset_acted = 1;
+      reset_acted_at   = $realtime;
+    end
+
+  always @(posedge rst_n)
+    reset_rose_at = $realtime;
+
+  always @(posedge reg_ack) begin
+    reg_ack_rose_at = $realtime;
+    if (armed && rst_n !== 1'b1 && core_reset_edges > 2)
+      fail($sformatf("reg_ack rose at edge %0d of reg_clk in a core reset, %0.3f ns after rst_n fell",
+                     core_reset_edges, $realtime - reset_fell_at));
+  end
+
   // The host drives and samples on the falling edge of reg_clk, half a
   // period away from the edge on which the port registers act.
   task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
@@ -2120,6 +2152,251 @@
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------- register access held across a core reset
+  localparam int              HELD_REGION  = 6;
+  localparam bit [ADDR_W-1:0] HELD_BASE    = 40'h10_0000_1000;
+  localparam bit [ADDR_W-1:0] HELD_LIMIT   = 40'h11_0000_FFFF;
+  localparam bit [31:0]       HELD_VALID   = 32'h8000_0011;
+  localparam int              SWEPT_REGION = 0;
+  localparam int              SWEPT_GENTH  = 1;
+  localparam int              SWEPT_READ   = 2;
+
+  function automatic int clk_cycles_of(real reg_cycles);
+    return int'($ceil(reg_cycles * reg_period_ns / period_ns));
+  endfunction
+
+  // The host keeps reg_req high from reg_ack through a core reset that
+  // falls delay cycles of reg_clk after reg_ack, and lowers it about ten
+  // cycles after the release.
+  task automatic held_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
+                             input int delay, input real length, input real offset_ns,
+                             output bit [31:0] rdata);
+    bit done;
+    reg_hold = delay + int'($ceil(length)) + 10;
+    fork
+      reg_access(write, addr, wdata, rdata, done);
+      begin
+        @(posedge reg_ack);
+        repeat (delay) @(posedge reg_clk);
+        core_reset(clk_cycles_of(length), offset_ns);
+      end
+    join
+    reg_hold = 0;
+  endtask
+
+  // Words of the high region only, which no region of this test overlaps
+  task automatic high_traffic_until_reset();
+    mix_words.delete();
+    for (int index = 0; index < 24; index++)
+      mix_words.push_back(HIGH_BASE + 40'(random_below(65536)));
+    for (int lane = 0; lane < 4; lane++) begin
+      offer_per_mille[lane] = 600;
+      lane_generator[lane]  = GEN_MIX;
+    end
+    pf_per_mille = 20;
+    pf_generator = 1;
+    @(negedge rst_n);
+    wait_cycles(2);
+    stop_generators();
+    for (int lane = 0; lane < 4; lane++)
+      lane_queue[lane].delete();
+    pf_queue.delete();
+  endtask
+
+  task automatic held_region_write(input int delay, input real length, input real offset_ns);
+    string           names[4] = '{"BASELO", "BASEHI", "LIMLO", "LIMHI"};
+    bit [ADDR_W-1:0] words[3];
+    int unsigned     requests[3];
+    bit [31:0]       data;
+
+    set_region(REGION_HIGH, HIGH_BASE, HIGH_LIMIT, 1);
+    reg_write_word(region_addr(HELD_REGION, 0), HELD_BASE[31:0]);
+    reg_write_word(region_addr(HELD_REGION, 1), {24'd0, HELD_BASE[39:32]});
+    reg_write_word(region_addr(HELD_REGION, 2), HELD_LIMIT[31:0]);
+
+    fork
+      high_traffic_until_reset();
+      begin
+        wait_cycles(60);
+        held_access(1, region_addr(HELD_REGION, 3), HELD_VALID, delay, length, offset_ns, data);
+      end
+    join
+    wait_quiet();
+
+    // region cleared and not written again
+    for (int field = 0; field < 4; field++) begin
+      reg_read_word(region_addr(HELD_REGION, field), data);
+      if (data !== 32'd0)
+        fail($sformatf("%s of region %0d reads %h after a core reset %0d reg_clk cycles after its held write of %h was acknowledged, expected 0",
+                       names[field], HELD_REGION, data, delay, HELD_VALID));
+    end
+
+    // no word of the written limit is registered
+    words = '{40'h00_0000_0040, HELD_BASE + 40'h100, {HELD_VALID[7:0], 32'd0}};
+    foreach (words[index]) begin
+      requests[index] = u_memory.count_of(words[index]);
+      send_for(index, words[index], 64'h1 << index, ST_UNREG, 1, 0);
+    end
+    wait_quiet();
+    foreach (words[index])
+      if (u_memory.count_of(words[index]) != requests[index])
+        fail($sformatf("FOR to %h reached host memory after the core reset cleared region %0d", words[index],
+                       HELD_REGION));
+    reg_expect(REG_GENTH, 32'd512);
+    check_counters();
+  endtask
+
+  task automatic held_threshold_write(input int delay, input real length, input real offset_ns,
+                                      input bit [31:0] value);
+    bit [31:0] data;
+    set_region(REGION_HIGH, HIGH_BASE, HIGH_LIMIT, 1);
+    fork
+      high_traffic_until_reset();
+      begin
+        wait_cycles(60);
+        held_access(1, REG_GENTH, value, delay, length, offset_ns, data);
+      end
+    join
+    wait_quiet();
+    reg_read_word(REG_GENTH, data);
+    if (data !== 32'd512)
+      fail($sformatf("GENTH reads %0d after a core reset %0d reg_clk cycles after its held write of %0d was acknowledged, expected 512",
+                     data, delay, value));
+    reg_expect(region_addr(REGION_HIGH, 3), 32'd0);
+    check_counters();
+  endtask
+
+  // The count read before the reset stays on reg_rdata until reg_req falls.
+  task automatic held_counter_read(input int delay, input real length, input real offset_ns);
+    bit [ADDR_W-1:0] addr;
+    bit [WORD_W-1:0] value;
+    bit [31:0]       count, data;
+    bit              changed;
+    set_region(REGION_HIGH, HIGH_BASE, HIGH_LIMIT, 1);
+    addr  = HIGH_BASE + 40'h4321;
+    value = random64() | 64'h1;
+    cache_word(addr, value);
+    for (int lane = 0; lane < 3; lane++)
+      send_tas(lane, addr, 0, ST_LOCAL, 1, 1);
+    wait_quiet();
+    count = model.count_local;
+    if (count == 0)
+      fail("no local acknowledge to count before the held read");
+
+    changed = 0;
+    fork
+      held_access(0, REG_NLOCAL, 0, delay, length, offset_ns, data);
+      begin
+        @(posedge reg_ack);
+        @(negedge reg_clk);
+        while (reg_ack === 1'b1) begin
+          if (reg_rdata !== count && !changed) begin
+            changed = 1;
+            fail($sformatf("reg_rdata of a held NLOCAL read shows %h while reg_ack is high, %h was read before the core reset",
+                           reg_rdata, count));
+          end
+          @(negedge reg_clk);
+        end
+      end
+    join
+    if (data !== count)
+      fail($sformatf("held NLOCAL read returns %h, expected %h", data, count));
+    wait_quiet();
+    check_counters();
+  endtask
+
+  // A core reset that falls anywhere from reg_req rising to past reg_ack,
+  // at phases of reg_clk that include just before its rising edge. An
+  // access acknowledged before or during the reset was carried out before
+  // it and must not be carried out again. One acknowledged after the
+  // release may have been carried out on either side of the reset.
+  task automatic swept_access(input int target, input int step, input real fall_ns, ref int outcomes[4]);
+    bit [15:0] addr;
+    bit [31:0] written, carried, again, rdata, data;
+    bit        done, acked_before, acked_during;
+
+    addr    = (target == SWEPT_REGION) ? region_addr(HELD_REGION, 3) : REG_GENTH;
+    written = (target == SWEPT_REGION) ? HELD_VALID : 32'(100 + step);
+    carried = (target == SWEPT_REGION) ? 32'd0 : (target == SWEPT_GENTH) ? 32'd512 : written;
+    again   = (target == SWEPT_READ) ? 32'd512 : written;
+    if (target == SWEPT_READ)
+      reg_write_word(REG_GENTH, written);
+
+    reg_hold = 2;
+    fork
+      reg_access(target != SWEPT_READ, addr, written, rdata, done);
+      begin
+        @(posedge reg_req);
+        #(fall_ns) rst_n = 1'b0;
+        #(4.5 * reg_period_ns) rst_n = 1'b1;
+      end
+    join
+    reg_hold = 0;
+    if (!done)
+      return;
+
+    acked_before = reg_ack_rose_at < reset_fell_at;
+    acked_during = !acked_before && reg_ack_rose_at < reset_rose_at;
+    if (target == SWEPT_READ)
+      data = rdata;
+    else
+      reg_read_word(addr, data);
+    if (data !== carried && (acked_before || acked_during || data !== again))
+      fail($sformatf("%s %h with a core reset %0.1f ns after reg_req rose and reg_ack %s: %s %h, expected %h",
+                     target == SWEPT_READ ? "read of" : "write of", addr, fall_ns,
+                     acked_before ? "before it" : acked_during ? "in it" : "after it",
+                     target == SWEPT_READ ? "returns" : "reads", data, carried));
+    outcomes[acked_before ? 0 : acked_during ? 1 : (data === carried) ? 2 : 3]++;
+
+    // region state through the ports
+    if (target == SWEPT_REGION) begin
+      if (data === carried)
+        model.region_write_cleared();
+      send_for(0, 40'h08_0000_0000, 64'h1 << step, ANY_STATUS);
+      wait_quiet();
+      if (data !== carried)
+        clear_region(HELD_REGION);
+    end
+  endtask
+
+  task automatic test_reg_held_reset();
+    int      delays[3] = '{2, 3, 5};
+    int      outcomes[4] = '{default: 0};
+    realtime requested_at;
+    real     latency;
+    int      steps;
+    longint  start_cycle;
+    u_memory.set_latency(10, 40);
+
+    // held region and threshold writes
+    foreach (delays[index]) begin
+      held_region_write(delays[index], 6.0 + 0.5 * index, 0.19 + 0.21 * index);
+      held_threshold_write(delays[index], 7.0 - 0.5 * index, 0.52 - 0.13 * index, 32'(100 - 31 * index));
+    end
+
+    // reset anywhere in an access
+    fork
+      reg_write_word(REG_GENTH, 32'd512);
+      begin
+        @(posedge reg_req);
+        requested_at = $realtime;
+        @(posedge reg_ack);
+        latency = $realtime - requested_at;
+      end
+    join
+    steps       = int'((latency + 1.5 * reg_period_ns) / 2.5) + 1;
+    start_cycle = cycle;
+    for (int step = 0; step < steps; step++)
+      swept_access(step % 3, step, 0.5 * reg_period_ns - 0.4 + 2.5 * step, outcomes);
+    $display("reset sweep: %0d accesses in %0d cycles, reg_ack before the reset %0d, in it %0d, after it %0d (carried out before it %0d, after it %0d)",
+             steps, cycle - start_cycle, outcomes[0], outcomes[1], outcomes[2] + outcomes[3], outcomes[2], outcomes[3]);
+    if (outcomes[0] == 0 || outcomes[2] + outcomes[3] == 0)
+      fail("reset sweep did not reach both sides of reg_ack");
+
+    // held read
+    held_counter_read(3, 6.5, 0.37);
+  endtask
+
   // ---------------------------------------------------------------- memory errors and back-pressure
   task automatic test_memory_errors();
     bit [ADDR_W-1:0] addr, first_words[$];
@@ -2257,8 +2534,12 @@
       "puts_fences":                test_puts_fences();
       "regions_errors":             test_regions_errors();
       "registers":                  test_registers();
-      "core_reset":                 test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_reg_held_reset();
+      end
       "reg_reset":                  test_reg_reset();
+      "reg_held_reset":             test_reg_held_reset();
       "memory_errors_backpressure": test_memory_errors();
       "random_mix":                 test_random_mix();
       default:                      fail($sformatf("no test named %s", test_name));
