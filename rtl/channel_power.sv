// ============================================================================
// channel_power.sv
// Segment integration, result file and limit verdicts
// ============================================================================

module channel_power
  import mannar_dif_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_reset,
  input  logic        scan_en,
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        bin_valid,
  input  logic        bin_last,
  input  logic [10:0] bin_index,
  input  logic [47:0] bin_mean,
  input  logic        bin_bank,
  output logic        log_valid,
  input  logic        log_ready,
  output logic [63:0] log_value,
  output logic [6:0]  log_id,
  input  logic        res_valid,
  input  logic [15:0] res_db,
  input  logic [6:0]  res_id,
  output logic        cp_done,
  output logic        cp_done_bank,
  output logic [31:0] aclr_fail,
  output logic [31:0] mask_fail,
  output logic        ev_aclr_fail,
  output logic        ev_mask_fail,
  output logic        ev_table_err,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [13:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_err
);

  // List 0 is the ACLR list (entries 0 to 31) and list 1 the mask list (entries 32 to 63).
  // Each list has a current entry, the next usable entry fetched ahead, and its first usable
  // entry, which becomes current again at the end of every sweep.

  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
    logic [9:0]  start;
    logic [9:0]  stop;
    logic [15:0] bwcorr;
  } entry_t;

  // An entry register is kept in two parts: the link (valid and index), which the walk
  // updates, and the span (start, stop and bwcorr), which is loaded whole.
  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
  } link_t;

  localparam int SPAN_BITS = 36;

  // Owner of a segment read, carried to the cycle in which its data is registered
  typedef enum logic [2:0] {
    OWNER_NONE,
    OWNER_NEXT,
    OWNER_FIRST,
    OWNER_CHECK,
    OWNER_PASS,
    OWNER_HOST
  } owner_t;

  typedef struct packed {
    owner_t     owner;
    logic [5:0] index;
  } read_tag_t;

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_HOST,
    TABLE_CHECK,
    TABLE_FIRST,
    TABLE_NEXT,
    TABLE_DRAIN
  } table_state_t;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_READ,
    PASS_RESULT,
    PASS_WAIT,
    PASS_EVAL,
    PASS_VERDICT
  } pass_state_t;

  table_state_t table_state;
  logic         table_step;
  pass_state_t  pass_state;

  // --------------------------------------------------------------------------
  // Segment memory
  // --------------------------------------------------------------------------

  logic        segment_enable;
  logic        segment_write;
  logic        segment_read;
  logic [5:0]  segment_address;
  logic [31:0] segment_wdata;
  logic        segment_mask_low;
  logic        segment_mask_high;
  logic [63:0] segment_rdata;

  sram_1p_64x64 u_segments (
    .clk          (clk),
    .enable       (segment_enable),
    .write_enable (segment_write),
    .read_enable  (segment_read),
    .address      (segment_address),
    .write_data   ({segment_wdata, segment_wdata}),
    .bit_mask     ({{32{segment_mask_high}}, {32{segment_mask_low}}}),
    .read_data    (segment_rdata)
  );

  // Read data register, loaded straight from the macro at every edge
  logic [63:0] segment_data;
  read_tag_t   tag_request;
  read_tag_t   tag_access;
  read_tag_t   tag_data;

  // The macro's output changes only at an edge that reads it, so the data register opens at
  // the edge after a read. read_returned leaves reset at 1, so that the register takes the
  // macro's output at the first edge after reset as it did when it ran free.
  logic read_returned;
  logic tag_access_open;
  logic tag_data_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= 1'b1;
    end else begin
      read_returned <= segment_enable & segment_read;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_segment_data
    logic        slice_clock;
    logic [15:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (read_returned),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= segment_rdata[16*s +: 16];
      end
    end

    assign segment_data[16*s +: 16] = value;
  end

  // A tag is zero between reads, so each tag opens while it or the tag before it is set
  assign tag_access_open = (|tag_request) | (|tag_access);
  assign tag_data_open   = (|tag_access) | (|tag_data);

  logic tag_access_clock;
  logic tag_data_clock;

  clock_gate u_tag_access_gate (
    .clk     (clk),
    .enable  (tag_access_open),
    .scan_en (scan_en),
    .gclk    (tag_access_clock)
  );

  clock_gate u_tag_data_gate (
    .clk     (clk),
    .enable  (tag_data_open),
    .scan_en (scan_en),
    .gclk    (tag_data_clock)
  );

  always_ff @(posedge tag_access_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_access <= '0;
    end else begin
      tag_access <= tag_request;
    end
  end

  always_ff @(posedge tag_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_data <= '0;
    end else begin
      tag_data <= tag_access;
    end
  end

  // Fields of the registered entry
  logic [9:0]  data_start;
  logic [9:0]  data_stop;
  logic [5:0]  data_ref;
  logic        data_relative;
  logic        data_enable;
  logic [15:0] data_bwcorr;
  logic [15:0] data_limit;
  entry_t      data_entry;

  assign data_start    = segment_data[9:0];
  assign data_stop     = segment_data[19:10];
  assign data_ref      = segment_data[25:20];
  assign data_relative = segment_data[26];
  assign data_enable   = segment_data[28];
  assign data_bwcorr   = segment_data[47:32];
  assign data_limit    = segment_data[63:48];

  assign data_entry.valid  = 1'b1;
  assign data_entry.index  = tag_data.index;
  assign data_entry.start  = data_start;
  assign data_entry.stop   = data_stop;
  assign data_entry.bwcorr = data_bwcorr;

  // Fetched entry of each list. The list sets the top bit of the index.
  logic                 first_arrival [2];
  logic                 next_arrival [2];
  link_t                arrival_link [2];
  logic [SPAN_BITS-1:0] data_span;

  assign data_span = data_entry[SPAN_BITS-1:0];

  for (genvar x = 0; x < 2; x++) begin : g_arrival
    assign first_arrival[x] = tag_data.owner == OWNER_FIRST && tag_data.index[5] == x[0];
    assign next_arrival[x]  = tag_data.owner == OWNER_NEXT && tag_data.index[5] == x[0];
    assign arrival_link[x]  = {1'b1, x[0], tag_data.index[4:0]};
  end

  // --------------------------------------------------------------------------
  // Table state
  // --------------------------------------------------------------------------

  // entry_enable and entry_good follow the table: good means START <= STOP and, after the
  // first entry of a list, START above the STOP of the entry before it in index order.
  logic [63:0] entry_enable;
  logic [63:0] entry_good;
  logic [63:0] enabled_run;
  logic [63:0] listed;
  logic [63:0] usable;

  // An entry is listed while every entry from the start of its list up to it is enabled. The
  // runs are formed in five doubling steps. keep holds each step, because area mapping
  // otherwise turns the steps back into one chain of 32 gates.
  for (genvar x = 0; x < 2; x++) begin : g_run
    for (genvar step = 0; step <= 5; step++) begin : g_step
      (* keep *) logic [31:0] run;

      if (step == 0) begin : g_enables
        assign run = entry_enable[32*x +: 32];
      end else begin : g_doubling
        localparam int SPAN = 1 << (step - 1);

        assign run = g_step[step-1].run & ((g_step[step-1].run << SPAN) | 32'((1 << SPAN) - 1));
      end
    end

    assign enabled_run[32*x +: 32] = g_step[5].run;
  end

  // Registered one cycle behind the table, which changes only during maintenance. The
  // first fetch after a change comes four cycles after the last table update. The registers
  // open at the edge after a check result, the only time the table changes.
  logic        table_checked;
  logic [63:0] usable_next;

  assign usable_next = enabled_run & entry_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_checked <= 1'b0;
    end else begin
      table_checked <= tag_data.owner == OWNER_CHECK;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_listed
    logic        listed_clock;
    logic        usable_clock;
    logic [15:0] listed_value;
    logic [15:0] usable_value;

    clock_gate u_listed_gate (
      .clk     (clk),
      .enable  (table_checked),
      .scan_en (scan_en),
      .gclk    (listed_clock)
    );

    clock_gate u_usable_gate (
      .clk     (clk),
      .enable  (table_checked),
      .scan_en (scan_en),
      .gclk    (usable_clock)
    );

    always_ff @(posedge listed_clock or negedge rst_n) begin
      if (!rst_n) begin
        listed_value <= '0;
      end else begin
        listed_value <= enabled_run[16*s +: 16];
      end
    end

    always_ff @(posedge usable_clock or negedge rst_n) begin
      if (!rst_n) begin
        usable_value <= '0;
      end else begin
        usable_value <= usable_next[16*s +: 16];
      end
    end

    assign listed[16*s +: 16] = listed_value;
    assign usable[16*s +: 16] = usable_value;
  end

  // --------------------------------------------------------------------------
  // Bins
  // --------------------------------------------------------------------------

  // List 0 decides a bin one cycle after it arrives and list 1 one cycle later, so that the
  // two fetches of one bin take different edges of the memory.
  logic        bin_held;
  logic [10:0] held_index;
  logic [47:0] held_mean;
  logic        held_last;
  logic        held_bank;
  logic        held_enable;
  logic        in_sweep;
  logic        first_bin;
  logic [1:0]  decide;
  logic        decide_late;
  logic        bin_late;
  logic        bin_enable;

  assign bin_enable = bin_bank ? bank1.cp_enable : bank0.cp_enable;
  assign first_bin  = bin_valid & ~in_sweep & bin_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_held    <= 1'b0;
      decide_late <= 1'b0;
      bin_late    <= 1'b0;
    end else begin
      bin_held    <= bin_valid;
      bin_late    <= bin_held;
      decide_late <= decide[0];
    end
  end

  // Held bin, gated by bin_valid
  localparam int HELD_BITS   = 63;
  localparam int HELD_SLICES = 4;

  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_next;

  assign held_next = {bin_index, bin_mean, bin_last, bin_bank, bin_enable, ~bin_last};
  assign {held_index, held_mean, held_last, held_bank, held_enable, in_sweep} = held;

  for (genvar s = 0; s < HELD_SLICES; s++) begin : g_held
    localparam int LOW  = s * HELD_BITS / HELD_SLICES;
    localparam int HIGH = (s + 1) * HELD_BITS / HELD_SLICES - 1;

    logic            slice_clock;
    logic [HIGH:LOW] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (bin_valid),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= held_next[HIGH:LOW];
      end
    end

    assign held[HIGH:LOW] = value;
  end

  assign decide[0] = bin_held & held_enable;
  assign decide[1] = decide_late;

  // --------------------------------------------------------------------------
  // Walk of both lists
  // --------------------------------------------------------------------------

  entry_t      first_entry [2];
  entry_t      current [2];
  entry_t      upcoming [2];
  logic [63:0] accumulator [2];
  logic [1:0]  begun;
  logic [1:0]  request;
  logic [6:0]  request_id [2];
  logic [15:0] request_bwcorr [2];

  link_t                first_link [2];
  link_t                current_link [2];
  link_t                upcoming_link [2];
  logic [SPAN_BITS-1:0] first_span [2];
  logic [SPAN_BITS-1:0] current_span [2];
  logic [SPAN_BITS-1:0] upcoming_span [2];

  logic [1:0]  in_range;
  logic [1:0]  passed;
  logic [1:0]  complete;
  logic [1:0]  begun_now;
  logic [63:0] summed [2];
  logic [1:0]  jump_found;
  logic [4:0]  jump_offset [2];
  logic [31:0] skipped [2];
  logic [31:0] skipped_first [2];
  logic [1:0]  fetch;

  for (genvar x = 0; x < 2; x++) begin : g_list
    logic [31:0] list_usable;
    logic [31:0] list_listed;
    logic [31:0] above_current;
    logic [31:0] below_upcoming;
    logic [31:0] below_first;

    assign first_entry[x] = {first_link[x], first_span[x]};
    assign current[x]     = {current_link[x], current_span[x]};
    assign upcoming[x]    = {upcoming_link[x], upcoming_span[x]};

    assign list_usable = usable[32*x +: 32];
    assign list_listed = listed[32*x +: 32];

    // Next usable entry after the upcoming one, after the first one, or the first of the
    // list. All three are searched side by side, and the state selects a result, so that
    // the selection does not wait in front of the search.
    logic [31:0] candidates [3];
    logic [2:0]  found;
    logic [4:0]  lowest [3];

    assign candidates[0] = list_usable & (32'hFFFF_FFFE << upcoming[x].index[4:0]);
    assign candidates[1] = list_usable & (32'hFFFF_FFFE << first_entry[x].index[4:0]);
    assign candidates[2] = list_usable;

    for (genvar c = 0; c < 3; c++) begin : g_search
      // Lowest candidate, found by halves in five levels
      for (genvar level = 0; level <= 5; level++) begin : g_find
        localparam int BLOCKS = 32 >> level;

        logic [BLOCKS-1:0] any;
        logic [4:0]        index [BLOCKS];

        if (level == 0) begin : g_bits
          assign any = candidates[c];

          for (genvar b = 0; b < BLOCKS; b++) begin : g_bit
            assign index[b] = '0;
          end
        end else begin : g_halves
          for (genvar b = 0; b < BLOCKS; b++) begin : g_block
            assign any[b]   = g_find[level-1].any[2*b] | g_find[level-1].any[2*b+1];
            assign index[b] = g_find[level-1].any[2*b] ? g_find[level-1].index[2*b]
                                                        : g_find[level-1].index[2*b+1] | 5'(1 << (level - 1));
          end
        end
      end

      assign found[c]  = g_find[5].any[0];
      assign lowest[c] = found[c] ? g_find[5].index[0] : 5'd0;
    end

    always_comb begin
      if (table_state == TABLE_FIRST) begin
        jump_found[x]  = found[2];
        jump_offset[x] = lowest[2];
      end else if (table_state == TABLE_NEXT || held_last) begin
        jump_found[x]  = found[1];
        jump_offset[x] = lowest[1];
      end else begin
        jump_found[x]  = found[0];
        jump_offset[x] = lowest[0];
      end
    end

    // Entries skipped for the ordering rule between current and upcoming, and ahead of the first
    assign above_current  = 32'hFFFF_FFFE << current[x].index[4:0];
    assign below_upcoming = upcoming[x].valid ? ~(32'hFFFF_FFFF << upcoming[x].index[4:0]) : '1;
    assign below_first    = first_entry[x].valid ? ~(32'hFFFF_FFFF << first_entry[x].index[4:0]) : '1;
    assign skipped[x]       = list_listed & above_current & below_upcoming;
    assign skipped_first[x] = list_listed & below_first;

    // Bin against the current entry
    assign in_range[x]  = current[x].valid & ({1'b0, current[x].start} <= held_index)
                        & (held_index <= {1'b0, current[x].stop});
    assign passed[x]    = current[x].valid & (held_index >= {1'b0, current[x].stop});
    assign complete[x]  = passed[x] | (current[x].valid & held_last);
    assign begun_now[x] = begun[x] | in_range[x];

    // Accumulator sum in bytes, each summed for both carries. keep holds the two sums of a
    // byte apart, because area mapping otherwise folds the selects back into one 64-bit
    // carry chain.
    logic [63:0] added;
    logic [63:0] addend;
    logic [8:0]  byte_carry;

    assign addend        = {16'd0, held_mean};
    assign byte_carry[0] = 1'b0;

    for (genvar i = 0; i < 8; i++) begin : g_byte
      (* keep *) logic [8:0] byte_sum;
      (* keep *) logic [8:0] byte_sum_carried;

      assign byte_sum         = {1'b0, accumulator[x][8*i +: 8]} + {1'b0, addend[8*i +: 8]};
      assign byte_sum_carried = {1'b0, accumulator[x][8*i +: 8]} + {1'b0, addend[8*i +: 8]} + 9'd1;

      assign added[8*i +: 8] = byte_carry[i] ? byte_sum_carried[7:0] : byte_sum[7:0];
      assign byte_carry[i+1] = byte_carry[i] ? byte_sum_carried[8] : byte_sum[8];
    end

    assign summed[x] = in_range[x] ? added : accumulator[x];

    // A completion or the end of the sweep loads the entry after the new current one
    always_comb begin
      fetch[x] = 1'b0;
      if (decide[x] && held_last) begin
        fetch[x] = first_entry[x].valid & jump_found[x];
      end else if (decide[x] && passed[x]) begin
        fetch[x] = upcoming[x].valid & jump_found[x];
      end
    end
  end

  // Log requests, one list at a time
  logic       request_pick;
  logic       request_taken;
  logic [1:0] taken;

  assign request_pick  = ~request[0];
  assign log_valid     = |request;
  assign log_value     = accumulator[request_pick];
  assign log_id        = request_id[request_pick];
  assign request_taken = log_valid & log_ready;
  assign taken[0]      = request_taken & ~request_pick;
  assign taken[1]      = request_taken & request_pick;

  logic table_walker_reset;

  // Walk state other than the spans, accumulators and corrections, which are gated below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 2; x++) begin
        first_link[x]    <= '0;
        current_link[x]  <= '0;
        upcoming_link[x] <= '0;
        request_id[x]    <= '0;
      end
      begun   <= '0;
      request <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        // Request taken by the converter
        if (taken[x]) begin
          request[x] <= 1'b0;
        end

        // Bin
        if (decide[x]) begin
          if (complete[x]) begin
            begun[x] <= 1'b0;
            if (begun_now[x]) begin
              request[x]    <= 1'b1;
              request_id[x] <= {held_bank, current[x].index};
            end
          end else begin
            begun[x] <= begun_now[x];
          end

          if (held_last) begin
            current_link[x]        <= first_link[x];
            upcoming_link[x].valid <= first_entry[x].valid & jump_found[x];
            upcoming_link[x].index <= {x[0], jump_offset[x]};
          end else if (passed[x]) begin
            current_link[x]        <= upcoming_link[x];
            upcoming_link[x].valid <= upcoming[x].valid & jump_found[x];
            upcoming_link[x].index <= {x[0], jump_offset[x]};
          end
        end

        // Table maintenance sets up the first entries again
        if (table_walker_reset) begin
          begun[x]   <= 1'b0;
          request[x] <= 1'b0;
        end
        if (table_state == TABLE_FIRST && table_step == x[0]) begin
          first_link[x].valid   <= jump_found[x];
          first_link[x].index   <= {x[0], jump_offset[x]};
          current_link[x].valid <= jump_found[x];
          current_link[x].index <= {x[0], jump_offset[x]};
        end
        if (table_state == TABLE_NEXT && table_step == x[0]) begin
          upcoming_link[x].valid <= first_entry[x].valid & jump_found[x];
          upcoming_link[x].index <= {x[0], jump_offset[x]};
        end

        // Fetched entries
        if (next_arrival[x]) begin
          upcoming_link[x] <= arrival_link[x];
        end
        if (first_arrival[x]) begin
          first_link[x]   <= arrival_link[x];
          current_link[x] <= arrival_link[x];
        end
      end
    end
  end

  // Gated walk registers. The spans of first and upcoming load only from fetched data. The
  // current span, the accumulator and the request's correction open on every decision of
  // their list and keep their hold inside, because passed and complete are too deep for a
  // gate enable.
  localparam int SPAN_SLICES = 3;

  logic                 accumulate [2];
  logic [63:0]          accumulator_next [2];
  logic [15:0]          request_bwcorr_next [2];
  logic                 current_load [2];
  logic [SPAN_BITS-1:0] current_span_next [2];

  for (genvar x = 0; x < 2; x++) begin : g_walk
    assign accumulate[x]          = decide[x] | taken[x] | table_walker_reset;
    assign accumulator_next[x]    = (decide[x] && !table_walker_reset && !(complete[x] && !begun_now[x]))
                                  ? summed[x] : '0;
    assign request_bwcorr_next[x] = (complete[x] && begun_now[x]) ? current[x].bwcorr : request_bwcorr[x];
    assign current_load[x]        = decide[x] | first_arrival[x];

    always_comb begin
      if (first_arrival[x]) begin
        current_span_next[x] = data_span;
      end else if (held_last) begin
        current_span_next[x] = first_span[x];
      end else if (passed[x]) begin
        current_span_next[x] = upcoming_span[x];
      end else begin
        current_span_next[x] = current_span[x];
      end
    end

    // Accumulator
    for (genvar s = 0; s < 4; s++) begin : g_accumulator
      logic        slice_clock;
      logic [15:0] value;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (accumulate[x]),
        .scan_en (scan_en),
        .gclk    (slice_clock)
      );

      always_ff @(posedge slice_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= accumulator_next[x][16*s +: 16];
        end
      end

      assign accumulator[x][16*s +: 16] = value;
    end

    // Correction of the request
    logic        request_clock;
    logic [15:0] request_value;

    clock_gate u_request_gate (
      .clk     (clk),
      .enable  (decide[x]),
      .scan_en (scan_en),
      .gclk    (request_clock)
    );

    always_ff @(posedge request_clock or negedge rst_n) begin
      if (!rst_n) begin
        request_value <= '0;
      end else begin
        request_value <= request_bwcorr_next[x];
      end
    end

    assign request_bwcorr[x] = request_value;

    // Spans
    for (genvar s = 0; s < SPAN_SLICES; s++) begin : g_span
      localparam int LOW  = s * SPAN_BITS / SPAN_SLICES;
      localparam int HIGH = (s + 1) * SPAN_BITS / SPAN_SLICES - 1;

      logic            first_clock;
      logic            current_clock;
      logic            upcoming_clock;
      logic [HIGH:LOW] first_value;
      logic [HIGH:LOW] current_value;
      logic [HIGH:LOW] upcoming_value;

      clock_gate u_first_gate (
        .clk     (clk),
        .enable  (first_arrival[x]),
        .scan_en (scan_en),
        .gclk    (first_clock)
      );

      clock_gate u_current_gate (
        .clk     (clk),
        .enable  (current_load[x]),
        .scan_en (scan_en),
        .gclk    (current_clock)
      );

      clock_gate u_upcoming_gate (
        .clk     (clk),
        .enable  (next_arrival[x]),
        .scan_en (scan_en),
        .gclk    (upcoming_clock)
      );

      always_ff @(posedge first_clock or negedge rst_n) begin
        if (!rst_n) begin
          first_value <= '0;
        end else begin
          first_value <= data_span[HIGH:LOW];
        end
      end

      always_ff @(posedge current_clock or negedge rst_n) begin
        if (!rst_n) begin
          current_value <= '0;
        end else begin
          current_value <= current_span_next[x][HIGH:LOW];
        end
      end

      always_ff @(posedge upcoming_clock or negedge rst_n) begin
        if (!rst_n) begin
          upcoming_value <= '0;
        end else begin
          upcoming_value <= data_span[HIGH:LOW];
        end
      end

      assign first_span[x][HIGH:LOW]    = first_value;
      assign current_span[x][HIGH:LOW]  = current_value;
      assign upcoming_span[x][HIGH:LOW] = upcoming_value;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // The bandwidth correction of each request travels beside the converter, whose latency
  // is exactly four edges.
  logic [4:1]  delay_valid;
  logic [4:1]  delay_bank;
  logic [4:1]  delay_moved;
  logic [15:0] delay_bwcorr [4:1];
  logic [15:0] delay_bwcorr_next [4:1];

  // The selected correction can change only at an edge that completes a measured entry,
  // takes list 0's request or resets the walker. delay_moved carries that edge along the
  // line, and each stage opens one edge after the stage before it could have changed.
  logic [1:0] request_made;

  assign request_made = decide & complete & begun_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_bank  <= '0;
      delay_moved <= '0;
    end else begin
      delay_valid <= {delay_valid[3:1], request_taken};
      delay_bank  <= {delay_bank[3:1], log_id[6]};
      delay_moved <= {delay_moved[3:1], (|request_made) | taken[0] | table_walker_reset};
    end
  end

  assign delay_bwcorr_next[1] = request_bwcorr[request_pick];

  for (genvar i = 1; i <= 4; i++) begin : g_delay
    logic        stage_clock;
    logic [15:0] value;

    if (i > 1) begin : g_follow
      assign delay_bwcorr_next[i] = delay_bwcorr[i-1];
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (delay_moved[i]),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= delay_bwcorr_next[i];
      end
    end

    assign delay_bwcorr[i] = value;
  end

  // Result banks, one-hot. RESULT shows shown_bank, and owned_bank is the result bank of each
  // settings bank's sweep. Both are zero after reset, so RESULT reads zero until the first
  // pass with channel power ends.
  logic [2:0] shown_bank;
  logic [2:0] owned_bank [2];
  logic [1:0] taken_bank;
  logic [2:0] free_bank;

  // A sweep with channel power takes a bank at its first bin, one that is neither shown nor
  // owned by the other settings bank's sweep, which may still be writing or waiting for its
  // pass. A pass that ends in the same cycle shows that owned bank, so the choice stays free.
  // An owned bank is kept after its sweep retires, and two exclusions always leave a free bank.
  // A sweep without channel power takes no bank.
  assign taken_bank   = shown_bank[1:0] | owned_bank[~bin_bank][1:0];
  assign free_bank[0] = ~taken_bank[0];
  assign free_bank[1] = taken_bank[0] & ~taken_bank[1];
  assign free_bank[2] = taken_bank[0] & taken_bank[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_bank[0] <= '0;
      owned_bank[1] <= '0;
    end else if (first_bin) begin
      owned_bank[bin_bank] <= free_bank;
    end
  end

  // result = min(max(D + BWCORR, 0), 65535)
  logic signed [17:0] corrected;
  logic [15:0]        clamped;

  assign corrected = $signed({2'b00, res_db}) + 18'(signed'(delay_bwcorr[4]));
  assign clamped   = corrected < 0 ? 16'd0 : (corrected > 18'sd65535 ? 16'hFFFF : corrected[15:0]);

  logic        write_valid;
  logic        write_bank;
  logic [2:0]  write_result_bank;
  logic [5:0]  write_row;
  logic [15:0] write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= res_valid;
    end
  end

  // Result write, gated by res_valid. The settings bank in the id selects the result bank of
  // its sweep, which holds until that sweep retires.
  localparam int WRITE_BITS   = 26;
  localparam int WRITE_SLICES = 2;

  logic [WRITE_BITS-1:0] write_entry;
  logic [WRITE_BITS-1:0] write_entry_next;

  assign write_entry_next = {res_id[6], owned_bank[res_id[6]], res_id[5:0], clamped};
  assign {write_bank, write_result_bank, write_row, write_value} = write_entry;

  for (genvar s = 0; s < WRITE_SLICES; s++) begin : g_write
    localparam int LOW  = s * WRITE_BITS / WRITE_SLICES;
    localparam int HIGH = (s + 1) * WRITE_BITS / WRITE_SLICES - 1;

    logic            slice_clock;
    logic [HIGH:LOW] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (res_valid),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_entry_next[HIGH:LOW];
      end
    end

    assign write_entry[HIGH:LOW] = value;
  end

  // Result file of three banks, one clock gate a row
  logic [15:0] result_row [3][64];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    for (genvar r = 0; r < 64; r++) begin : g_row
      logic        row_clock;
      logic [15:0] row_value;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (write_valid && write_result_bank[b] && write_row == r[5:0]),
        .scan_en (scan_en),
        .gclk    (row_clock)
      );

      always_ff @(posedge row_clock or negedge rst_n) begin
        if (!rst_n) begin
          row_value <= '0;
        end else begin
          row_value <= write_value;
        end
      end

      assign result_row[b][r] = row_value;
    end
  end

  // Measured entries of each result bank
  logic [63:0] measured [3];
  logic [63:0] measured_next [3];
  logic        sweep_opening;

  assign sweep_opening = bin_valid & ~in_sweep;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      measured_next[b] = measured[b];
      if (first_bin && free_bank[b]) begin
        measured_next[b] = '0;
      end else if (write_valid && write_result_bank[b]) begin
        measured_next[b][write_row] = 1'b1;
      end
    end
  end

  // A slice of sixteen entries opens at the first bin of any sweep and for a result written
  // to one of its rows
  for (genvar b = 0; b < 3; b++) begin : g_measured
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic        slice_open;
      logic        slice_clock;
      logic [15:0] value;

      assign slice_open = sweep_opening | (write_valid && write_result_bank[b] && write_row[5:4] == s[1:0]);

      clock_gate u_gate (
        .clk     (clk),
        .enable  (slice_open),
        .scan_en (scan_en),
        .gclk    (slice_clock)
      );

      always_ff @(posedge slice_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= measured_next[b][16*s +: 16];
        end
      end

      assign measured[b][16*s +: 16] = value;
    end
  end

  // Ordering errors of each settings bank's sweep, read only by its pass
  logic [63:0] order_error [2];
  logic [63:0] order_error_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      order_error_next[b] = order_error[b];
      if (first_bin && bin_bank == b[0]) begin
        order_error_next[b] = {skipped_first[1], skipped_first[0]};
      end else begin
        if (decide[0] && passed[0] && held_bank == b[0]) begin
          order_error_next[b][31:0] = order_error[b][31:0] | skipped[0];
        end
        if (decide[1] && passed[1] && held_bank == b[0]) begin
          order_error_next[b][63:32] = order_error[b][63:32] | skipped[1];
        end
      end
    end
  end

  // A slice of sixteen entries opens at the first bin of any sweep and on each decision of its
  // list in its bank
  for (genvar b = 0; b < 2; b++) begin : g_order
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic        slice_open;
      logic        slice_clock;
      logic [15:0] value;

      assign slice_open = sweep_opening | (decide[s/2] && held_bank == b[0]);

      clock_gate u_gate (
        .clk     (clk),
        .enable  (slice_open),
        .scan_en (scan_en),
        .gclk    (slice_clock)
      );

      always_ff @(posedge slice_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= order_error_next[b][16*s +: 16];
        end
      end

      assign order_error[b][16*s +: 16] = value;
    end
  end

  // Read port of the result file, shared by the verdict pass and the host. The port decodes
  // its bank and row, and each group of sixteen rows is combined by OR into a register, so
  // that the row is ready one cycle after its address. The groups without the row hold zero,
  // and the OR of the groups gives the row. The bank is one-hot, so that each select is an
  // AND of seven terms. keep holds the decoded selects, because mapping otherwise builds a
  // multiplexer tree whose selects drive three thousand loads.
  logic [2:0]              port_bank;
  logic [5:0]              port_row;
  logic                    port_refresh;
  (* keep *) logic [191:0] port_select;
  logic [16:0]             port_group [12];
  logic [16:0]             port_group_next [12];
  logic [11:0]             port_measured_next;
  logic [11:0]             port_measured_value;
  logic [11:0]             port_group_column [17];
  logic [15:0]             port_data;
  logic                    port_measured;

  for (genvar g = 0; g < 12; g++) begin : g_port_group
    logic [15:0] column [17];

    for (genvar r = 0; r < 16; r++) begin : g_row
      localparam int ROW = 16 * g + r;

      assign port_select[ROW] = port_bank[ROW/64] && port_row == 6'(ROW%64);

      for (genvar k = 0; k < 16; k++) begin : g_bit
        assign column[k][r] = port_select[ROW] & result_row[ROW/64][ROW%64][k];
      end

      assign column[16][r] = port_select[ROW] & measured[ROW/64][ROW%64];
    end

    for (genvar k = 0; k < 17; k++) begin : g_column
      assign port_group_next[g][k]   = |column[k];
      assign port_group_column[k][g] = port_group[g][k];
    end

    // Result bits of the group
    logic        group_clock;
    logic [15:0] group_value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (port_refresh),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
      if (!rst_n) begin
        group_value <= '0;
      end else begin
        group_value <= port_group_next[g][15:0];
      end
    end

    assign port_group[g][15:0]   = group_value;
    assign port_group[g][16]     = port_measured_value[g];
    assign port_measured_next[g] = port_group_next[g][16];
  end

  // Measured bits of all groups
  logic port_measured_clock;

  clock_gate u_port_measured_gate (
    .clk     (clk),
    .enable  (port_refresh),
    .scan_en (scan_en),
    .gclk    (port_measured_clock)
  );

  always_ff @(posedge port_measured_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_measured_value <= '0;
    end else begin
      port_measured_value <= port_measured_next;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_port_data
    assign port_data[k] = |port_group_column[k];
  end

  assign port_measured = |port_group_column[16];

  // --------------------------------------------------------------------------
  // Verdict pass
  // --------------------------------------------------------------------------

  // One pass a sweep, in sweep order. A sweep without channel power queues an empty pass, so
  // that cp_done follows bin_last at once unless an earlier pass still runs.
  logic [1:0]  pass_queued;
  logic [1:0]  pass_enabled;
  logic        pass_newest;
  logic        pass_bank;
  logic [2:0]  pass_result_bank;
  logic [5:0]  pass_entry;
  logic        pass_last;
  logic        pass_candidate;
  logic [1:0]  bank_busy;
  logic        pass_begin;
  logic [63:0] fail_shift;
  logic        entry_result_measured;
  logic [15:0] entry_result;
  logic        entry_order_error;
  logic        pass_request;
  logic        pass_grant;
  logic        port_on_entry;
  logic        port_on_reference;

  assign pass_candidate = (pass_queued[0] & pass_queued[1]) ? ~pass_newest : pass_queued[1];

  for (genvar b = 0; b < 2; b++) begin : g_busy
    assign bank_busy[b] = (request[0] && request_id[0][6] == b[0])
                        | (request[1] && request_id[1][6] == b[0])
                        | (|(delay_valid & ~(delay_bank ^ {4{b[0]}})))
                        | (write_valid && write_bank == b[0]);
  end

  assign pass_begin = (pass_state == PASS_IDLE) & pass_queued[pass_candidate]
                    & ~bank_busy[pass_candidate];

  // Verdict of the entry in evaluation. The reference row is addressed in PASS_EVAL and
  // read in PASS_VERDICT, where the terms of the entry registered in PASS_EVAL meet it.
  logic               entry_relative;
  logic               entry_over_limit;
  logic signed [17:0] entry_threshold;
  logic               limit_fail;
  logic               entry_fail;

  // The relative test result - reference > LIMIT is made as result - LIMIT > reference, so
  // that the subtraction does not wait for the read port.
  localparam int TERM_BITS   = 20;
  localparam int TERM_SLICES = 2;

  logic [TERM_BITS-1:0] entry_terms;
  logic [TERM_BITS-1:0] entry_terms_next;

  assign entry_terms_next = {data_relative, entry_result > data_limit,
                             $signed({2'b00, entry_result}) - 18'(signed'(data_limit))};
  assign {entry_relative, entry_over_limit, entry_threshold} = entry_terms;

  for (genvar s = 0; s < TERM_SLICES; s++) begin : g_terms
    localparam int LOW  = s * TERM_BITS / TERM_SLICES;
    localparam int HIGH = (s + 1) * TERM_BITS / TERM_SLICES - 1;

    logic            slice_clock;
    logic [HIGH:LOW] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (pass_state == PASS_EVAL),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry_terms_next[HIGH:LOW];
      end
    end

    assign entry_terms[HIGH:LOW] = value;
  end

  always_comb begin
    if (entry_relative) begin
      limit_fail = ~port_measured | (entry_threshold > $signed({2'b00, port_data}));
    end else begin
      limit_fail = entry_over_limit;
    end
  end

  assign entry_fail = entry_order_error | ~entry_result_measured | limit_fail;

  logic [63:0] fail_final;
  logic        pass_fail;
  logic        pass_advance;

  always_comb begin
    pass_advance = 1'b0;
    pass_fail    = 1'b0;
    if (pass_state == PASS_READ && !listed[pass_entry]) begin
      pass_advance = 1'b1;
    end
    if (pass_state == PASS_VERDICT) begin
      pass_advance = 1'b1;
      pass_fail    = entry_fail;
    end
  end

  assign fail_final   = {pass_fail, fail_shift[63:1]};
  assign pass_request = pass_state == PASS_READ && listed[pass_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state            <= PASS_IDLE;
      pass_queued           <= '0;
      pass_enabled          <= '0;
      pass_newest           <= 1'b0;
      pass_bank             <= 1'b0;
      pass_result_bank      <= '0;
      pass_entry            <= '0;
      pass_last             <= 1'b0;
      entry_result_measured <= 1'b0;
      entry_order_error     <= 1'b0;
      cp_done               <= 1'b0;
      cp_done_bank          <= 1'b0;
      ev_aclr_fail          <= 1'b0;
      ev_mask_fail          <= 1'b0;
      ev_table_err          <= 1'b0;
      shown_bank            <= '0;
      port_on_entry         <= 1'b0;
      port_on_reference     <= 1'b0;
    end else begin
      cp_done      <= 1'b0;
      ev_aclr_fail <= 1'b0;
      ev_mask_fail <= 1'b0;
      ev_table_err <= 1'b0;

      // Port selects of the next state
      port_on_entry     <= pass_state == PASS_READ && pass_grant;
      port_on_reference <= pass_state == PASS_WAIT;

      // Queue at the end of a sweep, once list 1 has decided its last bin
      if (bin_late && held_last) begin
        pass_queued[held_bank]  <= 1'b1;
        pass_enabled[held_bank] <= held_enable;
        pass_newest             <= held_bank;
      end

      unique case (pass_state)
        PASS_IDLE: begin
          if (pass_begin) begin
            pass_queued[pass_candidate] <= 1'b0;
            pass_bank                   <= pass_candidate;
            pass_result_bank            <= owned_bank[pass_candidate];
            pass_entry                  <= '0;
            pass_last                   <= 1'b0;
            if (pass_enabled[pass_candidate]) begin
              pass_state <= PASS_READ;
            end else begin
              cp_done      <= 1'b1;
              cp_done_bank <= pass_candidate;
            end
          end
        end

        PASS_READ: begin
          if (pass_grant) begin
            pass_state <= PASS_RESULT;
          end
        end

        PASS_RESULT: begin
          entry_order_error <= order_error[pass_bank][pass_entry];
          pass_state        <= PASS_WAIT;
        end

        PASS_WAIT: begin
          entry_result_measured <= port_measured;
          pass_state            <= PASS_EVAL;
        end

        PASS_EVAL: begin
          pass_state <= PASS_VERDICT;
        end

        PASS_VERDICT: begin
          pass_state <= PASS_READ;
        end

        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase

      if (pass_advance) begin
        pass_entry <= pass_entry + 6'd1;
        pass_last  <= pass_entry == 6'd62;
        if (&pass_entry) begin
          pass_state   <= PASS_IDLE;
          cp_done      <= 1'b1;
          cp_done_bank <= pass_bank;
          ev_aclr_fail <= |fail_final[31:0];
          ev_mask_fail <= |fail_final[63:32];
          ev_table_err <= |order_error[pass_bank];
          shown_bank   <= pass_result_bank;
        end
      end
    end
  end

  // Gated pass registers. The verdict shift opens in PASS_READ and PASS_VERDICT and keeps
  // its hold inside, because pass_advance reads listed through the entry's index. At the
  // last entry that index is fixed, so the verdicts take the exact condition. pass_last
  // is high exactly when pass_entry is 63. It is a register of its own because mapping
  // otherwise takes &pass_entry from the incrementer's carry chain, nine gates deep.
  logic        result_take;
  logic        shift_open;
  logic [63:0] fail_shift_next;
  logic        verdict_take;

  assign result_take     = pass_state == PASS_WAIT;
  assign shift_open      = pass_state == PASS_READ || pass_state == PASS_VERDICT;
  assign fail_shift_next = pass_advance ? fail_final : fail_shift;
  assign verdict_take    = pass_last
                         && (pass_state == PASS_VERDICT || (pass_state == PASS_READ && !listed[63]));

  // Result of the entry
  logic result_clock;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_take),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_result <= '0;
    end else begin
      entry_result <= port_data;
    end
  end

  // Verdict shift and verdicts
  for (genvar s = 0; s < 4; s++) begin : g_verdict
    logic        shift_clock;
    logic        verdict_clock;
    logic [15:0] shift_value;
    logic [15:0] verdict_value;

    clock_gate u_shift_gate (
      .clk     (clk),
      .enable  (shift_open),
      .scan_en (scan_en),
      .gclk    (shift_clock)
    );

    clock_gate u_verdict_gate (
      .clk     (clk),
      .enable  (verdict_take),
      .scan_en (scan_en),
      .gclk    (verdict_clock)
    );

    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        shift_value <= '0;
      end else begin
        shift_value <= fail_shift_next[16*s +: 16];
      end
    end

    always_ff @(posedge verdict_clock or negedge rst_n) begin
      if (!rst_n) begin
        verdict_value <= '0;
      end else begin
        verdict_value <= fail_final[16*s +: 16];
      end
    end

    assign fail_shift[16*s +: 16] = shift_value;
  end

  assign aclr_fail = {g_verdict[1].verdict_value, g_verdict[0].verdict_value};
  assign mask_fail = {g_verdict[3].verdict_value, g_verdict[2].verdict_value};

  // --------------------------------------------------------------------------
  // Table maintenance and host access to the segments
  // --------------------------------------------------------------------------

  // After a core reset every entry is checked once. After a host write the entry and its
  // neighbors in the list are checked again, and the first entries of both lists are loaded.
  logic [5:0]  table_cursor;
  logic [5:0]  check_from;
  logic [5:0]  check_to;
  logic [9:0]  check_stop;
  logic        check_needed;
  logic        write_pending;
  logic        table_request;
  logic        table_write;
  logic [5:0]  table_index;
  owner_t      table_owner;
  logic        table_grant;
  logic [2:0]  drain_count;

  logic        segment_pending;
  logic        segment_host_write;
  logic [5:0]  segment_entry;
  logic        segment_half;
  logic [31:0] segment_host_data;
  logic        result_pending;
  logic [4:0]  result_word;
  logic        result_half;
  logic        host_capture;
  logic        capture_upper;

  always_comb begin
    table_request = 1'b0;
    table_write   = 1'b0;
    table_index   = table_cursor;
    table_owner   = OWNER_NONE;
    unique case (table_state)
      TABLE_IDLE: begin
        if (segment_pending && !check_needed) begin
          table_request = 1'b1;
          table_write   = segment_host_write;
          table_index   = segment_entry;
          table_owner   = segment_host_write ? OWNER_NONE : OWNER_HOST;
        end
      end
      TABLE_CHECK: begin
        table_request = 1'b1;
        table_owner   = OWNER_CHECK;
      end
      TABLE_FIRST: begin
        table_request = jump_found[table_step];
        table_index   = {table_step, jump_offset[table_step]};
        table_owner   = OWNER_FIRST;
      end
      TABLE_NEXT: begin
        table_request = first_entry[table_step].valid & jump_found[table_step];
        table_index   = {table_step, jump_offset[table_step]};
        table_owner   = OWNER_NEXT;
      end
      default: begin
      end
    endcase
  end

  // Walker fetches take the memory first, then maintenance, then the verdict pass
  logic       walker_fetch;
  logic [5:0] walker_index;

  assign walker_fetch = |fetch;
  assign walker_index = fetch[0] ? {1'b0, jump_offset[0]} : {1'b1, jump_offset[1]};
  // Maintenance waits for the SRAM-input reset, which ends two cycles after the core reset
  assign table_grant  = table_request & ~walker_fetch & ~sram_reset;
  assign pass_grant   = pass_request & ~walker_fetch & ~table_request;

  assign table_walker_reset = table_state == TABLE_FIRST && table_step == 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state        <= TABLE_IDLE;
      table_step         <= 1'b0;
      table_cursor       <= '0;
      check_from         <= '0;
      check_to           <= 6'd63;
      check_needed       <= 1'b1;
      write_pending      <= 1'b0;
      drain_count        <= '0;
      segment_pending    <= 1'b0;
      segment_host_write <= 1'b0;
      segment_entry      <= '0;
      segment_half       <= 1'b0;
      segment_host_data  <= '0;
      result_pending     <= 1'b0;
      result_word        <= '0;
      result_half        <= 1'b0;
      host_capture       <= 1'b0;
      capture_upper      <= 1'b0;
      host_ack           <= 1'b0;
      host_rdata         <= '0;
      host_err           <= 1'b0;
    end else begin
      host_ack <= 1'b0;

      // Requests, decoded on host_addr[11] (segment window) and host_addr[5] (RESULT)
      if (host_req) begin
        if (host_addr[11]) begin
          segment_pending    <= 1'b1;
          segment_host_write <= host_write;
          segment_entry      <= host_addr[6:1];
          segment_half       <= host_addr[0];
          segment_host_data  <= host_wdata;
        end else if (host_write) begin
          host_ack   <= 1'b1;
          host_err   <= 1'b0;
          host_rdata <= '0;
        end else begin
          result_pending <= 1'b1;
          result_word    <= host_addr[4:0];
          result_half    <= 1'b0;
        end
      end

      // RESULT reads address the port for one entry at a time when the pass does not use
      // it, and store the entry one cycle later
      host_capture <= 1'b0;
      if (result_pending && pass_state != PASS_RESULT && pass_state != PASS_EVAL) begin
        result_half   <= ~result_half;
        host_capture  <= 1'b1;
        capture_upper <= result_half;
        if (result_half) begin
          result_pending <= 1'b0;
        end
      end

      if (host_capture) begin
        if (capture_upper) begin
          host_ack          <= 1'b1;
          host_err          <= 1'b0;
          host_rdata[31:16] <= port_measured ? port_data : 16'd0;
        end else begin
          host_rdata[15:0] <= port_measured ? port_data : 16'd0;
        end
      end

      unique case (table_state)
        TABLE_IDLE: begin
          if (check_needed) begin
            table_cursor <= check_from;
            table_state  <= TABLE_CHECK;
          end else if (segment_pending && table_grant) begin
            segment_pending <= 1'b0;
            if (segment_host_write) begin
              write_pending <= 1'b1;
              check_needed  <= 1'b1;
              check_from    <= (segment_entry[4:0] == 5'd0) ? segment_entry : segment_entry - 6'd1;
              check_to      <= (segment_entry[4:0] == 5'd31) ? segment_entry : segment_entry + 6'd1;
            end else begin
              table_state <= TABLE_HOST;
            end
          end
        end

        TABLE_HOST: begin
          if (tag_data.owner == OWNER_HOST) begin
            host_ack    <= 1'b1;
            host_err    <= 1'b0;
            host_rdata  <= segment_half ? segment_data[63:32] : segment_data[31:0];
            table_state <= TABLE_IDLE;
          end
        end

        TABLE_CHECK: begin
          if (table_grant) begin
            table_cursor <= table_cursor + 6'd1;
            if (table_cursor == check_to) begin
              drain_count <= '0;
              table_state <= TABLE_DRAIN;
            end
          end
        end

        TABLE_FIRST: begin
          if (table_grant || !table_request) begin
            table_step <= ~table_step;
            if (table_step) begin
              table_state <= TABLE_NEXT;
            end
          end
        end

        TABLE_NEXT: begin
          if (table_grant || !table_request) begin
            table_step <= ~table_step;
            if (table_step) begin
              drain_count <= '0;
              table_state <= TABLE_DRAIN;
            end
          end
        end

        TABLE_DRAIN: begin
          // Three edges bring the last read to the data register
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd3) begin
            if (check_needed) begin
              check_needed <= 1'b0;
              table_step   <= 1'b0;
              table_state  <= TABLE_FIRST;
            end else begin
              table_state <= TABLE_IDLE;
              if (write_pending) begin
                write_pending <= 1'b0;
                host_ack      <= 1'b1;
                host_err      <= 1'b0;
                host_rdata    <= '0;
              end
            end
          end
        end

        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // Check results, in index order. A slice of sixteen entries opens for a result in it.
  logic        check_result;
  logic [63:0] entry_enable_next;
  logic [63:0] entry_good_next;

  assign check_result = tag_data.owner == OWNER_CHECK;

  always_comb begin
    entry_enable_next = entry_enable;
    entry_good_next   = entry_good;
    if (check_result) begin
      entry_enable_next[tag_data.index] = data_enable;
      if (tag_data.index[4:0] == 5'd0) begin
        entry_good_next[tag_data.index] = data_start <= data_stop;
      end else if (tag_data.index != check_from) begin
        entry_good_next[tag_data.index] = (data_start <= data_stop) & (data_start > check_stop);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_entry_flags
    logic        slice_open;
    logic        enable_clock;
    logic        good_clock;
    logic [15:0] enable_value;
    logic [15:0] good_value;

    assign slice_open = check_result && tag_data.index[5:4] == s[1:0];

    clock_gate u_enable_gate (
      .clk     (clk),
      .enable  (slice_open),
      .scan_en (scan_en),
      .gclk    (enable_clock)
    );

    clock_gate u_good_gate (
      .clk     (clk),
      .enable  (slice_open),
      .scan_en (scan_en),
      .gclk    (good_clock)
    );

    always_ff @(posedge enable_clock or negedge rst_n) begin
      if (!rst_n) begin
        enable_value <= '0;
      end else begin
        enable_value <= entry_enable_next[16*s +: 16];
      end
    end

    always_ff @(posedge good_clock or negedge rst_n) begin
      if (!rst_n) begin
        good_value <= '0;
      end else begin
        good_value <= entry_good_next[16*s +: 16];
      end
    end

    assign entry_enable[16*s +: 16] = enable_value;
    assign entry_good[16*s +: 16]   = good_value;
  end

  // STOP of the last checked entry
  logic check_stop_clock;

  clock_gate u_check_stop_gate (
    .clk     (clk),
    .enable  (check_result),
    .scan_en (scan_en),
    .gclk    (check_stop_clock)
  );

  always_ff @(posedge check_stop_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_stop <= '0;
    end else begin
      check_stop <= data_stop;
    end
  end

  // Port selection. port_on_entry is high exactly in PASS_RESULT and port_on_reference in
  // PASS_EVAL. They are registered beside pass_state, so that no state decode sits ahead of
  // the row decoder of the read port.
  always_comb begin
    port_bank = shown_bank;
    port_row  = {result_word, result_half};
    if (port_on_entry) begin
      port_bank = pass_result_bank;
      port_row  = pass_entry;
    end else if (port_on_reference) begin
      port_bank = pass_result_bank;
      port_row  = data_ref;
    end
  end

  // The read port's registers change only at the edge after a new address or new contents
  // of the file. The address follows the pass and the host's RESULT reads, and the contents
  // follow result writes and the first bin of a sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_refresh <= 1'b0;
    end else begin
      port_refresh <= write_valid | first_bin | (pass_state != PASS_IDLE) | host_req | result_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Memory inputs
  // --------------------------------------------------------------------------

  // These flops have no asynchronous reset. sram_reset clears the enables, and address,
  // data and mask hold.
  always_ff @(posedge clk) begin
    if (sram_reset) begin
      segment_enable <= 1'b0;
      segment_write  <= 1'b0;
      segment_read   <= 1'b0;
    end else if (walker_fetch) begin
      segment_enable  <= 1'b1;
      segment_write   <= 1'b0;
      segment_read    <= 1'b1;
      segment_address <= walker_index;
    end else if (table_grant) begin
      segment_enable  <= 1'b1;
      segment_write   <= table_write;
      segment_read    <= ~table_write;
      segment_address <= table_index;
    end else if (pass_grant) begin
      segment_enable  <= 1'b1;
      segment_write   <= 1'b0;
      segment_read    <= 1'b1;
      segment_address <= pass_entry;
    end else begin
      segment_enable <= 1'b0;
      segment_write  <= 1'b0;
      segment_read   <= 1'b0;
    end
  end

  // Write data and mask follow the pending host write, whose registers hold until it is
  // granted, so that they do not wait for the grant.
  localparam int WDATA_BITS   = 34;
  localparam int WDATA_SLICES = 3;

  logic                  wdata_take;
  logic [WDATA_BITS-1:0] wdata_next;
  logic [WDATA_BITS-1:0] wdata_value;

  assign wdata_take = segment_pending & segment_host_write;
  assign wdata_next = {segment_host_data, ~segment_half, segment_half};
  assign {segment_wdata, segment_mask_low, segment_mask_high} = wdata_value;

  for (genvar s = 0; s < WDATA_SLICES; s++) begin : g_wdata
    localparam int LOW  = s * WDATA_BITS / WDATA_SLICES;
    localparam int HIGH = (s + 1) * WDATA_BITS / WDATA_SLICES - 1;

    logic            slice_clock;
    logic [HIGH:LOW] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (wdata_take),
      .scan_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      value <= wdata_next[HIGH:LOW];
    end

    assign wdata_value[HIGH:LOW] = value;
  end

  // Owner of the access loaded at this edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_request <= '0;
    end else if (sram_reset) begin
      tag_request <= '0;
    end else if (walker_fetch) begin
      tag_request.owner <= OWNER_NEXT;
      tag_request.index <= walker_index;
    end else if (table_grant && !table_write) begin
      tag_request.owner <= table_owner;
      tag_request.index <= table_index;
    end else if (pass_grant) begin
      tag_request.owner <= OWNER_PASS;
      tag_request.index <= pass_entry;
    end else begin
      tag_request <= '0;
    end
  end

endmodule
