// Decode stage actions and the result stage

module rfo_resolve
  import rfo_pkg::*;
  import rfo_pipe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hint_enable,

  input  logic rd_valid,
  input  operation_t rd_op,

  input  logic [7:0] way_valid,
  input  logic [7:0] way_hit,
  input  entry_data_t way_data [8],
  input  logic [7:0] way_single,
  input  logic [7:0] way_double,
  input  logic [7:0] way_sharer,
  input  logic [7:0] way_others,
  input  logic [7:0] way_owned,
  input  logic [23:0] ages,
  input  logic [63:0] diag_word,
  input  logic [63:0] diag_wdata,

  output logic write_valid,
  output logic [2:0] write_way,
  output entry_data_t write_data,
  output logic [23:0] write_ages,
  output logic write_raw_valid,
  output logic [63:0] write_raw,

  input  logic act_valid,
  input  entry_kind_t act_kind,
  input  phase_t act_phase,
  input  logic act_cancelled,
  input  logic act_grant_acked,
  input  logic [4:0] act_owner,
  input  logic [LINE_BITS-1:0] act_line,
  input  logic [2:0] act_way,
  input  logic act_last,
  input  logic act_expired,
  input  logic [ENTRY_BITS-1:0] act_index,
  input  logic [7:0] held_ways,
  input  logic [1:0] free_valid,
  input  logic [ENTRY_BITS-1:0] free_index [2],
  input  logic hint_full,

  output logic alloc_valid,
  output entry_kind_t alloc_kind,
  output phase_t alloc_phase,
  output logic [4:0] alloc_owner,
  output logic [LINE_BITS-1:0] alloc_line,
  output logic victim_valid,
  output logic victim_first,
  output logic [LINE_BITS-1:0] victim_line,
  output logic [2:0] place_way,
  output logic update_valid,
  output logic update_free,
  output logic update_phase_valid,
  output phase_t update_phase,
  output logic update_cancel,
  output logic update_grant_ack,
  output logic update_decrement,

  output logic count_load,
  output logic [ENTRY_BITS-1:0] count_entry,
  output logic [4:0] count_value,
  output logic inval_load,
  output logic [ENTRY_BITS-1:0] inval_entry,
  output logic [CORES-1:0] inval_targets,

  output logic payload_ce,
  output logic payload_we,
  output logic [ENTRY_BITS-1:0] payload_entry,
  output logic [27:0] payload_wdata,
  // Payload bits 27:21 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] payload_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic outcome_valid,
  output source_t outcome_source,
  output logic [2:0] outcome_slot,
  (* fsm_encoding = "none" *)
  output outcome_t outcome,
  output logic [ENTRY_BITS-1:0] outcome_entry,

  output logic result_push,
  output logic [63:0] result_data,
  output logic grant_push,
  output message_t grant_message,
  output logic resp_push,
  output message_t resp_message,

  output logic reserve_result,
  output logic release_result,
  output logic reserve_response,
  output logic release_response,

  output logic ecc_corrected,
  output logic ecc_uncorrected,
  output logic [8:0] ecc_set,
  output logic [2:0] ecc_way,
  output logic hint_dropped,
  output logic grant_sent,
  output logic release_sent,
  output logic diag_done,
  output logic [63:0] diag_rdata
);

  typedef enum logic [1:0] {
    COMPLETE_NONE     = 2'd0,
    COMPLETE_GRANT    = 2'd1,
    COMPLETE_RESPONSE = 2'd2,
    COMPLETE_RESULT   = 2'd3
  } completion_t;

  // DC operation and the lines that the operation ahead touched
  logic dc_valid;
  // The tracker takes the entry index from RD, and only way bit 0 marks an eviction ack
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t dc_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ahead_same_set;
  logic ahead_line_valid;
  logic [LINE_BITS-1:0] ahead_line;
  logic ahead_victim_valid;
  logic [LINE_BITS-1:0] ahead_victim_line;
  logic ahead_freed;
  logic [7:0] ahead_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
      dc_op <= '0;
      ahead_same_set <= 1'b0;
    end else begin
      dc_valid <= rd_valid;
      dc_op <= rd_op;
      ahead_same_set <= dc_valid && (rd_op.lookup.line[SET_BITS-1:0] == dc_op.lookup.line[SET_BITS-1:0]);
    end
  end

  // DC: filter state of the line
  logic is_lookup;
  lookup_kind_t kind;
  logic [4:0] requester;
  logic [LINE_BITS-1:0] line;
  logic [TAG_BITS-1:0] tag;
  logic [CORES-1:0] requester_bit;
  logic requester_is_core;

  assign is_lookup = dc_valid && (dc_op.op == OP_LOOKUP);
  assign kind = dc_op.lookup.kind;
  assign requester = dc_op.lookup.core;
  assign line = dc_op.lookup.line;
  assign tag = line[LINE_BITS-1:SET_BITS];
  assign requester_bit = core_bit(requester);
  assign requester_is_core = requester < 5'(CORES);

  logic hit;
  logic [7:0] hit_select;
  entry_data_t hit_data;
  logic [CORES-1:0] hit_sharers;
  logic [CORES-1:0] others;
  logic is_sharer;
  logic has_others;
  logic was_owned;
  logic requester_owns;
  logic [4:0] owner_core;

  // The filter gives per-way requester flags beside the hit, so only an AND-OR follows
  // it. A hit on more than one way, which only a corrupted filter shows, merges their data.
  always_comb begin
    hit_select = lowest_way(way_hit);
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        hit_data = hit_data | way_data[w];
      end
    end
  end

  assign hit = |way_hit;
  assign hit_sharers = hit_data[56:FIELD_SHARERS];
  assign others = hit_sharers & ~requester_bit;
  assign is_sharer = |(way_hit & way_sharer);
  assign has_others = |(way_hit & way_others);
  assign was_owned = |(way_hit & way_owned);
  assign requester_owns = was_owned && is_sharer;
  assign owner_core = lowest_core(hit_sharers);

  // DC: free way, or the oldest way as victim, outside the ways that entries hold
  logic [7:0] excluded;
  logic [7:0] open_ways;
  logic have_open;
  logic no_way;
  logic victim_taken;
  logic [7:0] victim_select;
  logic [7:0] place_select;
  entry_data_t victim_data;

  assign excluded = held_ways | (ahead_same_set ? ahead_ways : 8'h00);
  assign open_ways = ~way_valid & ~excluded;
  assign have_open = |open_ways;
  assign no_way = &excluded;
  assign victim_taken = !have_open && !no_way;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic oldest;
      oldest = !excluded[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          if (!excluded[j]) begin
            if (j < i) begin
              oldest = oldest && (ages[3*i +: 3] > ages[3*j +: 3]);
            end else begin
              oldest = oldest && (ages[3*i +: 3] >= ages[3*j +: 3]);
            end
          end
        end
      end
      victim_select[i] = oldest;
    end
    place_select = have_open ? lowest_way(open_ways) : victim_select;
    victim_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_select[w]) begin
        victim_data = victim_data | way_data[w];
      end
    end
  end

  // DC: replay behind an operation that acted on the same line
  logic replay_order;

  assign replay_order = (ahead_line_valid && (line == ahead_line)) ||
                        (ahead_victim_valid && (line == ahead_victim_line));

  // DC: the action
  logic d_write;
  logic [2:0] d_write_way;
  logic [TAG_BITS-1:0] d_tag;
  logic d_owned;
  logic d_pregrant;
  logic [CORES-1:0] d_sharers;
  logic d_keep;
  logic d_raw_write;
  logic d_alloc;
  entry_kind_t d_alloc_kind;
  phase_t d_alloc_phase;
  logic [4:0] d_alloc_owner;
  logic d_victim;
  logic [2:0] d_place;
  logic d_update;
  logic d_free;
  logic d_phase_valid;
  phase_t d_phase;
  logic d_cancel;
  logic d_grant_ack;
  logic d_decrement;
  logic d_outcome_valid;
  outcome_t d_outcome;
  logic d_result;
  logic d_result_hit;
  logic d_result_owned;
  logic d_result_invalidating;
  logic d_result_claimed;
  logic d_response;
  logic d_grant;
  logic d_release;
  completion_t d_completion;
  logic d_targets_valid;
  logic [CORES-1:0] d_targets;
  logic d_targets_victim;
  logic d_payload_write;
  logic d_hint_drop;
  logic d_reserve_result;
  logic d_reserve_response;
  logic d_diag_done;
  logic d_line_touched;

  always_comb begin
    d_write = 1'b0;
    d_write_way = way_index(hit_select);
    d_tag = tag;
    d_owned = 1'b0;
    d_pregrant = 1'b0;
    d_sharers = '0;
    d_keep = 1'b0;
    d_raw_write = 1'b0;
    d_alloc = 1'b0;
    d_alloc_kind = ENTRY_HINT;
    d_alloc_phase = PHASE_COUNTING;
    d_alloc_owner = requester;
    d_victim = 1'b0;
    d_place = way_index(hit_select);
    d_update = 1'b0;
    d_free = 1'b0;
    d_phase_valid = 1'b0;
    d_phase = PHASE_COUNTING;
    d_cancel = 1'b0;
    d_grant_ack = 1'b0;
    d_decrement = 1'b0;
    d_outcome_valid = 1'b0;
    d_outcome = OUTCOME_DONE;
    d_result = 1'b0;
    d_result_hit = 1'b0;
    d_result_owned = 1'b0;
    d_result_invalidating = 1'b0;
    d_result_claimed = 1'b0;
    d_response = 1'b0;
    d_grant = 1'b0;
    d_release = 1'b0;
    d_completion = COMPLETE_NONE;
    d_targets_valid = 1'b0;
    d_targets = '0;
    d_targets_victim = 1'b0;
    d_payload_write = 1'b0;
    d_hint_drop = 1'b0;
    d_reserve_result = 1'b0;
    d_reserve_response = 1'b0;
    d_diag_done = 1'b0;
    d_line_touched = 1'b0;

    if (is_lookup) begin
      d_outcome_valid = kind != KIND_HINT;

      // Result fields as seen before this lookup
      if ((kind == KIND_QUERY) || (kind == KIND_EVICT) || (kind == KIND_DROP)) begin
        d_result_hit = hit;
        d_result_owned = was_owned;
      end else begin
        d_result_hit = hit && has_others;
        d_result_owned = was_owned && !is_sharer;
      end

      if (replay_order) begin
        d_outcome = OUTCOME_REPLAY;
        d_hint_drop = kind == KIND_HINT;
      end else if (act_valid) begin
        // The line has an entry
        d_line_touched = 1'b1;
        if (kind == KIND_HINT) begin
          d_hint_drop = 1'b1;
        end else if ((act_kind == ENTRY_HINT) && (act_phase == PHASE_COUNTING)) begin
          d_update = 1'b1;
          d_cancel = 1'b1;
          d_outcome = OUTCOME_PARK;
        end else if ((act_kind == ENTRY_HINT) && (act_phase == PHASE_GRANTED)) begin
          if ((kind == KIND_STORE) && (requester == act_owner)) begin
            // Claim
            d_write = 1'b1;
            d_write_way = act_way;
            d_owned = 1'b1;
            d_sharers = requester_bit;
            d_keep = requester_is_core;
            d_update = 1'b1;
            d_free = act_grant_acked;
            d_phase_valid = !act_grant_acked;
            d_phase = PHASE_CLOSING;
            d_result = 1'b1;
            d_result_claimed = 1'b1;
            d_response = 1'b1;
          end else begin
            d_release = 1'b1;
            d_update = 1'b1;
            d_phase_valid = 1'b1;
            d_phase = PHASE_RELEASING;
            d_outcome = OUTCOME_PARK;
          end
        end else begin
          d_outcome = OUTCOME_PARK;
        end
      end else begin
        case (kind)
          KIND_READ, KIND_STORE: begin
            if (hit) begin
              d_result = 1'b1;
              d_response = kind == KIND_STORE;
              if (kind == KIND_READ) begin
                if (!is_sharer) begin
                  d_write = 1'b1;
                  d_sharers = hit_sharers | requester_bit;
                  d_keep = 1'b1;
                end
              end else if (!requester_owns) begin
                if (has_others && !free_valid[0]) begin
                  d_result = 1'b0;
                  d_response = 1'b0;
                  d_outcome = ahead_freed ? OUTCOME_REPLAY : OUTCOME_PARK_ANY;
                end else begin
                  d_write = 1'b1;
                  d_owned = 1'b1;
                  d_sharers = requester_bit;
                  d_keep = requester_is_core;
                  if (has_others) begin
                    d_alloc = 1'b1;
                    d_alloc_kind = ENTRY_STORE;
                    d_targets_valid = 1'b1;
                    d_targets = others;
                    d_payload_write = 1'b1;
                    d_response = 1'b0;
                    d_reserve_response = 1'b1;
                    d_result_invalidating = 1'b1;
                  end
                end
              end
            end else if (no_way) begin
              d_outcome = ahead_freed ? OUTCOME_REPLAY : OUTCOME_PARK_ANY;
            end else if (victim_taken && !free_valid[0]) begin
              d_outcome = ahead_freed ? OUTCOME_REPLAY : OUTCOME_PARK_ANY;
            end else begin
              d_write = 1'b1;
              d_write_way = way_index(place_select);
              d_place = way_index(place_select);
              d_owned = kind == KIND_STORE;
              d_sharers = requester_bit;
              d_keep = requester_is_core;
              d_victim = victim_taken;
              d_targets_valid = victim_taken;
              d_targets = victim_data[56:FIELD_SHARERS];
              d_targets_victim = 1'b1;
              d_result = 1'b1;
              d_response = kind == KIND_STORE;
            end
          end

          KIND_SNOOP, KIND_EVICT: begin
            if (!hit) begin
              d_result = 1'b1;
              d_response = kind == KIND_SNOOP;
            end else if (!free_valid[0]) begin
              d_outcome = ahead_freed ? OUTCOME_REPLAY : OUTCOME_PARK_ANY;
            end else begin
              d_write = 1'b1;
              d_alloc = 1'b1;
              d_alloc_kind = (kind == KIND_SNOOP) ? ENTRY_SNOOP : ENTRY_EVICT;
              d_alloc_owner = (kind == KIND_SNOOP) ? requester : (was_owned ? owner_core : NO_OWNER);
              d_targets_valid = 1'b1;
              d_targets = hit_sharers;
              d_payload_write = 1'b1;
              d_result = kind == KIND_SNOOP;
              d_result_invalidating = 1'b1;
              d_reserve_response = kind == KIND_SNOOP;
              d_reserve_result = kind == KIND_EVICT;
            end
          end

          KIND_HINT: begin
            if (!hint_enable || hint_full || (hit && requester_owns) || !free_valid[0]) begin
              d_hint_drop = 1'b1;
            end else if (hit) begin
              d_alloc = 1'b1;
              d_payload_write = 1'b1;
              if (has_others) begin
                d_targets_valid = 1'b1;
                d_targets = others;
              end else begin
                d_alloc_phase = PHASE_GRANTED;
                d_write = 1'b1;
                d_owned = 1'b1;
                d_pregrant = 1'b1;
                d_sharers = requester_bit;
                d_keep = requester_is_core;
                d_grant = 1'b1;
              end
            end else if (no_way || (victim_taken && !free_valid[1])) begin
              d_hint_drop = 1'b1;
            end else begin
              d_alloc = 1'b1;
              d_alloc_phase = PHASE_GRANTED;
              d_payload_write = 1'b1;
              d_write = 1'b1;
              d_write_way = way_index(place_select);
              d_place = way_index(place_select);
              d_owned = 1'b1;
              d_pregrant = 1'b1;
              d_sharers = requester_bit;
              d_keep = requester_is_core;
              d_grant = 1'b1;
              d_victim = victim_taken;
              d_targets_valid = victim_taken;
              d_targets = victim_data[56:FIELD_SHARERS];
              d_targets_victim = 1'b1;
            end
          end

          KIND_DROP: begin
            d_result = 1'b1;
            if (hit && is_sharer) begin
              d_write = 1'b1;
              d_sharers = hit_sharers & ~requester_bit;
              d_keep = has_others;
            end
          end

          default: begin
            d_result = 1'b1;
          end
        endcase
        d_line_touched = d_alloc;
      end
    end else if (dc_valid) begin
      // Internal operations act on their entry by index
      d_write_way = act_way;
      d_tag = act_line[LINE_BITS-1:SET_BITS];
      d_sharers = core_bit(act_owner);
      d_keep = act_owner < 5'(CORES);
      d_line_touched = act_valid;
      case (dc_op.op)
        OP_ACK_INVALIDATION: begin
          if (act_valid && (act_phase == PHASE_COUNTING)) begin
            d_update = 1'b1;
            d_decrement = 1'b1;
            if (act_last) begin
              case (act_kind)
                ENTRY_HINT: begin
                  if (act_cancelled) begin
                    d_free = 1'b1;
                  end else begin
                    d_write = 1'b1;
                    d_owned = 1'b1;
                    d_pregrant = 1'b1;
                    d_phase_valid = 1'b1;
                    d_phase = PHASE_GRANTED;
                    d_completion = COMPLETE_GRANT;
                  end
                end
                ENTRY_STORE, ENTRY_SNOOP: begin
                  d_free = 1'b1;
                  d_completion = COMPLETE_RESPONSE;
                end
                ENTRY_EVICT: begin
                  d_free = dc_op.way[0];
                  d_decrement = dc_op.way[0];
                  d_completion = dc_op.way[0] ? COMPLETE_RESULT : COMPLETE_NONE;
                end
                default: begin
                  d_free = 1'b1;
                end
              endcase
            end
          end
        end

        OP_ACK_RELEASE: begin
          if (act_valid && (act_kind == ENTRY_HINT) && (act_phase == PHASE_RELEASING)) begin
            d_write = 1'b1;
            d_update = 1'b1;
            d_free = act_grant_acked;
            d_phase_valid = !act_grant_acked;
            d_phase = PHASE_CLOSING;
          end
        end

        OP_ACK_GRANT: begin
          if (act_valid && (act_kind == ENTRY_HINT) && (act_phase != PHASE_COUNTING) && !act_grant_acked) begin
            d_update = 1'b1;
            d_free = act_phase == PHASE_CLOSING;
            d_grant_ack = 1'b1;
          end
        end

        OP_EXPIRY: begin
          if (act_valid && (act_kind == ENTRY_HINT) && (act_phase == PHASE_GRANTED) && act_expired) begin
            d_release = 1'b1;
            d_update = 1'b1;
            d_phase_valid = 1'b1;
            d_phase = PHASE_RELEASING;
          end
        end

        OP_DIAG_READ: begin
          d_diag_done = 1'b1;
          d_line_touched = 1'b0;
        end

        OP_DIAG_WRITE: begin
          d_raw_write = 1'b1;
          d_write_way = dc_op.way;
          d_diag_done = 1'b1;
          d_line_touched = 1'b0;
        end

        default: begin
          d_line_touched = 1'b0;
        end
      endcase
    end
  end

  // Allocations as flat sums of products, because they fan out to every tracker entry
  // at the end of DC; they equal d_alloc and d_victim of the action above
  logic lookup_free;
  logic hint_allowed;
  logic take_primary;
  logic take_victim;

  assign lookup_free = is_lookup && !replay_order && !act_valid;
  assign hint_allowed = hint_enable && !hint_full && free_valid[0];
  assign take_primary = lookup_free && free_valid[0] &&
                        (((kind == KIND_STORE) && hit && !requester_owns && has_others) ||
                         (((kind == KIND_SNOOP) || (kind == KIND_EVICT)) && hit) ||
                         ((kind == KIND_HINT) && hint_allowed && !(hit && requester_owns) &&
                          (hit || (!no_way && (!victim_taken || free_valid[1])))));
  assign take_victim = lookup_free && !hit && victim_taken && free_valid[0] &&
                       ((kind == KIND_READ) || (kind == KIND_STORE) ||
                        ((kind == KIND_HINT) && hint_allowed && free_valid[1]));

  allocation_primary: assert property (@(posedge clk) disable iff (!rst_n) take_primary == d_alloc);
  allocation_victim: assert property (@(posedge clk) disable iff (!rst_n) take_victim == d_victim);

  // Filter write, with the written way made youngest
  assign write_valid = d_write;
  assign write_way = d_write_way;
  // The entry stays valid only with a sharer, known per case without reducing d_sharers
  assign write_data = entry_word(d_tag, d_owned, d_pregrant, d_sharers, d_keep);
  assign write_raw_valid = d_raw_write;
  assign write_raw = diag_wdata;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (d_write_way == 3'(w)) begin
        write_ages[3*w +: 3] = 3'd0;
      end else if (ages[3*w +: 3] == 3'd7) begin
        write_ages[3*w +: 3] = 3'd7;
      end else begin
        write_ages[3*w +: 3] = ages[3*w +: 3] + 3'd1;
      end
    end
  end

  // Tracker writes at the end of DC
  assign alloc_valid = take_primary;
  assign alloc_kind = d_alloc_kind;
  assign alloc_phase = d_alloc_phase;
  assign alloc_owner = d_alloc_owner;
  assign alloc_line = line;
  assign victim_valid = take_victim;
  assign victim_first = (kind == KIND_READ) || ((kind == KIND_STORE) && !hit);
  assign victim_line = {victim_data[TAG_BITS-1:0], line[SET_BITS-1:0]};
  assign place_way = d_place;
  assign update_valid = d_update;
  assign update_free = d_free;
  assign update_phase_valid = d_phase_valid;
  assign update_phase = d_phase;
  assign update_cancel = d_cancel;
  assign update_grant_ack = d_grant_ack;
  assign update_decrement = d_decrement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_line_valid <= 1'b0;
      ahead_line <= '0;
      ahead_victim_valid <= 1'b0;
      ahead_victim_line <= '0;
      ahead_freed <= 1'b0;
      ahead_ways <= '0;
    end else begin
      ahead_line_valid <= d_line_touched;
      ahead_line <= is_lookup ? line : act_line;
      ahead_victim_valid <= d_victim;
      ahead_victim_line <= victim_line;
      ahead_freed <= d_update && d_free;
      ahead_ways <= (d_alloc || d_victim) ? (8'(1) << d_place) : 8'h00;
    end
  end

  // RS registers
  logic [ENTRY_BITS-1:0] primary_entry;
  logic [ENTRY_BITS-1:0] round_entry;
  logic [63:0] d_result_data;
  logic ecc_any_double;
  logic [7:0] ecc_select;

  assign primary_entry = free_index[0];
  assign round_entry = (d_targets_victim && d_alloc) ? free_index[1] : free_index[0];
  assign ecc_any_double = |way_double;
  assign ecc_select = ecc_any_double ? lowest_way(way_double) : lowest_way(way_single);

  always_comb begin
    d_result_data = '0;
    d_result_data[2:0] = kind;
    if ((kind != KIND_QUERY) && (kind != KIND_EVICT)) begin
      d_result_data[7:3] = requester;
    end
    d_result_data[15:8] = dc_op.lookup.transaction;
    d_result_data[51:16] = line;
    d_result_data[52] = d_result_hit;
    d_result_data[53] = d_result_owned;
    d_result_data[58:54] = d_result_owned ? owner_core : 5'd0;
    d_result_data[59] = d_result_invalidating;
    d_result_data[60] = d_result_claimed;
    d_result_data[61] = ecc_any_double;
  end

  logic rs_result;
  logic [63:0] rs_result_data;
  logic rs_grant;
  logic rs_release;
  logic rs_response;
  completion_t rs_completion;
  logic [ENTRY_BITS-1:0] rs_entry;
  logic [4:0] rs_core;
  logic [7:0] rs_transaction;
  logic [LINE_BITS-1:0] rs_line;
  logic rs_targets_valid;
  logic [ENTRY_BITS-1:0] rs_targets_entry;
  logic [CORES-1:0] rs_targets;
  logic rs_reserve_result;
  logic rs_reserve_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_result <= 1'b0;
      rs_result_data <= '0;
      rs_grant <= 1'b0;
      rs_release <= 1'b0;
      rs_response <= 1'b0;
      rs_completion <= COMPLETE_NONE;
      rs_entry <= '0;
      rs_core <= '0;
      rs_transaction <= '0;
      rs_line <= '0;
      rs_targets_valid <= 1'b0;
      rs_targets_entry <= '0;
      rs_targets <= '0;
      rs_reserve_result <= 1'b0;
      rs_reserve_response <= 1'b0;
      outcome_valid <= 1'b0;
      outcome_source <= SOURCE_LLC;
      outcome_slot <= '0;
      outcome <= OUTCOME_DONE;
      outcome_entry <= '0;
      payload_ce <= 1'b0;
      payload_we <= 1'b0;
      payload_entry <= '0;
      payload_wdata <= '0;
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
      ecc_set <= '0;
      ecc_way <= '0;
      hint_dropped <= 1'b0;
      diag_done <= 1'b0;
      diag_rdata <= '0;
    end else begin
      rs_result <= d_result && (d_outcome == OUTCOME_DONE);
      rs_result_data <= d_result_data;
      rs_grant <= d_grant;
      rs_release <= d_release;
      rs_response <= d_response && (d_outcome == OUTCOME_DONE);
      rs_completion <= d_completion;
      rs_entry <= d_grant ? primary_entry : act_index;
      rs_core <= is_lookup && !d_release ? requester : act_owner;
      rs_transaction <= dc_op.lookup.transaction;
      rs_line <= is_lookup ? line : act_line;
      rs_targets_valid <= d_targets_valid;
      rs_targets_entry <= round_entry;
      rs_targets <= d_targets;
      rs_reserve_result <= d_reserve_result;
      rs_reserve_response <= d_reserve_response;

      outcome_valid <= d_outcome_valid;
      outcome_source <= dc_op.source;
      outcome_slot <= dc_op.slot;
      outcome <= d_outcome;
      outcome_entry <= act_index;

      payload_ce <= d_payload_write || (d_completion != COMPLETE_NONE);
      payload_we <= d_payload_write;
      payload_entry <= d_payload_write ? primary_entry : act_index;
      payload_wdata <= {7'd0, dc_op.lookup.transaction, requester, dc_op.lookup.transaction};

      ecc_corrected <= is_lookup && (|way_single);
      ecc_uncorrected <= is_lookup && ecc_any_double;
      ecc_set <= line[SET_BITS-1:0];
      ecc_way <= way_index(ecc_select);
      hint_dropped <= is_lookup && d_hint_drop;
      diag_done <= d_diag_done;
      diag_rdata <= diag_word;
    end
  end

  // RS: ack count and pending invalidations of a new round
  always_comb begin
    count_value = '0;
    for (int i = 0; i < CORES; i++) begin
      count_value = count_value + 5'(rs_targets[i]);
    end
  end

  assign count_load = rs_targets_valid;
  assign count_entry = rs_targets_entry;
  assign inval_load = rs_targets_valid;
  assign inval_entry = rs_targets_entry;
  assign inval_targets = rs_targets;
  assign reserve_result = rs_reserve_result;
  assign reserve_response = rs_reserve_response;

  // RS plus one: messages, completed with the payload read
  logic c5_grant;
  logic c5_release;
  logic c5_response;
  completion_t c5_completion;
  logic [ENTRY_BITS-1:0] c5_entry;
  logic [4:0] c5_core;
  logic [7:0] c5_transaction;
  logic [LINE_BITS-1:0] c5_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_grant <= 1'b0;
      c5_release <= 1'b0;
      c5_response <= 1'b0;
      c5_completion <= COMPLETE_NONE;
      c5_entry <= '0;
      c5_core <= '0;
      c5_transaction <= '0;
      c5_line <= '0;
    end else begin
      c5_grant <= rs_grant;
      c5_release <= rs_release;
      c5_response <= rs_response;
      c5_completion <= rs_completion;
      c5_entry <= rs_entry;
      c5_core <= rs_core;
      c5_transaction <= rs_transaction;
      c5_line <= rs_line;
    end
  end

  logic c5_completion_grant;
  logic c5_completion_response;
  logic c5_completion_result;

  assign c5_completion_grant = c5_completion == COMPLETE_GRANT;
  assign c5_completion_response = c5_completion == COMPLETE_RESPONSE;
  assign c5_completion_result = c5_completion == COMPLETE_RESULT;

  always_comb begin
    grant_push = c5_grant || c5_release || c5_completion_grant;
    grant_message.kind = c5_release ? EGRESS_RELEASE : EGRESS_GRANT;
    grant_message.core = c5_core;
    grant_message.transaction = 8'(c5_entry);
    grant_message.line = c5_line;
    grant_message.hint_transaction = c5_release ? 8'd0 :
                                     (c5_completion_grant ? payload_rdata[7:0] : c5_transaction);

    resp_push = c5_response || c5_completion_response;
    resp_message.kind = EGRESS_RESPONSE;
    resp_message.core = c5_completion_response ? payload_rdata[12:8] : c5_core;
    resp_message.transaction = c5_completion_response ? payload_rdata[20:13] : c5_transaction;
    resp_message.line = c5_line;
    resp_message.hint_transaction = '0;

    result_push = rs_result || c5_completion_result;
    result_data = rs_result_data;
    if (c5_completion_result) begin
      result_data = '0;
      result_data[2:0] = KIND_EVICT;
      result_data[15:8] = payload_rdata[20:13];
      result_data[51:16] = c5_line;
      result_data[52] = 1'b1;
      result_data[53] = c5_core != NO_OWNER;
      result_data[58:54] = (c5_core != NO_OWNER) ? c5_core : 5'd0;
      result_data[59] = 1'b1;
    end
  end

  assign release_result = c5_completion_result;
  assign release_response = c5_completion_response;
  assign grant_sent = c5_grant || c5_completion_grant;
  assign release_sent = c5_release;

endmodule
