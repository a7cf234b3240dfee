--- rtl/l2t_bank_guard.sv
+++ rtl/l2t_bank_guard.sv
@@ -21,8 +21,10 @@
 );
 
   logic loss_set_n;
-  logic iso_q;
-  logic iso_ctl_q;
+  logic [2:0] iso_q;        // three copies, voted
+  logic [2:0] iso_ctl_q;    // three copies, voted
+  logic iso_voted;
+  logic iso_ctl_voted;
   logic walk_ready_q;
   logic iso_enable;
   logic iso_ctl_enable;
@@ -47,24 +49,41 @@
   end
 
   // ENABLE REGISTERS
-  // loaded from the sequencer's next state, so they change with its state
+  // Loaded from the sequencer's next state, so they change with its state.
+  // Each enable is held in three copies and voted bit by bit, so that an
+  // upset of one copy neither opens nor closes a clamp.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      iso_q <= 1'b1;
-      iso_ctl_q <= 1'b1;
+      iso_q <= 3'b111;
+      iso_ctl_q <= 3'b111;
       walk_ready_q <= 1'b0;
     end else begin
-      iso_q <= iso_next;
-      iso_ctl_q <= iso_ctl_next;
+      iso_q <= {3{iso_next}};
+      iso_ctl_q <= {3{iso_ctl_next}};
       walk_ready_q <= bank_walk_ready;
     end
   end
 
+  // VOTE
+  l2t_voter u_iso_vote (
+    .a (iso_q[0]),
+    .b (iso_q[1]),
+    .c (iso_q[2]),
+    .y (iso_voted)
+  );
+
+  l2t_voter u_iso_ctl_vote (
+    .a (iso_ctl_q[0]),
+    .b (iso_ctl_q[1]),
+    .c (iso_ctl_q[2]),
+    .y (iso_ctl_voted)
+  );
+
   // CLAMP ENABLES
   // The loss flag closes the clamps directly, ahead of any register. Each enable
   // leaves through a kept buffer, whose output the isolated mode holds at 1.
-  assign iso_enable = iso_q | loss_flag;
-  assign iso_ctl_enable = iso_ctl_q | loss_flag;
+  assign iso_enable = iso_voted | loss_flag;
+  assign iso_ctl_enable = iso_ctl_voted | loss_flag;
 
   l2t_keep_buffer u_tag_iso_buffer (
     .in  (iso_enable),
