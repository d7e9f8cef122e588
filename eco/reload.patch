diff -ruN a/model/pec_model.py b/model/pec_model.py
--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -451,3 +451,92 @@
 
     def halted_bits(self):
         return sum(1 << thread.tag for thread in self.threads if thread.halted)
+
+
+# AHB CONTROL
+CTRL = 0x1000
+STATUS = 0x1004
+ID = 0x1028
+ID_VALUE = 0x50450113
+UCODE_WORDS = 1024
+STOP_CYCLES = 8
+OKAY = "OKAY"
+ERROR = "ERROR"
+
+
+class Control:
+    """CTRL, STATUS, ID and the microcode lock, judged in the clk cycle in which
+    the bridge executes each transfer. Counters and fabric timing are not modelled."""
+
+    def __init__(self, engines=ENGINES):
+        self.engines = engines
+        self.cycle = 0
+        self.core_reset()
+
+    def core_reset(self):
+        self.ctrl = 0
+        self.start = [None] * self.engines     # first cycle with the engine's bit set
+        self.stop = [None] * self.engines      # first cycle with it clear again
+        self.microcode = [None] * UCODE_WORDS  # undefined
+        self.last_transfer = None
+
+    def fabric_reset(self):
+        """The core keeps its registers and memories."""
+        self.last_transfer = None
+
+    def step(self, cycles=1):
+        self.cycle += cycles
+
+    def running(self, engine):
+        start, stop = self.start[engine], self.stop[engine]
+        return start is not None and start <= self.cycle and (stop is None or self.cycle < stop)
+
+    def status(self):
+        bits = sum(1 << e for e in range(self.engines) if self.running(e))
+        return bits | (0x100 if bits else 0)
+
+    def write_ctrl(self, value):
+        for engine in range(self.engines):
+            was = (self.ctrl >> engine) & 1
+            now = (value >> engine) & 1
+            if now and not self.running(engine):
+                self.start[engine] = self.cycle + 1
+                self.stop[engine] = None
+            elif now:
+                self.stop[engine] = None
+            elif was:
+                self.stop[engine] = self.cycle + STOP_CYCLES + 1
+        self.ctrl = value & ((1 << self.engines) - 1)
+
+    def access(self, write, address, value=0, size=2):
+        """One transfer in the current cycle. Returns (response, read data)."""
+        if self.last_transfer == self.cycle:
+            raise ModelError(f"two transfers execute in cycle {self.cycle}")
+        self.last_transfer = self.cycle
+        if size != 2 or address % 4:
+            return ERROR, None
+        if address < 4 * UCODE_WORDS:
+            if not write:
+                return OKAY, self.microcode[address // 4]
+            if self.status():
+                return ERROR, None
+            self.microcode[address // 4] = value & MASK
+            return OKAY, None
+        if address == CTRL:
+            if write:
+                self.write_ctrl(value)
+                return OKAY, None
+            return OKAY, self.ctrl
+        if CTRL < address <= ID:
+            if write:
+                return ERROR, None
+            return OKAY, {STATUS: self.status(), ID: ID_VALUE}.get(address)
+        return ERROR, None
+
+    def check(self, write, address, value, response, rdata=None, size=2):
+        """Compares one observed transfer with the model, which then takes it."""
+        want, want_data = self.access(write, address, value, size)
+        if response != want or (want_data is not None and rdata != want_data):
+            shown = f"{want} {want_data:#x}" if want_data is not None else want
+            raise ModelError(f"cycle {self.cycle}: {'write' if write else 'read'} of {address:#06x} "
+                             f"gave {response} {rdata}, expected {shown}")
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,12 +4,23 @@
 
 HERE = pathlib.Path(__file__).resolve().parent
 sys.path.insert(0, str(HERE))
-sys.path.insert(0, str(HERE.parent / "tests" / "cases"))
 
-import make_cases  # noqa: E402
 import pec_asm     # noqa: E402
 import pec_model   # noqa: E402
 
+CASE_FOLDERS = [HERE.parent / "tests" / "cases", pathlib.Path.cwd() / "tests" / "cases"]
+
+
+# The case script is imported after the model, so that it takes this model
+# and not another copy beside it.
+def case_builder():
+    for folder in CASE_FOLDERS:
+        if (folder / "make_cases.py").exists():
+            sys.path.insert(0, str(folder))
+            import make_cases
+            return make_cases
+    raise FileNotFoundError("tests/cases/make_cases.py is neither beside model/ nor under the working directory")
+
 
 def assemble(text):
     return pec_asm.Assembler("test", text).assemble()
@@ -123,15 +134,109 @@
 class Cases(unittest.TestCase):
     def test_workload_passes_its_checks(self):
         import random
+        make_cases = case_builder()
         make_cases.build("workload", "workload.s", make_cases.workload_headers(random.Random(1)),
                          make_cases.check_workload)
 
     def test_workload_check_fails_on_a_longer_loop(self):
-        program = assemble((HERE.parent / "tests" / "cases" / "workload.s").read_text()
+        make_cases = case_builder()
+        program = assemble((pathlib.Path(make_cases.__file__).parent / "workload.s").read_text()
                            .replace("    j      loop\nloop_end:", "    nop\n    j      loop\nloop_end:"))
         with self.assertRaises(make_cases.CaseError):
             make_cases.check_workload(program, pec_model.Cluster(program.words))
 
 
+class Control(unittest.TestCase):
+    def setUp(self):
+        self.control = pec_model.Control()
+
+    def run_transfer(self, write, address, value=0, size=2):
+        response = self.control.access(write, address, value, size)
+        self.control.step(12)
+        return response
+
+    def test_reset_values(self):
+        self.assertEqual(self.run_transfer(False, pec_model.CTRL), ("OKAY", 0))
+        self.assertEqual(self.run_transfer(False, pec_model.STATUS), ("OKAY", 0))
+        self.assertEqual(self.run_transfer(False, pec_model.ID), ("OKAY", 0x50450113))
+        self.assertEqual(self.run_transfer(True, 0x0FFC, 0x13), ("OKAY", None))
+        self.assertEqual(self.run_transfer(False, 0x0FFC), ("OKAY", 0x13))
+
+    def test_lock_follows_status(self):
+        control = self.control
+        control.access(True, pec_model.CTRL, 0b111)
+        control.step()
+        self.assertEqual(control.status(), 0x107)
+        self.assertEqual(control.access(True, 0x0040, 1)[0], "ERROR")
+        control.step(11)
+        control.access(True, pec_model.CTRL, 0)
+        for delay in range(1, 12):
+            control.step()
+            locked = delay <= 8
+            self.assertEqual(control.status(), 0x107 if locked else 0, delay)
+            self.assertEqual(control.access(True, 0x0040 + 4 * delay, delay)[0], "ERROR" if locked else "OKAY", delay)
+        self.assertEqual(control.microcode[0x11:0x1C], [None] * 8 + [9, 10, 11])
+
+    def test_engine_left_running_keeps_the_lock(self):
+        control = self.control
+        self.run_transfer(True, pec_model.CTRL, 0b111)
+        self.run_transfer(True, pec_model.CTRL, 0b010)
+        self.assertEqual(self.run_transfer(False, pec_model.STATUS), ("OKAY", 0x102))
+        self.assertEqual(self.run_transfer(True, 0x0000, 5), ("ERROR", None))
+        self.assertIsNone(control.microcode[0])
+
+    def test_enable_during_the_stop_keeps_the_engine_running(self):
+        control = self.control
+        control.access(True, pec_model.CTRL, 0b001)
+        control.step(3)
+        control.access(True, pec_model.CTRL, 0)
+        control.step(4)
+        control.access(True, pec_model.CTRL, 0b001)
+        for _ in range(20):
+            control.step()
+            self.assertEqual(control.status(), 0x101)
+
+    def test_write_before_the_enable_is_taken(self):
+        self.assertEqual(self.run_transfer(True, 0x0014, 0x10000313), ("OKAY", None))
+        self.run_transfer(True, pec_model.CTRL, 0b100)
+        self.assertEqual(self.run_transfer(True, 0x0014, 0x7FF00313), ("ERROR", None))
+        self.assertEqual(self.run_transfer(False, 0x0014), ("OKAY", 0x10000313))
+
+    def test_resets(self):
+        control = self.control
+        self.run_transfer(True, 0x0100, 7)
+        self.run_transfer(True, pec_model.CTRL, 0b111)
+        control.fabric_reset()
+        self.assertEqual(self.run_transfer(True, 0x0100, 8), ("ERROR", None))
+        self.assertEqual(self.run_transfer(False, pec_model.CTRL), ("OKAY", 7))
+        control.core_reset()
+        self.assertEqual(control.status(), 0)
+        self.assertIsNone(control.microcode[0x40])
+        self.assertEqual(self.run_transfer(True, 0x0100, 8), ("OKAY", None))
+
+    def test_refused_transfers(self):
+        self.assertEqual(self.run_transfer(True, pec_model.CTRL, 0xFFFFFFF8), ("OKAY", None))
+        self.assertEqual(self.run_transfer(False, pec_model.CTRL), ("OKAY", 0))
+        self.assertEqual(self.run_transfer(False, pec_model.STATUS), ("OKAY", 0))
+        for write, address, size in [(True, 0x0000, 0), (False, 0x1000, 1), (True, 0x0002, 2),
+                                     (False, 0x102C, 2), (True, 0x2000, 2), (True, pec_model.STATUS, 2),
+                                     (True, pec_model.ID, 2)]:
+            self.assertEqual(self.run_transfer(write, address, 1, size)[0], "ERROR", hex(address))
+
+    def test_two_transfers_in_one_cycle(self):
+        self.control.access(True, pec_model.CTRL, 1)
+        with self.assertRaises(pec_model.ModelError):
+            self.control.access(True, 0x0000, 1)
+
+    def test_check_fails_on_a_write_taken_while_locked(self):
+        control = self.control
+        control.check(True, pec_model.CTRL, 0b001, "OKAY")
+        control.step(12)
+        control.check(False, pec_model.STATUS, 0, "OKAY", 0x101)
+        control.step(12)
+        with self.assertRaises(pec_model.ModelError):
+            control.check(True, 0x0000, 0x13, "OKAY")
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/rtl/pec_csr.sv b/rtl/pec_csr.sv
--- a/rtl/pec_csr.sv
+++ b/rtl/pec_csr.sv
@@ -35,15 +35,17 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       engine_en <= '0;
-      ucode_locked <= 1'b0;
     end else if (ctrl_write) begin
       engine_en <= reg_wdata[N_ENGINES-1:0];
-      if (|reg_wdata[N_ENGINES-1:0]) begin
-        ucode_locked <= 1'b1;
-      end
     end
   end
 
+  // MICROCODE LOCK
+  // Writes are refused while any engine is enabled or still draining. An
+  // engine's running flag falls only after its last fetch has returned, so a
+  // write can never meet a fetch on the other port of the same word.
+  assign ucode_locked = |engine_running;
+
   // EVENT COUNTERS
   // The events are registered before they reach the adders. Some of them
   // follow port handshakes late in the cycle, and the carry chain of a
diff -ruN a/rtl/pec_pkg.sv b/rtl/pec_pkg.sv
--- a/rtl/pec_pkg.sv
+++ b/rtl/pec_pkg.sv
@@ -38,6 +38,6 @@
   localparam logic [9:0] REG_ID = 10'h00A;
   localparam int REG_COUNT = 11;
 
-  localparam logic [31:0] CLUSTER_ID = 32'h5045_0103;
+  localparam logic [31:0] CLUSTER_ID = 32'h5045_0113;
 
 endpackage
diff -ruN a/tb/pec_tb.sv b/tb/pec_tb.sv
--- a/tb/pec_tb.sv
+++ b/tb/pec_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [13:0] LK_SENT = 14'h1020;
   localparam logic [13:0] LK_DROPPED = 14'h1024;
   localparam logic [13:0] ID = 14'h1028;
-  localparam logic [31:0] ID_VALUE = 32'h5045_0103;
+  localparam logic [31:0] ID_VALUE = 32'h5045_0113;
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY = 2'b01;
@@ -44,6 +44,7 @@
   // responder key checks
   localparam int KEYS_TABLE = 0;
   localparam int KEYS_PROBE = 1;
+  localparam int KEYS_BEACON = 2;
 
   // CLOCKS AND RESETS
   real clk_period_ns;
@@ -59,12 +60,20 @@
   end
 
   // hclk starts off the clk grid so that no edges meet at time 0. A test may
-  // change its half period.
+  // change its half period, or stretch one low phase to move its edges
+  // against clk, which only ever lengthens a cycle.
   real hclk_half_ns = 10.0;
+  real hclk_stretch_ns = 0.0;
 
   initial begin
     #3.1;
-    forever #(hclk_half_ns) hclk = ~hclk;
+    forever begin
+      #(hclk_half_ns) hclk = ~hclk;
+      if (!hclk && hclk_stretch_ns > 0.0) begin
+        #(hclk_stretch_ns);
+        hclk_stretch_ns = 0.0;
+      end
+    end
   end
 
   // DUT
@@ -280,6 +289,14 @@
   int lost_count;
   int truncated_sent;
   longint unsigned done_edge [$];
+  longint unsigned inside_edge [MAX_HEADERS];   // edge at which ingress took the last beat
+
+  // After a reload the new program may leave one word of a header changed:
+  // the low word of beat variant_beat then holds variant_word.
+  bit          variant_on;
+  int          variant_beat;
+  logic [31:0] variant_word;
+  bit          variant_seen [MAX_HEADERS];
 
   function automatic bit is_truncated(input int index);
     return in_beats[index] > 16;
@@ -295,6 +312,7 @@
     lost_count = 0;
     truncated_sent = 0;
     done_edge.delete();
+    variant_on = 1'b0;
   endtask
 
   // A core reset loses every header between ingress and egress.
@@ -320,6 +338,7 @@
 
   task automatic check_egress_header();
     logic [31:0] tag;
+    logic [63:0] want;
     int index;
     tag = egress_beat[egress_count - 1][63:32];
     if (tag[31:24] !== TAG_MARK || int'(tag[23:16]) != case_id)
@@ -337,9 +356,15 @@
       fail($sformatf("header %0d leaves egress, but its program frees it", index));
     if (egress_count != out_beats[index])
       fail($sformatf("header %0d leaves egress with %0d beats, expected %0d", index, egress_count, out_beats[index]));
-    for (int b = 0; b < egress_count; b++)
-      if (egress_beat[b] !== out_mem[out_start[index] + b])
-        fail($sformatf("header %0d beat %0d is %h, expected %h", index, b, egress_beat[b], out_mem[out_start[index] + b]));
+    variant_seen[index] = 1'b0;
+    for (int b = 0; b < egress_count; b++) begin
+      want = out_mem[out_start[index] + b];
+      if (variant_on && b == variant_beat && want[31:0] !== variant_word
+          && egress_beat[b] === {want[63:32], variant_word})
+        variant_seen[index] = 1'b1;
+      else if (egress_beat[b] !== want)
+        fail($sformatf("header %0d beat %0d is %h, expected %h", index, b, egress_beat[b], want));
+    end
     if (keys_seen[index] != keys_wanted[index])
       fail($sformatf("header %0d leaves egress after %0d of its %0d lookups", index, keys_seen[index], keys_wanted[index]));
     state[index] = H_DONE;
@@ -348,11 +373,14 @@
   endtask
 
   // The key is matched to a header inside the cluster whose lookup it can be.
+  int lookup_header [32];     // header of each tag's last request
+
   task automatic check_key(input logic [4:0] tag, input logic [63:0] key);
     for (int k = 0; k < key_count; k++)
       if (!key_used[k] && key_value[k] === key && state[key_owner[k]] == H_INSIDE) begin
         key_used[k] = 1'b1;
         keys_seen[key_owner[k]]++;
+        lookup_header[tag] = key_owner[k];
         return;
       end
     fail($sformatf("lookup key %h from tag %0d matches no header inside the cluster", key, tag));
@@ -399,6 +427,7 @@
         ingress_beats_accepted++;
         if (ingress_beat == in_beats[ingress_current] - 1) begin
           state[ingress_current] = H_INSIDE;
+          inside_edge[ingress_current] = cycle;
           accepted_count++;
           truncated_sent += int'(is_truncated(ingress_current));
           ingress_current = -1;
@@ -478,6 +507,8 @@
   bit          lookup_stall;          // lkq_ready held low
   bit          lookup_hold [4];       // responses for an engine held back
   bit          lookup_probe_check;
+  logic [31:0] beacon_value;          // upper key word that every beacon request carries
+  logic [23:0] beacon_seen;           // tags that sent since the test cleared it
   int          lookup_accepted;
   int          lookup_answered;
   int          pending_tag    [$];
@@ -572,6 +603,11 @@
             check_probe_timing(lkq_tag);
           probe_request[lkq_tag] = longint'(cycle);
           probe_response[lkq_tag] = -1;
+        end else if (lookup_mode == KEYS_BEACON) begin
+          if (lkq_key !== {beacon_value, 27'd0, lkq_tag})
+            fail($sformatf("beacon key %h from tag %0d, expected %h", lkq_key, lkq_tag,
+                           {beacon_value, 27'd0, lkq_tag}));
+          beacon_seen[lkq_tag] = 1'b1;
         end else begin
           check_key(lkq_tag, lkq_key);
         end
@@ -826,6 +862,7 @@
 
   // AHB MONITOR
   bit ahb_open;               // a data phase of the cluster is open
+  int ahb_wait_limit = 16;    // raised while hclk runs faster than 50 MHz
   bit ahb_error_first;        // the previous cycle was the first of an ERROR
   int ahb_wait_cycles;
 
@@ -845,8 +882,8 @@
         fail("ERROR response has no second cycle");
       if (ahb_open && ahb_resp && ahb_readyout && !ahb_error_first)
         fail("ERROR response has no first cycle with ahb_readyout low");
-      if (ahb_open && !ahb_readyout && ahb_wait_cycles > 16)
-        fail("AHB data phase runs past 16 wait states");
+      if (ahb_open && !ahb_readyout && ahb_wait_cycles > ahb_wait_limit)
+        fail($sformatf("AHB data phase runs past %0d wait states", ahb_wait_limit));
       ahb_error_first <= ahb_open && ahb_resp && !ahb_readyout;
       ahb_wait_cycles <= ahb_open && !ahb_readyout ? ahb_wait_cycles + 1 : 0;
       if (ahb_ready)
@@ -890,8 +927,12 @@
 
   // MICROCODE
   task automatic load_ucode(input string name);
-    int resp;
     read_ucode(name);
+    write_ucode(name);
+  endtask
+
+  // Writes the image in ucode_mem, pipelined
+  task automatic write_ucode(input string name);
     ahb_start();
     for (int n = 0; n < ucode_count; n++) begin
       logic [31:0] address;
@@ -905,6 +946,39 @@
         fail($sformatf("microcode write %0d of %s gave %s", n, name, resp_name(xfer_resp[n])));
   endtask
 
+  task automatic ucode_append(input logic [13:0] address, input logic [31:0] word);
+    if (ucode_count == 1024)
+      fail("microcode image is full");
+    ucode_mem[ucode_count] = {18'd0, address, word};
+    ucode_count++;
+    ucode_mem[ucode_count] = SENTINEL;
+  endtask
+
+  // RV32I encodings for images that the bench builds
+  function automatic logic [31:0] rv_lw(input int rd, input int rs1, input int offset);
+    return {12'(offset), 5'(rs1), 3'b010, 5'(rd), 7'b0000011};
+  endfunction
+
+  function automatic logic [31:0] rv_sw(input int rs2, input int rs1, input int offset);
+    logic [11:0] imm;
+    imm = 12'(offset);
+    return {imm[11:5], 5'(rs2), 5'(rs1), 3'b010, imm[4:0], 7'b0100011};
+  endfunction
+
+  function automatic logic [31:0] rv_addi(input int rd, input int rs1, input int value);
+    return {12'(value), 5'(rs1), 3'b000, 5'(rd), 7'b0010011};
+  endfunction
+
+  function automatic logic [31:0] rv_lui(input int rd, input logic [19:0] upper);
+    return {upper, 5'(rd), 7'b0110111};
+  endfunction
+
+  function automatic logic [31:0] rv_jal(input int rd, input int offset);
+    logic [20:0] imm;
+    imm = 21'(offset);
+    return {imm[20], imm[10:1], imm[11], imm[19:12], 5'(rd), 7'b1101111};
+  endfunction
+
   // Reads words of the loaded image back, every step-th one, pipelined.
   task automatic verify_ucode(input int step);
     int count;
@@ -1004,6 +1078,14 @@
     lookup_mode = KEYS_TABLE;
     lookup_stall = 1'b0;
     lookup_probe_check = 1'b0;
+    beacon_value = '0;
+    beacon_seen = '0;
+    variant_on = 1'b0;
+    variant_beat = 0;
+    variant_word = '0;
+    hclk_half_ns = 10.0;
+    hclk_stretch_ns = 0.0;
+    ahb_wait_limit = 16;
     lookup_accepted = 0;
     lookup_answered = 0;
     lookup_was_valid = 1'b0;
@@ -1017,6 +1099,7 @@
       probe_previous[t] = '0;
       probe_request[t] = -1;
       probe_response[t] = -1;
+      lookup_header[t] = -1;
     end
     header_count = 0;
     key_count = 0;
diff -ruN a/tb/pec_tb_tests.svh b/tb/pec_tb_tests.svh
--- a/tb/pec_tb_tests.svh
+++ b/tb/pec_tb_tests.svh
@@ -449,12 +449,22 @@
     verify_ucode(1);
     verify_ucode(1);
     expect_reg(14'h0FFC, 32'hA5A5_5A5A, "last microcode word after a refused write");
+
+    // the next transfer already finds the clock stopped and the lock open
     write_reg(CTRL, 32'h0);
-    wait_reg(STATUS, 32'h107, 32'h100, 20, "STATUS after disable");
-    write_reg(14'h0000, 32'h0000_0013, ERROR);
+    expect_reg(STATUS, 0, "STATUS after disable");
+    write_reg(14'h0FFC, 32'h5A5A_A5A5);
+    expect_reg(14'h0FFC, 32'h5A5A_A5A5, "last microcode word written after disable");
     verify_ucode(1);
     expect_reg(CTRL, 0, "CTRL after disable");
 
+    // locked again once enabled
+    enable_engines(3'b001);
+    write_reg(14'h0FFC, 32'h0, ERROR);
+    expect_reg(14'h0FFC, 32'h5A5A_A5A5, "last microcode word after a write refused on re-enable");
+    write_reg(CTRL, 32'h0);
+    expect_reg(STATUS, 0, "STATUS after the second disable");
+
     // reload after a core reset, then only the new code runs
     apply_reset(1'b1, 1'b0, 60.0);
     repeat (5) @(posedge hclk);
@@ -719,11 +729,388 @@
     expect_counters(header_count, header_count, truncated_sent, key_count, stray_count);
   endtask
 
+  // MICROCODE RELOAD
+  localparam logic [31:0] RELOAD_MARK = 32'h5EED_0123;
+  localparam logic [13:0] RELOAD_PATH = 14'h0400;
+  localparam logic [13:0] BEACON_WORD = 14'h0014;
+
+  // The instruction after LK_SEND becomes a jump to a path that also stores
+  // the mark into word 56 of the header, so a thread that passes that address
+  // after the reload marks its header. Every other address keeps its word.
+  task automatic patch_workload();
+    int at;
+    logic [13:0] resume;
+    at = -1;
+    for (int n = 0; n + 1 < ucode_count; n++)
+      if (ucode_mem[n][31:0] === rv_sw(13, 3, 'h10) && ucode_mem[n + 1][31:0] === rv_lw(16, 3, 'h14))
+        at = n + 1;
+    if (at < 0)
+      fail("the workload image has no LK_SEND followed by its LK_RESULT load");
+    resume = 14'(ucode_mem[at][63:32]);
+    ucode_mem[at][31:0] = rv_jal(0, int'(RELOAD_PATH) - int'(resume));
+    ucode_append(RELOAD_PATH, rv_lw(16, 3, 'h14));
+    ucode_append(RELOAD_PATH + 4, rv_lui(9, RELOAD_MARK[31:12]));
+    ucode_append(RELOAD_PATH + 8, rv_addi(9, 9, int'(RELOAD_MARK[11:0])));
+    ucode_append(RELOAD_PATH + 12, rv_sw(9, 8, 56));
+    ucode_append(RELOAD_PATH + 16, rv_jal(0, int'(resume) + 4 - int'(RELOAD_PATH + 16)));
+  endtask
+
+  // Each thread sends {value at BEACON_WORD, tag}, parks, and resumes at BEACON_WORD.
+  task automatic beacon_image();
+    ucode_count = 0;
+    ucode_append(14'h0000, rv_lui(3, 20'h1));
+    ucode_append(14'h0004, rv_lw(5, 3, 'h18));
+    ucode_append(14'h0008, rv_sw(5, 3, 'h0C));
+    ucode_append(14'h000C, rv_addi(6, 0, 0));
+    ucode_append(14'h0010, rv_sw(6, 3, 'h10));
+    ucode_append(BEACON_WORD, rv_addi(6, 0, 0));
+    ucode_append(14'h0018, rv_jal(0, -8));
+  endtask
+
+  task automatic hold_responses(input bit hold);
+    for (int e = 0; e < 3; e++)
+      lookup_hold[e] = hold;
+  endtask
+
+  // Polls STATUS after a disable and checks bit 8 against bits 2:0 in every read
+  task automatic poll_stopped(input string what);
+    logic [31:0] value;
+    for (int n = 0; n < 20; n++) begin
+      read_reg(STATUS, value);
+      if (value[8] !== |value[2:0] || value[31:9] !== 0 || value[7:3] !== 0)
+        fail($sformatf("%s: STATUS reads %h, bit 8 is not the OR of bits 2:0", what, value));
+      if (value[2:0] === 3'b000)
+        return;
+    end
+    fail($sformatf("%s: STATUS still reads %h", what, value));
+  endtask
+
+  // Pushes a number of IDLE cycles into the transfer list
+  task automatic push_idle(input int cycles);
+    repeat (cycles)
+      ahb_push(1'b1, 1'b0, ID, 'x, 3'd2, IDLE);
+  endtask
+
+  // Reload in mid-traffic, with threads parked and headers arriving
+  task automatic reload_in_traffic();
+    localparam int HEADERS = 120;
+    logic [23:0] held;
+    longint unsigned stop_edge;
+    bit must_mark [MAX_HEADERS];
+    int parked_headers;
+    int marked;
+    start_workload(3'b111);
+    traffic(20, 80, 80, 20, 60, 1'b0);
+    send_headers(0, HEADERS - 1);
+    for (int n = 0; n < 20000 && done_count < 24; n++)
+      @(posedge clk);
+
+    hold_responses(1'b1);
+    for (int n = 0; n < 5000 && !(outstanding_count() >= 4 && mid_traffic()); n++)
+      @(posedge clk);
+    if (!(outstanding_count() >= 4 && mid_traffic()))
+      fail("no cycle with headers half way and four lookups outstanding");
+    note($sformatf("reload at ingress beat %0d, egress beat %0d, %0d lookups outstanding",
+                   ingress_beat, egress_count, outstanding_count()));
+    write_reg(CTRL, 32'h0);
+    poll_stopped("disable for the reload");
+    stop_edge = cycle;
+
+    // new image while the parked threads wait on held responses
+    read_ucode("workload");
+    patch_workload();
+    write_ucode("patched workload");
+    verify_ucode(1);
+    held = outstanding_mask();
+    expect_reg(PARKED, {8'd0, held}, "PARKED while stopped with responses held");
+    expect_reg(STATUS, 0, "STATUS after the reload");
+    parked_headers = 0;
+    for (int n = 0; n < header_count; n++)
+      must_mark[n] = 1'b0;
+    for (int t = 0; t < 24; t++)
+      if (held[t]) begin
+        if (lookup_header[t] < 0)
+          fail($sformatf("tag %0d is parked without a header", t));
+        must_mark[lookup_header[t]] = 1'b1;
+        parked_headers++;
+      end
+    for (int n = 0; n < HEADERS; n++)
+      if (out_mem[out_start[n] + 7][31:0] === RELOAD_MARK)
+        fail($sformatf("header %0d already carries the reload mark", n));
+    variant_on = 1'b1;
+    variant_beat = 7;
+    variant_word = RELOAD_MARK;
+
+    // engines 0 and 1 wake while stopped, engine 2 once running
+    lookup_hold[0] = 1'b0;
+    lookup_hold[1] = 1'b0;
+    wait_reg(PARKED, 32'h00FFFF, 0, 30, "PARKED of stopped engines 0 and 1 after their responses");
+    expect_reg(PARKED, {8'd0, held & 24'hFF0000}, "PARKED of engine 2 with its responses held");
+    expect_reg(STATUS, 0, "STATUS while stopped threads wake");
+    enable_engines(3'b111);
+    wait_edges(200);
+    lookup_hold[2] = 1'b0;
+    wait_done(40000, "after the reload");
+    expect_counters(HEADERS, HEADERS, 0, HEADERS, 0);
+    expect_reg(HALTED, 0, "HALTED after the reload");
+
+    // who ran which program
+    marked = 0;
+    for (int n = 0; n < HEADERS; n++) begin
+      if ((must_mark[n] || inside_edge[n] > stop_edge) && !variant_seen[n])
+        fail($sformatf("header %0d left without the mark, though %s after the reload", n,
+                       must_mark[n] ? "its thread was parked at LK_SEND" : "ingress took it"));
+      marked += int'(variant_seen[n]);
+    end
+    note($sformatf("reload: %0d headers by the old program, %0d by the new, %0d of them parked across it",
+                   HEADERS - marked, marked, parked_headers));
+    if (marked == HEADERS || marked == 0)
+      fail("the reload did not split the headers between the two programs");
+  endtask
+
+  // Microcode write right after the disable, at every delay and phase
+  task automatic reload_after_disable();
+    logic [13:0] word;
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [2:0] remaining;
+    word = 14'h0800;
+
+    // every engine stopped, write accepted
+    for (int phase = 0; phase < 6; phase++) begin
+      hclk_stretch_ns = 2.3;
+      for (int delay = 0; delay < 4; delay++) begin
+        enable_engines(3'b111);
+        value = $urandom;
+        ahb_start();
+        ahb_push(1'b1, 1'b1, CTRL, 32'h0);
+        push_idle(delay);
+        ahb_push(1'b1, 1'b1, word, value);
+        ahb_push(1'b1, 1'b0, STATUS, 'x);
+        ahb_push(1'b1, 1'b0, word, 'x);
+        ahb_execute();
+        if (xfer_resp[0] != OKAY || xfer_resp[delay + 1] != OKAY || xfer_resp[delay + 2] != OKAY
+            || xfer_rdata[delay + 2] !== 0 || xfer_resp[delay + 3] != OKAY || xfer_rdata[delay + 3] !== value)
+          fail($sformatf("phase %0d delay %0d: microcode write after the disable gave %s, STATUS %h, word %h of %h",
+                         phase, delay, resp_name(xfer_resp[delay + 1]), xfer_rdata[delay + 2],
+                         xfer_rdata[delay + 3], value));
+        word += 4;
+      end
+    end
+
+    // one engine left running, write refused
+    for (int delay = 0; delay < 3; delay++) begin
+      remaining = 3'(1 << delay);
+      old_value = $urandom;
+      value = ~old_value;
+      write_reg(word, old_value);
+      enable_engines(3'b111);
+      ahb_start();
+      ahb_push(1'b1, 1'b1, CTRL, {29'd0, remaining});
+      push_idle(delay);
+      ahb_push(1'b1, 1'b1, word, value);
+      ahb_push(1'b1, 1'b0, STATUS, 'x);
+      ahb_push(1'b1, 1'b0, word, 'x);
+      ahb_execute();
+      if (xfer_resp[delay + 1] != ERROR || xfer_rdata[delay + 2] !== {23'd0, 1'b1, 5'd0, remaining}
+          || xfer_rdata[delay + 3] !== old_value)
+        fail($sformatf("engine %0d left running: microcode write gave %s, STATUS %h, word %h of %h",
+                       delay, resp_name(xfer_resp[delay + 1]), xfer_rdata[delay + 2], xfer_rdata[delay + 3],
+                       old_value));
+      write_reg(CTRL, 32'h0);
+      expect_reg(STATUS, 0, "STATUS after the last engine is disabled");
+      word += 4;
+    end
+
+    // hclk at 200 MHz brings the next transfer close to the clock stop
+    hclk_half_ns = 2.5;
+    ahb_wait_limit = 80;
+    for (int delay = 0; delay < 6; delay++) begin
+      for (int order = 0; order < 2; order++) begin
+        hclk_stretch_ns = 1.7;
+        enable_engines(3'b111);
+        value = $urandom;
+        ahb_start();
+        ahb_push(1'b1, 1'b1, CTRL, 32'h0);
+        push_idle(delay);
+        if (order == 0) begin
+          ahb_push(1'b1, 1'b0, STATUS, 'x);
+          ahb_push(1'b1, 1'b1, word, value);
+        end else begin
+          ahb_push(1'b1, 1'b1, word, value);
+          ahb_push(1'b1, 1'b0, STATUS, 'x);
+        end
+        ahb_push(1'b1, 1'b0, word, 'x);
+        ahb_execute();
+        if (xfer_resp[delay + 2 - order] != OKAY || xfer_rdata[delay + 1 + order] !== 0
+            || xfer_rdata[delay + 3] !== value)
+          fail($sformatf("fast hclk, delay %0d: %s after the disable, microcode write gave %s, STATUS %h, word %h of %h",
+                         delay, order == 0 ? "STATUS first" : "write first", resp_name(xfer_resp[delay + 2 - order]),
+                         xfer_rdata[delay + 1 + order], xfer_rdata[delay + 3], value));
+        word += 4;
+      end
+    end
+    hclk_half_ns = 10.0;
+    repeat (2) @(posedge hclk);
+    ahb_wait_limit = 16;
+  endtask
+
+  // Microcode write in the first cycles after each kind of reset
+  task automatic reload_after_resets();
+    logic [13:0] word;
+    logic [31:0] old_value;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    int resp;
+    realtime rise;
+    realtime sample;
+    word = 14'h0A00;
+
+    // hresetn alone with the engines running
+    old_value = $urandom;
+    value = ~old_value;
+    write_reg(word, old_value);
+    enable_engines(3'b111);
+    apply_reset(1'b0, 1'b1, 60.0);
+    ahb_access_now(1'b1, word, value, resp, rdata);
+    if (resp != ERROR)
+      fail($sformatf("microcode write in the first cycle after hresetn, engines running, gave %s", resp_name(resp)));
+    expect_reg(word, old_value, "microcode word after a write refused after hresetn");
+    expect_reg(CTRL, 7, "CTRL after hresetn");
+    expect_reg(STATUS, 32'h107, "STATUS after hresetn");
+
+    // hresetn alone with the engines stopped
+    write_reg(CTRL, 32'h0);
+    expect_reg(STATUS, 0, "STATUS after disable");
+    apply_reset(1'b0, 1'b1, 60.0);
+    ahb_access_now(1'b1, word, value, resp, rdata);
+    if (resp != OKAY)
+      fail($sformatf("microcode write in the first cycle after hresetn, engines stopped, gave %s", resp_name(resp)));
+    expect_reg(word, value, "microcode word written in the first cycle after hresetn");
+
+    // After rst_n alone a write gets ERROR while the fabric side still sees
+    // the reset, and is accepted from then on although the engines ran before.
+    for (int step = 0; step < 8; step++) begin
+      write_reg(14'h0000, rv_jal(0, 0));
+      enable_engines(3'b111);
+      #(2.5 * step);
+      apply_reset(1'b1, 1'b0, 60.0);
+      rise = $realtime;
+      if (step % 4 > 0) begin
+        repeat (step % 4) @(posedge hclk);
+        #1;
+      end
+      fork
+        begin
+          @(posedge hclk);
+          sample = $realtime;
+        end
+      join_none
+      word += 4;
+      value = $urandom;
+      ahb_access_now(1'b1, word, value, resp, rdata);
+      if ((sample - rise < 40.0 && resp != ERROR) || (sample - rise > 61.0 && resp != OKAY) || resp == ABANDONED)
+        fail($sformatf("microcode write %0.1f ns after rst_n rose gave %s", sample - rise, resp_name(resp)));
+      note($sformatf("microcode write sampled %0.1f ns after rst_n rose: %s", sample - rise, resp_name(resp)));
+      if (resp == OKAY)
+        expect_reg(word, value, "microcode word written after rst_n");
+      expect_reg(CTRL, 0, "CTRL after rst_n");
+      expect_reg(STATUS, 0, "STATUS after rst_n");
+    end
+
+    // both resets after the engines ran
+    write_reg(14'h0000, rv_jal(0, 0));
+    enable_engines(3'b111);
+    apply_reset(1'b1, 1'b1, 60.0);
+    word += 4;
+    value = $urandom;
+    ahb_access_now(1'b1, word, value, resp, rdata);
+    if (resp == ABANDONED)
+      fail("microcode write after both resets got no response");
+    note($sformatf("microcode write in the first cycle after both resets: %s", resp_name(resp)));
+    if (resp == OKAY)
+      expect_reg(word, value, "microcode word written in the first cycle after both resets");
+    repeat (3) @(posedge hclk);
+    word += 4;
+    write_reg(word, ~value);
+    expect_reg(word, ~value, "microcode word written after both resets");
+    expect_reg(CTRL, 0, "CTRL after both resets");
+    expect_reg(STATUS, 0, "STATUS after both resets");
+  endtask
+
+  // Microcode write just before and just after an enable
+  task automatic reload_around_enable();
+    logic [31:0] value;
+    int sent;
+    lookup_mode = KEYS_BEACON;
+    beacon_value = 0;
+    traffic(0, 100, 100, 5, 30, 1'b0);
+    beacon_image();
+    write_ucode("beacon");
+    verify_ucode(1);
+    sent = lookup_accepted;
+    beacon_seen = '0;
+    enable_engines(3'b111);
+    for (int n = 0; n < 2000 && beacon_seen !== 24'hFFFFFF; n++)
+      @(posedge clk);
+    if (beacon_seen !== 24'hFFFFFF)
+      fail($sformatf("only tags %h sent with the beacon program", beacon_seen));
+
+    for (int delay = 0; delay < 5; delay++) begin
+      // every thread parked at LK_SEND, then woken while stopped
+      hold_responses(1'b1);
+      wait_reg(PARKED, 32'hFFFFFF, 32'hFFFFFF, 30, "PARKED with every response held");
+      write_reg(CTRL, 32'h0);
+      expect_reg(STATUS, 0, "STATUS after disable");
+      hold_responses(1'b0);
+      wait_reg(PARKED, 32'hFFFFFF, 0, 30, "PARKED of stopped engines after their responses");
+
+      value = 32'h100 + 32'(delay);
+      beacon_value = value;
+      beacon_seen = '0;
+      ahb_start();
+      ahb_push(1'b1, 1'b1, BEACON_WORD, rv_addi(6, 0, int'(value)));
+      push_idle(delay);
+      ahb_push(1'b1, 1'b1, CTRL, 32'h7);
+      push_idle(delay);
+      ahb_push(1'b1, 1'b1, BEACON_WORD, rv_addi(6, 0, 'h7FF));
+      ahb_push(1'b1, 1'b0, BEACON_WORD, 'x);
+      ahb_push(1'b1, 1'b0, STATUS, 'x);
+      ahb_execute();
+      if (xfer_resp[0] != OKAY || xfer_resp[delay + 1] != OKAY || xfer_resp[2 * delay + 2] != ERROR
+          || xfer_rdata[2 * delay + 3] !== rv_addi(6, 0, int'(value)) || xfer_rdata[2 * delay + 4] !== 32'h107)
+        fail($sformatf("delay %0d: write before the enable gave %s, write after it %s, word %h, STATUS %h",
+                       delay, resp_name(xfer_resp[0]), resp_name(xfer_resp[2 * delay + 2]),
+                       xfer_rdata[2 * delay + 3], xfer_rdata[2 * delay + 4]));
+
+      // the responder fails on any key not built from the new word
+      for (int n = 0; n < 2000 && beacon_seen !== 24'hFFFFFF; n++)
+        @(posedge clk);
+      if (beacon_seen !== 24'hFFFFFF)
+        fail($sformatf("delay %0d: only tags %h sent after the enable", delay, beacon_seen));
+    end
+    write_reg(CTRL, 32'h0);
+    wait_edges(100);
+    expect_reg(LK_SENT, lookup_accepted - sent, "LK_SENT of the beacon program");
+    expect_reg(LK_DROPPED, 0, "LK_DROPPED");
+    expect_reg(HALTED, 0, "HALTED");
+    expect_reg(PARKED, 0, "PARKED");
+  endtask
+
+  task automatic test_reload();
+    power_up();
+    reload_in_traffic();
+    reload_after_disable();
+    reload_after_resets();
+    reload_around_enable();
+  endtask
+
   // TEST SELECTION
   // Every test runs in a process of its own. One process holding all of them
   // makes the simulator's generated code too large to compile in minutes.
-  localparam int TEST_COUNT = 11;
-  string test_names [TEST_COUNT] = '{"workload", "reset_core", "reset_fab", "reset_min", "ahb", "queues", "poll", "disable", "latency", "isa", "stress"};
+  localparam int TEST_COUNT = 12;
+  string test_names [TEST_COUNT] = '{"workload", "reset_core", "reset_fab", "reset_min", "ahb", "queues", "poll", "disable", "latency", "isa", "stress",
+                                     "reload"};
 
   function automatic bit known_test(input string name);
     foreach (test_names[n])
@@ -819,3 +1206,11 @@
       finish_test();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "reload") begin
+      test_reload();
+      finish_test();
+    end
+  end
