--- a/rtl/merge_bank_select.v
+++ b/rtl/merge_bank_select.v
@@ -6,6 +6,8 @@
   output wire [1:0]  group
 );
 
-  assign group = line_addr[1:0];
+  // Six address bits fold into the group, so that strides of four lines spread over the ports
+  assign group[1] = line_addr[1] ^ line_addr[3] ^ line_addr[5];
+  assign group[0] = line_addr[0] ^ line_addr[2] ^ line_addr[4];
 
 endmodule
