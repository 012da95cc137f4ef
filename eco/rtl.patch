diff -ru a/rtl/vqm_bank.sv b/rtl/vqm_bank.sv
--- a/rtl/vqm_bank.sv
+++ b/rtl/vqm_bank.sv
@@ -568,6 +568,8 @@
   logic [MACROS-1:0]       w_write_enable;
   logic [INDEX_BITS-1:0]   w_index;
   logic [63:0]             w_code;
+  logic [63:0]             w_write_code;
+  logic [56:0]             w_word;
 
   for (genvar m = 0; m < MACROS; m++) begin : g_macro
     vqm_sram u_sram (
@@ -577,7 +579,7 @@
       .read_data    (read_data[m]),
       .write_enable (w_write_enable[m]),
       .write_addr   (w_index[6:0]),
-      .write_data   (w_code)
+      .write_data   (w_write_code)
     );
   end
 
@@ -671,7 +673,7 @@
 
   always_comb begin
     if (forward_select[2]) begin
-      far_raw = w_code[56:0];
+      far_raw = w_word;
     end
     else if (forward_select[3]) begin
       far_raw = h1_word;
@@ -764,6 +766,7 @@
   localparam int PICK_BALANCE_SIGN = 58;
 
   logic [56:0]                c_word;
+  logic [56:0]                c_flags_cleared;
   logic [23:0]                depth_addend;
   logic [23:0]                balance_addend;
   logic [2:0][56:0]           source_word;
@@ -784,8 +787,8 @@
   assign depth_negative = d_depth_delta[14];
   assign balance_negative = d_balance_delta[16];
 
-  assign source_word[0] = c_word;
-  assign source_word[1] = w_code[56:0];
+  assign source_word[0] = c_flags_cleared;
+  assign source_word[1] = w_word;
   assign source_word[2] = d_far_word;
 
   // Candidate results, one per source
@@ -910,6 +913,13 @@
     end
   end
 
+  // An op one behind a read and clear takes the C register, so its flags are
+  // cleared there too, unless the read and clear met an uncorrectable error.
+  logic c_clear;
+
+  assign c_clear = c_cfg && !c_cfg_raw && (cfg_op == OP_VOQ_READ_CLEAR) && !c_ecc_double;
+  assign c_flags_cleared = c_word & ~({57{c_clear}} & (57'h1F << DEPTH_OVERFLOW_BIT));
+
   // W: hysteresis, eligibility, encode and records
   logic        xoff_in;
   logic        xoff_new;
@@ -1025,6 +1035,26 @@
   assign w_index_wide = 9'(w_index);
   assign rec_voq = index_voq(w_index_wide, 3'(BANK), NUM_BANKS);
   assign reply_data = {57{reply_show}} & w_code[56:0];
+
+  // Read and clear: W holds the word as the op found it, which the reply shows.
+  // The word forwarded to later ops and written to the macro has the sticky
+  // flags cleared, and its check bits follow, since the code is linear. The
+  // configuration unit holds the opcode until the reply has left, and an op
+  // with an uncorrectable error keeps the replaced word.
+  logic        w_clear;
+  logic [56:0] w_flags;
+  logic [63:0] w_flags_code;
+
+  assign w_clear = reply_show && (cfg_op == OP_VOQ_READ_CLEAR) && (rec_kind != KIND_ECC_ERROR);
+  assign w_flags = {w_code[ECC_UNCORRECTABLE_BIT:DEPTH_OVERFLOW_BIT], 52'd0};
+
+  vqm_ecc_encode u_flags_column (
+    .data (w_flags),
+    .code (w_flags_code)
+  );
+
+  assign w_word = w_code[56:0] ^ ({57{w_clear}} & w_flags);
+  assign w_write_code = w_code ^ ({64{w_clear}} & w_flags_code);
   assign elig_index = w_index;
   assign pend_clr_index = w_index;
 
@@ -1040,7 +1070,7 @@
   );
 
   always_ff @(posedge h1_clk) begin
-    h1_word <= w_code[56:0];
+    h1_word <= w_word;
     h1_index <= w_index;
   end
 
diff -ru a/rtl/vqm_config.sv b/rtl/vqm_config.sv
--- a/rtl/vqm_config.sv
+++ b/rtl/vqm_config.sv
@@ -2,7 +2,8 @@
 // the crossbar, holds its opcode, address and data for the banks, and stays
 // busy until the status unit has sent the reply. Profile reads and writes are
 // done here, a profile write followed by a sweep of every bank, while VOQ
-// accesses are answered by their bank directly.
+// accesses are answered by their bank directly. The opcode is held until the
+// reply has left, so a bank reads it while a read and clear is in W.
 module vqm_config #(
   parameter int NUM_BANKS = 8
 ) (
@@ -73,7 +74,7 @@
   logic start_level_valid;
 
   assign start_level_valid = (start_addr[4:3] != 2'd3);
-  assign start_voq_access = (start_op <= vqm_pkg::OP_VOQ_RAW_WRITE);
+  assign start_voq_access = (start_op <= vqm_pkg::OP_VOQ_RAW_WRITE) || (start_op == vqm_pkg::OP_VOQ_READ_CLEAR);
   assign start_profile_read = (start_op == vqm_pkg::OP_PROFILE_READ) & start_level_valid;
   assign start_profile_write = (start_op == vqm_pkg::OP_PROFILE_WRITE) & start_level_valid;
 
diff -ru a/rtl/vqm_crossbar.sv b/rtl/vqm_crossbar.sv
--- a/rtl/vqm_crossbar.sv
+++ b/rtl/vqm_crossbar.sv
@@ -153,7 +153,7 @@
   logic enq_send;
   logic enq_leave;
 
-  assign cfg_voq_access = (enq_op_q <= vqm_pkg::OP_VOQ_RAW_WRITE);
+  assign cfg_voq_access = (enq_op_q <= vqm_pkg::OP_VOQ_RAW_WRITE) || (enq_op_q == vqm_pkg::OP_VOQ_READ_CLEAR);
   assign cfg_go = enq_held_q & enq_cfg_q & ~cfg_busy & (~cfg_voq_access | ((enq_bank_q & enq_has_credit) != '0));
 
   // An enqueue leaves in the cycle after its acceptance without a credit
diff -ru a/rtl/vqm_pkg.sv b/rtl/vqm_pkg.sv
--- a/rtl/vqm_pkg.sv
+++ b/rtl/vqm_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [2:0] OP_VOQ_RAW_WRITE = 3'd2;
   localparam logic [2:0] OP_PROFILE_READ = 3'd3;
   localparam logic [2:0] OP_PROFILE_WRITE = 3'd4;
+  localparam logic [2:0] OP_VOQ_READ_CLEAR = 3'd5;
 
   // Status record kinds
   localparam logic [1:0] KIND_FLOW = 2'd0;
