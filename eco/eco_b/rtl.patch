--- a/rtl/top/top_arbiter.sv
+++ b/rtl/top/top_arbiter.sv
@@ -52,9 +52,14 @@
   logic [1:0]              cand_valid;
   logic [1:0][CELL_W-1:0]  cand_cell;
   logic [1:0]              cand_eop;
-  logic [1:0]              want;
+  // Keep the requests and the bank match as nets of their own, so that the
+  // patch of the routed layout takes them from the routed request logic and
+  // does not build that logic again behind the new grants
+  (* keep *) logic [1:0]   want;
   logic [1:0]              grant;
-  logic                    same_bank;
+  (* keep *) logic         same_bank;
+  logic                    conflict;
+  logic                    conflict_winner;
   logic [BANKS-1:0]        grant_bank;
   logic [BANKS-1:0]        replay_bank;
   logic [1:0]              drop_bank;
@@ -133,10 +138,21 @@
 
   assign same_bank = cand_cell[0][CELL_W-1 -: 2] == cand_cell[1][CELL_W-1 -: 2];
 
-  // Resolve a same-bank conflict, port 0 wins
+  // Resolve a same-bank conflict for the port that lost the last one
+  assign conflict = want[0] & want[1] & same_bank;
+
   always_comb begin
-    grant[0] = want[0];
-    grant[1] = want[1] & !(want[0] & same_bank);
+    grant[0] = want[0] & !(conflict & conflict_winner);
+    grant[1] = want[1] & !(conflict & !conflict_winner);
+  end
+
+  // Hand the next conflict to this one's loser, port 0 first after reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      conflict_winner <= 1'b0;
+    end else if (conflict) begin
+      conflict_winner <= !conflict_winner;
+    end
   end
 
   // Give re-reads the banks that the new grants leave, port 0 first
