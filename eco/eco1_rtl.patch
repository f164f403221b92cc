--- a/rtl/unwrap.sv
+++ b/rtl/unwrap.sv
@@ -392,6 +392,26 @@
     .dot_busy      (dot_busy)
   );
 
+  // ---------------------------------------------------------------- REGION NUMBER
+  // Bits 63:61 of the status word carry the count of status beats transferred since the end of the
+  // last reset, modulo 8. The egress flags each transfer of a status beat with status_sent in the next
+  // cycle, long before the next status beat: 1,024 pixel beats stand between them. The count runs on
+  // the egress clock, which runs through reset and through that cycle, since the sequencer leaves
+  // pass O only on status_sent. The field joins the word at the port while a status beat is offered,
+  // and the status word leaves those bits 0, so every other cycle of the port stays as it was.
+  logic [2:0]  region_number;
+  logic [63:0] egress_data;
+
+  always_ff @(posedge clk_egress) begin
+    if (rst) begin
+      region_number <= '0;
+    end else if (status_sent) begin
+      region_number <= region_number + 3'd1;
+    end
+  end
+
+  assign out_data = {egress_data[63:61] | ({3{out_valid && out_last}} & region_number), egress_data[60:0]};
+
   unwrap_egress u_egress (
     .clk           (clk_egress),
     .rst           (rst),
@@ -404,7 +424,7 @@
     .status_word   (status_word),
     .out_valid     (out_valid),
     .out_ready     (out_ready),
-    .out_data      (out_data),
+    .out_data      (egress_data),
     .out_last      (out_last),
     .status_sent   (status_sent)
   );
