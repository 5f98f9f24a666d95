--- a/rtl/cld_flash_seq.v
+++ b/rtl/cld_flash_seq.v
@@ -30,9 +30,9 @@
 
     localparam COMMAND_DEPTH = 4;
 
-    // A read takes count + 24 flash_sck edges: 2 for the command, 4 for the address, 16 dummy
+    // A read takes count + 28 flash_sck edges: 2 for the command, 4 for the address, 20 dummy
     // and 2 for the extra cycle.
-    localparam [12:0] HEADER_EDGES = 13'd24;
+    localparam [12:0] HEADER_EDGES = 13'd28;
 
     localparam [1:0] IDLE = 2'd0;
     localparam [1:0] ARM = 2'd1;
