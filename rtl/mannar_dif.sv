// ============================================================================
// mannar_dif.sv
// Top level of the Mannar-DIF digital IF block
// ============================================================================

module mannar_dif
  import mannar_dif_pkg::*;
(
  // West
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_core_n,
  input  logic        if_tvalid,
  input  logic [31:0] if_tdata,
  input  logic [1:0]  if_tuser,

  // East
  output logic        clk_fwd,
  output logic        vid_valid,
  output logic [15:0] vid_data,
  output logic [7:0]  vid_rate,
  output logic [1:0]  vid_user,

  // North
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // South
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_control;
  logic clk_sel;
  logic source_a_on;
  logic source_b_on;
  logic rst_both_n;

  // Both pins low resets the clock select and the switch
  assign rst_both_n = rst_core_n | rst_ctrl_n;

  clock_switch u_clock_switch (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_ctrl    (clk_ctrl),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rst_both_n  (rst_both_n),
    .clk_sel     (clk_sel),
    .clk_core    (clk_core),
    .clk_control (clk_control),
    .source_a_on (source_a_on),
    .source_b_on (source_b_on)
  );

  logic core_rst_n;
  logic core_sram_reset;
  logic ctrl_rst_n;
  logic ctrl_core_reset_n;
  logic ctrl_core_rst_n;
  logic ctrl_sel_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Reset of SRAM input flops, synchronous in assertion and release
  logic core_sram_reset_n;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sram_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sram_reset_n)
  );

  assign core_sram_reset = ~core_sram_reset_n;

  reset_sync u_ctrl_reset (
    .clk       (clk_control),
    .rst_in_n  (rst_ctrl_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_rst_n)
  );

  reset_sync u_ctrl_core_reset (
    .clk       (clk_control),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_core_reset_n)
  );

  // The control side reads the core reset as data, so its assertion is synchronized
  // too, and every control flop sees it at the same edge. The reset synchronizer
  // ahead holds a pulse shorter than a clk_ctrl period until its own release.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ctrl_core_sync (
    .clk   (clk_control),
    .rst_n (ctrl_rst_n),
    .d     (ctrl_core_reset_n),
    .q     (ctrl_core_rst_n)
  );

  reset_sync u_ctrl_sel_reset (
    .clk       (clk_control),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_sel_rst_n)
  );

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------

  logic        ctl_req;
  logic        ctl_write;
  logic [13:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic        ctl_done;
  logic [31:0] ctl_rdata;
  logic        ctl_err;
  logic        irq_level;

  axil_slave u_axil (
    .clk             (clk_control),
    .rst_n           (ctrl_rst_n),
    .core_rst_n      (ctrl_core_rst_n),
    .sel_rst_n       (ctrl_sel_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .ctl_req         (ctl_req),
    .ctl_write       (ctl_write),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_done        (ctl_done),
    .ctl_rdata       (ctl_rdata),
    .ctl_err         (ctl_err),
    .clk_sel         (clk_sel),
    .source_a_on     (source_a_on),
    .source_b_on     (source_b_on),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  logic        sweep_active;

  logic        regs_req;
  logic        regs_write;
  logic [13:0] regs_addr;
  logic [31:0] regs_wdata;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        regs_err;

  logic        coef_req;
  logic        coef_write;
  logic [13:0] coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        coef_err;

  logic        cp_req;
  logic        cp_write;
  logic [13:0] cp_addr;
  logic [31:0] cp_wdata;
  logic        cp_ack;
  logic [31:0] cp_rdata;
  logic        cp_err;

  logic        trace_req;
  logic        trace_write;
  logic [13:0] trace_addr;
  logic [31:0] trace_wdata;
  logic        trace_ack;
  logic [31:0] trace_rdata;
  logic        trace_err;

  host_bridge u_bridge (
    .clk_ctrl        (clk_control),
    .ctrl_rst_n      (ctrl_rst_n),
    .ctrl_core_rst_n (ctrl_core_rst_n),
    .ctl_req         (ctl_req),
    .ctl_write       (ctl_write),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_done        (ctl_done),
    .ctl_rdata       (ctl_rdata),
    .ctl_err         (ctl_err),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .regs_req        (regs_req),
    .regs_write      (regs_write),
    .regs_addr       (regs_addr),
    .regs_wdata      (regs_wdata),
    .regs_ack        (regs_ack),
    .regs_rdata      (regs_rdata),
    .regs_err        (regs_err),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .coef_err        (coef_err),
    .cp_req          (cp_req),
    .cp_write        (cp_write),
    .cp_addr         (cp_addr),
    .cp_wdata        (cp_wdata),
    .cp_ack          (cp_ack),
    .cp_rdata        (cp_rdata),
    .cp_err          (cp_err),
    .trace_req       (trace_req),
    .trace_write     (trace_write),
    .trace_addr      (trace_addr),
    .trace_wdata     (trace_wdata),
    .trace_ack       (trace_ack),
    .trace_rdata     (trace_rdata),
    .trace_err       (trace_err)
  );

  // --------------------------------------------------------------------------
  // Registers and sequencing
  // --------------------------------------------------------------------------

  settings_t   bank0;
  settings_t   bank1;
  logic        bank_load;
  logic        bank_load_sel;
  logic        ctrl_enable;
  logic        single_set;
  logic        clear_set;
  logic        armed;
  logic        single_pending;
  logic        clearing;
  logic        start_ok;
  logic        next_bank;
  logic        sweep_start;
  logic        input_end;
  logic        trace_done;
  logic        trace_done_bank;
  logic        cp_done;
  logic        cp_done_bank;
  logic        ev_sweep_done;
  logic        ev_overrun;
  logic        ev_late;
  logic        ev_points_lost;
  logic        ev_table_err;
  logic        ev_aclr_fail;
  logic        ev_mask_fail;
  logic        sweep_done_bank;
  logic [10:0] point_count [2];
  logic [31:0] aclr_fail;
  logic [31:0] mask_fail;

  core_regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .host_req          (regs_req),
    .host_write        (regs_write),
    .host_addr         (regs_addr),
    .host_wdata        (regs_wdata),
    .host_ack          (regs_ack),
    .host_rdata        (regs_rdata),
    .host_err          (regs_err),
    .bank_load         (bank_load),
    .bank_load_sel     (bank_load_sel),
    .bank0             (bank0),
    .bank1             (bank1),
    .ctrl_enable       (ctrl_enable),
    .single_set        (single_set),
    .clear_set         (clear_set),
    .sweep_active      (sweep_active),
    .armed             (armed),
    .single_pending    (single_pending),
    .clearing          (clearing),
    .ev_sweep_done     (ev_sweep_done),
    .ev_overrun        (ev_overrun),
    .ev_aclr_fail      (ev_aclr_fail),
    .ev_mask_fail      (ev_mask_fail),
    .ev_late           (ev_late),
    .ev_points_lost    (ev_points_lost),
    .ev_table_err      (ev_table_err),
    .sweep_done_bank   (sweep_done_bank),
    .point_count       (point_count),
    .aclr_fail         (aclr_fail),
    .mask_fail         (mask_fail),
    .irq_level         (irq_level)
  );

  sweep_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ctrl_enable     (ctrl_enable),
    .single_set      (single_set),
    .clearing        (clearing),
    .sweep_start     (sweep_start),
    .input_end       (input_end),
    .trace_done      (trace_done),
    .trace_done_bank (trace_done_bank),
    .cp_done         (cp_done),
    .cp_done_bank    (cp_done_bank),
    .start_ok        (start_ok),
    .next_bank       (next_bank),
    .armed           (armed),
    .single_pending  (single_pending),
    .sweep_active    (sweep_active),
    .ev_sweep_done   (ev_sweep_done),
    .sweep_done_bank (sweep_done_bank)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  tag_t        in_tag;
  logic        merge_valid;
  logic        merge_bucket;
  logic        merge_sweep_last;

  input_stage u_input (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .if_tvalid        (if_tvalid),
    .if_tdata         (if_tdata),
    .if_tuser         (if_tuser),
    .bank0            (bank0),
    .bank1            (bank1),
    .armed            (armed),
    .start_ok         (start_ok),
    .next_bank        (next_bank),
    .bank_load        (bank_load),
    .bank_load_sel    (bank_load_sel),
    .sweep_start      (sweep_start),
    .input_end        (input_end),
    .ev_overrun       (ev_overrun),
    .ev_late          (ev_late),
    .out_valid        (in_valid),
    .out_i            (in_i),
    .out_q            (in_q),
    .out_tag          (in_tag),
    .merge_valid      (merge_valid),
    .merge_bucket     (merge_bucket),
    .merge_sweep_last (merge_sweep_last)
  );

  logic        fir_valid;
  logic [23:0] fir_i;
  logic [23:0] fir_q;
  tag_t        fir_tag;

  rbw_fir u_fir (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sram_reset       (core_sram_reset),
    .bank0            (bank0),
    .bank1            (bank1),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_tag           (in_tag),
    .merge_valid      (merge_valid),
    .merge_bucket     (merge_bucket),
    .merge_sweep_last (merge_sweep_last),
    .host_req         (coef_req),
    .host_write       (coef_write),
    .host_addr        (coef_addr),
    .host_wdata       (coef_wdata),
    .host_ack         (coef_ack),
    .host_rdata       (coef_rdata),
    .host_err         (coef_err),
    .out_valid        (fir_valid),
    .out_i            (fir_i),
    .out_q            (fir_q),
    .out_tag          (fir_tag)
  );

  logic        mag_valid;
  logic [47:0] mag_power;
  tag_t        mag_tag;

  mag_squared u_mag (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fir_valid),
    .in_i      (fir_i),
    .in_q      (fir_q),
    .in_tag    (fir_tag),
    .out_valid (mag_valid),
    .out_power (mag_power),
    .out_tag   (mag_tag)
  );

  // The video instance carries the power and tag beside the result
  localparam int VIDEO_SIDE = 48 + $bits(tag_t);

  logic                  log_valid;
  logic [15:0]           log_db;
  logic [VIDEO_SIDE-1:0] log_side;

  log_convert #(
    .WIDTH      (48),
    .SIDE_WIDTH (VIDEO_SIDE)
  ) u_log_video (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mag_valid),
    .in_value  (mag_power),
    .in_side   ({mag_power, mag_tag}),
    .out_valid (log_valid),
    .out_db    (log_db),
    .out_side  (log_side)
  );

  logic        vf_valid;
  logic [15:0] vf_video;
  logic [24:0] vf_error;
  logic [47:0] vf_power;
  tag_t        vf_tag;

  video_filter u_video (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .bank0     (bank0),
    .bank1     (bank1),
    .in_valid  (log_valid),
    .in_db     (log_db),
    .in_power  (log_side[VIDEO_SIDE-1 -: 48]),
    .in_tag    (log_side[$bits(tag_t)-1:0]),
    .out_valid (vf_valid),
    .out_video (vf_video),
    .out_error (vf_error),
    .out_power (vf_power),
    .out_tag   (vf_tag)
  );

  logic        sm_valid;
  logic [15:0] sm_video;
  logic [7:0]  sm_rate;
  tag_t        sm_tag;

  settling_monitor u_settle (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .bank0     (bank0),
    .bank1     (bank1),
    .in_valid  (vf_valid),
    .in_video  (vf_video),
    .in_error  (vf_error),
    .in_tag    (vf_tag),
    .out_valid (sm_valid),
    .out_video (sm_video),
    .out_rate  (sm_rate),
    .out_tag   (sm_tag)
  );

  output_stage u_output (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (sm_valid),
    .in_video  (sm_video),
    .in_rate   (sm_rate),
    .in_tag    (sm_tag),
    .clk_fwd   (clk_fwd),
    .vid_valid (vid_valid),
    .vid_data  (vid_data),
    .vid_rate  (vid_rate),
    .vid_user  (vid_user)
  );

  // --------------------------------------------------------------------------
  // Trace and channel power
  // --------------------------------------------------------------------------

  logic        update_valid;
  logic        update_write;
  logic        update_last;
  logic [9:0]  update_point;
  logic [15:0] update_peak;
  logic [15:0] update_sample;
  logic [15:0] update_rms;
  logic        update_bank;

  logic        bin_valid;
  logic        bin_last;
  logic [10:0] bin_index;
  logic [47:0] bin_mean;
  logic        bin_bank;

  logic        cp_log_valid;
  logic        cp_log_ready;
  logic [63:0] cp_log_value;
  logic [6:0]  cp_log_id;
  logic        cp_res_valid;
  logic [15:0] cp_res_db;
  logic [6:0]  cp_res_id;

  trace_detect u_detect (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (vf_valid),
    .in_video          (vf_video),
    .in_power          (vf_power),
    .in_tag            (vf_tag),
    .update_valid      (update_valid),
    .update_write      (update_write),
    .update_last       (update_last),
    .update_point      (update_point),
    .update_peak       (update_peak),
    .update_sample     (update_sample),
    .update_rms        (update_rms),
    .update_bank       (update_bank),
    .bin_valid         (bin_valid),
    .bin_last          (bin_last),
    .bin_index         (bin_index),
    .bin_mean          (bin_mean),
    .bin_bank          (bin_bank),
    .cp_log_valid      (cp_log_valid),
    .cp_log_ready      (cp_log_ready),
    .cp_log_value      (cp_log_value),
    .cp_log_id         (cp_log_id),
    .cp_res_valid      (cp_res_valid),
    .cp_res_db         (cp_res_db),
    .cp_res_id         (cp_res_id),
    .point_count       (point_count),
    .ev_points_lost    (ev_points_lost)
  );

  trace_store u_trace (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .sram_reset      (core_sram_reset),
    .scan_en         (scan_en),
    .bank0           (bank0),
    .bank1           (bank1),
    .sweep_active    (sweep_active),
    .clear_set       (clear_set),
    .clearing        (clearing),
    .update_valid    (update_valid),
    .update_write    (update_write),
    .update_last     (update_last),
    .update_point    (update_point),
    .update_peak     (update_peak),
    .update_sample   (update_sample),
    .update_rms      (update_rms),
    .update_bank     (update_bank),
    .trace_done      (trace_done),
    .trace_done_bank (trace_done_bank),
    .host_req        (trace_req),
    .host_write      (trace_write),
    .host_addr       (trace_addr),
    .host_wdata      (trace_wdata),
    .host_ack        (trace_ack),
    .host_rdata      (trace_rdata),
    .host_err        (trace_err)
  );

  channel_power u_cpower (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .sram_reset    (core_sram_reset),
    .scan_en       (scan_en),
    .bank0         (bank0),
    .bank1         (bank1),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_mean      (bin_mean),
    .bin_bank      (bin_bank),
    .log_valid     (cp_log_valid),
    .log_ready     (cp_log_ready),
    .log_value     (cp_log_value),
    .log_id        (cp_log_id),
    .res_valid     (cp_res_valid),
    .res_db        (cp_res_db),
    .res_id        (cp_res_id),
    .cp_done       (cp_done),
    .cp_done_bank  (cp_done_bank),
    .aclr_fail     (aclr_fail),
    .mask_fail     (mask_fail),
    .ev_aclr_fail  (ev_aclr_fail),
    .ev_mask_fail  (ev_mask_fail),
    .ev_table_err  (ev_table_err),
    .host_req      (cp_req),
    .host_write    (cp_write),
    .host_addr     (cp_addr),
    .host_wdata    (cp_wdata),
    .host_ack      (cp_ack),
    .host_rdata    (cp_rdata),
    .host_err      (cp_err)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
