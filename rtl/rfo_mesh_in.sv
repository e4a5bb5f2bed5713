// Mesh ingress

module rfo_mesh_in import rfo_pkg::*; #(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic mesh_in_valid,
  // Opcode bits 5:4 and flit bits 127:55 carry nothing for this block.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] mesh_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] mesh_in_credit,
  output logic hint_push,
  output lookup_t hint_lookup,
  input  logic hint_left,
  output logic [1:0] lookup_valid,
  output lookup_t lookup [2],
  output logic [2:0] lookup_slot [2],
  input  logic [1:0] take,
  input  logic [1:0] half_busy,
  output logic ack_valid,
  output ack_kind_t ack_kind,
  output logic [ENTRY_BITS-1:0] ack_entry,
  input  logic ack_take,
  input  logic outcome_valid,
  input  source_t outcome_source,
  input  logic [2:0] outcome_slot,
  input  outcome_t outcome,
  input  logic [ENTRY_BITS-1:0] outcome_entry,
  input  logic [TRACKER_ENTRIES-1:0] entry_freed
);

  localparam logic [1:0] CLASS_REQUEST = 2'd0;
  localparam logic [1:0] CLASS_SNOOP = 2'd1;
  localparam logic [1:0] CLASS_HINT = 2'd2;
  localparam logic [1:0] CLASS_ACK = 2'd3;

  // Register the flit at the pins
  logic flit_valid;
  logic [1:0] flit_class;
  logic [1:0] flit_opcode;
  logic [4:0] flit_core;
  logic [7:0] flit_transaction;
  logic [LINE_BITS-1:0] flit_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_class <= '0;
      flit_opcode <= '0;
      flit_core <= '0;
      flit_transaction <= '0;
      flit_line <= '0;
    end else begin
      flit_valid <= mesh_in_valid;
      flit_class <= mesh_in_flit[1:0];
      flit_opcode <= mesh_in_flit[3:2];
      flit_core <= mesh_in_flit[10:6];
      flit_transaction <= mesh_in_flit[18:11];
      flit_line <= mesh_in_flit[54:19];
    end
  end

  // Decode the class
  logic request_arrives;
  logic snoop_arrives;
  logic ack_arrives;

  assign request_arrives = flit_valid && flit_class == CLASS_REQUEST;
  assign snoop_arrives = flit_valid && flit_class == CLASS_SNOOP;
  assign hint_push = flit_valid && flit_class == CLASS_HINT;
  assign ack_arrives = flit_valid && flit_class == CLASS_ACK;

  // Build the lookups
  lookup_t request_lookup;
  lookup_t snoop_lookup;

  assign request_lookup.kind = flit_opcode[0] ? KIND_STORE : KIND_READ;
  assign request_lookup.core = flit_core;
  assign request_lookup.transaction = flit_transaction;
  assign request_lookup.line = flit_line;

  assign snoop_lookup.kind = KIND_SNOOP;
  assign snoop_lookup.core = flit_core;
  assign snoop_lookup.transaction = flit_transaction;
  assign snoop_lookup.line = flit_line;

  assign hint_lookup.kind = KIND_HINT;
  assign hint_lookup.core = flit_core;
  assign hint_lookup.transaction = flit_transaction;
  assign hint_lookup.line = flit_line;

  // Widen the freed entries to every index an outcome can name
  logic [2**ENTRY_BITS-1:0] freed;
  logic any_freed;

  assign freed = (2**ENTRY_BITS)'(entry_freed);
  assign any_freed = |entry_freed;

  // Buffer requests and snoops
  logic [1:0] slot_done;

  for (genvar s = 0; s < 2; s++) begin : buffer
    localparam int SLOTS = s == 1 ? 8 : 4;
    localparam int SLOT_BITS = $clog2(SLOTS);
    localparam source_t SOURCE = s == 1 ? SOURCE_REQUEST : SOURCE_SNOOP;

    logic arrives;
    lookup_t incoming;

    assign arrives = s == 1 ? request_arrives : snoop_arrives;
    assign incoming = s == 1 ? request_lookup : snoop_lookup;

    // Hold the slot state (older[i][j] is set when slot j arrived before slot i)
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0] in_flight;
    logic [SLOTS-1:0] parked;
    logic [SLOTS-1:0] wait_any;
    logic [ENTRY_BITS-1:0] wait_entry [SLOTS];
    lookup_t payload [SLOTS];
    logic [SLOTS-1:0] older [SLOTS];

    // Find the lowest free slot
    logic [SLOT_BITS-1:0] free_slot;

    always_comb begin
      free_slot = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (!valid[i]) begin
          free_slot = SLOT_BITS'(i);
        end
      end
    end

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
      assign upper[i] = payload[i].line[8];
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
    logic pick_upper;
    logic pick_new;
    logic [SLOTS-1:0] pick;

    assign use_lower = |ready_lower && !half_busy[0];
    assign use_upper = |ready_upper && !half_busy[1];
    assign pick_lower = use_lower && (!use_upper || |ahead_of_upper);
    assign pick_upper = use_upper && !pick_lower;
    assign pick_new = arrives && !use_lower && !use_upper && !half_busy[incoming.line[8]];
    assign pick = pick_lower ? oldest_lower : pick_upper ? oldest_upper : '0;

    // Select the candidate's payload
    logic [$bits(lookup_t)-1:0] candidate;
    logic [2:0] candidate_slot;

    always_comb begin
      candidate = pick_new ? incoming : '0;
      candidate_slot = pick_new ? 3'(free_slot) : '0;
      for (int i = 0; i < SLOTS; i++) begin
        candidate = candidate | ({$bits(lookup_t){pick[i]}} & payload[i]);
        candidate_slot = candidate_slot | ({3{pick[i]}} & 3'(i));
      end
    end

    assign lookup_valid[s] = pick_lower || pick_upper || pick_new;
    assign lookup[s] = lookup_t'(candidate);
    assign lookup_slot[s] = candidate_slot;

    // Match the outcome to this source
    logic finish;

    assign finish = outcome_valid && outcome_source == SOURCE;
    assign slot_done[s] = finish && outcome == OUTCOME_DONE;

    // Update the slots
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        in_flight <= '0;
        parked <= '0;
        wait_any <= '0;
        for (int i = 0; i < SLOTS; i++) begin
          wait_entry[i] <= '0;
          payload[i] <= '0;
          older[i] <= '0;
        end
      end else begin
        for (int i = 0; i < SLOTS; i++) begin
          // Wake a parked slot
          if (parked[i] && (wait_any[i] ? any_freed : freed[wait_entry[i]])) begin
            parked[i] <= 1'b0;
          end

          // Issue the candidate
          if (take[s] && pick[i]) begin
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

          // Fill the free slot, younger than every slot held
          if (arrives) begin
            older[i][free_slot] <= 1'b0;
          end
          if (arrives && free_slot == SLOT_BITS'(i)) begin
            valid[i] <= 1'b1;
            in_flight[i] <= take[s] && pick_new;
            parked[i] <= 1'b0;
            wait_any[i] <= 1'b0;
            payload[i] <= incoming;
            older[i] <= valid;
          end
        end
      end
    end
  end

  // Queue the acks, presenting an ack that finds the queue empty at once
  logic [7:0] ack_store [8];
  logic [2:0] ack_read;
  logic [2:0] ack_write;
  logic [3:0] ack_count;
  logic ack_empty;
  logic [7:0] ack_head;
  logic ack_keep;
  logic ack_pop;

  assign ack_empty = ack_count == 0;
  assign ack_head = ack_empty ? {flit_opcode, flit_transaction[5:0]} : ack_store[ack_read];
  assign ack_valid = !ack_empty || ack_arrives;
  assign ack_kind = ack_kind_t'(ack_head[7:6]);
  assign ack_entry = ack_head[5:0];
  assign ack_keep = ack_arrives && !(ack_empty && ack_take);
  assign ack_pop = ack_take && !ack_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_read <= '0;
      ack_write <= '0;
      ack_count <= '0;
      for (int i = 0; i < 8; i++) begin
        ack_store[i] <= '0;
      end
    end else begin
      if (ack_arrives) begin
        ack_store[ack_write] <= {flit_opcode, flit_transaction[5:0]};
      end
      if (ack_keep) begin
        ack_write <= ack_write + 3'd1;
      end
      if (ack_pop) begin
        ack_read <= ack_read + 3'd1;
      end
      ack_count <= ack_count + 4'(ack_keep) - 4'(ack_pop);
    end
  end

  // Start the credit return when initialisation ends
  logic started;
  logic seed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= started || init_done;
    end
  end

  assign seed = init_done && !started;

  // Return credits, one per class and cycle, keeping a count of those owed
  logic [3:0] credit_event;

  assign credit_event = {ack_take, hint_left, slot_done[0], slot_done[1]};

  for (genvar c = 0; c < 4; c++) begin : credit
    localparam int INITIAL = c == 2 ? 64 : c == 1 ? 4 : 8;
    localparam int WIDTH = $clog2(INITIAL + 1);

    logic [WIDTH-1:0] owed;
    logic [WIDTH-1:0] total;
    logic pulse;

    assign total = owed + WIDTH'(credit_event[c]) + (seed ? WIDTH'(INITIAL) : '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
        pulse <= 1'b0;
      end else begin
        owed <= total - WIDTH'(total != 0);
        pulse <= total != 0;
      end
    end

    assign mesh_in_credit[c] = pulse;
  end

endmodule
