--- a/rtl/mcdi_checker.sv
+++ b/rtl/mcdi_checker.sv
@@ -135,6 +135,7 @@
   logic [15:0] parts_fwd;
   logic [15:0] parts_bwd;
   logic        parts_unreliable;
+  logic        parts_either_over;
   logic        parts_bwd_cheaper;
   logic [6:0]  parts_present;
   logic [7:0]  parts_x [7];
@@ -170,6 +171,7 @@
       parts_fwd <= job_fwd;
       parts_bwd <= job_bwd;
       parts_unreliable <= (job_fwd_cost > cost_limit) && (job_bwd_cost > cost_limit);
+      parts_either_over <= (job_fwd_cost > cost_limit) || (job_bwd_cost > cost_limit);
       parts_bwd_cheaper <= job_bwd_cost <= job_fwd_cost;
       parts_present <= {job_has_upper, job_has_right, job_has_left, job_has_upper, job_has_right, job_has_left, 1'b1};
       for (int k = 0; k < 7; k++) begin
@@ -210,7 +212,7 @@
       test_bwd <= parts_bwd;
       test_unreliable <= parts_unreliable;
       test_bwd_cheaper <= parts_bwd_cheaper;
-      test_consistent <= agrees[0];
+      test_consistent <= agrees[0] && !parts_either_over;
       test_fwd_agree <= agrees[3:1];
       test_bwd_agree <= agrees[6:4];
     end
