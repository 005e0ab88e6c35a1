// ============================================================================
// mannar_dif_tb.sv
// Self-checking top-level testbench of Mannar-DIF
// ============================================================================

`timescale 1ns/1ps

module mannar_dif_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS    = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] ADDR_CLK_SEL       = 16'h0014;
  localparam logic [15:0] ADDR_CLK_STATUS    = 16'h0018;
  localparam logic [15:0] ADDR_RBW           = 16'h0020;
  localparam logic [15:0] ADDR_VBW           = 16'h0024;
  localparam logic [15:0] ADDR_SETTLE        = 16'h0028;
  localparam logic [15:0] ADDR_DETECT        = 16'h002C;
  localparam logic [15:0] ADDR_CPOWER        = 16'h0030;
  localparam logic [15:0] ADDR_SWEEP_COUNT   = 16'h0040;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0044;
  localparam logic [15:0] ADDR_POINT_COUNT   = 16'h0048;
  localparam logic [15:0] ADDR_ACLR_FAIL     = 16'h0050;
  localparam logic [15:0] ADDR_MASK_FAIL     = 16'h0054;
  localparam logic [15:0] ADDR_RESULT        = 16'h0080;
  localparam logic [15:0] ADDR_COEF          = 16'h1000;
  localparam logic [15:0] ADDR_SEGMENT       = 16'h2000;
  localparam logic [15:0] ADDR_TRACE         = 16'h8000;

  localparam logic [31:0] ID_VALUE           = 32'h4D44_4946;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  localparam logic [31:0] CTRL_ENABLE        = 32'h1;
  localparam logic [31:0] CTRL_SINGLE        = 32'h2;
  localparam logic [31:0] CTRL_CLEAR         = 32'h4;

  localparam int          STATUS_ACTIVE      = 0;
  localparam int          STATUS_ARMED       = 1;
  localparam int          STATUS_CLEARING    = 2;

  localparam int          CLK_SEL_SOURCE     = 0;
  localparam int          CLK_SEL_SWITCH_IE  = 1;
  localparam int          CLK_STATUS_BUSY    = 1;
  localparam int          CLK_STATUS_DONE    = 2;

  localparam int          IRQ_SWEEP_DONE     = 0;
  localparam int          IRQ_OVERRUN        = 1;
  localparam int          IRQ_ACLR_FAIL      = 2;
  localparam int          IRQ_MASK_FAIL      = 3;
  localparam int          IRQ_LATE           = 4;
  localparam int          IRQ_POINTS_LOST    = 5;
  localparam int          IRQ_TABLE_ERR      = 6;
  localparam logic [31:0] IRQ_ALL            = 32'h7F;

  // Field masks of the registers
  localparam logic [31:0] MASK_CTRL          = 32'h0000_0007;
  localparam logic [31:0] MASK_STATUS        = 32'h0000_0007;
  localparam logic [31:0] MASK_IRQ           = 32'h0000_007F;
  localparam logic [31:0] MASK_CLK_SEL       = 32'h0000_0003;
  localparam logic [31:0] MASK_CLK_STATUS    = 32'h0000_0007;
  localparam logic [31:0] MASK_CLK_SWITCH    = 32'h0000_0003;
  localparam logic [31:0] MASK_RBW           = 32'h0000_01FF;
  localparam logic [31:0] MASK_VBW           = 32'h0000_FFFF;
  localparam logic [31:0] MASK_SETTLE        = 32'h000F_FFFF;
  localparam logic [31:0] MASK_DETECT        = 32'h0000_00F3;
  localparam logic [31:0] MASK_CPOWER        = 32'h0000_0001;
  localparam logic [31:0] MASK_COUNT         = 32'h0000_FFFF;
  localparam logic [31:0] MASK_POINT_COUNT   = 32'h0000_07FF;
  localparam logic [31:0] MASK_ALL           = 32'hFFFF_FFFF;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int  MAX_SWEEPS     = 32;
  localparam int  MAX_BEATS      = 262144;
  localparam int  MAX_VIDEO      = 262144;
  localparam int  POINTS         = 1024;
  localparam int  LATENCY_LIMIT  = 22;
  localparam real PULSE_LIMIT_NS = 4.0;
  localparam int  AXI_TIMEOUT    = 4000;
  localparam int  MAX_RECORDS    = 8192;

  // A trace read issued this many core edges after its point's video beat
  // must return the updated point. The specification gives no bound on the
  // update pipeline, so the margin is generous.
  localparam int  UPDATE_BOUND   = 40;

  localparam real WEST_DRIVE_NS  = 1.0;
  localparam real CTRL_DRIVE_NS  = 1.0;
  localparam real SWITCH_GAP_NS  = 6.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real period_a_ns    = 8.138;
  real period_b_ns    = 10.0;
  real period_ctrl_ns = 16.276;
  real period_scan_ns = 40.0;

  logic clk_a      = 1'b0;
  logic clk_b      = 1'b0;
  logic clk_ctrl   = 1'b0;
  logic scan_clk   = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ctrl_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_a_ns));
    void'($value$plusargs("ctrl_ns=%f", period_ctrl_ns));
  end

  // The control clock starts a quarter of a clk_a cycle off its edges, so the
  // two never share a time step at the nominal 2:1 ratio.
  initial begin
    #1.7;
    forever begin
      clk_a = 1'b1;
      #(period_a_ns / 2.0);
      clk_a = 1'b0;
      #(period_a_ns / 2.0);
    end
  end

  // A stopped clk_b stays low and keeps its grid, so it restarts without a
  // short phase
  bit stop_b = 1'b0;

  initial begin
    #3.3;
    forever begin
      clk_b = !stop_b;
      #(period_b_ns / 2.0);
      clk_b = 1'b0;
      #(period_b_ns / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_ctrl = 1'b1;
      #(period_ctrl_ns / 2.0);
      clk_ctrl = 1'b0;
      #(period_ctrl_ns / 2.0);
    end
  end

  initial begin
    #7.1;
    forever begin
      scan_clk = 1'b1;
      #(period_scan_ns / 2.0);
      scan_clk = 1'b0;
      #(period_scan_ns / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        if_tvalid      = 1'b0;
  logic [31:0] if_tdata       = '0;
  logic [1:0]  if_tuser       = '0;

  logic        clk_fwd;
  logic        vid_valid;
  logic [15:0] vid_data;
  logic [7:0]  vid_rate;
  logic [1:0]  vid_user;

  logic [15:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [15:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic        irq;

  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  mannar_dif dut (.*);

  // The control domain runs on scan_clk in test mode, and the host with it
  logic host_clk;

  assign host_clk = test_mode ? scan_clk : clk_ctrl;

  // ==========================================================================
  // Messages and watchdog
  // ==========================================================================

  int    error_count  = 0;
  int    error_limit  = 20;
  bit    bench_failed = 1'b0;
  bit    fatal_seen   = 1'b0;
  string messages [$];
  int    posted       = 0;
  int    printed      = 0;

  // Reports are queued and printed by one process, so a report costs little
  // code at each of its many call sites.
  function automatic void note(string message);
    messages.push_back(message);
    posted++;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    note({"ERROR  ", message});
  endfunction

  function automatic void report_fatal(string message);
    error_count++;
    fatal_seen = 1'b1;
    note({"FATAL  ", message});
  endfunction

  initial begin
    forever begin
      wait (posted != printed);
      while (messages.size() > 0) begin
        $display("%12.3f ns  %s", $realtime, messages.pop_front());
        printed++;
      end
      if (!bench_failed && (fatal_seen || error_count >= error_limit)) begin
        bench_failed = 1'b1;
        if (!fatal_seen) $display("%12.3f ns  stopped after %0d errors", $realtime, error_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  real watchdog_us = 0.0;

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    report_fatal($sformatf("watchdog expired after %0.0f us", watchdog_us));
  end

  // ==========================================================================
  // Cycle counters
  // ==========================================================================

  // Both counters are read only after a drive delay or at a falling edge, so
  // the order of processes within the rising edge does not matter.
  longint core_cycle = 0;
  longint ctrl_cycle = 0;

  always @(posedge clk_fwd) core_cycle = core_cycle + 1;

  always @(posedge host_clk) ctrl_cycle = ctrl_cycle + 1;

  task automatic ctrl_wait(int cycles);
    repeat (cycles) @(posedge host_clk);
    #(CTRL_DRIVE_NS);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_name;
  logic [31:0] case_info     [0:7];
  logic [31:0] coef_data     [0:255];
  logic [31:0] segment_data  [0:127];
  logic [31:0] settings_data [0:8*MAX_SWEEPS-1];
  logic [63:0] beat_data     [0:MAX_BEATS-1];
  logic [31:0] video_data    [0:MAX_VIDEO-1];
  logic [31:0] trace_data    [0:2048*MAX_SWEEPS-1];
  logic [31:0] result_data   [0:40*MAX_SWEEPS-1];
  logic [31:0] clock_data    [0:MAX_SWEEPS-1];

  int sweep_total;
  int beat_total;
  int video_total;
  bit flag_back_to_back;
  bit flag_trace_every;
  bit flag_results;
  bit case_clock_b;
  bit case_has_clocks;

  int sweep_first_beat  [MAX_SWEEPS];
  int sweep_beat_count  [MAX_SWEEPS];
  int sweep_video_first [MAX_SWEEPS];
  int sweep_video_count [MAX_SWEEPS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_file(string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  function automatic logic [31:0] setting(int sweep, int index);
    return settings_data[8 * sweep + index];
  endfunction

  function automatic int sweep_cps(int sweep);
    int cps;
    cps = int'(setting(sweep, 0) & 32'hFF);
    if (cps < 4) cps = 4;
    if (cps > 128) cps = 128;
    return cps;
  endfunction

  function automatic bit sweep_cpower(int sweep);
    return setting(sweep, 4)[0];
  endfunction

  // A short file leaves the sentinel in its last word. Words that may hold
  // any value are loaded twice with different sentinels.
  task automatic load_case(string name);
    string files [8];
    int    video_sum;
    int    beat_next;

    case_name = name;
    files = '{"case.hex", "coef.hex", "segments.hex", "settings.hex", "beats.hex", "video.hex",
              "trace.hex", "results.hex"};
    foreach (files[i]) begin
      if (!file_exists(case_file(files[i]))) begin
        report_fatal($sformatf("missing case file %s", case_file(files[i])));
        return;
      end
    end

    // Header
    foreach (case_info[i]) case_info[i] = 32'hDEAD_BEEF;
    $readmemh(case_file("case.hex"), case_info);
    if (case_info[5] !== 0 || case_info[6] !== 0 || case_info[7] !== 0) begin
      report_fatal("case.hex does not hold eight words with words 5 to 7 at zero");
      return;
    end
    sweep_total       = int'(case_info[0]);
    beat_total        = int'(case_info[1]);
    video_total       = int'(case_info[2]);
    flag_back_to_back = case_info[3][1];
    flag_trace_every  = case_info[3][2];
    flag_results      = case_info[3][3];
    case_clock_b      = case_info[4][0];
    if (sweep_total < 1 || sweep_total > MAX_SWEEPS || beat_total < 1 || beat_total > MAX_BEATS ||
        video_total < 1 || video_total > MAX_VIDEO) begin
      report_fatal($sformatf("case %s is outside the bench limits (%0d sweeps, %0d beats, %0d video)",
                             name, sweep_total, beat_total, video_total));
      return;
    end

    // Memories
    coef_data[255] = 32'hDEAD_BEEF;
    $readmemh(case_file("coef.hex"), coef_data);
    if (coef_data[255] === 32'hDEAD_BEEF) begin
      coef_data[255] = 32'h0BAD_F00D;
      $readmemh(case_file("coef.hex"), coef_data);
      if (coef_data[255] === 32'h0BAD_F00D) report_fatal("coef.hex is short");
    end
    segment_data[127] = 32'hDEAD_BEEF;
    $readmemh(case_file("segments.hex"), segment_data);
    if (segment_data[127] === 32'hDEAD_BEEF) begin
      segment_data[127] = 32'h0BAD_F00D;
      $readmemh(case_file("segments.hex"), segment_data);
      if (segment_data[127] === 32'h0BAD_F00D) report_fatal("segments.hex is short");
    end

    // Settings and sweep layout
    settings_data[8 * sweep_total - 1] = 32'hDEAD_BEEF;
    $readmemh(case_file("settings.hex"), settings_data, 0, 8 * sweep_total - 1);
    if (settings_data[8 * sweep_total - 1] === 32'hDEAD_BEEF) report_fatal("settings.hex is short");
    video_sum = 0;
    beat_next = 0;
    for (int k = 0; k < sweep_total; k++) begin
      sweep_first_beat[k]  = int'(setting(k, 5));
      sweep_beat_count[k]  = int'(setting(k, 6));
      sweep_video_count[k] = int'(setting(k, 7));
      sweep_video_first[k] = video_sum;
      video_sum += sweep_video_count[k];
      if (sweep_first_beat[k] != beat_next || sweep_beat_count[k] < 1)
        report_fatal($sformatf("settings.hex: sweep %0d does not follow on from the one before", k));
      beat_next = sweep_first_beat[k] + sweep_beat_count[k];
    end
    if (beat_next != beat_total || video_sum != video_total)
      report_fatal("settings.hex does not add up to the totals of case.hex");

    // Stimulus and expected outputs
    beat_data[beat_total - 1] = {16'hDEAD, 48'h0};
    $readmemh(case_file("beats.hex"), beat_data, 0, beat_total - 1);
    if (beat_data[beat_total - 1][63:48] === 16'hDEAD) report_fatal("beats.hex is short");
    video_data[video_total - 1] = 32'hDEAD_BEEF;
    $readmemh(case_file("video.hex"), video_data, 0, video_total - 1);
    if (video_data[video_total - 1][31:26] !== 0) report_fatal("video.hex is short or malformed");
    trace_data[2048 * sweep_total - 1] = 32'hDEAD_BEEF;
    $readmemh(case_file("trace.hex"), trace_data, 0, 2048 * sweep_total - 1);
    if (trace_data[2048 * sweep_total - 1] === 32'hDEAD_BEEF) begin
      trace_data[2048 * sweep_total - 1] = 32'h0BAD_F00D;
      $readmemh(case_file("trace.hex"), trace_data, 0, 2048 * sweep_total - 1);
      if (trace_data[2048 * sweep_total - 1] === 32'h0BAD_F00D) report_fatal("trace.hex is short");
    end
    result_data[40 * sweep_total - 1] = 32'hDEAD_BEEF;
    $readmemh(case_file("results.hex"), result_data, 0, 40 * sweep_total - 1);
    if (result_data[40 * sweep_total - 1] !== 0) report_fatal("results.hex is short or malformed");

    // Clock of each sweep, where the case gives one
    case_has_clocks = file_exists(case_file("clocks.hex"));
    if (case_has_clocks) begin
      clock_data[sweep_total - 1] = 32'hDEAD_BEEF;
      $readmemh(case_file("clocks.hex"), clock_data, 0, sweep_total - 1);
      if (clock_data[sweep_total - 1][31:1] !== 0) report_fatal("clocks.hex is short or malformed");
    end

    note($sformatf("case %s: %0d sweeps, %0d beats, %0d video beats, flags %b, clock %s",
                   name, sweep_total, beat_total, video_total, case_info[3][3:0],
                   case_clock_b ? "clk_b" : "clk_a"));
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     bus_checks     = 1'b0;
  bit     write_pending  = 1'b0;
  bit     write_accepted = 1'b0;
  bit     read_accepted  = 1'b0;
  longint write_address_edge;
  longint write_done_edge;
  longint read_address_edge;
  longint read_done_edge;
  longint read_address_core;
  longint read_data_core;
  event   write_data_taken;
  event   read_address_taken;

  task automatic ctrl_step();
    @(posedge host_clk);
    #(CTRL_DRIVE_NS);
  endtask

  // One process serves each channel, so the transaction code exists once
  // however many places call it. Inputs change one drive delay after a rising
  // edge of clk_ctrl and outputs are sampled at the falling edge, so a
  // handshake seen at a falling edge completes at the next rising edge.
  bit          write_request  = 1'b0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_dropped;
  bit          read_request   = 1'b0;
  int          response_stall = 0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_dropped;

  initial begin
    bit address_taken;
    bit data_taken;
    int waited;
    int stalled;

    forever begin
      wait (write_request);
      write_response = 2'b11;
      write_dropped  = 1'b0;
      ctrl_step();
      s_axil_awaddr  = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata   = write_data;
      s_axil_wstrb   = write_strobe;
      s_axil_wvalid  = 1'b1;
      s_axil_bready  = (response_stall == 0);
      write_pending  = 1'b1;
      write_accepted = 1'b0;

      // Address and data
      waited = 0;
      while (!write_dropped && (s_axil_awvalid || s_axil_wvalid)) begin
        @(negedge host_clk);
        if (!rst_ctrl_n) begin
          write_dropped = 1'b1;
        end else begin
          address_taken = s_axil_awvalid && s_axil_awready;
          data_taken    = s_axil_wvalid && s_axil_wready;
          if (s_axil_awvalid && s_axil_wvalid && address_taken != data_taken)
            report_error($sformatf("write 0x%04h: awready and wready do not rise together", write_address));
          waited++;
          if (waited > AXI_TIMEOUT) report_fatal($sformatf("write 0x%04h: no address or data handshake", write_address));
          ctrl_step();
          if (address_taken) begin
            s_axil_awvalid     = 1'b0;
            write_address_edge = ctrl_cycle;
          end
          if (data_taken) s_axil_wvalid = 1'b0;
          if (!s_axil_awvalid && !s_axil_wvalid) begin
            write_accepted = 1'b1;
            -> write_data_taken;
          end
        end
      end

      // Response, which must hold while bready is held low
      waited  = 0;
      stalled = 0;
      while (!write_dropped) begin
        @(negedge host_clk);
        if (!rst_ctrl_n) begin
          write_dropped = 1'b1;
        end else if (s_axil_bvalid) begin
          if (stalled > 0 && s_axil_bresp !== write_response)
            report_error($sformatf("write 0x%04h: bresp changed while bready was low", write_address));
          write_response = s_axil_bresp;
          if (s_axil_bready) break;
          stalled++;
          if (stalled >= response_stall) begin
            ctrl_step();
            s_axil_bready = 1'b1;
          end
        end else if (stalled > 0) begin
          report_error($sformatf("write 0x%04h: bvalid fell before bready rose", write_address));
          break;
        end else begin
          waited++;
          if (waited > AXI_TIMEOUT) report_fatal($sformatf("write 0x%04h: no response", write_address));
        end
      end

      if (!write_dropped) begin
        ctrl_step();
        write_done_edge = ctrl_cycle;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      write_pending  = 1'b0;
      write_accepted = 1'b0;
      write_request  = 1'b0;
    end
  end

  initial begin
    int waited;
    int stalled;

    forever begin
      wait (read_request);
      read_data     = 32'h0;
      read_response = 2'b11;
      read_dropped  = 1'b0;
      ctrl_step();
      s_axil_araddr  = read_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = (response_stall == 0);
      read_accepted  = 1'b0;

      // Address
      waited = 0;
      while (!read_dropped && s_axil_arvalid) begin
        @(negedge host_clk);
        if (!rst_ctrl_n) begin
          read_dropped = 1'b1;
        end else if (s_axil_arready) begin
          ctrl_step();
          s_axil_arvalid    = 1'b0;
          read_address_edge = ctrl_cycle;
          read_address_core = core_cycle;
          read_accepted     = 1'b1;
          -> read_address_taken;
        end else begin
          waited++;
          if (waited > AXI_TIMEOUT) report_fatal($sformatf("read 0x%04h: no address handshake", read_address));
          ctrl_step();
        end
      end

      // Data, which must hold while rready is held low
      waited  = 0;
      stalled = 0;
      while (!read_dropped) begin
        @(negedge host_clk);
        if (!rst_ctrl_n) begin
          read_dropped = 1'b1;
        end else if (s_axil_rvalid) begin
          if (stalled > 0 && (s_axil_rdata !== read_data || s_axil_rresp !== read_response))
            report_error($sformatf("read 0x%04h: rdata or rresp changed while rready was low", read_address));
          read_data     = s_axil_rdata;
          read_response = s_axil_rresp;
          if (s_axil_rready) break;
          stalled++;
          if (stalled >= response_stall) begin
            ctrl_step();
            s_axil_rready = 1'b1;
          end
        end else if (stalled > 0) begin
          report_error($sformatf("read 0x%04h: rvalid fell before rready rose", read_address));
          break;
        end else begin
          waited++;
          if (waited > AXI_TIMEOUT) report_fatal($sformatf("read 0x%04h: no response", read_address));
        end
      end

      if (!read_dropped) begin
        ctrl_step();
        read_data_core = core_cycle;
        read_done_edge = ctrl_cycle;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      read_accepted  = 1'b0;
      read_request   = 1'b0;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    if (write_request) report_fatal("bench issued two writes at once");
    procedure_check(address, 1'b1);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    dropped  = write_dropped;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    if (read_request) report_fatal("bench issued two reads at once");
    procedure_check(address, 1'b0);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data     = read_data;
    response = read_response;
    dropped  = read_dropped;
    procedure_status(address, data, response, dropped);
  endtask

  // Port rules of the slave
  always @(negedge host_clk) begin
    if (bus_checks) begin
      if (s_axil_bvalid && !write_accepted)
        report_error("bvalid without an accepted write");
      if (s_axil_rvalid && !read_accepted)
        report_error("rvalid without an accepted read");
      if (!rst_ctrl_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid ||
                          s_axil_rvalid || irq))
        report_error("north port active while rst_ctrl_n is low");
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic string response_name(logic [1:0] response);
    case (response)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default:     return $sformatf("%b", response);
    endcase
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit         dropped;
    axi_write(address, data, 4'hF, response, dropped);
    if (dropped)
      report_error($sformatf("write 0x%04h dropped", address));
    else if (response !== expected)
      report_error($sformatf("write 0x%04h = 0x%08h: %s, expected %s", address, data,
                             response_name(response), response_name(expected)));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, RESP_OKAY);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    bit         dropped;
    axi_read(address, data, response, dropped);
    if (dropped)
      report_error($sformatf("read 0x%04h dropped", address));
    else if (response !== expected)
      report_error($sformatf("read 0x%04h: %s, expected %s", address, response_name(response),
                             response_name(expected)));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, RESP_OKAY, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s (0x%04h) = 0x%08h, expected 0x%08h", name, address, data & mask,
                             expected & mask));
  endtask

  task automatic poll_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input int attempts, input string what);
    logic [31:0] data;
    for (int i = 0; i < attempts; i++) begin
      read_register(address, data);
      if ((data & mask) === (expected & mask)) return;
    end
    report_fatal($sformatf("%s: 0x%04h still 0x%08h after %0d reads, expected 0x%08h", what, address,
                           data & mask, attempts, expected & mask));
  endtask

  task automatic wait_clearing_done();
    poll_register(ADDR_STATUS, 32'h0, 32'h1 << STATUS_CLEARING, 200, "clearing pass");
  endtask

  // ==========================================================================
  // Core clock phases
  // ==========================================================================

  bit      phase_on        = 1'b0;
  bit      phase_fixed     = 1'b0;
  real     phase_expected  = 0.0;
  realtime last_fwd_edge   = -1.0;
  real     min_high_ns     = 1.0e9;
  real     min_low_ns      = 1.0e9;
  real     window_high_ns  = 1.0e9;
  real     window_low_ns   = 1.0e9;
  longint  phase_count     = 0;

  always @(clk_fwd) begin
    real width;
    if (phase_on && last_fwd_edge >= 0.0) begin
      width = $realtime - last_fwd_edge;
      phase_count++;
      if (clk_fwd === 1'b0) begin
        if (width < min_high_ns) min_high_ns = width;
        if (width < window_high_ns) window_high_ns = width;
      end else begin
        if (width < min_low_ns) min_low_ns = width;
        if (width < window_low_ns) window_low_ns = width;
      end
      if (width < PULSE_LIMIT_NS)
        report_error($sformatf("clk_fwd %s phase of %0.3f ns", clk_fwd ? "low" : "high", width));
      if (phase_fixed && (width < phase_expected - 0.002 || width > phase_expected + 0.002))
        report_error($sformatf("clk_fwd phase of %0.3f ns while the source should give %0.3f ns", width,
                               phase_expected));
    end
    last_fwd_edge = $realtime;
  end

  function automatic void phase_start();
    last_fwd_edge = -1.0;
    phase_on      = 1'b1;
  endfunction

  function automatic void phase_window_start();
    window_high_ns = 1.0e9;
    window_low_ns  = 1.0e9;
  endfunction

  function automatic void phase_hold(bit use_b);
    phase_expected = (use_b ? period_b_ns : period_a_ns) / 2.0;
    phase_fixed    = 1'b1;
  endfunction

  // ==========================================================================
  // West driver
  // ==========================================================================

  bit     west_on_b       = 1'b0;
  bit     driver_busy     = 1'b0;
  int     beats_driven    = 0;
  bit     sweep_begun     [MAX_SWEEPS];
  longint sweep_beat_edge [MAX_SWEEPS];

  // The downconverter launches on the selected sample clock, which is the
  // core clock while no switch is in progress.
  task automatic west_step();
    if (west_on_b) @(posedge clk_b);
    else @(posedge clk_a);
    #(WEST_DRIVE_NS);
  endtask

  task automatic west_idle();
    west_step();
    if_tvalid = 1'b0;
    if_tdata  = $urandom();
    if_tuser  = 2'($urandom());
  endtask

  task automatic drive_sweeps(int first_sweep, int last_sweep);
    driver_busy = 1'b1;
    for (int k = first_sweep; k <= last_sweep; k++) begin
      for (int i = sweep_first_beat[k]; i < sweep_first_beat[k] + sweep_beat_count[k]; i++) begin
        repeat (int'(beat_data[i][63:48])) west_idle();
        west_step();
        if_tvalid = 1'b1;
        if_tdata  = beat_data[i][31:0];
        if_tuser  = beat_data[i][33:32];
        if (i == sweep_first_beat[k]) begin
          sweep_beat_edge[k] = core_cycle + 1;
          sweep_begun[k]     = 1'b1;
        end
        beats_driven = i + 1;
      end
    end
    west_idle();
    driver_busy = 1'b0;
  endtask

  // ==========================================================================
  // East monitor
  // ==========================================================================

  int     hostread_sweep   = -1;
  int     bucket_ends_seen = 0;
  bit     east_silent      = 1'b0;
  int     video_index      = 0;
  int     video_limit      = 0;
  longint video_edge       [MAX_VIDEO];

  function automatic int video_sweep(int index);
    for (int k = 0; k < sweep_total; k++)
      if (index < sweep_video_first[k] + sweep_video_count[k]) return k;
    return sweep_total;
  endfunction

  // Between beats the east port holds the last beat, and a core reset clears it
  logic [25:0] east_held = '0;

  always @(negedge clk_fwd) begin
    logic [31:0] expected;
    if (bus_checks && rst_core_n !== 1'b1) begin
      if (vid_valid !== 1'b0 || {vid_user, vid_rate, vid_data} !== 26'h0)
        report_error($sformatf("east port not cleared while rst_core_n is low: valid %b data 0x%04h rate 0x%02h user %b",
                               vid_valid, vid_data, vid_rate, vid_user));
      east_held = '0;
    end else if (bus_checks && vid_valid === 1'b0) begin
      if ({vid_user, vid_rate, vid_data} !== east_held)
        report_error($sformatf("east port changed between beats: data 0x%04h rate 0x%02h user %b, held data 0x%04h rate 0x%02h user %b",
                               vid_data, vid_rate, vid_user, east_held[15:0], east_held[23:16], east_held[25:24]));
    end else if (bus_checks) begin
      east_held = {vid_user, vid_rate, vid_data};
      if (vid_valid !== 1'b1) begin
        report_error("vid_valid unknown");
      end else if (east_silent) begin
        report_error($sformatf("video beat after the core reset: data 0x%04h rate 0x%02h user %b", vid_data,
                               vid_rate, vid_user));
      end else begin
        if (video_index >= video_limit) begin
          report_error($sformatf("extra video beat %0d: data 0x%04h rate 0x%02h user %b", video_index,
                                 vid_data, vid_rate, vid_user));
        end else begin
          expected = video_data[video_index];
          video_edge[video_index] = core_cycle;
          if (video_sweep(video_index) == hostread_sweep) bucket_ends_seen++;
          if ({vid_user, vid_rate, vid_data} !== expected[25:0]) begin
            report_error($sformatf("video beat %0d (sweep %0d): data 0x%04h rate 0x%02h user %b, expected data 0x%04h rate 0x%02h user %b",
                                   video_index, video_sweep(video_index), vid_data, vid_rate, vid_user,
                                   expected[15:0], expected[23:16], expected[25:24]));
          end
        end
        video_index++;
      end
    end
  end

  // ==========================================================================
  // Expected status
  // ==========================================================================

  int sweeps_since_reset = 0;

  // TABLE_ERR rests on the ordering rule of each list, against the entry just
  // before in index order, up to the first disabled entry.
  function automatic bit table_broken();
    int          previous_stop;
    logic [31:0] low;
    for (int list = 0; list < 2; list++) begin
      previous_stop = -1;
      for (int i = 0; i < 32; i++) begin
        low = segment_data[2 * (32 * list + i)];
        if (!low[28]) break;
        if (low[9:0] > low[19:10]) return 1'b1;
        if (int'(low[9:0]) <= previous_stop) return 1'b1;
        previous_stop = int'(low[19:10]);
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] result_word(int sweep, int index);
    return result_data[40 * sweep + index];
  endfunction

  function automatic logic [31:0] trace_word(int sweep, int index);
    if (sweep < 0) return 32'h0;
    return trace_data[2048 * sweep + index];
  endfunction

  // Last point to read after a sweep: every point the sweep changed, its
  // point count, and two beyond
  function automatic int trace_window(int sweep);
    int last;
    last = -1;
    for (int p = 0; p < POINTS; p++)
      if (trace_word(sweep, 2 * p) !== trace_word(sweep - 1, 2 * p) ||
          trace_word(sweep, 2 * p + 1) !== trace_word(sweep - 1, 2 * p + 1))
        last = p;
    if (flag_results && int'(result_word(sweep, 34) & MASK_POINT_COUNT) - 1 > last)
      last = int'(result_word(sweep, 34) & MASK_POINT_COUNT) - 1;
    last += 2;
    if (last > POINTS - 1) last = POINTS - 1;
    return last;
  endfunction

  // ==========================================================================
  // Sweep checks
  // ==========================================================================

  int trace_wrong = -1;

  task automatic compare_trace(int sweep, int first_point, int last_point);
    logic [31:0] low;
    logic [31:0] high;
    int          wrong;
    wrong = 0;
    for (int p = first_point; p <= last_point; p++) begin
      read_register(ADDR_TRACE + 16'(8 * p), low);
      read_register(ADDR_TRACE + 16'(8 * p + 4), high);
      if (low !== trace_word(sweep, 2 * p) || high !== trace_word(sweep, 2 * p + 1)) begin
        wrong++;
        report_error($sformatf("sweep %0d point %0d: 0x%08h_%08h, expected 0x%08h_%08h", sweep, p, high, low,
                               trace_word(sweep, 2 * p + 1), trace_word(sweep, 2 * p)));
      end
    end
    trace_wrong = wrong;
    note($sformatf("sweep %0d: points %0d to %0d compared, %0d wrong", sweep, first_point, last_point, wrong));
  endtask

  task automatic compare_results(int sweep, bit with_results, bit with_overruns);
    if (with_results)
      for (int w = 0; w < 32; w++)
        check_register(ADDR_RESULT + 16'(4 * w), result_word(sweep, w), MASK_ALL,
                       $sformatf("sweep %0d RESULT[%0d]", sweep, w));
    check_register(ADDR_ACLR_FAIL, result_word(sweep, 32), MASK_ALL, $sformatf("sweep %0d ACLR_FAIL", sweep));
    check_register(ADDR_MASK_FAIL, result_word(sweep, 33), MASK_ALL, $sformatf("sweep %0d MASK_FAIL", sweep));
    check_register(ADDR_POINT_COUNT, result_word(sweep, 34), MASK_POINT_COUNT,
                   $sformatf("sweep %0d POINT_COUNT", sweep));
    if (with_overruns)
      check_register(ADDR_OVERRUN_COUNT, result_word(sweep, 35), MASK_COUNT,
                     $sformatf("sweep %0d OVERRUN_COUNT", sweep));
  endtask

  // Beats that the bench drives outside the case, ignored as late
  bit late_before [MAX_SWEEPS];

  function automatic logic [31:0] expected_irq(int sweep);
    logic [31:0] bits;
    logic [31:0] overruns_before;
    bits = 32'h1 << IRQ_SWEEP_DONE;
    if (late_before[sweep]) bits[IRQ_LATE] = 1'b1;
    if (!flag_results) return bits;
    overruns_before = (sweep == 0) ? 32'h0 : result_word(sweep - 1, 35);
    if ((result_word(sweep, 35) & MASK_COUNT) != (overruns_before & MASK_COUNT))
      bits[IRQ_OVERRUN] = 1'b1;
    if (sweep_cpower(sweep) && result_word(sweep, 32) != 0) bits[IRQ_ACLR_FAIL] = 1'b1;
    if (sweep_cpower(sweep) && result_word(sweep, 33) != 0) bits[IRQ_MASK_FAIL] = 1'b1;
    if ((result_word(sweep, 34) & MASK_POINT_COUNT) > POINTS) bits[IRQ_POINTS_LOST] = 1'b1;
    if (sweep_cpower(sweep) && table_broken()) bits[IRQ_TABLE_ERR] = 1'b1;
    return bits;
  endfunction

  task automatic wait_irq(int limit, string what);
    int          waited;
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] count;
    waited = 0;
    while (irq !== 1'b1) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        read_register(ADDR_STATUS, status);
        read_register(ADDR_IRQ_STATUS, pending);
        read_register(ADDR_SWEEP_COUNT, count);
        report_fatal($sformatf("%s: no interrupt within %0d control cycles (STATUS 0x%0h, IRQ_STATUS 0x%0h, SWEEP_COUNT %0d, %0d video beats)",
                               what, limit, status, pending, count, video_index));
        return;
      end
    end
    #(CTRL_DRIVE_NS);
  endtask

  task automatic clear_irq();
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    ctrl_wait(6);
    if (irq !== 1'b0) report_error("irq still high six control cycles after IRQ_STATUS was cleared");
  endtask

  // Longest time a sweep may take after its last beat, in control cycles
  function automatic int sweep_tail_limit(int sweep);
    return 4000 + 2 * sweep_cps(sweep);
  endfunction

  task automatic finish_sweep(int sweep, bit compare_all);
    logic [31:0] irq_bits;
    logic [31:0] expected;
    int          end_index;
    bit          with_results;

    wait (!driver_busy);
    wait_irq(sweep_tail_limit(sweep), $sformatf("sweep %0d", sweep));
    ctrl_wait(4);
    end_index = sweep_video_first[sweep] + sweep_video_count[sweep];
    if (video_index != end_index)
      report_error($sformatf("sweep %0d: %0d video beats at SWEEP_DONE, expected %0d", sweep,
                             video_index - sweep_video_first[sweep], sweep_video_count[sweep]));

    // Interrupt status
    read_register(ADDR_IRQ_STATUS, irq_bits);
    expected = expected_irq(sweep);
    if ((irq_bits & MASK_IRQ) !== expected)
      report_error($sformatf("sweep %0d: IRQ_STATUS 0x%02h, expected 0x%02h", sweep, irq_bits & MASK_IRQ,
                             expected));
    hook_done(sweep, irq_bits & MASK_IRQ);
    clear_irq();

    // Status and counters
    sweeps_since_reset++;
    check_register(ADDR_SWEEP_COUNT, sweeps_since_reset, MASK_COUNT, "SWEEP_COUNT");
    check_register(ADDR_STATUS, 32'h0, MASK_STATUS, "STATUS after the sweep");
    check_register(ADDR_CTRL, 32'h0, MASK_CTRL, "CTRL after the sweep");

    // Results and trace
    if (flag_results) begin
      with_results = sweep_cpower(sweep) || compare_all;
      compare_results(sweep, with_results, 1'b1);
    end
    if (compare_all) compare_trace(sweep, 0, POINTS - 1);
    else if (flag_trace_every) compare_trace(sweep, 0, trace_window(sweep));
  endtask

  // ==========================================================================
  // Clock select and SWITCH_DONE
  // ==========================================================================

  // Expected CLK_SEL and SWITCH_DONE
  logic [1:0] clk_sel_state = 2'b00;
  bit         done_state    = 1'b0;
  int         done_errors   = 0;

  function automatic logic [31:0] clk_sel_value();
    return {30'h0, clk_sel_state};
  endfunction

  function automatic logic [31:0] clk_status_value();
    return {29'h0, done_state, 1'b0, clk_sel_state[CLK_SEL_SOURCE]};
  endfunction

  function automatic void report_done(string message);
    done_errors++;
    report_error(message);
  endfunction

  // An access that the slave answers without the core responds this many
  // control edges after its address handshake
  localparam int AT_ONCE_EDGES = 3;

  // SLVERR window of a core reset, in control edges counted at DECODE: from
  // the third edge after rst_core_n falls to the fourth after it rises
  localparam int WINDOW_FIRST_EDGE = 3;
  localparam int WINDOW_LAST_EDGE  = 4;

  // After an OKAY CLK_SEL write naming the other source, the bench makes no
  // core access until CLK_STATUS shows that source running alone. Accesses
  // aimed into the settle window on purpose set early_access.
  bit switch_unseen = 1'b0;
  bit early_access  = 1'b0;
  int refused_count = 0;

  function automatic bit core_access(logic [15:0] address, bit write);
    if (address[15:2] == ADDR_CLK_STATUS[15:2]) return 1'b0;
    if (address[15:2] == ADDR_CLK_SEL[15:2] && !write) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void procedure_check(logic [15:0] address, bit write);
    if (switch_unseen && !early_access && rst_core_n === 1'b1 && core_access(address, write))
      report_error($sformatf("%s of 0x%04h issued before CLK_STATUS showed %s running alone",
                             write ? "write" : "read", address, source_name(clk_sel_state[CLK_SEL_SOURCE])));
  endfunction

  function automatic void procedure_status(logic [15:0] address, logic [31:0] data, logic [1:0] response,
                                           bit dropped);
    if (!dropped && response === RESP_OKAY && address[15:2] == ADDR_CLK_STATUS[15:2] &&
        (data & MASK_CLK_SWITCH) === {30'h0, 1'b0, clk_sel_state[CLK_SEL_SOURCE]})
      switch_unseen = 1'b0;
  endfunction

  // Core access that the slave must refuse at once, with no bridge request
  task automatic refused_at_once(logic [15:0] address, bit write, logic [31:0] data, string what);
    logic [31:0] value;
    early_access = 1'b1;
    refused_count++;
    if (write) begin
      write_expect(address, data, RESP_SLVERR);
      if (write_done_edge - write_address_edge != AT_ONCE_EDGES)
        report_error($sformatf("%s: write of 0x%04h answered %0d control edges after its handshake, expected %0d",
                               what, address, write_done_edge - write_address_edge, AT_ONCE_EDGES));
    end else begin
      read_expect(address, RESP_SLVERR, value);
      if (value !== 0) report_error($sformatf("%s: refused read of 0x%04h returned 0x%08h", what, address, value));
      if (read_done_edge - read_address_edge != AT_ONCE_EDGES)
        report_error($sformatf("%s: read of 0x%04h answered %0d control edges after its handshake, expected %0d",
                               what, address, read_done_edge - read_address_edge, AT_ONCE_EDGES));
    end
    early_access = 1'b0;
  endtask

  // Four core clock edges, or a failure if the core clock does not run
  task automatic await_core_clock(string what);
    longint first;
    first = core_cycle;
    for (int i = 0; i < 40 && core_cycle < first + 4; i++) ctrl_wait(1);
    if (core_cycle < first + 4) report_fatal($sformatf("%s: the core clock does not run", what));
  endtask

  // irq edges, by the control edge that made them
  bit      irq_watch     = 1'b0;
  logic    irq_last      = 1'b0;
  int      irq_rises     = 0;
  int      irq_falls     = 0;
  longint  irq_rise_edge = -1;
  longint  irq_fall_edge = -1;
  realtime irq_rise_time = 0.0;

  always @(negedge host_clk) begin
    if (irq_watch) begin
      if (irq === 1'b1 && irq_last !== 1'b1) begin
        irq_rises++;
        if (irq_rises == 1) begin
          irq_rise_edge = ctrl_cycle;
          irq_rise_time = $realtime;
        end
      end
      if (irq !== 1'b1 && irq_last === 1'b1) begin
        irq_falls++;
        irq_fall_edge = ctrl_cycle;
      end
    end
    irq_last = irq;
  end

  function automatic void irq_watch_start();
    irq_rises     = 0;
    irq_falls     = 0;
    irq_rise_edge = -1;
    irq_fall_edge = -1;
    irq_last      = irq;
    irq_watch     = 1'b1;
  endfunction

  // A switch stops the running source on a falling edge, and the new source
  // starts two of its own falling edges later, so the first rising edge of
  // clk_fwd after a low phase longer than either source's shows the new source
  // running alone at the port
  realtime fwd_fall_time   = 0.0;
  realtime fwd_resume_time = -1.0;

  always @(clk_fwd) begin
    if (clk_fwd === 1'b0) fwd_fall_time = $realtime;
    else if (clk_fwd === 1'b1 && $realtime - fwd_fall_time > SWITCH_GAP_NS) fwd_resume_time = $realtime;
  end

  // Control edges of the CLK_SEL write, the last status read that showed the
  // switch in progress, and the first that showed the selected source alone
  longint  select_edge  = -1;
  longint  busy_edge    = -1;
  longint  settled_edge = -1;
  bit      irq_at_write = 1'b0;
  realtime select_time  = 0.0;

  task automatic write_clk_sel(bit use_b, bit ie);
    bit other;
    other = (use_b != clk_sel_state[CLK_SEL_SOURCE]);
    if (other) done_state = 1'b0;
    clk_sel_state = {ie, use_b};
    irq_at_write  = (irq === 1'b1);
    select_time   = $realtime;
    irq_watch_start();
    write_register(ADDR_CLK_SEL, clk_sel_value());
    if (other) switch_unseen = 1'b1;
    select_edge = ctrl_cycle;
    busy_edge   = write_address_edge;
  endtask

  // A read is decided at the edge after its address handshake, from the state
  // that the handshake edge left
  task automatic await_switch(string what, output logic [31:0] status);
    logic [31:0] expected;
    expected = {30'h0, 1'b0, clk_sel_state[CLK_SEL_SOURCE]};
    for (int i = 0; i < 40; i++) begin
      read_register(ADDR_CLK_STATUS, status);
      if ((status & MASK_CLK_SWITCH) === expected) begin
        settled_edge = read_address_edge;
        return;
      end
      busy_edge = read_address_edge;
      if (status[CLK_STATUS_DONE] !== 1'b0)
        report_done($sformatf("%s: CLK_STATUS 0x%08h, SWITCH_DONE set while the switch is in progress", what,
                              status & MASK_CLK_STATUS));
    end
    report_fatal($sformatf("%s: CLK_STATUS still 0x%08h after 40 reads, expected 0x%08h", what,
                           status & MASK_CLK_SWITCH, expected));
  endtask

  // SWITCH_DONE follows the first settled status by one edge and irq follows
  // it by one more, so irq rises between three edges after the last busy read
  // and two after the first settled one. An irq that was high before the write
  // falls while the write is taken, because the write clears SWITCH_DONE.
  task automatic check_switch_done(string what, logic [31:0] status);
    done_state = 1'b1;
    if (status[CLK_STATUS_DONE] !== 1'b1) read_register(ADDR_CLK_STATUS, status);
    if ((status & MASK_CLK_STATUS) !== clk_status_value())
      report_done($sformatf("%s: CLK_STATUS 0x%08h after the switch settled, expected 0x%08h", what,
                            status & MASK_CLK_STATUS, clk_status_value()));
    if (irq_at_write && (irq_falls != 1 || irq_fall_edge > select_edge))
      report_done($sformatf("%s: irq fell %0d times, last at control edge %0d, expected once by edge %0d", what,
                            irq_falls, irq_fall_edge, select_edge));
    if (clk_sel_state[CLK_SEL_SWITCH_IE]) begin
      if (irq_rises != 1 || irq_falls != int'(irq_at_write) || irq !== 1'b1)
        report_done($sformatf("%s: irq rose %0d and fell %0d times with SWITCH_IE at 1, expected one rise", what,
                              irq_rises, irq_falls));
      else if (irq_rise_edge < busy_edge + 3 || irq_rise_edge > settled_edge + 2)
        report_done($sformatf("%s: irq rose at control edge %0d, expected from %0d to %0d", what, irq_rise_edge,
                              busy_edge + 3, settled_edge + 2));
      else if (fwd_resume_time < select_time || irq_rise_time < fwd_resume_time)
        report_done($sformatf("%s: irq high at %0.3f ns, before the new source's first clk_fwd edge at %0.3f ns", what,
                              irq_rise_time, fwd_resume_time));
    end else if (irq_rises != 0 || irq !== 1'b0) begin
      report_done($sformatf("%s: irq high with SWITCH_IE at 0", what));
    end
  endtask

  // A write-one clear is decided at the edge after its address handshake, and
  // irq falls one edge later
  task automatic clear_switch_done(string what);
    logic [31:0] status;
    bit          irq_high;
    irq_high = (irq === 1'b1);
    irq_watch_start();
    write_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_DONE);
    done_state = 1'b0;
    read_register(ADDR_CLK_STATUS, status);
    if ((status & MASK_CLK_STATUS) !== clk_status_value())
      report_done($sformatf("%s: CLK_STATUS 0x%08h after the write-one clear, expected 0x%08h", what,
                            status & MASK_CLK_STATUS, clk_status_value()));
    if (irq !== 1'b0 || irq_rises != 0)
      report_done($sformatf("%s: irq high after SWITCH_DONE was cleared", what));
    else if (irq_high && (irq_falls != 1 || irq_fall_edge != write_address_edge + 2))
      report_done($sformatf("%s: irq fell at control edge %0d, expected %0d", what, irq_fall_edge,
                            write_address_edge + 2));
  endtask

  // Write naming the running source
  task automatic same_source_write(bit ie, string what);
    logic [31:0] status;
    bit          irq_before;
    bit          irq_after;
    irq_before = (irq === 1'b1);
    irq_after  = done_state && ie;
    write_clk_sel(clk_sel_state[CLK_SEL_SOURCE], ie);

    // The host procedure holds at once, and SWITCH_DONE is kept
    read_register(ADDR_CLK_STATUS, status);
    if ((status & MASK_CLK_STATUS) !== clk_status_value())
      report_done($sformatf("%s: CLK_STATUS 0x%08h right after the write, expected 0x%08h", what,
                            status & MASK_CLK_STATUS, clk_status_value()));

    ctrl_wait(4);
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, $sformatf("CLK_SEL after a %s", what));
    read_register(ADDR_CLK_STATUS, status);
    if ((status & MASK_CLK_STATUS) !== clk_status_value())
      report_done($sformatf("%s: CLK_STATUS 0x%08h, expected 0x%08h", what, status & MASK_CLK_STATUS,
                            clk_status_value()));
    if (irq !== irq_after || irq_rises != int'(!irq_before && irq_after) || irq_falls != int'(irq_before && !irq_after))
      report_done($sformatf("%s: irq %b after %0d rises and %0d falls, from %b with SWITCH_DONE %b and SWITCH_IE %b",
                            what, irq, irq_rises, irq_falls, irq_before, done_state, ie));
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic bench_start();
    logic [31:0] data;

    // The resets fall after time zero, so that every flop with an
    // asynchronous reset sees an edge even from a random start
    #(1.0);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    repeat (12) @(posedge host_clk);
    #(5.3);
    rst_ctrl_n = 1'b1;
    @(posedge clk_a);
    #(2.1);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_fwd);
    phase_start();
    phase_hold(1'b0);
    bus_checks = 1'b1;

    check_register(ADDR_ID, ID_VALUE, MASK_ALL, "ID");
    check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS after reset");
    wait_clearing_done();
    read_register(ADDR_IRQ_STATUS, data);
    if ((data & MASK_IRQ) !== 0) report_error($sformatf("IRQ_STATUS 0x%02h after reset", data & MASK_IRQ));
  endtask

  longint select_cycles = 0;

  // Switch with SWITCH_DONE and irq checks
  task automatic select_clock(bit use_b, bit ie = 1'b0, bit keep_done = 1'b0);
    longint      begin_cycle;
    logic [31:0] status;
    string       what;
    what        = $sformatf("switch to %s", source_name(use_b));
    phase_fixed = 1'b0;
    begin_cycle = core_cycle;
    write_clk_sel(use_b, ie);
    await_switch(what, status);
    select_cycles = core_cycle - begin_cycle;
    check_switch_done(what, status);
    if (!keep_done) clear_switch_done(what);
    west_on_b = use_b;
    repeat (4) @(posedge clk_fwd);
    phase_hold(use_b);
  endtask

  task automatic program_memories();
    for (int j = 0; j < 256; j++) write_register(ADDR_COEF + 16'(4 * j), coef_data[j]);
    for (int i = 0; i < 128; i++) write_register(ADDR_SEGMENT + 16'(4 * i), segment_data[i]);
  endtask

  task automatic write_settings(int sweep);
    write_register(ADDR_RBW, setting(sweep, 0));
    write_register(ADDR_VBW, setting(sweep, 1));
    write_register(ADDR_SETTLE, setting(sweep, 2));
    write_register(ADDR_DETECT, setting(sweep, 3));
    write_register(ADDR_CPOWER, setting(sweep, 4));
  endtask

  task automatic check_settings(int sweep);
    check_register(ADDR_RBW, setting(sweep, 0), MASK_RBW, "RBW");
    check_register(ADDR_VBW, setting(sweep, 1), MASK_VBW, "VBW");
    check_register(ADDR_SETTLE, setting(sweep, 2), MASK_SETTLE, "SETTLE");
    check_register(ADDR_DETECT, setting(sweep, 3), MASK_DETECT, "DETECT");
    check_register(ADDR_CPOWER, setting(sweep, 4), MASK_CPOWER, "CPOWER");
  endtask

  task automatic prepare_case();
    if (case_clock_b) select_clock(1'b1);
    program_memories();
    write_register(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SWEEP_DONE);
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    foreach (sweep_begun[k]) sweep_begun[k] = 1'b0;
    video_index = 0;
    video_limit = 0;
  endtask

  // ==========================================================================
  // Test hooks
  // ==========================================================================

  string test_name;
  int    switch_check_sweep = -1;

  bit     switch_clock;
  bit     switch_from;
  bit     switch_ie;
  bit     switch_open = 1'b0;
  int     switches    = 0;
  int     switch_done_errors;
  longint start_cycle = 0;

  function automatic string source_name(bit use_b);
    return use_b ? "clk_b" : "clk_a";
  endfunction

  // The phase window of a switch runs from its CLK_SEL write to the end of
  // the checks of the sweep after it. Every second switch sets SWITCH_IE. The
  // switch before the sweep of refused writes keeps SWITCH_DONE set, with
  // SWITCH_IE at 0, until it is cleared in that sweep.
  task automatic hook_before(int sweep);
    if (test_name == "switch" && sweep > 0) begin
      if (case_has_clocks) switch_clock = clock_data[sweep][0];
      else switch_clock = ~switch_clock;
      if (switch_clock != west_on_b) begin
        switch_from        = west_on_b;
        switch_ie          = (switches % 2 == 1) && sweep != switch_check_sweep;
        switch_done_errors = done_errors;
        phase_window_start();
        select_clock(switch_clock, switch_ie, sweep == switch_check_sweep);
        switches++;
        switch_open = 1'b1;
      end
    end
    trace_wrong = -1;
  endtask

  task automatic hook_after(int sweep);
    if (test_name == "switch" && switch_open) begin
      switch_open = 1'b0;
      if (trace_wrong < 0)
        report_error($sformatf("switch %0d: the trace of sweep %0d was not compared", switches, sweep));
      if (window_high_ns > 1.0e8 || window_low_ns > 1.0e8)
        report_error($sformatf("switch %0d: no clk_fwd phase of both levels measured", switches));
      $display("SWITCH %0d from=%s to=%s sweep=%0d cycles=%0d high_ns=%0.3f low_ns=%0.3f compare=%s switch_ie=%0d switch_done=%s",
               switches, source_name(switch_from), source_name(west_on_b), sweep, select_cycles, window_high_ns,
               window_low_ns, (trace_wrong == 0) ? "pass" : "fail", switch_ie,
               (done_errors == switch_done_errors) ? "pass" : "fail");
    end
  endtask

  // A refused CLK_SEL write changes neither field, whichever it names. With
  // SWITCH_DONE set and SWITCH_IE at 0, a field taken by mistake shows at
  // CLK_SEL, CLK_STATUS or irq. The switch is settled, so the refusal must
  // come from the core, later than a refusal by the slave alone.
  task automatic refused_selects(string what);
    logic [31:0] status;
    irq_watch_start();
    read_register(ADDR_CLK_STATUS, status);
    if ((status & MASK_CLK_SWITCH) !== {30'h0, 1'b0, clk_sel_state[CLK_SEL_SOURCE]})
      report_error($sformatf("CLK_STATUS 0x%08h before the refused writes %s, expected the switch settled", status,
                             what));
    write_expect(ADDR_CLK_SEL, {30'h0, ~clk_sel_state}, RESP_SLVERR);
    if (write_done_edge - write_address_edge <= AT_ONCE_EDGES)
      report_error({"CLK_SEL write naming the other source refused without the core ", what});
    write_expect(ADDR_CLK_SEL, {30'h0, ~clk_sel_state[CLK_SEL_SWITCH_IE], clk_sel_state[CLK_SEL_SOURCE]},
                 RESP_SLVERR);
    if (write_done_edge - write_address_edge <= AT_ONCE_EDGES)
      report_error({"CLK_SEL write naming the running source refused without the core ", what});
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after a refused write ", what});
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after a refused write ", what});
    if (irq_rises != 0) report_error({"irq rose after a refused CLK_SEL write ", what});
  endtask

  task automatic hook_armed(int sweep);
    if (test_name == "switch" && sweep == switch_check_sweep) refused_selects("while armed");
    if (test_name == "events" && sweep == 0) late_beats(sweep);
  endtask

  task automatic hook_done(int sweep, logic [31:0] irq_bits);
    if (test_name == "events" && sweep == 0) interrupt_walk(irq_bits);
  endtask

  task automatic hook_active(int sweep);
    int half;
    half = sweep_first_beat[sweep] + sweep_beat_count[sweep] / 2;
    if (test_name == "switch" && sweep == switch_check_sweep) begin
      wait (beats_driven > sweep_first_beat[sweep]);
      ctrl_wait(1);
      refused_selects("in a sweep");
      if (done_state) clear_switch_done($sformatf("switch %0d, cleared in a sweep", switches));
    end
    if (test_name == "general" && sweep == 0) begin
      wait (beats_driven >= half);
      general_control_reset(sweep);
    end
    if (test_name == "hostread" && hostread_on[sweep]) host_reads(sweep);
  endtask

  // ==========================================================================
  // Case runner
  // ==========================================================================

  task automatic run_single_sweep(int sweep, bit compare_all);
    write_settings(sweep);
    if (sweep == 0 || test_name != "switch") check_settings(sweep);
    video_limit = sweep_video_first[sweep] + sweep_video_count[sweep];
    write_register(ADDR_CTRL, CTRL_SINGLE);
    if (sweep == 0) begin
      check_register(ADDR_CTRL, CTRL_SINGLE, MASK_CTRL, "CTRL while a single sweep is pending");
      check_register(ADDR_STATUS, 32'h1 << STATUS_ARMED, MASK_STATUS, "STATUS while armed");
    end
    hook_armed(sweep);
    driver_busy = 1'b1;
    fork
      drive_sweeps(sweep, sweep);
    join_none
    hook_active(sweep);
    finish_sweep(sweep, compare_all);
  endtask

  task automatic run_back_to_back(int last_point = POINTS - 1);
    int          next_settings;
    int          completed;
    int          count;
    int          idle;
    logic [31:0] data;

    write_settings(0);
    check_settings(0);
    video_limit = video_total;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    driver_busy = 1'b1;
    fork
      drive_sweeps(0, sweep_total - 1);
    join_none

    next_settings = 1;
    completed     = 0;
    idle          = 0;
    while (completed < sweep_total) begin
      if (next_settings < sweep_total && sweep_begun[next_settings - 1]) begin
        write_settings(next_settings);
        if (sweep_begun[next_settings])
          report_fatal($sformatf("settings of sweep %0d were written after it began; the case leaves too little time",
                                 next_settings));
        next_settings++;
        idle = 0;
      end else if (irq === 1'b1) begin
        write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_SWEEP_DONE);
        read_register(ADDR_SWEEP_COUNT, data);
        count = int'(data & MASK_COUNT) - sweeps_since_reset;
        if (count < completed || count > sweep_total)
          report_fatal($sformatf("SWEEP_COUNT %0d after %0d completed sweeps", count, completed));
        for (int k = completed; k < count; k++) begin
          if (video_index < sweep_video_first[k] + sweep_video_count[k])
            report_error($sformatf("sweep %0d done with %0d of its video beats", k,
                                   video_index - sweep_video_first[k]));
          note($sformatf("sweep %0d done", k));
        end
        completed = count;
        ctrl_wait(6);
        idle = 0;
      end else begin
        ctrl_wait(1);
        idle++;
        if (idle > 40000) begin
          report_fatal($sformatf("back-to-back sweeps: no progress after %0d of %0d sweeps", completed,
                                 sweep_total));
          return;
        end
      end
    end
    sweeps_since_reset += sweep_total;

    // Last sweep
    write_register(ADDR_CTRL, 32'h0);
    wait (!driver_busy);
    ctrl_wait(8);
    if (video_index != video_total)
      report_error($sformatf("%0d video beats, expected %0d", video_index, video_total));
    read_register(ADDR_IRQ_STATUS, data);
    if (data[IRQ_LATE]) report_error("IRQ_STATUS.LATE set in back-to-back sweeps");
    clear_irq();
    check_register(ADDR_STATUS, 32'h0, MASK_STATUS, "STATUS after the last sweep");
    check_register(ADDR_SWEEP_COUNT, sweeps_since_reset, MASK_COUNT, "SWEEP_COUNT");
    if (flag_results) compare_results(sweep_total - 1, 1'b1, 1'b1);
    compare_trace(sweep_total - 1, 0, last_point);
  endtask

  task automatic run_case();
    if (flag_back_to_back) begin
      run_back_to_back();
    end else begin
      for (int k = 0; k < sweep_total; k++) begin
        hook_before(k);
        run_single_sweep(k, k == sweep_total - 1 && test_name != "switch" && test_name != "events");
        hook_after(k);
      end
    end
    ctrl_wait(20);
    if (video_index != video_total)
      report_error($sformatf("%0d video beats in all, expected %0d", video_index, video_total));
    check_latency();
  endtask

  // First sample of a sweep that starts from idle, at C = 4
  int first_latency = -1;

  task automatic check_latency();
    int latency;
    for (int k = 0; k < sweep_total; k++) begin
      if (flag_back_to_back && k > 0) break;
      if (sweep_video_count[k] == 0) continue;
      latency = int'(video_edge[sweep_video_first[k]] - sweep_beat_edge[k]);
      if (k == 0) first_latency = latency;
      if (sweep_cps(k) == 4 && latency > LATENCY_LIMIT)
        report_error($sformatf("sweep %0d: latency %0d core cycles, limit %0d", k, latency, LATENCY_LIMIT));
    end
    note($sformatf("latency of the first sample: %0d core cycles", first_latency));
  endtask

  function automatic real cycles_per_sample();
    longint cycles;
    longint gaps;
    int     first;
    int     last;
    cycles = 0;
    gaps   = 0;
    for (int k = 0; k < sweep_total; k++) begin
      first = sweep_video_first[k];
      last  = first + sweep_video_count[k] - 1;
      if (last <= first) continue;
      cycles += video_edge[last] - video_edge[first];
      gaps   += longint'(last) - longint'(first);
    end
    if (gaps == 0) return 0.0;
    return real'(cycles) / real'(gaps);
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic workload_figures();
    real figure;
    figure = cycles_per_sample();
    $display("FIGURE cycles_per_sample %0.3f", figure);
    $display("FIGURE latency_cycles %0d", first_latency);
    if (figure > 4.0) report_error($sformatf("%0.3f core cycles a sample, limit 4.0", figure));
  endtask

  // ==========================================================================
  // Test: back-to-back bank reuse
  // ==========================================================================

  // The handover case follows the backtoback case. A core reset puts its first
  // sweep on bank 0 again and clears the counters, results and trace, so that
  // the model's start holds. Its third sweep reuses bank 0 in the first cycle
  // that the verdict pass of the first sweep frees it. The trace is compared
  // only up to two points past the last point that a sweep wrote, because the
  // clearing pass has just emptied the rest and a full compare would take most
  // of the run's time.
  task automatic backtoback_after_case();
    int last_point;

    core_reset_pulse(4);
    sweeps_since_reset = 0;
    ctrl_wait(4);
    wait_clearing_done();
    load_case("handover");
    if (fatal_seen) return;
    if (!flag_back_to_back) begin
      report_fatal("case handover does not run back to back");
      return;
    end

    last_point = 0;
    for (int k = 0; k < sweep_total; k++)
      if (trace_window(k) > last_point) last_point = trace_window(k);
    prepare_case();
    run_back_to_back(last_point);
    ctrl_wait(20);
    check_latency();
  endtask

  // ==========================================================================
  // Test: clock switch
  // ==========================================================================

  // Sweep with the most beat cycles, which leaves time for host writes in it
  function automatic int longest_sweep();
    int best;
    int best_cycles;
    int cycles;
    best        = 0;
    best_cycles = 0;
    for (int k = 0; k < sweep_total; k++) begin
      cycles = 0;
      for (int i = sweep_first_beat[k]; i < sweep_first_beat[k] + sweep_beat_count[k]; i++)
        cycles += int'(beat_data[i][63:48]) + 1;
      if (cycles > best_cycles) begin
        best        = k;
        best_cycles = cycles;
      end
    end
    return best;
  endfunction

  // The closing compare of every trace point lies outside the cycle count,
  // because it alone takes about 60,000 core cycles.
  task automatic switch_after_case();
    real    pulse;
    longint cycles;

    cycles = core_cycle - start_cycle;
    pulse  = (min_high_ns < min_low_ns) ? min_high_ns : min_low_ns;
    note($sformatf("%0d switches in %0d core cycles, %0d clk_fwd phases measured, shortest high %0.3f ns, low %0.3f ns",
                   switches, cycles, phase_count, min_high_ns, min_low_ns));
    $display("SWITCH total switches=%0d cycles=%0d high_ns=%0.3f low_ns=%0.3f", switches, cycles, min_high_ns,
             min_low_ns);
    $display("FIGURE core_pulse_min_ns %0.3f", pulse);
    if (switches != 20) report_error($sformatf("%0d switches, expected 20", switches));
    if (cycles >= 50000) report_error($sformatf("switch test took %0d core cycles, limit 50000", cycles));
    if (pulse < PULSE_LIMIT_NS) report_error($sformatf("shortest clk_fwd phase %0.3f ns", pulse));
    switch_done_cases();
    compare_trace(sweep_total - 1, 0, POINTS - 1);
  endtask

  // A switch with SWITCH_IE at 0 leaves SWITCH_DONE set. The next switch sets
  // SWITCH_IE and clears SWITCH_DONE as its write is taken, so irq must wait
  // for the new source. A write that names the running source changes irq
  // only through SWITCH_IE.
  task automatic switch_done_cases();
    bit source;
    source = clk_sel_state[CLK_SEL_SOURCE];
    same_source_write(1'b1, "write naming the running source, SWITCH_DONE clear");
    select_clock(~source, 1'b0, 1'b1);
    write_register(ADDR_CLK_STATUS, ~(32'h1 << CLK_STATUS_DONE));
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after a write with bit 2 at 0");
    partial_strobe_writes();
    same_source_write(1'b0, "write naming the running source, SWITCH_DONE set");
    select_clock(source, 1'b1, 1'b1);
    same_source_write(1'b1, "write naming the running source, SWITCH_DONE and SWITCH_IE set");
    same_source_write(1'b0, "write naming the running source, SWITCH_IE cleared");
    clear_switch_done("write-one clear with SWITCH_IE at 0");
    clear_offsets();
    settle_window_cases();
  endtask

  // Writes with a partial strobe are refused and change neither register
  task automatic partial_strobe_writes();
    logic [1:0] response;
    bit         dropped;
    axi_write(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_DONE, 4'b0001, response, dropped);
    if (dropped || response !== RESP_SLVERR)
      report_error($sformatf("CLK_STATUS write with wstrb 0001 gave %s", response_name(response)));
    axi_write(ADDR_CLK_SEL, {30'h0, ~clk_sel_state}, 4'b0001, response, dropped);
    if (dropped || response !== RESP_SLVERR)
      report_error($sformatf("CLK_SEL write with wstrb 0001 gave %s", response_name(response)));
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, "CLK_SEL after a partial-strobe write");
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after a partial-strobe write");
  endtask

  // Write-one clears around the set of SWITCH_DONE. A CLK_SEL write is
  // answered only a few edges before its switch settles, too late for a clear
  // to reach the set, so each trial switches to a stopped clk_b and presents
  // the clear at an offset from the clock's restart. irq rises one edge after
  // the set and gives its edge. A clear decided up to that edge leaves the bit
  // set, and a later one clears it and takes irq low one edge after. The first
  // trial has no clear and measures the edges from restart to set.
  task automatic clear_offsets();
    int          settle_edges;
    int          landed [3];
    int          offset;
    int          restart_wait;
    int          clear_wait;
    longint      restart_edge;
    longint      set_edge;
    longint      clear_edge;
    logic [31:0] status;
    string       what;

    foreach (landed[i]) landed[i] = 0;
    settle_edges = 0;
    for (int trial = 0; trial <= 12; trial++) begin
      offset = (trial + 1) / 2 - 4;
      what   = (trial == 0) ? "switch to a stopped clk_b without a clear" :
               $sformatf("clear aimed %0d edges from the set", offset);
      if (clk_sel_state[CLK_SEL_SOURCE]) select_clock(1'b0);
      phase_fixed = 1'b0;
      stop_b      = 1'b1;
      write_clk_sel(1'b1, 1'b1);

      clear_wait   = settle_edges + offset - 4;
      restart_wait = (clear_wait < 0) ? -clear_wait : 0;
      if (clear_wait < 0) clear_wait = 0;
      clear_edge = -1;
      fork
        begin
          ctrl_wait(restart_wait + 2);
          stop_b       = 1'b0;
          restart_edge = ctrl_cycle;
        end
        begin
          if (trial > 0) begin
            ctrl_wait(clear_wait + 2);
            write_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_DONE);
            clear_edge = write_address_edge + 1;
          end
        end
      join
      poll_register(ADDR_CLK_STATUS, 32'h1, MASK_CLK_SWITCH, 40, what);
      ctrl_wait(4);
      read_register(ADDR_CLK_STATUS, status);
      set_edge = irq_rise_edge - 1;

      if (irq_rises == 0) begin
        report_done($sformatf("%s: irq never rose, clear decided at control edge %0d", what, clear_edge));
        done_state = status[CLK_STATUS_DONE];
      end else begin
        done_state = (trial == 0) || (clear_edge <= set_edge);
        if (trial == 0) settle_edges = int'(set_edge - restart_edge);
        else if (clear_edge < set_edge) landed[0]++;
        else if (clear_edge == set_edge) landed[1]++;
        else landed[2]++;
        if ((status & MASK_CLK_STATUS) !== clk_status_value())
          report_done($sformatf("%s: CLK_STATUS 0x%08h with the clear decided %0d edges from the set, expected 0x%08h",
                                what, status & MASK_CLK_STATUS, clear_edge - set_edge, clk_status_value()));
        if (irq_rises != 1 || irq !== done_state || (done_state && irq_falls != 0) ||
            (!done_state && (irq_falls != 1 || irq_fall_edge != clear_edge + 1)))
          report_done($sformatf("%s: irq %b after %0d rises and %0d falls (at edge %0d), clear at %0d, set at %0d",
                                what, irq, irq_rises, irq_falls, irq_fall_edge, clear_edge, set_edge));
        if (trial == 0)
          note($sformatf("%s: SWITCH_DONE set %0d control edges after clk_b restarted", what, settle_edges));
        else
          note($sformatf("%s: decided %0d edges from it, SWITCH_DONE %0d", what, clear_edge - set_edge,
                         status[CLK_STATUS_DONE]));
      end
      if (done_state) clear_switch_done(what);
    end
    if (landed[0] == 0 || landed[1] == 0 || landed[2] == 0)
      report_done($sformatf("clears decided before, in and after the set's cycle: %0d, %0d and %0d, expected each",
                            landed[0], landed[1], landed[2]));
    west_on_b = 1'b1;
    repeat (4) @(posedge clk_fwd);
    phase_hold(1'b1);
  endtask

  // Settle window. Each trial switches to a stopped clk_b, makes one access
  // and restarts clk_b at an offset from it. The slave decides an access at
  // the edge after its address handshake, from the flags that the handshake
  // edge left, so the access is served if the flags show clk_b alone at the
  // handshake edge or before, and refused at once otherwise. With SWITCH_IE
  // set, irq rises two edges after the flags first show clk_b alone.
  localparam int WINDOW_READ   = 0;
  localparam int WINDOW_WRITE  = 1;
  localparam int WINDOW_SELECT = 2;
  localparam int WINDOW_LEAD   = 6;
  localparam int WINDOW_NONE   = 1000;

  function automatic string window_name(int kind);
    case (kind)
      WINDOW_READ:  return "core read";
      WINDOW_WRITE: return "core write";
      default:      return "CLK_SEL write naming clk_a";
    endcase
  endfunction

  task automatic window_trial(int kind, int restart_wait, bit restart_late, output int offset,
                              output bit restart_first);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] vbw_before;
    logic [31:0] vbw_written;
    logic [1:0]  response;
    bit          dropped;
    bit          served;
    bit          reversed;
    longint      restart_edge;
    longint      handshake_edge;
    longint      answer_edges;
    string       what;

    offset        = WINDOW_NONE;
    restart_first = 1'b0;
    if (clk_sel_state[CLK_SEL_SOURCE]) select_clock(1'b0);
    read_register(ADDR_VBW, vbw_before);
    vbw_written = (vbw_before ^ 32'h0000_5A5A) & MASK_VBW;
    data        = 32'h0;

    phase_fixed = 1'b0;
    stop_b      = 1'b1;
    write_clk_sel(1'b1, 1'b1);

    // Restart and access
    restart_edge = -1;
    early_access = 1'b1;
    fork
      begin
        if (!restart_late) begin
          ctrl_wait(restart_wait);
          stop_b       = 1'b0;
          restart_edge = ctrl_cycle;
        end
      end
      begin
        ctrl_wait(WINDOW_LEAD);
        if (kind == WINDOW_READ) begin
          axi_read(ADDR_ID, data, response, dropped);
          handshake_edge = read_address_edge;
          answer_edges   = read_done_edge - read_address_edge;
        end else begin
          if (kind == WINDOW_WRITE) axi_write(ADDR_VBW, vbw_written, 4'hF, response, dropped);
          else axi_write(ADDR_CLK_SEL, 32'h1 << CLK_SEL_SWITCH_IE, 4'hF, response, dropped);
          handshake_edge = write_address_edge;
          answer_edges   = write_done_edge - write_address_edge;
        end
      end
    join
    early_access = 1'b0;
    if (restart_late) begin
      stop_b       = 1'b0;
      restart_edge = ctrl_cycle;
    end
    restart_first = (restart_edge <= handshake_edge);

    // A reversal taken after clk_b settled is an ordinary switch back
    reversed = (kind == WINDOW_SELECT && !dropped && response === RESP_OKAY);
    if (reversed) begin
      clk_sel_state = 2'b10;
      done_state    = 1'b0;
      switch_unseen = 1'b1;
    end
    what = $sformatf("settle window, %s with clk_b restarted %0d edges from its handshake", window_name(kind),
                     restart_edge - handshake_edge);
    await_switch(what, status);
    if (irq_rises == 0) begin
      report_done({what, ": irq never rose"});
      return;
    end

    // Outcome against the edge at which clk_b ran alone
    offset = int'(irq_rise_edge - 2 - handshake_edge);
    served = (offset <= 0);
    what   = $sformatf("settle window, %s with clk_b alone %0d edges from its handshake", window_name(kind), offset);
    if (dropped || response !== (served ? RESP_OKAY : RESP_SLVERR))
      report_error($sformatf("%s: %s, expected %s", what, response_name(response),
                             response_name(served ? RESP_OKAY : RESP_SLVERR)));
    else if (!served && answer_edges != AT_ONCE_EDGES)
      report_error($sformatf("%s: refused %0d control edges after the handshake, expected %0d", what, answer_edges,
                             AT_ONCE_EDGES));
    if (kind == WINDOW_READ && data !== (served ? ID_VALUE : 32'h0))
      report_error($sformatf("%s: read returned 0x%08h", what, data));
    if (kind == WINDOW_WRITE)
      check_register(ADDR_VBW, served ? vbw_written : vbw_before, MASK_VBW, {"VBW after the ", what});

    // SWITCH_DONE once for clk_b, and once more for a reversal taken
    if (reversed) begin
      done_state = 1'b1;
      read_register(ADDR_CLK_STATUS, status);
      if ((status & MASK_CLK_STATUS) !== clk_status_value())
        report_done($sformatf("%s: CLK_STATUS 0x%08h after the switch back, expected 0x%08h", what,
                              status & MASK_CLK_STATUS, clk_status_value()));
      if (irq_rises != 2 || irq_falls != 1 || irq !== 1'b1)
        report_done($sformatf("%s: irq rose %0d and fell %0d times, expected two rises around one fall", what,
                              irq_rises, irq_falls));
    end else begin
      check_switch_done(what, status);
    end
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after the ", what});
    clear_switch_done(what);
    west_on_b = clk_sel_state[CLK_SEL_SOURCE];
    await_core_clock(what);
    phase_hold(west_on_b);
    note($sformatf("%s, restarted %0d edges from it: %s", what, restart_edge - handshake_edge,
                   response_name(response)));
  endtask

  // Each kind of access must meet the window at both sides of its decision
  // edge, and once with clk_b restarted only after the answer. The restart
  // is steered by the offset of the trial before, because the restart phase
  // against clk_b's grid moves the settle edge by one.
  task automatic settle_window_cases();
    int     offset;
    int     restart_wait;
    int     target;
    bit     restart_first;
    bit     early;
    bit     last_served;
    bit     first_refused;
    bit     late;
    longint phases_before;

    if (!phase_on) report_error("settle window: the clk_fwd phase monitor is off");
    phase_window_start();
    phases_before = phase_count;
    for (int kind = WINDOW_READ; kind <= WINDOW_SELECT; kind++) begin
      early         = 1'b0;
      last_served   = 1'b0;
      first_refused = 1'b0;
      restart_wait  = WINDOW_LEAD;
      for (int trial = 0; trial < 12 && !(early && last_served && first_refused); trial++) begin
        window_trial(kind, restart_wait, 1'b0, offset, restart_first);
        if (offset == WINDOW_NONE) break;
        if (offset < 0) early = 1'b1;
        if (offset == 0) last_served = 1'b1;
        if (offset == 1 && restart_first) first_refused = 1'b1;
        target       = !last_served ? 0 : (!first_refused ? 1 : -2);
        restart_wait = restart_wait + target - offset;
        if (restart_wait < 0) restart_wait = 0;
      end
      window_trial(kind, 0, 1'b1, offset, restart_first);
      late = (offset != WINDOW_NONE && offset > 1 && !restart_first);
      if (!(early && last_served && first_refused && late))
        report_error($sformatf("settle window, %s: served early %b, served at the handshake edge %b, refused one edge after %b, refused before the restart %b, expected each",
                               window_name(kind), early, last_served, first_refused, late));
    end
    if (phase_count == phases_before) report_error("settle window: no clk_fwd phase measured");
    note($sformatf("settle window: shortest clk_fwd phases %0.3f ns high, %0.3f ns low", window_high_ns,
                   window_low_ns));
  endtask

  // ==========================================================================
  // Test: general mode with a control reset
  // ==========================================================================

  // Release the control reset between edges and present a read one drive delay
  // after the first edge. The reset synchronizer releases at the second edge and
  // the ready signals are registered, so the slave must take the read at the fourth.
  task automatic release_control_with_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                                           string what);
    longint      release_edge;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    @(posedge host_clk);
    #(5.0);
    rst_ctrl_n   = 1'b1;
    release_edge = ctrl_cycle;
    axi_read(address, data, response, dropped);
    if (dropped || response !== RESP_OKAY)
      report_error($sformatf("%s: first read after the control reset gave %s", what, response_name(response)));
    else if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: first read after the control reset gave 0x%08h, expected 0x%08h", what, data,
                             expected));
    if (read_address_edge - release_edge != 4)
      report_error($sformatf("%s: read taken at control edge %0d after the control reset ended, expected 4", what,
                             read_address_edge - release_edge));
    note($sformatf("%s: first read taken at control edge %0d after the release", what,
                   read_address_edge - release_edge));
  endtask

  task automatic general_control_reset(int sweep);
    logic [31:0] unused;
    logic [1:0]  response;
    bit          dropped;

    check_register(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, MASK_STATUS, "STATUS in the sweep");

    // Core read dropped by the control reset
    fork
      axi_read(ADDR_VBW, unused, response, dropped);
      begin
        @(read_address_taken);
        #(2.0);
        rst_ctrl_n = 1'b0;
        note("rst_ctrl_n asserted in the sweep, with a core read in flight");
      end
    join
    if (!dropped) report_error($sformatf("read in flight across the control reset was answered (%s)",
                                         response_name(response)));
    repeat (8) @(posedge host_clk);
    if (irq !== 1'b0) report_error("irq high in the control reset");

    release_control_with_read(ADDR_VBW, setting(sweep, 1), MASK_VBW, "general");
    check_register(ADDR_CLK_SEL, 32'h1, MASK_CLK_SEL, "CLK_SEL after the control reset");
    check_register(ADDR_CLK_STATUS, 32'h1, MASK_CLK_STATUS, "CLK_STATUS after the control reset");
    check_register(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, MASK_STATUS, "STATUS after the control reset");
    check_register(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SWEEP_DONE, MASK_IRQ, "IRQ_ENABLE after the control reset");
  endtask

  task automatic general_after_case();
    check_register(ADDR_CLK_SEL, 32'h1, MASK_CLK_SEL, "CLK_SEL at the end");
    check_register(ADDR_CLK_STATUS, 32'h1, MASK_CLK_STATUS, "CLK_STATUS at the end");
  endtask

  // ==========================================================================
  // Test: core resets
  // ==========================================================================

  logic [31:0] coef_state [0:255];

  // Assert rst_core_n now, hold it for some core cycles, and release it
  // between edges
  task automatic core_reset_pulse(int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_a);
    #(2.7);
    rst_core_n = 1'b1;
  endtask

  task automatic check_reset_values();
    check_register(ADDR_ID, ID_VALUE, MASK_ALL, "ID");
    check_register(ADDR_CTRL, 32'h0, MASK_CTRL, "CTRL after the core reset");
    check_register(ADDR_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after the core reset");
    check_register(ADDR_IRQ_ENABLE, 32'h0, MASK_IRQ, "IRQ_ENABLE after the core reset");
    check_register(ADDR_RBW, 32'h004, MASK_RBW, "RBW after the core reset");
    check_register(ADDR_VBW, 32'h8000, MASK_VBW, "VBW after the core reset");
    check_register(ADDR_SETTLE, 32'h100, MASK_SETTLE, "SETTLE after the core reset");
    check_register(ADDR_DETECT, 32'h0, MASK_DETECT, "DETECT after the core reset");
    check_register(ADDR_CPOWER, 32'h0, MASK_CPOWER, "CPOWER after the core reset");
    check_register(ADDR_SWEEP_COUNT, 32'h0, MASK_COUNT, "SWEEP_COUNT after the core reset");
    check_register(ADDR_OVERRUN_COUNT, 32'h0, MASK_COUNT, "OVERRUN_COUNT after the core reset");
    check_register(ADDR_POINT_COUNT, 32'h0, MASK_POINT_COUNT, "POINT_COUNT after the core reset");
    check_register(ADDR_ACLR_FAIL, 32'h0, MASK_ALL, "ACLR_FAIL after the core reset");
    check_register(ADDR_MASK_FAIL, 32'h0, MASK_ALL, "MASK_FAIL after the core reset");
    for (int w = 0; w < 32; w++)
      check_register(ADDR_RESULT + 16'(4 * w), 32'h0, MASK_ALL, $sformatf("RESULT[%0d] after the core reset", w));
  endtask

  task automatic check_trace_empty(string what);
    logic [31:0] low;
    logic [31:0] high;
    int          wrong;
    wrong = 0;
    for (int p = 0; p < POINTS; p++) begin
      read_register(ADDR_TRACE + 16'(8 * p), low);
      read_register(ADDR_TRACE + 16'(8 * p + 4), high);
      if (low !== 0 || high !== 0) begin
        wrong++;
        if (wrong <= 5) report_error($sformatf("%s: point %0d = 0x%08h_%08h, expected empty", what, p, high, low));
      end
    end
    if (wrong > 0) report_error($sformatf("%s: %0d points not empty", what, wrong));
  endtask

  task automatic check_memories(string what);
    logic [31:0] data;
    for (int j = 0; j < 256; j++) begin
      read_register(ADDR_COEF + 16'(4 * j), data);
      if (data !== coef_state[j])
        report_error($sformatf("%s: coefficient word %0d = 0x%08h, expected 0x%08h", what, j, data, coef_state[j]));
    end
    for (int i = 0; i < 128; i++) begin
      read_register(ADDR_SEGMENT + 16'(4 * i), data);
      if (data !== segment_data[i])
        report_error($sformatf("%s: segment word %0d = 0x%08h, expected 0x%08h", what, i, data, segment_data[i]));
    end
  endtask

  // Host checks that need no sweep
  task automatic check_host_rules();
    logic [31:0] data;
    logic [1:0]  write_answer;
    logic [1:0]  read_answer;
    bit          write_lost;
    bit          read_lost;

    // Unmapped addresses
    read_expect(16'h0400, RESP_SLVERR, data);
    if (data !== 0) report_error($sformatf("read of unmapped 0x0400 returned 0x%08h", data));
    read_expect(16'h4000, RESP_SLVERR, data);
    if (data !== 0) report_error($sformatf("read of unmapped 0x4000 returned 0x%08h", data));
    read_expect(16'hA000, RESP_SLVERR, data);
    if (data !== 0) report_error($sformatf("read of unmapped 0xA000 returned 0x%08h", data));
    write_expect(16'h4000, 32'h1234_5678, RESP_SLVERR);

    // Partial strobes
    write_register(ADDR_VBW, 32'h0000_1357);
    axi_write(ADDR_VBW, 32'h0000_FFFF, 4'b0011, write_answer, write_lost);
    if (write_lost || write_answer !== RESP_SLVERR)
      report_error($sformatf("write with wstrb 0011 gave %s", response_name(write_answer)));
    check_register(ADDR_VBW, 32'h0000_1357, MASK_VBW, "VBW after a partial-strobe write");
    axi_write(ADDR_COEF + 16'd8, ~coef_state[2], 4'b1110, write_answer, write_lost);
    if (write_lost || write_answer !== RESP_SLVERR)
      report_error($sformatf("coefficient write with wstrb 1110 gave %s", response_name(write_answer)));
    check_register(ADDR_COEF + 16'd8, coef_state[2], MASK_ALL, "coefficient word 2 after a partial-strobe write");

    // Write and read presented together: the write is served first
    fork
      axi_write(ADDR_VBW, 32'h0000_2468, 4'hF, write_answer, write_lost);
      axi_read(ADDR_VBW, data, read_answer, read_lost);
    join
    if (write_lost || read_lost || write_answer !== RESP_OKAY || read_answer !== RESP_OKAY)
      report_error("write and read presented together were not both answered OKAY");
    if ((data & MASK_VBW) !== 32'h2468)
      report_error($sformatf("read presented with a write returned 0x%08h, expected the written 0x2468", data));
    if (read_address_edge < write_address_edge)
      report_error("read taken ahead of the write presented with it");

    // Control reset alone while idle
    @(posedge host_clk);
    #(3.0);
    rst_ctrl_n = 1'b0;
    repeat (5) @(posedge host_clk);
    release_control_with_read(ADDR_VBW, 32'h2468, MASK_VBW, "idle control reset");
    check_register(ADDR_CLK_SEL, 32'h0, MASK_CLK_SEL, "CLK_SEL after the control reset");
    check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS after the control reset");
  endtask

  // Mid-sweep core reset
  task automatic resets_mid_sweep();
    logic [31:0] data;
    int          half;

    write_settings(0);
    video_limit = sweep_video_first[0] + sweep_video_count[0];
    write_register(ADDR_CTRL, CTRL_SINGLE);
    driver_busy = 1'b1;
    fork
      drive_sweeps(0, 0);
    join_none
    half = sweep_beat_count[0] / 2;
    wait (beats_driven >= half);
    @(posedge clk_a);
    #(0.2);
    rst_core_n  = 1'b0;
    east_silent = 1'b1;
    note($sformatf("rst_core_n asserted at beat %0d, video beat %0d", beats_driven, video_index));

    // Core window refused, control registers served
    read_expect(ADDR_ID, RESP_SLVERR, data);
    write_expect(ADDR_VBW, 32'h1111, RESP_SLVERR);
    read_expect(ADDR_COEF, RESP_SLVERR, data);
    read_expect(ADDR_SEGMENT, RESP_SLVERR, data);
    read_expect(ADDR_TRACE, RESP_SLVERR, data);
    check_register(ADDR_CLK_SEL, 32'h0, MASK_CLK_SEL, "CLK_SEL in the core reset");
    check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS in the core reset");

    // The core clock may be switched while the core is in reset, and
    // SWITCH_DONE set and cleared
    select_clock(1'b1, 1'b1);
    select_clock(1'b0, 1'b0, 1'b1);
    stopped_source_switch();
    released_on_stopped_source();

    // First access after the release: a trace read, which waits for the
    // clearing pass and returns zero
    @(posedge clk_a);
    #(2.7);
    rst_core_n = 1'b1;

    // The read is presented after the second control edge and taken at the
    // third, the first cycle after the SLVERR window
    @(posedge host_clk);
    read_register(ADDR_TRACE + 16'd40, data);
    if (data !== 0) report_error($sformatf("trace read in the clearing pass returned 0x%08h", data));
    check_register(ADDR_STATUS, 32'h0, MASK_STATUS, "STATUS after a trace read that waited for the clearing pass");

    check_reset_values();

    // A core reset alone leaves the clock select and SWITCH_DONE
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, "CLK_SEL after the core reset");
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after the core reset");
    if (irq !== 1'b1) report_error("irq low after the core reset with SWITCH_DONE and SWITCH_IE set");
    clear_switch_done("after the core reset");
    same_source_write(1'b0, "SWITCH_IE cleared after the core reset");

    wait (!driver_busy);
    ctrl_wait(40);
    check_register(ADDR_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after beats with nothing armed");
    check_trace_empty("after the core reset");
    check_memories("after the core reset");
    east_silent = 1'b0;
    sweeps_since_reset = 0;
  endtask

  // With clk_b stopped a switch to it cannot finish. A second write returns
  // to clk_a, and SWITCH_DONE is set once, for that write. Both writes are
  // taken at once only because the core is in reset: out of reset the second
  // write is refused with SLVERR until the switch settles.
  task automatic stopped_source_switch();
    logic [31:0] status;

    phase_fixed = 1'b0;
    stop_b      = 1'b1;
    write_clk_sel(1'b1, 1'b1);
    for (int i = 0; i < 8; i++) begin
      read_register(ADDR_CLK_STATUS, status);
      if ((status & MASK_CLK_STATUS) !== (32'h1 << CLK_STATUS_BUSY))
        report_error($sformatf("switch to a stopped clk_b: CLK_STATUS 0x%08h, expected 0x%08h",
                               status & MASK_CLK_STATUS, 32'h1 << CLK_STATUS_BUSY));
    end
    if (irq_rises != 0) report_error("irq rose while a stopped clk_b held the switch");

    write_clk_sel(1'b0, 1'b1);
    await_switch("return to clk_a from a stopped clk_b", status);
    check_switch_done("return to clk_a from a stopped clk_b", status);
    stop_b = 1'b0;
    ctrl_wait(20);
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after clk_b restarted");
    if (irq_rises != 1 || irq_falls != 0 || irq !== 1'b1)
      report_error($sformatf("return from a stopped clk_b: irq rose %0d and fell %0d times, expected one rise",
                             irq_rises, irq_falls));
    repeat (4) @(posedge clk_fwd);
    phase_hold(1'b0);
  endtask

  // rst_core_n released with clk_b selected and stopped. The core stays in
  // reset with no clock, but the slave sees it out of reset and refuses every
  // core access at once. The host's recovery brings the core up on clk_a.
  task automatic released_on_stopped_source();
    logic [31:0] status;
    longint      core_edges;
    string       what;

    what        = "rst_core_n released on a stopped clk_b";
    phase_fixed = 1'b0;
    stop_b      = 1'b1;
    write_clk_sel(1'b1, 1'b1);
    @(posedge host_clk);
    #(3.0);
    rst_core_n = 1'b1;
    ctrl_wait(4);
    core_edges    = core_cycle;
    refused_count = 0;

    refused_at_once(ADDR_ID, 1'b0, 32'h0, what);
    refused_at_once(ADDR_STATUS, 1'b0, 32'h0, what);
    refused_at_once(ADDR_VBW, 1'b1, 32'h0000_4321, what);
    refused_at_once(ADDR_COEF + 16'd12, 1'b1, ~coef_state[3], what);
    refused_at_once(ADDR_COEF + 16'd12, 1'b0, 32'h0, what);
    refused_at_once(ADDR_SEGMENT + 16'd16, 1'b0, 32'h0, what);
    refused_at_once(ADDR_TRACE + 16'd8, 1'b0, 32'h0, what);
    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h1 << CLK_SEL_SWITCH_IE, what);
    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h1, what);
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL, ", what});
    check_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_BUSY, MASK_CLK_STATUS, {"CLK_STATUS, ", what});
    if (core_cycle != core_edges) report_error({what, ": the core clock ran"});
    if (irq_rises != 0) report_error({what, ": irq rose"});

    // Recovery
    @(posedge host_clk);
    #(3.0);
    rst_core_n = 1'b0;
    ctrl_wait(2);
    write_clk_sel(1'b0, 1'b1);
    what = "recovery on clk_a after rst_core_n was released on a stopped clk_b";
    await_switch(what, status);
    check_switch_done(what, status);
    stop_b = 1'b0;
    await_core_clock(what);
    phase_hold(1'b0);
    note($sformatf("rst_core_n released on a stopped clk_b: %0d core accesses refused at once, core recovered on clk_a",
                   refused_count));
  endtask

  // A switch to a stopped clk_b with the core running stops the core clock,
  // and core accesses are refused at once until the host recovers by the
  // procedure: rst_core_n, a CLK_SEL write naming clk_a, release. The case
  // that follows runs on clk_a and is compared with the model.
  task automatic stopped_switch_recovery();
    logic [31:0] status;
    string       what;

    what          = "switch to a stopped clk_b with the core running";
    phase_fixed   = 1'b0;
    stop_b        = 1'b1;
    refused_count = 0;
    write_clk_sel(1'b1, 1'b0);
    refused_at_once(ADDR_ID, 1'b0, 32'h0, what);
    refused_at_once(ADDR_COEF + 16'd28, 1'b1, ~coef_state[7], what);
    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h0, what);
    check_register(ADDR_CLK_STATUS, 32'h1 << CLK_STATUS_BUSY, MASK_CLK_STATUS, {"CLK_STATUS, ", what});
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL, ", what});

    // Recovery after the host's time-out
    @(posedge host_clk);
    #(3.0);
    rst_core_n = 1'b0;
    ctrl_wait(2);
    write_clk_sel(1'b0, 1'b0);
    what = "recovery on clk_a with the core in reset";
    await_switch(what, status);
    check_switch_done(what, status);
    clear_switch_done(what);
    @(posedge clk_a);
    #(2.7);
    rst_core_n = 1'b1;
    stop_b     = 1'b0;
    await_core_clock(what);
    phase_hold(1'b0);

    ctrl_wait(2);
    wait_clearing_done();
    check_register(ADDR_COEF + 16'd28, coef_state[7], MASK_ALL, "coefficient word 7 after a write refused at once");
    check_register(ADDR_CLK_SEL, 32'h0, MASK_CLK_SEL, "CLK_SEL after the recovery");
    check_register(ADDR_CLK_STATUS, 32'h0, MASK_CLK_STATUS, "CLK_STATUS after the recovery");
    note($sformatf("switch to a stopped clk_b with the core running: %0d core accesses refused at once, core recovered on clk_a",
                   refused_count));
  endtask

  // Coefficient write with rst_core_n falling at an offset from its data
  // handshake. The word may take the new value or keep the old one, and no
  // other word may change. The neighbours are read back at once, and every
  // word once after the last offset.
  task automatic coefficient_write_reset(int offset, real fraction, int word, bit detailed, output bit took);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    old_value = coef_state[word];
    new_value = ~old_value ^ (32'(offset) << 8);
    fork
      axi_write(ADDR_COEF + 16'(4 * word), new_value, 4'hF, response, dropped);
      begin
        @(write_data_taken);
        repeat (offset) @(posedge clk_a);
        #(fraction);
        rst_core_n = 1'b0;
        repeat (20) @(posedge clk_a);
        if (write_pending) report_error("coefficient write not answered in the core reset");
        #(2.7);
        rst_core_n = 1'b1;
      end
    join

    // First access after the reset ends
    @(posedge host_clk);
    read_register(ADDR_COEF + 16'(4 * word), data);
    took = (data === new_value);
    if (data !== new_value && data !== old_value)
      report_error($sformatf("offset %0d + %0.1f ns: word %0d = 0x%08h, neither old 0x%08h nor new 0x%08h", offset,
                             fraction, word, data, old_value, new_value));
    if (response === RESP_OKAY && !took)
      report_error($sformatf("offset %0d + %0.1f ns: write answered OKAY but not written", offset, fraction));
    if (dropped || (response !== RESP_OKAY && response !== RESP_SLVERR))
      report_error($sformatf("offset %0d + %0.1f ns: write response %b", offset, fraction, response));
    coef_state[word] = data;

    for (int j = word - 1; detailed && j <= word + 1; j += 2) begin
      read_register(ADDR_COEF + 16'(4 * (j & 255)), data);
      if (data !== coef_state[j & 255])
        report_error($sformatf("offset %0d + %0.1f ns (word %0d): coefficient word %0d = 0x%08h, expected 0x%08h",
                               offset, fraction, word, j & 255, data, coef_state[j & 255]));
    end
    if (detailed && took)
      note($sformatf("reset %0d core cycles + %0.1f ns after the write handshake: %s, word %0d written", offset,
                     fraction, response_name(response), word));
    if (detailed && !took)
      note($sformatf("reset %0d core cycles + %0.1f ns after the write handshake: %s, word %0d kept", offset,
                     fraction, response_name(response), word));
  endtask

  task automatic resets_before_case();
    foreach (coef_state[j]) coef_state[j] = coef_data[j];
    check_host_rules();
    resets_mid_sweep();
    stopped_switch_recovery();

    // The case then runs from its start
    write_register(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SWEEP_DONE);
    video_index = 0;
    foreach (sweep_begun[k]) sweep_begun[k] = 1'b0;
  endtask

  task automatic resets_after_case();
    bit took;
    int written;
    int unchanged;
    int word;
    int landing;

    // Host clear
    write_register(ADDR_CTRL, CTRL_CLEAR);
    check_register(ADDR_STATUS, 32'h1 << STATUS_CLEARING, MASK_STATUS, "STATUS after CTRL.CLEAR");
    check_register(ADDR_CTRL, 32'h0, MASK_CTRL, "CTRL after CTRL.CLEAR");
    wait_clearing_done();
    check_trace_empty("after CTRL.CLEAR");

    // Find the core edge that writes a host coefficient, in steps of two
    // core cycles after the data handshake
    landing = -1;
    word    = 0;
    for (int offset = 0; offset <= 30 && landing < 0; offset += 2) begin
      word = (word + 37) % 256;
      coefficient_write_reset(offset, 0.2, word, 1'b0, took);
      if (took) landing = offset;
    end
    if (landing < 0) begin
      report_error("no coefficient write landed within 30 core cycles of its handshake");
      landing = 30;
    end

    // Reset edges from three core cycles before that edge to three after,
    // early and late in the cycle
    written   = 0;
    unchanged = 0;
    for (int offset = landing - 3; offset <= landing + 3; offset++) begin
      for (int late = 0; late < 2; late++) begin
        if (offset < 0) continue;
        word = (word + 37) % 256;
        coefficient_write_reset(offset, (late != 0) ? 4.3 : 0.2, word, 1'b1, took);
        if (took) written++;
        else unchanged++;
      end
    end
    if (written == 0 || unchanged == 0)
      report_error($sformatf("reset offsets did not straddle the coefficient write (%0d written, %0d kept)",
                             written, unchanged));
    check_memories("after the reset offsets");
    core_reset_window();
  endtask

  // Reads around the end of the SLVERR window of a core reset. The slave decides
  // a read at the edge after it takes the address, and the window lasts until
  // the fourth control edge after rst_core_n rises, so a read taken at the third
  // edge after the rise is refused and one taken at the fourth is served. Test
  // mode bypasses the reset synchronizer but keeps the two stages behind it, so
  // the window ends two edges sooner.
  task automatic core_reset_window();
    longint      release_edge;
    longint      taken;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  expected;
    bit          dropped;
    int          served;
    int          refused;
    int          last_refused;

    last_refused = test_mode ? 1 : WINDOW_LAST_EDGE - 1;
    served  = 0;
    refused = 0;
    for (int lead = 1; lead <= 4; lead++) begin
      @(posedge host_clk);
      #(3.0);
      rst_core_n = 1'b0;
      repeat (6) @(posedge host_clk);

      // Address handshakes at edges 1 to 4 after the rise
      fork
        begin
          repeat (2) @(posedge host_clk);
          axi_read(ADDR_ID, data, response, dropped);
        end
        begin
          repeat (lead) @(posedge host_clk);
          #(5.0);
          rst_core_n   = 1'b1;
          release_edge = ctrl_cycle;
        end
      join
      taken    = read_address_edge - release_edge;
      expected = (taken <= last_refused) ? RESP_SLVERR : RESP_OKAY;
      if (dropped || response !== expected)
        report_error($sformatf("read taken at control edge %0d after rst_core_n rose: %s, expected %s", taken,
                               response_name(response), response_name(expected)));
      else if (data !== ((expected == RESP_OKAY) ? ID_VALUE : 32'h0))
        report_error($sformatf("read taken at control edge %0d after rst_core_n rose returned 0x%08h", taken, data));
      if (expected == RESP_OKAY) served++;
      else refused++;
      note($sformatf("read taken at control edge %0d after rst_core_n rose: %s", taken, response_name(response)));
      wait_clearing_done();
    end
    if (served == 0 || refused == 0)
      report_error($sformatf("reads did not straddle the end of the SLVERR window (%0d served, %0d refused)", served,
                             refused));
  endtask

  // ==========================================================================
  // Test: events, interrupts and host corner cases
  // ==========================================================================

  // Beats while armed during a clearing pass are ignored and set LATE
  task automatic late_beats(int sweep);
    write_register(ADDR_CTRL, CTRL_CLEAR);
    for (int i = 0; i < 6; i++) begin
      repeat (3) west_idle();
      west_step();
      if_tvalid = 1'b1;
      if_tdata  = $urandom();
      if_tuser  = (i == 5) ? 2'b11 : 2'($urandom());
    end
    west_idle();
    check_register(ADDR_STATUS, (32'h1 << STATUS_ARMED) | (32'h1 << STATUS_CLEARING), MASK_STATUS,
                   "STATUS after beats in the clearing pass");
    check_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_LATE, MASK_IRQ, "IRQ_STATUS after beats in the clearing pass");
    wait_clearing_done();
    check_register(ADDR_STATUS, 32'h1 << STATUS_ARMED, MASK_STATUS, "STATUS after the clearing pass");
    late_before[sweep] = 1'b1;
  endtask

  // Each enable bit alone passes its status bit to irq, and each W1C bit
  // clears its own. The sweep before sets all seven bits.
  task automatic interrupt_walk(logic [31:0] pending);
    logic [31:0] remaining;
    if (pending !== MASK_IRQ)
      report_error($sformatf("interrupt walk: IRQ_STATUS 0x%02h, the walk needs all seven bits", pending));
    remaining = pending;
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    ctrl_wait(6);
    if (irq !== 1'b0) report_error("irq high with IRQ_ENABLE at zero");
    for (int i = 0; i < 7; i++) begin
      write_register(ADDR_IRQ_ENABLE, 32'h1 << i);
      check_register(ADDR_IRQ_ENABLE, 32'h1 << i, MASK_ALL, $sformatf("IRQ_ENABLE with bit %0d", i));
      ctrl_wait(6);
      if (irq !== remaining[i]) report_error($sformatf("irq %b with IRQ_STATUS bit %0d at %b and enabled", irq, i,
                                                       remaining[i]));
      write_register(ADDR_IRQ_STATUS, 32'h1 << i);
      remaining[i] = 1'b0;
      check_register(ADDR_IRQ_STATUS, remaining, MASK_ALL, $sformatf("IRQ_STATUS after clearing bit %0d", i));
      ctrl_wait(6);
      if (irq !== 1'b0) report_error($sformatf("irq high after IRQ_STATUS bit %0d was cleared", i));
    end
    write_register(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SWEEP_DONE);
    note("interrupt walk over the seven IRQ_STATUS bits done");
  endtask

  // Writes to read-only registers are answered OKAY and change nothing, and
  // words that no register decodes give SLVERR
  task automatic host_corners();
    logic [31:0] data;
    logic [15:0] unmapped [4];

    response_stall = 3;
    write_register(ADDR_VBW, 32'h0000_2B2B);
    check_register(ADDR_VBW, 32'h0000_2B2B, MASK_ALL, "VBW read with rready held low");
    write_expect(16'h001C, 32'h1, RESP_SLVERR);
    read_expect(16'h001C, RESP_SLVERR, data);
    if (data !== 0) report_error($sformatf("read of unmapped 0x001C returned 0x%08h", data));
    response_stall = 0;

    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'h7);
    write_register(ADDR_CLK_STATUS, 32'h3);
    write_register(ADDR_SWEEP_COUNT, 32'h1234);
    write_register(ADDR_OVERRUN_COUNT, 32'h1234);
    write_register(ADDR_POINT_COUNT, 32'h123);
    write_register(ADDR_ACLR_FAIL, 32'hFFFF_FFFF);
    write_register(ADDR_MASK_FAIL, 32'hFFFF_FFFF);
    write_register(ADDR_RESULT + 16'd12, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, MASK_ALL, "ID after a write");
    check_register(ADDR_STATUS, 32'h0, MASK_ALL, "STATUS after a write");
    check_register(ADDR_CLK_STATUS, 32'h0, MASK_ALL, "CLK_STATUS after a write");
    check_register(ADDR_SWEEP_COUNT, 32'h0, MASK_ALL, "SWEEP_COUNT after a write");
    check_register(ADDR_OVERRUN_COUNT, 32'h0, MASK_ALL, "OVERRUN_COUNT after a write");
    check_register(ADDR_POINT_COUNT, 32'h0, MASK_ALL, "POINT_COUNT after a write");
    check_register(ADDR_ACLR_FAIL, 32'h0, MASK_ALL, "ACLR_FAIL after a write");
    check_register(ADDR_MASK_FAIL, 32'h0, MASK_ALL, "MASK_FAIL after a write");
    check_register(ADDR_RESULT + 16'd12, 32'h0, MASK_ALL, "RESULT[3] after a write");

    unmapped = '{16'h0034, 16'h004C, 16'h005C, 16'h007C};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
      read_expect(unmapped[i], RESP_SLVERR, data);
      if (data !== 0) report_error($sformatf("read of unmapped 0x%04h returned 0x%08h", unmapped[i], data));
    end
  endtask

  // A control reset drops a trace read that waits for the clearing pass. The
  // core completes it and discards the answer, so the next read gets its own.
  task automatic control_reset_in_core_access();
    logic [31:0] unused;
    logic [1:0]  response;
    bit          dropped;

    write_register(ADDR_VBW, 32'h0000_3C3C);
    write_register(ADDR_CTRL, CTRL_CLEAR);
    fork
      axi_read(ADDR_TRACE + 16'd48, unused, response, dropped);
      begin
        @(read_address_taken);
        ctrl_wait(20);
        rst_ctrl_n = 1'b0;
      end
    join
    if (!dropped) report_error($sformatf("trace read across the control reset was answered (%s)",
                                         response_name(response)));
    repeat (6) @(posedge host_clk);
    release_control_with_read(ADDR_VBW, 32'h3C3C, MASK_ALL, "core access abandoned in the clearing pass");
    wait_clearing_done();
  endtask

  // Control resets that cut the request to the core after it has been up for
  // a fraction of a control cycle
  task automatic control_reset_short_requests();
    real         widths [3];
    logic [31:0] unused;
    logic [1:0]  response;
    bit          dropped;

    widths = '{3.0, 7.0, 15.0};
    foreach (widths[i]) begin
      fork
        axi_read(ADDR_VBW, unused, response, dropped);
        begin
          @(read_address_taken);
          repeat (3) @(posedge host_clk);
          #(widths[i]);
          rst_ctrl_n = 1'b0;
        end
      join
      if (!dropped) report_error($sformatf("read cut %0.1f ns after its request rose was answered", widths[i]));
      repeat (6) @(posedge host_clk);
      release_control_with_read(ADDR_VBW, 32'h3C3C, MASK_ALL, $sformatf("request cut after %0.1f ns", widths[i]));
      check_register(ADDR_ID, ID_VALUE, MASK_ALL, "ID after a cut request");
    end
  endtask

  task automatic events_before_case();
    host_corners();
    control_reset_in_core_access();
    control_reset_short_requests();
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  // Control reset alone, while idle
  task automatic control_reset_alone(string what);
    @(posedge host_clk);
    #(3.0);
    rst_ctrl_n = 1'b0;
    repeat (6) @(posedge host_clk);
    irq_watch_start();
    release_control_with_read(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, what);
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after the ", what});
    ctrl_wait(10);
    if (irq !== (done_state && clk_sel_state[CLK_SEL_SWITCH_IE]) || irq_rises != int'(irq === 1'b1) || irq_falls != 0)
      report_error($sformatf("%s: irq %b after %0d rises and %0d falls, with SWITCH_DONE %b and SWITCH_IE %b", what,
                             irq, irq_rises, irq_falls, done_state, clk_sel_state[CLK_SEL_SWITCH_IE]));
  endtask

  // Both pins cut clk_b's enable at once, so the phase checks pause over them
  task automatic both_resets(string what);
    phase_on = 1'b0;
    @(posedge host_clk);
    #(3.0);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    repeat (6) @(posedge host_clk);
    clk_sel_state = 2'b00;
    done_state    = 1'b0;
    west_on_b     = 1'b0;
    irq_watch_start();
    #(5.3);
    rst_ctrl_n = 1'b1;
    @(posedge clk_a);
    #(2.1);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_fwd);
    phase_start();
    phase_hold(1'b0);
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after ", what});
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after ", what});
    ctrl_wait(20);
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS 20 cycles after ", what});
    if (irq_rises != 0) report_error({"irq rose after ", what});
    wait_clearing_done();
  endtask

  // SWITCH_IE, SWITCH_DONE and CLK_SEL are kept by a control reset alone and
  // reset by both pins together, and no reset release sets SWITCH_DONE, not
  // even one that ends a switch in progress
  task automatic events_switch_resets();
    select_clock(1'b1);
    same_source_write(1'b1, "SWITCH_IE set on the running clk_b");
    control_reset_alone("control reset with clk_b selected");
    select_clock(1'b0, 1'b1, 1'b1);
    control_reset_alone("control reset with SWITCH_DONE and SWITCH_IE set");
    select_clock(1'b1, 1'b1, 1'b1);
    both_resets("both resets with SWITCH_DONE and SWITCH_IE set");

    phase_fixed = 1'b0;
    stop_b      = 1'b1;
    write_clk_sel(1'b1, 1'b1);
    both_resets("both resets in a switch to a stopped clk_b");
    stop_b = 1'b0;
    ctrl_wait(20);
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, "CLK_STATUS after clk_b restarted");
    if (irq_rises != 0) report_error("irq rose after clk_b restarted");

    stopped_running_source();
  endtask

  // A selected source that stops while it runs alone cannot be left. The
  // flags still show clk_b alone, so a core access goes to the bridge and
  // waits until rst_core_n ends it. A CLK_SEL write naming clk_a is then
  // taken in core reset, but clk_a cannot start while clk_b's enable is on,
  // and out of core reset the unsettled switch refuses core accesses at once.
  // The core clock returns only when clk_b runs again.
  task automatic stopped_running_source();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          dropped;
    bit          waited;
    longint      reset_edge;
    longint      ended_edges;
    longint      core_edges;
    string       what;

    what = "clk_b stopped while it runs alone";
    select_clock(1'b1);
    phase_fixed = 1'b0;
    stop_b      = 1'b1;
    ctrl_wait(2);
    core_edges = core_cycle;

    // Core read held until rst_core_n
    waited = 1'b0;
    fork
      axi_read(ADDR_ID, data, response, dropped);
      begin
        @(read_address_taken);
        ctrl_wait(30);
        waited = read_request && s_axil_rvalid !== 1'b1;
        @(posedge host_clk);
        #(3.0);
        rst_core_n = 1'b0;
        reset_edge = ctrl_cycle;
      end
    join

    // The bridge ends the read at the window's first edge, and the response
    // then takes as long as one refused at DECODE
    ended_edges = read_done_edge - reset_edge;
    if (!waited) report_error({what, ": core read answered while the core clock was stopped"});
    if (dropped || response !== RESP_SLVERR || data !== 0)
      report_error($sformatf("%s: core read across rst_core_n gave %s, 0x%08h, expected SLVERR", what,
                             response_name(response), data));
    else if (ended_edges != WINDOW_FIRST_EDGE + AT_ONCE_EDGES)
      report_error($sformatf("%s: core read ended %0d control edges after rst_core_n fell, expected %0d", what,
                             ended_edges, WINDOW_FIRST_EDGE + AT_ONCE_EDGES));

    // CLK_SEL write naming clk_a, taken in core reset
    write_clk_sel(1'b0, 1'b1);
    for (int i = 0; i < 6; i++) begin
      read_register(ADDR_CLK_STATUS, status);
      if ((status & MASK_CLK_STATUS) !== ((32'h1 << CLK_STATUS_BUSY) | 32'h1))
        report_error($sformatf("%s: CLK_STATUS 0x%08h after a write naming clk_a, expected 0x%08h", what,
                               status & MASK_CLK_STATUS, (32'h1 << CLK_STATUS_BUSY) | 32'h1));
    end
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL, ", what});

    // Out of core reset, with the switch unsettled
    @(posedge host_clk);
    #(3.0);
    rst_core_n = 1'b1;
    ctrl_wait(4);
    refused_count = 0;
    refused_at_once(ADDR_ID, 1'b0, 32'h0, what);
    refused_at_once(ADDR_VBW, 1'b1, 32'h0000_1234, what);
    refused_at_once(ADDR_CLK_SEL, 1'b1, 32'h3, what);
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after refused writes, ", what});
    check_register(ADDR_CLK_STATUS, (32'h1 << CLK_STATUS_BUSY) | 32'h1, MASK_CLK_STATUS,
                   {"CLK_STATUS after refused writes, ", what});
    if (core_cycle != core_edges) report_error({what, ": the core clock ran"});
    if (irq_rises != 0) report_error({what, ": irq rose"});

    // Recovery once clk_b runs again
    @(posedge host_clk);
    #(3.0);
    rst_core_n = 1'b0;
    ctrl_wait(2);
    stop_b = 1'b0;
    what   = "recovery on clk_a after clk_b ran again";
    await_switch(what, status);
    check_switch_done(what, status);
    clear_switch_done(what);
    @(posedge clk_a);
    #(2.7);
    rst_core_n = 1'b1;
    west_on_b  = 1'b0;
    await_core_clock(what);
    phase_hold(1'b0);
    ctrl_wait(2);
    wait_clearing_done();
    check_register(ADDR_ID, ID_VALUE, MASK_ALL, {"ID after the ", what});
    same_source_write(1'b0, {"SWITCH_IE cleared after the ", what});
    note($sformatf("clk_b stopped while it ran alone: core read ended %0d edges after rst_core_n fell, %0d core accesses refused at once, core recovered on clk_a",
                   ended_edges, refused_count));
  endtask

  // In test mode scan_clk clocks both domains and the reset pins act directly
  task automatic events_test_mode();
    logic [31:0] data;
    longint      release_edge;
    longint      phases_before;
    logic [1:0]  response;
    bit          dropped;

    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    phase_on   = 1'b0;
    repeat (4) @(posedge clk_ctrl);
    test_mode  = 1'b1;
    repeat (4) @(posedge scan_clk);
    phase_expected = period_scan_ns / 2.0;
    phase_fixed    = 1'b1;
    phase_start();
    phases_before  = phase_count;
    repeat (4) @(posedge scan_clk);

    // Control domain, without its synchronizer. The read is presented after the
    // first edge, so the slave raises arready at the second and takes the
    // address at the third, one edge sooner than with the synchronizer.
    #(5.0);
    rst_ctrl_n   = 1'b1;
    release_edge = ctrl_cycle;
    axi_read(ADDR_CLK_SEL, data, response, dropped);
    if (dropped || response !== RESP_OKAY || (data & MASK_CLK_SEL) !== 0)
      report_error($sformatf("test mode: CLK_SEL read gave %s, 0x%08h", response_name(response), data));
    if (read_address_edge - release_edge != 3)
      report_error($sformatf("test mode: read taken at scan_clk edge %0d after rst_ctrl_n rose, expected 3",
                             read_address_edge - release_edge));

    // Core domain, without its synchronizers
    rst_core_n = 1'b1;
    wait_clearing_done();
    core_reset_window();
    write_register(ADDR_VBW, 32'h0000_5A5A);
    check_register(ADDR_VBW, 32'h0000_5A5A, MASK_ALL, "test mode: VBW");
    if (phase_count - phases_before < 100)
      report_error($sformatf("test mode: only %0d clk_fwd phases seen", phase_count - phases_before));
    note($sformatf("test mode: %0d clk_fwd phases of %0.1f ns", phase_count - phases_before, phase_expected));
  endtask

  // ==========================================================================
  // Test: host trace reads during a sweep
  // ==========================================================================

  int          read_count = 0;
  int          read_point      [MAX_RECORDS];
  bit          read_pair       [MAX_RECORDS];
  logic [31:0] read_low        [MAX_RECORDS];
  logic [31:0] read_high       [MAX_RECORDS];
  longint      read_issue_core [MAX_RECORDS];
  longint      read_done_core  [MAX_RECORDS];
  longint      first_update    [POINTS];
  bit          hostread_on     [MAX_SWEEPS];
  int          old_at          [-16:64];
  int          new_at          [-16:64];
  int          reads_total  = 0;
  int          reads_judged = 0;
  int          reads_torn   = 0;

  // Sweeps of one-sample buckets, so that every video beat is one point
  function automatic int mark_hostread_sweeps();
    int found;
    bit single;
    found = 0;
    for (int k = 0; k < sweep_total; k++) begin
      single = (sweep_video_count[k] == sweep_beat_count[k]) && sweep_video_count[k] >= 64 &&
               sweep_video_count[k] <= POINTS;
      for (int v = sweep_video_first[k]; single && v < sweep_video_first[k] + sweep_video_count[k]; v++)
        if (!video_data[v][24]) single = 1'b0;
      hostread_on[k] = single;
      if (single) found++;
    end
    return found;
  endfunction

  task automatic host_reads(int sweep);
    logic [31:0] data;
    logic [31:0] coef_before;
    logic [31:0] segment_before;
    int          target;
    int          end_index;
    int          count;

    hostread_sweep   = sweep;
    bucket_ends_seen = 0;
    read_count       = 0;

    // Coefficient and segment windows are closed in a sweep
    wait (sweep_begun[sweep]);
    ctrl_wait(1);
    coef_before    = coef_data[5];
    segment_before = segment_data[9];
    write_expect(ADDR_COEF + 16'd20, ~coef_before, RESP_SLVERR);
    read_expect(ADDR_COEF + 16'd20, RESP_SLVERR, data);
    write_expect(ADDR_SEGMENT + 16'd36, ~segment_before, RESP_SLVERR);
    read_expect(ADDR_SEGMENT + 16'd36, RESP_SLVERR, data);
    check_register(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, MASK_STATUS, "STATUS in the sweep");

    // Reads aimed at the points being updated
    end_index = sweep_video_first[sweep] + sweep_video_count[sweep];
    count     = sweep_video_count[sweep];
    while (video_index < end_index && read_count < MAX_RECORDS) begin
      target = bucket_ends_seen - 3 + int'($urandom_range(0, 4));
      if (target < 0) target = 0;
      if (target > count - 1) target = count - 1;
      if ($urandom_range(0, 1) == 1) @(posedge host_clk);
      read_point[read_count] = target;
      read_pair[read_count]  = ($urandom_range(0, 9) < 8);
      if (read_pair[read_count]) begin
        read_register(ADDR_TRACE + 16'(8 * target), read_low[read_count]);
        read_issue_core[read_count] = read_address_core;
        read_done_core[read_count]  = read_data_core;
      end
      read_register(ADDR_TRACE + 16'(8 * target + 4), read_high[read_count]);
      if (!read_pair[read_count]) begin
        read_issue_core[read_count] = read_address_core;
        read_done_core[read_count]  = read_data_core;
      end
      read_count++;
    end

    // The closed windows are unchanged after the sweep
    wait_irq(sweep_tail_limit(sweep), "host-read sweep");
    check_register(ADDR_COEF + 16'd20, coef_before, MASK_ALL, "coefficient word 5 after refused accesses");
    check_register(ADDR_SEGMENT + 16'd36, segment_before, MASK_ALL, "segment word 9 after refused accesses");
    judge_host_reads(sweep);
    hostread_sweep = -1;
  endtask

  // The point of video beat v of the sweep is v, and the read of a point is
  // timed against the core edge that sent its video beat
  task automatic judge_host_reads(int sweep);
    int          p;
    int          offset;
    longint      video;
    bit          low_old;
    bit          low_new;
    bit          high_old;
    bit          high_new;
    bit          old_only;
    bit          new_only;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] new_low;
    logic [31:0] new_high;

    foreach (first_update[i]) first_update[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    reads_total += read_count;

    // Each read is the value before or after the update, never a mix
    for (int r = 0; r < read_count; r++) begin
      p        = read_point[r];
      video    = video_edge[sweep_video_first[sweep] + p];
      old_low  = trace_word(sweep - 1, 2 * p);
      old_high = trace_word(sweep - 1, 2 * p + 1);
      new_low  = trace_word(sweep, 2 * p);
      new_high = trace_word(sweep, 2 * p + 1);
      high_old = (read_high[r] === old_high);
      high_new = (read_high[r] === new_high);
      low_old  = !read_pair[r] || (read_low[r] === old_low);
      low_new  = !read_pair[r] || (read_low[r] === new_low);
      if (!(low_old && high_old) && !(low_new && high_new)) begin
        reads_torn++;
        report_error($sformatf("sweep %0d, host read of point %0d: 0x%08h_%08h, before 0x%08h_%08h, after 0x%08h_%08h%s",
                               sweep, p, read_high[r], read_pair[r] ? read_low[r] : 32'h0, old_high, old_low,
                               new_high, new_low, read_pair[r] ? "" : " (high word alone)"));
        continue;
      end
      old_only = (low_old && high_old) && !(low_new && high_new);
      new_only = (low_new && high_new) && !(low_old && high_old);
      if (!old_only && !new_only) continue;
      reads_judged++;
      offset = int'(read_issue_core[r] - video);
      if (offset >= -16 && offset <= 64) begin
        if (old_only) old_at[offset]++;
        else new_at[offset]++;
      end
      if (new_only && read_done_core[r] < video - 2)
        report_error($sformatf("sweep %0d, host read of point %0d returned the update %0d core cycles before its video beat",
                               sweep, p, video - read_done_core[r]));
      if (old_only && offset > UPDATE_BOUND)
        report_error($sformatf("sweep %0d, host read of point %0d issued %0d core cycles after its video beat returned the old value",
                               sweep, p, offset));
      if (new_only && read_done_core[r] < first_update[p]) first_update[p] = read_done_core[r];
    end

    // Once a point has been read updated, no later read sees it old
    for (int r = 0; r < read_count; r++) begin
      p = read_point[r];
      if (read_issue_core[r] > first_update[p] && read_high[r] === trace_word(sweep - 1, 2 * p + 1) &&
          read_high[r] !== trace_word(sweep, 2 * p + 1))
        report_error($sformatf("sweep %0d, host read of point %0d returned the old value after it had been read updated",
                               sweep, p));
    end
  endtask

  // Reads must land at every core edge around the update, with both outcomes
  task automatic hostread_after_case();
    int    last_old;
    int    first_new;
    int    covered;
    string line;

    line = "";
    for (int o = -16; o <= 64; o++)
      if (old_at[o] + new_at[o] > 0) line = {line, $sformatf(" %0d:%0d/%0d", o, old_at[o], new_at[o])};
    note($sformatf("host reads: %0d in all, %0d told apart, %0d torn", reads_total, reads_judged, reads_torn));
    note($sformatf("host reads by issue edge against the video beat of their point (edge:before/after):%s", line));
    if (reads_judged < reads_total / 2)
      report_error($sformatf("only %0d of %0d host reads could be told apart", reads_judged, reads_total));

    last_old  = -100;
    first_new = 100;
    for (int o = -16; o <= 64; o++) begin
      if (old_at[o] > 0) last_old = o;
      if (new_at[o] > 0 && o < first_new) first_new = o;
    end
    if (last_old == -100 || first_new == 100) begin
      report_error("host reads never met both the old and the updated value of a point");
      return;
    end
    covered = 0;
    for (int o = first_new - 2; o <= last_old + 2; o++)
      if (o >= -16 && o <= 64 && old_at[o] + new_at[o] > 0) covered++;
    note($sformatf("host reads: last old value at edge %0d, first updated value at edge %0d", last_old, first_new));
    if (covered < last_old - first_new + 5)
      report_error("host reads do not cover every core edge around the update");
  endtask

  // ==========================================================================
  // Quiet stimulus
  // ==========================================================================

  // With I and Q at zero every stage carries zero power, so each east beat is
  // known without the model (vid_data 0, the rate from THRESH alone, and the
  // markers), and a channel-power result is its entry's BWCORR.
  logic [7:0]  quiet_rate  = 8'h7F;
  int          quiet_beats = 0;
  int          east_count  = 0;
  logic [25:0] east_beats  [0:255];
  int          rule_errors = 0;

  always @(negedge clk_fwd) begin
    if (rst_core_n === 1'b1 && vid_valid === 1'b1) begin
      east_beats[east_count % 256] = {vid_user, vid_rate, vid_data};
      east_count++;
    end
  end

  // Responses taken by the master
  int write_responses = 0;
  int read_responses  = 0;

  always @(negedge host_clk) begin
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) write_responses++;
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) read_responses++;
  end

  function automatic void quiet_plan_start(logic [31:0] settle);
    logic [15:0] margin;
    margin      = settle[15:0] >> settle[19:16];
    quiet_rate  = (margin > 16'd127) ? 8'd127 : margin[7:0];
    video_index = 0;
    video_limit = 0;
    sweep_total = 0;
    east_count  = 0;
  endfunction

  function automatic void quiet_plan_sweep();
    sweep_video_first[sweep_total] = video_limit;
    sweep_video_count[sweep_total] = 0;
    sweep_total++;
  endfunction

  function automatic void quiet_plan_beat(logic [1:0] user);
    video_data[video_limit] = {6'd0, user, quiet_rate, 16'h0000};
    video_limit++;
    sweep_video_count[sweep_total - 1]++;
  endfunction

  task automatic quiet_beat(int spacing, logic [1:0] user);
    repeat (spacing - 1) west_idle();
    west_step();
    if_tvalid = 1'b1;
    if_tdata  = '0;
    if_tuser  = user;
    quiet_beats++;
  endtask

  // Buckets of the given length, and sweep_last on the last sample if asked
  task automatic quiet_sweep(int samples, int bucket, int spacing, bit ends);
    logic [1:0] user;
    quiet_plan_sweep();
    for (int n = 0; n < samples; n++) begin
      user[0] = ((n + 1) % bucket == 0);
      user[1] = ends && n == samples - 1;
      quiet_plan_beat(user);
      quiet_beat(spacing, user);
    end
  endtask

  // Each rule test starts from a core reset, with every setting at its reset
  // value and the counters at zero
  task automatic rule_start(string what);
    wait (!driver_busy);
    ctrl_wait(20);
    core_reset_pulse(4);
    sweeps_since_reset = 0;
    ctrl_wait(4);
    wait_clearing_done();
    quiet_plan_start(32'h0000_0100);
    rule_errors = error_count;
    note({what, ": started from a core reset"});
  endtask

  task automatic rule_end(string what);
    ctrl_wait(20);
    if (video_index != video_limit)
      report_error($sformatf("%s: %0d east beats, expected %0d", what, video_index, video_limit));
    note($sformatf("%s: %0d errors", what, error_count - rule_errors));
  endtask

  task automatic await_sweeps(int count, string what);
    poll_register(ADDR_SWEEP_COUNT, 32'(count), MASK_COUNT, 400, what);
  endtask

  task automatic expect_field(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s 0x%0h, expected 0x%0h", what, data & mask, expected & mask));
  endtask

  // ==========================================================================
  // Segment tables of the rule tests
  // ==========================================================================

  logic [31:0] table_words [0:127];
  logic [31:0] outcome     [0:3][0:33];

  function automatic void table_clear();
    foreach (table_words[i]) table_words[i] = 32'h0;
  endfunction

  function automatic void table_entry(int entry, int start, int stop, logic [15:0] bwcorr, logic [15:0] limit);
    table_words[2 * entry]     = 32'(start) | (32'(stop) << 10) | (32'h1 << 28);
    table_words[2 * entry + 1] = {limit, bwcorr};
  endfunction

  // Only the words that differ from the bench's record of the SRAM are written
  task automatic table_write();
    for (int i = 0; i < 128; i++) begin
      if (table_words[i] !== segment_data[i]) begin
        write_register(ADDR_SEGMENT + 16'(4 * i), table_words[i]);
        segment_data[i] = table_words[i];
      end
    end
  endtask

  // RESULT words, ACLR_FAIL and MASK_FAIL of a sweep of bin_count bins with
  // zero power, for tables of absolute limits in order
  function automatic void quiet_outcome(int slot, int bin_count);
    logic [15:0] value [64];
    bit          fail  [64];
    bit          ended;
    logic [31:0] low;
    logic [31:0] high;
    int          entry;

    for (int list = 0; list < 2; list++) begin
      ended = 1'b0;
      for (int i = 0; i < 32; i++) begin
        entry        = 32 * list + i;
        low          = table_words[2 * entry];
        high         = table_words[2 * entry + 1];
        value[entry] = 16'h0;
        fail[entry]  = 1'b0;
        if (!low[28]) ended = 1'b1;
        if (ended) continue;
        if (int'(low[9:0]) < bin_count) begin
          value[entry] = high[15] ? 16'h0 : high[15:0];
          fail[entry]  = value[entry] > high[31:16];
        end else begin
          fail[entry] = 1'b1;
        end
      end
    end
    for (int w = 0; w < 32; w++) outcome[slot][w] = {value[2 * w + 1], value[2 * w]};
    for (int i = 0; i < 32; i++) begin
      outcome[slot][32][i] = fail[i];
      outcome[slot][33][i] = fail[32 + i];
    end
  endfunction

  task automatic outcome_check(int slot, bit all_words, string what);
    logic [31:0] data;
    for (int w = 0; w < 32; w++) begin
      if (!all_words && w != 0 && w != 1 && w != 16) continue;
      read_register(ADDR_RESULT + 16'(4 * w), data);
      if (data !== outcome[slot][w])
        report_error($sformatf("%s: RESULT[%0d] 0x%08h, expected 0x%08h", what, w, data, outcome[slot][w]));
    end
    read_register(ADDR_ACLR_FAIL, data);
    if (data !== outcome[slot][32])
      report_error($sformatf("%s: ACLR_FAIL 0x%08h, expected 0x%08h", what, data, outcome[slot][32]));
    read_register(ADDR_MASK_FAIL, data);
    if (data !== outcome[slot][33])
      report_error($sformatf("%s: MASK_FAIL 0x%08h, expected 0x%08h", what, data, outcome[slot][33]));
  endtask

  // ==========================================================================
  // Test: overrun of a sweep's last sample
  // ==========================================================================

  // Sweep 1 takes bank 1 and ends at once, while sweep 0 still holds bank 0,
  // which the next sweep needs, so the early beat comes with the start blocked
  task automatic blocked_start_overrun();
    string       what;
    logic [31:0] data;

    what = "overrun while the start is blocked";
    rule_start(what);
    write_register(ADDR_RBW, 32'h0000_0010);

    // Expected east beats
    quiet_plan_sweep();
    repeat (7) quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b10);
    quiet_plan_sweep();
    quiet_plan_beat(2'b11);
    quiet_plan_sweep();
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b10);

    // Sweeps 0 and 1, the early beat, then the next sweep
    write_register(ADDR_CTRL, CTRL_ENABLE);
    for (int n = 0; n < 8; n++) quiet_beat(16, (n == 7) ? 2'b10 : 2'b00);
    quiet_beat(16, 2'b10);
    quiet_beat(8, 2'b01);
    quiet_beat(200, 2'b00);
    quiet_beat(16, 2'b10);
    west_idle();
    write_register(ADDR_CTRL, 32'h0);
    await_sweeps(3, what);

    read_register(ADDR_OVERRUN_COUNT, data);
    if ((data & MASK_COUNT) !== 32'h1)
      report_error($sformatf("%s: OVERRUN_COUNT %0d, expected 1", what, data & MASK_COUNT));
    read_register(ADDR_IRQ_STATUS, data);
    if (data[IRQ_OVERRUN] !== 1'b1) report_error({what, ": IRQ_STATUS.OVERRUN 0, expected 1"});
    if (data[IRQ_LATE] !== 1'b0) report_error({what, ": IRQ_STATUS.LATE 1, expected 0"});
    if (east_count < 9)
      report_error($sformatf("%s: %0d east beats, sweep 1's beat missing", what, east_count));
    else if (east_beats[8][25:24] !== 2'b11)
      report_error($sformatf("%s: vid_user %0d on sweep 1's east beat, expected 3", what, east_beats[8][25:24]));
    expect_field(ADDR_STATUS, MASK_STATUS, 32'h0, {what, ": STATUS"});
    rule_end(what);
  endtask

  // The CTRL write lands between the last sample and a beat C cycles later,
  // so that beat would be an overrun if sweeps still ran back to back
  task automatic enable_cleared(bit with_single);
    string       what;
    logic [31:0] data;
    bit          last_sent;
    bit          early_sent;

    what = with_single ? "CTRL write of SINGLE alone after the last sample" :
           "CTRL write clearing ENABLE after the last sample";
    rule_start(what);
    write_register(ADDR_RBW, 32'h0000_0080);
    quiet_plan_sweep();
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b10);
    quiet_plan_sweep();
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b10);

    write_register(ADDR_CTRL, CTRL_ENABLE);
    last_sent  = 1'b0;
    early_sent = 1'b0;
    fork
      begin
        quiet_beat(128, 2'b00);
        quiet_beat(128, 2'b00);
        quiet_beat(128, 2'b10);
        last_sent = 1'b1;
        quiet_beat(100, 2'b01);
        early_sent = 1'b1;
        quiet_beat(128, 2'b00);
        quiet_beat(128, 2'b10);
        west_idle();
      end
      begin
        wait (last_sent);
        if (with_single) begin
          write_register(ADDR_CTRL, CTRL_SINGLE);
        end else begin
          write_register(ADDR_CTRL, 32'h0);
          write_register(ADDR_CTRL, CTRL_ENABLE);
        end
        if (early_sent) report_error({what, ": the CTRL write was answered after the early beat"});
      end
    join
    if (!with_single) write_register(ADDR_CTRL, 32'h0);
    await_sweeps(2, what);

    read_register(ADDR_OVERRUN_COUNT, data);
    if ((data & MASK_COUNT) !== 32'h0)
      report_error($sformatf("%s: OVERRUN_COUNT %0d, expected 0", what, data & MASK_COUNT));
    read_register(ADDR_IRQ_STATUS, data);
    if (data[IRQ_LATE] !== 1'b1) report_error({what, ": IRQ_STATUS.LATE 0, expected 1"});
    if (data[IRQ_OVERRUN] !== 1'b0) report_error({what, ": IRQ_STATUS.OVERRUN 1, expected 0"});
    if (east_count >= 3 && east_beats[2][25:24] !== 2'b10)
      report_error($sformatf("%s: vid_user %0d on the last east beat of the first sweep, expected 2", what,
                             east_beats[2][25:24]));
    expect_field(ADDR_STATUS, MASK_STATUS, 32'h0, {what, ": STATUS"});
    expect_field(ADDR_CTRL, MASK_CTRL, 32'h0, {what, ": CTRL"});
    rule_end(what);
  endtask

  // SINGLE written during the sweep stays pending, so the CTRL write that
  // clears ENABLE after the last sample leaves the run back to back, and the
  // early beat is an overrun of that sample
  task automatic enable_cleared_single_pending();
    string       what;
    logic [31:0] data;
    bit          first_sent;
    bit          last_sent;
    bit          early_sent;

    what = "CTRL write clearing ENABLE after the last sample with a single sweep pending";
    rule_start(what);
    write_register(ADDR_RBW, 32'h0000_0080);
    quiet_plan_sweep();
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b11);
    quiet_plan_sweep();
    quiet_plan_beat(2'b00);
    quiet_plan_beat(2'b10);

    write_register(ADDR_CTRL, CTRL_ENABLE);
    first_sent = 1'b0;
    last_sent  = 1'b0;
    early_sent = 1'b0;
    fork
      begin
        quiet_beat(128, 2'b00);
        first_sent = 1'b1;
        quiet_beat(128, 2'b00);
        quiet_beat(128, 2'b10);
        last_sent = 1'b1;
        quiet_beat(100, 2'b01);
        early_sent = 1'b1;
        quiet_beat(128, 2'b00);
        quiet_beat(128, 2'b10);
        west_idle();
      end
      begin
        wait (first_sent);
        write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_SINGLE);
        expect_field(ADDR_CTRL, MASK_CTRL, CTRL_ENABLE | CTRL_SINGLE, {what, ": CTRL in the first sweep"});
        if (last_sent) report_error({what, ": SINGLE was written after the last sample"});
        wait (last_sent);
        write_register(ADDR_CTRL, 32'h0);
        if (early_sent) report_error({what, ": the CTRL write was answered after the early beat"});
      end
    join
    await_sweeps(2, what);

    read_register(ADDR_OVERRUN_COUNT, data);
    if ((data & MASK_COUNT) !== 32'h1)
      report_error($sformatf("%s: OVERRUN_COUNT %0d, expected 1", what, data & MASK_COUNT));
    read_register(ADDR_IRQ_STATUS, data);
    if (data[IRQ_OVERRUN] !== 1'b1) report_error({what, ": IRQ_STATUS.OVERRUN 0, expected 1"});
    if (data[IRQ_LATE] !== 1'b0) report_error({what, ": IRQ_STATUS.LATE 1, expected 0"});
    if (east_count < 3)
      report_error($sformatf("%s: %0d east beats, the first sweep's last beat missing", what, east_count));
    else if (east_beats[2][25:24] !== 2'b11)
      report_error($sformatf("%s: vid_user %0d on the last east beat of the first sweep, expected 3", what,
                             east_beats[2][25:24]));
    expect_field(ADDR_STATUS, MASK_STATUS, 32'h0, {what, ": STATUS"});
    expect_field(ADDR_CTRL, MASK_CTRL, 32'h0, {what, ": CTRL"});
    rule_end(what);
  endtask

  task automatic overrun_rules();
    blocked_start_overrun();
    enable_cleared(1'b0);
    enable_cleared(1'b1);
    enable_cleared_single_pending();
  endtask

  // ==========================================================================
  // Test: RESULT of the last completed sweep
  // ==========================================================================

  // The table changes between sweeps A and C, so that their results and
  // verdicts differ in every word read
  task automatic result_hold();
    string what;

    what = "RESULT hold";
    rule_start(what);
    table_clear();
    for (int e = 0; e < 4; e++) table_entry(e, e, e, 16'h1100 * 16'(e + 1), (e == 1) ? 16'h1000 : 16'hFFFF);
    table_entry(32, 0, 3, 16'h0A00, 16'h0900);
    table_write();
    quiet_outcome(0, 6);

    // Sweep A, with channel power
    write_register(ADDR_CPOWER, 32'h1);
    write_register(ADDR_CTRL, CTRL_SINGLE);
    quiet_sweep(6, 1, 4, 1'b1);
    west_idle();
    await_sweeps(1, {what, ", sweep A"});
    outcome_check(0, 1'b1, {what, ", sweep A completed"});

    // Sweep B, without
    write_register(ADDR_CPOWER, 32'h0);
    write_register(ADDR_CTRL, CTRL_SINGLE);
    quiet_sweep(3, 1, 4, 1'b1);
    west_idle();
    await_sweeps(2, {what, ", sweep B"});
    outcome_check(0, 1'b0, {what, ", sweep B without channel power completed"});

    // Sweep C, on bank 0 again, held before its last sample
    table_clear();
    for (int e = 0; e < 4; e++) table_entry(e, e, e, 16'h0500 + 16'h0100 * 16'(e), (e == 2) ? 16'h0600 : 16'hFFFF);
    table_entry(32, 0, 3, 16'h0300, 16'h0900);
    table_write();
    quiet_outcome(1, 4);
    write_register(ADDR_CPOWER, 32'h1);
    write_register(ADDR_CTRL, CTRL_SINGLE);
    quiet_sweep(3, 1, 4, 1'b0);
    west_idle();
    repeat (200) @(posedge clk_fwd);
    #(CTRL_DRIVE_NS);
    outcome_check(0, 1'b0, {what, ", sweep C running"});
    expect_field(ADDR_STATUS, 32'h1 << STATUS_ACTIVE, 32'h1 << STATUS_ACTIVE, {what, ": STATUS.ACTIVE in sweep C"});
    expect_field(ADDR_SWEEP_COUNT, MASK_COUNT, 32'h2, {what, ": SWEEP_COUNT in sweep C"});

    // Last sample of sweep C
    quiet_plan_beat(2'b11);
    quiet_beat(8, 2'b11);
    west_idle();
    await_sweeps(3, {what, ", sweep C"});
    outcome_check(1, 1'b1, {what, ", sweep C completed"});
    rule_end(what);
  endtask

  // Every entry of both lists covers one bin. Sweep 2 runs without channel
  // power, so that sweep 3 meets result banks 0 and 1 as shown and owned and
  // takes bank 2. Sweep 4 takes a bank again with only 20 bins, and entries 20
  // to 31 of each list must then read as not measured, not as an older result.
  task automatic result_banks();
    string       what;
    int          bin_counts [5];
    bit          with_cpower [5];
    logic [15:0] bwcorr;

    what = "RESULT in all three result banks";
    rule_start(what);
    table_clear();
    for (int e = 0; e < 64; e++) begin
      bwcorr = 16'h0100 + 16'h0103 * 16'(e);
      case (e % 3)
        0:       table_entry(e, e % 32, e % 32, bwcorr, bwcorr - 16'h1);
        1:       table_entry(e, e % 32, e % 32, bwcorr, bwcorr);
        default: table_entry(e, e % 32, e % 32, bwcorr, 16'hFFFF);
      endcase
    end
    table_write();
    quiet_outcome(0, 32);
    quiet_outcome(1, 20);

    bin_counts  = '{32, 32, 2, 32, 20};
    with_cpower = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
    for (int s = 0; s < 5; s++) begin
      if (s == 0 || with_cpower[s] != with_cpower[s - 1]) write_register(ADDR_CPOWER, 32'(with_cpower[s]));
      write_register(ADDR_CTRL, CTRL_SINGLE);
      quiet_sweep(bin_counts[s], 1, 4, 1'b1);
      west_idle();
      await_sweeps(s + 1, $sformatf("%s, sweep %0d", what, s));
      if (with_cpower[s])
        outcome_check((bin_counts[s] == 32) ? 0 : 1, 1'b1, $sformatf("%s, sweep %0d completed", what, s));
    end
    rule_end(what);
  endtask

  // Sweep 2 fills bank 0 while the verdict pass of sweep 1 runs. A RESULT
  // read must give the last completed sweep on either side of it, so each read
  // is judged against the SWEEP_COUNT reads just before and after it.
  task automatic result_backtoback();
    string       what;
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] words [2];
    logic [31:0] expected_before;
    logic [31:0] expected_after;
    int          indices [2];
    int          misses;
    int          window_pairs;
    int          reads;
    bit          second_done;
    bit          third_begun;

    what = "RESULT in back-to-back sweeps";
    rule_start(what);
    table_clear();
    for (int e = 0; e < 30; e++) table_entry(e, e, e, 16'h0100 * 16'(e + 1), 16'hFFFF);
    table_write();
    quiet_outcome(0, 30);
    quiet_outcome(1, 20);
    quiet_outcome(2, 30);
    indices = '{5, 9};

    write_register(ADDR_CPOWER, 32'h1);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    second_done = 1'b0;
    third_begun = 1'b0;
    misses      = 0;
    window_pairs      = 0;
    reads       = 0;
    fork
      begin
        quiet_sweep(30, 1, 4, 1'b1);
        quiet_sweep(120, 6, 4, 1'b1);
        second_done = 1'b1;
        quiet_plan_sweep();
        quiet_plan_beat(2'b01);
        quiet_beat(4, 2'b01);
        third_begun = 1'b1;
        for (int n = 1; n < 30; n++) begin
          quiet_plan_beat((n == 29) ? 2'b11 : 2'b01);
          quiet_beat(4, (n == 29) ? 2'b11 : 2'b01);
        end
        west_idle();
      end
      begin
        wait (second_done);
        read_register(ADDR_SWEEP_COUNT, count_before);
        for (int i = 0; i < 200 && (count_before & MASK_COUNT) < 3; i++) begin
          read_register(ADDR_RESULT + 16'(4 * indices[0]), words[0]);
          read_register(ADDR_RESULT + 16'(4 * indices[1]), words[1]);
          read_register(ADDR_SWEEP_COUNT, count_after);
          count_before &= MASK_COUNT;
          count_after  &= MASK_COUNT;
          if (third_begun && count_before == 1 && count_after == 1) window_pairs++;
          for (int k = 0; k < 2; k++) begin
            reads++;
            expected_before = (count_before == 0) ? 32'h0 : outcome[count_before - 1][indices[k]];
            expected_after  = (count_after == 0) ? 32'h0 : outcome[count_after - 1][indices[k]];
            if (words[k] !== expected_before && words[k] !== expected_after) begin
              misses++;
              report_error($sformatf("%s: RESULT[%0d] 0x%08h between SWEEP_COUNT %0d and %0d, expected 0x%08h (sweep %0d, the last completed)",
                                     what, indices[k], words[k], count_before, count_after, expected_before,
                                     count_before - 1));
            end
          end
          count_before = count_after;
        end
      end
    join
    write_register(ADDR_CTRL, 32'h0);
    await_sweeps(3, what);
    note($sformatf("%s: %0d RESULT reads, %0d pairs while sweep 2 ran with sweep 0 the last completed, %0d wrong",
                   what, reads, window_pairs, misses));
    if (window_pairs == 0)
      report_error({what, ": no read pair fell in the verdict pass of sweep 1 after sweep 2 began"});
    read_register(ADDR_IRQ_STATUS, data);
    if (data[IRQ_LATE] !== 1'b0) report_error({what, ": IRQ_STATUS.LATE set, a sweep start was blocked"});
    outcome_check(2, 1'b1, {what, ", sweep 2 completed"});
    rule_end(what);
  endtask

  // ==========================================================================
  // Test: POINT_COUNT of the last completed sweep
  // ==========================================================================

  task automatic point_count_rules();
    string       what;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] points;
    logic [31:0] count;
    logic [31:0] fails;
    logic [31:0] fails_before;
    logic [31:0] values [$];
    int          misses;
    int          active_reads;
    int          settled;
    int          shorter_first;
    int          expected;
    int          previous;
    int          start_beats;
    int          middle_reads;
    bit          shown_later;

    // Sweep of ten points, then one of 30 with channel power
    what = "POINT_COUNT before completion";
    rule_start(what);
    table_clear();
    for (int e = 0; e < 30; e++) begin
      table_entry(e, e, e, 16'h0, 16'hFFFF);
      table_entry(32 + e, e, e, 16'h0, 16'hFFFF);
    end
    table_write();
    write_register(ADDR_CTRL, CTRL_SINGLE);
    quiet_sweep(10, 1, 4, 1'b1);
    west_idle();
    await_sweeps(1, what);
    expect_field(ADDR_POINT_COUNT, MASK_POINT_COUNT, 32'd10, {what, ": POINT_COUNT after the first sweep"});

    write_register(ADDR_CPOWER, 32'h1);
    write_register(ADDR_CTRL, CTRL_SINGLE);
    quiet_sweep(30, 1, 4, 1'b1);
    west_idle();
    misses       = 0;
    active_reads = 0;
    settled      = 0;
    read_register(ADDR_STATUS, status_before);
    for (int i = 0; i < 80 && settled < 2; i++) begin
      read_register(ADDR_POINT_COUNT, points);
      read_register(ADDR_STATUS, status_after);
      points &= MASK_POINT_COUNT;
      if (status_after[STATUS_ACTIVE]) active_reads++;
      else settled++;
      if (status_after[STATUS_ACTIVE] && points != 10) begin
        misses++;
        report_error($sformatf("%s: POINT_COUNT %0d while a later STATUS read showed ACTIVE 1, expected 10", what,
                               points));
      end else if (!status_before[STATUS_ACTIVE] && points != 30) begin
        misses++;
        report_error($sformatf("%s: POINT_COUNT %0d after STATUS showed the sweep completed, expected 30", what,
                               points));
      end else if (points != 10 && points != 30) begin
        misses++;
        report_error($sformatf("%s: POINT_COUNT %0d, expected 10 or 30", what, points));
      end
      status_before = status_after;
    end
    note($sformatf("%s: %0d reads with the sweep active, %0d wrong", what, active_reads, misses));
    if (active_reads == 0) report_error({what, ": no read fell before the sweep completed"});
    if (settled < 2) report_error({what, ": the sweep did not complete"});
    expect_field(ADDR_POINT_COUNT, MASK_POINT_COUNT, 32'd30, {what, ": POINT_COUNT after completion"});
    rule_end(what);

    // A sweep of 24 points with channel power followed at once by one of 3
    // points without. ACLR_FAIL changes when the first one's verdict pass
    // ends, which tells which sweep completed first.
    what = "POINT_COUNT of the sweep completed last";
    note({what, ": started"});
    rule_errors = error_count;
    quiet_plan_start(32'h0000_0100);
    read_register(ADDR_ACLR_FAIL, fails_before);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    start_beats = quiet_beats;
    fork
      begin
        quiet_sweep(24, 1, 4, 1'b1);
        quiet_sweep(3, 1, 4, 1'b1);
        west_idle();
      end
      begin
        wait (quiet_beats > start_beats);
        write_register(ADDR_CPOWER, 32'h0);
        if (quiet_beats >= start_beats + 24) report_error({what, ": CPOWER was written after the first sweep ended"});
        wait (quiet_beats >= start_beats + 27);
        count = 0;
        for (int i = 0; i < 200 && count < 4; i++) begin
          read_register(ADDR_SWEEP_COUNT, count);
          count &= MASK_COUNT;
          values.push_back(count);
          read_register(ADDR_ACLR_FAIL, fails);
          values.push_back(fails);
          read_register(ADDR_POINT_COUNT, points);
          values.push_back(points & MASK_POINT_COUNT);
        end
      end
    join
    write_register(ADDR_CTRL, 32'h0);
    await_sweeps(4, what);

    // Order of completion, then the value each POINT_COUNT read may show.
    // SWEEP_COUNT reads 2 before these two sweeps.
    shorter_first = 0;
    for (int i = 0; i + 1 < values.size(); i += 3)
      if (values[i] == 3 && values[i + 1] == fails_before) shorter_first = 1;
    previous = 0;
    for (int i = 0; i + 5 < values.size(); i += 3) begin
      expected = 30;
      if (values[i + 3] == 3) expected = shorter_first ? 3 : 24;
      if (values[i + 3] == 4) expected = shorter_first ? 24 : 3;
      previous = 30;
      if (values[i] == 3) previous = shorter_first ? 3 : 24;
      if (values[i] == 4) previous = shorter_first ? 24 : 3;
      if (values[i + 2] != 32'(expected) && values[i + 2] != 32'(previous)) begin
        if (expected == previous)
          report_error($sformatf("%s: POINT_COUNT %0d between SWEEP_COUNT %0d and %0d, expected %0d", what,
                                 values[i + 2], values[i], values[i + 3], previous));
        else
          report_error($sformatf("%s: POINT_COUNT %0d between SWEEP_COUNT %0d and %0d, expected %0d or %0d",
                                 what, values[i + 2], values[i], values[i + 3], previous, expected));
      end
    end
    if (shorter_first) note({what, ": the sweep without channel power completed first"});
    else note({what, ": the sweep without channel power completed last"});

    // Completion order. The verdict passes run in sweep order, so the sweep
    // without channel power completes after the one that started ahead of it,
    // and POINT_COUNT never returns to 24 once it has shown 3.
    if (shorter_first)
      report_error({what, ": the sweep without channel power completed ahead of the sweep that started before it"});
    shown_later = 0;
    middle_reads = 0;
    for (int i = 0; i + 2 < values.size(); i += 3) begin
      if (values[i] == 3) middle_reads++;
      if (values[i + 2] == 3) shown_later = 1;
      else if (shown_later && values[i + 2] == 24)
        report_error($sformatf("%s: POINT_COUNT 24 after it showed 3, at SWEEP_COUNT %0d", what, values[i]));
    end
    note($sformatf("%s: %0d of %0d read groups between the two completions", what, middle_reads, values.size() / 3));
    expect_field(ADDR_POINT_COUNT, MASK_POINT_COUNT, shorter_first ? 32'd24 : 32'd3,
                 {what, ": POINT_COUNT after both sweeps"});
    read_register(ADDR_ACLR_FAIL, fails);
    if (fails === fails_before) report_error({what, ": ACLR_FAIL unchanged by the sweep with channel power"});
    read_register(ADDR_IRQ_STATUS, fails);
    if (fails[IRQ_LATE] !== 1'b0) report_error({what, ": IRQ_STATUS.LATE set, a sweep start was blocked"});
    rule_end(what);
  endtask

  // ==========================================================================
  // Test: short core resets at the bridge
  // ==========================================================================

  longint reset_rise_edge;

  // rst_core_n low for width ns from offset ns after the next clk_ctrl edge
  task automatic short_core_reset(real offset, real width);
    @(posedge host_clk);
    #(offset);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    reset_rise_edge = ctrl_cycle;
  endtask

  // The reset is placed after the edge at which the slave passes the access
  // to the bridge, the edge after its handshake
  task automatic inflight_access(bit write, real offset, real width, output logic [1:0] response,
                                 output int responses);
    logic [31:0] data;
    bit          dropped;
    int          responses_before;

    responses_before = write ? write_responses : read_responses;
    fork
      begin
        if (write) axi_write(ADDR_VBW, 32'h0000_1234, 4'hF, response, dropped);
        else axi_read(ADDR_VBW, data, response, dropped);
      end
      begin
        if (write) @(write_data_taken);
        else @(read_address_taken);
        short_core_reset(offset, width);
      end
    join
    ctrl_wait(6);
    if (dropped) response = 2'b11;
    responses = (write ? write_responses : read_responses) - responses_before;
  endtask

  // A read whose handshake is at the fourth clk_ctrl edge after rst_core_n
  // rises, the first one decided after the SLVERR window
  task automatic read_after_short_reset(real offset, real width, output bit served, output longint taken);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          edges;

    edges = 0;
    while (real'(edges + 1) * period_ctrl_ns <= offset + width) edges++;
    fork
      short_core_reset(offset, width);
      begin
        repeat (edges + WINDOW_LAST_EDGE - 2) @(posedge host_clk);
        axi_read(ADDR_ID, data, response, dropped);
      end
    join
    taken  = read_address_edge - reset_rise_edge;
    served = !dropped && response === RESP_OKAY && data === ID_VALUE;
  endtask

  task automatic inflight_resets();
    string       what;
    string       place;
    logic [31:0] data;
    logic [1:0]  response;
    int          responses;
    int          write_misses;
    int          read_misses;
    int          served_misses;
    int          trials;
    bit          served;
    longint      taken;
    real         offset;
    real         width;

    what = "access in flight at a short core reset";
    if (clk_sel_state[CLK_SEL_SOURCE]) select_clock(1'b0);
    rule_start(what);
    write_misses  = 0;
    read_misses   = 0;
    served_misses = 0;
    trials        = 0;
    for (int w = 0; w < 2; w++) begin
      for (int step = 0; step < 32; step++) begin
        offset = 0.5 * step;
        width  = (w == 0) ? 16.0 : 20.0;
        place  = $sformatf("rst_core_n low %0.1f ns after the request edge for %0.1f ns", offset, width);
        trials++;

        // Write
        write_register(ADDR_VBW, 32'h0000_5555);
        inflight_access(1'b1, offset, width, response, responses);
        wait_clearing_done();
        read_register(ADDR_VBW, data);
        if (response !== RESP_SLVERR || (data & MASK_VBW) !== 32'h8000) begin
          write_misses++;
          note($sformatf("miss: write in flight, %s: %s, VBW 0x%04h, expected SLVERR and 0x8000", place,
                         response_name(response), data & MASK_VBW));
        end
        if (responses != 1)
          report_error($sformatf("%s: write with %s got %0d responses, expected 1", what, place, responses));

        // Read
        inflight_access(1'b0, offset, width, response, responses);
        if (response !== RESP_SLVERR) begin
          read_misses++;
          note($sformatf("miss: read in flight, %s: %s, expected SLVERR", place, response_name(response)));
        end
        if (responses != 1)
          report_error($sformatf("%s: read with %s got %0d responses, expected 1", what, place, responses));

        // First access after the window
        read_after_short_reset(offset, width, served, taken);
        if (taken != WINDOW_LAST_EDGE) begin
          report_error($sformatf("%s: read aimed at control edge %0d after rst_core_n rose was taken at edge %0d (%s)",
                                 what, WINDOW_LAST_EDGE, taken, place));
        end else if (!served) begin
          served_misses++;
          note($sformatf("miss: read taken at control edge %0d after a short core reset (%s) not served",
                         WINDOW_LAST_EDGE, place));
        end
      end
    end
    wait_clearing_done();
    note($sformatf("%s: %0d placements, %0d writes and %0d reads missed, %0d reads after the window not served",
                   what, trials, write_misses, read_misses, served_misses));
    if (write_misses > 0)
      report_error($sformatf("write in flight at a short core reset: %0d of %0d placements not SLVERR with VBW 0x8000",
                             write_misses, trials));
    if (read_misses > 0)
      report_error($sformatf("read in flight at a short core reset: %0d of %0d placements not SLVERR", read_misses,
                             trials));
    if (served_misses > 0)
      report_error($sformatf("read after a short core reset: %0d of %0d placements not served at control edge %0d",
                             served_misses, trials, WINDOW_LAST_EDGE));
    rule_end(what);
  endtask

  // A trace read waits in a clearing pass while rst_core_n pulses low for
  // less than a clk_ctrl period near an edge
  localparam int WAITING_BOUND = 10;

  task automatic waiting_access_trial(real width, real lead);
    string       what;
    string       side;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    bit          waited;
    bit          hung;
    int          responses_before;

    side = (lead < 0.0) ? "before" : "after";
    what = $sformatf("core access waiting at a %0.1f ns core reset %0.1f ns %s a clk_ctrl edge", width,
                     (lead < 0.0) ? -lead : lead, side);
    write_register(ADDR_CTRL, CTRL_CLEAR);
    responses_before = read_responses;
    waited = 1'b0;
    hung   = 1'b0;
    fork
      axi_read(ADDR_TRACE + 16'd80, data, response, dropped);
      begin
        @(read_address_taken);
        ctrl_wait(6);
        waited = read_request && s_axil_rvalid !== 1'b1;
        @(posedge host_clk);
        #(period_ctrl_ns + lead);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
        for (int i = 0; i < WAITING_BOUND && read_request; i++) @(posedge host_clk);
        if (read_request) begin
          hung = 1'b1;
          report_error($sformatf("%s: no response within %0d clk_ctrl edges", what, WAITING_BOUND));
          @(posedge host_clk);
          #(3.0);
          rst_ctrl_n = 1'b0;
          repeat (4) @(posedge host_clk);
          #(5.0);
          rst_ctrl_n = 1'b1;
        end
      end
    join
    ctrl_wait(6);
    if (!waited) report_error({what, ": the read was answered before the reset"});
    if (!hung) begin
      if (dropped || response !== RESP_SLVERR)
        report_error($sformatf("%s: %s, expected SLVERR", what, response_name(response)));
      if (read_responses - responses_before != 1)
        report_error($sformatf("%s: %0d responses, expected 1", what, read_responses - responses_before));
    end
    read_expect(ADDR_ID, RESP_OKAY, data);
    if (data !== ID_VALUE) report_error($sformatf("%s: next read of ID returned 0x%08h", what, data));
    wait_clearing_done();
  endtask

  task automatic waiting_access_resets();
    string what;
    real   leads  [6];
    real   widths [2];

    what   = "core access waiting at a short core reset";
    leads  = '{-0.2, -0.1, 0.1, 0.2, 5.0, 11.0};
    widths = '{5.0, 12.0};
    rule_start(what);
    foreach (widths[w])
      foreach (leads[l]) waiting_access_trial(widths[w], leads[l]);
    rule_end(what);
  endtask

  // ==========================================================================
  // Test: very short core resets at a taken write
  // ==========================================================================

  // rst_core_n low for width ns from offset ns after the write's handshake
  // edge. The handshake is seen at the falling edge before it, so the pulse
  // can start right after that edge.
  task automatic pulse_at_write(logic [15:0] address, logic [31:0] data, real offset, real width,
                                output logic [1:0] response, output int responses);
    bit dropped;
    int responses_before;

    responses_before = write_responses;
    fork
      axi_write(address, data, 4'hF, response, dropped);
      begin
        @(negedge host_clk iff (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1));
        @(posedge host_clk);
        #(offset);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
      end
    join
    ctrl_wait(6);
    if (dropped) response = 2'b11;
    responses = write_responses - responses_before;
  endtask

  // The pulses start over two clk_ctrl periods from the handshake, so the
  // slave decodes the write before or after the fall, and the bridge raises
  // its request before the control side sees the reset or not at all. The
  // core leaves its reset long before the control side, and must never
  // perform the write afterwards.
  task automatic pulse_write_trial(logic [15:0] address, string name, logic [31:0] value, logic [31:0] reset_value,
                                   logic [31:0] mask, real offset, real width, inout int misses);
    string       place;
    logic [31:0] data;
    logic [1:0]  response;
    int          responses;

    place = $sformatf("%s write, rst_core_n low %0.1f ns after the handshake edge for %0.1f ns", name, offset, width);
    pulse_at_write(address, value, offset, width, response, responses);
    wait_clearing_done();
    read_register(address, data);
    if (response !== RESP_SLVERR || (data & mask) !== reset_value) begin
      misses++;
      note($sformatf("miss: %s: %s, %s 0x%04h, expected SLVERR and 0x%04h", place, response_name(response), name,
                     data & mask, reset_value));
    end
    if (responses != 1) report_error($sformatf("%s: %0d responses, expected 1", place, responses));
    if ((data & mask) !== reset_value) write_register(address, reset_value);
  endtask

  task automatic pulse_resets();
    string what;
    real   widths [3];
    real   offset;
    int    trials;
    int    vbw_misses;
    int    ctrl_misses;

    what   = "write taken at a very short core reset";
    widths = '{2.0, 4.0, 8.0};
    rule_start(what);
    trials      = 0;
    vbw_misses  = 0;
    ctrl_misses = 0;
    for (int step = 0; step < 32; step++) begin
      offset = 0.5 + 1.0 * step;
      foreach (widths[w]) begin
        write_register(ADDR_VBW, 32'h0000_5555);
        pulse_write_trial(ADDR_VBW, "VBW", 32'h0000_1235, 32'h8000, MASK_VBW, offset, widths[w], vbw_misses);
        trials++;
      end

      // CTRL.ENABLE, which a late write would leave set
      pulse_write_trial(ADDR_CTRL, "CTRL", CTRL_ENABLE, 32'h0, MASK_CTRL, offset, 4.0, ctrl_misses);
    end
    note($sformatf("%s: %0d VBW and 32 CTRL placements, %0d and %0d missed", what, trials, vbw_misses, ctrl_misses));
    if (vbw_misses > 0)
      report_error($sformatf("VBW write at a very short core reset: %0d of %0d placements not SLVERR with VBW 0x8000",
                             vbw_misses, trials));
    if (ctrl_misses > 0)
      report_error($sformatf("CTRL write at a very short core reset: %0d of 32 placements not SLVERR with CTRL 0",
                             ctrl_misses));
    rule_end(what);
  endtask

  // ==========================================================================
  // Test: CLK_SEL write early in a core reset
  // ==========================================================================

  // A CLK_SEL write decoded at the first or second control edge after
  // rst_core_n falls still goes to the bridge, which ends it with SLVERR, and
  // changes nothing. Decoded at the third it is taken at once. The write names
  // the running source with SWITCH_IE inverted, so a taken write shows in
  // CLK_SEL and starts no switch.
  task automatic early_select_trial(int decode_edge);
    string       what;
    logic [31:0] value;
    logic [1:0]  response;
    logic [1:0]  expected;
    bit          dropped;
    longint      fall_edge;
    longint      decoded;
    logic [1:0]  kept_state;

    what       = $sformatf("CLK_SEL write decoded at control edge %0d after rst_core_n fell", decode_edge);
    kept_state = clk_sel_state;
    value      = {30'h0, ~clk_sel_state[CLK_SEL_SWITCH_IE], clk_sel_state[CLK_SEL_SOURCE]};
    expected   = (decode_edge < WINDOW_FIRST_EDGE) ? RESP_SLVERR : RESP_OKAY;
    irq_watch_start();

    // Handshake at the third edge from here, decode at the fourth
    ctrl_wait(1);
    fork
      axi_write(ADDR_CLK_SEL, value, 4'hF, response, dropped);
      begin
        repeat (4 - decode_edge) @(posedge host_clk);
        #(3.0);
        rst_core_n = 1'b0;
        fall_edge  = ctrl_cycle;
      end
    join
    decoded = write_address_edge + 1 - fall_edge;
    if (decoded != decode_edge)
      report_error($sformatf("%s: decoded at edge %0d instead", what, decoded));
    if (dropped || response !== expected)
      report_error($sformatf("%s: %s, expected %s", what, response_name(response), response_name(expected)));
    if (expected == RESP_OKAY) clk_sel_state = value[1:0];
    check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after a ", what});
    check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS, {"CLK_STATUS after a ", what});

    // Repeated four periods after the assertion, the write is taken
    if (expected == RESP_SLVERR) begin
      write_clk_sel(value[CLK_SEL_SOURCE], value[CLK_SEL_SWITCH_IE]);
      if (write_address_edge + 1 - fall_edge <= 4)
        report_error($sformatf("%s: the repeated write was decoded at edge %0d", what,
                               write_address_edge + 1 - fall_edge));
      check_register(ADDR_CLK_SEL, clk_sel_value(), MASK_CLK_SEL, {"CLK_SEL after the repeated write, ", what});
      check_register(ADDR_CLK_STATUS, clk_status_value(), MASK_CLK_STATUS,
                     {"CLK_STATUS after the repeated write, ", what});
    end
    if (irq_rises != 0) report_error({what, ": irq rose"});

    // Back to the earlier setting, still in core reset
    write_clk_sel(kept_state[CLK_SEL_SOURCE], kept_state[CLK_SEL_SWITCH_IE]);
    @(posedge clk_a);
    #(2.7);
    rst_core_n = 1'b1;
    ctrl_wait(6);
    wait_clearing_done();
  endtask

  task automatic early_select_writes();
    for (int edge_count = 1; edge_count <= WINDOW_FIRST_EDGE; edge_count++) early_select_trial(edge_count);
    note("CLK_SEL writes early in a core reset done");
  endtask

  // ==========================================================================
  // Test: short control reset in a core access
  // ==========================================================================

  // A control reset of 20 ns while a trace read waits in the clearing pass.
  // The read gets no response, and the core may still hold it when the read
  // of ID that follows reaches the bridge.
  task automatic short_control_reset_trial(real lead);
    string       what;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    bit          waited;
    int          responses_before;

    what = $sformatf("20 ns control reset %0.1f ns after a clk_ctrl edge, trace read waiting", lead);
    write_register(ADDR_CTRL, CTRL_CLEAR);
    responses_before = read_responses;
    waited           = 1'b0;
    fork
      axi_read(ADDR_TRACE + 16'd56, data, response, dropped);
      begin
        @(read_address_taken);
        ctrl_wait(6);
        waited = read_request && s_axil_rvalid !== 1'b1;
        @(posedge host_clk);
        #(lead);
        rst_ctrl_n = 1'b0;
        #(20.0);
        rst_ctrl_n = 1'b1;
      end
    join
    if (!waited) report_error({what, ": the trace read was answered before the reset"});
    if (!dropped) report_error($sformatf("%s: the trace read was answered (%s)", what, response_name(response)));

    read_expect(ADDR_ID, RESP_OKAY, data);
    if (data !== ID_VALUE) report_error($sformatf("%s: next read of ID returned 0x%08h", what, data));
    if (read_responses - responses_before != 1)
      report_error($sformatf("%s: %0d read responses, expected 1, for the read of ID", what,
                             read_responses - responses_before));
    wait_clearing_done();
  endtask

  task automatic short_control_resets();
    real leads [3];
    leads = '{3.0, 9.0, 14.0};
    foreach (leads[l]) short_control_reset_trial(leads[l]);
    note("short control resets in a core access done");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string source;
    real   timeout_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("errors=%d", error_limit));
    source     = test_name;
    timeout_us = 3000.0;
    case (test_name)
      "workload", "switch", "rbw256", "traces", "cpower", "overrun", "backtoback", "general": ;
      "fullscale": timeout_us = 6000.0;
      "resets": begin
        source     = "workload";
        timeout_us = 6000.0;
      end
      "hostread": source = "cpower";
      "events": begin
        source     = "buckets";
        timeout_us = 12000.0;
      end
      default:    timeout_us = 0.0;
    endcase
    void'($value$plusargs("case=%s", source));
    void'($value$plusargs("watchdog_us=%f", timeout_us));
    watchdog_us = timeout_us;
    if (timeout_us <= 0.0) report_fatal($sformatf("unknown test %s", test_name));
    note($sformatf("test %s, case %s, clk_a %0.3f ns, clk_b %0.3f ns, clk_ctrl %0.3f ns", test_name, source,
                   period_a_ns, period_b_ns, period_ctrl_ns));

    // Case and its checks
    if (!fatal_seen) load_case(source);
    if (!fatal_seen && test_name == "general" && !case_clock_b)
      report_fatal($sformatf("case %s does not run on clk_b", source));
    if (!fatal_seen && test_name == "switch") switch_check_sweep = longest_sweep();
    if (!fatal_seen && test_name == "hostread") begin
      foreach (old_at[o]) old_at[o] = 0;
      foreach (new_at[o]) new_at[o] = 0;
      if (mark_hostread_sweeps() == 0) report_fatal($sformatf("case %s has no sweep of one-sample buckets", source));
    end

    // Run
    if (!fatal_seen) begin
      bench_start();
      prepare_case();
      switch_clock = west_on_b;
      start_cycle  = core_cycle;
      if (test_name == "resets") resets_before_case();
      if (test_name == "events") events_before_case();
      run_case();
      if (test_name == "resets") resets_after_case();
      if (test_name == "switch") switch_after_case();
      if (test_name == "general") general_after_case();
      if (test_name == "hostread") hostread_after_case();
      if (test_name == "workload") workload_figures();
      if (test_name == "backtoback") backtoback_after_case();
      if (test_name == "events") begin
        events_switch_resets();
        early_select_writes();
        short_control_resets();
        events_test_mode();
      end

      // Rule tests after the run's own case
      if (test_name == "overrun") overrun_rules();
      if (test_name == "cpower") begin
        result_hold();
        result_banks();
      end
      if (test_name == "backtoback") result_backtoback();
      if (test_name == "traces") point_count_rules();
      if (test_name == "general") begin
        inflight_resets();
        pulse_resets();
      end
      if (test_name == "resets") waiting_access_resets();
    end

    // Verdict, after every queued report is out
    ctrl_wait(10);
    wait (posted == printed);
    if (!bench_failed) begin
      bench_failed = (error_count != 0);
      $display("%12.3f ns  test %s: %0d errors, %0d video beats, %0d core cycles", $realtime, test_name, error_count,
               video_index, core_cycle);
      if (bench_failed) $display("BENCH FAIL");
      else $display("BENCH PASS");
    end
    $finish;
  end

endmodule
