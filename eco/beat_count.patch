Beat counter ECO: BEAT_COUNT at APB address 0x1C

The register counts the beats that the core takes on the L2 return port,
header fills and bodies, and is read through the counter snapshot.
Apply from the repository's root with patch -p1 or git apply. The diff was
written by git diff from the released tree with the edits in place.

diff --git a/doc/integration.rst b/doc/integration.rst
index 0fa347e..392aa69 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -452,6 +452,21 @@ L2 far-side reset
 
 ``l2_rst_n`` is low whenever the block's core is in reset, which includes a PLL word change and a loss of lock. While it is low, the L2 port must drop every response that it holds for the block and every credit that it holds. It must also discard the responses of every request that it accepted before ``l2_rst_n`` rose, including any that would return afterwards, and send no beat until it receives a new credit. Without this, an old beat can answer a new request.
 
+Beat counter
+------------
+
+This version of the block adds the register ``BEAT_COUNT`` at APB address 0x1C to release 1.2, as an ECO of the routed design. It counts the beats that the block takes from the L2, header fills and bodies alike, so that a driver's performance tools can measure the L2 traffic that a surface costs. Each beat is one 64-byte line, so the bytes returned are 64 times the count. The interface document gives its rules in section "Registers".
+
+These things change for the driver:
+
+* A read of 0x1C, which ended with ``apb_pslverr`` in release 1.2, returns the count. It waits for the core's snapshot as a read of ``REQ_COUNT`` or ``MISS_COUNT`` does, within 16 ``pclk`` cycles, and ends with ``apb_pslverr`` and 0 while the core is in reset.
+* A write to 0x1C, which ended with ``apb_pslverr`` in release 1.2, is ignored and completes without error.
+* ``CTRL.COUNT_EN`` starts and stops the beat count together with the other two counts, and a core reset clears all three. A PLL word change resets the core, so it clears them too.
+
+The counters cannot be cleared by a write. To measure one surface, read ``BEAT_COUNT`` before and after its requests and take the difference modulo 2\ :sup:`32`.
+
+Nothing changes for integration. The ECO adds no port and moves no pin, and it changes only logic inside the top, so the port table, the abstract's pins, the pins of the timing models, the clocks, the port budgets and the reset sequence in these notes stand as they are. The top's netlist, parasitics and layout are those of the ECO database. The figures in these notes were measured on release 1.2, before the ECO.
+
 Views
 -----
 
diff --git a/doc/interface.rst b/doc/interface.rst
index 0987bd4..ec9c2f1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -542,7 +542,7 @@ The APB3 registers run on ``pclk``. ``apb_paddr`` is a byte address. Unused bits
      - ``CTRL``
      - RW
      - 0
-     - bit 0 ``COUNT_EN``: the request and miss counters count while it is 1
+     - bit 0 ``COUNT_EN``: the request, miss and beat counters count while it is 1
    * - 0x04
      - ``FLUSH``
      - W
@@ -573,14 +573,21 @@ The APB3 registers run on ``pclk``. ``apb_paddr`` is a byte address. Unused bits
      - RO
      - 0
      - header fills, 32 bits, wrapping
+   * - 0x1C
+     - ``BEAT_COUNT``
+     - RO
+     - 0
+     - beats taken on the L2 return port, header fills and bodies, 32 bits, wrapping
 
-Transfers end with ``apb_pslverr`` high, no effect and read data 0 in these cases: an address that is not in the table or not word aligned, a ``FLUSH`` write or a counter read while the core is in reset, and a PLL word write while the reference side is in reset. A write to ``STATUS``, ``REQ_COUNT`` or ``MISS_COUNT`` is ignored and completes without error. Every transfer except a PLL word write and a counter read completes after at most two wait states.
+Transfers end with ``apb_pslverr`` high, no effect and read data 0 in these cases: an address that is not in the table or not word aligned, a ``FLUSH`` write or a counter read while the core is in reset, and a PLL word write while the reference side is in reset. A write to ``STATUS``, ``REQ_COUNT``, ``MISS_COUNT`` or ``BEAT_COUNT`` is ignored and completes without error, also while the core is in reset. Every transfer except a PLL word write and a counter read completes after at most two wait states.
 
-``CTRL`` is cleared by ``presetn``. A change of ``COUNT_EN`` reaches the core within 4 core cycles after the write completes, and a request accepted in that window may or may not be counted.
+``CTRL`` is cleared by ``presetn``. A change of ``COUNT_EN`` reaches the core within 4 core cycles after the write completes, and a request accepted or a beat taken in that window may or may not be counted.
 
 ``STATUS`` reads each bit through a two-flop synchronizer on ``pclk``. ``LOCK`` is the PLL's lock output. ``CORE_READY`` is 1 when the core is out of reset. ``REF_READY`` is 1 when the reference side is out of reset. ``FLUSH_BUSY`` is 1 from the end of a ``FLUSH`` write that starts a flush until the core has completed it, as described below.
 
-``REQ_COUNT`` and ``MISS_COUNT`` live in the core and are cleared by the core reset. A read asks the core for a snapshot and holds ``apb_pready`` low until the snapshot arrives, within 16 ``pclk`` cycles. The value is the count at some core cycle between the start and the end of the read. If the core is in reset when the read starts, or enters reset before the snapshot arrives, the read ends with ``apb_pslverr`` and 0.
+``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` are the counters. They live in the core and are cleared by the core reset. A read asks the core for a snapshot and holds ``apb_pready`` low until the snapshot arrives, within 16 ``pclk`` cycles. The value is the count at some core cycle between the start and the end of the read. If the core is in reset when the read starts, or enters reset before the snapshot arrives, the read ends with ``apb_pslverr`` and 0.
+
+``BEAT_COUNT`` counts every cycle in which the core takes a beat, that is every cycle with ``l2_rsp_valid`` high while the core is out of reset, whether the beat is a header fill or a body. A beat is in the count from the second core edge after the edge that captures it. Multiplied by 64, the count gives the bytes that the L2 has returned.
 
 Cache flush
 ~~~~~~~~~~~
diff --git a/rtl/txd_apb.sv b/rtl/txd_apb.sv
index 839c39e..3d2abba 100644
--- a/rtl/txd_apb.sv
+++ b/rtl/txd_apb.sv
@@ -28,6 +28,7 @@ module txd_apb
   output logic                  count_en,
   output logic                  snap_req,
   output logic                  snap_sel_miss,
+  output logic                  snap_sel_beat,
   input  logic                  snap_ack,
   input  logic [31:0]           snap_count,
   output logic                  flush_req,
@@ -64,6 +65,7 @@ module txd_apb
   logic [BAND_W-1:0] band_copy;
   logic snap_req_q;
   logic snap_sel_miss_q;
+  logic snap_sel_beat_q;
   logic flush_want_q;
   logic flush_req_q;
 
@@ -75,6 +77,7 @@ module txd_apb
   logic is_status;
   logic is_req_count;
   logic is_miss_count;
+  logic is_beat_count;
   logic is_pll;
   logic is_count;
   logic mapped;
@@ -147,8 +150,9 @@ module txd_apb
   assign is_status = (apb_paddr == REG_STATUS);
   assign is_req_count = (apb_paddr == REG_REQ_COUNT);
   assign is_miss_count = (apb_paddr == REG_MISS_COUNT);
+  assign is_beat_count = (apb_paddr == REG_BEAT_COUNT);
   assign is_pll = is_div || is_band;
-  assign is_count = is_req_count || is_miss_count;
+  assign is_count = is_req_count || is_miss_count || is_beat_count;
   assign mapped = is_ctrl || is_flush || is_pll || is_status || is_count;
 
   assign ref_ok = ref_rst_apb_n && ref_ready_apb;
@@ -302,6 +306,7 @@ module txd_apb
   always_ff @(posedge pclk) begin
     if (snap_issue) begin
       snap_sel_miss_q <= is_miss_count;
+      snap_sel_beat_q <= is_beat_count;
     end
   end
 
@@ -333,6 +338,7 @@ module txd_apb
   assign pll_sel_band = pll_sel_band_q;
   assign snap_req = snap_req_q;
   assign snap_sel_miss = snap_sel_miss_q;
+  assign snap_sel_beat = snap_sel_beat_q;
   assign flush_req = flush_req_q;
 
 endmodule
diff --git a/rtl/txd_csr.sv b/rtl/txd_csr.sv
index 6ad703f..749e206 100644
--- a/rtl/txd_csr.sv
+++ b/rtl/txd_csr.sv
@@ -6,8 +6,10 @@ module txd_csr (
   input  logic        count_en,
   input  logic        count_req,
   input  logic        count_miss,
+  input  logic        beat_taken,
   input  logic        snap_req,
   input  logic        snap_sel_miss,
+  input  logic        snap_sel_beat,
   output logic        snap_ack,
   output logic [31:0] snap_count,
   input  logic        flush_req,
@@ -29,8 +31,10 @@ module txd_csr (
   logic ready_q;
   logic req_event_q;
   logic miss_event_q;
+  logic beat_event_q;
   logic [31:0] req_count;
   logic [31:0] miss_count;
+  logic [31:0] beat_count;
   logic snap_ack_q;
   logic [31:0] snap_count_q;
   flush_state_t flush_state;
@@ -73,9 +77,11 @@ module txd_csr (
     if (!core_rst_n) begin
       req_event_q <= 1'b0;
       miss_event_q <= 1'b0;
+      beat_event_q <= 1'b0;
     end else begin
       req_event_q <= count_req;
       miss_event_q <= count_miss;
+      beat_event_q <= beat_taken;
     end
   end
 
@@ -96,9 +102,17 @@ module txd_csr (
     end
   end
 
-  // Take the snapshot and acknowledge. snap_sel_miss is held by the APB side
-  // while snap_req is high, and snap_count_q has no reset so that a core reset
-  // cannot change it while the APB side samples it.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      beat_count <= '0;
+    end else if (count_en_core && beat_event_q) begin
+      beat_count <= beat_count + 1'b1;
+    end
+  end
+
+  // Take the snapshot and acknowledge. snap_sel_miss and snap_sel_beat are
+  // held by the APB side while snap_req is high, and snap_count_q has no reset
+  // so that a core reset cannot change it while the APB side samples it.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       snap_ack_q <= 1'b0;
@@ -111,7 +125,7 @@ module txd_csr (
 
   always_ff @(posedge clk) begin
     if (ready_q && snap_req_core && !snap_ack_q) begin
-      snap_count_q <= snap_sel_miss ? miss_count : req_count;
+      snap_count_q <= snap_sel_beat ? beat_count : (snap_sel_miss ? miss_count : req_count);
     end
   end
 
diff --git a/rtl/txd_ctl.sv b/rtl/txd_ctl.sv
index 1dff5aa..937c882 100644
--- a/rtl/txd_ctl.sv
+++ b/rtl/txd_ctl.sv
@@ -30,7 +30,8 @@ module txd_ctl
   output logic                  flush_start,
   input  logic                  flush_busy,
   input  logic                  count_req,
-  input  logic                  count_miss
+  input  logic                  count_miss,
+  input  logic                  beat_taken
 );
 
   logic pll_req;
@@ -42,6 +43,7 @@ module txd_ctl
   logic count_en;
   logic snap_req;
   logic snap_sel_miss;
+  logic snap_sel_beat;
   logic snap_ack;
   logic [31:0] snap_count;
   logic flush_req;
@@ -72,6 +74,7 @@ module txd_ctl
     .count_en      (count_en),
     .snap_req      (snap_req),
     .snap_sel_miss (snap_sel_miss),
+    .snap_sel_beat (snap_sel_beat),
     .snap_ack      (snap_ack),
     .snap_count    (snap_count),
     .flush_req     (flush_req),
@@ -111,8 +114,10 @@ module txd_ctl
     .count_en      (count_en),
     .count_req     (count_req),
     .count_miss    (count_miss),
+    .beat_taken    (beat_taken),
     .snap_req      (snap_req),
     .snap_sel_miss (snap_sel_miss),
+    .snap_sel_beat (snap_sel_beat),
     .snap_ack      (snap_ack),
     .snap_count    (snap_count),
     .flush_req     (flush_req),
diff --git a/rtl/txd_pkg.sv b/rtl/txd_pkg.sv
index aaf2ea4..dabc3ae 100644
--- a/rtl/txd_pkg.sv
+++ b/rtl/txd_pkg.sv
@@ -47,6 +47,7 @@ package txd_pkg;
   localparam logic [7:0] REG_STATUS = 8'h10;
   localparam logic [7:0] REG_REQ_COUNT = 8'h14;
   localparam logic [7:0] REG_MISS_COUNT = 8'h18;
+  localparam logic [7:0] REG_BEAT_COUNT = 8'h1C;
 
   // PLL words
   localparam int DIV_W = 8;
diff --git a/rtl/txd_ret.sv b/rtl/txd_ret.sv
index 0e0a93f..6ff0ee4 100644
--- a/rtl/txd_ret.sv
+++ b/rtl/txd_ret.sv
@@ -22,6 +22,7 @@ module txd_ret
   output logic [LANES-1:0]  link_credit,
   output logic [LANES-1:0]  link_beat,
   output logic              fill_valid,
+  output logic              beat_taken,
   output logic [BEAT_W-1:0] beat_data
 );
 
@@ -122,6 +123,9 @@ module txd_ret
     beat_data <= l2_rsp_data;
   end
 
+  // Flag each beat taken for the beat counter
+  assign beat_taken = beat_valid;
+
   // Route the beat
   assign fill_valid = beat_valid && beat_header;
 
diff --git a/rtl/txd_top.sv b/rtl/txd_top.sv
index 9105c5b..6345059 100644
--- a/rtl/txd_top.sv
+++ b/rtl/txd_top.sv
@@ -50,6 +50,7 @@ module txd_top
   logic flush_busy;
   logic count_req;
   logic count_miss;
+  logic beat_taken;
 
   logic              queue_empty;
   logic              port_hold;
@@ -136,7 +137,8 @@ module txd_top
     .flush_start (flush_start),
     .flush_busy  (flush_busy),
     .count_req   (count_req),
-    .count_miss  (count_miss)
+    .count_miss  (count_miss),
+    .beat_taken  (beat_taken)
   );
 
   // Request port
@@ -239,6 +241,7 @@ module txd_top
     .link_credit   (link_credit),
     .link_beat     (link_beat),
     .fill_valid    (fill_valid),
+    .beat_taken    (beat_taken),
     .beat_data     (beat_data)
   );
 
diff --git a/tb/README.rst b/tb/README.rst
index 765f59e..e002ecb 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,7 +16,7 @@ Files
    * - ``txd_codec.sv``
      - package ``txd_codec_pkg``: subblock encoder and decoder, pair decoder in texel-port order, generator of texels with exact delta widths
    * - ``txd_l2_model.sv``
-     - L2 model: memory of 512-bit lines, in-order responses, credit-based return, far-side reset
+     - L2 model: memory of 512-bit lines, in-order responses, credit-based return, far-side reset, count of the beats sent
    * - ``txd_apb_master.sv``
      - APB3 master with wait-state count and abort on ``presetn``
    * - ``txd_top_tb.sv``
@@ -78,7 +78,7 @@ The bench starts every run with all three resets low, releases ``ref_rst_n`` and
    * - ``backpressure``
      - Random ``tex_ready`` on each port, one port held off for 400 cycles, ``l2_req_ready`` stalls (30%), credit latency 2 to 6 per response, L2 latency 8 to 54 cycles, gaps in ``req_valid``, with the ``boundary`` set and half-size and boundary superblocks. Each port in turn is held off while 75 raw (two-beat) pairs and then 40 one-beat pairs are sent to its lane, so that its output buffer fills, its staging is used up and wraps and is read back from the register file, and the one-beat pairs must wait at the lane's last free beat while the port takes 10% of the words. Four times the L2 then holds its responses while one-beat hits fill staging and the outstanding requests (64 on the RTL, which the run prints), the oldest being L2 request 0, 16, 32 or 48 modulo 64 since the reset, and a miss waits behind them for 200 cycles before the L2 lets go.
    * - ``apb``
-     - Reset values of every register, ``PSLVERR`` with read data 0 at unmapped and unaligned addresses, writes to read-only registers ignored, wait states within the specification's limits. ``REQ_COUNT`` and ``MISS_COUNT`` count only while ``COUNT_EN`` is set, and ``MISS_COUNT`` equals the header fetches. ``FLUSH`` during traffic with one superblock rewritten in L2: every request after ``FLUSH_BUSY`` falls must deliver the new texels, and every cached header must be fetched again. ``FLUSH`` while a header fill is held in the L2: ``FLUSH_BUSY`` must read 1 until the fill is released, a second ``FLUSH`` write completes without error, and the next request to that superblock must miss. With the core in reset, ``CORE_READY`` reads 0, counter reads and ``FLUSH`` writes end with ``PSLVERR``, and ``FLUSH`` and ``CTRL`` reads complete without error. Counters read 0 after a core reset.
+     - Reset values of every register, ``PSLVERR`` with read data 0 at unmapped and unaligned addresses, writes to read-only registers ignored, wait states within the specification's limits. ``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` count only while ``COUNT_EN`` is set, ``MISS_COUNT`` equals the header fetches, and ``BEAT_COUNT`` equals the beats that the L2 model sent while it was set, two-beat pairs among them. ``BEAT_COUNT`` goes on counting through both flushes below and is checked after each, and a write to it is ignored, before and after it has counted. ``FLUSH`` during traffic with one superblock rewritten in L2: every request after ``FLUSH_BUSY`` falls must deliver the new texels, and every cached header must be fetched again. ``FLUSH`` while a header fill is held in the L2: ``FLUSH_BUSY`` must read 1 until the fill is released, a second ``FLUSH`` write completes without error, and the next request to that superblock must miss. With the core in reset, ``CORE_READY`` reads 0, counter reads and ``FLUSH`` writes end with ``PSLVERR``, and ``FLUSH`` and ``CTRL`` reads and a ``BEAT_COUNT`` write complete without error. Counters read 0 after a core reset, and ``BEAT_COUNT`` then counts the beats of the next requests.
    * - ``pll``
      - ``PLL_DIV`` and ``PLL_BAND`` writes during traffic: ``PREADY`` held for at least two wait states, the core reset, lock regained and traffic resumed, and the core clock period of the new DIV. Then the core runs on ``scan_clk`` through the PLL bypass (``scan_mode`` high, ``scan_en`` low), switched in and out with ``rst_n`` low. Every core clock edge must be a ``scan_clk`` edge, the period must be 10 ns within 1%, and 1500 cycles of traffic with misses must deliver at least 400 texel words. After the return the period of DIV 55 is checked again.
    * - ``reset_core``
@@ -167,6 +167,7 @@ Limits of the benches
 
 * Shifting (``scan_en`` high) and the scan chains are not exercised here. The ``pll`` run uses ``scan_clk`` only as the functional core clock through the bypass.
 * Counter wrap-around, the effect of a ``FLUSH`` write while a flush is busy (only its completion without error is checked), and the window of 4 core cycles after a ``COUNT_EN`` change or a ``FLUSH`` write are not checked, because the order there is free or the count would take too long.
+* ``BEAT_COUNT`` is checked in the ``apb`` run alone. The ``presetn`` sweep of ``reset_apb`` reads ``REQ_COUNT`` only, through the snapshot handshake that the three counters share.
 * The L2 model waits for the second credit of a two-beat response before it sends the first beat, and counts the cycles that it waits. The rate at L2 latencies above 54 cycles is not measured.
 * The PLL runs use DIV values of 54 and 55 only, because the design is timed for 55 at most.
 * A stale tag word in the tag memories after a reset is met only where the simulator fills memories at random, as in the gate-level runs, because the bench does not reach inside the design.
@@ -188,7 +189,7 @@ The sign-off mutant check draws its mutants afresh from the RTL, so the list bel
    * - ``txd_cg`` clock inverted at the clock gate of staging read slot 0 in lane 0
      - The slot then loads on the falling edge, half a cycle early, with the same read data. A slot is never read in the cycle in which it is loaded, because a row is fetched only after the row before it in that slot has left, so only timing analysis can see the change.
    * - ``txd_apb`` snapshot select register loaded in every pclk cycle instead of only at the snapshot request
-     - ``apb_paddr`` holds from the setup phase until ``apb_pready``, and the core takes the snapshot before it acknowledges, so the register holds the same value whenever the core reads it. A snapshot abandoned by ``presetn`` is dropped, and the next counter read waits for its handshake to end before it sends its own.
+     - ``apb_paddr`` holds from the setup phase until ``apb_pready``, and the core takes the snapshot before it acknowledges, so the register holds the same value whenever the core reads it. A snapshot abandoned by ``presetn`` is dropped, and the next counter read waits for its handshake to end before it sends its own. The select register of ``BEAT_COUNT`` is loaded in the same way, so the same change to it would pass unseen for the same reason.
    * - ``txd_apb`` synchronized ``ref_rst_n`` on pclk stuck at 1 in the reference-ready condition
      - The condition then follows ``REF_READY`` on pclk alone, which falls a few pclk cycles after the synchronized reset falls and rises after it rises. A PLL word write that starts in those cycles then waits a few cycles before it ends with ``apb_pslverr``, instead of ending at once. The specification limits the wait states of the other transfers only, so both are correct.
    * - ``txd_link`` quarter counter of lane 3 advancing while its beat buffer is empty
diff --git a/tb/txd_l2_model.sv b/tb/txd_l2_model.sv
index 7fc262b..8b6a0aa 100644
--- a/tb/txd_l2_model.sv
+++ b/tb/txd_l2_model.sv
@@ -37,6 +37,7 @@ module txd_l2_model (
   longint cycle = 0;
   int header_fetches = 0;
   int body_fetches = 0;
+  int beats_sent = 0;
   bit request_held = 1'b0;
   logic [47:0] held_request;
   int split_waits = 0;
@@ -151,6 +152,7 @@ module txd_l2_model (
           report($sformatf("bench L2 model: second beat without its credit (cycle %0d)", cycle));
         l2_rsp_valid <= 1'b1;
         l2_rsp_data <= line_data(second_line);
+        beats_sent++;
         void'(credits.pop_front());
         void'(responses.pop_front());
         outstanding_beats--;
@@ -162,6 +164,7 @@ module txd_l2_model (
             (beats == 1 || credits[1] + responses[0].latency <= cycle + 2)) begin
           l2_rsp_valid <= 1'b1;
           l2_rsp_data <= line_data(responses[0].line);
+          beats_sent++;
           void'(credits.pop_front());
           outstanding_beats--;
             if (beats == 2) begin
diff --git a/tb/txd_top_tb.sv b/tb/txd_top_tb.sv
index 32a33e9..93b8190 100644
--- a/tb/txd_top_tb.sv
+++ b/tb/txd_top_tb.sv
@@ -127,6 +127,7 @@ module txd_top_tb;
   localparam logic [7:0] STATUS = 8'h10;
   localparam logic [7:0] REQ_COUNT = 8'h14;
   localparam logic [7:0] MISS_COUNT = 8'h18;
+  localparam logic [7:0] BEAT_COUNT = 8'h1C;
   localparam int LOCK = 0;
   localparam int CORE_READY = 1;
   localparam int FLUSH_BUSY = 2;
@@ -708,7 +709,7 @@ module txd_top_tb;
   function automatic int wait_limit(input bit write, input logic [7:0] address);
     if (write && (address == PLL_DIV || address == PLL_BAND))
       return 30;
-    if (!write && (address == REQ_COUNT || address == MISS_COUNT))
+    if (!write && (address == REQ_COUNT || address == MISS_COUNT || address == BEAT_COUNT))
       return 16;
     return 2;
   endfunction
@@ -1186,6 +1187,14 @@ module txd_top_tb;
     end
   endtask
 
+  // Compare BEAT_COUNT with the beats that the L2 model sent since a base
+  task automatic expect_beats(input int base, input string where);
+    logic [31:0] data;
+    apb_read(BEAT_COUNT, data);
+    if (data !== 32'(u_l2.beats_sent - base))
+      fail($sformatf("BEAT_COUNT %s: read %0d, the L2 model sent %0d beats", where, data, u_l2.beats_sent - base));
+  endtask
+
   // APB registers, unmapped addresses, counters and flushes
   task automatic run_apb();
     logic [31:0] data;
@@ -1194,8 +1203,10 @@ module txd_top_tb;
     int fetch_base;
     int fetches;
     int misses;
-    logic [7:0] unmapped [4] = '{8'h1C, 8'h20, 8'h80, 8'hFC};
-    logic [7:0] unaligned [3] = '{8'h01, 8'h06, 8'h13};
+    int beat_base;
+    int beats;
+    logic [7:0] unmapped [4] = '{8'h20, 8'h24, 8'h80, 8'hFC};
+    logic [7:0] unaligned [4] = '{8'h01, 8'h06, 8'h13, 8'h1E};
 
     // reset values
     apb_expect(CTRL, 0, 32'hFFFF_FFFF);
@@ -1204,6 +1215,7 @@ module txd_top_tb;
     apb_expect(STATUS, 32'hB, 32'hF);
     apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
+    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(FLUSH, 0, 32'hFFFF_FFFF);
 
     // unmapped addresses
@@ -1224,8 +1236,10 @@ module txd_top_tb;
     apb_write(STATUS, 32'hFFFF_FFFF);
     apb_write(REQ_COUNT, 32'h1234_5678);
     apb_write(MISS_COUNT, 32'h1234_5678);
+    apb_write(BEAT_COUNT, 32'h1234_5678);
     apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
+    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(CTRL, 1, 32'hFFFF_FFFF);
     apb_expect(PLL_DIV, 55, 32'hFF);
     apb_write(CTRL, 0);
@@ -1242,23 +1256,40 @@ module txd_top_tb;
     wait_idle(10000);
     apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
+    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
+    if (u_l2.beats_sent == 0)
+      fail("no L2 beat sent while COUNT_EN was 0");
     apb_write(CTRL, 1);
     fetch_base = u_l2.header_fetches;
+    beat_base = u_l2.beats_sent;
+
+    // Two-beat pairs keep the beat count apart from requests plus misses.
     make_half_superblock(header_index(520, 8'hB0));
-    make_half_superblock(header_index(521, 8'hB1));
+    make_raw_superblock(header_index(521, 8'hB1));
     for (int i = 0; i < 37; i++)
       send(i % 9 == 4 ? header_index(520 + i % 2, 8'hB0 + i % 2) : pool[i % 8], 3'(i % 8));
     wait_idle(10000);
     misses = u_l2.header_fetches - fetch_base;
     apb_expect(REQ_COUNT, 37, 32'hFFFF_FFFF);
     apb_expect(MISS_COUNT, misses, 32'hFFFF_FFFF);
+    expect_beats(beat_base, "with COUNT_EN set");
+    beats = u_l2.beats_sent - beat_base;
     apb_write(CTRL, 0);
     for (int i = 0; i < 10; i++)
       send(pool[i % 8], 3'(i % 8));
     wait_idle(10000);
     apb_expect(REQ_COUNT, 37, 32'hFFFF_FFFF);
     apb_expect(MISS_COUNT, misses, 32'hFFFF_FFFF);
-    $display("[%0t] counters: 37 requests, %0d misses", $time, misses);
+    if (u_l2.beats_sent - beat_base == beats)
+      fail("no L2 beat sent while COUNT_EN was 0 again");
+    apb_expect(BEAT_COUNT, beats, 32'hFFFF_FFFF);
+    apb_write(BEAT_COUNT, 32'h0);
+    apb_expect(BEAT_COUNT, beats, 32'hFFFF_FFFF);
+    $display("[%0t] counters: 37 requests, %0d misses, %0d beats", $time, misses, beats);
+
+    // Count beats again from the held value, across both flushes below.
+    apb_write(CTRL, 1);
+    beat_base = u_l2.beats_sent - beats;
 
     // FLUSH during traffic, one superblock rewritten
     keep_traffic = 1'b1;
@@ -1286,6 +1317,7 @@ module txd_top_tb;
     if (u_l2.header_fetches - fetch_base != pool.size())
       fail($sformatf("after a flush %0d superblocks made %0d header fetches, expected %0d",
                      pool.size(), u_l2.header_fetches - fetch_base, pool.size()));
+    expect_beats(beat_base, "after a flush during traffic");
     $display("[%0t] flush during traffic passed", $time);
 
     // FLUSH while a fill is in flight
@@ -1312,7 +1344,8 @@ module txd_top_tb;
     request_serial(cold, 3'd6, fetches);
     if (fetches != 1)
       fail($sformatf("request after a flush during a fill made %0d header fetches, expected 1", fetches));
-    $display("[%0t] flush during a fill passed", $time);
+    expect_beats(beat_base, "after a flush during a fill");
+    $display("[%0t] flush during a fill passed, BEAT_COUNT %0d", $time, u_l2.beats_sent - beat_base);
 
     // Core in reset: STATUS, counters and FLUSH give errors
     apb_write(CTRL, 1);
@@ -1325,6 +1358,12 @@ module txd_top_tb;
     apb_access(1'b0, MISS_COUNT, '0);
     if (!apb_error || apb_data != 0)
       fail($sformatf("MISS_COUNT read with the core in reset: PSLVERR %b data %h", apb_error, apb_data));
+    apb_access(1'b0, BEAT_COUNT, '0);
+    if (!apb_error || apb_data != 0)
+      fail($sformatf("BEAT_COUNT read with the core in reset: PSLVERR %b data %h", apb_error, apb_data));
+    apb_access(1'b1, BEAT_COUNT, 32'hFFFF_FFFF);
+    if (apb_error)
+      fail("BEAT_COUNT write with the core in reset gave PSLVERR");
     apb_access(1'b1, FLUSH, 1);
     if (!apb_error)
       fail("FLUSH write with the core in reset gave no PSLVERR");
@@ -1338,12 +1377,15 @@ module txd_top_tb;
     wait_status(32'h2, 32'h2, 100);
     apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
+    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
     apb_expect(CTRL, 1, 32'hFFFF_FFFF);
     apb_expect(STATUS, 32'hB, 32'hF);
+    beat_base = u_l2.beats_sent;
     for (int i = 0; i < 12; i++)
       send(pool[i % 8], 3'(i % 8));
     wait_idle(10000);
     apb_expect(REQ_COUNT, 12, 32'hFFFF_FFFF);
+    expect_beats(beat_base, "after a core reset");
     $display("[%0t] registers with the core in reset passed", $time);
   endtask
 
