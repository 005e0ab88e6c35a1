--- a/tb/mannar_dif_tb.sv
+++ b/tb/mannar_dif_tb.sv
@@ -46,6 +46,11 @@
   localparam int          STATUS_ARMED       = 1;
   localparam int          STATUS_CLEARING    = 2;
 
+  localparam int          CLK_SEL_SOURCE     = 0;
+  localparam int          CLK_SEL_SWITCH_IE  = 1;
+  localparam int          CLK_STATUS_BUSY    = 1;
+  localparam int          CLK_STATUS_DONE    = 2;
+
   localparam int          IRQ_SWEEP_DONE     = 0;
   localparam int          IRQ_OVERRUN        = 1;
   localparam int          IRQ_ACLR_FAIL      = 2;
@@ -59,8 +64,9 @@
   localparam logic [31:0] MASK_CTRL          = 32'h0000_0007;
   localparam logic [31:0] MASK_STATUS        = 32'h0000_0007;
   localparam logic [31:0] MASK_IRQ           = 32'h0000_007F;
-  localparam logic [31:0] MASK_CLK_SEL       = 32'h0000_0001;
-  localparam logic [31:0] MASK_CLK_STATUS    = 32'h0000_0003;
+  localparam logic [31:0] MASK_CLK_SEL       = 32'h0000_0003;
+  localparam logic [31:0] MASK_CLK_STATUS    = 32'h0000_0007;
+  localparam logic [31:0] MASK_CLK_SWITCH    = 32'h0000_0003;
   localparam logic [31:0] MASK_RBW           = 32'h0000_01FF;
   localparam logic [31:0] MASK_VBW           = 32'h0000_FFFF;
   localparam logic [31:0] MASK_SETTLE        = 32'h000F_FFFF;
@@ -90,6 +96,7 @@
 
   localparam real WEST_DRIVE_NS  = 1.0;
   localparam real CTRL_DRIVE_NS  = 1.0;
+  localparam real SWITCH_GAP_NS  = 6.0;
 
   // ==========================================================================
   // Clocks and resets
@@ -124,10 +131,14 @@
     end
   end
 
+  // A stopped clk_b stays low and keeps its grid, so it restarts without a
+  // short phase
+  bit stop_b = 1'b0;
+
   initial begin
     #3.3;
     forever begin
-      clk_b = 1'b1;
+      clk_b = !stop_b;
       #(period_b_ns / 2.0);
       clk_b = 1'b0;
       #(period_b_ns / 2.0);
@@ -1055,6 +1066,181 @@
   endtask
 
   // ==========================================================================
+  // Clock select and SWITCH_DONE
+  // ==========================================================================
+
+  // Expected CLK_SEL and SWITCH_DONE
+  logic [1:0] clk_sel_state = 2'b00;
+  bit         done_state    = 1'b0;
+  int         done_errors   = 0;
+
+  function automatic logic [31:0] clk_sel_value();
+    return {30'h0, clk_sel_state};
+  endfunction
+
+  function automatic logic [31:0] clk_status_value();
+    return {29'h0, done_state, 1'b0, clk_sel_state[CLK_SEL_SOURCE]};
+  endfunction
+
+  function automatic void report_done(string message);
+    done_errors++;
+    report_error(message);
+  endfunction
+
+  // irq edges, by the control edge that made them
+  bit      irq_watch     = 1'b0;
+  logic    irq_last      = 1'b0;
+  int      irq_rises     = 0;
+  int      irq_falls     = 0;
+  longint  irq_rise_edge = -1;
+  longint  irq_fall_edge = -1;
+  realtime irq_rise_time = 0.0;
+
+  always @(negedge host_clk) begin
+    if (irq_watch) begin
+      if (irq === 1'b1 && irq_last !== 1'b1) begin
+        irq_rises++;
+        if (irq_rises == 1) begin
+          irq_rise_edge = ctrl_cycle;
+          irq_rise_time = $realtime;
+        end
+      end
+      if (irq !== 1'b1 && irq_last === 1'b1) begin
+        irq_falls++;
+        irq_fall_edge = ctrl_cycle;
+      end
+    end
+    irq_last = irq;
+  end
+
+  function automatic void irq_watch_start();
+    irq_rises     = 0;
+    irq_falls     = 0;
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    irq_last      = irq;
+    irq_watch     = 1'b1;
+  endfunction
+
+  // A switch stops the running source on a falling edge, and the new source
+  // starts two of its own falling edges later, so the first rising edge of
+  // clk_fwd after a low phase longer than either source's shows the new source
+  // running alone at the port
+  realtime fwd_fall_time   = 0.0;
+  realtime fwd_resume_time = -1.0;
+
+  always @(clk_fwd) begin
+    if (clk_fwd === 1'b0) fwd_fall_time = $realtime;
+    else if (clk_fwd === 1'b1 && $realtime - fwd_fall_time > SWITCH_GAP_NS) fwd_resume_time = $realtime;
+  end
+
+  // Control edges of the CLK_SEL write, the last status read that showed the
+  // switch in progress, and the first that showed the selected source alone
+  longint  select_edge  = -1;
+  longint  busy_edge    = -1;
+  longint  settled_edge = -1;
+  bit      irq_at_write = 1'b0;
+  realtime select_time  = 0.0;
+
+  task automatic write_clk_sel(bit use_b, bit ie);
+    if (use_b != clk_sel_state[CLK_SEL_SOURCE]) done_state = 1'b0;
+    clk_sel_state = {ie, use_b};
+    irq_at_write  = (irq === 1'b1);
+    select_time   = $realtime;
+    irq_watch_start();
+    write_register(ADDR_CLK_SEL, clk_sel_value());
+    select_edge = ctrl_cycle;
+    busy_edge   = write_address_edge;
+  endtask
+
+  // A read is decided at the edge after its address handshake, from the state
+  // that the handshake edge left
+  task automatic await_switch(string what, output logic [31:0] status);
+    logic [31:0] expected;
+    expected = {30'h0, 1'b0, clk_sel_state[CLK_SEL_SOURCE]};
+    for (int i = 0; i < 40; i++) begin
+      read_register(ADDR_CLK_STATUS, status);
+      if ((status & MASK_CLK_SWITCH) === expected) begin
+        settled_edge = read_address_edge;
+        return;
+      end
+      busy_edge = read_address_edge;
+      if (status[CLK_STATUS_DONE] !== 1'b0)
+        report_done($sformatf("%s: CLK_STATUS 0x%08h, SWITCH_DONE set while the switch is in progress", what,
+                              status & MASK_CLK_STATUS));
+    end
+    report_fatal($sformatf("%s: CLK_STATUS still 0x%08h after 40 reads, expected 0x%08h", what,
+                           status & MASK_CLK_SWITCH, expected));
+  endtask
+
+  // SWITCH_DONE follows the first settled status by one edge and irq follows
+  // it by one more, so irq rises between three edges after the last busy read
+  // and two after the first settled one. An irq that was high before the write
+  // falls while the write is taken, because the write clears SWITCH_DONE.
+  task automatic check_switch_done(string what, logic [31:0] status);
+    done_state = 1'b1;
+    if (status[CLK_STATUS_DONE] !== 1'b1) read_register(ADDR_CLK_STATUS, status);
+    if ((status & MASK_CLK_STATUS) !== clk_status_value())
+      report_done($sformatf("%s: CLK_STATUS 0x%08h after the switch settled, expected 0x%08h", what,
+                            status & MASK_CLK_STATUS, clk_status_value()));
+    if (irq_at_write && (irq_falls != 1 || irq_fall_edge > select_edge))
+      report_done($sformatf("%s: irq fell %0d times, last at control edge %0d, expected once by edge %0d", what,
+                            irq_falls, irq_fall_edge, select_edge));
+    if (clk_sel_state[CLK_SEL_SWITCH_IE]) begin
+      if (irq_rises != 1 || irq_falls != int'(irq_at_write) || irq !== 1'b1)
+        report_done($sformatf("%s: irq rose %0d and fell %0d times with SWITCH_IE at 1, expected one rise", what,
+                              irq_rises, irq_falls));
+      else if (irq_rise_edge < busy_edge + 3 || irq_rise_edge > settled_edge + 2)
+        report_done($sformatf("%s: irq rose at control edge %0d, expected from %0d to %0d", what, irq_rise_edge,
+                              busy_edge + 3, settled_edge + 2));
+      else if (fwd_resume_time < select_time || irq_rise_time < fwd_resume_time)
+        report_done($sformatf("%s: irq high at %0.3f ns, before the new source's first clk_fwd edge at %0.3f ns", what,
+                              irq_rise_time, fwd_resume_time));
+    end else if (irq_rises != 0 || irq !== 1'b0) begin
+      report_done($sformatf("%s: irq high with SWITCH_IE at 0", what));
+    end
+  endtask
+
+  // A write-one clear is decided at the edge after its address handshake, and
+  // irq falls one edge later
+  task automatic clear_switch_done(string what);
+    logic [31:0] status;
+    bit          irq_high;
+    irq_high = (irq === 1'b1);
+    irq_watch_start();
+    write_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_DONE);
+    done_state = 1'b0;
+    read_register(ADDR_CLK_STATUS, status);
+    if ((status & MASK_CLK_STATUS) !== clk_status_value())
+      report_done($sformatf("%s: CLK_STATUS 0x%08h after the write-one clear, expected 0x%08h", what,
+                            status & MASK_CLK_STATUS, clk_status_value()));
+    if (irq !== 1'b0 || irq_rises != 0)
+      report_done($sformatf("%s: irq high after SWITCH_DONE was cleared", what));
+    else if (irq_high && (irq_falls != 1 || irq_fall_edge != write_address_edge + 2))
+      report_done($sformatf("%s: irq fell at control edge %0d, expected %0d", what, irq_fall_edge,
+                            write_address_edge + 2));
+  endtask
+
+  // Write naming the running source
+  task automatic same_source_write(bit ie, string what);
+    logic [31:0] status;
+    bit          irq_before;
+    bit          irq_after;
+    irq_before = (irq === 1'b1);
+    irq_after  = done_state && ie;
+    write_clk_sel(clk_sel_state[CLK_SEL_SOURCE], ie);
+    ctrl_wait(4);
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, $sformatf("CLK_SEL after a %s", what));
+    read_register(ADDR_CLK_STATUS, status);
+    if ((status & MASK_CLK_STATUS) !== clk_status_value())
+      report_done($sformatf("%s: CLK_STATUS 0x%08h, expected 0x%08h", what, status & MASK_CLK_STATUS,
+                            clk_status_value()));
+    if (irq !== irq_after || irq_rises != int'(!irq_before && irq_after) || irq_falls != int'(irq_before && !irq_after))
+      report_done($sformatf("%s: irq %b after %0d rises and %0d falls, from %b with SWITCH_DONE %b and SWITCH_IE %b",
+                            what, irq, irq_rises, irq_falls, irq_before, done_state, ie));
+  endtask
+
+  // ==========================================================================
   // Start of every run
   // ==========================================================================
 
@@ -1086,13 +1272,19 @@
 
   longint select_cycles = 0;
 
-  task automatic select_clock(bit use_b);
-    longint begin_cycle;
+  // Switch with SWITCH_DONE and irq checks
+  task automatic select_clock(bit use_b, bit ie = 1'b0, bit keep_done = 1'b0);
+    longint      begin_cycle;
+    logic [31:0] status;
+    string       what;
+    what        = $sformatf("switch to %s", source_name(use_b));
     phase_fixed = 1'b0;
     begin_cycle = core_cycle;
-    write_register(ADDR_CLK_SEL, {31'h0, use_b});
-    poll_register(ADDR_CLK_STATUS, {31'h0, use_b}, MASK_CLK_STATUS, 40, "clock switch");
+    write_clk_sel(use_b, ie);
+    await_switch(what, status);
     select_cycles = core_cycle - begin_cycle;
+    check_switch_done(what, status);
+    if (!keep_done) clear_switch_done(what);
     west_on_b = use_b;
     repeat (4) @(posedge clk_fwd);
     phase_hold(use_b);
@@ -1138,8 +1330,10 @@
 
   bit     switch_clock;
   bit     switch_from;
+  bit     switch_ie;
   bit     switch_open = 1'b0;
   int     switches    = 0;
+  int     switch_done_errors;
   longint start_cycle = 0;
 
   function automatic string source_name(bit use_b);
@@ -1147,15 +1341,19 @@
   endfunction
 
   // The phase window of a switch runs from its CLK_SEL write to the end of
-  // the checks of the sweep after it
+  // the checks of the sweep after it. Every second switch sets SWITCH_IE. The
+  // switch before the sweep of refused writes keeps SWITCH_DONE set, with
+  // SWITCH_IE at 0, until it is cleared in that sweep.
   task automatic hook_before(int sweep);
     if (test_name == "switch" && sweep > 0) begin
       if (case_has_clocks) switch_clock = clock_data[sweep][0];
       else switch_clock = ~switch_clock;
       if (switch_clock != west_on_b) begin
-        switch_from = west_on_b;
+        switch_from        = west_on_b;
+        switch_ie          = (switches % 2 == 1) && sweep != switch_check_sweep;
+        switch_done_errors = done_errors;
         phase_window_start();
-        select_clock(switch_clock);
+        select_clock(switch_clock, switch_ie, sweep == switch_check_sweep);
         switches++;
         switch_open = 1'b1;
       end
@@ -1170,17 +1368,28 @@
         report_error($sformatf("switch %0d: the trace of sweep %0d was not compared", switches, sweep));
       if (window_high_ns > 1.0e8 || window_low_ns > 1.0e8)
         report_error($sformatf("switch %0d: no clk_fwd phase of both levels measured", switches));
-      $display("SWITCH %0d from=%s to=%s sweep=%0d cycles=%0d high_ns=%0.3f low_ns=%0.3f compare=%s", switches,
-               source_name(switch_from), source_name(west_on_b), sweep, select_cycles, window_high_ns,
-               window_low_ns, (trace_wrong == 0) ? "pass" : "fail");
+      $display("SWITCH %0d from=%s to=%s sweep=%0d cycles=%0d high_ns=%0.3f low_ns=%0.3f compare=%s switch_ie=%0d switch_done=%s",
+               switches, source_name(switch_from), source_name(west_on_b), sweep, select_cycles, window_high_ns,
+               window_low_ns, (trace_wrong == 0) ? "pass" : "fail", switch_ie,
+               (done_errors == switch_done_errors) ? "pass" : "fail");
     end
   endtask
 
+  // A refused CLK_SEL write changes neither field, whichever it names. With
+  // SWITCH_DONE set and SWITCH_IE at 0, a field taken by mistake shows at
+  // CLK_SEL, CLK_STATUS or irq.
+  task automatic refused_selects(string what);
+    irq_watch_start();
+    write_expect(ADDR_CLK_SEL, {30'h0, ~clk_sel_state}, RESP_SLVERR);
+    write_expect(ADDR_CLK_SEL, {30'h0, ~clk_sel_state[CLK_SEL_SWITCH_IE], clk_sel_state[CLK_SEL_SOURCE]},
+                 RESP_SLVERR);
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after a refused write ", what});
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after a refused write ", what});
+    if (irq_rises != 0) report_error({"irq rose after a refused CLK_SEL write ", what});
+  endtask
+
   task automatic hook_armed(int sweep);
-    if (test_name == "switch" && sweep == switch_check_sweep) begin
-      write_expect(ADDR_CLK_SEL, {31'h0, ~west_on_b}, RESP_SLVERR);
-      check_register(ADDR_CLK_SEL, {31'h0, west_on_b}, MASK_CLK_SEL, "CLK_SEL after a refused write while armed");
-    end
+    if (test_name == "switch" && sweep == switch_check_sweep) refused_selects("while armed");
     if (test_name == "events" && sweep == 0) late_beats(sweep);
   endtask
 
@@ -1194,9 +1403,8 @@
     if (test_name == "switch" && sweep == switch_check_sweep) begin
       wait (beats_driven > sweep_first_beat[sweep]);
       ctrl_wait(1);
-      write_expect(ADDR_CLK_SEL, {31'h0, ~west_on_b}, RESP_SLVERR);
-      check_register(ADDR_CLK_SEL, {31'h0, west_on_b}, MASK_CLK_SEL, "CLK_SEL after a refused write in a sweep");
-      check_register(ADDR_CLK_STATUS, {31'h0, west_on_b}, MASK_CLK_STATUS, "CLK_STATUS in a sweep");
+      refused_selects("in a sweep");
+      if (done_state) clear_switch_done($sformatf("switch %0d, cleared in a sweep", switches));
     end
     if (test_name == "general" && sweep == 0) begin
       wait (beats_driven >= half);
@@ -1397,9 +1605,129 @@
     if (switches != 20) report_error($sformatf("%0d switches, expected 20", switches));
     if (cycles >= 50000) report_error($sformatf("switch test took %0d core cycles, limit 50000", cycles));
     if (pulse < PULSE_LIMIT_NS) report_error($sformatf("shortest clk_fwd phase %0.3f ns", pulse));
+    switch_done_cases();
     compare_trace(sweep_total - 1, 0, POINTS - 1);
   endtask
 
+  // A switch with SWITCH_IE at 0 leaves SWITCH_DONE set. The next switch sets
+  // SWITCH_IE and clears SWITCH_DONE as its write is taken, so irq must wait
+  // for the new source. A write that names the running source changes irq
+  // only through SWITCH_IE.
+  task automatic switch_done_cases();
+    bit source;
+    source = clk_sel_state[CLK_SEL_SOURCE];
+    same_source_write(1'b1, "write naming the running source, SWITCH_DONE clear");
+    select_clock(~source, 1'b0, 1'b1);
+    write_register(ADDR_CLK_STATUS, ~(32'h1 << CLK_STATUS_DONE));
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after a write with bit 2 at 0");
+    partial_strobe_writes();
+    same_source_write(1'b0, "write naming the running source, SWITCH_DONE set");
+    select_clock(source, 1'b1, 1'b1);
+    same_source_write(1'b1, "write naming the running source, SWITCH_DONE and SWITCH_IE set");
+    same_source_write(1'b0, "write naming the running source, SWITCH_IE cleared");
+    clear_switch_done("write-one clear with SWITCH_IE at 0");
+    clear_offsets();
+  endtask
+
+  // Writes with a partial strobe are refused and change neither register
+  task automatic partial_strobe_writes();
+    logic [1:0] response;
+    bit         dropped;
+    axi_write(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_DONE, 4'b0001, response, dropped);
+    if (dropped || response !== RESP_SLVERR)
+      report_error($sformatf("CLK_STATUS write with wstrb 0001 gave %s", response_name(response)));
+    axi_write(ADDR_CLK_SEL, {30'h0, ~clk_sel_state}, 4'b0001, response, dropped);
+    if (dropped || response !== RESP_SLVERR)
+      report_error($sformatf("CLK_SEL write with wstrb 0001 gave %s", response_name(response)));
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, "CLK_SEL after a partial-strobe write");
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after a partial-strobe write");
+  endtask
+
+  // Write-one clears around the set of SWITCH_DONE. A CLK_SEL write is
+  // answered only a few edges before its switch settles, too late for a clear
+  // to reach the set, so each trial switches to a stopped clk_b and presents
+  // the clear at an offset from the clock's restart. irq rises one edge after
+  // the set and gives its edge. A clear decided up to that edge leaves the bit
+  // set, and a later one clears it and takes irq low one edge after. The first
+  // trial has no clear and measures the edges from restart to set.
+  task automatic clear_offsets();
+    int          settle_edges;
+    int          landed [3];
+    int          offset;
+    int          restart_wait;
+    int          clear_wait;
+    longint      restart_edge;
+    longint      set_edge;
+    longint      clear_edge;
+    logic [31:0] status;
+    string       what;
+
+    foreach (landed[i]) landed[i] = 0;
+    settle_edges = 0;
+    for (int trial = 0; trial <= 12; trial++) begin
+      offset = (trial + 1) / 2 - 4;
+      what   = (trial == 0) ? "switch to a stopped clk_b without a clear" :
+               $sformatf("clear aimed %0d edges from the set", offset);
+      if (clk_sel_state[CLK_SEL_SOURCE]) select_clock(1'b0);
+      phase_fixed = 1'b0;
+      stop_b      = 1'b1;
+      write_clk_sel(1'b1, 1'b1);
+
+      clear_wait   = settle_edges + offset - 4;
+      restart_wait = (clear_wait < 0) ? -clear_wait : 0;
+      if (clear_wait < 0) clear_wait = 0;
+      clear_edge = -1;
+      fork
+        begin
+          ctrl_wait(restart_wait + 2);
+          stop_b       = 1'b0;
+          restart_edge = ctrl_cycle;
+        end
+        begin
+          if (trial > 0) begin
+            ctrl_wait(clear_wait + 2);
+            write_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_DONE);
+            clear_edge = write_address_edge + 1;
+          end
+        end
+      join
+      poll_register(ADDR_CLK_STATUS, 32'h1, MASK_CLK_SWITCH, 40, what);
+      ctrl_wait(4);
+      read_register(ADDR_CLK_STATUS, status);
+      set_edge = irq_rise_edge - 1;
+
+      if (irq_rises == 0) begin
+        report_done($sformatf("%s: irq never rose, clear decided at control edge %0d", what, clear_edge));
+        done_state = status[CLK_STATUS_DONE];
+      end else begin
+        done_state = (trial == 0) || (clear_edge <= set_edge);
+        if (trial == 0) settle_edges = int'(set_edge - restart_edge);
+        else if (clear_edge < set_edge) landed[0]++;
+        else if (clear_edge == set_edge) landed[1]++;
+        else landed[2]++;
+        if ((status & MASK_CLK_STATUS) !== clk_status_value())
+          report_done($sformatf("%s: CLK_STATUS 0x%08h with the clear decided %0d edges from the set, expected 0x%08h",
+                                what, status & MASK_CLK_STATUS, clear_edge - set_edge, clk_status_value()));
+        if (irq_rises != 1 || irq !== done_state || (done_state && irq_falls != 0) ||
+            (!done_state && (irq_falls != 1 || irq_fall_edge != clear_edge + 1)))
+          report_done($sformatf("%s: irq %b after %0d rises and %0d falls (at edge %0d), clear at %0d, set at %0d",
+                                what, irq, irq_rises, irq_falls, irq_fall_edge, clear_edge, set_edge));
+        if (trial == 0)
+          note($sformatf("%s: SWITCH_DONE set %0d control edges after clk_b restarted", what, settle_edges));
+        else
+          note($sformatf("%s: decided %0d edges from it, SWITCH_DONE %0d", what, clear_edge - set_edge,
+                         status[CLK_STATUS_DONE]));
+      end
+      if (done_state) clear_switch_done(what);
+    end
+    if (landed[0] == 0 || landed[1] == 0 || landed[2] == 0)
+      report_done($sformatf("clears decided before, in and after the set's cycle: %0d, %0d and %0d, expected each",
+                            landed[0], landed[1], landed[2]));
+    west_on_b = 1'b1;
+    repeat (4) @(posedge clk_fwd);
+    phase_hold(1'b1);
+  endtask
+
   // ==========================================================================
   // Test: general mode with a control reset
   // ==========================================================================
@@ -1576,6 +1904,7 @@
     repeat (5) @(posedge host_clk);
     release_control_with_read(ADDR_VBW, 32'h2468, MASK_VBW, "idle control reset");
     check_register(ADDR_CLK_SEL, 32'h0, MASK_CLK_SEL, "CLK_SEL after the control reset");
+    check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS after the control reset");
   endtask
 
   // Mid-sweep core reset
@@ -1607,9 +1936,11 @@
     check_register(ADDR_CLK_SEL, 32'h0, MASK_CLK_SEL, "CLK_SEL in the core reset");
     check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS in the core reset");
 
-    // The core clock may be switched while the core is in reset
-    select_clock(1'b1);
-    select_clock(1'b0);
+    // The core clock may be switched while the core is in reset, and
+    // SWITCH_DONE set and cleared
+    select_clock(1'b1, 1'b1);
+    select_clock(1'b0, 1'b0, 1'b1);
+    stopped_source_switch();
 
     // First access after the release: a trace read, which waits for the
     // clearing pass and returns zero
@@ -1625,6 +1956,14 @@
     check_register(ADDR_STATUS, 32'h0, MASK_STATUS, "STATUS after a trace read that waited for the clearing pass");
 
     check_reset_values();
+
+    // A core reset alone leaves the clock select and SWITCH_DONE
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, "CLK_SEL after the core reset");
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after the core reset");
+    if (irq !== 1'b1) report_error("irq low after the core reset with SWITCH_DONE and SWITCH_IE set");
+    clear_switch_done("after the core reset");
+    same_source_write(1'b0, "SWITCH_IE cleared after the core reset");
+
     wait (!driver_busy);
     ctrl_wait(40);
     check_register(ADDR_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after beats with nothing armed");
@@ -1634,6 +1973,37 @@
     sweeps_since_reset = 0;
   endtask
 
+  // With clk_b stopped a switch to it cannot finish. A second write returns
+  // to clk_a, and SWITCH_DONE is set once, for that write. Both writes are
+  // taken at once only because the core is in reset: out of reset a CLK_SEL
+  // write waits for the core, whose clock stops with the first write.
+  task automatic stopped_source_switch();
+    logic [31:0] status;
+
+    phase_fixed = 1'b0;
+    stop_b      = 1'b1;
+    write_clk_sel(1'b1, 1'b1);
+    for (int i = 0; i < 8; i++) begin
+      read_register(ADDR_CLK_STATUS, status);
+      if ((status & MASK_CLK_STATUS) !== (32'h1 << CLK_STATUS_BUSY))
+        report_error($sformatf("switch to a stopped clk_b: CLK_STATUS 0x%08h, expected 0x%08h",
+                               status & MASK_CLK_STATUS, 32'h1 << CLK_STATUS_BUSY));
+    end
+    if (irq_rises != 0) report_error("irq rose while a stopped clk_b held the switch");
+
+    write_clk_sel(1'b0, 1'b1);
+    await_switch("return to clk_a from a stopped clk_b", status);
+    check_switch_done("return to clk_a from a stopped clk_b", status);
+    stop_b = 1'b0;
+    ctrl_wait(20);
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after clk_b restarted");
+    if (irq_rises != 1 || irq_falls != 0 || irq !== 1'b1)
+      report_error($sformatf("return from a stopped clk_b: irq rose %0d and fell %0d times, expected one rise",
+                             irq_rises, irq_falls));
+    repeat (4) @(posedge clk_fwd);
+    phase_hold(1'b0);
+  endtask
+
   // Coefficient write with rst_core_n falling at an offset from its data
   // handshake. The word may take the new value or keep the old one, and no
   // other word may change. The neighbours are read back at once, and every
@@ -1945,6 +2315,71 @@
     write_register(ADDR_IRQ_STATUS, IRQ_ALL);
   endtask
 
+  // Control reset alone, while idle
+  task automatic control_reset_alone(string what);
+    @(posedge host_clk);
+    #(3.0);
+    rst_ctrl_n = 1'b0;
+    repeat (6) @(posedge host_clk);
+    irq_watch_start();
+    release_control_with_read(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, what);
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after the ", what});
+    ctrl_wait(10);
+    if (irq !== (done_state && clk_sel_state[CLK_SEL_SWITCH_IE]) || irq_rises != int'(irq === 1'b1) || irq_falls != 0)
+      report_error($sformatf("%s: irq %b after %0d rises and %0d falls, with SWITCH_DONE %b and SWITCH_IE %b", what,
+                             irq, irq_rises, irq_falls, done_state, clk_sel_state[CLK_SEL_SWITCH_IE]));
+  endtask
+
+  // Both pins cut clk_b's enable at once, so the phase checks pause over them
+  task automatic both_resets(string what);
+    phase_on = 1'b0;
+    @(posedge host_clk);
+    #(3.0);
+    rst_core_n = 1'b0;
+    rst_ctrl_n = 1'b0;
+    repeat (6) @(posedge host_clk);
+    clk_sel_state = 2'b00;
+    done_state    = 1'b0;
+    west_on_b     = 1'b0;
+    irq_watch_start();
+    #(5.3);
+    rst_ctrl_n = 1'b1;
+    @(posedge clk_a);
+    #(2.1);
+    rst_core_n = 1'b1;
+    repeat (6) @(posedge clk_fwd);
+    phase_start();
+    phase_hold(1'b0);
+    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after ", what});
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after ", what});
+    ctrl_wait(20);
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS 20 cycles after ", what});
+    if (irq_rises != 0) report_error({"irq rose after ", what});
+    wait_clearing_done();
+  endtask
+
+  // SWITCH_IE, SWITCH_DONE and CLK_SEL are kept by a control reset alone and
+  // reset by both pins together, and no reset release sets SWITCH_DONE, not
+  // even one that ends a switch in progress
+  task automatic events_switch_resets();
+    select_clock(1'b1);
+    same_source_write(1'b1, "SWITCH_IE set on the running clk_b");
+    control_reset_alone("control reset with clk_b selected");
+    select_clock(1'b0, 1'b1, 1'b1);
+    control_reset_alone("control reset with SWITCH_DONE and SWITCH_IE set");
+    select_clock(1'b1, 1'b1, 1'b1);
+    both_resets("both resets with SWITCH_DONE and SWITCH_IE set");
+
+    phase_fixed = 1'b0;
+    stop_b      = 1'b1;
+    write_clk_sel(1'b1, 1'b1);
+    both_resets("both resets in a switch to a stopped clk_b");
+    stop_b = 1'b0;
+    ctrl_wait(20);
+    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after clk_b restarted");
+    if (irq_rises != 0) report_error("irq rose after clk_b restarted");
+  endtask
+
   // In test mode scan_clk clocks both domains and the reset pins act directly
   task automatic events_test_mode();
     logic [31:0] data;
@@ -2236,7 +2671,10 @@
       if (test_name == "general") general_after_case();
       if (test_name == "hostread") hostread_after_case();
       if (test_name == "workload") workload_figures();
-      if (test_name == "events") events_test_mode();
+      if (test_name == "events") begin
+        events_switch_resets();
+        events_test_mode();
+      end
     end
 
     // Verdict, after every queued report is out
