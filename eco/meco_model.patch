--- a/model/mcdi_model.sv
+++ b/model/mcdi_model.sv
@@ -257,7 +257,8 @@
       block = row * width + column;
       if ((cost_forward[block] < cost_backward[block] ? cost_forward[block] : cost_backward[block]) > cost_threshold)
         return LABEL_UNRELIABLE;
-      if (distance(forward[block], backward[block]) <= agree_threshold)
+      if (distance(forward[block], backward[block]) <= agree_threshold &&
+          cost_forward[block] <= cost_threshold && cost_backward[block] <= cost_threshold)
         return LABEL_CONSISTENT;
       if (column > 0) neighbours.push_back(block - 1);
       if (column < width - 1) neighbours.push_back(block + 1);
