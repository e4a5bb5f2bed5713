// kilgore_rfo top

module kilgore_rfo
  import rfo_pkg::*;
  import rfo_pipe_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic clk,
  input  logic rst_n,

  input  logic mesh_in_valid,
  input  logic [127:0] mesh_in_flit,
  output logic [3:0] mesh_in_credit,
  output logic mesh_out_valid,
  output logic [127:0] mesh_out_flit,
  input  logic [2:0] mesh_out_credit,

  input  logic llc_req_valid,
  input  logic [63:0] llc_req_data,
  output logic llc_req_ready,
  output logic llc_res_valid,
  output logic [63:0] llc_res_data,
  input  logic llc_res_ready,

  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic scan_en,
  input  logic test_mode,
  // Chains are stitched after placement and only then use scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail
);

  localparam int T = TRACKER_ENTRIES;

  // Register the reset pin once
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // Memory BIST
  logic [1:0] bist_run;
  logic [15:0] bist_bus;
  logic [19:0] macro_fail;
  logic [19:0] bist_fail_vector;
  logic [15:0] bist_cycles;
  logic [17:0] filter_fail;
  logic hint_queue_fail;
  logic payload_fail;

  assign macro_fail = {payload_fail, hint_queue_fail, filter_fail};

  rfo_mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_run(bist_run),
    .bist_bus(bist_bus),
    .macro_fail(macro_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .fail_vector(bist_fail_vector),
    .bist_cycles(bist_cycles)
  );

  // Unit interconnect
  logic init_done;
  logic [1:0] half_busy;

  logic hint_push;
  lookup_t hint_push_lookup;
  logic hint_left;
  logic hint_valid;
  lookup_t hint_lookup;
  logic hint_take;

  logic [1:0] mesh_valid;
  lookup_t mesh_lookup [2];
  logic [2:0] mesh_slot [2];
  logic [1:0] mesh_take;

  logic llc_valid;
  lookup_t llc_lookup;
  logic [2:0] llc_slot;
  logic llc_take;

  logic ack_valid;
  ack_kind_t ack_kind;
  logic [ENTRY_BITS-1:0] ack_entry;
  logic ack_take;

  logic outcome_valid;
  source_t outcome_source;
  logic [2:0] outcome_slot;
  outcome_t outcome;
  logic [ENTRY_BITS-1:0] outcome_entry;

  logic result_push;
  logic [63:0] result_data;
  logic [3:0] result_free;
  logic inv_valid;
  message_t inv_message;
  logic inv_ready;
  logic grant_push;
  message_t grant_message;
  logic resp_push;
  message_t resp_message;
  logic [3:0] grant_free;
  logic [3:0] resp_free;

  logic cfg_hint_enable;
  logic [15:0] cfg_timeout;
  logic ecc_corrected;
  logic ecc_uncorrected;
  logic [8:0] ecc_set;
  logic [2:0] ecc_way;
  logic hint_dropped;
  logic grant_sent;
  logic release_sent;
  logic diag_request;
  logic diag_write;
  logic [8:0] diag_set;
  logic [2:0] diag_way;
  logic [63:0] diag_wdata;
  logic diag_done;
  logic [63:0] diag_rdata;

  logic [1:0] read_half;
  logic [7:0] read_row;
  logic [7:0] read_ways;
  logic read_replacement;
  logic rd_valid;
  operation_t rd_op;

  logic [7:0] way_valid;
  logic [7:0] way_hit;
  entry_data_t way_data [8];
  logic [7:0] way_single;
  logic [7:0] way_double;
  logic [7:0] way_sharer;
  logic [7:0] way_others;
  logic [7:0] way_owned;
  logic [23:0] ages;
  logic [63:0] diag_word;
  logic write_valid;
  logic [2:0] write_way;
  entry_data_t write_data;
  logic [23:0] write_ages;
  logic write_raw_valid;
  logic [63:0] write_raw;

  logic act_valid;
  entry_kind_t act_kind;
  phase_t act_phase;
  logic act_cancelled;
  logic act_grant_acked;
  logic [4:0] act_owner;
  logic [LINE_BITS-1:0] act_line;
  logic [2:0] act_way;
  logic act_last;
  logic act_expired;
  logic [ENTRY_BITS-1:0] act_index;
  logic [7:0] held_ways;
  logic [1:0] free_valid;
  logic [ENTRY_BITS-1:0] free_index [2];
  logic hint_full;

  logic alloc_valid;
  entry_kind_t alloc_kind;
  phase_t alloc_phase;
  logic [4:0] alloc_owner;
  logic [LINE_BITS-1:0] alloc_line;
  logic victim_valid;
  logic victim_first;
  logic [LINE_BITS-1:0] victim_line;
  logic [2:0] place_way;
  logic update_valid;
  logic update_free;
  logic update_phase_valid;
  phase_t update_phase;
  logic update_cancel;
  logic update_grant_ack;
  logic update_decrement;
  logic count_load;
  logic [ENTRY_BITS-1:0] count_entry;
  logic [4:0] count_value;
  logic inval_load;
  logic [ENTRY_BITS-1:0] inval_entry;
  logic [CORES-1:0] inval_targets;

  logic payload_ce;
  logic payload_we;
  logic [ENTRY_BITS-1:0] payload_entry;
  logic [27:0] payload_wdata;
  logic [27:0] payload_rdata;

  logic [T-1:0] expiry_pending;
  logic expiry_any;
  logic [T-1:0] expiry_take;
  logic [LINE_BITS-1:0] entry_line [T];
  logic [T-1:0] entry_evict;
  logic [T-1:0] entry_freed;

  logic reserve_result;
  logic release_result;
  logic reserve_response;
  logic release_response;

  // West edge
  rfo_mesh_in #(.TRACKER_ENTRIES(T)) u_mesh_in (
    .clk(clk),
    .rst_n(reset_n),
    .init_done(init_done),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .hint_push(hint_push),
    .hint_lookup(hint_push_lookup),
    .hint_left(hint_left),
    .lookup_valid(mesh_valid),
    .lookup(mesh_lookup),
    .lookup_slot(mesh_slot),
    .take(mesh_take),
    .half_busy(half_busy),
    .ack_valid(ack_valid),
    .ack_kind(ack_kind),
    .ack_entry(ack_entry),
    .ack_take(ack_take),
    .outcome_valid(outcome_valid),
    .outcome_source(outcome_source),
    .outcome_slot(outcome_slot),
    .outcome(outcome),
    .outcome_entry(outcome_entry),
    .entry_freed(entry_freed)
  );

  rfo_hint_queue u_hint_queue (
    .clk(clk),
    .rst_n(reset_n),
    .push(hint_push),
    .push_lookup(hint_push_lookup),
    .lookup_valid(hint_valid),
    .lookup(hint_lookup),
    .take(hint_take),
    .half_busy(half_busy),
    .hint_left(hint_left),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run[1]),
    .bist_bus(bist_bus),
    .bist_fail(hint_queue_fail)
  );

  rfo_mesh_out u_mesh_out (
    .clk(clk),
    .rst_n(reset_n),
    .mesh_out_credit(mesh_out_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .inv_valid(inv_valid),
    .inv_message(inv_message),
    .inv_ready(inv_ready),
    .grant_push(grant_push),
    .grant_message(grant_message),
    .resp_push(resp_push),
    .resp_message(resp_message),
    .grant_free(grant_free),
    .resp_free(resp_free)
  );

  // East edge
  rfo_llc_if #(.TRACKER_ENTRIES(T)) u_llc_if (
    .clk(clk),
    .rst_n(reset_n),
    .init_done(init_done),
    .llc_req_valid(llc_req_valid),
    .llc_req_data(llc_req_data),
    .llc_req_ready(llc_req_ready),
    .llc_res_valid(llc_res_valid),
    .llc_res_data(llc_res_data),
    .llc_res_ready(llc_res_ready),
    .lookup_valid(llc_valid),
    .lookup(llc_lookup),
    .lookup_slot(llc_slot),
    .take(llc_take),
    .half_busy(half_busy),
    .outcome_valid(outcome_valid),
    .outcome_source(outcome_source),
    .outcome_slot(outcome_slot),
    .outcome(outcome),
    .outcome_entry(outcome_entry),
    .entry_freed(entry_freed),
    .result_push(result_push),
    .result_data(result_data),
    .result_free(result_free)
  );

  // South edge
  rfo_regs u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_hint_enable(cfg_hint_enable),
    .cfg_timeout(cfg_timeout),
    .init_done(init_done),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_set(ecc_set),
    .ecc_way(ecc_way),
    .hint_dropped(hint_dropped),
    .grant_sent(grant_sent),
    .release_sent(release_sent),
    .diag_request(diag_request),
    .diag_write(diag_write),
    .diag_set(diag_set),
    .diag_way(diag_way),
    .diag_wdata(diag_wdata),
    .diag_done(diag_done),
    .diag_rdata(diag_rdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_vector(bist_fail_vector),
    .bist_cycles(bist_cycles)
  );

  // Pipeline
  rfo_issue #(.TRACKER_ENTRIES(T)) u_issue (
    .clk(clk),
    .rst_n(reset_n),
    .init_done(init_done),
    .half_busy(half_busy),
    .llc_valid(llc_valid),
    .llc_lookup(llc_lookup),
    .llc_slot(llc_slot),
    .llc_take(llc_take),
    .mesh_valid(mesh_valid),
    .mesh_lookup(mesh_lookup),
    .mesh_slot(mesh_slot),
    .mesh_take(mesh_take),
    .hint_valid(hint_valid),
    .hint_lookup(hint_lookup),
    .hint_take(hint_take),
    .ack_valid(ack_valid),
    .ack_kind(ack_kind),
    .ack_entry(ack_entry),
    .ack_take(ack_take),
    .entry_line(entry_line),
    .entry_evict(entry_evict),
    .expiry_pending(expiry_pending),
    .expiry_any(expiry_any),
    .expiry_take(expiry_take),
    .diag_request(diag_request),
    .diag_write(diag_write),
    .diag_set(diag_set),
    .diag_way(diag_way),
    .result_free(result_free),
    .resp_free(resp_free),
    .grant_free(grant_free),
    .reserve_result(reserve_result),
    .release_result(release_result),
    .reserve_response(reserve_response),
    .release_response(release_response),
    .read_half(read_half),
    .read_row(read_row),
    .read_ways(read_ways),
    .read_replacement(read_replacement),
    .rd_valid(rd_valid),
    .rd_op(rd_op)
  );

  rfo_filter u_filter (
    .clk(clk),
    .rst_n(reset_n),
    .init_done(init_done),
    .half_busy(half_busy),
    .read_half(read_half),
    .read_row(read_row),
    .read_ways(read_ways),
    .read_replacement(read_replacement),
    .rd_line(rd_op.lookup.line),
    .rd_core(rd_op.lookup.core),
    .rd_way(rd_op.way),
    .way_valid(way_valid),
    .way_hit(way_hit),
    .way_data(way_data),
    .way_single(way_single),
    .way_double(way_double),
    .way_sharer(way_sharer),
    .way_others(way_others),
    .way_owned(way_owned),
    .ages(ages),
    .diag_word(diag_word),
    .write_valid(write_valid),
    .write_way(write_way),
    .write_data(write_data),
    .write_ages(write_ages),
    .write_raw_valid(write_raw_valid),
    .write_raw(write_raw),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run),
    .bist_bus(bist_bus),
    .bist_fail(filter_fail)
  );

  rfo_tracker #(.TRACKER_ENTRIES(T)) u_tracker (
    .clk(clk),
    .rst_n(reset_n),
    .rd_lookup(rd_op.op == OP_LOOKUP),
    .rd_line(rd_op.lookup.line),
    .rd_entry(rd_op.entry),
    .act_valid(act_valid),
    .act_kind(act_kind),
    .act_phase(act_phase),
    .act_cancelled(act_cancelled),
    .act_grant_acked(act_grant_acked),
    .act_owner(act_owner),
    .act_line(act_line),
    .act_way(act_way),
    .act_last(act_last),
    .act_expired(act_expired),
    .act_index(act_index),
    .held_ways(held_ways),
    .free_valid(free_valid),
    .free_index(free_index),
    .hint_full(hint_full),
    .alloc_valid(alloc_valid),
    .alloc_kind(alloc_kind),
    .alloc_phase(alloc_phase),
    .alloc_owner(alloc_owner),
    .alloc_line(alloc_line),
    .victim_valid(victim_valid),
    .victim_first(victim_first),
    .victim_line(victim_line),
    .place_way(place_way),
    .update_valid(update_valid),
    .update_free(update_free),
    .update_phase_valid(update_phase_valid),
    .update_phase(update_phase),
    .update_cancel(update_cancel),
    .update_grant_ack(update_grant_ack),
    .update_decrement(update_decrement),
    .count_load(count_load),
    .count_entry(count_entry),
    .count_value(count_value),
    .timeout(cfg_timeout),
    .expiry_pending(expiry_pending),
    .expiry_any(expiry_any),
    .expiry_take(expiry_take),
    .entry_line(entry_line),
    .entry_evict(entry_evict),
    .entry_freed(entry_freed),
    .payload_ce(payload_ce),
    .payload_we(payload_we),
    .payload_entry(payload_entry),
    .payload_wdata(payload_wdata),
    .payload_rdata(payload_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run[0]),
    .bist_bus(bist_bus),
    .bist_fail(payload_fail)
  );

  rfo_resolve u_resolve (
    .clk(clk),
    .rst_n(reset_n),
    .hint_enable(cfg_hint_enable),
    .rd_valid(rd_valid),
    .rd_op(rd_op),
    .way_valid(way_valid),
    .way_hit(way_hit),
    .way_data(way_data),
    .way_single(way_single),
    .way_double(way_double),
    .way_sharer(way_sharer),
    .way_others(way_others),
    .way_owned(way_owned),
    .ages(ages),
    .diag_word(diag_word),
    .diag_wdata(diag_wdata),
    .write_valid(write_valid),
    .write_way(write_way),
    .write_data(write_data),
    .write_ages(write_ages),
    .write_raw_valid(write_raw_valid),
    .write_raw(write_raw),
    .act_valid(act_valid),
    .act_kind(act_kind),
    .act_phase(act_phase),
    .act_cancelled(act_cancelled),
    .act_grant_acked(act_grant_acked),
    .act_owner(act_owner),
    .act_line(act_line),
    .act_way(act_way),
    .act_last(act_last),
    .act_expired(act_expired),
    .act_index(act_index),
    .held_ways(held_ways),
    .free_valid(free_valid),
    .free_index(free_index),
    .hint_full(hint_full),
    .alloc_valid(alloc_valid),
    .alloc_kind(alloc_kind),
    .alloc_phase(alloc_phase),
    .alloc_owner(alloc_owner),
    .alloc_line(alloc_line),
    .victim_valid(victim_valid),
    .victim_first(victim_first),
    .victim_line(victim_line),
    .place_way(place_way),
    .update_valid(update_valid),
    .update_free(update_free),
    .update_phase_valid(update_phase_valid),
    .update_phase(update_phase),
    .update_cancel(update_cancel),
    .update_grant_ack(update_grant_ack),
    .update_decrement(update_decrement),
    .count_load(count_load),
    .count_entry(count_entry),
    .count_value(count_value),
    .inval_load(inval_load),
    .inval_entry(inval_entry),
    .inval_targets(inval_targets),
    .payload_ce(payload_ce),
    .payload_we(payload_we),
    .payload_entry(payload_entry),
    .payload_wdata(payload_wdata),
    .payload_rdata(payload_rdata),
    .outcome_valid(outcome_valid),
    .outcome_source(outcome_source),
    .outcome_slot(outcome_slot),
    .outcome(outcome),
    .outcome_entry(outcome_entry),
    .result_push(result_push),
    .result_data(result_data),
    .grant_push(grant_push),
    .grant_message(grant_message),
    .resp_push(resp_push),
    .resp_message(resp_message),
    .reserve_result(reserve_result),
    .release_result(release_result),
    .reserve_response(reserve_response),
    .release_response(release_response),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_set(ecc_set),
    .ecc_way(ecc_way),
    .hint_dropped(hint_dropped),
    .grant_sent(grant_sent),
    .release_sent(release_sent),
    .diag_done(diag_done),
    .diag_rdata(diag_rdata)
  );

  rfo_inval #(.TRACKER_ENTRIES(T)) u_inval (
    .clk(clk),
    .rst_n(reset_n),
    .load(inval_load),
    .load_entry(inval_entry),
    .load_targets(inval_targets),
    .entry_line(entry_line),
    .inv_valid(inv_valid),
    .inv_message(inv_message),
    .inv_ready(inv_ready)
  );

endmodule
