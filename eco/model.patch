--- a/model/vpe_model_pkg.sv
+++ b/model/vpe_model_pkg.sv
@@ -1,6 +1,6 @@
 package vpe_model_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'h0001_0004;
+  localparam logic [31:0] ID_VALUE = 32'h0001_0104;
 
   // control register offsets from 0x0003_0000
   localparam int REG_COP_CTRL    = 'h00;
@@ -505,6 +505,7 @@
 
     logic [31:0] doorbell_value;
     bit doorbell_flag;
+    bit config_refused;
     logic [31:0] doorbell_queue [$];
     int doorbell_write_count [$];
     mem_write_t doorbell_writes [$];
@@ -549,6 +550,7 @@
       pc = 0;
       doorbell_value = 0;
       doorbell_flag = 0;
+      config_refused = 0;
       irq_pending = 0;
       pix_addr = 0;
       pix_dest = 0;
@@ -616,7 +618,7 @@
             end
             doorbell_flag = 1;
           end
-          return {28'd0, doorbell_flag, 1'b0, pix_count != 0, cop.busy};
+          return {27'd0, config_refused, doorbell_flag, 1'b0, pix_count != 0, cop.busy};
         end
         REG_RES_COUNT: return 32'(cop.res_count);
         REG_RING_MARGIN: return {23'd0, cop.ring_margin};
@@ -650,11 +652,21 @@
       endcase
     endfunction
 
+    // address generator, writer and coefficient registers
+    function bit configuration_register(int offset);
+      return (offset >= REG_AG0_PTR && offset < REG_PIX_ADDR) || (offset >= REG_COEF && offset < REG_COEF + 64);
+    endfunction
+
     function void reg_write(int offset, logic [31:0] value);
-      bit parameter_write;
-      parameter_write = 0;
+      if (configuration_register(offset) && cop.busy) begin
+        config_refused = 1;
+        return;
+      end
       case (offset)
-        REG_COP_CTRL: if (value[31] && !cop.busy) cop.start(value[7:0]);
+        REG_COP_CTRL: if (value[31] && !cop.busy) begin
+          cop.start(value[7:0]);
+          config_refused = 0;
+        end
         REG_RES_RELEASE: begin
           cop.res_count = cop.res_count - int'(value[8:0]);
           if (cop.res_count < 0)
@@ -666,16 +678,16 @@
           irq_pending = 1;
           irq_sets++;
         end
-        REG_AG0_PTR: begin cop.ag0_ptr = value[11:0]; parameter_write = 1; end
-        REG_AG1_PTR: begin cop.ag1_ptr = value[6:0]; parameter_write = 1; end
-        REG_WR0: begin cop.wr_ptr[0] = value[11:0]; parameter_write = 1; end
-        REG_WR0 + 4: begin cop.wr_step[0][0] = value[11:0]; parameter_write = 1; end
-        REG_WR0 + 8: begin cop.wr_step[0][1] = value[11:0]; parameter_write = 1; end
-        REG_WR0 + 12: begin cop.wr_cfg[0] = value[2:0]; parameter_write = 1; end
-        REG_WR1: begin cop.wr_ptr[1] = value[11:0]; parameter_write = 1; end
-        REG_WR1 + 4: begin cop.wr_step[1][0] = value[11:0]; parameter_write = 1; end
-        REG_WR1 + 8: begin cop.wr_step[1][1] = value[11:0]; parameter_write = 1; end
-        REG_WR1 + 12: begin cop.wr_cfg[1] = value[2:0]; parameter_write = 1; end
+        REG_AG0_PTR: cop.ag0_ptr = value[11:0];
+        REG_AG1_PTR: cop.ag1_ptr = value[6:0];
+        REG_WR0: cop.wr_ptr[0] = value[11:0];
+        REG_WR0 + 4: cop.wr_step[0][0] = value[11:0];
+        REG_WR0 + 8: cop.wr_step[0][1] = value[11:0];
+        REG_WR0 + 12: cop.wr_cfg[0] = value[2:0];
+        REG_WR1: cop.wr_ptr[1] = value[11:0];
+        REG_WR1 + 4: cop.wr_step[1][0] = value[11:0];
+        REG_WR1 + 8: cop.wr_step[1][1] = value[11:0];
+        REG_WR1 + 12: cop.wr_cfg[1] = value[2:0];
         REG_PIX_ADDR: begin
           pix_addr = value[8:0];
           pix_dest = value[15];
@@ -700,20 +712,15 @@
         default: begin
           if (offset >= REG_AG0_STEP && offset < REG_AG0_STEP + 16) begin
             cop.ag0_step[(offset - REG_AG0_STEP) / 4] = value[11:0];
-            parameter_write = 1;
           end else if (offset >= REG_AG1_STEP && offset < REG_AG1_STEP + 16) begin
             cop.ag1_step[(offset - REG_AG1_STEP) / 4] = value[6:0];
-            parameter_write = 1;
           end else if (offset >= REG_COEF && offset < REG_COEF + 64) begin
             cop.coef[(offset - REG_COEF) / 16][((offset - REG_COEF) / 4) % 4] = value[15:0];
-            parameter_write = 1;
           end else begin
             error($sformatf("write of unlisted register offset %02h", offset));
           end
         end
       endcase
-      if (parameter_write && cop.busy)
-        error($sformatf("register %02h written while the coprocessor is busy", offset));
     endfunction
 
     // data side of the core; size 0 byte, 1 halfword, 2 word
