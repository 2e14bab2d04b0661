--- a/rtl/dorado_regs.sv
+++ b/rtl/dorado_regs.sv
@@ -39,6 +39,8 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [3:0] AZ_SHIFT_RESET = 4'd14;
   localparam logic [4:0] OUT_SHIFT_RESET = 5'd16;
+  // INFO.REVISION: 0 for release 1.0, 1 from release 1.1
+  localparam logic [7:0] REVISION = 8'd1;
 
   typedef enum logic [2:0] {
     REG_NONE,
@@ -290,8 +292,11 @@
       restart_toggle <= 1'b0;
       clear_toggle <= 1'b0;
     end else begin
-      if (ctrl_write) begin
+      // from revision 1.1 a write with COMMIT or RESTART set leaves ENABLE as it is
+      if (ctrl_write && !s_axi_wdata[1] && !s_axi_wdata[2]) begin
         enable <= s_axi_wdata[0];
+      end
+      if (ctrl_write) begin
         restart_toggle <= restart_toggle ^ s_axi_wdata[2];
       end
       if (status_write) begin
@@ -318,7 +323,7 @@
     case (read_region)
       REG_CTRL: read_data[0] = enable;
       REG_STATUS: read_data[6:0] = status_word;
-      REG_INFO: read_data = {16'd0, 8'(FIFO_DEPTH), 6'd0, 2'(LANES)};
+      REG_INFO: read_data = {8'd0, REVISION, 8'(FIFO_DEPTH), 6'd0, 2'(LANES)};
       REG_ZONE: read_data = {13'd0, zone_last, zone_length};
       REG_SHIFT: read_data = {19'd0, out_shift, 4'd0, az_shift};
       REG_STEER: read_data[15:0] = steer_stage[s_axi_araddr[4:2]];
