Bench aim of release 1.2, the 900 MHz grade

Run test=flush, part request_at_flush_start, aims its ten steps of L2
reply delay at the start of a queued flush. In the bench of 1.1 the first
delay is the constant 113 clk cycles, which puts the crossing in the middle
of the steps at 1.176 ns only. The request's FLUSH write lands 46 apb_clk
cycles after the step begins, so at 1.111 ns the crossing moves by about
22 clk cycles and every step queued the request ("merged in 0 of 10
steps"). This patch derives the first delay from the clk period of the
run and the 10 ns apb_clk period instead. The steps, the checks and every
other part of the bench are those of 1.1.

--- a/tb/pwb_tb_tests.svh
+++ b/tb/pwb_tb_tests.svh
@@ -2155,9 +2155,17 @@
   // flushes C as well, and late ones queue B behind it. Both outcomes must
   // occur, so that the steps are known to cross the start. With B queued
   // first, the queue is full and a late request for A must not narrow it.
-  localparam int START_STEPS     = 10;
-  localparam int START_DELAY     = 113;
-  localparam int START_APB_WAITS = 44;
+  //
+  // The request lands START_APB_WAITS plus two apb_clk cycles after the
+  // step begins, and the queued flush starts a fixed number of clk cycles
+  // after the L2 reply, so the first delay follows the ratio of the two
+  // periods. START_CLK_CYCLES is the clk part, with half the steps, and
+  // puts the crossing at the middle of the steps.
+  localparam int START_STEPS      = 10;
+  localparam int START_APB_WAITS  = 44;
+  localparam int START_APB_CYCLES = START_APB_WAITS + 2;
+  localparam int START_CLK_CYCLES = 278;
+  localparam real START_APB_PERIOD_NS = 10.0;
 
   task automatic request_at_flush_start(bit full_queue);
     int     merged;
@@ -2168,6 +2176,11 @@
     int     first;
     int     steps;
     string  what;
+    int     start_delay;
+
+    start_delay = int'(START_APB_CYCLES * START_APB_PERIOD_NS / period_ns) - START_CLK_CYCLES;
+    $display("NOTE request at the start of a queued flush: L2 delays from %0d cycles at clk %0.3f ns",
+             start_delay, period_ns);
 
     merged = 0;
     last   = full_queue ? SPACE_A : SPACE_B;
@@ -2181,8 +2194,8 @@
       change_page(directed[SPACE_B], directed_page(SPACE_B, 1), 0);
       version = tables.memory_version;
       @(posedge apb_clk);
-      l2.delay_min = START_DELAY + step;
-      l2.delay_max = START_DELAY + step;
+      l2.delay_min = start_delay + step;
+      l2.delay_max = start_delay + step;
       send(directed_beat(SPACE_D, 2));
       fork
         begin
