--- a/rtl/l1p_registers.sv
+++ b/rtl/l1p_registers.sv
@@ -71,6 +71,7 @@
   localparam logic [9:0] ADDR_CW_UNCORRECTABLE = 10'h009;
   localparam logic [9:0] ADDR_CRC_ERRORS       = 10'h00A;
   localparam logic [9:0] ADDR_BIT_CORRECTIONS  = 10'h00B;
+  localparam logic [9:0] ADDR_LAST_ERROR       = 10'h00C;
   localparam logic [9:0] ADDR_PLP_SELECT0      = 10'h010;
   localparam logic [9:0] ADDR_PLP_SELECT1      = 10'h011;
   localparam logic [9:0] ADDR_PLP_SELECT2      = 10'h012;
@@ -97,6 +98,8 @@
   logic [31:0] uncorrectable_counter;
   logic [31:0] crc_error_counter;
   logic [31:0] bit_counter;
+  logic [6:0]  last_error_cause;
+  logic [15:0] last_error_frame;
 
   // ==========================================================================
   // Decode
@@ -157,6 +160,10 @@
       ADDR_CW_UNCORRECTABLE: read_value = uncorrectable_counter;
       ADDR_CRC_ERRORS:       read_value = crc_error_counter;
       ADDR_BIT_CORRECTIONS:  read_value = bit_counter;
+      ADDR_LAST_ERROR: begin
+        read_value[6:0]   = last_error_cause;
+        read_value[31:16] = last_error_frame;
+      end
       ADDR_PLP_SELECT0, ADDR_PLP_SELECT1, ADDR_PLP_SELECT2, ADDR_PLP_SELECT3: begin
         read_value[6:0] = plp_select[word[1:0]];
         writable        = aligned;
@@ -247,6 +254,24 @@
     end
   end
 
+  // ==========================================================================
+  // Last error
+  // ==========================================================================
+
+  // Loaded on the frame-bad event, with IRQ_STATUS[1]. ERROR_CAUSE was set
+  // on the edge before and holds in this cycle. The frame counter lags the
+  // frame start by one edge, so a frame start still in flight is added: a
+  // frame marked bad at its own start then records its own number.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_error_cause <= '0;
+      last_error_frame <= '0;
+    end else if (event_frame_bad) begin
+      last_error_cause <= error_cause;
+      last_error_frame <= frame_counter[15:0] + 16'(count_frame);
+    end
+  end
+
   // ==========================================================================
   // Response
   // ==========================================================================
