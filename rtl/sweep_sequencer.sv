// ============================================================================
// sweep_sequencer.sv
// Sweep arming, bank use and completion
// ============================================================================

module sweep_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_enable,
  input  logic single_set,
  input  logic clearing,
  input  logic sweep_start,
  input  logic input_end,
  input  logic trace_done,
  input  logic trace_done_bank,
  input  logic cp_done,
  input  logic cp_done_bank,
  output logic start_ok,
  output logic next_bank,
  output logic armed,
  output logic single_pending,
  output logic sweep_active,
  output logic ev_sweep_done,
  output logic sweep_done_bank
);

  logic [1:0] busy;
  logic [1:0] trace_finished;
  logic [1:0] cp_finished;
  logic [1:0] complete;
  logic [1:0] retire;

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  assign armed    = ctrl_enable | single_pending;
  assign start_ok = armed & ~clearing & ~busy[next_bank];

  // Active includes the cycle of the start pulse, so the host check sees a sweep that starts now
  assign sweep_active = (|busy) | sweep_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_pending <= 1'b0;
      next_bank      <= 1'b0;
    end else begin
      if (single_set) begin
        single_pending <= 1'b1;
      end else if (sweep_start) begin
        single_pending <= 1'b0;
      end
      if (sweep_start) begin
        next_bank <= ~next_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // A bank whose sweep has both results retires. When both banks are ready in one cycle the
  // older one, which is the next to be reused, retires first and the other a cycle later.
  assign complete = busy & trace_finished & cp_finished;

  always_comb begin
    retire = '0;
    if (complete[next_bank]) begin
      retire[next_bank] = 1'b1;
    end else if (complete[~next_bank]) begin
      retire[~next_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= '0;
      trace_finished  <= '0;
      cp_finished     <= '0;
      ev_sweep_done   <= 1'b0;
      sweep_done_bank <= 1'b0;
    end else begin
      ev_sweep_done <= |retire;
      if (|retire) begin
        sweep_done_bank <= retire[1];
      end
      for (int b = 0; b < 2; b++) begin
        if (retire[b]) begin
          busy[b]           <= 1'b0;
          trace_finished[b] <= 1'b0;
          cp_finished[b]    <= 1'b0;
        end else begin
          if (sweep_start && next_bank == b[0]) begin
            busy[b] <= 1'b1;
          end
          if (trace_done && trace_done_bank == b[0] && busy[b]) begin
            trace_finished[b] <= 1'b1;
          end
          if (cp_done && cp_done_bank == b[0] && busy[b]) begin
            cp_finished[b] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
