--- a/rtl/qm/mmu_qm.sv
+++ b/rtl/qm/mmu_qm.sv
@@ -491,7 +491,6 @@
     .reset_n        (reset_n),
     .free_a         (free_a_q),
     .free_b         (free_b_q),
-    .reserved_total (POS_W'(reserved_cells)),
     .port_count     (admit_count),
     .port_factor    (admit_factor),
     .port_admit     (admit),
--- a/rtl/qm/qm_admission.sv
+++ b/rtl/qm/qm_admission.sv
@@ -7,7 +7,6 @@
   input  logic                              reset_n,
   input  logic [BANKS-1:0][8:0]             free_a,
   input  logic [BANKS-1:0][8:0]             free_b,
-  input  logic [POS_W-1:0]                  reserved_total,
 
   // Opening cells of both write ports
   input  logic [1:0][POS_W-1:0]             port_count,
@@ -35,14 +34,15 @@
     end
   end
 
-  // Count reserved cells as free
-  logic [POS_W:0] admission_free;
+  // Count only the cells in the free lists
+  // The register stays, so that admission sees the free cells of the same cycle as before.
+  logic [POS_W-1:0] admission_free;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       admission_free <= '0;
     end else begin
-      admission_free <= {1'b0, free_total} + {1'b0, reserved_total};
+      admission_free <= free_total;
     end
   end
 
--- a/rtl/qm/qm_pushout_sampler.sv
+++ b/rtl/qm/qm_pushout_sampler.sv
@@ -201,9 +201,11 @@
     end
   end
 
+  // Offer no unused word and no queue of a lossless class
   always_comb begin
     for (int c = 0; c < READS; c++) begin
-      candidate_ok[c] = read_valid && (7'(read_word[c]) < 7'(WORDS));
+      candidate_ok[c] = read_valid && (7'(read_word[c]) < 7'(WORDS))
+        && (candidate_queue[c] % QUEUE_W'(CLASSES) < QUEUE_W'(CLASSES - 2));
     end
   end
 
