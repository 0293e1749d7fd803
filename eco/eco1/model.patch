--- a/model/cqm_model.sv
+++ b/model/cqm_model.sv
@@ -77,4 +77,5 @@
     int      cfg_shift[16];
     int      credit_limit[16];
+    int      minimum[16];
     int      alpha;
     bit [31:0] gcl[16][64];
@@ -197,4 +198,5 @@
         cfg_shift[p] = SHIFT_RESET;
         credit_limit[p] = CREDIT_RESET;
+        minimum[p] = 0;
         tracked[p] = 1'b0;
         restart_slot[p] = -1;
@@ -385,4 +387,6 @@
         enable[p] = new_value[0];
         credit_limit[p] = int'(new_value[19:16]);
+        if (int'(new_value[27:24]) != minimum[p]) add_change(3, p, lo, hi, minimum[p], int'(new_value[27:24]), wid);
+        minimum[p] = int'(new_value[27:24]);
         if (new_value[12:8] < 8) cfg_shift[p] = 8;
         else if (new_value[12:8] > 24) cfg_shift[p] = 24;
@@ -423,4 +427,5 @@
       value[12:8] = 5'(cfg_shift[p]);
       value[19:16] = 4'(credit_limit[p]);
+      value[27:24] = 4'(minimum[p]);
       return value;
     endfunction
@@ -433,4 +438,5 @@
         0: value = alpha;
         1: value = enable[p];
+        3: value = minimum[p];
         default: value = credit_limit[p];
       endcase
@@ -517,6 +523,6 @@
     function int evaluate(cqm_frame f, longint d);
       int mask;
-      int en0, en1, a0, a1;
-      bit en_two, a_two;
+      int en0, en1, a0, a1, m0, m1;
+      bit en_two, a_two, m_two;
       int port_done, all_done;
       int occ_min, occ_max, used_min, used_max, free_min, free_max;
@@ -541,4 +547,5 @@
         free_min = NUM_DESC - used_max;
         possible(0, 0, d, a0, a1, a_two);
+        possible(3, f.port, d, m0, m1, m_two);
         span = longint'(1) << shift[f.port];
         for (int i = 0; i < sl.size(); i++) begin
@@ -551,5 +558,7 @@
             f.slot_known = 1'b1;
             if (occ_min < limit_of(free_max, a0) || occ_min < limit_of(free_max, a1)) mask |= (1 << OUT_ADMIT);
-            if (occ_max >= limit_of(free_min, a0) || occ_max >= limit_of(free_min, a1)) mask |= (1 << OUT_THRESHOLD);
+            if (occ_min < (m0 > m1 ? m0 : m1) && free_max > 32) mask |= (1 << OUT_ADMIT);
+            if ((occ_max >= limit_of(free_min, a0) || occ_max >= limit_of(free_min, a1))
+                && (occ_max >= (m0 < m1 ? m0 : m1) || free_min <= 32)) mask |= (1 << OUT_THRESHOLD);
           end
         end
