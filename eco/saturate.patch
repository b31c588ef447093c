Saturation ECO: REQ_COUNT, MISS_COUNT and BEAT_COUNT hold at 0xFFFF_FFFF

Each counter's increment is gated by "not all ones", so an event at all ones
leaves the counter there. The core reset, COUNT_EN and the snapshot read are
unchanged. The testbench gains the saturate run and its deposit wrapper.
Apply from the repository's root with patch -p1 or git apply. The diff was
written by git diff from the released tree with the edits in place.

diff --git a/doc/interface.rst b/doc/interface.rst
index 1691c42..ec176cd 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -567,17 +567,17 @@ The APB3 registers run on ``pclk``. ``apb_paddr`` is a byte address. Unused bits
      - ``REQ_COUNT``
      - RO
      - 0
-     - requests accepted, 32 bits, wrapping
+     - requests accepted, 32 bits, saturating
    * - 0x18
      - ``MISS_COUNT``
      - RO
      - 0
-     - header fills, 32 bits, wrapping
+     - header fills, 32 bits, saturating
    * - 0x1C
      - ``BEAT_COUNT``
      - RO
      - 0
-     - beats taken on the L2 return port, header fills and bodies, 32 bits, wrapping
+     - beats taken on the L2 return port, header fills and bodies, 32 bits, saturating
 
 Transfers end with ``apb_pslverr`` high, no effect and read data 0 in these cases: an address that is not in the table or not word aligned, a ``FLUSH`` write or a counter read while the core is in reset, and a PLL word write while the reference side is in reset. A write to ``STATUS``, ``REQ_COUNT``, ``MISS_COUNT`` or ``BEAT_COUNT`` is ignored and completes without error, also while the core is in reset. Every transfer except a PLL word write and a counter read completes after at most two wait states.
 
@@ -587,6 +587,8 @@ Transfers end with ``apb_pslverr`` high, no effect and read data 0 in these case
 
 ``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` are the counters. They live in the core and are cleared by the core reset. A read asks the core for a snapshot and holds ``apb_pready`` low until the snapshot arrives, within 16 ``pclk`` cycles. The value is the count at some core cycle between the start and the end of the read. If the core is in reset when the read starts, or enters reset before the snapshot arrives, the read ends with ``apb_pslverr`` and 0.
 
+A counter that has reached 0xFFFF_FFFF holds that value, and further events leave it there until a core reset clears it. A read of 0xFFFF_FFFF therefore means that the capture overflowed: the counter has seen at least that many events since the core reset, and the true number is not known.
+
 ``BEAT_COUNT`` counts every cycle in which the core takes a beat, that is every cycle with ``l2_rsp_valid`` high while the core is out of reset, whether the beat is a header fill or a body. A beat is in the count from the second core edge after the edge that captures it. Multiplied by 64, the count gives the bytes that the L2 has returned.
 
 Cache flush
diff --git a/rtl/txd_csr.sv b/rtl/txd_csr.sv
index 749e206..864a35a 100644
--- a/rtl/txd_csr.sv
+++ b/rtl/txd_csr.sv
@@ -85,11 +85,11 @@ module txd_csr (
     end
   end
 
-  // event counters
+  // saturating event counters
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       req_count <= '0;
-    end else if (count_en_core && req_event_q) begin
+    end else if (count_en_core && req_event_q && req_count != '1) begin
       req_count <= req_count + 1'b1;
     end
   end
@@ -97,7 +97,7 @@ module txd_csr (
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       miss_count <= '0;
-    end else if (count_en_core && miss_event_q) begin
+    end else if (count_en_core && miss_event_q && miss_count != '1) begin
       miss_count <= miss_count + 1'b1;
     end
   end
@@ -105,7 +105,7 @@ module txd_csr (
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       beat_count <= '0;
-    end else if (count_en_core && beat_event_q) begin
+    end else if (count_en_core && beat_event_q && beat_count != '1) begin
       beat_count <= beat_count + 1'b1;
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index eb0c7af..4dee925 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,6 +21,8 @@ Files
      - APB3 master with wait-state count and abort on ``presetn``
    * - ``txd_top_tb.sv``
      - top-level testbench: clocks, resets, request driver, scoreboard, texel sinks, port checks and the runs
+   * - ``txd_top_sat_tb.sv``
+     - wrapper of the top-level testbench that loads the RTL's counter registers for the ``saturate`` run
    * - ``txd_lane_tb.sv``
      - lane testbench: link driver with staging accounting, texel checks and the runs
 
@@ -38,6 +40,8 @@ Run from the top of the repository, because the benches read ``tests/cases/`` wi
      tb/txd_l2_model.sv tb/txd_apb_master.sv tb/txd_top_tb.sv
    build/tb_top/Vtxd_top_tb +test=workload +period_ns=26.042
 
+The ``saturate`` run needs ``tb/txd_top_sat_tb.sv`` after the other files and ``--top-module txd_top_sat_tb``. Every other top run passes with either top.
+
 The lane bench needs the same files without ``models/txd_pll.sv``, ``txd_l2_model.sv`` and ``txd_apb_master.sv``, with ``--top-module txd_lane_tb``, and runs with ``+period_ns=0.943``.
 
 .. list-table::
@@ -56,7 +60,7 @@ The lane bench needs the same files without ``models/txd_pll.sv``, ``txd_l2_mode
    * - ``+watchdog_us=N``
      - simulated time after which the run fails (default 200 for the top, 100 for the lane)
 
-On the RTL, in the sign-off bench check with Verilator 5.046, the twelve top runs (the eleven below and ``random +seed=2``) took 2.9 s together and the five lane runs (``random`` with seeds 1 and 2) 0.15 s. Each top run simulates between 5 and 28 us.
+On the RTL, in the sign-off bench check with Verilator 5.046, the twelve top runs (the eleven below other than ``saturate``, and ``random +seed=2``) took 2.9 s together and the five lane runs (``random`` with seeds 1 and 2) 0.15 s. Each top run simulates between 5 and 28 us.
 
 Top-level runs
 --------------
@@ -89,6 +93,8 @@ The bench starts every run with all three resets low, releases ``ref_rst_n`` and
      - ``ref_rst_n`` alone for 4 ref cycles in mid-traffic, once with the reset words and once after a ``PLL_DIV`` write. ``ref_rst_n`` held low while PLL word writes end with ``PSLVERR`` and ``REF_READY`` and ``CORE_READY`` read 0. The core must be reset, the words must read 55 and 6, and a ``PLL_BAND`` write started in the first pclk cycle after the reset must either end with ``PSLVERR`` and leave 6 or complete and read back. Then ``ref_rst_n`` in each pclk cycle of a ``PLL_DIV`` write, from the setup phase to two cycles after ``PREADY``: the words must read 55 and 6 afterwards, and the core clock must match.
    * - ``reset_all``
      - All three resets together at their minimum lengths in mid-traffic, twice. An APB read in the first pclk cycle after ``presetn`` rises, a request pending through the reset, registers at their reset values afterwards.
+   * - ``saturate``
+     - The three counters hold at 0xFFFF_FFFF. The wrapper deposits a value a few events below all ones into each counter register, and the run checks every counter after each cold request against its own count (requests accepted, header fetches and beats sent by the L2 model, held at all ones). It then checks that a counter at all ones and one just below it do not move while ``COUNT_EN`` is 0, that writes to a counter at all ones are ignored, and that counting resumes and saturates when ``COUNT_EN`` is set again. For each counter, 128 snapshot reads start from 47 core cycles before to 80 core cycles after the two events that take it from 0xFFFF_FFFE to all ones and past it (two hits, two fills after a flush, or the two beats of a raw pair). Each read must return 0xFFFF_FFFE or 0xFFFF_FFFF, both values must be seen, and a read afterwards must return all ones. Last, a core reset clears the saturated counters, and they count the next requests from 0.
    * - ``random``
      - With ``+seed=N``: case set ``random``, then superblocks of every kind, random latencies, stalls, gaps and backpressure, with core resets, flushes and new superblocks at random points.
 
@@ -151,6 +157,8 @@ Case coverage
      - ``backpressure``, ``random``; lane ``backpressure``
    * - registers, unmapped addresses, counters, flush during traffic and during a fill
      - ``apb``
+   * - counters holding at all ones, across ``COUNT_EN`` changes, a snapshot read and a core reset
+     - ``saturate``
    * - PLL word writes during traffic, core held until lock is stable
      - ``pll``
    * - ``rst_n`` alone, in each cycle of a two-beat response, at a header fetch, request in the first cycle after
@@ -166,11 +174,12 @@ Limits of the benches
 ---------------------
 
 * Shifting (``scan_en`` high) and the scan chains are not exercised here. The ``pll`` run uses ``scan_clk`` only as the functional core clock through the bypass.
-* Counter wrap-around, the effect of a ``FLUSH`` write while a flush is busy (only its completion without error is checked), and the window of 4 core cycles after a ``COUNT_EN`` change or a ``FLUSH`` write are not checked, because the order there is free or the count would take too long.
+* The effect of a ``FLUSH`` write while a flush is busy (only its completion without error is checked), and the window of 4 core cycles after a ``COUNT_EN`` change or a ``FLUSH`` write are not checked, because the order there is free.
+* A counter reaches all ones only through a deposit, because 2\ :sup:`32` events would take hours of simulation. ``txd_top_sat_tb`` writes the RTL's registers ``u_ctl.u_csr.req_count``, ``miss_count`` and ``beat_count`` of ``dut`` at a falling core clock edge, while the block is idle. Netlists have no such names, so the ``saturate`` run is for the RTL only, and it is not among the sign-off's runs, whose bench must not reach inside the design. The simulators accept a write to a register of an ``always_ff`` from the wrapper, and one of them warns of a second writer.
 * ``BEAT_COUNT`` is checked in the ``apb`` run alone. The ``presetn`` sweep of ``reset_apb`` reads ``REQ_COUNT`` only, through the snapshot handshake that the three counters share.
 * The L2 model waits for the second credit of a two-beat response before it sends the first beat, and counts the cycles that it waits. The rate at L2 latencies above 54 cycles is not measured.
 * The PLL runs use DIV values of 54 and 55 only, because the design is timed for 55 at most.
-* A stale tag word in the tag memories after a reset is met only where the simulator fills memories at random, as in the gate-level runs, because the bench does not reach inside the design.
+* A stale tag word in the tag memories after a reset is met only where the simulator fills memories at random, as in the gate-level runs, because the bench does not reach inside the design outside the ``saturate`` run.
 * ``l2_rst_n`` may fall a few cycles before the lanes stop ``tex_valid``. The bench allows 4 cycles, and the RTL showed 2 in ``reset_ref``.
 
 Surviving mutants
diff --git a/tb/txd_top_sat_tb.sv b/tb/txd_top_sat_tb.sv
new file mode 100644
index 0000000..aed2089
--- /dev/null
+++ b/tb/txd_top_sat_tb.sv
@@ -0,0 +1,22 @@
+// Counter deposit wrapper of the top testbench
+
+`timescale 1ns/1ps
+
+module txd_top_sat_tb;
+
+  txd_top_tb bench ();
+
+  // Load the RTL's counter register that the bench asks for. Only the saturate run asks, because
+  // counting to all ones through the ports would take 2^32 events.
+  always @(negedge bench.core_clk) begin
+    if (bench.deposit_valid && !bench.deposit_done) begin
+      case (bench.deposit_which)
+        0: bench.dut.u_ctl.u_csr.req_count = bench.deposit_value;
+        1: bench.dut.u_ctl.u_csr.miss_count = bench.deposit_value;
+        default: bench.dut.u_ctl.u_csr.beat_count = bench.deposit_value;
+      endcase
+      bench.deposit_done = 1'b1;
+    end
+  end
+
+endmodule
diff --git a/tb/txd_top_tb.sv b/tb/txd_top_tb.sv
index 93b8190..d7020f3 100644
--- a/tb/txd_top_tb.sv
+++ b/tb/txd_top_tb.sv
@@ -2032,6 +2032,229 @@ module txd_top_tb;
     join_none
   end
 
+  //--------------------------------------------------------------------------
+  // saturation
+
+  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
+  localparam int REQ_REGISTER = 0;
+  localparam int MISS_REGISTER = 1;
+  localparam int BEAT_REGISTER = 2;
+
+  // Deposit request, taken by the wrapper txd_top_sat_tb at a falling core clock edge. The plain bench
+  // has no wrapper, so a deposit there fails.
+  bit deposit_valid = 1'b0;
+  bit deposit_done = 1'b0;
+  int deposit_which = 0;
+  logic [31:0] deposit_value = '0;
+
+  task automatic deposit_count(input int which, input logic [31:0] value);
+    @(posedge core_clk);
+    deposit_which = which;
+    deposit_value = value;
+    deposit_done = 1'b0;
+    deposit_valid = 1'b1;
+    repeat (2) @(posedge core_clk);
+    deposit_valid = 1'b0;
+    if (!deposit_done)
+      fail("no counter deposit taken: run saturate with the top txd_top_sat_tb");
+  endtask
+
+  function automatic logic [7:0] counter_address(input int which);
+    return which == REQ_REGISTER ? REQ_COUNT : (which == MISS_REGISTER ? MISS_COUNT : BEAT_COUNT);
+  endfunction
+
+  function automatic string counter_name(input int which);
+    return which == REQ_REGISTER ? "REQ_COUNT" : (which == MISS_REGISTER ? "MISS_COUNT" : "BEAT_COUNT");
+  endfunction
+
+  // events of each counter as the bench sees them
+  function automatic longint counter_events(input int which);
+    return which == REQ_REGISTER ? accepted_total :
+           (which == MISS_REGISTER ? longint'(u_l2.header_fetches) : longint'(u_l2.beats_sent));
+  endfunction
+
+  function automatic logic [31:0] saturated(input logic [31:0] start, input longint events);
+    longint sum;
+    sum = longint'(start) + events;
+    return sum >= longint'(ALL_ONES) ? ALL_ONES : 32'(sum);
+  endfunction
+
+  // Own counts: the value each counter started from and its events at that moment
+  logic [31:0] count_start [3];
+  longint events_start [3];
+
+  task automatic restart_count(input int which, input logic [31:0] value);
+    count_start[which] = value;
+    events_start[which] = counter_events(which);
+  endtask
+
+  // Deposit every counter close to all ones with the block idle, and read each back
+  task automatic deposit_all(input logic [31:0] values [3]);
+    for (int which = 0; which < 3; which++) begin
+      deposit_count(which, values[which]);
+      restart_count(which, values[which]);
+      apb_expect(counter_address(which), values[which], ALL_ONES);
+    end
+  endtask
+
+  // Compare each counter with its own count; counted tells whether COUNT_EN was set
+  task automatic expect_counts(input bit counted, input string where);
+    logic [31:0] data;
+    logic [31:0] expected;
+    for (int which = 0; which < 3; which++) begin
+      expected = counted ? saturated(count_start[which], counter_events(which) - events_start[which]) : count_start[which];
+      apb_read(counter_address(which), data);
+      if (data !== expected)
+        fail($sformatf("%s %s: read %h, expected %h (start %h, %0d events)", counter_name(which), where, data,
+                       expected, count_start[which], counter_events(which) - events_start[which]));
+    end
+  endtask
+
+  // Send the events that take a counter from all ones less one to all ones and past it, and start a
+  // snapshot read a number of core cycles before them (a negative delay starts the read after them).
+  // The read must give one of those two values.
+  task automatic snapshot_at_saturation(input int which, input int delay, input logic [41:0] first,
+                                        input logic [41:0] second, input int requests, output logic [31:0] data);
+    deposit_count(which, ALL_ONES - 1);
+    fork
+      begin
+        if (delay > 0)
+          core_cycles(delay);
+        for (int i = 0; i < requests; i++)
+          send(i == 0 ? first : second, 3'(i));
+      end
+      begin
+        if (delay < 0)
+          core_cycles(-delay);
+        apb_read(counter_address(which), data);
+      end
+    join
+    wait_idle(10000);
+    if (data !== ALL_ONES - 1 && data !== ALL_ONES)
+      fail($sformatf("%s read %h with the events sent %0d core cycles after the read began, expected %h or %h",
+                     counter_name(which), data, delay, ALL_ONES - 1, ALL_ONES));
+    apb_expect(counter_address(which), ALL_ONES, ALL_ONES);
+  endtask
+
+  // Saturation of the three counters, from deposits close to all ones
+  task automatic run_saturate();
+    logic [41:0] raw;
+    logic [41:0] cold;
+    logic [31:0] data;
+    logic [31:0] near [3];
+    int below;
+    int held;
+
+    u_l2.header_latency_min = 10;
+    u_l2.header_latency_max = 10;
+    u_l2.data_latency_min = 10;
+    u_l2.data_latency_max = 10;
+    make_pool(8, 700);
+    raw = header_index(720, 8'hD0);
+    make_raw_superblock(raw);
+    foreach (pool[i])
+      send(pool[i], 3'(i));
+    send(raw, 3'd0);
+    wait_idle(10000);
+    apb_write(CTRL, 1);
+    repeat (4) @(posedge pclk);
+
+    // Counted events carry each counter to all ones, where it holds.
+    near = '{ALL_ONES - 3, ALL_ONES - 2, ALL_ONES - 5};
+    deposit_all(near);
+    for (int i = 0; i < 8; i++) begin
+      cold = header_index(740 + i, 8'hE0 + i);
+      make_half_superblock(cold);
+      send(cold, 3'(i));
+      wait_idle(10000);
+      expect_counts(1'b1, $sformatf("after %0d cold requests", i + 1));
+    end
+    send(pool[0], 3'd1);
+    send(raw, 3'd2);
+    wait_idle(10000);
+    expect_counts(1'b1, "after hits at all ones");
+    $display("[%0t] saturation: all three counters hold at all ones after %0d requests, %0d misses, %0d beats", $time,
+             counter_events(REQ_REGISTER) - events_start[REQ_REGISTER],
+             counter_events(MISS_REGISTER) - events_start[MISS_REGISTER],
+             counter_events(BEAT_REGISTER) - events_start[BEAT_REGISTER]);
+
+    // COUNT_EN low at all ones and just below it, then set again
+    apb_write(CTRL, 0);
+    repeat (4) @(posedge pclk);
+    for (int which = 0; which < 3; which++)
+      restart_count(which, ALL_ONES);
+    cold = header_index(760, 8'hE8);
+    make_half_superblock(cold);
+    send(cold, 3'd0);
+    send(raw, 3'd3);
+    wait_idle(10000);
+    expect_counts(1'b0, "at all ones with COUNT_EN low");
+    apb_write(REQ_COUNT, 0);
+    apb_write(MISS_COUNT, 0);
+    apb_write(BEAT_COUNT, 0);
+    expect_counts(1'b0, "at all ones after writes");
+    near = '{ALL_ONES - 1, ALL_ONES - 1, ALL_ONES - 2};
+    deposit_all(near);
+    cold = header_index(761, 8'hE9);
+    make_half_superblock(cold);
+    send(cold, 3'd1);
+    send(raw, 3'd4);
+    wait_idle(10000);
+    expect_counts(1'b0, "below all ones with COUNT_EN low");
+    apb_write(CTRL, 1);
+    repeat (4) @(posedge pclk);
+    for (int which = 0; which < 3; which++)
+      restart_count(which, near[which]);
+    for (int i = 0; i < 3; i++) begin
+      cold = header_index(762 + i, 8'hEA + i);
+      make_half_superblock(cold);
+      send(cold, 3'(i));
+      send(raw, 3'(5 + i));
+      wait_idle(10000);
+      expect_counts(1'b1, $sformatf("after COUNT_EN set again and %0d cold requests", i + 1));
+    end
+    $display("[%0t] saturation: COUNT_EN changes at and below all ones passed", $time);
+
+    // snapshot reads across the moment of saturation
+    for (int which = 0; which < 3; which++) begin
+      below = 0;
+      held = 0;
+      for (int delay = -80; delay < 48; delay++) begin
+        if (which == MISS_REGISTER)
+          flush_and_wait();
+        if (which == REQ_REGISTER)
+          snapshot_at_saturation(which, delay, pool[(delay + 80) % 8], pool[(delay + 80) % 8], 2, data);
+        else if (which == MISS_REGISTER)
+          snapshot_at_saturation(which, delay, pool[2 * ((delay + 80) % 4)], pool[2 * ((delay + 80) % 4) + 1], 2, data);
+        else
+          snapshot_at_saturation(which, delay, raw, raw, 1, data);
+        if (data === ALL_ONES)
+          held++;
+        else
+          below++;
+      end
+      $display("[%0t] saturation: %s snapshots %0d below all ones, %0d at all ones", $time, counter_name(which), below, held);
+      if (below == 0 || held == 0)
+        fail($sformatf("%s snapshots did not straddle the moment of saturation", counter_name(which)));
+    end
+
+    // A core reset clears a saturated counter, which then counts from 0.
+    for (int which = 0; which < 3; which++)
+      apb_expect(counter_address(which), ALL_ONES, ALL_ONES);
+    pulse_rst_n(16);
+    wait_status(32'h2, 32'h2, 100);
+    for (int which = 0; which < 3; which++)
+      restart_count(which, 0);
+    expect_counts(1'b1, "after a core reset");
+    apb_expect(CTRL, 1, ALL_ONES);
+    for (int i = 0; i < 4; i++)
+      send(pool[i], 3'(i));
+    send(raw, 3'd6);
+    wait_idle(10000);
+    expect_counts(1'b1, "counting again after a core reset");
+    $display("[%0t] saturation: core reset at all ones passed", $time);
+  endtask
+
   //--------------------------------------------------------------------------
   // main
 
@@ -2065,6 +2288,7 @@ module txd_top_tb;
         run_reset_all();
       end
       "random": run_random();
+      "saturate": run_saturate();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
