--- a/rtl/lsu_align.sv
+++ b/rtl/lsu_align.sv
@@ -70,8 +70,8 @@
   assign end_offset = c4_ea[3:0] + {1'b0, c4_size};
   assign shift_next = c4_return_ea ? 4'd8 : ~end_offset;
 
-  // Sign-extend halfword and word loads only
-  assign extend_next = ~c4_return_ea & c4_signed & c4_size[0] & ~c4_size[2];
+  // Sign-extend byte, halfword and word loads only (size 0, 1 and 3)
+  assign extend_next = ~c4_return_ea & c4_signed & ~c4_size[2] & (c4_size[0] | ~c4_size[1]);
 
   // Return register
   lsu_clock_gate u_return_gate (
@@ -121,8 +121,9 @@
     assign rotate_by_1[byte_index] = c5_shift[0] ? rotate_by_2[byte_index + 1] : rotate_by_2[byte_index];
   end
 
-  // Take the sign from the byte at the lowest address
-  assign sign = c5_extend & (c5_size[1] ? rotate_by_1[3][7] : rotate_by_1[1][7]);
+  // Take the sign from the byte at the lowest address, selected by size bit 1 and then bit 0, so that
+  // every value of c5_size gives the same sign as the netlist of the byte sign-extension ECO
+  assign sign = c5_extend & (c5_size[1] ? rotate_by_1[3][7] : (c5_size[0] ? rotate_by_1[1][7] : rotate_by_1[0][7]));
 
   // Fill the bytes above the operand. The predicted parity of an extension byte is 1, right for both 0x00 and 0xFF.
   assign data_next[7:0] = rotate_by_1[0][7:0];
