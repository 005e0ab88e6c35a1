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
  localparam logic [31:0] MASK_CLK_SEL       = 32'h0000_0001;
  localparam logic [31:0] MASK_CLK_STATUS    = 32'h0000_0003;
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

  initial begin
    #3.3;
    forever begin
      clk_b = 1'b1;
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
  longint read_address_edge;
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

      if (!write_dropped) ctrl_step();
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
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data     = read_data;
    response = read_response;
    dropped  = read_dropped;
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

  task automatic select_clock(bit use_b);
    longint begin_cycle;
    phase_fixed = 1'b0;
    begin_cycle = core_cycle;
    write_register(ADDR_CLK_SEL, {31'h0, use_b});
    poll_register(ADDR_CLK_STATUS, {31'h0, use_b}, MASK_CLK_STATUS, 40, "clock switch");
    select_cycles = core_cycle - begin_cycle;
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
  bit     switch_open = 1'b0;
  int     switches    = 0;
  longint start_cycle = 0;

  function automatic string source_name(bit use_b);
    return use_b ? "clk_b" : "clk_a";
  endfunction

  // The phase window of a switch runs from its CLK_SEL write to the end of
  // the checks of the sweep after it
  task automatic hook_before(int sweep);
    if (test_name == "switch" && sweep > 0) begin
      if (case_has_clocks) switch_clock = clock_data[sweep][0];
      else switch_clock = ~switch_clock;
      if (switch_clock != west_on_b) begin
        switch_from = west_on_b;
        phase_window_start();
        select_clock(switch_clock);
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
      $display("SWITCH %0d from=%s to=%s sweep=%0d cycles=%0d high_ns=%0.3f low_ns=%0.3f compare=%s", switches,
               source_name(switch_from), source_name(west_on_b), sweep, select_cycles, window_high_ns,
               window_low_ns, (trace_wrong == 0) ? "pass" : "fail");
    end
  endtask

  task automatic hook_armed(int sweep);
    if (test_name == "switch" && sweep == switch_check_sweep) begin
      write_expect(ADDR_CLK_SEL, {31'h0, ~west_on_b}, RESP_SLVERR);
      check_register(ADDR_CLK_SEL, {31'h0, west_on_b}, MASK_CLK_SEL, "CLK_SEL after a refused write while armed");
    end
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
      write_expect(ADDR_CLK_SEL, {31'h0, ~west_on_b}, RESP_SLVERR);
      check_register(ADDR_CLK_SEL, {31'h0, west_on_b}, MASK_CLK_SEL, "CLK_SEL after a refused write in a sweep");
      check_register(ADDR_CLK_STATUS, {31'h0, west_on_b}, MASK_CLK_STATUS, "CLK_STATUS in a sweep");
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

  task automatic run_back_to_back();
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
    compare_trace(sweep_total - 1, 0, POINTS - 1);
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
    compare_trace(sweep_total - 1, 0, POINTS - 1);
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

    // The core clock may be switched while the core is in reset
    select_clock(1'b1);
    select_clock(1'b0);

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
    wait (!driver_busy);
    ctrl_wait(40);
    check_register(ADDR_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after beats with nothing armed");
    check_trace_empty("after the core reset");
    check_memories("after the core reset");
    east_silent = 1'b0;
    sweeps_since_reset = 0;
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
  // the second control edge after rst_core_n rises, so a read taken at the first
  // edge after the rise is refused and one taken at the second is served. In
  // test mode the window ends with the pin, and only a read decided before the
  // rise is refused.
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

    last_refused = test_mode ? -1 : 1;
    served  = 0;
    refused = 0;
    for (int lead = 1; lead <= 4; lead++) begin
      @(posedge host_clk);
      #(3.0);
      rst_core_n = 1'b0;
      repeat (6) @(posedge host_clk);
      fork
        axi_read(ADDR_ID, data, response, dropped);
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
      if (test_name == "events") events_test_mode();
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
