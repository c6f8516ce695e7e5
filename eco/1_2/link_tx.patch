--- rtl/link_tx.sv
+++ rtl/link_tx.sv
@@ -55,6 +55,7 @@
   localparam int CREDIT_WIDTH = 6;
   localparam logic [CREDIT_WIDTH-1:0] CREDITS_AT_UP = CREDIT_WIDTH'(LANE_FIFO_DEPTH - 1);
   localparam int RESERVE_WIDTH = 5;
+  localparam int NAK_CREDIT_WAIT_CYCLES = 256;
   localparam logic [11:0] CONTROL_SEED_SHARE = crc_seed_share(CRC_CONTROL_START);
   localparam logic [11:0] SEQUENCED_SEED_SHARE = crc_seed_share(CRC_SEQUENCED_START);
 
@@ -711,6 +712,12 @@
       end else begin
         credit_timer <= credit_timer + 10'd1;
       end
+
+      // A NAK repeat that falls due without a credit waits for the far end's
+      // control flits alone, so the port retrains after the shorter wait.
+      if (up && credits < CREDIT_WIDTH'(2) && !link_restart && fill_nak_pending
+          && credit_timer >= 10'(NAK_CREDIT_WAIT_CYCLES))
+        credit_timeout <= 1'b1;
     end
   end
 
