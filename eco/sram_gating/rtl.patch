diff -ruN a/rtl/rfu_bucket_ram.sv b/rtl/rfu_bucket_ram.sv
--- a/rtl/rfu_bucket_ram.sv
+++ b/rtl/rfu_bucket_ram.sv
@@ -17,6 +17,8 @@
 
   logic [MACROS-1:0] read_select;
   logic [MACROS-1:0] write_select;
+  logic [MACROS-1:0] read_clock;
+  logic [MACROS-1:0] write_clock;
   logic [1:0] read_macro_q;
   logic [63:0] write_mask;
   logic [63:0] macro_data [MACROS];
@@ -41,13 +43,39 @@
   assign read_data = macro_data[read_macro_q];
 
   for (genvar m = 0; m < MACROS; m++) begin : g_macro
+    // Read and write clocks, each passed only for an access
+    rfu_clock_gate u_read_gate (
+      .clk(clk),
+      .enable(read_select[m]),
+      .scan_en(scan_en),
+      .gated_clk(read_clock[m])
+    );
+
+    rfu_clock_gate u_write_gate (
+      .clk(clk),
+      .enable(write_select[m]),
+      .scan_en(scan_en),
+      .gated_clk(write_clock[m])
+    );
+
+    // A gate passes exactly the edges whose select or scan_en was high just
+    // before them. A passed pulse is still high at the next falling edge. The
+    // checks are clocked on both edges because the bench build takes no
+    // property with two clocks. They skip a rising edge that follows no
+    // falling one, since a run from a random start may begin with the gate's
+    // latch closed and no event yet to open it.
+    read_clock_passed : assert property (@(clk) (!clk && $past(clk) && (read_select[m] || scan_en)) |=> read_clock[m]);
+    read_clock_blocked : assert property (@(clk) (!clk && $past(clk) && !(read_select[m] || scan_en)) |=> !read_clock[m]);
+    write_clock_passed : assert property (@(clk) (!clk && $past(clk) && (write_select[m] || scan_en)) |=> write_clock[m]);
+    write_clock_blocked : assert property (@(clk) (!clk && $past(clk) && !(write_select[m] || scan_en)) |=> !write_clock[m]);
+
     if (BUCKETS_PER_BANK == 512) begin : g_small
       fakeregfile_64x64 u_regfile (
-        .rclk(clk),
+        .rclk(read_clock[m]),
         .ren_in(read_select[m]),
         .raddr_in(read_row[BUCKET_ROW_BITS-1:0]),
         .rdata_out(macro_data[m]),
-        .wclk(clk),
+        .wclk(write_clock[m]),
         .wen_in(write_select[m]),
         .waddr_in(write_row[BUCKET_ROW_BITS-1:0]),
         .wdata_in({write_word, write_word}),
@@ -55,11 +83,11 @@
       );
     end else begin : g_large
       fakeregfile_128x64 u_regfile (
-        .rclk(clk),
+        .rclk(read_clock[m]),
         .ren_in(read_select[m]),
         .raddr_in(read_row[BUCKET_ROW_BITS-1:0]),
         .rdata_out(macro_data[m]),
-        .wclk(clk),
+        .wclk(write_clock[m]),
         .wen_in(write_select[m]),
         .waddr_in(write_row[BUCKET_ROW_BITS-1:0]),
         .wdata_in({write_word, write_word}),
diff -ruN a/rtl/rfu_list_ram.sv b/rtl/rfu_list_ram.sv
--- a/rtl/rfu_list_ram.sv
+++ b/rtl/rfu_list_ram.sv
@@ -14,6 +14,7 @@
   logic [3:0] chip_enable;
   logic       write_enable;
   logic [1:0] read_macro_q;
+  logic [3:0] macro_clock;
   logic [127:0] macro_data [4];
 
   // Macro enables, held low during shift so that scan never touches the array
@@ -27,9 +28,25 @@
     end
   end
 
+  // Each macro's clock passed only for its accesses. The write enable is
+  // shared, and a macro writes only with its chip enable.
+  for (genvar m = 0; m < 4; m++) begin : g_gate
+    rfu_clock_gate u_gate (
+      .clk(clk),
+      .enable(chip_enable[m]),
+      .scan_en(scan_en),
+      .gated_clk(macro_clock[m])
+    );
+
+    // The gate passes exactly the edges whose chip enable or scan_en was high
+    // just before them. A passed pulse is still high at the next falling edge.
+    clock_passed : assert property (@(clk) (!clk && $past(clk) && (chip_enable[m] || scan_en)) |=> macro_clock[m]);
+    clock_blocked : assert property (@(clk) (!clk && $past(clk) && !(chip_enable[m] || scan_en)) |=> !macro_clock[m]);
+  end
+
   // Macros
   fakeram_256x128 u_ram0 (
-    .clk(clk),
+    .clk(macro_clock[0]),
     .ce_in(chip_enable[0]),
     .we_in(write_enable),
     .addr_in(group[7:0]),
@@ -38,7 +55,7 @@
   );
 
   fakeram_256x128 u_ram1 (
-    .clk(clk),
+    .clk(macro_clock[1]),
     .ce_in(chip_enable[1]),
     .we_in(write_enable),
     .addr_in(group[7:0]),
@@ -47,7 +64,7 @@
   );
 
   fakeram_256x128 u_ram2 (
-    .clk(clk),
+    .clk(macro_clock[2]),
     .ce_in(chip_enable[2]),
     .we_in(write_enable),
     .addr_in(group[7:0]),
@@ -56,7 +73,7 @@
   );
 
   fakeram_256x128 u_ram3 (
-    .clk(clk),
+    .clk(macro_clock[3]),
     .ce_in(chip_enable[3]),
     .we_in(write_enable),
     .addr_in(group[7:0]),
diff -ruN a/rtl/rfu_member_ram.sv b/rtl/rfu_member_ram.sv
--- a/rtl/rfu_member_ram.sv
+++ b/rtl/rfu_member_ram.sv
@@ -11,11 +11,31 @@
 
   logic [63:0] macro_data;
   logic unused_high;
+  logic chip_enable;
+  logic macro_write;
+  logic macro_clock;
 
-  fakeram_256x64 u_ram (
+  assign chip_enable = enable && !scan_en;
+  assign macro_write = write_enable && !scan_en;
+
+  // Clock passed only for an access
+  rfu_clock_gate u_gate (
     .clk(clk),
-    .ce_in(enable && !scan_en),
-    .we_in(write_enable && !scan_en),
+    .enable(chip_enable),
+    .scan_en(scan_en),
+    .gated_clk(macro_clock)
+  );
+
+  // The gate passes exactly the edges whose chip enable or scan_en was high
+  // just before them, and a write never comes without the chip enable. A
+  // passed pulse is still high at the next falling edge.
+  clock_passed : assert property (@(clk) (!clk && $past(clk) && (chip_enable || macro_write || scan_en)) |=> macro_clock);
+  clock_blocked : assert property (@(clk) (!clk && $past(clk) && !(chip_enable || scan_en)) |=> !macro_clock);
+
+  fakeram_256x64 u_ram (
+    .clk(macro_clock),
+    .ce_in(chip_enable),
+    .we_in(macro_write),
     .addr_in(address),
     .wd_in({34'd0, write_data}),
     .rd_out(macro_data)
