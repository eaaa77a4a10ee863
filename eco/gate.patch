# ==============================================================================
# gate.patch : fixed-length gate decision of release 1.1
# ==============================================================================
--- a/rtl/top/gate.sv
+++ b/rtl/top/gate.sv
@@ -86,7 +86,8 @@
     logic [3:0]  count;
     logic        long_offset;
     logic [5:0]  number;
-    logic        restart;
+    logic        period_read;
+    logic        period_kept;
 
     logic [16:0] low_result;
     logic [15:0] high_result;
@@ -107,9 +108,10 @@
     assign symbol_fits    = symbol_shifted >= SYMBOL_LENGTH;
     assign first_offset   = remainder - FIRST_LENGTH;
 
-    // a new period restarts a decision that has begun to read the old one
-    assign restart = period_load[c] && state != STEP_IDLE && state != STEP_MARK_LOW
-                     && state != STEP_MARK_HIGH && state != STEP_REPLY;
+    // A period loaded once the decision has read PERIOD is left for the next
+    // window. The decision then keeps the old period and does not write back
+    // its stepped value, so that every decision takes the same cycles.
+    assign period_read = state >= STEP_LOAD && state <= STEP_OFFSET_LOW;
 
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -121,6 +123,16 @@
 
     always_ff @(posedge clk) begin
       if (reset) begin
+        period_kept <= 1'b0;
+      end else if (state == STEP_IDLE) begin
+        period_kept <= 1'b0;
+      end else if (period_load[c] && period_read) begin
+        period_kept <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
         state          <= STEP_IDLE;
         period[c]      <= '0;
         mark           <= '0;
@@ -144,94 +156,92 @@
         difference_low <= low_result[15:0];
         borrow         <= low_result[16];
 
-        if (restart) begin
-          state <= STEP_LOAD;
-        end else begin
-          case (state)
-            STEP_IDLE: begin
-              subtrahend <= MARK_STEP;
-              if (report_valid) begin
-                state <= timing_valid[c] ? STEP_MARK_LOW : STEP_REPLY;
-              end
-            end
-
-            STEP_MARK_LOW: begin
-              state <= STEP_MARK_HIGH;
-            end
-
-            STEP_MARK_HIGH: begin
-              mark  <= difference;
-              state <= STEP_LOAD;
-            end
-
-            STEP_LOAD: begin
-              subtrahend <= period[c];
-              state      <= STEP_DIFFERENCE_LOW;
-            end
-
-            STEP_DIFFERENCE_LOW: begin
-              state <= STEP_DIFFERENCE_HIGH;
-            end
-
-            STEP_DIFFERENCE_HIGH: begin
-              remainder <= {1'b0, difference[31], difference[31:18]};
-              dividend  <= difference[17:0];
-              state     <= STEP_BIAS;
-            end
-
-            STEP_BIAS: begin
-              remainder[14:10] <= remainder[14:10] + PERIOD_BIAS;
-              count            <= 4'd8;
-              state            <= STEP_DIVIDE;
-            end
-
-            STEP_DIVIDE: begin
-              remainder <= divide_second;
-              dividend  <= {dividend[15:0], 2'b00};
-              count     <= count - 4'd1;
-              if (count == 4'd0) begin
-                state <= STEP_OFFSET;
-              end
-            end
-
-            STEP_OFFSET: begin
-              subtrahend    <= {16'h0000, remainder};
-              long_offset   <= remainder >= FIRST_LENGTH;
-              remainder     <= {6'd0, first_offset[15:6]};
-              dividend[5:0] <= first_offset[5:0];
-              count         <= 4'd5;
-              state         <= STEP_OFFSET_LOW;
-            end
+        case (state)
+          STEP_IDLE: begin
+            subtrahend <= MARK_STEP;
+            if (report_valid) begin
+              state <= timing_valid[c] ? STEP_MARK_LOW : STEP_REPLY;
+            end
+          end
+
+          STEP_MARK_LOW: begin
+            state <= STEP_MARK_HIGH;
+          end
+
+          STEP_MARK_HIGH: begin
+            mark  <= difference;
+            state <= STEP_LOAD;
+          end
+
+          STEP_LOAD: begin
+            subtrahend <= period[c];
+            state      <= STEP_DIFFERENCE_LOW;
+          end
+
+          STEP_DIFFERENCE_LOW: begin
+            state <= STEP_DIFFERENCE_HIGH;
+          end
+
+          STEP_DIFFERENCE_HIGH: begin
+            remainder <= {1'b0, difference[31], difference[31:18]};
+            dividend  <= difference[17:0];
+            state     <= STEP_BIAS;
+          end
+
+          STEP_BIAS: begin
+            remainder[14:10] <= remainder[14:10] + PERIOD_BIAS;
+            count            <= 4'd8;
+            state            <= STEP_DIVIDE;
+          end
+
+          STEP_DIVIDE: begin
+            remainder <= divide_second;
+            dividend  <= {dividend[15:0], 2'b00};
+            count     <= count - 4'd1;
+            if (count == 4'd0) begin
+              state <= STEP_OFFSET;
+            end
+          end
+
+          STEP_OFFSET: begin
+            subtrahend    <= {16'h0000, remainder};
+            long_offset   <= remainder >= FIRST_LENGTH;
+            remainder     <= {6'd0, first_offset[15:6]};
+            dividend[5:0] <= first_offset[5:0];
+            count         <= 4'd5;
+            state         <= STEP_OFFSET_LOW;
+          end
+
+          STEP_OFFSET_LOW: begin
+            state <= STEP_OFFSET_HIGH;
+          end
 
-            STEP_OFFSET_LOW: begin
-              state <= STEP_OFFSET_HIGH;
-            end
-
-            STEP_OFFSET_HIGH: begin
+          STEP_OFFSET_HIGH: begin
+            if (!period_load[c] && !period_kept) begin
               period[c] <= difference;
-              state     <= STEP_SYMBOL;
-            end
-
-            STEP_SYMBOL: begin
-              remainder[10:0] <= symbol_fits ? 11'(symbol_shifted - SYMBOL_LENGTH)
-                                             : symbol_shifted[10:0];
-              dividend[5:0]   <= {dividend[4:0], symbol_fits};
-              count           <= count - 4'd1;
-              if (count == 4'd0) begin
-                state <= STEP_NUMBER;
-              end
             end
+            state <= STEP_SYMBOL;
+          end
 
-            STEP_NUMBER: begin
-              number <= long_offset ? dividend[5:0] + 6'd1 : 6'd0;
-              state  <= STEP_REPLY;
-            end
-
-            default: begin
-              state <= STEP_IDLE;
-            end
-          endcase
-        end
+          STEP_SYMBOL: begin
+            remainder[10:0] <= symbol_fits ? 11'(symbol_shifted - SYMBOL_LENGTH)
+                                           : symbol_shifted[10:0];
+            dividend[5:0]   <= {dividend[4:0], symbol_fits};
+            count           <= count - 4'd1;
+            if (count == 4'd0) begin
+              state <= STEP_NUMBER;
+            end
+          end
+
+          STEP_NUMBER: begin
+            number <= long_offset ? dividend[5:0] + 6'd1 : 6'd0;
+            state  <= STEP_REPLY;
+          end
+
+          default: begin
+            state <= STEP_IDLE;
+          end
+        endcase
       end
     end
 
