// ============================================================================
// core_regs.sv
// Core registers, setting banks, counters and interrupt
// ============================================================================

module core_regs
  import mannar_dif_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host port
  input  logic        host_req,
  input  logic        host_write,
  input  logic [13:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_err,

  // Setting banks
  input  logic        bank_load,
  input  logic        bank_load_sel,
  output settings_t   bank0,
  output settings_t   bank1,

  // Sweep control
  output logic        ctrl_enable,
  output logic        single_set,
  output logic        clear_set,
  input  logic        sweep_active,
  input  logic        armed,
  input  logic        single_pending,
  input  logic        clearing,

  // Events
  input  logic        ev_sweep_done,
  input  logic        ev_overrun,
  input  logic        ev_aclr_fail,
  input  logic        ev_mask_fail,
  input  logic        ev_late,
  input  logic        ev_points_lost,
  input  logic        ev_table_err,

  // Results
  input  logic        sweep_done_bank,
  input  logic [10:0] point_count [2],
  input  logic [31:0] aclr_fail,
  input  logic [31:0] mask_fail,
  output logic        irq_level
);

  // Word offsets
  localparam logic [4:0] ID_WORD            = 5'h00;
  localparam logic [4:0] CTRL_WORD          = 5'h01;
  localparam logic [4:0] STATUS_WORD        = 5'h02;
  localparam logic [4:0] IRQ_STATUS_WORD    = 5'h03;
  localparam logic [4:0] IRQ_ENABLE_WORD    = 5'h04;
  localparam logic [4:0] CLK_SEL_WORD       = 5'h05;
  localparam logic [4:0] RBW_WORD           = 5'h08;
  localparam logic [4:0] VBW_WORD           = 5'h09;
  localparam logic [4:0] SETTLE_WORD        = 5'h0A;
  localparam logic [4:0] DETECT_WORD        = 5'h0B;
  localparam logic [4:0] CPOWER_WORD        = 5'h0C;
  localparam logic [4:0] SWEEP_COUNT_WORD   = 5'h10;
  localparam logic [4:0] OVERRUN_COUNT_WORD = 5'h11;
  localparam logic [4:0] POINT_COUNT_WORD   = 5'h12;
  localparam logic [4:0] ACLR_FAIL_WORD     = 5'h14;
  localparam logic [4:0] MASK_FAIL_WORD     = 5'h15;

  localparam logic [31:0] BLOCK_ID = 32'h4D44_4946;

  // Shadow reset values, in field order
  localparam settings_t SETTINGS_RESET = {
    8'd4,      // cps
    1'b0,      // coef_set
    16'h8000,  // alpha
    16'h0100,  // thresh
    4'd0,      // rate_shift
    2'd0,      // trace_mode
    4'd0,      // avg_shift
    1'b0       // cp_enable
  };

  logic [4:0] word;
  logic       write_strobe;

  assign word         = host_addr[4:0];
  assign write_strobe = host_req & host_write;

  // --------------------------------------------------------------------------
  // Control and shadow settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      single_set  <= 1'b0;
      clear_set   <= 1'b0;
    end else begin
      single_set <= 1'b0;
      clear_set  <= 1'b0;
      if (write_strobe && word == CTRL_WORD) begin
        ctrl_enable <= host_wdata[0];
        single_set  <= host_wdata[1];
        clear_set   <= host_wdata[2];
      end
    end
  end

  // Shadow words, one clock gate a word and two for SETTLE
  logic rbw_clock;
  logic vbw_clock;

  clock_gate u_rbw_gate (
    .clk     (clk),
    .enable  (write_strobe && word == RBW_WORD),
    .scan_en (scan_en),
    .gclk    (rbw_clock)
  );

  clock_gate u_vbw_gate (
    .clk     (clk),
    .enable  (write_strobe && word == VBW_WORD),
    .scan_en (scan_en),
    .gclk    (vbw_clock)
  );

  logic [8:0]  rbw_value;
  logic [15:0] vbw_value;

  always_ff @(posedge rbw_clock or negedge rst_n) begin
    if (!rst_n) begin
      rbw_value <= {SETTINGS_RESET.cps, SETTINGS_RESET.coef_set};
    end else begin
      rbw_value <= {host_wdata[7:0], host_wdata[8]};
    end
  end

  always_ff @(posedge vbw_clock or negedge rst_n) begin
    if (!rst_n) begin
      vbw_value <= SETTINGS_RESET.alpha;
    end else begin
      vbw_value <= host_wdata[15:0];
    end
  end

  logic [19:0] settle_reset;
  logic [19:0] settle_next;
  logic [19:0] settle_value;

  assign settle_reset = {SETTINGS_RESET.thresh, SETTINGS_RESET.rate_shift};
  assign settle_next  = {host_wdata[15:0], host_wdata[19:16]};

  for (genvar s = 0; s < 2; s++) begin : g_settle
    logic       slice_clock;
    logic [9:0] slice_value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_strobe && word == SETTLE_WORD),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        slice_value <= settle_reset[10*s +: 10];
      end else begin
        slice_value <= settle_next[10*s +: 10];
      end
    end

    assign settle_value[10*s +: 10] = slice_value;
  end

  // Too few flops for a clock gate
  logic [5:0] detect_value;
  logic       cpower_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_value <= {SETTINGS_RESET.trace_mode, SETTINGS_RESET.avg_shift};
      cpower_value <= SETTINGS_RESET.cp_enable;
    end else begin
      if (write_strobe && word == DETECT_WORD) begin
        detect_value <= {host_wdata[1:0], host_wdata[7:4]};
      end
      if (write_strobe && word == CPOWER_WORD) begin
        cpower_value <= host_wdata[0];
      end
    end
  end

  settings_t shadow;

  assign shadow = {rbw_value, vbw_value, settle_value, detect_value, cpower_value};

  // --------------------------------------------------------------------------
  // Setting banks
  // --------------------------------------------------------------------------

  // A bank loads at the start of each sweep that uses it, in slices of 13 flops
  localparam int SLICE  = 13;
  localparam int SLICES = $bits(settings_t) / SLICE;

  logic [1:0] bank_enable;
  settings_t  bank [2];

  assign bank_enable[0] = bank_load & ~bank_load_sel;
  assign bank_enable[1] = bank_load & bank_load_sel;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic             slice_clock;
      logic [SLICE-1:0] slice_value;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (bank_enable[b]),
        .scan_en (scan_en),
        .gclk    (slice_clock)
      );

      always_ff @(posedge slice_clock or negedge rst_n) begin
        if (!rst_n) begin
          slice_value <= SETTINGS_RESET[SLICE*s +: SLICE];
        end else begin
          slice_value <= shadow[SLICE*s +: SLICE];
        end
      end

      assign bank[b][SLICE*s +: SLICE] = slice_value;
    end
  end

  assign bank0 = bank[0];
  assign bank1 = bank[1];

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic [6:0] irq_status;
  logic [6:0] irq_enable;
  logic [6:0] irq_events;
  logic [6:0] irq_cleared;
  logic [6:0] irq_status_next;
  logic [6:0] irq_enable_next;

  assign irq_events = {ev_table_err, ev_points_lost, ev_late, ev_mask_fail, ev_aclr_fail, ev_overrun, ev_sweep_done};

  // An event sets its bit even when the host clears it in the same cycle
  always_comb begin
    irq_cleared     = '0;
    irq_enable_next = irq_enable;
    if (write_strobe && word == IRQ_STATUS_WORD) begin
      irq_cleared = host_wdata[6:0];
    end
    if (write_strobe && word == IRQ_ENABLE_WORD) begin
      irq_enable_next = host_wdata[6:0];
    end
    irq_status_next = (irq_status & ~irq_cleared) | irq_events;
  end

  // The level leaves a register because the control domain samples it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level  <= |(irq_status_next & irq_enable_next);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] sweep_count;
  logic [15:0] overrun_count;
  logic [10:0] last_point_count;
  logic        overrun_full;
  logic        overrun_load;
  logic        sweep_count_clock;
  logic        overrun_count_clock;

  clock_gate u_sweep_count_gate (
    .clk     (clk),
    .enable  (ev_sweep_done),
    .scan_en (scan_en),
    .gclk    (sweep_count_clock)
  );

  // The saturation flag is registered, because the count's own compare shares the adder's
  // carry chain and would make the gate's enable deep
  assign overrun_load = ev_overrun & ~overrun_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_full <= 1'b0;
    end else if (overrun_load) begin
      overrun_full <= overrun_count == 16'hFFFE;
    end
  end

  clock_gate u_overrun_count_gate (
    .clk     (clk),
    .enable  (overrun_load),
    .scan_en (scan_en),
    .gclk    (overrun_count_clock)
  );

  always_ff @(posedge sweep_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + 16'd1;
    end
  end

  always_ff @(posedge overrun_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // The count of the sweep that completed last, whose bank the sequencer gives
  always_ff @(posedge sweep_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_point_count <= '0;
    end else begin
      last_point_count <= point_count[sweep_done_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Host answer
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        decode_err;

  always_comb begin
    read_data  = '0;
    decode_err = 1'b0;
    unique case (word)
      ID_WORD:            read_data = BLOCK_ID;
      CTRL_WORD:          read_data = {29'd0, 1'b0, single_pending, ctrl_enable};
      STATUS_WORD:        read_data = {29'd0, clearing, armed, sweep_active};
      IRQ_STATUS_WORD:    read_data = {25'd0, irq_status};
      IRQ_ENABLE_WORD:    read_data = {25'd0, irq_enable};
      CLK_SEL_WORD:       decode_err = sweep_active | armed;
      RBW_WORD:           read_data = {23'd0, shadow.coef_set, shadow.cps};
      VBW_WORD:           read_data = {16'd0, shadow.alpha};
      SETTLE_WORD:        read_data = {12'd0, shadow.rate_shift, shadow.thresh};
      DETECT_WORD:        read_data = {24'd0, shadow.avg_shift, 2'd0, shadow.trace_mode};
      CPOWER_WORD:        read_data = {31'd0, shadow.cp_enable};
      SWEEP_COUNT_WORD:   read_data = {16'd0, sweep_count};
      OVERRUN_COUNT_WORD: read_data = {16'd0, overrun_count};
      POINT_COUNT_WORD:   read_data = {21'd0, last_point_count};
      ACLR_FAIL_WORD:     read_data = aclr_fail;
      MASK_FAIL_WORD:     read_data = mask_fail;
      default:            decode_err = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
    end else begin
      host_ack <= host_req;
      if (host_req) begin
        host_err <= decode_err;
      end
    end
  end

  // Read data, two clock gates
  logic [31:0] answer;

  assign answer = decode_err ? 32'd0 : read_data;

  for (genvar s = 0; s < 2; s++) begin : g_rdata
    logic        slice_clock;
    logic [15:0] slice_value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (host_req),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        slice_value <= '0;
      end else begin
        slice_value <= answer[16*s +: 16];
      end
    end

    assign host_rdata[16*s +: 16] = slice_value;
  end

endmodule
