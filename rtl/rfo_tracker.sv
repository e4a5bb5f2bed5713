// Pre-grant tracker entries, match, timers and payload

module rfo_tracker
  import rfo_pkg::*;
  import rfo_pipe_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic clk,
  input  logic rst_n,

  input  logic rd_lookup,
  input  logic [LINE_BITS-1:0] rd_line,
  input  logic [ENTRY_BITS-1:0] rd_entry,

  output logic act_valid,
  output entry_kind_t act_kind,
  output phase_t act_phase,
  output logic act_cancelled,
  output logic act_grant_acked,
  output logic [4:0] act_owner,
  output logic [LINE_BITS-1:0] act_line,
  output logic [2:0] act_way,
  output logic act_last,
  output logic act_expired,
  output logic [ENTRY_BITS-1:0] act_index,
  output logic [7:0] held_ways,
  output logic [1:0] free_valid,
  output logic [ENTRY_BITS-1:0] free_index [2],
  output logic hint_full,

  input  logic alloc_valid,
  input  entry_kind_t alloc_kind,
  input  phase_t alloc_phase,
  input  logic [4:0] alloc_owner,
  input  logic [LINE_BITS-1:0] alloc_line,
  input  logic victim_valid,
  input  logic victim_first,
  input  logic [LINE_BITS-1:0] victim_line,
  input  logic [2:0] place_way,
  input  logic update_valid,
  input  logic update_free,
  input  logic update_phase_valid,
  input  phase_t update_phase,
  input  logic update_cancel,
  input  logic update_grant_ack,
  input  logic update_decrement,

  input  logic count_load,
  input  logic [ENTRY_BITS-1:0] count_entry,
  input  logic [4:0] count_value,

  input  logic [15:0] timeout,
  output logic [TRACKER_ENTRIES-1:0] expiry_pending,
  output logic expiry_any,
  input  logic [TRACKER_ENTRIES-1:0] expiry_take,

  output logic [LINE_BITS-1:0] entry_line [TRACKER_ENTRIES],
  output logic [TRACKER_ENTRIES-1:0] entry_evict,
  output logic [TRACKER_ENTRIES-1:0] entry_freed,

  input  logic payload_ce,
  input  logic payload_we,
  input  logic [ENTRY_BITS-1:0] payload_entry,
  input  logic [27:0] payload_wdata,
  output logic [27:0] payload_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic bist_mode,
  input  logic bist_run,
  input  logic [15:0] bist_bus,
  output logic bist_fail
);

  localparam int T = TRACKER_ENTRIES;

  entry_kind_t kind [T];
  phase_t phase [T];
  logic [T-1:0] cancelled;
  logic [T-1:0] grant_acked;
  logic [2:0] way [T];
  logic [4:0] owner [T];
  logic [4:0] count [T];
  logic [15:0] timer [T];

  logic [T-1:0] entry_valid;
  logic [T-1:0] expiry_next;
  logic [T-1:0] act_select;
  logic [T-1:0] first_free;
  logic [T-1:0] second_free;
  logic [ENTRY_BITS:0] hint_count;
  logic hint_added;

  // RD: line and set match of every entry
  logic [T-1:0] line_match;
  logic [T-1:0] set_match;
  logic [7:0] set_ways;
  logic [T-1:0] entry_select;

  always_comb begin
    set_ways = '0;
    for (int e = 0; e < T; e++) begin
      set_match[e] = entry_valid[e] && (entry_line[e][SET_BITS-1:0] == rd_line[SET_BITS-1:0]);
      line_match[e] = set_match[e] && (entry_line[e][LINE_BITS-1:SET_BITS] == rd_line[LINE_BITS-1:SET_BITS]);
      entry_select[e] = rd_entry == ENTRY_BITS'(e);
      if (set_match[e]) begin
        set_ways = set_ways | (8'(1) << way[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_select <= '0;
      held_ways <= '0;
    end else begin
      act_select <= rd_lookup ? line_match : entry_select;
      held_ways <= set_ways;
    end
  end

  // DC: fields of the entry acted on, from the current flops
  always_comb begin
    act_valid = 1'b0;
    act_kind = ENTRY_HINT;
    act_phase = PHASE_COUNTING;
    act_cancelled = 1'b0;
    act_grant_acked = 1'b0;
    act_owner = '0;
    act_line = '0;
    act_way = '0;
    act_last = 1'b0;
    act_expired = 1'b0;
    for (int e = 0; e < T; e++) begin
      if (act_select[e]) begin
        act_valid = act_valid | entry_valid[e];
        act_kind = entry_kind_t'(act_kind | kind[e]);
        act_phase = phase_t'(act_phase | phase[e]);
        act_cancelled = act_cancelled | cancelled[e];
        act_grant_acked = act_grant_acked | grant_acked[e];
        act_owner = act_owner | owner[e];
        act_line = act_line | entry_line[e];
        act_way = act_way | way[e];
        act_last = act_last | (count[e] == 5'd1);
        act_expired = act_expired | (timer[e] == '0);
      end
    end
  end

  // DC: two lowest free entries by parallel prefix
  logic [T-1:0] below_one;
  logic [T-1:0] below_two;

  always_comb begin
    logic [T-1:0] one;
    logic [T-1:0] two;
    one = ~entry_valid;
    two = '0;
    for (int d = 1; d < T; d = d * 2) begin
      logic [T-1:0] next_one;
      logic [T-1:0] next_two;
      for (int i = 0; i < T; i++) begin
        if (i >= d) begin
          next_one[i] = one[i] | one[i-d];
          next_two[i] = two[i] | two[i-d] | (one[i] & one[i-d]);
        end else begin
          next_one[i] = one[i];
          next_two[i] = two[i];
        end
      end
      one = next_one;
      two = next_two;
    end
    below_one = {one[T-2:0], 1'b0};
    below_two = {two[T-2:0], 1'b0};
    first_free = ~entry_valid & ~below_one;
    second_free = ~entry_valid & below_one & ~below_two;
  end

  assign act_index = entry_index(64'(act_select));
  assign free_index[0] = entry_index(64'(first_free));
  assign free_index[1] = entry_index(64'(second_free));

  assign free_valid[0] = |first_free;
  assign free_valid[1] = |second_free;
  // A hint allocated in the cycle before counts from a register beside the count
  assign hint_full = (hint_count >= (ENTRY_BITS + 1)'(T - 4)) ||
                     (hint_added && (hint_count == (ENTRY_BITS + 1)'(T - 5)));

  // Entry state, written at the end of DC
  logic allocate_first;
  logic allocate_second;

  assign allocate_first = alloc_valid || victim_valid;
  assign allocate_second = alloc_valid && victim_valid;

  logic timeout_zero;

  assign timeout_zero = timeout == '0;

  for (genvar e = 0; e < T; e++) begin : g_entry
    logic update;
    logic allocate;
    logic candidate;
    logic granted;
    logic field_clk;
    entry_kind_t kind_q;
    logic [LINE_BITS-1:0] line_q;
    logic [2:0] way_q;
    logic [4:0] owner_q;
    logic valid_q;
    phase_t phase_q;
    logic cancelled_q;
    logic grant_acked_q;
    logic freed_q;
    logic [4:0] count_q;
    logic [15:0] timer_q;
    logic expiry_issued_q;
    logic expiry_q;

    assign allocate = (first_free[e] && allocate_first) || (second_free[e] && allocate_second);
    assign update = update_valid && act_select[e];
    assign candidate = first_free[e] || second_free[e];
    assign granted = valid_q && (phase_q == PHASE_GRANTED);

    // A free entry that may be allocated loads its fields every cycle, so the gate's
    // enable comes early and only the data waits for the decision
    rfo_clock_gate u_field_gate (
      .clk(clk),
      .enable(candidate || !rst_n),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (!rst_n) begin
        kind_q <= ENTRY_HINT;
        line_q <= '0;
        way_q <= '0;
        owner_q <= '0;
      end else begin
        kind_q <= (first_free[e] && !victim_first) ? alloc_kind : ENTRY_VICTIM;
        line_q <= (first_free[e] && !victim_first) ? alloc_line : victim_line;
        way_q <= place_way;
        owner_q <= alloc_owner;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        phase_q <= PHASE_COUNTING;
        cancelled_q <= 1'b0;
        grant_acked_q <= 1'b0;
        freed_q <= 1'b0;
      end else begin
        freed_q <= update && update_free;
        if (!valid_q) begin
          valid_q <= allocate;
          phase_q <= (first_free[e] && !victim_first) ? alloc_phase : PHASE_COUNTING;
          cancelled_q <= 1'b0;
          grant_acked_q <= 1'b0;
        end else begin
          if (update && update_free) begin
            valid_q <= 1'b0;
          end
          if (update && update_phase_valid) begin
            phase_q <= update_phase;
          end
          if (update_cancel && act_select[e]) begin
            cancelled_q <= 1'b1;
          end
          if (update_grant_ack && act_select[e]) begin
            grant_acked_q <= 1'b1;
          end
        end
      end
    end

    // Ack count, loaded in RS once the round's targets are known
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (count_load && (count_entry == ENTRY_BITS'(e))) begin
        count_q <= count_value;
      end else if (update_decrement && act_select[e]) begin
        count_q <= count_q - 5'd1;
      end
    end

    // Grant timer: it holds the timeout until the entry is granted, then counts down
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_q <= '0;
        expiry_issued_q <= 1'b0;
      end else if (!granted) begin
        timer_q <= timeout_zero ? 16'd1 : timeout;
        expiry_issued_q <= 1'b0;
      end else begin
        if (timer_q != '0) begin
          timer_q <= timer_q - 16'd1;
        end
        if (expiry_take[e]) begin
          expiry_issued_q <= 1'b1;
        end
      end
    end

    assign kind[e] = kind_q;
    assign entry_line[e] = line_q;
    assign way[e] = way_q;
    assign owner[e] = owner_q;
    assign entry_valid[e] = valid_q;
    assign phase[e] = phase_q;
    assign cancelled[e] = cancelled_q;
    assign grant_acked[e] = grant_acked_q;
    assign entry_freed[e] = freed_q;
    assign count[e] = count_q;
    assign timer[e] = timer_q;
    // Register the expiry request, without the one that IS takes in this cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expiry_q <= 1'b0;
      end else begin
        expiry_q <= expiry_next[e];
      end
    end

    assign expiry_pending[e] = expiry_q;

    assign expiry_next[e] = granted && (timer_q == '0) && !expiry_issued_q && !expiry_take[e];
    assign entry_evict[e] = valid_q && (kind_q == ENTRY_EVICT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_any <= 1'b0;
    end else begin
      expiry_any <= |expiry_next;
    end
  end

  // Entries held by hints
  logic hint_freed;

  assign hint_freed = update_valid && update_free && act_valid && (act_kind == ENTRY_HINT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_added <= 1'b0;
    end else begin
      hint_added <= alloc_valid && (alloc_kind == ENTRY_HINT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_count <= '0;
    end else if (hint_added && !hint_freed) begin
      hint_count <= hint_count + 1'b1;
    end else if (hint_freed && !hint_added) begin
      hint_count <= hint_count - 1'b1;
    end
  end

  // Payload macro, one access per operation in RS
  rfo_sram_sp #(.WORDS(64), .BITS(28)) u_payload (
    .clk(clk),
    .rst_n(rst_n),
    .ce(payload_ce),
    .we(payload_we),
    .addr(payload_entry),
    .wdata(payload_wdata),
    .rdata(payload_rdata),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail)
  );

endmodule
