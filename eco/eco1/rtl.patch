diff -ruN a/rtl/pwb.sv b/rtl/pwb.sv
--- a/rtl/pwb.sv
+++ b/rtl/pwb.sv
@@ -108,9 +108,14 @@
   logic [3:0]                   cfg_walk_limit;
   logic                         cfg_received;
   logic                         flush_request;
+  logic                         flush_by_asid;
+  logic [ASID_W-1:0]            flush_asid;
   logic                         flush_hold;
+  logic                         queue_hold;
   logic                         flush_busy;
   logic                         mark_stale;
+  logic                         mark_by_asid;
+  logic [ASID_W-1:0]            mark_asid;
   logic                         pending_none;
   logic                         walker_idle;
   logic                         accept_enable;
@@ -220,6 +225,8 @@
   logic                         config_cache_enable;
   logic [3:0]                   config_walk_limit;
   logic                         config_flush;
+  logic                         config_flush_by_asid;
+  logic [ASID_W-1:0]            config_flush_asid;
   logic                         counter_request;
   logic                         counter_acknowledge;
   logic [2:0]                   counter_select;
@@ -231,7 +238,7 @@
   // Glue
   // ========================================================================
 
-  assign accept_enable = cfg_enable & cfg_received & ~flush_hold;
+  assign accept_enable = cfg_enable & cfg_received & ~flush_hold & ~queue_hold;
   assign front_empty   = intake_empty & sort_empty & table_front_empty;
   assign block_idle    = front_empty & park_empty & ~release_valid & walker_idle;
 
@@ -375,6 +382,8 @@
     .release_done        (release_done),
     .release_seq         (release_seq),
     .mark_stale          (mark_stale),
+    .mark_by_asid        (mark_by_asid),
+    .mark_asid           (mark_asid),
     .pending_none        (pending_none),
     .front_empty         (table_front_empty),
     .event_merge_hits    (event_merge_hits),
@@ -454,10 +463,15 @@
     .cfg_cache_enable (cfg_cache_enable),
     .cfg_walk_limit   (cfg_walk_limit),
     .flush_request    (flush_request),
+    .flush_by_asid    (flush_by_asid),
+    .flush_asid       (flush_asid),
     .front_empty      (front_empty),
     .pending_none     (pending_none),
     .flush_hold       (flush_hold),
+    .queue_hold       (queue_hold),
     .mark_stale       (mark_stale),
+    .mark_by_asid     (mark_by_asid),
+    .mark_asid        (mark_asid),
     .flush_busy       (flush_busy),
     .walker_idle      (walker_idle),
     .walk_req_valid   (walk_req_valid),
@@ -492,64 +506,70 @@
   // ========================================================================
 
   pwb_apb u_apb (
-    .apb_clk             (apb_clk),
-    .apb_reset           (apb_reset),
-    .apb_port_reset      (apb_port_reset),
-    .clk_reset           (reset),
-    .apb_psel            (apb_psel),
-    .apb_penable         (apb_penable),
-    .apb_pwrite          (apb_pwrite),
-    .apb_paddr           (apb_paddr),
-    .apb_pwdata          (apb_pwdata),
-    .apb_pstrb           (apb_pstrb),
-    .apb_prdata          (apb_prdata),
-    .apb_pready          (apb_pready),
-    .apb_pslverr         (apb_pslverr),
-    .config_request      (config_request),
-    .config_acknowledge  (config_acknowledge),
-    .config_enable       (config_enable),
-    .config_cache_enable (config_cache_enable),
-    .config_walk_limit   (config_walk_limit),
-    .config_flush        (config_flush),
-    .counter_request     (counter_request),
-    .counter_acknowledge (counter_acknowledge),
-    .counter_select      (counter_select),
-    .counter_value       (counter_value),
-    .status_busy         (status_busy),
-    .status_idle         (status_idle)
+    .apb_clk              (apb_clk),
+    .apb_reset            (apb_reset),
+    .apb_port_reset       (apb_port_reset),
+    .clk_reset            (reset),
+    .apb_psel             (apb_psel),
+    .apb_penable          (apb_penable),
+    .apb_pwrite           (apb_pwrite),
+    .apb_paddr            (apb_paddr),
+    .apb_pwdata           (apb_pwdata),
+    .apb_pstrb            (apb_pstrb),
+    .apb_prdata           (apb_prdata),
+    .apb_pready           (apb_pready),
+    .apb_pslverr          (apb_pslverr),
+    .config_request       (config_request),
+    .config_acknowledge   (config_acknowledge),
+    .config_enable        (config_enable),
+    .config_cache_enable  (config_cache_enable),
+    .config_walk_limit    (config_walk_limit),
+    .config_flush         (config_flush),
+    .config_flush_by_asid (config_flush_by_asid),
+    .config_flush_asid    (config_flush_asid),
+    .counter_request      (counter_request),
+    .counter_acknowledge  (counter_acknowledge),
+    .counter_select       (counter_select),
+    .counter_value        (counter_value),
+    .status_busy          (status_busy),
+    .status_idle          (status_idle)
   );
 
   pwb_counters u_counters (
-    .clk                 (clk),
-    .reset               (reset),
-    .apb_reset           (apb_reset),
-    .config_request      (config_request),
-    .config_acknowledge  (config_acknowledge),
-    .config_enable       (config_enable),
-    .config_cache_enable (config_cache_enable),
-    .config_walk_limit   (config_walk_limit),
-    .config_flush        (config_flush),
-    .counter_request     (counter_request),
-    .counter_acknowledge (counter_acknowledge),
-    .counter_select      (counter_select),
-    .counter_value       (counter_value),
-    .cfg_enable          (cfg_enable),
-    .cfg_cache_enable    (cfg_cache_enable),
-    .cfg_walk_limit      (cfg_walk_limit),
-    .cfg_received        (cfg_received),
-    .flush_request       (flush_request),
-    .flush_busy          (flush_busy),
-    .block_idle          (block_idle),
-    .status_busy         (status_busy),
-    .status_idle         (status_idle),
-    .event_elements_in   (event_elements_in),
-    .event_elements_out  (event_elements_out),
-    .event_walks         (event_walks),
-    .event_pwc_hits      (event_pwc_hits),
-    .event_l2_reads      (event_l2_reads),
-    .event_faults        (event_faults),
-    .event_merge_hits    (event_merge_hits),
-    .event_stall         (event_stall)
+    .clk                  (clk),
+    .reset                (reset),
+    .apb_reset            (apb_reset),
+    .config_request       (config_request),
+    .config_acknowledge   (config_acknowledge),
+    .config_enable        (config_enable),
+    .config_cache_enable  (config_cache_enable),
+    .config_walk_limit    (config_walk_limit),
+    .config_flush         (config_flush),
+    .config_flush_by_asid (config_flush_by_asid),
+    .config_flush_asid    (config_flush_asid),
+    .counter_request      (counter_request),
+    .counter_acknowledge  (counter_acknowledge),
+    .counter_select       (counter_select),
+    .counter_value        (counter_value),
+    .cfg_enable           (cfg_enable),
+    .cfg_cache_enable     (cfg_cache_enable),
+    .cfg_walk_limit       (cfg_walk_limit),
+    .cfg_received         (cfg_received),
+    .flush_request        (flush_request),
+    .flush_by_asid        (flush_by_asid),
+    .flush_asid           (flush_asid),
+    .flush_busy           (flush_busy),
+    .block_idle           (block_idle),
+    .status_busy          (status_busy),
+    .status_idle          (status_idle),
+    .event_elements_in    (event_elements_in),
+    .event_elements_out   (event_elements_out),
+    .event_walks          (event_walks),
+    .event_pwc_hits       (event_pwc_hits),
+    .event_l2_reads       (event_l2_reads),
+    .event_faults         (event_faults),
+    .event_merge_hits     (event_merge_hits),
+    .event_stall          (event_stall)
   );
 
 endmodule
diff -ruN a/rtl/pwb_apb.sv b/rtl/pwb_apb.sv
--- a/rtl/pwb_apb.sv
+++ b/rtl/pwb_apb.sv
@@ -26,6 +26,8 @@
   output logic        config_cache_enable,
   output logic [3:0]  config_walk_limit,
   output logic        config_flush,
+  output logic        config_flush_by_asid,
+  output logic [11:0] config_flush_asid,
 
   // Counter read crossing
   output logic        counter_request,
@@ -101,6 +103,7 @@
   logic       access_error;
   logic       access_config;
   logic       access_counter;
+  logic       write_by_asid;
   logic [3:0] write_limit;
 
   assign access         = apb_psel & apb_penable & ~apb_pready;
@@ -116,6 +119,9 @@
   assign access_config  = apb_pwrite & write_lane & (select_ctrl | select_limit | (select_flush & apb_pwdata[0]));
   assign access_counter = ~apb_pwrite & select_counter;
 
+  // A by-ASID flush needs the whole ASID written, otherwise it is a full flush
+  assign write_by_asid  = apb_pwdata[1] & apb_pstrb[2] & apb_pstrb[3];
+
   // Unmapped words and writes to read-only registers
   assign access_error   = apb_pwrite ? ~(select_ctrl | select_limit | select_flush)
                                      : ~(select_ctrl | select_limit | select_flush | select_status | select_counter);
@@ -223,16 +229,19 @@
   // Held data, stable while a request is raised
   always_ff @(posedge apb_clk) begin
     if (start_resend) begin
-      config_enable       <= ctrl_enable;
-      config_cache_enable <= ctrl_cache_enable;
-      config_walk_limit   <= walk_limit;
-      config_flush        <= 1'b0;
+      config_enable        <= ctrl_enable;
+      config_cache_enable  <= ctrl_cache_enable;
+      config_walk_limit    <= walk_limit;
+      config_flush         <= 1'b0;
+      config_flush_by_asid <= 1'b0;
     end else if (start_access) begin
-      config_enable       <= select_ctrl ? apb_pwdata[0] : ctrl_enable;
-      config_cache_enable <= select_ctrl ? apb_pwdata[1] : ctrl_cache_enable;
-      config_walk_limit   <= select_limit ? write_limit : walk_limit;
-      config_flush        <= select_flush;
-      counter_select      <= {word[3], word[1:0]};
+      config_enable        <= select_ctrl ? apb_pwdata[0] : ctrl_enable;
+      config_cache_enable  <= select_ctrl ? apb_pwdata[1] : ctrl_cache_enable;
+      config_walk_limit    <= select_limit ? write_limit : walk_limit;
+      config_flush         <= select_flush;
+      config_flush_by_asid <= select_flush & write_by_asid;
+      config_flush_asid    <= apb_pwdata[27:16];
+      counter_select       <= {word[3], word[1:0]};
     end
   end
 
diff -ruN a/rtl/pwb_counters.sv b/rtl/pwb_counters.sv
--- a/rtl/pwb_counters.sv
+++ b/rtl/pwb_counters.sv
@@ -14,6 +14,8 @@
   input  logic        config_cache_enable,
   input  logic [3:0]  config_walk_limit,
   input  logic        config_flush,
+  input  logic        config_flush_by_asid,
+  input  logic [11:0] config_flush_asid,
 
   // Counter read crossing
   input  logic        counter_request,
@@ -27,6 +29,8 @@
   output logic [3:0]  cfg_walk_limit,
   output logic        cfg_received,
   output logic        flush_request,
+  output logic        flush_by_asid,
+  output logic [11:0] flush_asid,
 
   // Status towards APB
   input  logic        flush_busy,
@@ -91,6 +95,7 @@
       cfg_walk_limit     <= 4'd8;
       cfg_received       <= 1'b0;
       flush_request      <= 1'b0;
+      flush_by_asid      <= 1'b0;
     end else if (apb_reset_seen) begin
       config_acknowledge <= 1'b0;
       cfg_enable         <= 1'b1;
@@ -98,6 +103,7 @@
       cfg_walk_limit     <= 4'd8;
       cfg_received       <= 1'b1;
       flush_request      <= 1'b0;
+      flush_by_asid      <= 1'b0;
     end else begin
       config_acknowledge <= config_request_seen;
       flush_request      <= config_capture & config_flush;
@@ -106,6 +112,8 @@
         cfg_cache_enable <= config_cache_enable;
         cfg_walk_limit   <= config_walk_limit;
         cfg_received     <= 1'b1;
+        flush_by_asid    <= config_flush_by_asid;
+        flush_asid       <= config_flush_asid;
       end
     end
   end
diff -ruN a/rtl/pwb_merge_table.sv b/rtl/pwb_merge_table.sv
--- a/rtl/pwb_merge_table.sv
+++ b/rtl/pwb_merge_table.sv
@@ -77,6 +77,8 @@
 
   // Flush
   input  logic                        mark_stale,
+  input  logic                        mark_by_asid,
+  input  logic [ASID_W-1:0]           mark_asid,
   output logic                        pending_none,
 
   // Counter events
@@ -535,6 +537,18 @@
   end
 
   // ==========================================================================
+  // Flush scope
+  // ==========================================================================
+
+  logic [ENTRIES-1:0]        mark_in_scope;
+
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      mark_in_scope[e] = !mark_by_asid || entry_asid[e] == mark_asid;
+    end
+  end
+
+  // ==========================================================================
   // Entry registers
   // ==========================================================================
 
@@ -552,7 +566,7 @@
           entry_stale[e]   <= 1'b0;
         end else if (walk_write[e]) begin
           entry_pending[e] <= 1'b0;
-        end else if (mark_stale && entry_valid[e] && !entry_pending[e]) begin
+        end else if (mark_stale && entry_valid[e] && !entry_pending[e] && mark_in_scope[e]) begin
           entry_stale[e]   <= 1'b1;
         end
         if (hit_commit[e] || allocate[e]) begin
diff -ruN a/rtl/pwb_walker.sv b/rtl/pwb_walker.sv
--- a/rtl/pwb_walker.sv
+++ b/rtl/pwb_walker.sv
@@ -14,10 +14,15 @@
   input  logic                   cfg_cache_enable,
   input  logic [3:0]             cfg_walk_limit,
   input  logic                   flush_request,
+  input  logic                   flush_by_asid,
+  input  logic [ASID_W-1:0]      flush_asid,
   input  logic                   front_empty,
   input  logic                   pending_none,
   output logic                   flush_hold,
+  output logic                   queue_hold,
   output logic                   mark_stale,
+  output logic                   mark_by_asid,
+  output logic [ASID_W-1:0]      mark_asid,
   output logic                   flush_busy,
   output logic                   walker_idle,
 
@@ -122,6 +127,21 @@
   logic [1:0]              flush_settle;
   logic                    flush_again;
   logic                    flush_ready;
+  logic                    flush_start;
+  logic [1:0]              sweep_phase;
+  logic                    sweep_step;
+  logic [1:0]              sweep_match;
+  logic [1:0]              sweep_tag_enable;
+  logic                    sweep_write;
+
+  // Flush scope and the one queued flush
+  logic                    scope_by_asid;
+  logic [ASID_W-1:0]       scope_asid;
+  logic                    queue_by_asid;
+  logic [ASID_W-1:0]       queue_asid;
+  logic                    merged_by_asid;
+  logic [ASID_W-1:0]       merged_asid;
+  logic                    queue_other_scope;
 
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
@@ -289,9 +309,9 @@
       port_lookup       <= 1'b0;
       replace_way       <= 1'b0;
     end else if (sweep_active) begin
-      port_tag_enable   <= 2'b11;
+      port_tag_enable   <= sweep_tag_enable;
       port_entry_enable <= 2'b00;
-      port_write        <= 1'b1;
+      port_write        <= sweep_write;
       port_lookup       <= 1'b0;
     end else if (grant_held_fill) begin
       port_tag_enable   <= fill_way;
@@ -710,6 +730,7 @@
   // The checks start two cycles into the hold, because intake_ready is a
   // flop and one more beat can enter in the first cycle.
   assign flush_ready = flush_hold & flush_settle[1] & front_empty & pending_none & walker_idle & ~walk_done_valid;
+  assign flush_start = ~flush_hold & ~sweep_active & (flush_request | flush_again);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -725,14 +746,14 @@
       if (flush_ready) begin
         sweep_active <= 1'b1;
         sweep_index  <= '0;
-      end else if (sweep_active) begin
+      end else if (sweep_active && sweep_step) begin
         sweep_active <= sweep_index != 8'hff;
         sweep_index  <= sweep_index + 8'd1;
       end
 
       if (flush_ready) begin
         flush_hold <= 1'b0;
-      end else if (!flush_hold && !sweep_active && (flush_request || flush_again)) begin
+      end else if (flush_start) begin
         flush_hold <= 1'b1;
       end
 
@@ -752,4 +773,135 @@
 
   assign flush_busy = flush_hold | sweep_active | flush_again;
 
+  // ========================================================================
+  // Flush scope and queue
+  // ========================================================================
+
+  // A request that meets a queued flush keeps its ASID only when both are
+  // by ASID and the ASIDs are equal. Otherwise the two merge into a full
+  // flush, which covers both.
+  always_comb begin
+    merged_by_asid = flush_again ? queue_by_asid : flush_by_asid;
+    merged_asid    = flush_again ? queue_asid : flush_asid;
+    if (flush_again && flush_request) begin
+      merged_by_asid = queue_by_asid & flush_by_asid & (queue_asid == flush_asid);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      scope_by_asid <= 1'b0;
+      queue_by_asid <= 1'b0;
+    end else begin
+      if (flush_start) begin
+        scope_by_asid <= merged_by_asid;
+      end
+
+      if (flush_request && (flush_hold || sweep_active)) begin
+        queue_by_asid <= merged_by_asid;
+      end else if (!flush_hold && !sweep_active) begin
+        queue_by_asid <= 1'b0;
+      end
+    end
+  end
+
+  // A queued flush of another scope than the running by-ASID flush keeps
+  // intake closed until its own hold takes over. Its entries stay translated
+  // through the running sweep, so a beat accepted then would hit a
+  // translation made before its request.
+  assign queue_other_scope = scope_by_asid & ~(merged_by_asid & (merged_asid == scope_asid));
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      queue_hold <= 1'b0;
+    end else if (flush_request && (flush_hold || sweep_active) && queue_other_scope) begin
+      queue_hold <= 1'b1;
+    end else if (!flush_hold && !sweep_active) begin
+      queue_hold <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (flush_start) begin
+      scope_asid <= merged_asid;
+    end
+    if (flush_request && (flush_hold || sweep_active)) begin
+      queue_asid <= merged_asid;
+    end
+  end
+
+  assign mark_by_asid = scope_by_asid;
+  assign mark_asid    = scope_asid;
+
+  // ========================================================================
+  // By-ASID sweep
+  // ========================================================================
+
+  // Each set takes three cycles on the port registers: a read of both ways,
+  // an idle cycle while the macros return the words, and a write of the ways
+  // that matched. The compare runs on the macro outputs and is registered
+  // straight into the tag enables. The entry macros stay idle.
+  assign sweep_step = ~scope_by_asid | (sweep_phase == 2'd2);
+
+  always_comb begin
+    for (int w = 0; w < 2; w++) begin
+      sweep_match[w] = tag_read[w][TAG_BITS-1] & (tag_read[w][30:19] == scope_asid);
+    end
+  end
+
+  always_comb begin
+    if (!scope_by_asid) begin
+      sweep_tag_enable = 2'b11;
+      sweep_write      = 1'b1;
+    end else if (sweep_phase == 2'd0) begin
+      sweep_tag_enable = 2'b11;
+      sweep_write      = 1'b0;
+    end else if (sweep_phase == 2'd1) begin
+      sweep_tag_enable = 2'b00;
+      sweep_write      = 1'b0;
+    end else begin
+      sweep_tag_enable = sweep_match;
+      sweep_write      = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || !sweep_active || sweep_step) begin
+      sweep_phase <= '0;
+    end else begin
+      sweep_phase <= sweep_phase + 2'd1;
+    end
+  end
+
+  // ========================================================================
+  // Assertions
+  // ========================================================================
+
+  logic                   checks_off;
+
+  // Checks start after the first reset, because a run from random flop
+  // contents can see the reset flop low before rst_n has reached it.
+  /* verilator lint_off PROCASSINIT */
+  bit                     reset_seen = 1'b0;
+  /* verilator lint_on PROCASSINIT */
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  assign checks_off = reset || !reset_seen;
+
+  // The macros still hold the read words while the write is on the port
+  sweep_write_matched: assert property (@(posedge clk) disable iff (checks_off) !$past(sweep_active && scope_by_asid && sweep_phase == 2'd2) || (port_tag_enable & ~sweep_match) == '0);
+
+  sweep_phase_scope: assert property (@(posedge clk) disable iff (checks_off) sweep_phase == 2'd0 || (sweep_active && scope_by_asid && sweep_phase != 2'd3));
+
+  queue_scope_queued: assert property (@(posedge clk) disable iff (checks_off) !queue_by_asid || flush_again);
+
+  queue_hold_queued: assert property (@(posedge clk) disable iff (checks_off) !queue_hold || (flush_again && scope_by_asid));
+
+  mark_in_sweep: assert property (@(posedge clk) disable iff (checks_off) !mark_stale || (sweep_active && sweep_index == '0 && sweep_phase == 2'd0));
+
 endmodule
