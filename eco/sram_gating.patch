--- a/rtl/estimate_port.sv
+++ b/rtl/estimate_port.sv
@@ -111,6 +111,7 @@
 
   sram_256x64 u_estimate_bank (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q),
     .write_enable (write_enable_q),
     .address      (address_q),
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -9,8 +10,18 @@
   output logic [63:0] read_data
 );
 
+  // Clock the macro only in cycles with an access
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/tone_banks.sv
+++ b/rtl/tone_banks.sv
@@ -200,6 +200,7 @@
   // Place the banks
   sram_256x64 u_bank0 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[0]),
     .write_enable (write_enable_q[0]),
     .address      (address_q[0]),
@@ -209,6 +210,7 @@
 
   sram_256x64 u_bank1 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[1]),
     .write_enable (write_enable_q[1]),
     .address      (address_q[1]),
@@ -218,6 +220,7 @@
 
   sram_256x64 u_bank2 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[2]),
     .write_enable (write_enable_q[2]),
     .address      (address_q[2]),
@@ -227,6 +230,7 @@
 
   sram_256x64 u_bank3 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[3]),
     .write_enable (write_enable_q[3]),
     .address      (address_q[3]),
@@ -236,6 +240,7 @@
 
   sram_256x64 u_bank4 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[4]),
     .write_enable (write_enable_q[4]),
     .address      (address_q[4]),
@@ -245,6 +250,7 @@
 
   sram_256x64 u_bank5 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[5]),
     .write_enable (write_enable_q[5]),
     .address      (address_q[5]),
@@ -254,6 +260,7 @@
 
   sram_256x64 u_bank6 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[6]),
     .write_enable (write_enable_q[6]),
     .address      (address_q[6]),
@@ -263,6 +270,7 @@
 
   sram_256x64 u_bank7 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (chip_enable_q[7]),
     .write_enable (write_enable_q[7]),
     .address      (address_q[7]),
