diff -ruN a/model/pec_model.py b/model/pec_model.py
--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -457,7 +457,7 @@
 CTRL = 0x1000
 STATUS = 0x1004
 ID = 0x1028
-ID_VALUE = 0x50450113
+ID_BASE = 0x50450110                          # bits 3:0 hold the engine count
 UCODE_WORDS = 1024
 STOP_CYCLES = 8
 OKAY = "OKAY"
@@ -530,7 +530,7 @@
         if CTRL < address <= ID:
             if write:
                 return ERROR, None
-            return OKAY, {STATUS: self.status(), ID: ID_VALUE}.get(address)
+            return OKAY, {STATUS: self.status(), ID: ID_BASE | self.engines}.get(address)
         return ERROR, None
 
     def check(self, write, address, value, response, rdata=None, size=2):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -162,6 +162,10 @@
         self.assertEqual(self.run_transfer(True, 0x0FFC, 0x13), ("OKAY", None))
         self.assertEqual(self.run_transfer(False, 0x0FFC), ("OKAY", 0x13))
 
+    def test_id_gives_the_engine_count(self):
+        self.control = pec_model.Control(engines=2)
+        self.assertEqual(self.run_transfer(False, pec_model.ID), ("OKAY", 0x50450112))
+
     def test_lock_follows_status(self):
         control = self.control
         control.access(True, pec_model.CTRL, 0b111)
diff -ruN a/rtl/pec_csr.sv b/rtl/pec_csr.sv
--- a/rtl/pec_csr.sv
+++ b/rtl/pec_csr.sv
@@ -104,7 +104,7 @@
       REG_HDR_TRUNC: read_value = hdr_trunc_count;
       REG_LK_SENT: read_value = lk_sent_count;
       REG_LK_DROPPED: read_value = lk_dropped_count;
-      REG_ID: read_value = CLUSTER_ID;
+      REG_ID: read_value = {CLUSTER_ID, 4'(N_ENGINES)};
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/pec_pkg.sv b/rtl/pec_pkg.sv
--- a/rtl/pec_pkg.sv
+++ b/rtl/pec_pkg.sv
@@ -38,6 +38,6 @@
   localparam logic [9:0] REG_ID = 10'h00A;
   localparam int REG_COUNT = 11;
 
-  localparam logic [31:0] CLUSTER_ID = 32'h5045_0113;
+  localparam logic [27:0] CLUSTER_ID = 28'h5045_011;  // ID bits 31:4, above the engine count
 
 endpackage
diff -ruN a/tb/pec_tb.sv b/tb/pec_tb.sv
--- a/tb/pec_tb.sv
+++ b/tb/pec_tb.sv
@@ -22,7 +22,8 @@
   localparam logic [13:0] LK_SENT = 14'h1020;
   localparam logic [13:0] LK_DROPPED = 14'h1024;
   localparam logic [13:0] ID = 14'h1028;
-  localparam logic [31:0] ID_VALUE = 32'h5045_0113;
+  localparam int ENGINES = 3;
+  localparam logic [31:0] ID_VALUE = {28'h5045_011, 4'(ENGINES)};
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY = 2'b01;
