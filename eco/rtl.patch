--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -76,6 +76,10 @@
   logic [2:0]  sticky_event;
   logic [2:0]  sticky_clear;
   logic [2:0]  irq_enable;
+  logic        plate_status;             // STATUS bit 7
+  logic        plate_irq_enable;         // IRQ_ENABLE bit 7
+  logic        plate_clear;
+  logic        plate_enable_load;
   logic [5:0]  candidate_count;
   logic [31:3] base_high;
   logic [15:3] stride_high;
@@ -182,7 +186,26 @@
       irq_level <= 1'b0;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_event;
-      irq_level <= |(sticky & irq_enable);
+      irq_level <= |(sticky & irq_enable) | (plate_status & plate_irq_enable);
+    end
+  end
+
+  // PLATE SENT STATUS
+  // Both bits were added to release 1.1's layout in spare flops, which run
+  // on the ungated clock, so the enable bit loads through a condition of its
+  // own rather than through the configuration clock gate.
+  assign plate_clear = write && access_address == ADDRESS_STATUS && access_write_data[7];
+  assign plate_enable_load = write && access_address == ADDRESS_IRQ_ENABLE;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      plate_status <= 1'b0;
+      plate_irq_enable <= 1'b0;
+    end else begin
+      plate_status <= (plate_status & ~plate_clear) | plate_sent;
+      if (plate_enable_load) begin
+        plate_irq_enable <= access_write_data[7];
+      end
     end
   end
 
@@ -236,8 +259,8 @@
     access_read_data = '0;
     case (access_address)
       ADDRESS_CTRL: access_read_data[0] = enable;
-      ADDRESS_STATUS: access_read_data[6:0] = {bist_active, sticky, candidate_busy, frame_active, idle};
-      ADDRESS_IRQ_ENABLE: access_read_data[5:3] = irq_enable;
+      ADDRESS_STATUS: access_read_data[7:0] = {plate_status, bist_active, sticky, candidate_busy, frame_active, idle};
+      ADDRESS_IRQ_ENABLE: access_read_data[7:3] = {plate_irq_enable, 1'b0, irq_enable};
       ADDRESS_FRAME_BASE: access_read_data = frame_base;
       ADDRESS_LINE_STRIDE: access_read_data[15:0] = line_stride;
       ADDRESS_FRAME_SIZE: access_read_data = {3'b000, frame_height, 3'b000, frame_width};
