diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=axi_reset",
       "+test=reset_min +seed=1",
       "+test=saturation",
-      "+test=vectors",
+      "+test=vectors +vectors=tests/cases/two_snapshots",
       "+test=axi"
     ]
   },
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,15 +69,22 @@
                              a clear, restart or commit write
 ``+test=saturation``         full-scale inputs, shifts that saturate both passes, exact halves
                              of both signs, and the largest sums the accumulators must hold
-``+test=vectors``            the reference model's ``tests/cases/two_snapshots`` files, checked
-                             against the file and against the bench
+``+test=vectors``            the reference model's ``two_snapshots`` files, checked against the
+``+vectors=PATH``            file and against the bench; ``PATH`` names them without their
+                             endings (default ``tests/cases/two_snapshots``, release 1.0). For
+                             release 1.1 ``make eco1-src`` writes them with the model at revision
+                             1 into the copy, and its ``design.json`` names that copy
 ``+test=axi``                reset values, every staged register, byte strobes, unmapped and
                              unaligned addresses, read-only writes, command bits, a read and a
                              write of one register on one edge, AW and W apart, INFO, then the
-                             accesses of ``axi_order``
+                             accesses of ``axi_order`` and the writes of ``ctrl``
 ``+test=axi_order``          AW ahead of W, W ahead of AW and both together, with ``bready`` and
                              ``rready`` held low after every response, and each value read back
                              (see below)
+``+test=ctrl``               INFO with ``REVISION`` = 1, and every value of CTRL bits 2:0 with
+                             ``wstrb[0]`` 1 and 0, from an enabled and a disabled start, each
+                             followed by a snapshot start, with intake judged at ``chan_ready``
+                             (release 1.1, see below)
 ============================ ====================================================================
 
 Abandoned snapshot at a full memory
@@ -128,6 +135,45 @@
 The sign-off takes at most twelve runs, so ``design.json`` has no entry for
 axi_order and the axi run ends with the same accesses.
 
+CTRL command bits (release 1.1)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+From release 1.1 a CTRL write with ``COMMIT`` or ``RESTART`` set leaves
+``ENABLE`` as it is, and ``ENABLE`` is written only by a CTRL write with bits 1
+and 2 both 0 and ``wstrb[0]`` = 1. ``INFO.REVISION`` (bits 23:16) reads 1. The
+bench's register model follows these rules, and every run commits with a write
+of ``COMMIT`` alone, followed by a write of ``ENABLE`` alone where intake must
+open, never with one write of both.
+
+The ctrl run first reads INFO and compares every bit: ``LANES``, the FIFO depth
+8 and ``REVISION`` 1. It then makes 32 CTRL writes: each value of bits 2:0, with
+``wstrb[0]`` 1 and with ``wstrb[0]`` 0, from an enabled and from a disabled
+start. The other strobe lanes and data bits 31:3 are random. Each write is
+prepared the same way:
+
+* ``ENABLE`` is cleared, ZONE is set to ``ZONE_LENGTH`` 0 and ``ZONE_LAST`` 7
+  and committed, and ``ENABLE`` is set, which arms a restart.
+* Two row 0 bin 0 beats make two counted starts, zone 0 and then zone 1, and
+  the second leaves a snapshot in progress, so intake stays open whatever
+  ``ENABLE`` becomes.
+* ``ZONE_LENGTH`` 1 is staged, ``ENABLE`` is cleared for a disabled start, and
+  CTRL, ``COMMIT_PENDING`` and the zone are read and compared.
+
+After the write CTRL must read the ``ENABLE`` of the rule above and
+``COMMIT_PENDING`` must be 1 exactly when ``COMMIT`` was written with
+``wstrb[0]`` = 1. A third row 0 bin 0 then starts a snapshot, and the zone must
+be 0 after a restart (``RESTART`` written, or ``ENABLE`` rising), 1 after a
+commit alone (the committed ``ZONE_LENGTH`` 1 keeps the zone) and 2 otherwise,
+with ``COMMIT_PENDING`` back at 0. A beat tagged row 7 bin 7 then abandons that
+snapshot, and after two azimuth bin times and 200 edges (712 edges at LANES = 2)
+``chan_ready`` must equal the expected ``ENABLE`` on each of the next 64 edges.
+
+These checks are written out in the run from the change request, apart from
+the register model, which judges every read as well. The sign-off takes at
+most twelve runs, so ``design.json`` has no entry for ctrl and the axi run ends
+with the same writes. The whole of it fails on the release 1.0 RTL, which
+writes ``ENABLE`` from every CTRL write and reads ``REVISION`` as 0.
+
 Scan mode bypass
 ~~~~~~~~~~~~~~~~
 
diff -ruN a/tb/dorado_tb.sv b/tb/dorado_tb.sv
--- a/tb/dorado_tb.sv
+++ b/tb/dorado_tb.sv
@@ -501,8 +501,12 @@
     program_part(set, 1);
   endtask
 
+  // from release 1.1 a CTRL write with COMMIT set leaves ENABLE as it is, so the commit and the enable are two
+  // writes, the commit first so that intake opens with the new set in place
   task automatic commit(bit enable);
-    write_reg(ADDR_CTRL, CTRL_COMMIT | (enable ? CTRL_ENABLE : 0));
+    write_reg(ADDR_CTRL, CTRL_COMMIT);
+    if (enable)
+      write_reg(ADDR_CTRL, CTRL_ENABLE);
   endtask
 
   function automatic logic [15:0] random_word();
@@ -775,7 +779,8 @@
         while (cycle < present_edge - 1)
           @(posedge clk);
         @(negedge clk);
-        u_axi.write_split(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, 4'hF, 0, 1'b1, resp, done);
+        // ENABLE is already 1, and a write with COMMIT set leaves it so
+        u_axi.write_split(ADDR_CTRL, CTRL_COMMIT, 4'hF, 0, 1'b1, resp, done);
       end
     join
   endtask
@@ -852,7 +857,7 @@
           read_status();
           program_set(random_set(n >= 5 ? 1 : 0, 3, 11 + n % 3, 13 + n % 4));
           if (n == 7)
-            write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT | CTRL_RESTART);
+            write_reg(ADDR_CTRL, CTRL_COMMIT | CTRL_RESTART);
           else
             commit(1'b1);
         end
@@ -1007,7 +1012,7 @@
     push_beat(4, 4, DATA_RANDOM);
     wait_taken();
     wait_cycles(20);
-    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_RESTART);
+    write_reg(ADDR_CTRL, CTRL_RESTART);
     read_status();
 
     push_snapshot(DATA_RANDOM);
@@ -1056,10 +1061,11 @@
     logic [1:0] resp;
     bit done;
     addr = event_kind == 0 ? ADDR_STATUS : ADDR_CTRL;
+    // ENABLE is 1 unless the register reset comes first, and a restart or commit write leaves it as it is
     case (event_kind)
       0: data = 32'h2;
-      1: data = CTRL_ENABLE | CTRL_RESTART;
-      default: data = CTRL_ENABLE | CTRL_COMMIT;
+      1: data = CTRL_RESTART;
+      default: data = CTRL_COMMIT;
     endcase
 
     push_beat(0, 0, DATA_RANDOM);
@@ -1231,7 +1237,10 @@
     int beat_count;
     int result_count;
     beat_t beat;
-    base = "tests/cases/two_snapshots";
+    // +vectors=PATH names the files without their endings; the design file of ECO 1 names the revision 1.1 copy
+    if (!$value$plusargs("vectors=%s", base))
+      base = "tests/cases/two_snapshots";
+    $display("vector files %s.{regs,beats,out}.hex", base);
     watchdog_limit = 10 * SNAPSHOT_CYCLES;
     if (!vector_file_present({base, ".regs.hex"}) || !vector_file_present({base, ".beats.hex"})
         || !vector_file_present({base, ".out.hex"})) begin
@@ -1433,6 +1442,107 @@
     ordered_accesses();
   endtask
 
+  // CTRL command bits of release 1.1
+  function automatic bit ctrl_enable_after(bit enabled, logic [2:0] value, bit lane0);
+    if (!lane0 || value[1] || value[2])
+      return enabled;
+    return value[0];
+  endfunction
+
+  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    u_axi.read_full(addr, 1'b0, data, resp, done);
+    if (!done || resp !== RESP_OKAY || ((data ^ expected) & mask) != 0)
+      u_model.fail(cycle, $sformatf("%s: read of %03h returned %08h resp %b, expected %08h under mask %08h resp %b",
+                                    what, addr, data, resp, expected, mask, RESP_OKAY));
+  endtask
+
+  task automatic expect_intake(bit open, string what);
+    repeat (64) begin
+      @(negedge clk);
+      if (chan_ready !== open) begin
+        u_model.fail(cycle, $sformatf("%s: chan_ready %b with no snapshot in progress, expected %b", what, chan_ready,
+                                      open));
+        break;
+      end
+    end
+  endtask
+
+  // The write is made while a snapshot is in progress, so that the snapshot started after it is accepted whatever
+  // ENABLE is. Two counted starts after ENABLE rises leave zone 1 with one snapshot counted, under ZONE_LENGTH 0
+  // and ZONE_LAST 7, and ZONE_LENGTH 1 is staged. The next start then runs in zone 0 after a restart, in zone 1
+  // after a commit alone (the committed ZONE_LENGTH 1 keeps the zone) and in zone 2 otherwise. Intake is judged at
+  // chan_ready once that snapshot has been abandoned.
+  task automatic ctrl_case(logic [2:0] value, bit lane0, bit enabled);
+    logic [31:0] data;
+    logic [3:0] strb;
+    logic [1:0] resp;
+    bit enable;
+    bit committed;
+    bit restarted;
+    int zone;
+    string start;
+    string what;
+
+    write_reg(ADDR_CTRL, 32'h0);
+    write_reg(ADDR_ZONE, 32'h0007_0000);
+    commit(1'b1);
+    push_beat(0, 0, DATA_RANDOM);
+    push_beat(0, 0, DATA_RANDOM);
+    wait_taken();
+    write_reg(ADDR_ZONE, 32'h0007_0001);
+    if (!enabled)
+      write_reg(ADDR_CTRL, 32'h0);
+    wait_cycles(20);
+    data = {29'(next_random(config_state)), value};
+    strb = {3'(next_random(config_state)), lane0};
+    start = "disabled";
+    if (enabled)
+      start = "enabled";
+    what = $sformatf("CTRL %0d with wstrb %b from %s", value, strb, start);
+    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'd0, enabled}, {what, ", before"});
+    expect_read(ADDR_STATUS, 32'h0000_0071, 32'h0000_0010, {what, ", before"});
+
+    u_axi.write_strobe(ADDR_CTRL, data, strb, resp);
+    enable = ctrl_enable_after(enabled, value, lane0);
+    committed = lane0 && value[1];
+    restarted = lane0 && (value[2] || (enable && !enabled));
+    zone = restarted ? 0 : committed ? 1 : 2;
+    wait_cycles(20);
+    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'd0, enable}, what);
+    expect_read(ADDR_STATUS, 32'h0000_0001, {31'd0, committed}, what);
+
+    // a snapshot started after the write
+    push_beat(0, 0, DATA_RANDOM);
+    wait_taken();
+    wait_cycles(20);
+    expect_read(ADDR_STATUS, 32'h0000_0071, {25'd0, 3'(zone), 4'd0}, {what, ", after a start"});
+
+    // a dropped beat abandons it, and intake then follows ENABLE
+    push_beat(7, 7, DATA_RANDOM);
+    wait_taken();
+    wait_cycles(2 * AZ_BIN_CYCLES + 200);
+    expect_intake(enable, what);
+  endtask
+
+  task automatic ctrl_writes();
+    expect_read(ADDR_INFO, 32'hFFFF_FFFF, {8'd0, 8'(SPEC_REVISION), 8'(SPEC_FIFO_DEPTH), 6'd0, 2'(LANES)},
+                "INFO with REVISION");
+    for (int start = 0; start < 2; start++) begin
+      for (int lane0 = 1; lane0 >= 0; lane0--) begin
+        for (int value = 0; value < 8; value++)
+          ctrl_case(3'(value), lane0[0], start == 0);
+      end
+    end
+  endtask
+
+  task automatic run_ctrl();
+    watchdog_limit = 4 * SNAPSHOT_CYCLES;
+    ctrl_writes();
+  endtask
+
   task automatic run_axi();
     logic [11:0] unmapped [12];
     logic [1:0] resp;
@@ -1489,7 +1599,7 @@
     read_status();
     commit(1'b1);
     read_status();
-    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_RESTART);
+    write_reg(ADDR_CTRL, CTRL_RESTART);
     read_reg(ADDR_CTRL);
 
     same_edge_access(ADDR_AZ_STEER + 8, 32'h0000_A5C3);
@@ -1514,8 +1624,9 @@
     wait_cycles(30);
     read_status();
 
-    // the sign-off takes at most twelve runs, so the axi_order accesses also end this one
+    // the sign-off takes at most twelve runs, so the axi_order accesses and the ctrl writes also end this one
     ordered_accesses();
+    ctrl_writes();
   endtask
 
   initial begin
@@ -1565,6 +1676,8 @@
       run_axi();
     else if (test == "axi_order")
       run_axi_order();
+    else if (test == "ctrl")
+      run_ctrl();
     else
       u_model.fail(cycle, $sformatf("no run named %s", test));
     finish_run();
diff -ruN a/tb/dorado_tb_model.sv b/tb/dorado_tb_model.sv
--- a/tb/dorado_tb_model.sv
+++ b/tb/dorado_tb_model.sv
@@ -268,11 +268,14 @@
       return RESP_SLVERR;
     if (addr == ADDR_CTRL) begin
       if (strb[0]) begin
-        if (data[0] && !enable_reg)
-          restart_event(at);
-        if (data[0] != enable_reg)
-          enable_levels.push_back('{at, data[0]});
-        enable_reg = data[0];
+        // from release 1.1 a write with COMMIT or RESTART set leaves ENABLE as it is
+        if (!data[1] && !data[2]) begin
+          if (data[0] && !enable_reg)
+            restart_event(at);
+          if (data[0] != enable_reg)
+            enable_levels.push_back('{at, data[0]});
+          enable_reg = data[0];
+        end
         if (data[1])
           record_commit(at, staging);
         if (data[2])
@@ -373,7 +376,7 @@
     else if (addr == ADDR_STATUS)
       status_expect(at, value, mask, learn);
     else if (addr == ADDR_INFO)
-      value = {16'd0, 8'(SPEC_FIFO_DEPTH), 6'd0, 2'(LANES)};
+      value = {8'd0, 8'(SPEC_REVISION), 8'(SPEC_FIFO_DEPTH), 6'd0, 2'(LANES)};
     else
       value = staged_word(staging, addr);
   endfunction
diff -ruN a/tb/dorado_tb_pkg.sv b/tb/dorado_tb_pkg.sv
--- a/tb/dorado_tb_pkg.sv
+++ b/tb/dorado_tb_pkg.sv
@@ -21,6 +21,8 @@
   localparam int CTRL_RESTART = 4;
 
   localparam int SPEC_FIFO_DEPTH = 8;
+  // INFO.REVISION: 0 for release 1.0, 1 from release 1.1 (ECO 1)
+  localparam int SPEC_REVISION = 1;
   localparam int BEATS = ROWS * BINS;
   localparam int OUTPUTS = AZ_BEAMS * BINS * EL_BEAMS;
   localparam int AZ_SNAPSHOT_CYCLES = ROWS * BINS * ELEMENTS * ((AZ_BEAMS + LANES - 1) / LANES);
