--- a/model/dtlb_model.sv
+++ b/model/dtlb_model.sv
@@ -68,6 +68,7 @@
         bit        maybe_forced;
         bit        expect_hit;
         bit        lenient;
+        int        dirty_rule;
         bit [35:0] ptt_ppn;
         bit [7:0]  ptt_attr;
         bit [63:0] ptt_key;
@@ -83,6 +84,8 @@
         longint    last_rsp_n;
         bit        any_store;
         longint    first_store_n;
+        bit        dirty_store;
+        int        first_rule;
         bit        walked;
         longint    walk_n;
         bit        walk_answered;
@@ -131,6 +134,9 @@
         bit        pt_unmapped [bit [63:0]];
         walk_line_t given_line [bit [51:0]];
 
+        // pages the walker marked dirty, with the version of the mapping
+        int        dirty_mark [bit [63:0]];
+
         // translations the walker delivered, by key
         xlat_t     allowed [bit [63:0]][$];
 
@@ -175,8 +181,8 @@
         bit [15:0] switch_asid;
 
         // controls
-        bit [2:0]  ctrl;
-        bit [2:0]  ctrl_alt;
+        bit [3:0]  ctrl;
+        bit [3:0]  ctrl_alt;
         bit        ctrl_amb;
         longint    ctrl_last_n;
         bit        ctrl_window;
@@ -345,6 +351,9 @@
             if (attr == 8'h00) begin
                 return 64'h0;
             end
+            if (dirty_mark.exists(key) && dirty_mark[key] == version_of(key)) begin
+                attr[7] = attr[7] | attr[2];
+            end
             if (region_is_2mb(vpn)) begin
                 ppn[8:0] = 9'h0;
             end
@@ -373,6 +382,73 @@
                    !(size && pte[18:10] != '0);
         endfunction
 
+        // --------------------------------------------------------------------
+        // Dirty-state update
+        // --------------------------------------------------------------------
+
+        function bit clean_writable(bit [7:0] attr);
+            return attr[2] && !attr[7];
+        endfunction
+
+        // the walker sets D of a writable leaf that a store walk reaches
+        function void mark_dirty(bit [35:0] vpn, bit [15:0] asid);
+            bit [63:0] key;
+            bit [63:0] pte;
+            key = key_of(vpn, asid);
+            pte = pte_of(vpn, asid);
+            if (usable(pte, region_is_2mb(vpn)) && pte[2]) begin
+                dirty_mark[key] = version_of(key);
+            end
+        endfunction
+
+        // software clears D, and the test then invalidates the page
+        function void mark_clean(bit [35:0] vpn, bit [15:0] asid);
+            dirty_mark.delete(key_of(vpn, asid));
+        endfunction
+
+        // CTRL bit 3 as seen by a lookup of cycle req_n, or 2 where it may be either
+        function int dirty_rule_of(longint req_n);
+            if (ctrl_near(req_n) || ctrl_amb) begin
+                return 2;
+            end
+            return ctrl[3] ? 1 : 0;
+        endfunction
+
+        // The L2 takes CTRL bit 3 when the entry is looked up there, which can be
+        // after a write that followed the miss.
+        function bit ctrl_steady(longint since_n);
+            return !ctrl_window && !ctrl_amb && ctrl_last_n < since_n - 2;
+        endfunction
+
+        function bit store_may_walk(mq_entry_t e);
+            return e.any_store && (e.dirty_store || ctrl[3] || !ctrl_steady(e.first_store_n));
+        endfunction
+
+        // no copy of the key that a store could find clean
+        function bit all_copies_dok(bit [63:0] key);
+            if (!allowed.exists(key)) begin
+                return 0;
+            end
+            for (int i = 0; i < allowed[key].size(); i++) begin
+                if (allowed[key][i].removed == NEVER && clean_writable(allowed[key][i].attr)) begin
+                    return 0;
+                end
+            end
+            return 1;
+        endfunction
+
+        function bit any_copy_dok(bit [63:0] key);
+            if (!allowed.exists(key)) begin
+                return 0;
+            end
+            for (int i = 0; i < allowed[key].size(); i++) begin
+                if (allowed[key][i].removed == NEVER && !clean_writable(allowed[key][i].attr)) begin
+                    return 1;
+                end
+            end
+            return 0;
+        endfunction
+
         // expected response fields for a lookup of vpn
         function bit [35:0] rsp_ppn_of(bit [63:0] pte, bit size, bit [35:0] vpn);
             if (size) begin
@@ -547,7 +623,7 @@
             walker_idle_n = -1;
             cur_asid = 16'h0;
             switch_pending = 0;
-            ctrl = 3'b111;
+            ctrl = 4'b0111;
             ctrl_amb = 0;
             ctrl_window = 0;
             reg_val.delete();
@@ -674,6 +750,7 @@
             l.maybe_forced = 0;
             l.epoch    = l1_epoch;
             l.pred     = PRED_MISS;
+            l.dirty_rule = store ? dirty_rule_of(n) : 0;
             if (trace_on && vpn == trace_vpn) $display("TRACE %0d lookup pipe %0d asid %h/%h", n, pipe, l.asid0, l.asid1);
 
             // PTT read in S1
@@ -708,10 +785,16 @@
                 end
             end
 
+            // a store that finds a clean writable PTT word is answered as a miss
+            if (l.pred == PRED_HIT && l.dirty_rule != 0 && clean_writable(l.ptt_attr)) begin
+                l.pred = l.dirty_rule == 1 ? PRED_MISS : PRED_UNKNOWN;
+            end
+
             // L1 guarantee
             key = key_of(vpn, l.asid1);
             l.expect_hit = 0;
-            if (!l.asid_amb && l1_guaranteed(key) && known_n.exists(key) && known_n[key] < n) begin
+            if (!l.asid_amb && l1_guaranteed(key) && known_n.exists(key) && known_n[key] < n &&
+                (l.dirty_rule == 0 || all_copies_dok(key))) begin
                 l.expect_hit = 1;
             end
             if (l.pred == PRED_HIT) begin
@@ -761,6 +844,10 @@
                                      allowed[k][i].added, allowed[k][i].removed);
                     end
                 end
+                if (l.dirty_rule == 1 && clean_writable(attr)) begin
+                    fail($sformatf("pipe %0d: store hit vpn %h with clean writable attr %h (request cycle %0d) while CTRL bit 3 is set",
+                                   pipe, vpn, attr, l.req_n));
+                end
                 if (l.pred == PRED_HIT && (l.ptt_ppn != ppn || l.ptt_attr != attr)) begin
                     fail($sformatf("pipe %0d: PTT hit vpn %h returned ppn %h, refilled with %h", pipe, vpn, ppn, l.ptt_ppn));
                 end
@@ -944,6 +1031,8 @@
                 e.last_rsp_n    = n;
                 e.any_store     = l.store;
                 e.first_store_n = l.store ? n : NEVER;
+                e.dirty_store   = l.store && l.dirty_rule != 0;
+                e.first_rule    = l.store ? l.dirty_rule : 0;
                 e.walked        = 0;
                 e.walk_answered = 0;
                 e.walk_fault    = 0;
@@ -968,6 +1057,12 @@
                     mq[i].any_store = 1;
                     mq[i].first_store_n = n;
                 end
+                if (l.store && l.dirty_rule != 0) begin
+                    mq[i].dirty_store = 1;
+                end
+                if (l.store && mq[i].alloc_n == n && mq[i].first_rule == 0) begin
+                    mq[i].first_rule = l.dirty_rule;
+                end
             end
         endfunction
 
@@ -1053,6 +1148,10 @@
             end else if (!e.walked) begin
                 cnt_pfb_max++;
             end
+            if (!e.walked && !fault && e.first_rule == 1 && !e.maint_overlap && !e.asid_amb && ctrl_steady(e.alloc_n) &&
+                !any_copy_dok(key_of(vpn, e.asid1))) begin
+                fail($sformatf("store miss of vpn %h served without a walk, and no copy with dok was delivered", vpn));
+            end
 
             // L1 install
             if (!fault) begin
@@ -1180,7 +1279,7 @@
             if (!store && mq[i].any_store && mq[i].first_store_n <= sent_n - 2) begin
                 fail($sformatf("walk vpn %h lacks the store bit of a merged store", vpn));
             end
-            if (!mq[i].maint_overlap && !maint_active() && l2_must_hit(vpn, asid)) begin
+            if (!mq[i].maint_overlap && !maint_active() && l2_must_hit(vpn, asid) && !store_may_walk(mq[i])) begin
                 fail($sformatf("walk for vpn %h asid %h, which the L2 must hold", vpn, asid));
             end
         endfunction
@@ -1407,10 +1506,10 @@
             case (addr)
                 'h004: begin
                     if (done == 1) begin
-                        ctrl = data[2:0];
+                        ctrl = data[3:0];
                         ctrl_amb = 0;
                     end else begin
-                        ctrl_alt = data[2:0];
+                        ctrl_alt = data[3:0];
                         ctrl_amb = ctrl_alt != ctrl;
                     end
                 end
@@ -1450,9 +1549,9 @@
             case (addr)
                 'h000: ok = data == ID_VALUE;
                 'h004: begin
-                    ok = data == {29'h0, ctrl} || (ctrl_amb && data == {29'h0, ctrl_alt});
+                    ok = data == {28'h0, ctrl} || (ctrl_amb && data == {28'h0, ctrl_alt});
                     if (ok && ctrl_amb) begin
-                        ctrl = data[2:0];
+                        ctrl = data[3:0];
                         ctrl_amb = 0;
                     end
                 end
--- a/tb/dtlb_walker.sv
+++ b/tb/dtlb_walker.sv
@@ -191,6 +191,9 @@
             end
             last_due = w.due;
             w.stale = lenient;
+            if (walk_req_store) begin
+                model.mark_dirty(w.vpn, w.asid);
+            end
             model.build_line(w.vpn, w.asid, w.line, index, size, fault);
             pending.push_back(w);
             requests++;
--- a/tb/parsley_dtlb_tb.sv
+++ b/tb/parsley_dtlb_tb.sv
@@ -1145,9 +1145,9 @@
         end
     endfunction
 
-    task automatic set_ctrl(bit [2:0] value);
+    task automatic set_ctrl(bit [3:0] value);
         int status;
-        apb_wr(A_CTRL, {29'h0, value}, status);
+        apb_wr(A_CTRL, {28'h0, value}, status);
     endtask
 
     task automatic expect_walks(longint prior, longint delta, string what);
@@ -3841,6 +3841,438 @@
         test_random_body(16000);
     endtask
 
+    // ------------------------------------------------------------------------
+    // ECO revision: dirty-state update (CTRL bit 3)
+    // ------------------------------------------------------------------------
+
+    int eco_hi = 4096;
+
+    function automatic bit [7:0] attr_of(int id);
+        if (id >= 100000000) begin
+            return u_lsu1.results[id].attr;
+        end
+        return u_lsu0.results[id].attr;
+    endfunction
+
+    // A fresh clean and writable page of the region. Steps of 8 in the high bits put
+    // every page, 4 KB or 2 MB, in a walk line of its own.
+    function automatic bit [35:0] clean_page(int region, int set);
+        bit [35:0] vpn;
+        for (int k = 0; k < 64; k++) begin
+            eco_hi += 8;
+            vpn = region == 3 ? page2m(3, eco_hi, set) : page(region, set, eco_hi);
+            if (model.clean_writable(model.pte_of(vpn, model.cur_asid)[7:0])) begin
+                return vpn;
+            end
+        end
+        model.fail($sformatf("no clean writable page in region %0d", region));
+        return vpn;
+    endfunction
+
+    // a walk line of region 1 with two clean writable pages besides the page walked
+    function automatic void clean_line(int set, output bit [35:0] walked, output bit [35:0] first,
+                                       output bit [35:0] second);
+        int clean [$];
+        for (int k = 0; k < 256; k++) begin
+            eco_hi += 8;
+            clean.delete();
+            for (int j = 0; j < 8; j++) begin
+                if (model.clean_writable(model.pte_of(page(1, (set & 8'hf8) + j, eco_hi), model.cur_asid)[7:0])) begin
+                    clean.push_back(j);
+                end
+            end
+            if (clean.size() >= 2) begin
+                first  = page(1, (set & 8'hf8) + clean[0], eco_hi);
+                second = page(1, (set & 8'hf8) + clean[1], eco_hi);
+                walked = page(1, (set & 8'hf8) + (clean[0] == 0 ? (clean[1] == 1 ? 2 : 1) : 0), eco_hi);
+                return;
+            end
+        end
+        model.fail("no walk line with two clean writable pages");
+    endfunction
+
+    task automatic quiet_reset();
+        drain();
+        clk_reset(8);
+        wait_ready();
+    endtask
+
+    function automatic bit [35:0] fresh_page(int region, int set);
+        eco_hi += 8;
+        return page(region, set, eco_hi);
+    endfunction
+
+    // dirty is the D bit that a hit must carry, or -1 for either
+    task automatic expect_result(int id, bit hit, int dirty, string what);
+        if (!done(id)) begin
+            return;
+        end
+        if (hit_of(id) != hit || replay_of(id)) begin
+            model.fail($sformatf("%s: hit %0d replay %0d, expected hit %0d without replay", what, hit_of(id),
+                                 replay_of(id), hit));
+        end else if (hit && dirty >= 0 && attr_of(id)[7] != dirty[0]) begin
+            model.fail($sformatf("%s: hit with attr %h, expected D = %0d", what, attr_of(id), dirty));
+        end
+    endtask
+
+    task automatic expect_access(int pipe, bit [35:0] vpn, bit store, bit hit, int dirty, string what,
+                                 input bit has_base = 0, input bit [47:0] b = '0);
+        int id;
+        id = push(pipe, vpn, has_base, b, store, 0);
+        wait_id(id);
+        expect_result(id, hit, dirty, what);
+        if (done(id) && !hit_of(id) && !replay_of(id)) begin
+            wait_notice(vpn, rsp_n_of(id) - 1);
+        end
+    endtask
+
+    // look up until a hit, like touch, and keep the attributes of the hit
+    task automatic settle(int pipe, bit [35:0] vpn, bit store, output bit [7:0] attr);
+        int id;
+        attr = 8'h0;
+        for (int tries = 0; tries < 12; tries++) begin
+            id = push(pipe, vpn, 0, '0, store, 0);
+            wait_id(id);
+            if (!done(id) || in_reset) return;
+            if (hit_of(id)) begin
+                attr = attr_of(id);
+                return;
+            end
+            if (replay_of(id)) begin
+                cycles(2 + $urandom % 6);
+            end else begin
+                wait_notice(vpn, rsp_n_of(id) - 1);
+            end
+        end
+        model.fail($sformatf("vpn %h never hit", vpn));
+    endtask
+
+    task automatic expect_walks_of(bit [35:0] vpn, int walks, int stores, string what);
+        drain();
+        if (count_of(u_walker.walked, vpn) != walks || count_of(u_walker.store_walks, vpn) != stores) begin
+            model.fail($sformatf("%s: vpn %h walked %0d times, %0d with walk_req_store, expected %0d and %0d", what,
+                                 vpn, count_of(u_walker.walked, vpn), count_of(u_walker.store_walks, vpn), walks,
+                                 stores));
+        end
+    endtask
+
+    task automatic eco_start(bit [3:0] value);
+        bit [31:0] data;
+        int        status;
+        drain();
+        set_ctrl(value);
+        apb_rd(A_CTRL, data, status);
+        maint(0, 16'h0, '0);
+        clear_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // eco_off: CTRL bit 3 clear, stores to clean pages hit as in the base revision
+    // ------------------------------------------------------------------------
+
+    task automatic test_eco_off();
+        bit [35:0] vpn;
+        bit [47:0] b;
+        int        ids [2];
+        string     what;
+
+        for (int k = 0; k < 4; k++) begin
+            eco_start(4'b0111);
+            vpn = clean_page(k == 3 ? 3 : 1, 8'h30 + k);
+            what = $sformatf("bit 3 clear, page %0d", k);
+
+            // load fill, then stores on both pipes
+            touch(k % 2, vpn);
+            expect_access(1 - k % 2, vpn, 1, 1, 0, {what, ", store after load"});
+            ids[0] = push(0, vpn, 0, '0, k % 2, 0);
+            ids[1] = push(1, vpn, 0, '0, 1 - k % 2, 0);
+            wait_id(ids[0]);
+            wait_id(ids[1]);
+            expect_result(ids[0], 1, 0, {what, ", ls0 in one cycle"});
+            expect_result(ids[1], 1, 0, {what, ", ls1 in one cycle"});
+
+            // a store hit refills the PTT, and the next store hits there
+            b = base_of(20 + k, 300 + k, k);
+            expect_access(k % 2, vpn, 1, 1, 0, {what, ", store with base"}, 1, b);
+            u_lsu0.push_idle(4);
+            u_lsu1.push_idle(4);
+            expect_access(k % 2, vpn, 1, 1, 0, {what, ", store in the PTT"}, 1, b);
+            expect_walks_of(vpn, 1, 0, what);
+        end
+
+        // a store miss walks with the store bit and the walker sets D
+        vpn = clean_page(1, 8'h38);
+        expect_access(0, vpn, 1, 0, -1, "bit 3 clear, store first");
+        expect_access(0, vpn, 1, 1, 1, "bit 3 clear, store replay");
+        expect_access(1, vpn, 0, 1, 1, "bit 3 clear, load after the store");
+        expect_walks_of(vpn, 1, 1, "bit 3 clear, store first");
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // eco_on: stores and loads of clean pages on both pipes with bit 3 set
+    // ------------------------------------------------------------------------
+
+    task automatic test_eco_on();
+        bit [35:0] vpn;
+        bit [35:0] other;
+        bit [35:0] third;
+        bit [7:0]  attr;
+        int        store_pipe;
+        int        load_pipe;
+        int        store_id;
+        int        load_id;
+        string     what;
+
+        for (int k = 0; k < 4; k++) begin
+            store_pipe = k % 2;
+            load_pipe = 1 - store_pipe;
+
+            // store after load
+            eco_start(4'b1111);
+            vpn = clean_page(k < 2 ? 1 : 3, 8'h60 + k);
+            what = $sformatf("store on ls%0d after load", store_pipe);
+            if (k >= 2) what = {what, ", 2 MB"};
+            touch(load_pipe, vpn);
+            expect_access(load_pipe, vpn, 0, 1, 0, {what, ", load"});
+            expect_access(store_pipe, vpn, 1, 0, -1, {what, ", first store"});
+            expect_access(store_pipe, vpn, 1, 1, 1, {what, ", replayed store"});
+            expect_access(load_pipe, vpn, 0, 1, 1, {what, ", load after the refill"});
+            expect_access(load_pipe, vpn, 1, 1, 1, {what, ", store on the load pipe"});
+            if (k >= 2) begin
+                other = {vpn[35:9], vpn[8:0] ^ 9'h1a5};
+                expect_access(store_pipe, other, 1, 1, 1, {what, ", store to another part of the 2 MB page"});
+            end
+            expect_walks_of(vpn, 2, 1, what);
+
+            // load after store
+            vpn = clean_page(k < 2 ? 1 : 3, 8'h68 + k);
+            what = $sformatf("load on ls%0d after store", load_pipe);
+            if (k >= 2) what = {what, ", 2 MB"};
+            touch(store_pipe, vpn, 0, '0, 1);
+            expect_access(store_pipe, vpn, 1, 1, 1, {what, ", store"});
+            expect_access(load_pipe, vpn, 0, 1, 1, {what, ", load"});
+            expect_walks_of(vpn, 1, 1, what);
+
+            // fresh page on both pipes in one cycle
+            vpn = clean_page(1, 8'h70 + k);
+            what = $sformatf("store on ls%0d and load in one cycle, fresh page", store_pipe);
+            store_id = push(store_pipe, vpn, 0, '0, 1, 0);
+            load_id  = push(load_pipe, vpn, 0, '0, 0, 0);
+            wait_id(store_id);
+            wait_id(load_id);
+            expect_result(store_id, 0, -1, {what, ", store"});
+            expect_result(load_id, 0, -1, {what, ", load"});
+            if (rsp_n_of(store_id) != rsp_n_of(load_id)) model.fail($sformatf("%s: answers in two cycles", what));
+            wait_notice(vpn, rsp_n_of(store_id) - 1);
+            cycles(8);
+            expect_access(load_pipe, vpn, 0, 1, 1, {what, ", replayed load"});
+            expect_access(store_pipe, vpn, 1, 1, 1, {what, ", replayed store"});
+            expect_walks_of(vpn, 1, 1, what);
+            if (count_of(notice_count, vpn) != 1) model.fail($sformatf("%s: %0d notices", what, count_of(notice_count, vpn)));
+
+            // resident clean page on both pipes in one cycle
+            vpn = clean_page(1, 8'h78 + k);
+            what = $sformatf("store on ls%0d and load in one cycle, resident page", store_pipe);
+            touch(load_pipe, vpn);
+            store_id = push(store_pipe, vpn, 0, '0, 1, 0);
+            load_id  = push(load_pipe, vpn, 0, '0, 0, 0);
+            wait_id(store_id);
+            wait_id(load_id);
+            expect_result(store_id, 0, -1, {what, ", store"});
+            expect_result(load_id, 1, 0, {what, ", load"});
+            wait_notice(vpn, rsp_n_of(store_id) - 1);
+            expect_access(store_pipe, vpn, 1, 1, 1, {what, ", replayed store"});
+            expect_access(load_pipe, vpn, 0, 1, 1, {what, ", load after the refill"});
+            expect_walks_of(vpn, 2, 1, what);
+
+            // read-only clean page
+            vpn = fresh_page(6, 8'h80 + k);
+            what = $sformatf("read-only page, store on ls%0d", store_pipe);
+            touch(load_pipe, vpn);
+            expect_access(store_pipe, vpn, 1, 1, 0, {what, " after load"});
+            expect_walks_of(vpn, 1, 0, what);
+            vpn = fresh_page(6, 8'h88 + k);
+            settle(store_pipe, vpn, 1, attr);
+            if (attr[2] || attr[7]) model.fail($sformatf("%s first: hit attr %h", what, attr));
+            expect_access(store_pipe, vpn, 1, 1, 0, {what, " first, again"});
+            expect_walks_of(vpn, 1, 1, {what, " first"});
+
+            // dirty writable page
+            vpn = fresh_page(0, 8'h90 + k);
+            what = $sformatf("dirty page, store on ls%0d", store_pipe);
+            touch(load_pipe, vpn);
+            expect_access(store_pipe, vpn, 1, 1, 1, what);
+            expect_walks_of(vpn, 1, 0, what);
+
+            // Clean neighbours held by the prefetch buffer. A reset sets every usefulness
+            // counter to 8, so that the walk admits all seven neighbours to the buffer.
+            clean_line(8'h98 + 8 * k, vpn, other, third);
+            what = $sformatf("buffered neighbours, store on ls%0d", store_pipe);
+            quiet_reset();
+            set_ctrl(4'b1111);
+            touch(load_pipe, vpn);
+            cycles(20);
+            settle(load_pipe, other, 0, attr);
+            if (attr[7]) model.fail($sformatf("%s, load: hit attr %h, expected clean", what, attr));
+            expect_walks_of(other, 0, 0, {what, ", load"});
+            expect_access(store_pipe, other, 1, 0, -1, {what, ", store after the load"});
+            expect_access(store_pipe, other, 1, 1, 1, {what, ", replayed store after the load"});
+            expect_walks_of(other, 1, 1, {what, ", store after the load"});
+            expect_access(store_pipe, third, 1, 0, -1, {what, ", store"});
+            expect_access(store_pipe, third, 1, 1, 1, {what, ", replayed store"});
+            expect_walks_of(third, 1, 1, {what, ", store"});
+        end
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // eco_ptt: stores that hit PTT words with dok 0 and dok 1
+    // ------------------------------------------------------------------------
+
+    function automatic int dirty_now(bit [35:0] vpn);
+        return int'(model.pte_of(vpn, model.cur_asid)[7]);
+    endfunction
+
+    task automatic ptt_store_case(int pipe, bit [35:0] vpn, bit [47:0] b, bit rule, string what);
+        bit clean;
+        clean = model.clean_writable(model.pte_of(vpn, model.cur_asid)[7:0]);
+        touch(pipe, vpn);
+
+        // a load refills the PTT word, and the store repeats its base and address
+        expect_access(pipe, vpn, 0, 1, dirty_now(vpn), {what, ", load with base"}, 1, b);
+        if (clean && rule) begin
+            expect_access(pipe, vpn, 1, 0, -1, {what, ", store on a PTT word with dok 0"}, 1, b);
+            expect_access(pipe, vpn, 1, 1, 1, {what, ", replayed store"}, 1, b);
+        end
+        expect_access(pipe, vpn, 1, 1, dirty_now(vpn), {what, ", store on the PTT word"}, 1, b);
+        expect_access(pipe, vpn, 0, 1, dirty_now(vpn), {what, ", load on the PTT word"}, 1, b);
+        expect_walks_of(vpn, clean && rule ? 2 : 1, clean && rule ? 1 : 0, what);
+    endtask
+
+    task automatic test_eco_ptt();
+        string what;
+        for (int rule = 1; rule >= 0; rule--) begin
+            for (int pipe = 0; pipe < 2; pipe++) begin
+                eco_start(rule ? 4'b1111 : 4'b0111);
+                what = $sformatf("bit 3 %0d, ls%0d", rule, pipe);
+                ptt_store_case(pipe, clean_page(1, 8'ha0 + pipe), base_of(8 + pipe, 40, 3), rule, {what, ", clean page"});
+                ptt_store_case(pipe, fresh_page(0, 8'ha2 + pipe), base_of(12 + pipe, 41, 5), rule, {what, ", dirty page"});
+                ptt_store_case(pipe, fresh_page(6, 8'ha4 + pipe), base_of(16 + pipe, 42, 7), rule, {what, ", read-only page"});
+                ptt_store_case(pipe, clean_page(3, 8'ha6 + pipe), base_of(24 + pipe, 43, 9), rule, {what, ", clean 2 MB page"});
+                check_counters();
+            end
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
+    // eco_l2: a clean page held by the L2 walks, and its refill keeps one way
+    // ------------------------------------------------------------------------
+
+    task automatic test_eco_l2();
+        localparam int SET = 8'hc5;
+        bit [35:0] fillers [$];
+        bit [35:0] others [$];
+        bit [35:0] vpn;
+        bit [7:0]  attr;
+        longint    walks;
+
+        // dead prediction and prefetch off, so the L2 set fills exactly
+        eco_start(4'b1001);
+        filler_pages(fillers, 48, 0, 900);
+        for (int i = 0; i < 7; i++) others.push_back(fresh_page(0, SET));
+        vpn = clean_page(1, SET);
+        for (int i = 0; i < 6; i++) touch(i % 2, others[i]);
+        touch(0, vpn);
+
+        // a load of the L2-resident clean page needs no walk
+        evict_l1(fillers);
+        settle(1, vpn, 0, attr);
+        if (attr[7]) model.fail($sformatf("L2 page, load: hit attr %h, expected clean", attr));
+        expect_walks_of(vpn, 1, 0, "L2 page, load");
+
+        // a store walks although the L2 holds the page
+        evict_l1(fillers);
+        settle(0, vpn, 1, attr);
+        if (!attr[7]) model.fail($sformatf("L2 page, store: hit attr %h, expected dirty", attr));
+        expect_walks_of(vpn, 2, 1, "L2 page, store");
+
+        // the eighth page fits only if the dirty refill took the clean copy's way
+        touch(1, others[6]);
+        evict_l1(fillers);
+        walks = u_walker.requests;
+        foreach (others[i]) touch(i % 2, others[i]);
+        settle(1, vpn, 0, attr);
+        if (!attr[7]) model.fail($sformatf("L2 page after refill, load: hit attr %h, expected dirty", attr));
+        expect_access(0, vpn, 1, 1, 1, "L2 page after refill, store");
+        drain();
+        expect_walks(walks, 0, "eight pages of one L2 set after a dirty refill");
+        set_ctrl(4'b0111);
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // eco_flip: bit 3 set and cleared in traffic with clean pages
+    // ------------------------------------------------------------------------
+
+    function automatic int store_walk_total();
+        int total;
+        total = 0;
+        foreach (u_walker.store_walks[vpn]) total += u_walker.store_walks[vpn];
+        return total;
+    endfunction
+
+    task automatic test_eco_flip();
+        pool_t    p;
+        int       count;
+        int       prior;
+        int       switches;
+        bit [3:0] value;
+        prior = store_walk_total();
+        switches = 0;
+        make_pool(40, 1, 3);
+        for (int i = 0; i < 32; i++) begin
+            p.vpn    = clean_page(i % 4 == 3 ? 3 : 1, $urandom % 256);
+            p.base0  = base_of($urandom % 64, $urandom, $urandom % 64);
+            p.base1  = base_of($urandom % 64, $urandom, $urandom % 64);
+            p.replay = 1;
+            pool.push_back(p);
+        end
+        traffic_store_pct = 50;
+        traffic_on = 1;
+        for (int t = 0; t < 60; t++) begin
+            cycles(100);
+            case ($urandom % 8)
+                0, 1, 2: begin
+                    value = $urandom % 3 == 0 ? 4'($urandom) | 4'b0100 : {~model.ctrl[3], 3'b111};
+                    switches += value[3] != model.ctrl[3];
+                    set_ctrl(value);
+                end
+                3, 4: begin
+                    // software clears D, then invalidates the page
+                    count = 1 + $urandom % 3;
+                    for (int c = 0; c < count; c++) begin
+                        p = pool[$urandom % pool.size()];
+                        model.mark_clean(p.vpn, model.cur_asid);
+                        maint(3, model.cur_asid, p.vpn);
+                    end
+                end
+                5: begin
+                    bit [31:0] data;
+                    int        status;
+                    apb_rd(A_CTRL, data, status);
+                end
+                default: ;
+            endcase
+        end
+        traffic_on = 0;
+        traffic_store_pct = 20;
+        drain();
+        set_ctrl(4'b0111);
+        check_counters();
+        $display("eco_flip: bit 3 changed %0d times, %0d store walks", switches, store_walk_total() - prior);
+    endtask
+
     // +test=A+B runs A and then B in one run
     string tests [$];
 
@@ -3869,6 +4301,11 @@
             "pfb":      test_pfb();
             "lru":      test_lru();
             "review":   test_review();
+            "eco_off":  test_eco_off();
+            "eco_on":   test_eco_on();
+            "eco_ptt":  test_eco_ptt();
+            "eco_l2":   test_eco_l2();
+            "eco_flip": test_eco_flip();
             "pte":      test_pte();
             "apb_reset": test_apb_reset();
             "reset_ready": test_reset_ready();
