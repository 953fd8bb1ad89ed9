Deliberate test bug for the fault check: the wait limit of a context access is taken out, so that a MODE_WRITE
that finds a byte of another channel in every cycle waits on past 4,096 cycles instead of ending RESULT_BUSY,
and is served at the lane's next idle cycle, disabling the member and freeing its hunt slot.
--- a/build/eco/src/rtl/frm_engine_ctrl.sv
+++ b/build/eco/src/rtl/frm_engine_ctrl.sv
@@ -147,7 +147,7 @@
                         access_state <= ACCESS_IDLE;
                     end else if (acc_take) begin
                         access_state <= ACCESS_RUN;
-                    end else if (!ready || wait_count == WAIT_LAST) begin
+                    end else if (!ready) begin
                         acc_done     <= 1'b1;
                         acc_status   <= STATUS_BUSY;
                         access_state <= ACCESS_HOLD;
