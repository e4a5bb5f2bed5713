// Issue stage: operation selection, hazards and room

module rfo_issue
  import rfo_pkg::*;
  import rfo_pipe_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [1:0] half_busy,

  input  logic llc_valid,
  input  lookup_t llc_lookup,
  input  logic [2:0] llc_slot,
  output logic llc_take,
  input  logic [1:0] mesh_valid,
  input  lookup_t mesh_lookup [2],
  input  logic [2:0] mesh_slot [2],
  output logic [1:0] mesh_take,
  input  logic hint_valid,
  input  lookup_t hint_lookup,
  output logic hint_take,

  input  logic ack_valid,
  input  ack_kind_t ack_kind,
  input  logic [ENTRY_BITS-1:0] ack_entry,
  output logic ack_take,
  input  logic [LINE_BITS-1:0] entry_line [TRACKER_ENTRIES],
  input  logic [TRACKER_ENTRIES-1:0] entry_evict,

  input  logic [TRACKER_ENTRIES-1:0] expiry_pending,
  input  logic expiry_any,
  output logic [TRACKER_ENTRIES-1:0] expiry_take,

  input  logic diag_request,
  input  logic diag_write,
  input  logic [8:0] diag_set,
  input  logic [2:0] diag_way,

  input  logic [3:0] result_free,
  input  logic [3:0] resp_free,
  input  logic [3:0] grant_free,
  input  logic reserve_result,
  input  logic release_result,
  input  logic reserve_response,
  input  logic release_response,

  output logic [1:0] read_half,
  output logic [7:0] read_row,
  output logic [7:0] read_ways,
  output logic read_replacement,

  output logic rd_valid,
  output operation_t rd_op
);

  localparam int T = TRACKER_ENTRIES;

  // Staged ack, its entry's set read from the tracker a cycle early
  logic staged_valid;
  ack_kind_t staged_kind;
  logic [ENTRY_BITS-1:0] staged_entry;
  logic [8:0] staged_set;
  logic staged_evict;

  logic diag_pending;
  logic diag_pending_write;
  logic [8:0] diag_pending_set;
  logic [2:0] diag_pending_way;

  logic [1:0] drain;
  logic evict_block;
  logic room_lookup;
  logic room_internal;

  logic go;
  logic ack_ok;
  logic expiry_ok;
  logic diag_ok;
  logic issue_ack;
  logic issue_expiry;
  logic issue_diag;
  logic internal_issue;
  logic lookup_allowed;
  logic [3:0] source_ok;
  logic [3:0] source_select;
  logic issue_lookup;
  lookup_t selected_lookup;
  logic [2:0] selected_slot;
  source_t selected_source;

  logic [T-1:0] expiry_first;
  logic [ENTRY_BITS-1:0] expiry_entry;

  logic [1:0] stage_result;
  logic [2:0] stage_response;
  logic [2:0] stage_grant;
  logic dc_valid;

  assign go = init_done;

  // Internal operations, acks first
  assign ack_ok = staged_valid && room_internal &&
                  ((staged_kind == ACK_GRANT) || !half_busy[staged_set[8]]);
  assign expiry_ok = expiry_any && room_internal;
  assign diag_ok = diag_pending && !rd_valid && !dc_valid && !half_busy[diag_pending_set[8]];

  assign issue_ack = go && ack_ok;
  assign issue_expiry = go && expiry_ok && !ack_ok;
  assign issue_diag = go && diag_ok && !ack_ok && !expiry_ok;
  assign internal_issue = issue_ack || issue_expiry || issue_diag;

  // Lookup sources in rotation: LLC, snoop, request, hint
  assign lookup_allowed = go && room_lookup && !diag_pending && (drain == '0) && !internal_issue;
  assign source_ok[SOURCE_LLC] = llc_valid && !evict_block;
  assign source_ok[SOURCE_SNOOP] = mesh_valid[0] && !evict_block;
  assign source_ok[SOURCE_REQUEST] = mesh_valid[1] && !evict_block;
  assign source_ok[SOURCE_HINT] = hint_valid;

  // Sources ahead of each one in the rotation, kept decoded so that a source is
  // selected two gates after the candidates are valid
  logic [3:0] ahead [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        ahead[s] <= 4'((1 << s) - 1);
      end
    end else if (issue_lookup) begin
      for (int s = 0; s < 4; s++) begin
        for (int other = 0; other < 4; other++) begin
          ahead[s][other] <= ((other - int'(selected_source) - 1) & 3) < ((s - int'(selected_source) - 1) & 3);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      source_select[s] = source_ok[s] && !(|(source_ok & ahead[s])) && lookup_allowed;
    end
  end

  assign issue_lookup = |source_select;
  assign llc_take = source_select[SOURCE_LLC];
  assign mesh_take = {source_select[SOURCE_REQUEST], source_select[SOURCE_SNOOP]};
  assign hint_take = source_select[SOURCE_HINT];

  always_comb begin
    selected_lookup = '0;
    selected_slot = '0;
    selected_source = SOURCE_LLC;
    if (source_select[SOURCE_LLC]) begin
      selected_lookup = selected_lookup | llc_lookup;
      selected_slot = selected_slot | llc_slot;
    end
    if (source_select[SOURCE_SNOOP]) begin
      selected_lookup = selected_lookup | mesh_lookup[0];
      selected_slot = selected_slot | mesh_slot[0];
      selected_source = SOURCE_SNOOP;
    end
    if (source_select[SOURCE_REQUEST]) begin
      selected_lookup = selected_lookup | mesh_lookup[1];
      selected_slot = selected_slot | mesh_slot[1];
      selected_source = SOURCE_REQUEST;
    end
    if (source_select[SOURCE_HINT]) begin
      selected_lookup = selected_lookup | hint_lookup;
      selected_source = SOURCE_HINT;
    end
  end

  // Filter read through the collar multiplexers
  logic ack_reads;

  assign ack_reads = issue_ack && (staged_kind != ACK_GRANT);

  // Lookups and internal operations never issue together, so each term stands alone in an OR
  logic diag_reads;

  assign diag_reads = issue_diag && !diag_pending_write;

  logic [8:0] candidate_set [4];

  assign candidate_set[SOURCE_LLC] = llc_lookup.line[8:0];
  assign candidate_set[SOURCE_SNOOP] = mesh_lookup[0].line[8:0];
  assign candidate_set[SOURCE_REQUEST] = mesh_lookup[1].line[8:0];
  assign candidate_set[SOURCE_HINT] = hint_lookup.line[8:0];

  always_comb begin
    read_half = '0;
    read_row = '0;
    for (int s = 0; s < 4; s++) begin
      read_half = read_half | ({candidate_set[s][8], !candidate_set[s][8]} & {2{source_select[s]}});
      read_row = read_row | (candidate_set[s][7:0] & {8{source_select[s]}});
    end
    read_half = read_half | ({staged_set[8], !staged_set[8]} & {2{ack_reads}}) |
                ({diag_pending_set[8], !diag_pending_set[8]} & {2{diag_reads}});
    read_row = read_row | (staged_set[7:0] & {8{ack_reads}}) | (diag_pending_set[7:0] & {8{diag_reads}});
    read_ways = {8{issue_lookup}} | ((8'(1) << diag_pending_way) & {8{diag_reads}});
    read_replacement = issue_lookup || ack_reads;
  end

  // Lowest expired entry
  always_comb begin
    logic [T-1:0] seen;
    seen = expiry_pending;
    for (int d = 1; d < T; d = d * 2) begin
      logic [T-1:0] next_seen;
      for (int i = 0; i < T; i++) begin
        next_seen[i] = (i >= d) ? (seen[i] | seen[i-d]) : seen[i];
      end
      seen = next_seen;
    end
    expiry_first = expiry_pending & ~{seen[T-2:0], 1'b0};
    expiry_entry = entry_index(64'(expiry_first));
  end

  assign expiry_take = expiry_first & {T{issue_expiry}};

  // Stage the next ack, with its entry's set; an index beyond the tracker reads as zero
  logic [8:0] ack_set;
  logic ack_evict;

  always_comb begin
    ack_set = '0;
    ack_evict = 1'b0;
    for (int e = 0; e < T; e++) begin
      if (ack_entry == ENTRY_BITS'(e)) begin
        ack_set = ack_set | entry_line[e][SET_BITS-1:0];
        ack_evict = ack_evict | entry_evict[e];
      end
    end
  end

  logic stage_free;

  assign stage_free = !staged_valid || issue_ack;
  assign ack_take = go && ack_valid && stage_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_kind <= ACK_INVALIDATION;
      staged_entry <= '0;
      staged_set <= '0;
      staged_evict <= 1'b0;
    end else if (ack_take) begin
      staged_valid <= ack_kind != ACK_NONE;
      staged_kind <= ack_kind;
      staged_entry <= ack_entry;
      staged_set <= ack_set;
      staged_evict <= ack_evict;
    end else if (issue_ack) begin
      staged_valid <= 1'b0;
    end
  end

  // Hold a diagnostic request until the pipeline has drained for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_pending <= 1'b0;
      diag_pending_write <= 1'b0;
      diag_pending_set <= '0;
      diag_pending_way <= '0;
    end else if (diag_request && !diag_pending) begin
      diag_pending <= 1'b1;
      diag_pending_write <= diag_write;
      diag_pending_set <= diag_set;
      diag_pending_way <= diag_way;
    end else if (issue_diag) begin
      diag_pending <= 1'b0;
    end
  end

  // Keep lookups out for two cycles after a diagnostic access, so that none needs its write forwarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (issue_diag) begin
      drain <= 2'd2;
    end else if (drain != '0) begin
      drain <= drain - 2'd1;
    end
  end

  // An eviction's last ack sends its result from RS plus one, so the next cycle issues no lookup with a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_block <= 1'b0;
    end else begin
      evict_block <= issue_ack && (staged_kind == ACK_INVALIDATION) && staged_evict;
    end
  end

  // LK register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_op <= '0;
    end else begin
      rd_valid <= issue_lookup || internal_issue;
      rd_op <= '0;
      if (issue_lookup) begin
        rd_op.op <= OP_LOOKUP;
        rd_op.source <= selected_source;
        rd_op.slot <= selected_slot;
        rd_op.lookup <= selected_lookup;
      end else if (issue_ack) begin
        case (staged_kind)
          ACK_RELEASE: rd_op.op <= OP_ACK_RELEASE;
          ACK_GRANT: rd_op.op <= OP_ACK_GRANT;
          default: rd_op.op <= OP_ACK_INVALIDATION;
        endcase
        rd_op.lookup.line <= LINE_BITS'(staged_set);
        rd_op.entry <= staged_entry;
        rd_op.way <= {2'b00, staged_evict};
      end else if (issue_expiry) begin
        rd_op.op <= OP_EXPIRY;
        rd_op.entry <= expiry_entry;
      end else if (issue_diag) begin
        rd_op.op <= diag_pending_write ? OP_DIAG_WRITE : OP_DIAG_READ;
        rd_op.lookup.line <= LINE_BITS'(diag_pending_set);
        rd_op.way <= diag_pending_way;
      end
    end
  end

  // Messages each stage may still queue, for the room check at issue
  logic rd_result;
  logic rd_response;
  logic rd_grant;

  assign rd_result = rd_valid && (rd_op.op == OP_LOOKUP) && (rd_op.lookup.kind != KIND_HINT);
  assign rd_response = rd_valid && (rd_op.op == OP_LOOKUP) &&
                       ((rd_op.lookup.kind == KIND_STORE) || (rd_op.lookup.kind == KIND_SNOOP));
  assign rd_grant = rd_valid && ((rd_op.op == OP_LOOKUP) || (rd_op.op == OP_ACK_INVALIDATION) ||
                                 (rd_op.op == OP_EXPIRY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_result <= '0;
      stage_response <= '0;
      stage_grant <= '0;
      dc_valid <= 1'b0;
    end else begin
      stage_result <= {stage_result[0], rd_result};
      stage_response <= {stage_response[1:0], rd_response};
      stage_grant <= {stage_grant[1:0], rd_grant};
      dc_valid <= rd_valid;
    end
  end

  // Room at issue, one cycle ahead: two places for the operations of this cycle and the next
  logic [3:0] reserved_result;
  logic [3:0] reserved_response;
  logic [4:0] need_result;
  logic [4:0] need_response;
  logic [4:0] need_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_result <= '0;
      reserved_response <= '0;
    end else begin
      reserved_result <= reserved_result + 4'(reserve_result) - 4'(release_result);
      reserved_response <= reserved_response + 4'(reserve_response) - 4'(release_response);
    end
  end

  // Results leave in RS, so result_free already counts the stage after it
  assign need_result = 5'd2 + 5'(rd_result) + 5'(stage_result[0]) + 5'(stage_result[1]) +
                       5'(reserved_result) + 5'(reserve_result);
  assign need_response = 5'd2 + 5'(rd_response) + 5'(stage_response[0]) + 5'(stage_response[1]) +
                         5'(stage_response[2]) + 5'(reserved_response) + 5'(reserve_response);
  assign need_grant = 5'd2 + 5'(rd_grant) + 5'(stage_grant[0]) + 5'(stage_grant[1]) + 5'(stage_grant[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_lookup <= 1'b0;
      room_internal <= 1'b0;
    end else begin
      room_internal <= 5'(grant_free) >= need_grant;
      room_lookup <= (5'(result_free) >= need_result) && (5'(resp_free) >= need_response) &&
                     (5'(grant_free) >= need_grant);
    end
  end

endmodule
