// ============================================================================
// host_bridge.sv
// Four-phase host handshake from the control domain into the core
// ============================================================================

module host_bridge (
  // Control side
  input  logic        clk_ctrl,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_core_rst_n,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [13:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_done,
  output logic [31:0] ctl_rdata,
  output logic        ctl_err,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        sweep_active,

  output logic        regs_req,
  output logic        regs_write,
  output logic [13:0] regs_addr,
  output logic [31:0] regs_wdata,
  input  logic        regs_ack,
  input  logic [31:0] regs_rdata,
  input  logic        regs_err,

  output logic        coef_req,
  output logic        coef_write,
  output logic [13:0] coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,
  input  logic        coef_err,

  output logic        cp_req,
  output logic        cp_write,
  output logic [13:0] cp_addr,
  output logic [31:0] cp_wdata,
  input  logic        cp_ack,
  input  logic [31:0] cp_rdata,
  input  logic        cp_err,

  output logic        trace_req,
  output logic        trace_write,
  output logic [13:0] trace_addr,
  output logic [31:0] trace_wdata,
  input  logic        trace_ack,
  input  logic [31:0] trace_rdata,
  input  logic        trace_err
);

  logic        request_level;
  logic        ack_level;
  logic [31:0] answer_rdata;
  logic        answer_err;

  // ==========================================================================
  // Control side
  // ==========================================================================

  logic        ack_seen;
  logic        pending;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic [4:0]  held_window;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_ctrl),
    .rst_n (ctrl_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Window decode of the request, taken with it on this side, so that the core
  // side's access registers take it straight across the crossing, as they take
  // the address. The core's requests, which enable clock gates in the targets,
  // are then a few gates from those registers.
  logic [4:0] window_decode;

  assign window_decode[0] = (ctl_addr[13:6] == 8'h00) & ~ctl_addr[5];
  assign window_decode[1] = (ctl_addr[13:6] == 8'h00) & ctl_addr[5];
  assign window_decode[2] = (ctl_addr[13:8] == 6'b000100);
  assign window_decode[3] = (ctl_addr[13:7] == 7'b0010000);
  assign window_decode[4] = (ctl_addr[13:11] == 3'b100) & ~ctl_write;

  // Held request. It has no reset, because the core side can be taking it when the
  // control reset falls; request_level, which qualifies it, keeps its reset.
  always_ff @(posedge clk_ctrl) begin
    if (ctl_req) begin
      held_write  <= ctl_write;
      held_addr   <= ctl_addr;
      held_wdata  <= ctl_wdata;
      held_window <= window_decode;
    end
  end

  // Request level and completion
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      pending       <= 1'b0;
      request_level <= 1'b0;
      ctl_done      <= 1'b0;
      ctl_rdata     <= '0;
      ctl_err       <= 1'b0;
    end else begin
      ctl_done <= 1'b0;

      if (ctl_req) begin
        pending <= 1'b1;
      end

      if (!request_level) begin
        if (pending && !ctrl_core_rst_n) begin
          // The core is in reset, so the access ends at once and never reaches it
          pending   <= 1'b0;
          ctl_done  <= 1'b1;
          ctl_rdata <= '0;
          ctl_err   <= 1'b1;
        end else if (pending && !ack_seen) begin
          request_level <= 1'b1;
          pending       <= 1'b0;
        end
      end else if (!ctrl_core_rst_n) begin
        // End the access at once while the core is in reset, then wait for the acknowledge to fall
        request_level <= 1'b0;
        ctl_done      <= 1'b1;
        ctl_rdata     <= '0;
        ctl_err       <= 1'b1;
      end else if (ack_seen) begin
        request_level <= 1'b0;
        ctl_done      <= 1'b1;
        ctl_rdata     <= answer_rdata;
        ctl_err       <= answer_err;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        request_new;
  logic        abandoned;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // No request is taken for 32 core cycles after a core reset. The control side sees a
  // short reset only some clk_ctrl edges after the core has left it, and ends a request
  // raised meanwhile with SLVERR; the wait lets that request fall before the core could
  // perform it. 32 cycles cover four clk_ctrl periods down to a 16 MHz clk_ctrl.
  logic [5:0] open_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_count <= '0;
    end else if (!open_count[5]) begin
      open_count <= open_count + 6'd1;
    end
  end

  assign request_new = request_seen & open_count[5];

  // Windows of the access, decoded on the control side
  logic to_regs;
  logic to_cp;
  logic to_coef;
  logic to_segments;
  logic to_trace;
  logic refused;

  // The check uses the sweep-active level of this very cycle, which includes a sweep starting in it
  assign refused = ~(to_regs | to_cp | to_coef | to_segments | to_trace)
                 | ((to_coef | to_segments) & sweep_active);

  // Target requests. The windows exclude each other, so a request needs only its own
  // window's part of the refusal, which keeps it shallow.
  logic issue;

  assign issue     = (core_state == CORE_ISSUE) & request_seen;
  assign regs_req  = issue & to_regs;
  assign coef_req  = issue & to_coef & ~sweep_active;
  assign cp_req    = issue & (to_cp | to_segments & ~sweep_active);
  assign trace_req = issue & to_trace;

  assign regs_write  = access_write;
  assign regs_addr   = access_addr;
  assign regs_wdata  = access_wdata;
  assign coef_write  = access_write;
  assign coef_addr   = access_addr;
  assign coef_wdata  = access_wdata;
  assign cp_write    = access_write;
  assign cp_addr     = access_addr;
  assign cp_wdata    = access_wdata;
  assign trace_write = access_write;
  assign trace_addr  = access_addr;
  assign trace_wdata = access_wdata;

  // Target answers
  logic [3:0]  target;
  logic        target_ack;
  logic [31:0] target_rdata;
  logic        target_err;

  always_comb begin
    target_ack   = 1'b0;
    target_rdata = '0;
    target_err   = 1'b0;
    unique case (1'b1)
      target[0]: begin
        target_ack   = regs_ack;
        target_rdata = regs_rdata;
        target_err   = regs_err;
      end
      target[1]: begin
        target_ack   = coef_ack;
        target_rdata = coef_rdata;
        target_err   = coef_err;
      end
      target[2]: begin
        target_ack   = cp_ack;
        target_rdata = cp_rdata;
        target_err   = cp_err;
      end
      target[3]: begin
        target_ack   = trace_ack;
        target_rdata = trace_rdata;
        target_err   = trace_err;
      end
      default: begin
        target_ack = 1'b0;
      end
    endcase
  end

  // Access taken from the control side, four clock gates of 13 flops. The reset value
  // decodes address 0.
  localparam int ACCESS_BITS  = 52;
  localparam int ACCESS_SLICE = 13;

  localparam logic [ACCESS_BITS-1:0] ACCESS_RESET = {5'b00001, 47'd0};

  logic                   access_load;
  logic [ACCESS_BITS-1:0] access_next;
  logic [ACCESS_BITS-1:0] access_value;

  assign access_load = (core_state == CORE_IDLE) & request_new;
  assign access_next = {held_window, held_write, held_addr, held_wdata};

  for (genvar s = 0; s < ACCESS_BITS / ACCESS_SLICE; s++) begin : g_access
    logic                    slice_clock;
    logic [ACCESS_SLICE-1:0] slice_value;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (access_load),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slice_value <= ACCESS_RESET[ACCESS_SLICE*s +: ACCESS_SLICE];
      end else begin
        slice_value <= access_next[ACCESS_SLICE*s +: ACCESS_SLICE];
      end
    end

    assign access_value[ACCESS_SLICE*s +: ACCESS_SLICE] = slice_value;
  end

  assign {to_trace, to_segments, to_coef, to_cp, to_regs} = access_value[51:47];
  assign access_write                                      = access_value[46];
  assign access_addr                                       = access_value[45:32];
  assign access_wdata                                      = access_value[31:0];

  // Answer data
  logic       answer_refused;
  logic       answer_taken;
  logic       answer_load;
  logic [1:0] answer_clock;

  assign answer_refused = (core_state == CORE_ISSUE) & request_seen & refused;
  assign answer_taken   = (core_state == CORE_WAIT) & target_ack & ~abandoned & request_seen;
  assign answer_load    = answer_refused | answer_taken;

  for (genvar s = 0; s < 2; s++) begin : g_answer_gate
    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (answer_load),
      .scan_en (scan_en),
      .gclk    (answer_clock[s])
    );
  end

  // The answer has no reset, because the control side can be taking it when the core
  // reset falls; ack_level, which qualifies it, keeps its reset. The halves are written
  // apart to keep the register's name, which the crossing list gives.
  always_ff @(posedge answer_clock[0]) begin
    answer_rdata[15:0] <= answer_refused ? 16'd0 : target_rdata[15:0];
    answer_err         <= answer_refused | target_err;
  end

  always_ff @(posedge answer_clock[1]) begin
    answer_rdata[31:16] <= answer_refused ? 16'd0 : target_rdata[31:16];
  end

  // Access sequence
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      abandoned  <= 1'b0;
      target     <= '0;
      ack_level  <= 1'b0;
    end else begin
      unique case (core_state)
        CORE_IDLE: begin
          if (request_new) begin
            core_state <= CORE_ISSUE;
          end
        end

        CORE_ISSUE: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (refused) begin
            ack_level  <= 1'b1;
            core_state <= CORE_ANSWER;
          end else begin
            target     <= {to_trace, to_cp | to_segments, to_coef, to_regs};
            core_state <= CORE_WAIT;
          end
        end

        // A control reset drops the request in mid-access. The target still completes,
        // but its answer is discarded so that it cannot pass for the next request.
        CORE_WAIT: begin
          if (target_ack) begin
            target    <= '0;
            abandoned <= 1'b0;
            if (abandoned || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              ack_level  <= 1'b1;
              core_state <= CORE_ANSWER;
            end
          end else if (!request_seen) begin
            abandoned <= 1'b1;
          end
        end

        CORE_ANSWER: begin
          if (!request_seen) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
