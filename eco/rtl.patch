--- a/rtl/vpe_bridge.sv
+++ b/rtl/vpe_bridge.sv
@@ -40,7 +40,7 @@
     output logic        irq_clear
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h0001_0004;
+    localparam logic [31:0] ID_VALUE = 32'h0001_0104;
 
     typedef enum logic [2:0] {
         IDLE,
--- a/rtl/vpe_regs.sv
+++ b/rtl/vpe_regs.sv
@@ -101,21 +101,29 @@
     logic [31:0] read_value;
     logic [1:0]  ag0_index;
     logic [1:0]  ag1_index;
+    logic        config_offset;
+    logic        config_write;
+    logic        cop_go;
+    logic        config_refused;
 
     assign select = bus_req && (bus_addr[17:16] == 2'd3);
     assign write = select && bus_we;
     assign read = select && !bus_we;
     assign offset = bus_addr[7:2];
 
+    // configuration writes are refused while the coprocessor is busy
+    assign config_offset = ((offset >= AG0_PTR) && (offset <= WR1_CFG)) || (offset[5:4] == 2'd2);
+    assign config_write = write && !cop_active;
+
     // pointer and coefficient loads act at the write itself, so a load right after reads back the new value
-    assign ag0_load = write && (offset == AG0_PTR);
+    assign ag0_load = config_write && (offset == AG0_PTR);
     assign ag0_value = bus_wdata[11:0];
-    assign ag1_load = write && (offset == AG1_PTR);
+    assign ag1_load = config_write && (offset == AG1_PTR);
     assign ag1_value = bus_wdata[6:0];
-    assign wr_load[0] = write && (offset == WR0_PTR);
-    assign wr_load[1] = write && (offset == WR1_PTR);
+    assign wr_load[0] = config_write && (offset == WR0_PTR);
+    assign wr_load[1] = config_write && (offset == WR1_PTR);
     assign wr_value = bus_wdata[11:0];
-    assign coef_we = write && (offset[5:4] == 2'd2);
+    assign coef_we = config_write && (offset[5:4] == 2'd2);
     assign coef_index = offset[3:0];
     assign coef_wdata = bus_wdata[15:0];
 
@@ -134,7 +142,7 @@
             end
             wr_config[0] <= 3'd0;
             wr_config[1] <= 3'd0;
-        end else if (write) begin
+        end else if (config_write) begin
             for (int i = 0; i < 4; i++) begin
                 if (offset == AG0_PTR + 6'(i + 1)) begin
                     ag0_step[i] <= bus_wdata[11:0];
@@ -158,15 +166,27 @@
             cop_start <= 1'b0;
             cop_start_addr <= 8'd0;
         end else begin
-            cop_start <= write && (offset == COP_CTRL) && bus_wdata[31] && run && !cop_active;
+            cop_start <= cop_go;
             if (write && (offset == COP_CTRL)) begin
                 cop_start_addr <= bus_wdata[7:0];
             end
         end
     end
 
+    assign cop_go = write && (offset == COP_CTRL) && bus_wdata[31] && run && !cop_active;
     assign cop_active = cop_busy || cop_start;
 
+    // refused configuration write, cleared when the next run starts
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            config_refused <= 1'b0;
+        end else if (cop_go) begin
+            config_refused <= 1'b0;
+        end else if (write && config_offset && cop_active) begin
+            config_refused <= 1'b1;
+        end
+    end
+
     // result ring count
     // Ring room counts a new word at once but a release one cycle late, which keeps the
     // core's bus off the path to the flag and errs only towards waiting.
@@ -262,7 +282,7 @@
         read_value = 32'd0;
         case (offset)
             COP_CTRL: read_value = {31'd0, cop_active};
-            STATUS: read_value = {28'd0, doorbell_flag, out_busy, (pix_count != 10'd0) || pix_pending, cop_active};
+            STATUS: read_value = {27'd0, config_refused, doorbell_flag, out_busy, (pix_count != 10'd0) || pix_pending, cop_active};
             RES_COUNT: read_value = {23'd0, res_count};
             RING_MARGIN: read_value = {23'd0, ring_margin};
             DOORBELL: read_value = doorbell_value;
