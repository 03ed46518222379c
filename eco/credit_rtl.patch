Packer credit (release 2.1): a packer credit captured at the last edge
counts in the lane's send condition at once, so a lane with no credit in
hand sends at f + 2 for a slot freed at f.

--- a/rtl/vac_lane.sv
+++ b/rtl/vac_lane.sv
@@ -638,15 +638,17 @@
   // Token FIFO
   // ===========================================================================
   // A token goes straight to the output register when the FIFO is empty and
-  // a packer credit is available, otherwise it waits in the FIFO.
+  // a packer credit is available, otherwise it waits in the FIFO. A credit
+  // captured at the last edge counts at once, before it reaches the counter.
   logic                        fifo_empty;
   logic                        fifo_push;
   logic                        fifo_pop;
   logic [TOKEN_ENTRY_BITS-1:0] fifo_head;
   logic [TOKEN_ENTRY_BITS-1:0] token_next;
   logic [CREDIT_BITS-1:0]      packer_credits;
+  logic                        tok_credit_q;
 
-  assign token_send = packer_credits != '0 && (!fifo_empty || result_valid);
+  assign token_send = (packer_credits != '0 || tok_credit_q) && (!fifo_empty || result_valid);
   assign fifo_push  = result_valid && !(token_send && fifo_empty);
   assign fifo_pop   = token_send && !fifo_empty;
   assign token_next = fifo_empty ? {token_words, token_data} : fifo_head;
@@ -668,7 +670,6 @@
   // ===========================================================================
   // Token output and packer credits
   // ===========================================================================
-  logic tok_credit_q;
   logic output_clk;
 
   // tok_credit is captured without reset so the port reaches D directly
