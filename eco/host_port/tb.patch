--- a/tb/mannar_dif_tb.sv
+++ b/tb/mannar_dif_tb.sv
@@ -452,7 +452,9 @@
   bit     write_accepted = 1'b0;
   bit     read_accepted  = 1'b0;
   longint write_address_edge;
+  longint write_done_edge;
   longint read_address_edge;
+  longint read_done_edge;
   longint read_address_core;
   longint read_data_core;
   event   write_data_taken;
@@ -552,7 +554,10 @@
         end
       end
 
-      if (!write_dropped) ctrl_step();
+      if (!write_dropped) begin
+        ctrl_step();
+        write_done_edge = ctrl_cycle;
+      end
       s_axil_awvalid = 1'b0;
       s_axil_wvalid  = 1'b0;
       s_axil_bready  = 1'b0;
@@ -627,6 +632,7 @@
       if (!read_dropped) begin
         ctrl_step();
         read_data_core = core_cycle;
+        read_done_edge = ctrl_cycle;
       end
       s_axil_arvalid = 1'b0;
       s_axil_rready  = 1'b0;
@@ -638,6 +644,7 @@
   task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit dropped);
     if (write_request) report_fatal("bench issued two writes at once");
+    procedure_check(address, 1'b1);
     write_address = address;
     write_data    = data;
     write_strobe  = strobe;
@@ -650,12 +657,14 @@
   task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit dropped);
     if (read_request) report_fatal("bench issued two reads at once");
+    procedure_check(address, 1'b0);
     read_address = address;
     read_request = 1'b1;
     wait (!read_request);
     data     = read_data;
     response = read_response;
     dropped  = read_dropped;
+    procedure_status(address, data, response, dropped);
   endtask
 
   // Port rules of the slave
@@ -1087,6 +1096,64 @@
     report_error(message);
   endfunction
 
+  // An access that the slave answers without the core responds this many
+  // control edges after its address handshake
+  localparam int AT_ONCE_EDGES = 3;
+
+  // After an OKAY CLK_SEL write naming the other source, the bench makes no
+  // core access until CLK_STATUS shows that source running alone. Accesses
+  // aimed into the settle window on purpose set early_access.
+  bit switch_unseen = 1'b0;
+  bit early_access  = 1'b0;
+  int refused_count = 0;
+
+  function automatic bit core_access(logic [15:0] address, bit write);
+    if (address[15:2] == ADDR_CLK_STATUS[15:2]) return 1'b0;
+    if (address[15:2] == ADDR_CLK_SEL[15:2] && !write) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void procedure_check(logic [15:0] address, bit write);
+    if (switch_unseen && !early_access && rst_core_n === 1'b1 && core_access(address, write))
+      report_error($sformatf("%s of 0x%04h issued before CLK_STATUS showed %s running alone",
+                             write ? "write" : "read", address, source_name(clk_sel_state[CLK_SEL_SOURCE])));
+  endfunction
+
+  function automatic void procedure_status(logic [15:0] address, logic [31:0] data, logic [1:0] response,
+                                           bit dropped);
+    if (!dropped && response === RESP_OKAY && address[15:2] == ADDR_CLK_STATUS[15:2] &&
+        (data & MASK_CLK_SWITCH) === {30'h0, 1'b0, clk_sel_state[CLK_SEL_SOURCE]})
+      switch_unseen = 1'b0;
+  endfunction
+
+  // Core access that the slave must refuse at once, with no bridge request
+  task automatic refused_at_once(logic [15:0] address, bit write, logic [31:0] data, string what);
+    logic [31:0] value;
+    early_access = 1'b1;
+    refused_count++;
+    if (write) begin
+      write_expect(address, data, RESP_SLVERR);
+      if (write_done_edge - write_address_edge != AT_ONCE_EDGES)
+        report_error($sformatf("%s: write of 0x%04h answered %0d control edges after its handshake, expected %0d",
+                               what, address, write_done_edge - write_address_edge, AT_ONCE_EDGES));
+    end else begin
+      read_expect(address, RESP_SLVERR, value);
+      if (value !== 0) report_error($sformatf("%s: refused read of 0x%04h returned 0x%08h", what, address, value));
+      if (read_done_edge - read_address_edge != AT_ONCE_EDGES)
+        report_error($sformatf("%s: read of 0x%04h answered %0d control edges after its handshake, expected %0d",
+                               what, address, read_done_edge - read_address_edge, AT_ONCE_EDGES));
+    end
+    early_access = 1'b0;
+  endtask
+
+  // Four core clock edges, or a failure if the core clock does not run
+  task automatic await_core_clock(string what);
+    longint first;
+    first = core_cycle;
+    for (int i = 0; i < 40 && core_cycle < first + 4; i++) ctrl_wait(1);
+    if (core_cycle < first + 4) report_fatal($sformatf("%s: the core clock does not run", what));
+  endtask
+
   // irq edges, by the control edge that made them
   bit      irq_watch     = 1'b0;
   logic    irq_last      = 1'b0;
@@ -1143,12 +1210,15 @@
   realtime select_time  = 0.0;
 
   task automatic write_clk_sel(bit use_b, bit ie);
-    if (use_b != clk_sel_state[CLK_SEL_SOURCE]) done_state = 1'b0;
+    bit other;
+    other = (use_b != clk_sel_state[CLK_SEL_SOURCE]);
+    if (other) done_state = 1'b0;
     clk_sel_state = {ie, use_b};
     irq_at_write  = (irq === 1'b1);
     select_time   = $realtime;
     irq_watch_start();
     write_register(ADDR_CLK_SEL, clk_sel_value());
+    if (other) switch_unseen = 1'b1;
     select_edge = ctrl_cycle;
     busy_edge   = write_address_edge;
   endtask
@@ -1229,6 +1299,13 @@
     irq_before = (irq === 1'b1);
     irq_after  = done_state && ie;
     write_clk_sel(clk_sel_state[CLK_SEL_SOURCE], ie);
+
+    // The host procedure holds at once, and SWITCH_DONE is kept
+    read_register(ADDR_CLK_STATUS, status);
+    if ((status & MASK_CLK_STATUS) !== clk_status_value())
+      report_done($sformatf("%s: CLK_STATUS 0x%08h right after the write, expected 0x%08h", what,
+                            status & MASK_CLK_STATUS, clk_status_value()));
+
     ctrl_wait(4);
     check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, $sformatf("CLK_SEL after a %s", what));
     read_register(ADDR_CLK_STATUS, status);
@@ -1377,12 +1454,22 @@
 
   // A refused CLK_SEL write changes neither field, whichever it names. With
   // SWITCH_DONE set and SWITCH_IE at 0, a field taken by mistake shows at
-  // CLK_SEL, CLK_STATUS or irq.
+  // CLK_SEL, CLK_STATUS or irq. The switch is settled, so the refusal must
+  // come from the core, later than a refusal by the slave alone.
   task automatic refused_selects(string what);
+    logic [31:0] status;
     irq_watch_start();
+    read_register(ADDR_CLK_STATUS, status);
+    if ((status & MASK_CLK_SWITCH) !== {30'h0, 1'b0, clk_sel_state[CLK_SEL_SOURCE]})
+      report_error($sformatf("CLK_STATUS 0x%08h before the refused writes %s, expected the switch settled", status,
+                             what));
     write_expect(ADDR_CLK_SEL, {30'h0, ~clk_sel_state}, RESP_SLVERR);
+    if (write_done_edge - write_address_edge <= AT_ONCE_EDGES)
+      report_error({"CLK_SEL write naming the other source refused without the core ", what});
     write_expect(ADDR_CLK_SEL, {30'h0, ~clk_sel_state[CLK_SEL_SWITCH_IE], clk_sel_state[CLK_SEL_SOURCE]},
                  RESP_SLVERR);
+    if (write_done_edge - write_address_edge <= AT_ONCE_EDGES)
+      report_error({"CLK_SEL write naming the running source refused without the core ", what});
     check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after a refused write ", what});
     check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after a refused write ", what});
     if (irq_rises != 0) report_error({"irq rose after a refused CLK_SEL write ", what});
@@ -1435,7 +1522,7 @@
     finish_sweep(sweep, compare_all);
   endtask
 
-  task automatic run_back_to_back();
+  task automatic run_back_to_back(int last_point = POINTS - 1);
     int          next_settings;
     int          completed;
     int          count;
@@ -1501,7 +1588,7 @@
     check_register(ADDR_STATUS, 32'h0, MASK_STATUS, "STATUS after the last sweep");
     check_register(ADDR_SWEEP_COUNT, sweeps_since_reset, MASK_COUNT, "SWEEP_COUNT");
     if (flag_results) compare_results(sweep_total - 1, 1'b1, 1'b1);
-    compare_trace(sweep_total - 1, 0, POINTS - 1);
+    compare_trace(sweep_total - 1, 0, last_point);
   endtask
 
   task automatic run_case();
@@ -1567,6 +1654,40 @@
   endtask
 
   // ==========================================================================
+  // Test: back-to-back bank reuse
+  // ==========================================================================
+
+  // The handover case follows the backtoback case. A core reset puts its first
+  // sweep on bank 0 again and clears the counters, results and trace, so that
+  // the model's start holds. Its third sweep reuses bank 0 in the first cycle
+  // that the verdict pass of the first sweep frees it. The trace is compared
+  // only up to two points past the last point that a sweep wrote, because the
+  // clearing pass has just emptied the rest and a full compare would take most
+  // of the run's time.
+  task automatic backtoback_after_case();
+    int last_point;
+
+    core_reset_pulse(4);
+    sweeps_since_reset = 0;
+    ctrl_wait(4);
+    wait_clearing_done();
+    load_case("handover");
+    if (fatal_seen) return;
+    if (!flag_back_to_back) begin
+      report_fatal("case handover does not run back to back");
+      return;
+    end
+
+    last_point = 0;
+    for (int k = 0; k < sweep_total; k++)
+      if (trace_window(k) > last_point) last_point = trace_window(k);
+    prepare_case();
+    run_back_to_back(last_point);
+    ctrl_wait(20);
+    check_latency();
+  endtask
+
+  // ==========================================================================
   // Test: clock switch
   // ==========================================================================
 
@@ -1627,6 +1748,7 @@
     same_source_write(1'b0, "write naming the running source, SWITCH_IE cleared");
     clear_switch_done("write-one clear with SWITCH_IE at 0");
     clear_offsets();
+    settle_window_cases();
   endtask
 
   // Writes with a partial strobe are refused and change neither register
@@ -1728,6 +1850,180 @@
     phase_hold(1'b1);
   endtask
 
+  // Settle window. Each trial switches to a stopped clk_b, makes one access
+  // and restarts clk_b at an offset from it. The slave decides an access at
+  // the edge after its address handshake, from the flags that the handshake
+  // edge left, so the access is served if the flags show clk_b alone at the
+  // handshake edge or before, and refused at once otherwise. With SWITCH_IE
+  // set, irq rises two edges after the flags first show clk_b alone.
+  localparam int WINDOW_READ   = 0;
+  localparam int WINDOW_WRITE  = 1;
+  localparam int WINDOW_SELECT = 2;
+  localparam int WINDOW_LEAD   = 6;
+  localparam int WINDOW_NONE   = 1000;
+
+  function automatic string window_name(int kind);
+    case (kind)
+      WINDOW_READ:  return "core read";
+      WINDOW_WRITE: return "core write";
+      default:      return "CLK_SEL write naming clk_a";
+    endcase
+  endfunction
+
+  task automatic window_trial(int kind, int restart_wait, bit restart_late, output int offset,
+                              output bit restart_first);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] vbw_before;
+    logic [31:0] vbw_written;
+    logic [1:0]  response;
+    bit          dropped;
+    bit          served;
+    bit          reversed;
+    longint      restart_edge;
+    longint      handshake_edge;
+    longint      answer_edges;
+    string       what;
+
+    offset        = WINDOW_NONE;
+    restart_first = 1'b0;
+    if (clk_sel_state[CLK_SEL_SOURCE]) select_clock(1'b0);
+    read_register(ADDR_VBW, vbw_before);
+    vbw_written = (vbw_before ^ 32'h0000_5A5A) & MASK_VBW;
+    data        = 32'h0;
+
+    phase_fixed = 1'b0;
+    stop_b      = 1'b1;
+    write_clk_sel(1'b1, 1'b1);
+
+    // Restart and access
+    restart_edge = -1;
+    early_access = 1'b1;
+    fork
+      begin
+        if (!restart_late) begin
+          ctrl_wait(restart_wait);
+          stop_b       = 1'b0;
+          restart_edge = ctrl_cycle;
+        end
+      end
+      begin
+        ctrl_wait(WINDOW_LEAD);
+        if (kind == WINDOW_READ) begin
+          axi_read(ADDR_ID, data, response, dropped);
+          handshake_edge = read_address_edge;
+          answer_edges   = read_done_edge - read_address_edge;
+        end else begin
+          if (kind == WINDOW_WRITE) axi_write(ADDR_VBW, vbw_written, 4'hF, response, dropped);
+          else axi_write(ADDR_CLK_SEL, 32'h1 << CLK_SEL_SWITCH_IE, 4'hF, response, dropped);
+          handshake_edge = write_address_edge;
+          answer_edges   = write_done_edge - write_address_edge;
+        end
+      end
+    join
+    early_access = 1'b0;
+    if (restart_late) begin
+      stop_b       = 1'b0;
+      restart_edge = ctrl_cycle;
+    end
+    restart_first = (restart_edge <= handshake_edge);
+
+    // A reversal taken after clk_b settled is an ordinary switch back
+    reversed = (kind == WINDOW_SELECT && !dropped && response === RESP_OKAY);
+    if (reversed) begin
+      clk_sel_state = 2'b10;
+      done_state    = 1'b0;
+      switch_unseen = 1'b1;
+    end
+    what = $sformatf("settle window, %s with clk_b restarted %0d edges from its handshake", window_name(kind),
+                     restart_edge - handshake_edge);
+    await_switch(what, status);
+    if (irq_rises == 0) begin
+      report_done({what, ": irq never rose"});
+      return;
+    end
+
+    // Outcome against the edge at which clk_b ran alone
+    offset = int'(irq_rise_edge - 2 - handshake_edge);
+    served = (offset <= 0);
+    what   = $sformatf("settle window, %s with clk_b alone %0d edges from its handshake", window_name(kind), offset);
+    if (dropped || response !== (served ? RESP_OKAY : RESP_SLVERR))
+      report_error($sformatf("%s: %s, expected %s", what, response_name(response),
+                             response_name(served ? RESP_OKAY : RESP_SLVERR)));
+    else if (!served && answer_edges != AT_ONCE_EDGES)
+      report_error($sformatf("%s: refused %0d control edges after the handshake, expected %0d", what, answer_edges,
+                             AT_ONCE_EDGES));
+    if (kind == WINDOW_READ && data !== (served ? ID_VALUE : 32'h0))
+      report_error($sformatf("%s: read returned 0x%08h", what, data));
+    if (kind == WINDOW_WRITE)
+      check_register(ADDR_VBW, served ? vbw_written : vbw_before, MASK_VBW, {"VBW after the ", what});
+
+    // SWITCH_DONE once for clk_b, and once more for a reversal taken
+    if (reversed) begin
+      done_state = 1'b1;
+      read_register(ADDR_CLK_STATUS, status);
+      if ((status & MASK_CLK_STATUS) !== clk_status_value())
+        report_done($sformatf("%s: CLK_STATUS 0x%08h after the switch back, expected 0x%08h", what,
+                              status & MASK_CLK_STATUS, clk_status_value()));
+      if (irq_rises != 2 || irq_falls != 1 || irq !== 1'b1)
+        report_done($sformatf("%s: irq rose %0d and fell %0d times, expected two rises around one fall", what,
+                              irq_rises, irq_falls));
+    end else begin
+      check_switch_done(what, status);
+    end
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after the ", what});
+    clear_switch_done(what);
+    west_on_b = clk_sel_state[CLK_SEL_SOURCE];
+    await_core_clock(what);
+    phase_hold(west_on_b);
+    note($sformatf("%s, restarted %0d edges from it: %s", what, restart_edge - handshake_edge,
+                   response_name(response)));
+  endtask
+
+  // Each kind of access must meet the window at both sides of its decision
+  // edge, and once with clk_b restarted only after the answer. The restart
+  // is steered by the offset of the trial before, because the restart phase
+  // against clk_b's grid moves the settle edge by one.
+  task automatic settle_window_cases();
+    int     offset;
+    int     restart_wait;
+    int     target;
+    bit     restart_first;
+    bit     early;
+    bit     last_served;
+    bit     first_refused;
+    bit     late;
+    longint phases_before;
+
+    if (!phase_on) report_error("settle window: the clk_fwd phase monitor is off");
+    phase_window_start();
+    phases_before = phase_count;
+    for (int kind = WINDOW_READ; kind <= WINDOW_SELECT; kind++) begin
+      early         = 1'b0;
+      last_served   = 1'b0;
+      first_refused = 1'b0;
+      restart_wait  = WINDOW_LEAD;
+      for (int trial = 0; trial < 12 && !(early && last_served && first_refused); trial++) begin
+        window_trial(kind, restart_wait, 1'b0, offset, restart_first);
+        if (offset == WINDOW_NONE) break;
+        if (offset < 0) early = 1'b1;
+        if (offset == 0) last_served = 1'b1;
+        if (offset == 1 && restart_first) first_refused = 1'b1;
+        target       = !last_served ? 0 : (!first_refused ? 1 : -2);
+        restart_wait = restart_wait + target - offset;
+        if (restart_wait < 0) restart_wait = 0;
+      end
+      window_trial(kind, 0, 1'b1, offset, restart_first);
+      late = (offset != WINDOW_NONE && offset > 1 && !restart_first);
+      if (!(early && last_served && first_refused && late))
+        report_error($sformatf("settle window, %s: served early %b, served at the handshake edge %b, refused one edge after %b, refused before the restart %b, expected each",
+                               window_name(kind), early, last_served, first_refused, late));
+    end
+    if (phase_count == phases_before) report_error("settle window: no clk_fwd phase measured");
+    note($sformatf("settle window: shortest clk_fwd phases %0.3f ns high, %0.3f ns low", window_high_ns,
+                   window_low_ns));
+  endtask
+
   // ==========================================================================
   // Test: general mode with a control reset
   // ==========================================================================
@@ -1941,6 +2237,7 @@
     select_clock(1'b1, 1'b1);
     select_clock(1'b0, 1'b0, 1'b1);
     stopped_source_switch();
+    released_on_stopped_source();
 
     // First access after the release: a trace read, which waits for the
     // clearing pass and returns zero
@@ -1975,8 +2272,8 @@
 
   // With clk_b stopped a switch to it cannot finish. A second write returns
   // to clk_a, and SWITCH_DONE is set once, for that write. Both writes are
-  // taken at once only because the core is in reset: out of reset a CLK_SEL
-  // write waits for the core, whose clock stops with the first write.
+  // taken at once only because the core is in reset: out of reset the second
+  // write is refused with SLVERR until the switch settles.
   task automatic stopped_source_switch();
     logic [31:0] status;
 
@@ -2004,6 +2301,100 @@
     phase_hold(1'b0);
   endtask
 
+  // rst_core_n released with clk_b selected and stopped. The core stays in
+  // reset with no clock, but the slave sees it out of reset and refuses every
+  // core access at once. The host's recovery brings the core up on clk_a.
+  task automatic released_on_stopped_source();
+    logic [31:0] status;
+    longint      core_edges;
+    string       what;
+
+    what        = "rst_core_n released on a stopped clk_b";
+    phase_fixed = 1'b0;
+    stop_b      = 1'b1;
+    write_clk_sel(1'b1, 1'b1);
+    @(posedge host_clk);
+    #(3.0);
+    rst_core_n = 1'b1;
+    ctrl_wait(4);
+    core_edges    = core_cycle;
+    refused_count = 0;
+
+    refused_at_once(ADDR_ID, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_STATUS, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_VBW, 1'b1, 32'h0000_4321, what);
+    refused_at_once(ADDR_COEF + 16'd12, 1'b1, ~coef_state[3], what);
+    refused_at_once(ADDR_COEF + 16'd12, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_SEGMENT + 16'd16, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_TRACE + 16'd8, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h1 << CLK_SEL_SWITCH_IE, what);
+    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h1, what);
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL, ", what});
+    check_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_BUSY, MASK_CLK_STATUS, {"CLK_STATUS, ", what});
+    if (core_cycle != core_edges) report_error({what, ": the core clock ran"});
+    if (irq_rises != 0) report_error({what, ": irq rose"});
+
+    // Recovery
+    @(posedge host_clk);
+    #(3.0);
+    rst_core_n = 1'b0;
+    ctrl_wait(2);
+    write_clk_sel(1'b0, 1'b1);
+    what = "recovery on clk_a after rst_core_n was released on a stopped clk_b";
+    await_switch(what, status);
+    check_switch_done(what, status);
+    stop_b = 1'b0;
+    await_core_clock(what);
+    phase_hold(1'b0);
+    note($sformatf("rst_core_n released on a stopped clk_b: %0d core accesses refused at once, core recovered on clk_a",
+                   refused_count));
+  endtask
+
+  // A switch to a stopped clk_b with the core running stops the core clock,
+  // and core accesses are refused at once until the host recovers by the
+  // procedure: rst_core_n, a CLK_SEL write naming clk_a, release. The case
+  // that follows runs on clk_a and is compared with the model.
+  task automatic stopped_switch_recovery();
+    logic [31:0] status;
+    string       what;
+
+    what          = "switch to a stopped clk_b with the core running";
+    phase_fixed   = 1'b0;
+    stop_b        = 1'b1;
+    refused_count = 0;
+    write_clk_sel(1'b1, 1'b0);
+    refused_at_once(ADDR_ID, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_COEF + 16'd28, 1'b1, ~coef_state[7], what);
+    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h0, what);
+    check_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_BUSY, MASK_CLK_STATUS, {"CLK_STATUS, ", what});
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL, ", what});
+
+    // Recovery after the host's time-out
+    @(posedge host_clk);
+    #(3.0);
+    rst_core_n = 1'b0;
+    ctrl_wait(2);
+    write_clk_sel(1'b0, 1'b0);
+    what = "recovery on clk_a with the core in reset";
+    await_switch(what, status);
+    check_switch_done(what, status);
+    clear_switch_done(what);
+    @(posedge clk_a);
+    #(2.7);
+    rst_core_n = 1'b1;
+    stop_b     = 1'b0;
+    await_core_clock(what);
+    phase_hold(1'b0);
+
+    ctrl_wait(2);
+    wait_clearing_done();
+    check_register(ADDR_COEF + 16'd28, coef_state[7], MASK_ALL, "coefficient word 7 after a write refused at once");
+    check_register(ADDR_CLK_SEL, 32'h0, MASK_CLK_SEL, "CLK_SEL after the recovery");
+    check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS after the recovery");
+    note($sformatf("switch to a stopped clk_b with the core running: %0d core accesses refused at once, core recovered on clk_a",
+                   refused_count));
+  endtask
+
   // Coefficient write with rst_core_n falling at an offset from its data
   // handshake. The word may take the new value or keep the old one, and no
   // other word may change. The neighbours are read back at once, and every
@@ -2062,6 +2453,7 @@
     foreach (coef_state[j]) coef_state[j] = coef_data[j];
     check_host_rules();
     resets_mid_sweep();
+    stopped_switch_recovery();
 
     // The case then runs from its start
     write_register(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SWEEP_DONE);
@@ -2378,6 +2770,104 @@
     ctrl_wait(20);
     check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after clk_b restarted");
     if (irq_rises != 0) report_error("irq rose after clk_b restarted");
+
+    stopped_running_source();
+  endtask
+
+  // A selected source that stops while it runs alone cannot be left. The
+  // flags still show clk_b alone, so a core access goes to the bridge and
+  // waits until rst_core_n ends it. A CLK_SEL write naming clk_a is then
+  // taken in core reset, but clk_a cannot start while clk_b's enable is on,
+  // and out of core reset the unsettled switch refuses core accesses at once.
+  // The core clock returns only when clk_b runs again.
+  task automatic stopped_running_source();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          dropped;
+    bit          waited;
+    longint      reset_edge;
+    longint      ended_edges;
+    longint      core_edges;
+    string       what;
+
+    what = "clk_b stopped while it runs alone";
+    select_clock(1'b1);
+    phase_fixed = 1'b0;
+    stop_b      = 1'b1;
+    ctrl_wait(2);
+    core_edges = core_cycle;
+
+    // Core read held until rst_core_n
+    waited = 1'b0;
+    fork
+      axi_read(ADDR_ID, data, response, dropped);
+      begin
+        @(read_address_taken);
+        ctrl_wait(30);
+        waited = read_request && s_axil_rvalid !== 1'b1;
+        @(posedge host_clk);
+        #(3.0);
+        rst_core_n = 1'b0;
+        reset_edge = ctrl_cycle;
+      end
+    join
+    ended_edges = read_done_edge - reset_edge;
+    if (!waited) report_error({what, ": core read answered while the core clock was stopped"});
+    if (dropped || response !== RESP_SLVERR || data !== 0)
+      report_error($sformatf("%s: core read across rst_core_n gave %s, 0x%08h, expected SLVERR", what,
+                             response_name(response), data));
+    else if (ended_edges > AT_ONCE_EDGES + 1)
+      report_error($sformatf("%s: core read ended %0d control edges after rst_core_n fell, expected %0d", what,
+                             ended_edges, AT_ONCE_EDGES + 1));
+
+    // CLK_SEL write naming clk_a, taken in core reset
+    write_clk_sel(1'b0, 1'b1);
+    for (int i = 0; i < 6; i++) begin
+      read_register(ADDR_CLK_STATUS, status);
+      if ((status & MASK_CLK_STATUS) !== ((32'h1 << CLK_STATUS_BUSY) | 32'h1))
+        report_error($sformatf("%s: CLK_STATUS 0x%08h after a write naming clk_a, expected 0x%08h", what,
+                               status & MASK_CLK_STATUS, (32'h1 << CLK_STATUS_BUSY) | 32'h1));
+    end
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL, ", what});
+
+    // Out of core reset, with the switch unsettled
+    @(posedge host_clk);
+    #(3.0);
+    rst_core_n = 1'b1;
+    ctrl_wait(4);
+    refused_count = 0;
+    refused_at_once(ADDR_ID, 1'b0, 32'h0, what);
+    refused_at_once(ADDR_VBW, 1'b1, 32'h0000_1234, what);
+    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h3, what);
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after refused writes, ", what});
+    check_register(ADDR_CLK_STATUS, (32'h1 << CLK_STATUS_BUSY) | 32'h1, MASK_CLK_STATUS,
+                   {"CLK_STATUS after refused writes, ", what});
+    if (core_cycle != core_edges) report_error({what, ": the core clock ran"});
+    if (irq_rises != 0) report_error({what, ": irq rose"});
+
+    // Recovery once clk_b runs again
+    @(posedge host_clk);
+    #(3.0);
+    rst_core_n = 1'b0;
+    ctrl_wait(2);
+    stop_b = 1'b0;
+    what   = "recovery on clk_a after clk_b ran again";
+    await_switch(what, status);
+    check_switch_done(what, status);
+    clear_switch_done(what);
+    @(posedge clk_a);
+    #(2.7);
+    rst_core_n = 1'b1;
+    west_on_b  = 1'b0;
+    await_core_clock(what);
+    phase_hold(1'b0);
+    ctrl_wait(2);
+    wait_clearing_done();
+    check_register(ADDR_ID, ID_VALUE, MASK_ALL, {"ID after the ", what});
+    same_source_write(1'b0, {"SWITCH_IE cleared after the ", what});
+    note($sformatf("clk_b stopped while it ran alone: core read ended %0d edges after rst_core_n fell, %0d core accesses refused at once, core recovered on clk_a",
+                   ended_edges, refused_count));
   endtask
 
   // In test mode scan_clk clocks both domains and the reset pins act directly
@@ -2671,6 +3161,7 @@
       if (test_name == "general") general_after_case();
       if (test_name == "hostread") hostread_after_case();
       if (test_name == "workload") workload_figures();
+      if (test_name == "backtoback") backtoback_after_case();
       if (test_name == "events") begin
         events_switch_resets();
         events_test_mode();
