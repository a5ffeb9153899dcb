--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=reset_edge +seed=4",
       "+test=start +seed=5",
       "+test=stalls +seed=6",
-      "+test=stalls +seed=7",
+      "+test=stalls +seed=7 +meco_rule",
       "+test=resets +seed=8",
       "+test=ahb +seed=9",
       "+test=fields +seed=10",
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,7 +5,7 @@
 +test=reset_edge +seed=4
 +test=start +seed=5
 +test=stalls +seed=6
-+test=stalls +seed=7
++test=stalls +seed=7 +meco_rule
 +test=resets +seed=8
 +test=ahb +seed=9
 +test=fields +seed=10
--- a/tb/mcdi_stim_pkg.sv
+++ b/tb/mcdi_stim_pkg.sv
@@ -185,6 +185,52 @@
         end
     endfunction
 
+    // prev at p - vector or next at p + vector is cur with jitter, 255 to spoil the match
+    static function void loosen(mcdi_field_model model, int row, int column, int plane, logic [15:0] vector,
+                                int jitter);
+      int c, sign;
+      sign = plane == PLANE_PREV ? -1 : 1;
+      for (int y = 4 * row; y < 4 * row + 4; y++)
+        for (int x = 8 * column; x < 8 * column + 8; x++) begin
+          c = model.pixel(PLANE_CUR, x, y);
+          model.set_pixel(plane, x + sign * vector_dx(vector), y + sign * vector_dy(vector),
+                          clamp(c + random_range(-jitter, jitter), 0, 255));
+        end
+    endfunction
+
+    // Noise moved by one vector, where most blocks match loosely on one side or both, so one
+    // cost of a block can be well above the other with both winners on the motion.
+    static function void loose_matches(mcdi_field_model model, int seed, logic [15:0] motion, int jitter);
+      shift(model, seed, vector_dy(motion), vector_dx(motion), 0);
+      for (int row = 0; row < model.height; row++)
+        for (int column = 0; column < model.width; column++)
+          case (random_range(0, 9))
+            0, 1, 2: loosen(model, row, column, PLANE_PREV, motion, jitter);
+            3, 4, 5: loosen(model, row, column, PLANE_NEXT, motion, jitter);
+            6, 7: begin
+              loosen(model, row, column, PLANE_PREV, motion, jitter);
+              loosen(model, row, column, PLANE_NEXT, motion, jitter);
+            end
+            default: ;
+          endcase
+    endfunction
+
+    // Noise moved by one vector, except that one plane matches loosely at the motion plus an
+    // offset. All blocks are spoiled before any is painted, because a painted footprint reaches
+    // into the neighbour's.
+    static function void offset_matches(mcdi_field_model model, int seed, logic [15:0] motion,
+                                        logic [15:0] offset, int plane, int jitter);
+      logic [15:0] moved;
+      shift(model, seed, vector_dy(motion), vector_dx(motion), 0);
+      moved = make_vector(vector_dy(motion) + vector_dy(offset), vector_dx(motion) + vector_dx(offset));
+      for (int row = 0; row < model.height; row++)
+        for (int column = 0; column < model.width; column++)
+          loosen(model, row, column, plane, motion, 255);
+      for (int row = 0; row < model.height; row++)
+        for (int column = 0; column < model.width; column++)
+          loosen(model, row, column, plane, moved, jitter);
+    endfunction
+
   endclass
 
   // one field's fetch stream
@@ -414,6 +460,20 @@
     model.backward[5] = make_vector(-2, -8);
     model.backward[1] = make_vector(-1, -9);
     if (model.classify(1, 1) != LABEL_COVERED) errors++;
+
+    // agreeing winners with one cost above the limit go to the neighbour vote
+    foreach (model.forward[i]) begin
+      model.forward[i] = make_vector(0, 3);
+      model.backward[i] = make_vector(0, 3);
+    end
+    model.cost_forward[4] = 300;
+    model.cost_backward[4] = 2500;
+    if (model.classify(1, 1) != LABEL_UNCOVERED) errors++;
+    model.cost_forward[4] = 2049;
+    model.cost_backward[4] = 2048;
+    if (model.classify(1, 1) != LABEL_COVERED) errors++;
+    model.cost_forward[4] = 2048;
+    if (model.classify(1, 1) != LABEL_CONSISTENT) errors++;
     if (errors != 0) $error("model selftest: label rules");
     return errors;
   endfunction
--- a/tb/mcdi_tb.sv
+++ b/tb/mcdi_tb.sv
@@ -1211,7 +1211,9 @@
     if ((m.cost_forward[block] < m.cost_backward[block] ? m.cost_forward[block] : m.cost_backward[block]) >
         m.cost_threshold)
       return LABEL_UNRELIABLE;
-    if (distance(m.forward[block], m.backward[block]) <= m.agree_threshold) return LABEL_CONSISTENT;
+    if (distance(m.forward[block], m.backward[block]) <= m.agree_threshold &&
+        m.cost_forward[block] <= m.cost_threshold && m.cost_backward[block] <= m.cost_threshold)
+      return LABEL_CONSISTENT;
     agree_forward = 0;
     agree_backward = 0;
     foreach (neighbour_forward[i]) begin
@@ -1315,6 +1317,64 @@
     fail("stimulus: no scene with a first-row label that a false upper neighbour changes");
   endfunction
 
+  // agreeing winners, one cost above the limit
+  function automatic bit one_cost_over(mcdi_field_model m, int block);
+    return distance(m.forward[block], m.backward[block]) <= m.agree_threshold &&
+           (m.cost_forward[block] > m.cost_threshold) != (m.cost_backward[block] > m.cost_threshold);
+  endfunction
+
+  // Loose matches around one motion, with the cost limit set from a trial run of the model where
+  // most blocks with agreeing winners have exactly one cost above it. The limit is the lower cost
+  // of one of them, so that block sits on the edge. An offset plane of -1 keeps both winners on
+  // the motion, PLANE_PREV or PLANE_NEXT moves that side's winner by an offset within A.
+  function automatic void meco_job(mcdi_job job, bit first, int offset_plane);
+    logic [15:0] motion, offset;
+    int lower, count, best, dy, dx, texture_seed, jitter;
+    mcdi_field_model m;
+    m = job.model;
+    motion = make_vector(0, random_range(-4, 4));
+    m.global_vector = motion;
+    foreach (m.last_forward[i]) begin
+      m.last_forward[i] = motion;
+      m.last_backward[i] = motion;
+    end
+    m.still_threshold = random_range(2, 12);
+    m.agree_threshold = random_range(1, 3);
+
+    // one draw a statement, so that every simulator takes the same scene
+    texture_seed = int'(random32());
+    if (offset_plane < 0) begin
+      jitter = random_range(30, 50);
+      mcdi_scene::loose_matches(m, texture_seed, motion, jitter);
+    end else begin
+      do begin
+        dy = random_range(-1, 1);
+        dx = random_range(-2, 2);
+      end while (magnitude(dy) + magnitude(dx) == 0 || magnitude(dy) + magnitude(dx) > m.agree_threshold);
+      offset = make_vector(dy, dx);
+      jitter = random_range(60, 80);
+      mcdi_scene::offset_matches(m, texture_seed, motion, offset, offset_plane, jitter);
+    end
+
+    m.cost_threshold = 16'hFFFF;
+    m.first_field = first;
+    m.run();
+    best = -1;
+    for (int i = 0; i < m.blocks(); i++) begin
+      lower = m.cost_forward[i] < m.cost_backward[i] ? m.cost_forward[i] : m.cost_backward[i];
+      if (distance(m.forward[i], m.backward[i]) > m.agree_threshold) continue;
+      count = 0;
+      for (int j = 0; j < m.blocks(); j++)
+        if (distance(m.forward[j], m.backward[j]) <= m.agree_threshold &&
+            (m.cost_forward[j] > lower) != (m.cost_backward[j] > lower))
+          count++;
+      if (count > best) begin
+        best = count;
+        m.cost_threshold = lower;
+      end
+    end
+  endfunction
+
   function automatic logic [31:0] field_word(mcdi_job job);
     return {15'd0, job.model.parity, 1'b0, 7'(job.model.height), 1'b0, 7'(job.model.width)};
   endfunction
@@ -2016,6 +2076,44 @@
     settle();
   endtask
 
+  // Revision mcdi_meco: agreeing winners with one cost above the limit are not consistent. The
+  // scenes follow a released test (+meco_rule), because sign-off takes no more than twelve runs.
+  task automatic test_meco_rule();
+    mcdi_job job;
+    int sizes[4][2] = '{'{8, 4}, '{6, 5}, '{7, 4}, '{8, 3}};
+    int planes[4] = '{-1, -1, PLANE_PREV, PLANE_NEXT};
+    int split, offset, covered, uncovered, block;
+    $display("meco_rule scenes after test %s", test_name);
+    poll_on = 1;
+    fetch_gap_percent = 5;
+    pix_stall_percent = 5;
+    vec_stall_percent = 5;
+    split = 0;
+    offset = 0;
+    covered = 0;
+    uncovered = 0;
+    foreach (sizes[i]) begin
+      job = new_job(sizes[i][0], sizes[i][1], i % 2);
+      meco_job(job, first_field_flag, planes[i]);
+      run_field(job);
+      for (block = 0; block < job.model.blocks(); block++)
+        if (one_cost_over(job.model, block)) begin
+          split++;
+          if (job.model.forward[block] !== job.model.backward[block]) offset++;
+          if (job.model.label[block] == LABEL_COVERED) covered++;
+          if (job.model.label[block] == LABEL_UNCOVERED) uncovered++;
+        end
+    end
+    settle();
+    report_stimulus();
+    $display("%0d blocks with agreeing winners and one cost above the limit: %0d covered, %0d uncovered, %0d with F != B",
+             split, covered, uncovered, offset);
+    if (split < 20) fail($sformatf("stimulus: %0d blocks with agreeing winners and one cost above the limit, 20 needed",
+                                   split));
+    if (covered == 0 || uncovered == 0 || offset == 0)
+      fail("stimulus: no covered, no uncovered or no F != B block among those with one cost above the limit");
+  endtask
+
   // random data that never requests a field
   function automatic logic [31:0] no_start(logic [11:0] address, logic [31:0] data);
     return address == REG_CTRL ? data & 32'hFFFF_FFFE : data;
@@ -2275,6 +2373,7 @@
       "ahb": test_ahb();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("meco_rule")) test_meco_rule();
     wait_fab(10);
     finish_run();
   end
