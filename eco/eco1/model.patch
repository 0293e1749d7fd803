diff --git a/model/cqm_model.sv b/model/cqm_model.sv
index d59cfaf..584b66a 100644
--- a/model/cqm_model.sv
+++ b/model/cqm_model.sv
@@ -76,6 +76,7 @@ package cqm_model_pkg;
     int      shift[16];
     int      cfg_shift[16];
     int      credit_limit[16];
+    int      minimum[16];
     int      alpha;
     bit [31:0] gcl[16][64];
     longint  gcl_done[16][64];
@@ -199,6 +200,7 @@ package cqm_model_pkg;
         shift[p] = SHIFT_RESET;
         cfg_shift[p] = SHIFT_RESET;
         credit_limit[p] = CREDIT_RESET;
+        minimum[p] = 0;
         tracked[p] = 1'b0;
         restart_slot[p] = -1;
         adm_def[p] = 0;
@@ -431,6 +433,8 @@ package cqm_model_pkg;
         if (int'(new_value[19:16]) != credit_limit[p]) add_change(2, p, lo, hi, credit_limit[p], int'(new_value[19:16]), wid);
         enable[p] = new_value[0];
         credit_limit[p] = int'(new_value[19:16]);
+        if (int'(new_value[27:24]) != minimum[p]) add_change(3, p, lo, hi, minimum[p], int'(new_value[27:24]), wid);
+        minimum[p] = int'(new_value[27:24]);
         if (new_value[12:8] < 8) cfg_shift[p] = 8;
         else if (new_value[12:8] > 24) cfg_shift[p] = 24;
         else cfg_shift[p] = int'(new_value[12:8]);
@@ -469,6 +473,7 @@ package cqm_model_pkg;
       value[0] = enable[p];
       value[12:8] = 5'(cfg_shift[p]);
       value[19:16] = 4'(credit_limit[p]);
+      value[27:24] = 4'(minimum[p]);
       return value;
     endfunction
 
@@ -479,6 +484,7 @@ package cqm_model_pkg;
       case (kind)
         0: value = alpha;
         1: value = enable[p];
+        3: value = minimum[p];
         default: value = credit_limit[p];
       endcase
       first = 1'b1;
@@ -563,8 +569,8 @@ package cqm_model_pkg;
     // Outcomes that the specification allows for a frame decided in cycle d
     function int evaluate(cqm_frame f, longint d);
       int mask;
-      int en0, en1, a0, a1;
-      bit en_two, a_two;
+      int en0, en1, a0, a1, m0, m1;
+      bit en_two, a_two, m_two;
       int port_done, all_done;
       int occ_min, occ_max, used_min, used_max, free_min, free_max;
       bit [37:0] b38;
@@ -587,6 +593,7 @@ package cqm_model_pkg;
         free_max = NUM_DESC - used_min;
         free_min = NUM_DESC - used_max;
         possible(0, 0, d, a0, a1, a_two);
+        possible(3, f.port, d, m0, m1, m_two);
         span = longint'(1) << shift[f.port];
         for (int i = 0; i < sl.size(); i++) begin
           b38 = 38'(sl[i] << shift[f.port]);
@@ -597,7 +604,9 @@ package cqm_model_pkg;
             f.slot = sl[i] + longint'(longint'(offset) >> shift[f.port]);
             f.slot_known = 1'b1;
             if (occ_min < limit_of(free_max, a0) || occ_min < limit_of(free_max, a1)) mask |= (1 << OUT_ADMIT);
-            if (occ_max >= limit_of(free_min, a0) || occ_max >= limit_of(free_min, a1)) mask |= (1 << OUT_THRESHOLD);
+            if (occ_min < (m0 > m1 ? m0 : m1) && free_max > 32) mask |= (1 << OUT_ADMIT);
+            if ((occ_max >= limit_of(free_min, a0) || occ_max >= limit_of(free_min, a1))
+                && (occ_max >= (m0 < m1 ? m0 : m1) || free_min <= 32)) mask |= (1 << OUT_THRESHOLD);
           end
         end
       end
