--- a/rtl/cpmd_apb_regs.sv
+++ b/rtl/cpmd_apb_regs.sv
@@ -251,8 +251,8 @@
     case (index)
       REG_ID:             read_data       = BLOCK_ID;
       REG_CONFIG:         read_data[3:0]  = config_reg;
-      REG_STATUS:         read_data[2:0]  = {hand_state != HAND_IDLE, status_link_up,
-                                             status_cfg_valid};
+      REG_STATUS:         read_data[3:0]  = {~alive_sync, hand_state != HAND_IDLE,
+                                             status_link_up, status_cfg_valid};
       REG_IRQ_STATUS:     read_data[4:0]  = irq_status;
       REG_IRQ_ENABLE:     read_data[4:0]  = irq_enable;
       REG_FRAMES_DONE:    read_data[15:0] = count_copy[0];
