--- a/rtl/smr_sequencer.sv
+++ b/rtl/smr_sequencer.sv
@@ -52,6 +52,7 @@
   localparam int         PERIOD    = 136;
   localparam int         COLUMNS   = 128;
   localparam int         PIPE      = 7;
+  localparam int         HOLD_WAIT = 256;
   localparam logic [1:0] ALL_LANES = (LANES == 2) ? 2'b11 : 2'b01;
 
   // --------------------------------------------------------------------------
@@ -108,6 +109,12 @@
   logic [1:0]  belief_lanes_next;
   logic        read_enable_next;
 
+  // held row of a paused strip
+  logic        rest_next;
+  logic        flush;
+  logic [7:0]  rest_count;
+  logic        held;
+
   assign boundary         = step & (step_index == 8'(PERIOD - 1));
   assign step_index_next  = boundary ? 8'd0 : step_index + {7'd0, step};
   assign has_forward_next = boundary ? !(has_forward & (rows_left == 12'd0)) : has_forward;
@@ -118,7 +125,7 @@
   assign room        = ({1'b0, occupancy} + {3'd0, advance}) <= 4'(OUTPUT_DEPTH - 1);
   assign step_next   = room & (!column_wait | column_ready_next);
   assign start_next  = step_next & has_forward_next & (step_index_next == 8'd0);
-  assign load_next   = start_next & !has_return_next;
+  assign load_next   = start_next & !has_return_next & !held;
 
   assign column_pop_next = step_next & column_wait;
 
@@ -138,6 +145,32 @@
   assign read_enable_next      = has_return_next & (step_index_next < 8'(COLUMNS));
 
   // --------------------------------------------------------------------------
+  // Held row
+  // --------------------------------------------------------------------------
+
+  // Inside a strip the next period has F and R and waits for a column. Once
+  // the sequencer has rested at step 0 with a return owed and no column at
+  // the head for HOLD_WAIT consecutive cycles, the flush clears has_forward,
+  // so that the held row's return runs alone (an R-only period). In the
+  // flush cycle there is no step (no column), so only the has_forward
+  // register takes the change. The strip's next row then starts an F-only
+  // period that keeps the active configuration: held suppresses the load of
+  // the pending one, and it keeps the sequencer busy until that row starts.
+  assign rest_next = has_forward_next & has_return_next & (step_index_next == 8'd0)
+                   & !column_ready_next;
+  assign flush     = rest_next & (rest_count == 8'(HOLD_WAIT - 1));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rest_count <= 8'd0;
+      held       <= 1'b0;
+    end else begin
+      rest_count <= rest_next ? rest_count + 8'd1 : 8'd0;
+      held       <= flush | (held & !(step & has_forward));
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Step, period and row registers
   // --------------------------------------------------------------------------
 
@@ -164,7 +197,7 @@
       advance           <= advance_next;
       column_pop        <= column_pop_next;
       step_index        <= step_index_next;
-      has_forward       <= has_forward_next;
+      has_forward       <= has_forward_next & !flush;
       has_return        <= has_return_next;
       forward_parity    <= forward_parity_next;
       forward_lanes     <= forward_lanes_next;
@@ -291,6 +324,6 @@
   assign push_last  = tag_column[PIPE-1] == 7'd0;
   assign push_lanes = tag_lanes[PIPE-1];
 
-  assign sequencer_busy = step | (step_index != 8'd0) | has_return | (|tag_valid);
+  assign sequencer_busy = step | (step_index != 8'd0) | has_return | (|tag_valid) | held;
 
 endmodule
