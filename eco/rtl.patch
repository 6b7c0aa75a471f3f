--- a/rtl/dtlb_apb.v
+++ b/rtl/dtlb_apb.v
@@ -23,6 +23,7 @@
     output wire        ctrl_ptt_enable,
     output wire        ctrl_pfb_enable,
     output wire        ctrl_dead_enable,
+    output wire        ctrl_dirty_enable,
 
     // maintenance request
     output wire        maint_req_valid,
@@ -177,6 +178,7 @@
         .ctrl_ptt_enable    (ctrl_ptt_enable),
         .ctrl_pfb_enable    (ctrl_pfb_enable),
         .ctrl_dead_enable   (ctrl_dead_enable),
+        .ctrl_dirty_enable  (ctrl_dirty_enable),
         .maint_req_valid    (maint_req_valid),
         .maint_req_ready    (maint_req_ready),
         .maint_req_op       (maint_req_op),
--- a/rtl/dtlb_apb_regs.v
+++ b/rtl/dtlb_apb_regs.v
@@ -19,6 +19,7 @@
     output reg         ctrl_ptt_enable,
     output reg         ctrl_pfb_enable,
     output reg         ctrl_dead_enable,
+    output reg         ctrl_dirty_enable,
 
     // maintenance request
     output reg         maint_req_valid,
@@ -133,19 +134,21 @@
 
     always_ff @(posedge clk) begin
         if (rst) begin
-            ctrl_ptt_enable  <= 1'b1;
-            ctrl_pfb_enable  <= 1'b1;
-            ctrl_dead_enable <= 1'b1;
-            maint_req_op     <= 3'd0;
-            maint_req_asid   <= 16'd0;
-            vpn_low          <= 32'd0;
-            vpn_high         <= 4'd0;
+            ctrl_ptt_enable   <= 1'b1;
+            ctrl_pfb_enable   <= 1'b1;
+            ctrl_dead_enable  <= 1'b1;
+            ctrl_dirty_enable <= 1'b0;
+            maint_req_op      <= 3'd0;
+            maint_req_asid    <= 16'd0;
+            vpn_low           <= 32'd0;
+            vpn_high          <= 4'd0;
         end else if (start_wr) begin
             case (req_addr)
                 ADDR_CTRL: begin
-                    ctrl_ptt_enable  <= req_wdata[0];
-                    ctrl_pfb_enable  <= req_wdata[1];
-                    ctrl_dead_enable <= req_wdata[2];
+                    ctrl_ptt_enable   <= req_wdata[0];
+                    ctrl_pfb_enable   <= req_wdata[1];
+                    ctrl_dead_enable  <= req_wdata[2];
+                    ctrl_dirty_enable <= req_wdata[3];
                 end
                 ADDR_MAINT:  maint_req_op   <= req_wdata[2:0];
                 ADDR_ASID:   maint_req_asid <= req_wdata[15:0];
@@ -226,7 +229,7 @@
     always_comb begin
         case (req_addr)
             ADDR_ID:     read_data = ID_VALUE;
-            ADDR_CTRL:   read_data = {29'd0, ctrl_dead_enable, ctrl_pfb_enable, ctrl_ptt_enable};
+            ADDR_CTRL:   read_data = {28'd0, ctrl_dirty_enable, ctrl_dead_enable, ctrl_pfb_enable, ctrl_ptt_enable};
             ADDR_STATUS: read_data = {status_cur_asid, 13'd0, status_two_mb_flag, status_init_done, status_maint_busy};
             ADDR_MAINT:  read_data = {29'd0, maint_req_op};
             ADDR_ASID:   read_data = {16'd0, maint_req_asid};
--- a/rtl/dtlb_l2.v
+++ b/rtl/dtlb_l2.v
@@ -12,6 +12,7 @@
     input  wire [35:0]  lookup_vpn,
     input  wire [15:0]  lookup_asid,
     input  wire [15:0]  lookup_pc_hash,
+    input  wire         lookup_dirty,
     output wire         lookup_grant,
     output reg          retry_valid,
     output reg  [2:0]   retry_entry,
@@ -137,6 +138,7 @@
     reg  [2:0]  t2_entry;
     reg  [35:0] t2_vpn;
     reg  [15:0] t2_asid;
+    reg         t2_dirty;
     reg  [7:0]  t2_set;
     reg         t2_from_pfb;
     reg  [2:0]  t2_way;
@@ -146,6 +148,7 @@
     reg  [2:0]  t3_entry;
     reg  [35:0] t3_vpn;
     reg  [15:0] t3_asid;
+    reg         t3_dirty;
     reg  [7:0]  t3_set;
     reg         t3_from_pfb;
     reg  [2:0]  t3_way;
@@ -203,13 +206,19 @@
     // Third-cycle lookup decision
     // ------------------------------------------------------------------------
 
+    // a store with the dirty-state update on takes no clean writable copy from the
+    // L2 or the prefetch buffer, and misses
+    wire [7:0]  clean_way  = {8{t3_dirty}} & ~t3_dok;
+    wire [7:0]  use_vector = t3_hit_vector & ~clean_way;
+    wire        pfb_usable = pfb_hit && !(t3_dirty && !pfb_dok);
+
     reg  [2:0]  hit_way;
     reg  [1:0]  free_copy;
 
     always_comb begin
         hit_way = 3'd0;
         for (integer w = 7; w >= 0; w = w - 1) begin
-            if (t3_hit_vector[w]) begin
+            if (use_vector[w]) begin
                 hit_way = w[2:0];
             end
         end
@@ -221,11 +230,11 @@
         end
     end
 
-    wire        t3_hit         = t3_lookup && (|t3_hit_vector);
+    wire        t3_hit         = t3_lookup && (|use_vector);
     wire        copy_available = |copy_free;
-    wire        t3_miss        = t3_lookup && !(|t3_hit_vector);
-    wire        take_pfb       = t3_miss && !mp_hold && pfb_hit && copy_available && (pfill_state == PFILL_EMPTY);
-    wire        take_walk      = t3_miss && !mp_hold && !pfb_hit && copy_available;
+    wire        t3_miss        = t3_lookup && !(|use_vector);
+    wire        take_pfb       = t3_miss && !mp_hold && pfb_usable && copy_available && (pfill_state == PFILL_EMPTY);
+    wire        take_walk      = t3_miss && !mp_hold && !pfb_usable && copy_available;
 
     always_comb begin
         retry_valid = t3_miss && !take_pfb && !take_walk;
@@ -242,7 +251,10 @@
     assign rp_t3_hit        = t3_hit;
     assign rp_t3_hit_way    = hit_way;
     assign rp_t3_alloc_copy = free_copy;
-    assign rp_t3_tag_valid  = t3_tag_valid;
+
+    // A dirty-update miss with a matching tag skipped a clean copy. Only that way is
+    // shown invalid, so the refill overwrites it instead of taking a second way.
+    assign rp_t3_tag_valid  = (t3_dirty && (|t3_hit_vector)) ? ~t3_hit_vector : t3_tag_valid;
 
     // ------------------------------------------------------------------------
     // Slot arbiter
@@ -451,6 +463,7 @@
             t2_entry <= lookup_entry;
             t2_vpn   <= lookup_vpn;
             t2_asid  <= lookup_asid;
+            t2_dirty <= lookup_dirty;
             t2_set   <= lookup_vpn[7:0];
         end else if (grant_fill) begin
             t2_set      <= fill_vpn[7:0];
@@ -463,6 +476,7 @@
         t3_entry      <= t2_entry;
         t3_vpn        <= t2_vpn;
         t3_asid       <= t2_asid;
+        t3_dirty      <= t2_dirty;
         t3_set        <= t2_set;
         t3_from_pfb   <= t2_from_pfb;
         t3_way        <= t2_way;
--- a/rtl/dtlb_missq.v
+++ b/rtl/dtlb_missq.v
@@ -38,6 +38,7 @@
     output reg  [35:0]  lookup_vpn,
     output reg  [15:0]  lookup_asid,
     output reg  [15:0]  lookup_pc_hash,
+    output reg          lookup_store,
     input  wire         lookup_grant,
     input  wire         retry_valid,
     input  wire [2:0]   retry_entry,
@@ -268,6 +269,7 @@
         lookup_vpn     = entry_vpn[lookup_entry];
         lookup_asid    = entry_asid[lookup_entry];
         lookup_pc_hash = entry_pc_hash[lookup_entry];
+        lookup_store   = store[lookup_entry];
     end
 
     // ------------------------------------------------------------------------
--- a/rtl/dtlb_pipe.v
+++ b/rtl/dtlb_pipe.v
@@ -10,6 +10,7 @@
     input  wire                  ready,
     input  wire [15:0]           cur_asid,
     input  wire                  ctrl_ptt_enable,
+    input  wire                  dirty_enable,
 
     // east port
     input  wire                  base_valid,
@@ -107,6 +108,7 @@
     reg  [15:0] s1_asid;
     reg  [15:0] s1_pc_hash;
     reg         s1_store;
+    reg         s1_dirty;
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -128,6 +130,7 @@
             s1_asid       <= cur_asid;
             s1_pc_hash    <= req_pc_hash;
             s1_store      <= req_store;
+            s1_dirty      <= req_store & dirty_enable;
         end
     end
 
@@ -140,9 +143,11 @@
 
     // valid, conflict and request terms come from flops and settle before the read data
     wire        entry_usable = s1_valid & s1_ptt_lookup & ptt_valid[s1_idx];
+    wire        store_ok     = ~s1_dirty | xlat_word[50];
     wire        base_match   = tag_word[62:36] == s1_base_tag;
     wire        page_match   = tag_word[35:0] == s1_vpn;
     wire        ptt_hit      = entry_usable
+                             & store_ok
                              & base_match
                              & page_match;
 
@@ -156,6 +161,7 @@
     reg  [15:0] s2_asid;
     reg  [15:0] s2_pc_hash;
     reg         s2_store;
+    reg         s2_dirty;
     reg  [35:0] s2_ppn;
     reg  [7:0]  s2_attr;
     reg  [5:0]  s2_link;
@@ -181,6 +187,7 @@
             s2_asid     <= s1_asid;
             s2_pc_hash  <= s1_pc_hash;
             s2_store    <= s1_store;
+            s2_dirty    <= s1_dirty;
         end
     end
 
@@ -198,8 +205,10 @@
     // ------------------------------------------------------------------------
     wire ptt_served = s2_valid & s2_ptt_hit;
     wire l1_search  = s2_valid & ~s2_ptt_hit;
+    // s_dok settles with s_hit, so the store term only widens the last gate
     wire l1_served  = l1_search
-                    & s_hit;
+                    & s_hit
+                    & (~s2_dirty | s_dok);
     wire l1_missed  = l1_search & ~l1_served;
     wire replay     = l1_missed & ~m_s3_accept;
     wire refill     = l1_served & s2_has_base & ctrl_ptt_enable & ~s2_no_refill & ~clear_event;
--- a/rtl/parsley_dtlb.v
+++ b/rtl/parsley_dtlb.v
@@ -77,6 +77,7 @@
     wire                  ctrl_ptt_enable;
     wire                  ctrl_pfb_enable;
     wire                  ctrl_dead_enable;
+    wire                  ctrl_dirty_enable;
     wire [15:0]           cur_asid;
     wire                  ptt_flush;
     wire                  refill_kill;
@@ -162,6 +163,7 @@
     wire [35:0]  mq_lookup_vpn;
     wire [15:0]  mq_lookup_asid;
     wire [15:0]  mq_lookup_pc_hash;
+    wire         mq_lookup_store;
     wire         mq_lookup_grant;
     wire         mq_retry_valid;
     wire [2:0]   mq_retry_entry;
@@ -318,6 +320,7 @@
         .ctrl_ptt_enable    (ctrl_ptt_enable),
         .ctrl_pfb_enable    (ctrl_pfb_enable),
         .ctrl_dead_enable   (ctrl_dead_enable),
+        .ctrl_dirty_enable  (ctrl_dirty_enable),
         .maint_req_valid    (maint_req_valid),
         .maint_req_ready    (maint_req_ready),
         .maint_req_op       (maint_req_op),
@@ -348,6 +351,7 @@
         .ready           (lookup_ready),
         .cur_asid        (cur_asid),
         .ctrl_ptt_enable (ctrl_ptt_enable),
+        .dirty_enable    (ctrl_dirty_enable),
         .base_valid      (ls0_base_valid),
         .base            (ls0_base),
         .req_valid       (ls0_req_valid),
@@ -395,6 +399,7 @@
         .ready           (lookup_ready),
         .cur_asid        (cur_asid),
         .ctrl_ptt_enable (ctrl_ptt_enable),
+        .dirty_enable    (ctrl_dirty_enable),
         .base_valid      (ls1_base_valid),
         .base            (ls1_base),
         .req_valid       (ls1_req_valid),
@@ -507,6 +512,7 @@
         .lookup_vpn      (mq_lookup_vpn),
         .lookup_asid     (mq_lookup_asid),
         .lookup_pc_hash  (mq_lookup_pc_hash),
+        .lookup_store    (mq_lookup_store),
         .lookup_grant    (mq_lookup_grant),
         .retry_valid     (mq_retry_valid),
         .retry_entry     (mq_retry_entry),
@@ -537,6 +543,7 @@
         .lookup_vpn       (mq_lookup_vpn),
         .lookup_asid      (mq_lookup_asid),
         .lookup_pc_hash   (mq_lookup_pc_hash),
+        .lookup_dirty     (mq_lookup_store & ctrl_dirty_enable),
         .lookup_grant     (mq_lookup_grant),
         .retry_valid      (mq_retry_valid),
         .retry_entry      (mq_retry_entry),
