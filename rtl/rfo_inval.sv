// Pending invalidations and their issue to egress

module rfo_inval
  import rfo_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic clk,
  input  logic rst_n,

  input  logic load,
  input  logic [ENTRY_BITS-1:0] load_entry,
  input  logic [CORES-1:0] load_targets,

  input  logic [LINE_BITS-1:0] entry_line [TRACKER_ENTRIES],

  output logic inv_valid,
  output message_t inv_message,
  input  logic inv_ready
);

  localparam int T = TRACKER_ENTRIES;

  logic [T-1:0] has_pending;
  logic [CORES-1:0] pending [T];

  logic advance;
  logic [T-1:0] below;
  logic [T-1:0] chosen;
  logic [ENTRY_BITS-1:0] chosen_entry;
  logic [4:0] chosen_core;
  logic [LINE_BITS-1:0] chosen_line;

  // Pick the lowest entry with a pending target
  always_comb begin
    logic [T-1:0] seen;
    seen = has_pending;
    for (int d = 1; d < T; d = d * 2) begin
      logic [T-1:0] next_seen;
      for (int i = 0; i < T; i++) begin
        next_seen[i] = (i >= d) ? (seen[i] | seen[i-d]) : seen[i];
      end
      seen = next_seen;
    end
    below = {seen[T-2:0], 1'b0};
    chosen = has_pending & ~below;
  end

  // Lowest pending core of the chosen entry
  logic [CORES-1:0] chosen_targets;
  logic [CORES-1:0] chosen_bit;

  always_comb begin
    chosen_entry = rfo_pipe_pkg::entry_index(64'(chosen));
    chosen_targets = '0;
    chosen_line = '0;
    for (int e = 0; e < T; e++) begin
      if (chosen[e]) begin
        chosen_targets = chosen_targets | pending[e];
        chosen_line = chosen_line | entry_line[e];
      end
    end
    chosen_bit = chosen_targets & ~(chosen_targets - CORES'(1));
    chosen_core = rfo_pipe_pkg::core_index(chosen_bit);
  end

  assign advance = !inv_valid || inv_ready;

  // Per-entry target vectors
  for (genvar e = 0; e < T; e++) begin : g_entry
    logic [CORES-1:0] pending_q;
    logic has_q;
    logic [CORES-1:0] next_pending;

    always_comb begin
      next_pending = pending_q;
      if (load && (load_entry == ENTRY_BITS'(e))) begin
        next_pending = load_targets;
      end else if (advance && chosen[e]) begin
        next_pending = pending_q & ~chosen_bit;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q <= '0;
        has_q <= 1'b0;
      end else begin
        pending_q <= next_pending;
        has_q <= |next_pending;
      end
    end

    assign pending[e] = pending_q;
    assign has_pending[e] = has_q;
  end

  // Egress output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_message <= '0;
    end else if (advance) begin
      inv_valid <= |has_pending;
      inv_message.kind <= EGRESS_INVALIDATION;
      inv_message.core <= chosen_core;
      inv_message.transaction <= 8'(chosen_entry);
      inv_message.line <= chosen_line;
      inv_message.hint_transaction <= '0;
    end
  end

endmodule
