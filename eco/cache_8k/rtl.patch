diff -ruN a/rtl/moc_pkg.sv b/rtl/moc_pkg.sv
--- a/rtl/moc_pkg.sv
+++ b/rtl/moc_pkg.sv
@@ -5,7 +5,7 @@
 package moc_pkg;
 
   // Sizes
-  localparam int SETS   = 128;
+  localparam int SETS   = 256;
   localparam int IDX_W  = $clog2(SETS);
   localparam int WAYS   = 4;
   localparam int SLOTS  = 8;
diff -ruN a/rtl/moc_sram.sv b/rtl/moc_sram.sv
--- a/rtl/moc_sram.sv
+++ b/rtl/moc_sram.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// moc_sram.sv: wrapper of the 128 x 64 slot and tag SRAM
+// moc_sram.sv: wrapper of the 256 x 64 slot and tag SRAM
 // ----------------------------------------------------------------------------
 
 module moc_sram (
@@ -7,7 +7,7 @@
   input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
-  input  logic [6:0]  addr,
+  input  logic [7:0]  addr,
   input  logic [63:0] wdata,
   output logic [63:0] rdata
 );
@@ -23,7 +23,7 @@
     .gclk        (ram_clk)
   );
 
-  fakeram7_128x64 u_ram (
+  fakeram_256x64 u_ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
