// LLC interface

module rfo_llc_if import rfo_pkg::*; #(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic llc_req_valid,
  // Request bits 63:51 carry nothing for this block.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] llc_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic llc_req_ready,
  output logic llc_res_valid,
  output logic [63:0] llc_res_data,
  input  logic llc_res_ready,
  output logic lookup_valid,
  output lookup_t lookup,
  output logic [2:0] lookup_slot,
  input  logic take,
  input  logic [1:0] half_busy,
  input  logic outcome_valid,
  input  source_t outcome_source,
  input  logic [2:0] outcome_slot,
  input  outcome_t outcome,
  input  logic [ENTRY_BITS-1:0] outcome_entry,
  input  logic [TRACKER_ENTRIES-1:0] entry_freed,
  input  logic result_push,
  input  logic [63:0] result_data,
  output logic [3:0] result_free
);

  localparam int SLOTS = 8;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int REQUEST_BITS = 51;
  localparam int RESULTS = 8;
  localparam int QUEUED = RESULTS - 1;

  // Widen the freed entries to every index an outcome can name
  logic [2**ENTRY_BITS-1:0] freed;
  logic any_freed;

  assign freed = (2**ENTRY_BITS)'(entry_freed);
  assign any_freed = |entry_freed;

  // Hold the slot state (older[i][j] is set when slot j arrived before slot i)
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] parked;
  logic [SLOTS-1:0] wait_any;
  logic [ENTRY_BITS-1:0] wait_entry [SLOTS];
  logic [REQUEST_BITS-1:0] request [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  // Find the lowest free slot
  logic [SLOT_BITS-1:0] free_slot;
  logic accept;

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = SLOT_BITS'(i);
      end
    end
  end

  assign accept = llc_req_valid && llc_req_ready;

  // Find the oldest ready slot of each set half
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] ready_lower;
  logic [SLOTS-1:0] ready_upper;
  logic [SLOTS-1:0] oldest_lower;
  logic [SLOTS-1:0] oldest_upper;
  logic [SLOTS-1:0] ahead_of_upper;

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    assign ready[i] = valid[i] && !in_flight[i] && !parked[i];
    assign upper[i] = request[i][23];
    assign oldest_lower[i] = ready_lower[i] && !(|(ready_lower & older[i]));
    assign oldest_upper[i] = ready_upper[i] && !(|(ready_upper & older[i]));
    assign ahead_of_upper[i] = oldest_upper[i] && |(oldest_lower & older[i]);
  end

  assign ready_lower = ready & ~upper;
  assign ready_upper = ready & upper;

  // Choose the candidate, with half_busy on the last select only
  logic use_lower;
  logic use_upper;
  logic pick_lower;
  logic [SLOTS-1:0] pick;

  assign use_lower = |ready_lower && !half_busy[0];
  assign use_upper = |ready_upper && !half_busy[1];
  assign pick_lower = use_lower && (!use_upper || |ahead_of_upper);
  assign pick = pick_lower ? oldest_lower : use_upper ? oldest_upper : '0;

  // Select the raw request and its slot, then decode once
  logic [REQUEST_BITS-1:0] chosen;
  logic [2:0] chosen_slot;

  always_comb begin
    chosen = '0;
    chosen_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      chosen = chosen | ({REQUEST_BITS{pick[i]}} & request[i]);
      chosen_slot = chosen_slot | ({3{pick[i]}} & 3'(i));
    end
  end

  always_comb begin
    case (chosen[1:0])
      2'd1: lookup.kind = KIND_EVICT;
      2'd2: lookup.kind = KIND_DROP;
      default: lookup.kind = KIND_QUERY;
    endcase
  end

  assign lookup.core = chosen[6:2];
  assign lookup.transaction = chosen[14:7];
  assign lookup.line = chosen[50:15];
  assign lookup_valid = use_lower || use_upper;
  assign lookup_slot = chosen_slot;

  // Match the outcome to this source
  logic finish;
  logic [SLOTS-1:0] done;

  assign finish = outcome_valid && outcome_source == SOURCE_LLC;

  for (genvar i = 0; i < SLOTS; i++) begin : retire
    assign done[i] = finish && outcome == OUTCOME_DONE && outcome_slot == 3'(i);
  end

  // Count the slots free after this cycle's DONE outcomes. An accepted request
  // takes one of them, so llc_req_valid enters only the last gate before the
  // ready register.
  logic [SLOTS-1:0] free_after;
  logic one_free;
  logic two_free;

  assign free_after = ~valid | done;

  always_comb begin
    one_free = 1'b0;
    two_free = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (free_after[i]) begin
        two_free = two_free || one_free;
        one_free = 1'b1;
      end
    end
  end

  // Update the slots and the ready register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      in_flight <= '0;
      parked <= '0;
      wait_any <= '0;
      llc_req_ready <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        wait_entry[i] <= '0;
        request[i] <= '0;
        older[i] <= '0;
      end
    end else begin
      llc_req_ready <= init_done && (two_free || (one_free && !accept));

      for (int i = 0; i < SLOTS; i++) begin
        // Wake a parked slot
        if (parked[i] && (wait_any[i] ? any_freed : freed[wait_entry[i]])) begin
          parked[i] <= 1'b0;
        end

        // Issue the candidate
        if (take && pick[i]) begin
          in_flight[i] <= 1'b1;
        end

        // Apply the outcome
        if (finish && outcome_slot == 3'(i)) begin
          in_flight[i] <= 1'b0;
          case (outcome)
            OUTCOME_DONE: begin
              valid[i] <= 1'b0;
            end
            OUTCOME_PARK: begin
              parked[i] <= !freed[outcome_entry];
              wait_any[i] <= 1'b0;
              wait_entry[i] <= outcome_entry;
            end
            OUTCOME_PARK_ANY: begin
              parked[i] <= !any_freed;
              wait_any[i] <= 1'b1;
            end
            default: begin
            end
          endcase
        end

        // Take the request at the pins into the free slot, younger than every slot held
        if (accept) begin
          older[i][free_slot] <= 1'b0;
        end
        if (accept && free_slot == SLOT_BITS'(i)) begin
          valid[i] <= 1'b1;
          in_flight[i] <= 1'b0;
          parked[i] <= 1'b0;
          wait_any[i] <= 1'b0;
          request[i] <= llc_req_data[REQUEST_BITS-1:0];
          older[i] <= valid;
        end
      end
    end
  end

  // Queue results behind the east output register. The issue stage keeps at
  // most eight results held, so the queue needs one entry fewer.
  logic [63:0] queue [QUEUED];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] queued;
  logic open;
  logic queue_to_output;
  logic push_to_output;
  logic push_to_queue;
  logic [2:0] queued_next;
  logic output_next;

  assign open = !llc_res_valid || llc_res_ready;
  assign queue_to_output = open && queued != 0;
  assign push_to_output = open && queued == 0 && result_push;
  assign push_to_queue = result_push && !push_to_output;
  assign queued_next = queued + 3'(push_to_queue) - 3'(queue_to_output);
  assign output_next = open ? queued != 0 || result_push : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queued <= '0;
      llc_res_valid <= 1'b0;
      llc_res_data <= '0;
      result_free <= 4'(RESULTS);
      for (int i = 0; i < QUEUED; i++) begin
        queue[i] <= '0;
      end
    end else begin
      // Write every push at the tail, but move the pointer only for a queued one
      if (result_push) begin
        queue[write_pointer] <= result_data;
      end
      if (push_to_queue) begin
        write_pointer <= write_pointer == 3'(QUEUED - 1) ? '0 : write_pointer + 3'd1;
      end
      if (queue_to_output) begin
        read_pointer <= read_pointer == 3'(QUEUED - 1) ? '0 : read_pointer + 3'd1;
      end
      queued <= queued_next;

      // Load the output register when it is empty or being emptied
      llc_res_valid <= output_next;
      if (queue_to_output) begin
        llc_res_data <= queue[read_pointer];
      end else if (push_to_output) begin
        llc_res_data <= result_data;
      end
      result_free <= 4'(RESULTS) - 4'(queued_next) - 4'(output_next);
    end
  end

endmodule
