diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -38,7 +38,7 @@ module apb_regs #(
   input  logic [31:0] idx_rdata
 );
 
-  localparam logic [3:0] Revision = 4'h1;
+  localparam logic [3:0] Revision = 4'h2;
   localparam logic [31:0] ConfigWord = {16'h0100, 8'h40, Revision, 4'(LANES)};
 
   // Core register selects, one-hot: STATUS, the five counters, then ERR_INFO
@@ -172,7 +172,8 @@ module apb_regs #(
         waiting_q <= 1'b1;
       end else if (serve) begin
         pready_own <= 1'b1;
-        pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config);
+        // APB_STATUS and CONFIG are read-only: a write has no effect and ends with PSLVERR
+        pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config) || (pwrite && (sel_apb_status || sel_config));
         prdata_own <= pwrite ? '0 : apb_read_data;
         if (sel_ctrl && pwrite) begin
           ctrl_en_q <= pwdata[0];
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,13 +36,18 @@ writes the vectors for that width from the reference model into
 last line (the simulator's own report lines aside) is ``BENCH PASS``. The first
 failed check prints ``BENCH FAIL`` with its reason and ends the run.
 
+After the twelve runs the script builds the stack testbench (see Stack
+testbench) with the same Verilator options and runs it once. It is a project
+test, not one of sign-off's runs, and it passes and fails in the same way.
+
 ``tb/run_bench.sh --faults`` puts one fault at a time into a copy of the RTL
-under ``build/tb`` and requires at least one run to fail on each. There are
-fourteen: six from release 1.1 (no reduction in the adder, commit at beat 254,
-no error for a stray beat, index writes while busy, input register without
-reset, OKAY for unmapped addresses) and the eight of release 1.2 listed under
-Release 1.2 bench. A fault whose line is no longer in the RTL counts as
-missed.
+under ``build/tb``, runs the twelve entries and the stack testbench on it, and
+requires at least one of them to fail on each. There are seventeen: six from
+release 1.1 (no reduction in the adder, commit at beat 254, no error for a
+stray beat, index writes while busy, input register without reset, OKAY for
+unmapped addresses), the eight of release 1.2 listed under Release 1.2 bench
+and the three of release 1.6 listed under Release 1.6 bench. A fault whose
+line is no longer in the RTL counts as missed.
 
 Runs
 ----
@@ -70,13 +75,18 @@ entry                                   what it checks
                                         DROPPED_BEATS across gaps and stray beats, EN raised inside a
                                         dropped group and cleared inside a group, a start inside a group
                                         after EN changed, read-only STATUS bits.
-``+test=apb +seed=6``                   Reset values, CTRL, APB_STATUS and CONFIG with no wait state,
-                                        writes to read-only registers, ``paddr[1:0]`` ignored, read data
-                                        ORed with ``apb_prdata_i``, all 256 entries written and read back,
-                                        ten unmapped addresses (PSLVERR, data 0, no effect), transfers for
-                                        another instance (``apb_psel`` low) without effect, every counter
-                                        and its clear on write, index accesses and STATUS.IDLE while a group
-                                        is in the assembler, stage 1 and stage 2, back-to-back transfers.
+``+test=apb +seed=6``                   Reset values. CTRL, APB_STATUS and CONFIG read and written at byte
+                                        offsets 0 to 3 with no wait state, CTRL writes OKAY, writes to
+                                        APB_STATUS and CONFIG PSLVERR with read data 0 and no effect on the
+                                        three registers or STATUS.EN_SYNC. Read data ORed with
+                                        ``apb_prdata_i``, and a PSLVERR write adds nothing to it. All 256
+                                        entries written and read back, ten unmapped addresses (PSLVERR,
+                                        data 0, no effect), transfers for another instance (``apb_psel``
+                                        low) without effect, writes to APB_STATUS and CONFIG among them
+                                        with that instance answering OKAY or PSLVERR. Every counter and its
+                                        clear on write, index accesses and STATUS.IDLE while a group is in
+                                        the assembler, stage 1 and stage 2, back-to-back transfers with
+                                        PSLVERR and OKAY answers in turn.
 ``+test=core_reset +seed=7``            ``rst_n`` alone at full load, during output only and during input:
                                         output stops, counters and PROTO_ERR clear, CTRL and the table kept,
                                         APB_STATUS.CORE_RESET set, a core-side access failing at once, the
@@ -84,12 +94,14 @@ entry                                   what it checks
                                         first cycle after ``rst_n`` rises are ignored, one starting three
                                         cycles after is processed. An index write in the first ``pclk``
                                         cycle after the rise ends with its effect and OKAY or PSLVERR and
-                                        no effect.
+                                        no effect. APB_STATUS written while it reads 1 (PSLVERR, still 1).
 ``+test=apb_reset +seed=8``             ``apb_presetn_i`` alone at full load: the group in progress
                                         completes, CTRL clears, later groups are dropped and counted, the
                                         counters are kept, a select during the reset gets no response.
                                         Accesses to CTRL and to the table in the first ``pclk`` cycle after
-                                        the rise.
+                                        the rise. Writes to APB_STATUS and CONFIG, reads of both and a CTRL
+                                        write with the setup phase at the first, second and third ``pclk``
+                                        edge after the rise (see Release 1.6 bench).
 ``+test=reset_sweep_write +seed=9``     An index write hit by the core reset, the APB reset, both together
                                         and both in either order, starting in each of 8 ``pclk`` cycles from
                                         the setup phase at three phases each (120 cases). Each access ends
@@ -255,6 +267,114 @@ model fire in the first cycles, before reset has acted. The fault run caught
 all six faults. The four-state and random-start runs are not recorded for
 the twelve-run bench.
 
+Release 1.6 bench
+-----------------
+
+Release 1.6 is a metal-only fix of release 1.5. A write to ``APB_STATUS`` or
+``CONFIG`` still has no effect, but it now ends with PSLVERR in the cycle in
+which release 1.5 answered OKAY, and ``CONFIG.REVISION`` is 2 (``CONFIG`` reads
+``0x0100_4028`` at LANES = 8). Everything else is unchanged. The bench expects
+``REVISION`` = 2 at every width. Outside a core reset, every new access to an
+APB-side register goes through one check of the outcome for its address and
+direction, the wait states and the read data, which must be 0 on every write.
+Each write carries the inverse of ``CTRL.EN`` in bit 0, so a read-only write
+that reached ``CTRL`` would flip it, and a later read of ``CTRL`` would show it.
+
+======================================================== ===================
+new checks                                               run
+======================================================== ===================
+each register at byte offsets 0 to 3: read, write, read  ``apb``
+at the next offset, then ``CTRL`` and the counters
+PSLVERR writes with random ``apb_prdata_i``              ``apb``
+another instance's reads and writes of ``APB_STATUS``    ``apb``
+and ``CONFIG``, answered OKAY and PSLVERR by it
+back to back: ``CONFIG`` write, ``CONFIG`` read,         ``apb``
+``CTRL`` write, ``APB_STATUS`` write and read, writes
+at byte offsets, a PSLVERR write after an index write
+``APB_STATUS`` written while ``CORE_RESET`` = 1          ``core_reset``
+setup phase at the first, second and third ``pclk``      ``apb_reset``
+edge after ``apb_presetn_i`` rises
+four copies on one bus                                   stack testbench
+======================================================== ===================
+
+The accesses after an APB reset are a write of ``APB_STATUS``, a write of
+``CONFIG``, reads of both and a ``CTRL`` write, each after its own reset.
+``apb_presetn_i`` rises 1.7 ns or 6.2 ns after a falling ``pclk`` edge, and the
+master waits up to two cycles, so the setup phase is sampled at the first (one
+case), second (two) or third (two) edge after the rise. Under the reading of
+the APB reset in Readings of the specification, a setup phase at the third
+edge is the first cycle after the reset and ends with no wait state. One at
+the first or second edge is taken up at the third edge, in its access phase,
+and ends with two or one wait states. The writes of ``APB_STATUS`` and
+``CONFIG`` must end with PSLVERR after exactly as many wait states as the reads
+at the same timing, and ``CTRL``, ``APB_STATUS`` and ``CONFIG`` are read back
+afterwards.
+
+The fault run has three faults of the change, and ``unmapped_okay`` now
+removes the unmapped term from the new line.
+
+========================================= ==============================================================
+fault                                     edit
+========================================= ==============================================================
+``read_only_write_okay``                  Release 1.5's ``apb_regs``: writes to ``APB_STATUS`` and
+                                          ``CONFIG`` end OKAY, and ``REVISION`` is 1.
+``read_only_write_okay_in_access_phase``  The PSLVERR term requires ``penable`` low, so a write taken up
+                                          in its access phase after an APB reset ends OKAY.
+``pslverr_from_own_only``                 ``apb_pslverr_o`` carries the own error only, without
+                                          ``apb_pslverr_i``.
+========================================= ==============================================================
+
+Results of the release 1.6 bench
+--------------------------------
+
+On the RTL of release 1.6, ``bash tb/run_bench.sh`` with 8, 4 and 6 passed
+all twelve runs and the stack testbench at each width. The machine was shared
+with other jobs (load average about 12), so the times below are longer than
+those of release 1.2. The stack testbench makes 116 transfers in 4 us of
+simulated time.
+
+===== =============== ============ ============ ===============
+LANES runs passed     run time     build        stack testbench
+===== =============== ============ ============ ===============
+8     12 of 12        4.0 s        113 s        pass, 54 ms
+4     12 of 12        3.1 s        118 s        pass, 43 ms
+6     12 of 12        4.7 s        139 s        pass, 50 ms
+===== =============== ============ ============ ===============
+
+For a fair comparison at LANES = 8, the bench of release 1.5 (on release
+1.5's RTL) and this one were run in turn, seven times each, under the same
+load. The times are medians. Only ``apb``, ``core_reset`` and ``apb_reset``
+changed, and the other runs differ by noise alone.
+
+================================ ================= ================= =================
+run                              cycles            transfers         run time
+================================ ================= ================= =================
+``apb``                          79293 to 83103    1244 to 1337      385 to 379 ms
+``core_reset``                   31393 to 31943    382 to 393        141 to 160 ms
+``apb_reset``                    23243 to 27893    325 to 425        161 to 161 ms
+other nine runs                  unchanged         unchanged         2589 to 2662 ms
+all twelve                                                           3276 to 3362 ms
+================================ ================= ================= =================
+
+In ``apb_reset`` every access with the setup phase at the first, second and
+third edge after the rise ended after 2, 1 and 0 wait states, reads, ``CTRL``
+writes and PSLVERR writes alike.
+
+``bash tb/run_bench.sh 8 --faults`` caught all seventeen faults in 2090 s. The
+fourteen older faults fail as many runs as in release 1.2, and the stack
+testbench passes on all of them except ``unmapped_okay``.
+
+========================================== ================================================================
+fault                                      runs that fail
+========================================== ================================================================
+``unmapped_okay``                          5 of 12 and the stack testbench
+``read_only_write_okay``                   3 of 12 (``apb``, ``core_reset``, ``apb_reset``) and the stack
+                                           testbench
+``read_only_write_okay_in_access_phase``   1 of 12 (``apb_reset``, setup phase at the first edge)
+``pslverr_from_own_only``                  1 of 12 (``apb``, another instance's PSLVERR lost) and the stack
+                                           testbench
+========================================== ================================================================
+
 Readings of the specification
 -----------------------------
 
@@ -281,6 +401,14 @@ choice, as stated here.
   APB reset falls and starts none while it is low.
 - No group starts within 20 ``clk`` cycles after a CTRL write ends or while the
   APB reset clears CTRL, so the value of EN at each start is known.
+- The block's APB reset ends at the second ``pclk`` edge after
+  ``apb_presetn_i`` rises, because the simulated synchroniser is never
+  metastable. A setup phase sampled at the first or second edge is taken up at
+  the third, and the access ends one wait state later for each edge that it
+  waited, two at the first edge and one at the second, as the interface
+  specification, section Resets, gives it. Release 1.5 answers reads and
+  ``CTRL`` writes in the same way. Its earlier wording, "possibly with one more
+  wait state", allowed only one, and was corrected when this bench found two.
 - Core-side accesses launched alike commit at the same ``clk`` edge, reads and
   writes alike. The specification does not state it. The ``ERR_INFO`` sweeps
   rely on it when they take the ``PROTO_ERRORS`` write as the reference edge
@@ -298,6 +426,40 @@ Not checked
   scoreboard checks in every cycle.
 - Index tables whose field 2 is not a permutation are never programmed.
 
+Stack testbench
+===============
+
+``apb_stack_tb`` chains four copies of raa_enc as the chip does. The
+``apb_*_o`` outputs of copy k, ``apb_pclk_o`` and ``scan_en_o`` included, drive
+the inputs of copy k + 1, each copy has its own ``apb_psel``, and the top copy's
+``apb_prdata_i``, ``apb_pready_i`` and ``apb_pslverr_i`` are 0. The copies share
+``clk`` and ``rst_n``, both resets are held for four ``pclk`` periods at the
+start, and no beats are sent. The master drives the top of the stack and takes
+every answer at the bottom.
+
+Each copy is selected in turn, from the top down and back up. It gets the
+accesses of the table below, and then ``CTRL`` of all four copies is read and
+compared with a model. Each write carries the inverse of the selected copy's
+``EN`` in bit 0, so a read-only or unmapped write that reached ``CTRL`` would
+show in those reads.
+
+=============================== ==========================================================
+access                          answer at the bottom of the stack
+=============================== ==========================================================
+``CTRL`` write, then read       OKAY, no wait state, then the new ``EN``
+``APB_STATUS`` write, then read PSLVERR, then OKAY with 0, no wait state
+``CONFIG`` write, then read     PSLVERR, then OKAY with the ``CONFIG`` value, no wait state
+``0x00C`` write and read        PSLVERR, no wait state
+``STATUS`` read                 OKAY after 2 to 6 wait states, ``IDLE`` = 1, ``EN_SYNC`` =
+                                ``EN``
+=============================== ==========================================================
+
+Read data must be 0 on every write and with every PSLVERR. When the answer
+arrives, the bus above the selected copy must carry zeros and every segment
+below it the same answer. A quarter period after each falling ``pclk`` edge,
+each copy that is not selected must pass read data, ready and error on
+unchanged, and every copy must pass the master's signals on.
+
 Mutants
 =======
 
diff --git a/tb/apb_stack_tb.sv b/tb/apb_stack_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/apb_stack_tb.sv
@@ -0,0 +1,282 @@
+// Four raa_enc copies on one APB bus, chained as on the chip
+`timescale 1ns/1ps
+
+module apb_stack_tb #(
+  parameter int LANES = 8
+);
+
+  localparam int COPIES = 4;
+
+  localparam logic [11:0] A_CTRL = 12'h000;
+  localparam logic [11:0] A_APB_STATUS = 12'h004;
+  localparam logic [11:0] A_CONFIG = 12'h008;
+  localparam logic [11:0] A_UNMAPPED = 12'h00C;
+  localparam logic [11:0] A_STATUS = 12'h010;
+
+  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h2, 4'(LANES)};
+
+  logic               clk;
+  logic               rst_n;
+  logic               pclk;
+  logic               presetn;
+  logic [COPIES-1:0]  psel;
+  logic [11:0]        paddr;
+  logic               pwrite;
+  logic               penable;
+  logic [31:0]        pwdata;
+  logic               scan_en;
+
+  // Bus segments: index k enters copy k from the north, index COPIES leaves the last copy.
+  logic [COPIES:0]        seg_pclk;
+  logic [COPIES:0]        seg_presetn;
+  logic [COPIES:0][11:0]  seg_paddr;
+  logic [COPIES:0]        seg_pwrite;
+  logic [COPIES:0]        seg_penable;
+  logic [COPIES:0][31:0]  seg_pwdata;
+  logic [COPIES:0][31:0]  seg_prdata;
+  logic [COPIES:0]        seg_pready;
+  logic [COPIES:0]        seg_pslverr;
+  logic [COPIES:0]        seg_scan_en;
+
+  assign seg_pclk[0] = pclk;
+  assign seg_presetn[0] = presetn;
+  assign seg_paddr[0] = paddr;
+  assign seg_pwrite[0] = pwrite;
+  assign seg_penable[0] = penable;
+  assign seg_pwdata[0] = pwdata;
+  assign seg_prdata[0] = '0;
+  assign seg_pready[0] = 1'b0;
+  assign seg_pslverr[0] = 1'b0;
+  assign seg_scan_en[0] = scan_en;
+
+  for (genvar k = 0; k < COPIES; k++) begin : g_copy
+    logic                out_valid;
+    logic                out_start;
+    logic [64*LANES-1:0] out_data;
+    logic [15:0]         scan_out;
+
+    raa_enc #(.LANES(LANES)) u_enc (
+      .clk           (clk),
+      .rst_n         (rst_n),
+      .apb_psel      (psel[k]),
+      .in_valid      (1'b0),
+      .in_start      (1'b0),
+      .in_data       ('0),
+      .out_valid     (out_valid),
+      .out_start     (out_start),
+      .out_data      (out_data),
+      .apb_pclk_i    (seg_pclk[k]),
+      .apb_pclk_o    (seg_pclk[k+1]),
+      .apb_presetn_i (seg_presetn[k]),
+      .apb_presetn_o (seg_presetn[k+1]),
+      .apb_paddr_i   (seg_paddr[k]),
+      .apb_paddr_o   (seg_paddr[k+1]),
+      .apb_pwrite_i  (seg_pwrite[k]),
+      .apb_pwrite_o  (seg_pwrite[k+1]),
+      .apb_penable_i (seg_penable[k]),
+      .apb_penable_o (seg_penable[k+1]),
+      .apb_pwdata_i  (seg_pwdata[k]),
+      .apb_pwdata_o  (seg_pwdata[k+1]),
+      .apb_prdata_i  (seg_prdata[k]),
+      .apb_prdata_o  (seg_prdata[k+1]),
+      .apb_pready_i  (seg_pready[k]),
+      .apb_pready_o  (seg_pready[k+1]),
+      .apb_pslverr_i (seg_pslverr[k]),
+      .apb_pslverr_o (seg_pslverr[k+1]),
+      .scan_en_i     (seg_scan_en[k]),
+      .scan_en_o     (seg_scan_en[k+1]),
+      .scan_in       (16'h0),
+      .scan_out      (scan_out)
+    );
+  end
+
+  string fail_message;
+  bit failed;
+  bit bus_check_on;
+  int transfers;
+  logic [63:0] rng;
+  bit ctrl_model [COPIES];
+
+  function automatic logic [31:0] rand32();
+    rng ^= rng << 13;
+    rng ^= rng >> 7;
+    rng ^= rng << 17;
+    return rng[47:16];
+  endfunction
+
+  function automatic string access_kind(input bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  task automatic fail(input string msg);
+    if (!failed) begin
+      fail_message = msg;
+      failed = 1'b1;
+    end
+  endtask
+
+  initial begin
+    #(0.01);
+    wait (failed === 1'b1);
+    $display("BENCH FAIL %s (time %0t)", fail_message, $realtime);
+    $fatal(1, "stopped at the first failed check");
+  end
+
+  // clocks as in the top-level testbench
+  real clk_period;
+
+  initial begin
+    clk = 1'b0;
+    pclk = 1'b0;
+    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
+    fork
+      forever #(clk_period / 2.0) clk = ~clk;
+      begin
+        #(3.3);
+        forever #(5.0) pclk = ~pclk;
+      end
+    join_none
+  end
+
+  initial begin
+    #(200_000.0);
+    fail("watchdog: run did not finish within 200 us");
+  end
+
+  // A copy that is not selected adds nothing: checked at every segment, a quarter period
+  // after each falling pclk edge, when the master's signals and the registered answers are stable.
+  always @(negedge pclk) begin
+    #(2.5);
+    if (bus_check_on) check_segments();
+  end
+
+  task automatic check_segments();
+    for (int k = 0; k < COPIES; k++) begin
+      if (seg_pclk[k+1] !== seg_pclk[k]) fail($sformatf("apb_pclk_o of copy %0d does not follow its input", k));
+      if (seg_presetn[k+1] !== seg_presetn[k] || seg_paddr[k+1] !== seg_paddr[k] || seg_pwrite[k+1] !== seg_pwrite[k]
+          || seg_penable[k+1] !== seg_penable[k] || seg_pwdata[k+1] !== seg_pwdata[k])
+        fail($sformatf("copy %0d does not pass the master's signals on", k));
+      if (psel[k] !== 1'b1) begin
+        if (seg_prdata[k+1] !== seg_prdata[k]) fail($sformatf("copy %0d changes read data while not selected", k));
+        if (seg_pready[k+1] !== seg_pready[k]) fail($sformatf("copy %0d changes pready while not selected", k));
+        if (seg_pslverr[k+1] !== seg_pslverr[k]) fail($sformatf("copy %0d changes pslverr while not selected", k));
+      end
+    end
+  endtask
+
+  // One transfer to copy target. The answer is taken at the bottom of the stack and must
+  // appear unchanged below the target and nowhere above it.
+  task automatic transfer(input int target, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                          output logic [31:0] rdata, output bit error, output int waits);
+    @(negedge pclk);
+    psel[target] = 1'b1;
+    penable = 1'b0;
+    paddr = addr;
+    pwrite = write;
+    pwdata = write ? wdata : rand32();
+    @(negedge pclk);
+    penable = 1'b1;
+    waits = 0;
+    while (seg_pready[COPIES] !== 1'b1) begin
+      if (seg_pready[COPIES] !== 1'b0) fail("pready unknown at the bottom of the stack");
+      waits++;
+      if (waits > 60) fail($sformatf("transfer to 0x%03h of copy %0d never completed", addr, target));
+      @(negedge pclk);
+    end
+    rdata = seg_prdata[COPIES];
+    error = seg_pslverr[COPIES];
+    for (int k = 0; k <= COPIES; k++) begin
+      if (k <= target && (seg_prdata[k] !== '0 || seg_pready[k] !== 1'b0 || seg_pslverr[k] !== 1'b0))
+        fail($sformatf("answer of copy %0d seen above it, at the input of copy %0d", target, k));
+      if (k > target && (seg_prdata[k] !== rdata || seg_pready[k] !== 1'b1 || seg_pslverr[k] !== error))
+        fail($sformatf("answer of copy %0d changed on its way down, at segment %0d", target, k));
+    end
+    transfers++;
+    @(posedge pclk);
+    @(negedge pclk);
+    psel = '0;
+    penable = 1'b0;
+  endtask
+
+  // outcome, wait states and read data of an APB-side or unmapped address
+  task automatic expect_answer(input int target, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                               input bit error_expected, input logic [31:0] rdata_expected);
+    logic [31:0] rdata;
+    bit error;
+    int waits;
+    transfer(target, write, addr, wdata, rdata, error, waits);
+    if (error !== error_expected || waits != 0 || rdata !== rdata_expected)
+      fail($sformatf("copy %0d, %s of 0x%03h: pslverr %b after %0d wait states, data 0x%08h, expected %b, 0, 0x%08h",
+                     target, access_kind(write), addr, error, waits, rdata, error_expected, rdata_expected));
+    if (write && addr[11:2] == A_CTRL[11:2]) ctrl_model[target] = wdata[0];
+  endtask
+
+  // CTRL of every copy against the model
+  task automatic check_all_ctrl();
+    for (int k = 0; k < COPIES; k++) expect_answer(k, 1'b0, A_CTRL, '0, 1'b0, {31'h0, ctrl_model[k]});
+  endtask
+
+  // Each write carries the inverse of the target's EN in bit 0, so a read-only or unmapped
+  // write that reached CTRL would flip it.
+  task automatic exercise_copy(input int target);
+    logic [31:0] data;
+    logic [31:0] rdata;
+    bit error;
+    int waits;
+    data = rand32();
+    data[0] = ~ctrl_model[target];
+    expect_answer(target, 1'b1, A_CTRL, data, 1'b0, 32'h0);
+    expect_answer(target, 1'b0, A_CTRL, '0, 1'b0, {31'h0, ctrl_model[target]});
+    data[0] = ~ctrl_model[target];
+    expect_answer(target, 1'b1, A_APB_STATUS, data, 1'b1, 32'h0);
+    expect_answer(target, 1'b0, A_APB_STATUS, '0, 1'b0, 32'h0);
+    expect_answer(target, 1'b1, A_CONFIG, data, 1'b1, 32'h0);
+    expect_answer(target, 1'b0, A_CONFIG, '0, 1'b0, CONFIG_VALUE);
+    expect_answer(target, 1'b1, A_UNMAPPED, data, 1'b1, 32'h0);
+    expect_answer(target, 1'b0, A_UNMAPPED, '0, 1'b1, 32'h0);
+
+    // a core-side read, with the wait states of the handshake
+    transfer(target, 1'b0, A_STATUS, '0, rdata, error, waits);
+    if (error !== 1'b0 || waits < 2 || waits > 6 || rdata !== {29'h0, ctrl_model[target], 2'b01})
+      fail($sformatf("copy %0d, STATUS read: pslverr %b after %0d wait states, data 0x%08h", target, error, waits, rdata));
+    expect_answer(target, 1'b0, A_CTRL, '0, 1'b0, {31'h0, ctrl_model[target]});
+    check_all_ctrl();
+  endtask
+
+  initial begin
+    int seed;
+    failed = 1'b0;
+    bus_check_on = 1'b0;
+    transfers = 0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    psel = '0;
+    paddr = '0;
+    pwrite = 1'b0;
+    penable = 1'b0;
+    pwdata = '0;
+    scan_en = 1'b0;
+    for (int k = 0; k < COPIES; k++) ctrl_model[k] = 1'b0;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
+
+    // both resets for four pclk periods, the minimum
+    #(40.0);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    repeat (4) @(negedge pclk);
+    bus_check_on = 1'b1;
+
+    check_all_ctrl();
+    for (int k = 0; k < COPIES; k++) exercise_copy(k);
+    for (int k = COPIES - 1; k >= 0; k--) exercise_copy(k);
+
+    bus_check_on = 1'b0;
+    $display("%0d APB transfers through %0d copies", transfers, COPIES);
+    if (!failed) $display("BENCH PASS");
+    #(0.01);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/raa_enc_tb.sv b/tb/raa_enc_tb.sv
--- a/tb/raa_enc_tb.sv
+++ b/tb/raa_enc_tb.sv
@@ -25,7 +25,7 @@ module raa_enc_tb #(
   localparam logic [11:0] A_ERR_INFO = 12'h028;
   localparam logic [11:0] A_INDEX = 12'h400;
 
-  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h1, 4'(LANES)};
+  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h2, 4'(LANES)};
 
   // outcome of one APB transfer
   localparam int XFER_OKAY = 0;
@@ -709,6 +709,59 @@ module raa_enc_tb #(
     if (!write && data !== 32'h0) fail($sformatf("unmapped read of 0x%03h returned 0x%08h", addr, data));
   endtask
 
+  function automatic string outcome_name(input int outcome);
+    case (outcome)
+      XFER_OKAY: return "OKAY";
+      XFER_ERROR: return "PSLVERR";
+      default: return "abandoned";
+    endcase
+  endfunction
+
+  function automatic string access_kind(input bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function automatic logic [31:0] apb_side_value(input logic [11:0] addr);
+    case (addr[11:2])
+      A_CTRL[11:2]: return {31'h0, en_model};
+      A_APB_STATUS[11:2]: return 32'h0;
+      default: return CONFIG_VALUE;
+    endcase
+  endfunction
+
+  // An APB-side register with the core out of reset. A write to APB_STATUS or CONFIG ends
+  // with PSLVERR and changes nothing, every other access ends OKAY, and only a read returns
+  // data. A CTRL write moves the model of EN with it.
+  task automatic apb_side_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                input bit idle_after, input int waits_expected, input string what);
+    logic [31:0] data;
+    logic [31:0] value;
+    int outcome;
+    int waits;
+    int expected;
+    bit ctrl_write;
+    ctrl_write = write && addr[11:2] == A_CTRL[11:2];
+    expected = (write && !ctrl_write) ? XFER_ERROR : XFER_OKAY;
+    value = write ? 32'h0 : apb_side_value(addr);
+    if (ctrl_write) begin
+      en_settling = 1'b1;
+      en_model = wdata[0];
+    end
+    apb_xfer(write, addr, wdata, '0, idle_after, data, outcome, waits);
+    if (ctrl_write) begin
+      en_guard_until = cycle + 20;
+      en_settling = 1'b0;
+    end
+    if (outcome != expected || waits != waits_expected)
+      fail($sformatf("%s: %s of 0x%03h ended %s after %0d wait states, expected %s after %0d", what,
+                     access_kind(write), addr, outcome_name(outcome), waits, outcome_name(expected),
+                     waits_expected));
+    if (data !== value)
+      fail($sformatf("%s: %s of 0x%03h returned 0x%08h, expected 0x%08h", what, access_kind(write), addr, data,
+                     value));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Command process: stimulus building and register checks run here, once, and
   // the tests call them through small wrappers.
@@ -1395,6 +1448,8 @@ module raa_enc_tb #(
     logic [31:0] value;
     int outcome;
     int waits;
+    logic [11:0] addr;
+    string what;
     logic [11:0] unmapped [10];
     unmapped = '{12'h00C, 12'h038, 12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC, 12'hC10};
 
@@ -1413,26 +1468,42 @@ module raa_enc_tb #(
     apb_side(1'b1, A_CTRL, 32'hFFFF_FFFE, data);
     apb_side(1'b0, A_CTRL, '0, data);
     if (data !== 32'h0) fail("CTRL.EN not cleared");
-    apb_side(1'b1, A_APB_STATUS, 32'hFFFF_FFFF, data);
-    apb_side(1'b1, A_CONFIG, 32'h0, data);
-    apb_side(1'b0, A_CONFIG, '0, data);
-    if (data !== CONFIG_VALUE) fail("CONFIG changed by a write");
-    apb_side(1'b0, A_APB_STATUS, '0, data);
-    if (data !== 32'h0) fail("APB_STATUS changed by a write");
 
-    // paddr[1:0] are ignored
-    apb_side(1'b0, A_CONFIG | 12'h3, '0, data);
-    if (data !== CONFIG_VALUE) fail("CONFIG at byte offset 3");
-    apb_side(1'b1, A_CTRL | 12'h2, 32'h1, data);
-    apb_side(1'b0, A_CTRL | 12'h1, '0, data);
-    if (data !== 32'h1) fail("CTRL written at byte offset 2");
-    apb_side(1'b1, A_CTRL, 32'h0, data);
+    // writes to the read-only registers
+    apb_side_check(1'b1, A_APB_STATUS, 32'hFFFF_FFFF, 1'b1, 0, "APB_STATUS written");
+    apb_side_check(1'b1, A_CONFIG, 32'hFFFF_FFFF, 1'b1, 0, "CONFIG written");
+    apb_side_check(1'b0, A_CONFIG, '0, 1'b1, 0, "CONFIG after a write");
+    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, "APB_STATUS after a write");
+    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, "CTRL after writes to APB_STATUS and CONFIG");
+
+    // Every byte offset of the three registers: a read, a write and a read at the next offset,
+    // then CTRL. Each write carries the inverse of EN in bit 0, so CTRL flips on its own
+    // write and a read-only write that reached CTRL would show.
+    for (int offset = 0; offset < 4; offset++) begin
+      for (int r = 0; r < 3; r++) begin
+        addr = 12'(4 * r + offset);
+        value = rand32();
+        value[0] = ~en_model;
+        what = $sformatf("register 0x%03h at byte offset %0d", 4 * r, offset);
+        apb_side_check(1'b0, addr, '0, 1'b1, 0, what);
+        apb_side_check(1'b1, addr, value, 1'b1, 0, what);
+        apb_side_check(1'b0, 12'(4 * r + (offset + 1) % 4), '0, 1'b1, 0, {what, ", read after the write"});
+        apb_side_check(1'b0, A_CTRL | 12'(offset), '0, 1'b1, 0, {what, ", CTRL after the write"});
+      end
+      check_counters($sformatf("EN_SYNC after the writes at byte offset %0d", offset));
+    end
+    apb_side_check(1'b1, A_CTRL, 32'h0, 1'b1, 0, "CTRL cleared");
 
     // own read data is ORed into apb_prdata_i
     for (int n = 0; n < 4; n++) begin
       bus = rand32();
       apb_xfer(1'b0, A_CONFIG, '0, bus, 1'b1, data, outcome, waits);
       if (outcome != XFER_OKAY || data !== (CONFIG_VALUE | bus)) fail("apb_prdata_o is not apb_prdata_i OR own data");
+      bus = rand32();
+      apb_xfer(1'b1, (n[0] ? A_CONFIG : A_APB_STATUS) | 12'(n), rand32(), bus, 1'b1, data, outcome, waits);
+      if (outcome != XFER_ERROR || waits != 0 || data !== bus)
+        fail($sformatf("read-only write with apb_prdata_i 0x%08h: %s after %0d wait states, apb_prdata_o 0x%08h",
+                       bus, outcome_name(outcome), waits, data));
     end
 
     // index table while idle, every entry read back, byte offsets ignored
@@ -1459,8 +1530,11 @@ module raa_enc_tb #(
 
     // another instance's transfers leave this one alone and pass the bus through
     for (int n = 0; n < 6; n++) foreign_xfer(n);
+    for (int n = 0; n < 6; n++) foreign_read_only(n);
     apb_side(1'b0, A_CTRL, '0, data);
     if (data !== 32'h1) fail("a transfer for another instance changed CTRL");
+    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, "APB_STATUS after other instances' transfers");
+    apb_side_check(1'b0, A_CONFIG, '0, 1'b1, 0, "CONFIG after other instances' transfers");
     for (int n = 1; n < 6; n += 2) read_expect(A_INDEX + 12'(4 * n), table_model[n], "entry after another instance's transfer");
     check_counters("after other instances' transfers");
 
@@ -1518,6 +1592,26 @@ module raa_enc_tb #(
     apb_xfer(1'b0, A_STATUS, '0, '0, 1'b1, data, outcome, waits);
     if (data !== status_expect()) fail("back-to-back STATUS read");
 
+    // back-to-back around the PSLVERR of a read-only write, each transfer with its own answer
+    apb_side_check(1'b1, A_CONFIG, 32'hFFFF_FFFE, 1'b0, 0, "back-to-back CONFIG write");
+    apb_side_check(1'b0, A_CONFIG, '0, 1'b0, 0, "back-to-back CONFIG read after its write");
+    apb_side_check(1'b1, A_CTRL, 32'h0, 1'b0, 0, "back-to-back CTRL write after PSLVERR");
+    apb_side_check(1'b1, A_APB_STATUS, 32'hFFFF_FFFF, 1'b0, 0, "back-to-back APB_STATUS write");
+    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b0, 0, "back-to-back APB_STATUS read after its write");
+    apb_side_check(1'b0, A_CTRL, '0, 1'b0, 0, "back-to-back CTRL read");
+    apb_side_check(1'b1, A_CONFIG | 12'h2, 32'hFFFF_FFFF, 1'b0, 0, "back-to-back CONFIG write at offset 2");
+    apb_side_check(1'b1, A_CTRL | 12'h1, 32'h1, 1'b0, 0, "back-to-back CTRL write at offset 1");
+    apb_side_check(1'b1, A_APB_STATUS | 12'h3, 32'hFFFF_FFFE, 1'b0, 0, "back-to-back APB_STATUS write at offset 3");
+    value = table_model[5] ^ 32'h0F0F_0000;
+    apb_xfer(1'b1, A_INDEX + 12'h14, value, '0, 1'b0, data, outcome, waits);
+    if (outcome != XFER_OKAY) fail("back-to-back index write after PSLVERR");
+    table_model[5] = value;
+    apb_side_check(1'b1, A_CONFIG, 32'hFFFF_FFFE, 1'b0, 0, "back-to-back CONFIG write after an index write");
+    apb_xfer(1'b0, A_INDEX + 12'h14, '0, '0, 1'b0, data, outcome, waits);
+    if (outcome != XFER_OKAY || data !== value) fail("back-to-back index read after PSLVERR");
+    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, "back-to-back CTRL read at the end");
+    wait_cycles(30);
+
     // the table still encodes correctly after all of this
     push_group(0, 20);
     push_idle(1);
@@ -1547,6 +1641,32 @@ module raa_enc_tb #(
     apb_pslverr_i = 1'b0;
   endtask
 
+  // Another instance's transfer to APB_STATUS or CONFIG: writes with its answer OKAY and
+  // PSLVERR, then reads. This instance must pass the answer through unchanged.
+  task automatic foreign_read_only(input int n);
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_paddr = (n[0] ? A_CONFIG : A_APB_STATUS) | 12'(n % 4);
+    apb_pwrite = (n < 4);
+    apb_pwdata = 32'hFFFF_FFFE;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    repeat (n % 2) @(negedge pclk);
+    apb_pready_i = 1'b1;
+    apb_prdata_i = (n < 4) ? 32'h0 : rand32();
+    apb_pslverr_i = n[1];
+    #(pclk_period / 4.0);
+    if (apb_pready_o !== 1'b1 || apb_pslverr_o !== n[1] || apb_prdata_o !== apb_prdata_i)
+      fail($sformatf("%s of 0x%03h for another instance: pready %b, pslverr %b, prdata 0x%08h for 0x%08h",
+                     access_kind(n < 4), apb_paddr, apb_pready_o, apb_pslverr_o, apb_prdata_o, apb_prdata_i));
+    @(negedge pclk);
+    apb_penable = 1'b0;
+    apb_pready_i = 1'b0;
+    apb_prdata_i = '0;
+    apb_pslverr_i = 1'b0;
+  endtask
+
   // Index accesses while a group is in the assembler, stage 1 and stage 2: each
   // ends with PSLVERR and leaves the entry and the output alone.
   task automatic busy_access(input int n);
@@ -1616,6 +1736,25 @@ module raa_enc_tb #(
     if (data !== 32'h1) fail("core reset changed CTRL");
     readback_table(16);
 
+    // APB_STATUS written while it reads 1, then read back to back
+    @(posedge pclk);
+    #(0.7);
+    fork
+      core_reset_pulse();
+      begin
+        wait_pclk(2);
+        apb_xfer(1'b1, A_APB_STATUS, 32'h0, '0, 1'b0, data, outcome, waits);
+        if (outcome != XFER_ERROR || waits != 0 || data !== 32'h0)
+          fail($sformatf("APB_STATUS write during core reset: %s after %0d wait states, data 0x%08h",
+                         outcome_name(outcome), waits, data));
+        apb_xfer(1'b0, A_APB_STATUS, '0, '0, 1'b1, data, outcome, waits);
+        if (outcome != XFER_OKAY || waits != 0 || data !== 32'h1) fail("APB_STATUS.CORE_RESET not kept after a write");
+      end
+    join
+    check_counters("after a core reset with APB_STATUS written");
+    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, "APB_STATUS after a core reset");
+    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, "CTRL after APB_STATUS written in a core reset");
+
     // reset while a group is only in the output stage
     at = next_index();
     push_group(0, 0);
@@ -1765,12 +1904,45 @@ module raa_enc_tb #(
         table_model[e] = data;
       end
     end
+
+    // APB-side accesses with the setup phase at the first, second and third pclk edge after
+    // presetn rises, from two phases of the rise. The block's reset ends at the second edge,
+    // so setups at the first two are taken up at the third edge, in their access phase.
+    for (int n = 0; n < 5; n++) begin
+      for (int a = 0; a < 5; a++) access_after_apb_reset(n, a);
+    end
+
     set_en(1'b1);
     wait_cycles(30);
     push_group(0, 0);
     check_counters("APB reset run end");
   endtask
 
+  // Timing n: presetn rises 1.7 ns or 6.2 ns after a falling pclk edge, before or after the
+  // rising edge, and the master waits 0 to 2 cycles before its setup phase. Access a: writes
+  // to APB_STATUS and CONFIG, then reads of both and a CTRL write at the same timing.
+  task automatic access_after_apb_reset(input int n, input int a);
+    real rise_phase [5];
+    int delays [5];
+    logic [11:0] addr;
+    int setup_edge;
+    string what;
+    rise_phase = '{6.2, 1.7, 6.2, 1.7, 6.2};
+    delays = '{0, 0, 1, 1, 2};
+    setup_edge = delays[n] + ((rise_phase[n] < 5.0) ? 2 : 1);
+    addr = (a == 4) ? A_CTRL : a[0] ? A_CONFIG : A_APB_STATUS;
+    what = $sformatf("%s of 0x%03h with its setup phase at edge %0d after presetn rose", access_kind(a < 2 || a == 4),
+                     addr, setup_edge);
+    @(negedge pclk);
+    #(rise_phase[n]);
+    apb_reset_pulse();
+    repeat (delays[n]) @(negedge pclk);
+    apb_side_check(a < 2 || a == 4, addr, 32'hFFFF_FFFF, 1'b1, (setup_edge < 3) ? 3 - setup_edge : 0, what);
+    apb_side_check(1'b0, A_CTRL, '0, 1'b1, 0, {what, ", CTRL after it"});
+    apb_side_check(1'b0, A_APB_STATUS, '0, 1'b1, 0, {what, ", APB_STATUS after it"});
+    apb_side_check(1'b0, A_CONFIG, '0, 1'b1, 0, {what, ", CONFIG after it"});
+  endtask
+
   // ---------------------------------------------------------------------------
   // resets in each pclk cycle of an index write or a STATUS read
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Build the top-level testbench with Verilator and run every entry.
+# Build the top-level testbench with Verilator and run every entry, then the stack testbench.
 # Usage: tb/run_bench.sh [LANES] [--faults]
 set -uo pipefail
 cd "$(dirname "$0")/.."
@@ -59,15 +59,35 @@ if [ "$lanes" != 8 ]; then
   grep -q 'raa_enc #(.LANES(LANES)) dut' "$bench" || { echo "cannot pass LANES to the design" >&2; exit 1; }
 fi
 
-# build DIR FILELIST
+# build DIR FILELIST [TOP BENCH]
 build() {
-  verilator --binary --timing -j 4 --top-module raa_enc_tb -GLANES="$lanes" +define+BANK_AGE_CHECK \
+  local top=${3:-raa_enc_tb} file=${4:-$bench}
+  verilator --binary --timing -j 4 --top-module "$top" -GLANES="$lanes" +define+BANK_AGE_CHECK \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
-    -Mdir "$1/obj" -o raa_enc_tb \
-    -f "$2" sim/models/fakeram7_*.sv "$kit" "$out/icg_cell.v" "$bench" \
+    -Mdir "$1/obj" -o "$top" \
+    -f "$2" sim/models/fakeram7_*.sv "$kit" "$out/icg_cell.v" "$file" \
     > "$1/build.log" 2>&1
 }
 
+# Four copies chained on one APB bus. The stack testbench passes LANES on itself.
+# run_stack DIR QUIET: returns 1 if it fails
+run_stack() {
+  local dir=$1 quiet=$2 log t0 t1 ms last
+  log="$dir/stack.log"
+  t0=$(date +%s%N)
+  timeout 300 "$dir/obj/apb_stack_tb" +seed=1 +period_ns=1 > "$log" 2>&1
+  t1=$(date +%s%N)
+  ms=$(( (t1 - t0) / 1000000 ))
+  last=$(grep -v '^- ' "$log" | tail -n 1)
+  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
+    [ "$quiet" = 1 ] || printf "pass  %-34s %6d ms\n" "apb_stack_tb" "$ms"
+    return 0
+  fi
+  [ "$quiet" = 1 ] || printf "FAIL  %-34s %6d ms\n" "apb_stack_tb" "$ms"
+  [ "$quiet" = 1 ] || grep -m 1 "BENCH FAIL" "$log" | sed 's/^/      /'
+  return 1
+}
+
 # run_all DIR QUIET: runs every entry, prints one line each unless QUIET, returns the failure count
 run_all() {
   local dir=$1 quiet=$2 failed=0 total_ms=0
@@ -103,7 +123,12 @@ if [ "$faults" = 0 ]; then
   run_all "$out" 0
   failed=$?
   echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
-  [ "$failed" = 0 ]
+
+  mkdir -p "$out/stack"
+  build "$out/stack" rtl/files.f apb_stack_tb tb/apb_stack_tb.sv || { tail -n 40 "$out/stack/build.log"; exit 1; }
+  run_stack "$out/stack" 0
+  stack_failed=$?
+  [ "$failed" = 0 ] && [ "$stack_failed" = 0 ]
   exit
 fi
 
@@ -115,7 +140,7 @@ fault_list=(
   "stray_beat_no_error|rtl/in_asm.sv|s/| ((mode == OUTSIDE) & group_beat);/;/"
   "index_write_while_busy|rtl/apb_regs.sv|s/assign idx_go = exec && cmd_index_q && status_idle;/assign idx_go = exec \&\& cmd_index_q;/"
   "input_register_not_reset|rtl/in_asm.sv|s/valid_q <= 1'b0;/valid_q <= in_valid;/; s/start_q <= 1'b0;/start_q <= in_start;/"
-  "unmapped_okay|rtl/apb_regs.sv|s/pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config);/pslverr_own <= 1'b0;/"
+  "unmapped_okay|rtl/apb_regs.sv|s/pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config) || /pslverr_own <= /"
   "err_info_every_error|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q || proto_err_clear)) begin/end else if (evt_proto_err_q) begin/"
   "clear_wins_proto_err|rtl/apb_regs.sv|s/end else if (evt_proto_err_q) begin/end else if (evt_proto_err_q \&\& !proto_err_clear) begin/"
   "clear_wins_err_info|rtl/apb_regs.sv|s/(evt_proto_err_q && (!proto_err_q || proto_err_clear))/(evt_proto_err_q \&\& !proto_err_q)/"
@@ -124,6 +149,9 @@ fault_list=(
   "apb_reset_clears_err_info|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q/end else if (apb_rst_core) begin err_info_q <= '0; end else if (evt_proto_err_q \&\& (!proto_err_q/"
   "write_loads_err_info|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q/end else if (reg_write \&\& cmd_sel_q[SelErrInfo]) begin err_info_q <= cmd_wdata_q[9:0]; end else if (evt_proto_err_q \&\& (!proto_err_q/"
   "read_sees_new_err_info|rtl/apb_regs.sv|s/& {22'd0, err_info_q});/\& {22'd0, (evt_proto_err_q \&\& !proto_err_q) ? {evt_err_kind_q, evt_err_beat_q} : err_info_q});/"
+  "read_only_write_okay|rtl/apb_regs.sv|s/ || (pwrite && (sel_apb_status || sel_config));/;/; s/Revision = 4'h2;/Revision = 4'h1;/"
+  "read_only_write_okay_in_access_phase|rtl/apb_regs.sv|s/(pwrite && (sel_apb_status || sel_config))/(pwrite \&\& !penable \&\& (sel_apb_status || sel_config))/"
+  "pslverr_from_own_only|rtl/raa_enc.sv|s/assign apb_pslverr_o = apb_pslverr_i | pslverr_own;/assign apb_pslverr_o = pslverr_own;/"
 )
 missed=0
 for entry in "${fault_list[@]}"; do
@@ -142,8 +170,12 @@ for entry in "${fault_list[@]}"; do
   build "$dir" "$dir/files.f" || { echo "MISSED  $name: build failed"; missed=$((missed + 1)); continue; }
   run_all "$dir" 1
   caught=$?
-  if [ "$caught" -gt 0 ]; then
-    echo "caught  $name: $caught of ${#runs[@]} runs fail"
+  mkdir -p "$dir/stack"
+  build "$dir/stack" "$dir/files.f" apb_stack_tb tb/apb_stack_tb.sv || { echo "MISSED  $name: stack build failed"; missed=$((missed + 1)); continue; }
+  stack=passes
+  run_stack "$dir/stack" 1 || stack=fails
+  if [ "$caught" -gt 0 ] || [ "$stack" = fails ]; then
+    echo "caught  $name: $caught of ${#runs[@]} runs fail, stack testbench $stack"
   else
     echo "MISSED  $name: every run passes"
     missed=$((missed + 1))
