diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,7 +62,9 @@
       "+test=core_reset +seed=7",
       "+test=apb_reset +seed=8",
       "+test=reset_sweep_write +seed=9",
-      "+test=reset_sweep_read +seed=10"
+      "+test=reset_sweep_read +seed=10",
+      "+test=err_info +seed=11",
+      "+test=err_info_sweep +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -28,6 +28,8 @@
   input  logic        evt_group_out,
   input  logic        evt_dropped,
   input  logic        evt_proto_err,
+  input  logic [1:0]  evt_err_kind,
+  input  logic [7:0]  evt_err_beat,
   input  logic [3:0]  evt_noncanon,
   output logic        idx_apb_ce,
   output logic        idx_apb_we,
@@ -36,10 +38,12 @@
   input  logic [31:0] idx_rdata
 );
 
-  localparam logic [31:0] ConfigWord = {16'h0100, 8'h40, 4'h0, 4'(LANES)};
+  localparam logic [3:0] Revision = 4'h1;
+  localparam logic [31:0] ConfigWord = {16'h0100, 8'h40, Revision, 4'(LANES)};
 
-  // Core register selects, one-hot: STATUS, then the five counters
+  // Core register selects, one-hot: STATUS, the five counters, then ERR_INFO
   localparam int NumCounters = 5;
+  localparam int SelErrInfo = NumCounters + 1;
 
   typedef enum logic [1:0] {
     CORE_IDLE,
@@ -62,7 +66,7 @@
 
   logic        pay_write_q;
   logic        pay_index_q;
-  logic [NumCounters:0] pay_sel_q;
+  logic [SelErrInfo:0] pay_sel_q;
   logic [7:0]  pay_entry_q;
   logic [31:0] pay_wdata_q;
 
@@ -71,7 +75,7 @@
   logic        sel_apb_status;
   logic        sel_config;
   logic        sel_index;
-  logic [NumCounters:0] sel_core_reg;
+  logic [SelErrInfo:0] sel_core_reg;
   logic        sel_core;
   logic        serve;
   logic        access_phase;
@@ -115,7 +119,7 @@
   assign sel_index = (paddr[11:10] == 2'b01);
 
   always_comb begin
-    for (int k = 0; k <= NumCounters; k++) begin
+    for (int k = 0; k <= SelErrInfo; k++) begin
       sel_core_reg[k] = (word_addr == 10'(k + 4));
     end
   end
@@ -198,7 +202,7 @@
 
   logic        cmd_write_q;
   logic        cmd_index_q;
-  logic [NumCounters:0] cmd_sel_q;
+  logic [SelErrInfo:0] cmd_sel_q;
   logic [7:0]  cmd_entry_q;
   logic [31:0] cmd_wdata_q;
 
@@ -213,10 +217,14 @@
   logic        evt_group_out_q;
   logic        evt_dropped_q;
   logic        evt_proto_err_q;
+  logic [1:0]  evt_err_kind_q;
+  logic [7:0]  evt_err_beat_q;
   logic [3:0]  evt_noncanon_q;
   logic [NumCounters-1:0][3:0] count_inc;
   logic [NumCounters-1:0][31:0] count_q;
   logic        proto_err_q;
+  logic        proto_err_clear;
+  logic [9:0]  err_info_q;
   logic [31:0] status_word;
   logic [31:0] reg_read_data;
 
@@ -327,6 +335,11 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    evt_err_kind_q <= evt_err_kind;
+    evt_err_beat_q <= evt_err_beat;
+  end
+
   assign count_inc[0] = {3'b000, evt_group_in_q};
   assign count_inc[1] = {3'b000, evt_group_out_q};
   assign count_inc[2] = {3'b000, evt_dropped_q};
@@ -351,16 +364,30 @@
   end
 
   // sticky protocol error, a new event wins over the clear
+  assign proto_err_clear = reg_write && cmd_sel_q[0] && cmd_wdata_q[1];
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       proto_err_q <= 1'b0;
     end else if (evt_proto_err_q) begin
       proto_err_q <= 1'b1;
-    end else if (reg_write && cmd_sel_q[0] && cmd_wdata_q[1]) begin
+    end else if (proto_err_clear) begin
       proto_err_q <= 1'b0;
     end
   end
 
+  // First error: loaded where PROTO_ERR rises, or with the error that
+  // meets a clear, and held while PROTO_ERR stays set.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      err_info_q <= '0;
+    end else if (evt_proto_err_q && (!proto_err_q || proto_err_clear)) begin
+      err_info_q <= {evt_err_kind_q, evt_err_beat_q};
+    end else if (proto_err_clear) begin
+      err_info_q <= '0;
+    end
+  end
+
   assign status_word = {29'd0, en_sync, proto_err_q, status_idle};
 
   // core register read mux
@@ -369,6 +396,7 @@
     for (int k = 0; k < NumCounters; k++) begin
       reg_read_data = reg_read_data | ({32{cmd_sel_q[k + 1]}} & count_q[k]);
     end
+    reg_read_data = reg_read_data | ({32{cmd_sel_q[SelErrInfo]}} & {22'd0, err_info_q});
   end
 
 endmodule
diff -ruN a/rtl/in_asm.sv b/rtl/in_asm.sv
--- a/rtl/in_asm.sv
+++ b/rtl/in_asm.sv
@@ -20,6 +20,8 @@
   output logic                busy,
   output logic                evt_dropped,
   output logic                evt_proto_err,
+  output logic [1:0]          evt_err_kind,
+  output logic [7:0]          evt_err_beat,
   output logic [3:0]          evt_noncanon
 );
 
@@ -47,6 +49,8 @@
   logic                 in_group;
   logic                 word_done;
   logic                 proto_err;
+  logic [1:0]           err_kind;
+  logic [7:0]           err_beat;
   logic                 dropped;
 
   // input register
@@ -71,6 +75,8 @@
   assign commit = group_beat & in_group & (beat == 8'd255);
   assign word_done = group_beat & in_group & (beat[1:0] == 2'd3);
   assign proto_err = (in_group & ~group_beat) | ((mode == OUTSIDE) & group_beat);
+  assign err_kind = ~in_group ? 2'd3 : (valid_q ? 2'd2 : 2'd1);
+  assign err_beat = in_group ? beat : 8'd0;
   assign dropped = group_start ? ~en_sync : (group_beat & (mode == DROP));
 
   always_ff @(posedge clk) begin
@@ -159,6 +165,13 @@
     end
   end
 
+  // Kind and position of this cycle's error. They are loaded every cycle and
+  // mean something only with the error pulse, which they travel beside.
+  always_ff @(posedge clk) begin
+    evt_err_kind <= err_kind;
+    evt_err_beat <= err_beat;
+  end
+
   always_comb begin
     noncanon_count = '0;
     for (int r = 0; r < LANES; r++) begin
diff -ruN a/rtl/raa_enc.sv b/rtl/raa_enc.sv
--- a/rtl/raa_enc.sv
+++ b/rtl/raa_enc.sv
@@ -60,6 +60,8 @@
   logic                     asm_busy;
   logic                     evt_dropped;
   logic                     evt_proto_err;
+  logic [1:0]               evt_err_kind;
+  logic [7:0]               evt_err_beat;
   logic [3:0]               evt_noncanon;
   logic                     evt_group_out;
   logic                     msg_write_next;
@@ -134,6 +136,8 @@
     .evt_group_out(evt_group_out),
     .evt_dropped(evt_dropped),
     .evt_proto_err(evt_proto_err),
+    .evt_err_kind(evt_err_kind),
+    .evt_err_beat(evt_err_beat),
     .evt_noncanon(evt_noncanon),
     .idx_apb_ce(idx_apb_ce),
     .idx_apb_we(idx_apb_we),
@@ -161,6 +165,8 @@
     .busy(asm_busy),
     .evt_dropped(evt_dropped),
     .evt_proto_err(evt_proto_err),
+    .evt_err_kind(evt_err_kind),
+    .evt_err_beat(evt_err_beat),
     .evt_noncanon(evt_noncanon)
   );
 
diff -ruN a/tb/raa_enc_tb.sv b/tb/raa_enc_tb.sv
--- a/tb/raa_enc_tb.sv
+++ b/tb/raa_enc_tb.sv
@@ -22,9 +22,10 @@
   localparam logic [11:0] A_DROPPED = 12'h01C;
   localparam logic [11:0] A_NONCANON = 12'h020;
   localparam logic [11:0] A_PROTO_ERRORS = 12'h024;
+  localparam logic [11:0] A_ERR_INFO = 12'h028;
   localparam logic [11:0] A_INDEX = 12'h400;
 
-  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h0, 4'(LANES)};
+  localparam logic [31:0] CONFIG_VALUE = {16'h0100, 8'h40, 4'h1, 4'(LANES)};
 
   // outcome of one APB transfer
   localparam int XFER_OKAY = 0;
@@ -169,6 +170,7 @@
   int unsigned m_noncanon;
   int unsigned m_proto;
   bit m_proto_flag;
+  logic [9:0] m_err_info;
 
   // expected output groups
   word_t exp_words [RING][256];
@@ -324,10 +326,13 @@
     m_noncanon = 0;
     m_proto = 0;
     m_proto_flag = 1'b0;
+    m_err_info = '0;
   endtask
 
-  task automatic proto_error();
+  // ERR_INFO keeps the first error until PROTO_ERR is cleared
+  task automatic proto_error(input int kind, input int beat);
     m_proto++;
+    if (!m_proto_flag) m_err_info = {2'(kind), 8'(beat)};
     m_proto_flag = 1'b1;
   endtask
 
@@ -361,10 +366,10 @@
     case (asm_state)
       AS_GROUP: begin
         if (!v) begin
-          proto_error();
+          proto_error(1, asm_beats);
           asm_state = AS_OUTSIDE;
         end else if (s) begin
-          proto_error();
+          proto_error(2, asm_beats);
           begin_group(c, d);
         end else begin
           take_beat(d);
@@ -377,7 +382,7 @@
       end
       AS_OUTSIDE: begin
         if (v && s) begin_group(c, d);
-        else if (v) proto_error();
+        else if (v) proto_error(3, 0);
       end
       default: begin
         if (v && s) begin_group(c, d);
@@ -599,7 +604,7 @@
   end
 
   function automatic bit core_side(input logic [11:0] addr);
-    return (addr[11:10] == 2'b01) || (addr[11:2] >= 10'h004 && addr[11:2] <= 10'h009);
+    return (addr[11:10] == 2'b01) || (addr[11:2] >= 10'h004 && addr[11:2] <= 10'h00A);
   endfunction
 
   task automatic apb_transfer();
@@ -831,6 +836,7 @@
     do_read_expect(A_DROPPED, m_dropped, {what, ": DROPPED_BEATS"});
     do_read_expect(A_NONCANON, m_noncanon, {what, ": NONCANON"});
     do_read_expect(A_PROTO_ERRORS, m_proto, {what, ": PROTO_ERRORS"});
+    do_read_expect(A_ERR_INFO, 32'(m_err_info), {what, ": ERR_INFO"});
   endtask
 
   task automatic wait_quiet();
@@ -991,15 +997,15 @@
   endtask
 
   // ---------------------------------------------------------------------------
-  // resets, each exactly the minimum length of four pclk periods
+  // resets, the minimum length of four pclk periods unless a test asks for more
 
-  task automatic core_reset_pulse();
+  task automatic core_reset_pulse(input int periods = 4);
     rst_n = 1'b0;
     rst_low = 1'b1;
     rst_fall_cycle = cycle;
     flush_pending = 1'b1;
     flush_cycle = cycle + 3;
-    #(4.0 * pclk_period);
+    #(periods * pclk_period);
     rst_n = 1'b1;
     rst_rise_cycle = cycle;
     rst_low = 1'b0;
@@ -1094,6 +1100,8 @@
       "apb_reset": run_apb_reset();
       "reset_sweep_write": run_reset_sweep(1'b0);
       "reset_sweep_read": run_reset_sweep(1'b1);
+      "err_info": run_err_info();
+      "err_info_sweep": run_err_info_sweep();
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -1305,6 +1313,7 @@
     check_counters("STATUS written with bit 1 clear");
     write_ok(A_STATUS, 32'h0000_0002);
     m_proto_flag = 1'b0;
+    m_err_info = '0;
     check_counters("STATUS PROTO_ERR cleared");
     write_ok(A_PROTO_ERRORS, 32'hFFFF_FFFF);
     m_proto = 0;
@@ -1387,7 +1396,7 @@
     int outcome;
     int waits;
     logic [11:0] unmapped [10];
-    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC, 12'hC10};
+    unmapped = '{12'h00C, 12'h038, 12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC, 12'hC10};
 
     // reset values, APB-side registers with no wait state
     apb_side(1'b0, A_CTRL, '0, data);
@@ -1441,6 +1450,8 @@
       expect_slverr(1'b0, unmapped[n], '0);
       expect_slverr(1'b1, unmapped[n], 32'h0);
     end
+    read_expect(A_ERR_INFO, 32'h0, "ERR_INFO before any error");
+    write_ok(A_ERR_INFO, 32'hFFFF_FFFF);
     apb_side(1'b0, A_CTRL, '0, data);
     if (data !== 32'h1) fail("a write to an unmapped address changed CTRL");
     readback_table(256);
@@ -1488,6 +1499,7 @@
     check_counters("PROTO_ERRORS cleared, PROTO_ERR still set");
     write_ok(A_STATUS, 32'h2);
     m_proto_flag = 1'b0;
+    m_err_info = '0;
 
     // the core is busy from a group's first beat to its last output word
     for (int n = 0; n < 4; n++) busy_access(n);
@@ -1871,4 +1883,435 @@
     read_expect(A_APB_STATUS, 32'h0, "APB_STATUS after a reset");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // ERR_INFO: the first protocol error, its clear, resets and the register's address
+
+  task automatic clear_proto_err();
+    wait_quiet();
+    write_ok(A_STATUS, 32'h2);
+    m_proto_flag = 1'b0;
+    m_err_info = '0;
+  endtask
+
+  // the bench model against a value written out, then the design against both
+  task automatic expect_err_info(input logic [9:0] value, input string what);
+    wait_quiet();
+    if (m_err_info !== value) fail($sformatf("bench model holds ERR_INFO 0x%03h, expected 0x%03h (%s)", m_err_info, value, what));
+    check_counters(what);
+  endtask
+
+  // in_valid low at beat k of a new group, with PROTO_ERR cleared before
+  task automatic make_error(input int k);
+    clear_proto_err();
+    push_range(0, k);
+    push_idle(2);
+    wait_quiet();
+    if (m_err_info !== {2'd1, 8'(k)}) fail("bench model missed in_valid low inside a group");
+    read_expect(A_ERR_INFO, {22'h0, 2'd1, 8'(k)}, $sformatf("in_valid low at beat %0d", k));
+  endtask
+
+  // Back-to-back ERR_INFO reads from the moment the last reset rises. While the APB side
+  // still sees the core in reset each ends with PSLVERR at once, so the first OKAY is the
+  // first access after the reset ended. After an APB reset the first one may be taken up
+  // in its access phase, one wait state late.
+  task automatic reads_after_reset(input logic [9:0] expected, input bit core, input bit apb, input string what);
+    logic [31:0] data;
+    int outcome;
+    int waits;
+    int refused;
+    refused = 0;
+    do begin
+      apb_xfer(1'b0, A_ERR_INFO, '0, '0, 1'b0, data, outcome, waits);
+      if (outcome == XFER_ERROR) begin
+        refused++;
+        if (!core) fail({what, ": ERR_INFO read refused after an APB reset alone"});
+        if (data !== 32'h0) fail({what, ": ERR_INFO read with PSLVERR returned data"});
+        if (waits > ((apb && refused == 1) ? 1 : 0))
+          fail($sformatf("%s: refused ERR_INFO read took %0d wait states", what, waits));
+        if (refused > 8) fail({what, ": ERR_INFO reads refused long after the reset"});
+      end else if (outcome != XFER_OKAY) begin
+        fail({what, ": ERR_INFO read after the reset abandoned"});
+      end
+    end while (outcome != XFER_OKAY);
+    if (data !== 32'(expected))
+      fail($sformatf("%s: first ERR_INFO read after the reset returned 0x%08h, expected 0x%03h", what, data, expected));
+    @(negedge pclk);
+    apb_idle();
+    $display("%s: %0d ERR_INFO reads refused before the first OKAY", what, refused);
+  endtask
+
+  task automatic run_err_info();
+    int ks [4];
+    logic [31:0] data;
+    logic [9:0] held;
+    int outcome;
+    int waits;
+    int pending_outcomes [2][3];
+    bit is_write;
+    string access_name;
+    int answer_waits;
+    program_table(4);
+    set_en(1'b1);
+    wait_cycles(30);
+
+    // beats before the first start raise no error
+    fill_group(0, 0);
+    push_range(3, 9);
+    push_idle(2);
+    push_range(20, 21);
+    expect_err_info(10'h000, "beats before the first start");
+
+    // in_valid low at beat k
+    ks = '{1, 37, 255, 2 + int'(rand_below(250))};
+    for (int n = 0; n < 4; n++) begin
+      clear_proto_err();
+      fill_group(0, 0);
+      push_range(0, ks[n]);
+      push_idle(4);
+      expect_err_info({2'd1, 8'(ks[n])}, $sformatf("in_valid low at beat %0d", ks[n]));
+    end
+
+    // a start at beat k discards the group, and the group it begins must come out
+    ks = '{1, 200, 2 + int'(rand_below(250)), 255};
+    for (int n = 0; n < 4; n++) begin
+      clear_proto_err();
+      fill_group(0, 0);
+      push_range(0, ks[n]);
+      push_group(0, 0);
+      expect_err_info({2'd2, 8'(ks[n])}, $sformatf("start at beat %0d", ks[n]));
+    end
+
+    // later errors of every kind are counted, ERR_INFO keeps the first
+    fill_group(0, 0);
+    push_range(0, 9);
+    push_idle(3);
+    push_range(7, 8);
+    push_range(0, 30);
+    push_range(0, 256);
+    expect_err_info(10'h2FF, "errors while PROTO_ERR is set");
+    write_ok(A_STATUS, 32'hFFFF_FFFD);
+    expect_err_info(10'h2FF, "STATUS written with bit 1 at 0");
+
+    // 0x028 to 0x02B reach ERR_INFO through the core, and writes there change nothing
+    for (int a = 0; a < 4; a++) begin
+      apb_xfer(1'b0, A_ERR_INFO | 12'(a), '0, '0, 1'b1, data, outcome, waits);
+      if (outcome != XFER_OKAY || waits < 2 || data !== 32'h2FF)
+        fail($sformatf("read of 0x%03h: outcome %0d after %0d wait states, data 0x%08h",
+                       A_ERR_INFO | 12'(a), outcome, waits, data));
+      apb_xfer(1'b1, A_ERR_INFO | 12'(a), (a == 1) ? 32'h2 : (a == 2) ? 32'h0 : 32'hFFFF_FFFF, '0, 1'b1,
+               data, outcome, waits);
+      if (outcome != XFER_OKAY || waits < 2)
+        fail($sformatf("write to 0x%03h: outcome %0d after %0d wait states", A_ERR_INFO | 12'(a), outcome, waits));
+    end
+    for (int w = 0; w < 2; w++) begin
+      apb_xfer(w[0], 12'h02C, 32'hFFFF_FFFF, '0, 1'b1, data, outcome, waits);
+      if (outcome != XFER_ERROR || waits != 0 || data !== 32'h0)
+        fail($sformatf("0x02C: outcome %0d after %0d wait states, data 0x%08h", outcome, waits, data));
+    end
+    expect_err_info(10'h2FF, "after writes to 0x028 to 0x02C");
+
+    // a beat without a start right after a committed group, both stages busy
+    clear_proto_err();
+    fill_group(0, 0);
+    push_range(0, 256);
+    push_range(7, 8);
+    expect_err_info(10'h300, "beat without a start after a committed group");
+
+    // the same with no group in flight and both stages idle, after a committed
+    // and after a discarded group
+    for (int n = 0; n < 2; n++) begin
+      fill_group(0, 0);
+      push_range(0, (n == 0) ? 256 : 6);
+      push_idle(2);
+      clear_proto_err();
+      check_counters("idle before a beat without a start");
+      wait_cycles(40);
+      push_range(7, 8);
+      expect_err_info(10'h300, "beat without a start while idle");
+    end
+
+    // errors in consecutive cycles
+    clear_proto_err();
+    push_range(0, 17);
+    push_idle(1);
+    push_range(7, 8);
+    expect_err_info(10'h111, "in_valid low at beat 17, then a beat without a start");
+    clear_proto_err();
+    push_range(0, 50);
+    push_range(0, 1);
+    push_idle(1);
+    expect_err_info(10'h232, "start at beat 50, then in_valid low at beat 1");
+    clear_proto_err();
+    push_range(7, 9);
+    expect_err_info(10'h300, "two beats without a start");
+
+    // dropping periods raise no error and leave ERR_INFO alone, held or clear
+    for (int n = 0; n < 2; n++) begin
+      set_en(1'b0);
+      wait_cycles(30);
+      push_group(0, 0);
+      push_idle(3);
+      push_range(7, 9);
+      push_range(0, 40);
+      push_idle(2);
+      push_range(50, 52);
+      expect_err_info((n == 0) ? 10'h300 : 10'h000, "dropping period");
+      set_en(1'b1);
+      wait_cycles(30);
+      push_group(0, 0);
+      clear_proto_err();
+    end
+
+    // core reset alone clears ERR_INFO, and beats before the next start raise nothing
+    make_error(77);
+    core_reset_pulse();
+    reads_after_reset(10'h000, 1'b1, 1'b0, "core reset");
+    push_range(7, 12);
+    push_idle(2);
+    push_range(7, 8);
+    expect_err_info(10'h000, "beats after a core reset before the first start");
+
+    // APB reset alone keeps it
+    make_error(99);
+    apb_reset_pulse();
+    reads_after_reset(10'h163, 1'b0, 1'b1, "APB reset");
+    expect_err_info(10'h163, "after an APB reset");
+    set_en(1'b1);
+    wait_cycles(30);
+
+    // both together
+    make_error(128);
+    fork
+      core_reset_pulse();
+      apb_reset_pulse();
+    join
+    reads_after_reset(10'h000, 1'b1, 1'b1, "both resets");
+    expect_err_info(10'h000, "after both resets");
+    set_en(1'b1);
+    wait_cycles(30);
+
+    // a write and a read of ERR_INFO while APB_STATUS.CORE_RESET = 1
+    for (int n = 0; n < 2; n++) begin
+      make_error(5 + n);
+      @(posedge pclk);
+      #(0.7);
+      fork
+        core_reset_pulse();
+        begin
+          wait_pclk(2);
+          apb_xfer(1'b0, A_APB_STATUS, '0, '0, 1'b0, data, outcome, waits);
+          if (outcome != XFER_OKAY || waits != 0 || data !== 32'h1) fail("APB_STATUS.CORE_RESET not set during core reset");
+          apb_xfer(n == 0, A_ERR_INFO, 32'hFFFF_FFFF, '0, 1'b1, data, outcome, waits);
+          if (outcome != XFER_ERROR || waits != 0 || data !== 32'h0)
+            fail($sformatf("ERR_INFO %s during core reset: outcome %0d after %0d wait states", (n == 0) ? "write" : "read",
+                           outcome, waits));
+        end
+      join
+      wait_pclk(6);
+      expect_err_info(10'h000, "after an ERR_INFO access during core reset");
+    end
+
+    // A write or a read of ERR_INFO pending when rst_n falls. The first pair sends its request
+    // into a core already in reset and held there past six wait states, so it must be refused.
+    // The last pair lets rst_n fall after the answer is registered, so it must end OKAY. The
+    // core reset clears ERR_INFO anyway, so a write is checked for no effect on CTRL and the table.
+    for (int w = 0; w < 2; w++)
+      for (int o = 0; o < 3; o++) pending_outcomes[w][o] = 0;
+    for (int n = 0; n < 10; n++) begin
+      is_write = n[0];
+      access_name = is_write ? "write" : "read";
+      held = {2'd1, 8'(3 + n)};
+      make_error(3 + n);
+      fork
+        apb_xfer(is_write, A_ERR_INFO, 32'hFFFF_FFFE, '0, 1'b1, data, outcome, waits);
+        begin
+          @(negedge pclk);
+          if (n >= 8) begin
+            answer_waits = 0;
+            while (apb_pready_o !== 1'b1 && answer_waits < 10) begin
+              answer_waits++;
+              @(negedge pclk);
+            end
+            if (apb_pready_o !== 1'b1) fail("bench: no answer to wait for before rst_n falls");
+            #(2.1);
+            core_reset_pulse();
+          end else begin
+            #((n / 2) * pclk_period + 2.1);
+            core_reset_pulse((n < 2) ? 8 : 4);
+          end
+        end
+      join
+      if (outcome == XFER_ABANDONED) fail("bench: access abandoned without an APB reset");
+      pending_outcomes[is_write][outcome]++;
+
+      // forced outcomes
+      if (n < 2 && outcome != XFER_ERROR)
+        fail({"ERR_INFO ", access_name, " sent into a core in reset ended OKAY"});
+      if (n >= 8 && outcome != XFER_OKAY)
+        fail({"ERR_INFO ", access_name, " answered before rst_n fell ended with PSLVERR"});
+
+      // OKAY with its effect, or PSLVERR without
+      if (outcome == XFER_ERROR && data !== 32'h0) fail("ERR_INFO access refused at a core reset returned data");
+      if (outcome == XFER_OKAY && !is_write && data !== 32'(held) && (n >= 8 || data !== 32'h0))
+        fail($sformatf("ERR_INFO read across a core reset returned 0x%08h, held 0x%03h", data, held));
+      wait_pclk(8);
+      expect_err_info(10'h000, "after an ERR_INFO access pending at a core reset");
+      if (is_write) begin
+        apb_side(1'b0, A_CTRL, '0, data);
+        if (data !== 32'h1) fail("a write to ERR_INFO pending at a core reset changed CTRL");
+        read_expect(A_INDEX + 12'(4 * 10), table_model[10], "INDEX[10] after a write to ERR_INFO at a core reset");
+      end
+    end
+    $display("ERR_INFO accesses pending at a core reset: reads %0d OKAY, %0d PSLVERR, writes %0d OKAY, %0d PSLVERR",
+             pending_outcomes[0][XFER_OKAY], pending_outcomes[0][XFER_ERROR],
+             pending_outcomes[1][XFER_OKAY], pending_outcomes[1][XFER_ERROR]);
+    if (pending_outcomes[0][XFER_OKAY] == 0 || pending_outcomes[0][XFER_ERROR] == 0)
+      fail("ERR_INFO reads pending at a core reset did not end both ways");
+    if (pending_outcomes[1][XFER_OKAY] == 0 || pending_outcomes[1][XFER_ERROR] == 0)
+      fail("ERR_INFO writes pending at a core reset did not end both ways");
+    readback_table(256);
+
+    push_group(0, 0);
+    check_counters("err_info run end");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // ERR_INFO at the edges where it loads and clears
+
+  localparam int SWEEP_COUNT = 0;
+  localparam int SWEEP_CLEAR = 1;
+  localparam int SWEEP_CLEAR_FREE = 2;
+  localparam int SWEEP_READ_STRAY = 3;
+  localparam int SWEEP_READ_STATUS = 4;
+  localparam int SWEEP_READ_LOW = 5;
+  localparam int SWEEP_KINDS = 6;
+  localparam int SWEEP_FIRST = 16;
+  localparam int SWEEP_LAST = 92;
+
+  // Each case issues one core-side access at a fixed point after a pclk falling edge and
+  // puts one protocol error into cycle c0 + offset. The access commits at some edge that the
+  // bench cannot see; late is 1 when that edge is at or before the one that counts the error.
+  //   count        PROTO_ERRORS written, a beat without a start
+  //   clear        STATUS bit 1 cleared while ERR_INFO holds 0x105, a beat without a start
+  //   clear_free   STATUS bit 1 cleared while PROTO_ERR is 0, a beat without a start
+  //   read_stray   ERR_INFO read, a beat without a start
+  //   read_status  STATUS read, a beat without a start
+  //   read_low     ERR_INFO read, in_valid low at beat 2
+  task automatic sweep_case(input int kind, input int offset, output bit late);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] info;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [9:0] error;
+    logic [11:0] addr;
+    int outcome;
+    int waits;
+    int pre_beats;
+    longint c0;
+
+    if (kind == SWEEP_CLEAR) make_error(5);
+    else if (kind != SWEEP_COUNT) clear_proto_err();
+    pre_beats = (kind == SWEEP_READ_LOW) ? 2 : 0;
+    error = (kind == SWEEP_READ_LOW) ? 10'h102 : 10'h300;
+    case (kind)
+      SWEEP_COUNT: addr = A_PROTO_ERRORS;
+      SWEEP_CLEAR, SWEEP_CLEAR_FREE, SWEEP_READ_STATUS: addr = A_STATUS;
+      default: addr = A_ERR_INFO;
+    endcase
+
+    @(negedge pclk);
+    c0 = cycle;
+    fork
+      begin
+        wait_pclk(1);
+        apb_xfer(kind <= SWEEP_CLEAR_FREE, addr, (kind == SWEEP_COUNT) ? rand32() : 32'h2, '0, 1'b1, data, outcome, waits);
+      end
+      begin
+        wait_cycle(c0 + longint'(offset - pre_beats));
+        if (pre_beats > 0) push_range(0, pre_beats);
+        else push_range(7, 8);
+      end
+    join
+    if (outcome != XFER_OKAY) fail($sformatf("sweep access to 0x%03h did not end OKAY", addr));
+    wait_quiet();
+
+    case (kind)
+      SWEEP_COUNT: begin
+        read_ok(A_PROTO_ERRORS, data);
+        if (data !== 32'h0 && data !== 32'h1)
+          fail($sformatf("PROTO_ERRORS written against an error %0d cycles on reads %0d", offset, data));
+        late = data[0];
+        m_proto = data;
+      end
+      SWEEP_CLEAR, SWEEP_CLEAR_FREE: begin
+        read_ok(A_STATUS, status);
+        read_ok(A_ERR_INFO, info);
+        if (status[1] === 1'b0 && info === 32'h0) late = 1'b0;
+        else if (status[1] === 1'b1 && info === 32'h300) late = 1'b1;
+        else fail($sformatf("clear against an error %0d cycles on: PROTO_ERR %b, ERR_INFO 0x%08h",
+                            offset, status[1], info));
+        m_proto_flag = late;
+        m_err_info = late ? 10'h300 : 10'h000;
+        read_expect(A_PROTO_ERRORS, m_proto, "PROTO_ERRORS after a clear against an error");
+      end
+      default: begin
+        if (kind == SWEEP_READ_STATUS) begin
+          old_value = {29'h0, en_model, 2'b01};
+          new_value = {29'h0, en_model, 2'b11};
+        end else begin
+          old_value = 32'h0;
+          new_value = 32'(error);
+        end
+        if (data === old_value) late = 1'b1;
+        else if (data === new_value) late = 1'b0;
+        else fail($sformatf("read of 0x%03h against an error %0d cycles on returned 0x%08h", addr, offset, data));
+        if (m_err_info !== error) fail("bench model missed the error of a sweep case");
+        read_expect(A_ERR_INFO, 32'(error), "ERR_INFO after a read against an error");
+      end
+    endcase
+  endtask
+
+  task automatic run_err_info_sweep();
+    bit late [SWEEP_KINDS][SWEEP_LAST + 1];
+    int edge_at [SWEEP_KINDS];
+    string names [SWEEP_KINDS];
+    names = '{"PROTO_ERRORS write", "STATUS clear over a held error", "STATUS clear with PROTO_ERR at 0",
+              "ERR_INFO read, stray beat", "STATUS read, stray beat", "ERR_INFO read, in_valid low"};
+    set_en(1'b1);
+    wait_cycles(30);
+    fill_group(0, 0);
+    push_range(0, 3);
+    push_idle(2);
+
+    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++)
+      for (int kind = 0; kind < SWEEP_KINDS; kind++) sweep_case(kind, d, late[kind][d]);
+
+    // each sweep must turn exactly once, with cases on both sides
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      edge_at[kind] = -1;
+      for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
+        if (late[kind][d] && edge_at[kind] < 0) edge_at[kind] = d;
+        if (!late[kind][d] && edge_at[kind] >= 0)
+          fail($sformatf("%s sweep turns back at offset %0d", names[kind], d));
+      end
+      if (edge_at[kind] < 0) fail($sformatf("%s sweep never saw the error after the access", names[kind]));
+      if (edge_at[kind] == SWEEP_FIRST) fail($sformatf("%s sweep never saw the error before the access", names[kind]));
+      $display("%s: error at the commit edge or later from offset %0d", names[kind], edge_at[kind]);
+    end
+
+    // Both writes are launched alike, so they commit at the same edge. At that edge the
+    // counter keeps the error's count, and the clear must lose to the error as well.
+    for (int kind = SWEEP_CLEAR; kind <= SWEEP_CLEAR_FREE; kind++)
+      if (edge_at[kind] != edge_at[SWEEP_COUNT])
+        fail($sformatf("%s turns at offset %0d, PROTO_ERRORS write at %0d: error and clear at one edge",
+                       names[kind], edge_at[kind], edge_at[SWEEP_COUNT]));
+    // ERR_INFO loads at the edge that sets PROTO_ERR, for either kind of error
+    if (edge_at[SWEEP_READ_STRAY] != edge_at[SWEEP_READ_STATUS] || edge_at[SWEEP_READ_LOW] != edge_at[SWEEP_READ_STATUS])
+      fail("ERR_INFO and STATUS.PROTO_ERR do not change at the same edge");
+
+    clear_proto_err();
+    check_counters("err_info_sweep run end");
+  endtask
+
 endmodule
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -26,6 +26,8 @@
   "+test=apb_reset +seed=8"
   "+test=reset_sweep_write +seed=9"
   "+test=reset_sweep_read +seed=10"
+  "+test=err_info +seed=11"
+  "+test=err_info_sweep +seed=12"
 )
 
 out=build/tb/lanes$lanes
@@ -114,6 +116,14 @@
   "index_write_while_busy|rtl/apb_regs.sv|s/assign idx_go = exec && cmd_index_q && status_idle;/assign idx_go = exec \&\& cmd_index_q;/"
   "input_register_not_reset|rtl/in_asm.sv|s/valid_q <= 1'b0;/valid_q <= in_valid;/; s/start_q <= 1'b0;/start_q <= in_start;/"
   "unmapped_okay|rtl/apb_regs.sv|s/pslverr_own <= !(sel_ctrl || sel_apb_status || sel_config);/pslverr_own <= 1'b0;/"
+  "err_info_every_error|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q || proto_err_clear)) begin/end else if (evt_proto_err_q) begin/"
+  "clear_wins_proto_err|rtl/apb_regs.sv|s/end else if (evt_proto_err_q) begin/end else if (evt_proto_err_q \&\& !proto_err_clear) begin/"
+  "clear_wins_err_info|rtl/apb_regs.sv|s/(evt_proto_err_q && (!proto_err_q || proto_err_clear))/(evt_proto_err_q \&\& !proto_err_q)/"
+  "clear_wins_both|rtl/apb_regs.sv|s/end else if (evt_proto_err_q) begin/end else if (evt_proto_err_q \&\& !proto_err_clear) begin/; s/(evt_proto_err_q && (!proto_err_q || proto_err_clear))/(evt_proto_err_q \&\& !proto_err_q \&\& !proto_err_clear)/"
+  "kind_3_not_captured|rtl/in_asm.sv|s/assign err_kind = ~in_group ? 2'd3 :/assign err_kind = ~in_group ? 2'd0 :/"
+  "apb_reset_clears_err_info|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q/end else if (apb_rst_core) begin err_info_q <= '0; end else if (evt_proto_err_q \&\& (!proto_err_q/"
+  "write_loads_err_info|rtl/apb_regs.sv|s/end else if (evt_proto_err_q && (!proto_err_q/end else if (reg_write \&\& cmd_sel_q[SelErrInfo]) begin err_info_q <= cmd_wdata_q[9:0]; end else if (evt_proto_err_q \&\& (!proto_err_q/"
+  "read_sees_new_err_info|rtl/apb_regs.sv|s/& {22'd0, err_info_q});/\& {22'd0, (evt_proto_err_q \&\& !proto_err_q) ? {evt_err_kind_q, evt_err_beat_q} : err_info_q});/"
 )
 missed=0
 for entry in "${fault_list[@]}"; do
diff -ruN a/tests/formal/apb_mutant/miter.sv b/tests/formal/apb_mutant/miter.sv
--- a/tests/formal/apb_mutant/miter.sv
+++ b/tests/formal/apb_mutant/miter.sv
@@ -23,6 +23,8 @@
   input  logic        evt_group_out,
   input  logic        evt_dropped,
   input  logic        evt_proto_err,
+  input  logic [1:0]  evt_err_kind,
+  input  logic [7:0]  evt_err_beat,
   input  logic [3:0]  evt_noncanon,
   input  logic [31:0] idx_rdata
 );
@@ -69,6 +71,8 @@
     .evt_group_out,
     .evt_dropped,
     .evt_proto_err,
+    .evt_err_kind,
+    .evt_err_beat,
     .evt_noncanon,
     .idx_apb_ce(design_idx_ce),
     .idx_apb_we(design_idx_we),
@@ -99,6 +103,8 @@
     .evt_group_out,
     .evt_dropped,
     .evt_proto_err,
+    .evt_err_kind,
+    .evt_err_beat,
     .evt_noncanon,
     .idx_apb_ce(mutant_idx_ce),
     .idx_apb_we(mutant_idx_we),
@@ -167,6 +173,9 @@
     `SAME(evt_dropped_q) &&
     `SAME(evt_proto_err_q) &&
     `SAME(evt_noncanon_q) &&
+    `SAME(evt_err_kind_q) &&
+    `SAME(evt_err_beat_q) &&
+    `SAME(err_info_q) &&
     `SAME(g_count[0].value_q) &&
     `SAME(g_count[1].value_q) &&
     `SAME(g_count[2].value_q) &&
diff -ruN a/tests/formal/apb_mutant/mutant.sby b/tests/formal/apb_mutant/mutant.sby
--- a/tests/formal/apb_mutant/mutant.sby
+++ b/tests/formal/apb_mutant/mutant.sby
@@ -22,7 +22,7 @@
 outputs: read_slang -F params.f -G ProveCommon=0 --top apb_mutant_miter sync2.sv apb_regs.sv apb_regs_mutant.sv miter.sv
 prep -flatten -top apb_mutant_miter
 formalff -clk2ff w:step %co:+[CLK] t:$dff %i
-select -assert-count 86 t:$dff
+select -assert-count 92 t:$dff
 
 [files]
 params.f
