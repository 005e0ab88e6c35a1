// ============================================================================
// input_stage.sv
// West register, sweep start and overrun merge
// ============================================================================

module input_stage
  import mannar_dif_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        if_tvalid,
  input  logic [31:0] if_tdata,
  input  logic [1:0]  if_tuser,
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        armed,
  input  logic        start_ok,
  input  logic        next_bank,
  output logic        bank_load,
  output logic        bank_load_sel,
  output logic        sweep_start,
  output logic        input_end,
  output logic        ev_overrun,
  output logic        ev_late,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output tag_t        out_tag,
  output logic        merge_valid,
  output logic        merge_bucket,
  output logic        merge_sweep_last
);

  // --------------------------------------------------------------------------
  // Spacing since the previous accepted sample
  // --------------------------------------------------------------------------

  logic       in_sweep;
  logic       sweep_bank;
  logic       back_to_back;
  logic [7:0] since_sample;
  logic [7:0] since_next;
  logic [7:0] previous_cps;
  logic [7:0] spacing;
  logic       too_soon;

  assign previous_cps = sweep_bank ? bank1.cps : bank0.cps;

  always_comb begin
    spacing = previous_cps;
    if (previous_cps < 8'(CPS_MIN)) begin
      spacing = 8'(CPS_MIN);
    end else if (9'(previous_cps) > 9'(CPS_MAX)) begin
      spacing = 8'(CPS_MAX);
    end
  end

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------

  logic beat_sample;
  logic beat_start;
  logic beat_overrun;
  logic beat_late;
  logic beat_ends_sweep;

  assign beat_start   = if_tvalid & ~in_sweep & start_ok & ~too_soon;
  assign beat_sample  = if_tvalid & in_sweep & ~too_soon | beat_start;
  assign beat_overrun = if_tvalid & too_soon & (in_sweep | armed & back_to_back);

  // A start this close to the previous sweep's last sample, after the sequencer was idle, would
  // meet that sample in the filter, so the beat is ignored and reported as late. An overrun of
  // that sample is never late, also while the next start waits for its bank.
  assign beat_late = if_tvalid & ~in_sweep & ~beat_overrun & (armed & ~start_ok | start_ok & too_soon);

  assign beat_ends_sweep = if_tuser[1] & (beat_sample | beat_overrun & in_sweep);

  assign bank_load     = beat_start;
  assign bank_load_sel = next_bank;

  // --------------------------------------------------------------------------
  // West register
  // --------------------------------------------------------------------------

  logic [31:0] beat_data;
  logic [1:0]  beat_user;
  logic        sample_bank;
  logic        sample_first;

  for (genvar s = 0; s < 2; s++) begin : g_beat_data
    logic        slice_clock;
    logic [15:0] slice_value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (if_tvalid),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        slice_value <= '0;
      end else begin
        slice_value <= if_tdata[16*s +: 16];
      end
    end

    assign beat_data[16*s +: 16] = slice_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_user <= '0;
    end else if (if_tvalid) begin
      beat_user <= if_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_bank  <= 1'b0;
      sample_first <= 1'b0;
    end else if (beat_sample) begin
      sample_bank  <= beat_start ? next_bank : sweep_bank;
      sample_first <= beat_start;
    end
  end

  assign out_i = beat_data[15:0];
  assign out_q = beat_data[31:16];

  assign out_tag.bank        = sample_bank;
  assign out_tag.first       = sample_first;
  assign out_tag.bucket_ends = {7'd0, beat_user[0]};
  assign out_tag.sweep_last  = beat_user[1];

  assign merge_bucket     = beat_user[0];
  assign merge_sweep_last = beat_user[1];

  // --------------------------------------------------------------------------
  // Sweep state
  // --------------------------------------------------------------------------

  always_comb begin
    since_next = since_sample;
    if (beat_sample) begin
      since_next = 8'd1;
    end else if (since_sample != 8'hFF) begin
      since_next = since_sample + 8'd1;
    end
  end

  // The spacing check is registered to keep the bank load, which enables the setting banks'
  // clock gates, a few gates from the west port. The spacing changes only at a sweep start,
  // where the next count is 1 and below every spacing, so the current spacing serves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sweep     <= 1'b0;
      sweep_bank   <= 1'b0;
      back_to_back <= 1'b0;
      since_sample <= 8'hFF;
      too_soon     <= 1'b0;
    end else begin
      if (beat_start) begin
        sweep_bank <= next_bank;
      end

      if (beat_ends_sweep) begin
        in_sweep <= 1'b0;
      end else if (beat_start) begin
        in_sweep <= 1'b1;
      end

      if (beat_sample) begin
        back_to_back <= 1'b1;
      end else if (!in_sweep && !armed) begin
        back_to_back <= 1'b0;
      end

      since_sample <= since_next;
      too_soon     <= since_next < spacing;
    end
  end

  // --------------------------------------------------------------------------
  // Pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      sweep_start <= 1'b0;
      input_end   <= 1'b0;
      merge_valid <= 1'b0;
      ev_overrun  <= 1'b0;
      ev_late     <= 1'b0;
    end else begin
      out_valid   <= beat_sample;
      sweep_start <= beat_start;
      input_end   <= beat_ends_sweep;
      merge_valid <= beat_overrun;
      ev_overrun  <= beat_overrun;
      ev_late     <= beat_late;
    end
  end

endmodule
