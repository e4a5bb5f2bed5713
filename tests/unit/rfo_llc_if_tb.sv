// LLC interface unit testbench

`timescale 1ns/1ps

module rfo_llc_if_tb;

  import rfo_pkg::*;

  localparam int ENTRIES = 40;
  localparam int SLOTS = 8;
  localparam int PIPELINE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init_done = 1'b0;
  logic llc_req_valid = 1'b0;
  logic [63:0] llc_req_data = '0;
  logic llc_req_ready;
  logic llc_res_valid;
  logic [63:0] llc_res_data;
  logic llc_res_ready = 1'b0;
  logic lookup_valid;
  lookup_t lookup;
  logic [2:0] lookup_slot;
  logic take = 1'b0;
  logic [1:0] half_busy = '0;
  logic outcome_valid = 1'b0;
  source_t outcome_source = SOURCE_LLC;
  logic [2:0] outcome_slot = '0;
  outcome_t outcome = OUTCOME_DONE;
  logic [ENTRY_BITS-1:0] outcome_entry = '0;
  logic [ENTRIES-1:0] entry_freed = '0;
  logic result_push = 1'b0;
  logic [63:0] result_data = '0;
  logic [3:0] result_free;

  rfo_llc_if #(
    .TRACKER_ENTRIES(ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .llc_req_valid(llc_req_valid),
    .llc_req_data(llc_req_data),
    .llc_req_ready(llc_req_ready),
    .llc_res_valid(llc_res_valid),
    .llc_res_data(llc_res_data),
    .llc_res_ready(llc_res_ready),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_slot(lookup_slot),
    .take(take),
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

  always #5 clk = ~clk;

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $finish;
  end

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d at %0t: %s", cycle, $time, what);
      end
    end
  endtask

  function automatic lookup_t decode(input logic [63:0] data);
    lookup_t fields;
    case (data[1:0])
      2'd1: fields.kind = KIND_EVICT;
      2'd2: fields.kind = KIND_DROP;
      default: fields.kind = KIND_QUERY;
    endcase
    fields.core = data[6:2];
    fields.transaction = data[14:7];
    fields.line = data[50:15];
    return fields;
  endfunction

  // Reference of the request slots
  bit used [SLOTS];
  bit flying [SLOTS];
  bit parked [SLOTS];
  bit wait_any [SLOTS];
  int wait_entry [SLOTS];
  longint age [SLOTS];
  lookup_t payload [SLOTS];
  longint arrivals = 0;
  int due_slot [int];

  // Reference of the results held, queue and output register together
  logic [63:0] results [$];
  int accepted = 0;
  bit request_taken = 0;
  int delivered = 0;

  // Traffic controls
  int request_percent = 70;
  int take_percent = 80;
  int done_percent = 60;
  int busy_percent = 15;
  int push_percent = 60;
  int ready_percent = 70;
  int free_per_mille = 30;

  function automatic int oldest_eligible();
    int best;
    best = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (used[i] && !flying[i] && !parked[i] && !half_busy[payload[i].line[8]]) begin
        if (best < 0 || age[i] < age[best]) begin
          best = i;
        end
      end
    end
    return best;
  endfunction

  function automatic int slots_held();
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++) begin
      count += int'(used[i]);
    end
    return count;
  endfunction

  function automatic int lowest_free();
    for (int i = 0; i < SLOTS; i++) begin
      if (!used[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Build a request from its fields
  function automatic logic [63:0] encode(input int opcode, input int core, input int transaction, input logic [35:0] line);
    return {13'h0, line, 8'(transaction), 5'(core), 2'(opcode)};
  endfunction

  // Run one cycle of random traffic on both sides
  task automatic step(input bit draining);
    int expected;
    int first_free;
    bit transfer;

    @(negedge clk);

    // Offer a request, and hold it until it is taken
    if (request_taken) begin
      llc_req_valid = 1'b0;
    end
    if (!llc_req_valid) begin
      llc_req_valid = !draining && $urandom_range(0, 99) < request_percent;
      llc_req_data = {$urandom, $urandom};
    end

    // Drive the outcome due now
    outcome_valid = 1'b0;
    if (due_slot.exists(cycle)) begin
      int pick;
      outcome_valid = 1'b1;
      outcome_slot = 3'(due_slot[cycle]);
      outcome_entry = 6'($urandom_range(0, ENTRIES - 1));
      pick = $urandom_range(0, 99);
      if (draining || pick < done_percent) begin
        outcome = OUTCOME_DONE;
      end else if (pick < done_percent + 15) begin
        outcome = OUTCOME_PARK;
      end else if (pick < done_percent + 25) begin
        outcome = OUTCOME_PARK_ANY;
      end else begin
        outcome = OUTCOME_REPLAY;
      end
      due_slot.delete(cycle);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_freed[e] = draining ? ($urandom_range(0, 9) == 0) : ($urandom_range(0, 999) < free_per_mille);
    end
    half_busy[0] = $urandom_range(0, 99) < busy_percent;
    half_busy[1] = $urandom_range(0, 99) < busy_percent;

    // Push results within the free count, and accept them at random
    result_push = result_free > 0 && $urandom_range(0, 99) < push_percent;
    result_data = {$urandom, $urandom};
    llc_res_ready = $urandom_range(0, 99) < ready_percent;
    #1;

    // Check the request side
    expected = oldest_eligible();
    check(llc_req_ready === (init_done && slots_held() < SLOTS), $sformatf("llc_req_ready %b with %0d slots held", llc_req_ready, slots_held()));
    check(lookup_valid === (expected >= 0), "lookup_valid");
    if (expected >= 0) begin
      check(lookup_slot === 3'(expected) && lookup === payload[expected],
            $sformatf("candidate slot %0d, expected %0d", lookup_slot, expected));
    end

    // Check the result side
    check(result_free === 4'(8 - results.size()), $sformatf("result_free %0d, expected %0d", result_free, 8 - results.size()));
    check(llc_res_valid === (results.size() > 0), "llc_res_valid");
    if (results.size() > 0) begin
      check(llc_res_data === results[0], "llc_res_data");
    end

    take = lookup_valid && $urandom_range(0, 99) < take_percent;
    #1;

    // Step the reference
    first_free = lowest_free();
    for (int i = 0; i < SLOTS; i++) begin
      if (parked[i] && (wait_any[i] ? |entry_freed : entry_freed[wait_entry[i]])) begin
        parked[i] = 0;
      end
    end
    if (take) begin
      flying[expected] = 1;
      due_slot[cycle + PIPELINE] = expected;
    end
    if (outcome_valid) begin
      flying[outcome_slot] = 0;
      case (outcome)
        OUTCOME_DONE: used[outcome_slot] = 0;
        OUTCOME_PARK: begin
          parked[outcome_slot] = !entry_freed[outcome_entry];
          wait_any[outcome_slot] = 0;
          wait_entry[outcome_slot] = outcome_entry;
        end
        OUTCOME_PARK_ANY: begin
          parked[outcome_slot] = !(|entry_freed);
          wait_any[outcome_slot] = 1;
        end
        default: begin
        end
      endcase
    end
    if (llc_req_valid && llc_req_ready) begin
      check(first_free >= 0, "request accepted with every slot held");
      first_free = first_free < 0 ? 0 : first_free;
      used[first_free] = 1;
      flying[first_free] = 0;
      parked[first_free] = 0;
      age[first_free] = arrivals++;
      payload[first_free] = decode(llc_req_data);
      accepted++;
    end
    transfer = llc_res_valid && llc_res_ready;
    if (transfer) begin
      void'(results.pop_front());
      delivered++;
    end
    if (result_push) begin
      results.push_back(result_data);
    end
    request_taken = llc_req_valid && llc_req_ready;
    cycle++;
  endtask

  // Offer a request every cycle, issue every candidate and send DONE a fixed
  // number of cycles after the issue
  task automatic sustain(input int delay, input int cycles);
    int done_at [int];
    lookup_t waiting [$];
    int accepts;
    int held;
    int peak;
    bit accepted_now;

    $display("sustained: back-to-back requests with DONE %0d cycles after issue, %0d cycles", delay, cycles);
    accepts = 0;
    held = 0;
    peak = 0;
    half_busy = '0;
    entry_freed = '0;
    result_push = 1'b0;
    for (int n = 0; n < cycles + delay + 4; n++) begin
      @(negedge clk);
      llc_req_valid = n < cycles;
      llc_req_data = encode($urandom_range(0, 3), $urandom_range(0, 23), $urandom_range(0, 255), {$urandom, $urandom});
      outcome_valid = done_at.exists(n);
      if (outcome_valid) begin
        outcome_slot = 3'(done_at[n]);
        outcome = OUTCOME_DONE;
        done_at.delete(n);
      end
      #1;

      // Check the ready register and the candidate order
      if (n < cycles) begin
        check(llc_req_ready === 1'b1, $sformatf("llc_req_ready low in back-to-back traffic with %0d slots held", held));
      end
      if (waiting.size() > 0) begin
        check(lookup_valid === 1'b1 && lookup === waiting[0], "back-to-back candidate missing or out of order");
      end else begin
        check(lookup_valid === 1'b0, "candidate with no request waiting");
      end

      // Issue the candidate and count the slots held after this cycle
      take = lookup_valid;
      if (take) begin
        done_at[n + delay] = int'(lookup_slot);
        void'(waiting.pop_front());
      end
      accepted_now = llc_req_valid && llc_req_ready;
      if (accepted_now) begin
        waiting.push_back(decode(llc_req_data));
        accepts++;
      end
      held += int'(accepted_now) - int'(outcome_valid);
      peak = held > peak ? held : peak;
      cycle++;
    end
    @(negedge clk);
    take = 1'b0;
    outcome_valid = 1'b0;
    llc_req_valid = 1'b0;
    #1;
    $display("sustained: %0d requests accepted in %0d cycles, %0d per 100 cycles, at most %0d slots held",
             accepts, cycles, accepts * 100 / cycles, peak);
    check(accepts == cycles, $sformatf("%0d requests accepted in %0d cycles", accepts, cycles));
    check(held == 0 && lookup_valid === 1'b0 && llc_req_ready === 1'b1, "slots held after the sustained run");
  endtask

  initial begin
    lookup_t expected;

    $display("reset: llc_req_ready low until init_done");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    llc_req_valid = 1'b1;
    llc_req_data = encode(0, 3, 8'h10, 36'h0_abc0_0000);
    repeat (5) begin
      @(negedge clk);
      #1;
      check(llc_req_ready === 1'b0 && lookup_valid === 1'b0 && llc_res_valid === 1'b0, "activity before init_done");
      check(result_free === 4'd8, "result_free after reset");
    end
    init_done = 1'b1;
    #1;
    check(llc_req_ready === 1'b0, "llc_req_ready in the cycle init_done rises");

    // A request accepted in cycle 0 is presented in cycle 1
    $display("latency: request accepted in cycle 0 presented in cycle 1");
    @(negedge clk);
    #1;
    check(llc_req_ready === 1'b1, "llc_req_ready not high after init_done");
    check(lookup_valid === 1'b0, "request presented in the cycle it was accepted");
    payload[0] = decode(llc_req_data);

    // Fill every slot back to back, then hold a request against llc_req_ready low.
    // Slot n takes opcode n mod 4 and set half n mod 2.
    $display("fill: %0d requests back to back, oldest presented first", SLOTS);
    for (int n = 1; n < SLOTS; n++) begin
      @(negedge clk);
      llc_req_data = encode(n % 4, n, 8'h10 + n, 36'h0_abc0_0000 | (36'(n % 2) << 8) | 36'(n));
      #1;
      check(llc_req_ready === 1'b1, $sformatf("llc_req_ready low with %0d slots held", n));
      check(lookup_valid === 1'b1 && lookup_slot === 3'd0 && lookup === payload[0],
            $sformatf("oldest slot not presented with %0d slots held", n));
      payload[n] = decode(llc_req_data);
    end
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      llc_req_data = encode(3, 23, 8'hff, 36'h0_dead_0000);
      #1;
      check(llc_req_ready === 1'b0, "llc_req_ready high with every slot held");
      check(lookup_slot === 3'd0, "older slot not first");
    end
    for (int n = 0; n < SLOTS; n++) begin
      used[n] = 1;
      flying[n] = 0;
      parked[n] = 0;
      age[n] = arrivals++;
    end
    check(payload[1].kind === KIND_EVICT && payload[2].kind === KIND_DROP && payload[3].kind === KIND_QUERY,
          "opcode decode of the directed requests");
    llc_req_valid = 1'b0;

    // Park the oldest slot, replay the next, and wake the first
    $display("outcomes: park, replay and wake of LLC requests");
    take = 1'b1;
    @(negedge clk);
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd1 && lookup === payload[1], "second slot not presented");
    @(negedge clk);
    take = 1'b0;
    outcome_valid = 1'b1;
    outcome_slot = 3'd0;
    outcome = OUTCOME_PARK;
    outcome_entry = 6'd39;
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd2, "third slot not presented while both older slots are in flight");
    @(negedge clk);
    outcome_slot = 3'd1;
    outcome = OUTCOME_REPLAY;
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd2, "parked slot presented");
    @(negedge clk);
    outcome_valid = 1'b0;
    entry_freed = ENTRIES'(1) << 39;
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd1, "replayed slot not presented ahead of younger slots");
    @(negedge clk);
    entry_freed = '0;
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd0, "woken older slot not presented first");
    half_busy[0] = 1'b1;
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd1, "busy half not skipped for the oldest slot of the other half");
    half_busy[1] = 1'b1;
    #1;
    check(lookup_valid === 1'b0, "candidate presented with both halves busy");
    half_busy = '0;
    #1;

    // Free two slots while the last free one fills: llc_req_ready stays high
    $display("ready: DONE in the cycle the last free slot fills");
    take = 1'b1;
    @(negedge clk);
    outcome_valid = 1'b1;
    outcome_slot = 3'd0;
    outcome = OUTCOME_DONE;
    #1;
    check(lookup_valid === 1'b1 && lookup_slot === 3'd1, "second slot not presented with the oldest in flight");
    check(llc_req_ready === 1'b0, "llc_req_ready before the slot is freed");
    @(negedge clk);
    take = 1'b0;
    outcome_slot = 3'd1;
    llc_req_valid = 1'b1;
    llc_req_data = encode(0, 5, 8'h20, 36'h0_abc0_0100);
    #1;
    check(llc_req_ready === 1'b1, "llc_req_ready not high in the cycle after the slot was freed");
    @(negedge clk);
    outcome_valid = 1'b0;
    llc_req_data = encode(1, 6, 8'h21, 36'h0_abc0_0000);
    #1;
    check(llc_req_ready === 1'b1, "llc_req_ready low although a DONE freed a slot as the last free slot filled");
    check(lookup_valid === 1'b1 && lookup_slot === 3'd2, "third slot not the oldest after two were freed");
    @(negedge clk);
    llc_req_data = encode(2, 7, 8'h22, 36'h0_abc0_0000);
    #1;
    check(llc_req_ready === 1'b0, "llc_req_ready high after the last free slot filled");
    @(negedge clk);
    llc_req_valid = 1'b0;
    #1;
    check(llc_req_ready === 1'b0, "llc_req_ready high with every slot held");

    // Drain in age order: slots 2 to 7, then the two refilled ones
    $display("drain: every slot issued and retired in age order");
    for (int n = 0; n < SLOTS; n++) begin
      int slot;
      slot = n < SLOTS - 2 ? n + 2 : n - (SLOTS - 2);
      check(lookup_valid === 1'b1 && int'(lookup_slot) == slot, $sformatf("drain presented slot %0d, expected %0d", lookup_slot, slot));
      if (slot == 0) begin
        expected = decode(encode(0, 5, 8'h20, 36'h0_abc0_0100));
        check(lookup === expected, "refilled slot 0 payload");
      end
      take = 1'b1;
      @(negedge clk);
      take = 1'b0;
      outcome_valid = 1'b1;
      outcome_slot = 3'(slot);
      outcome = OUTCOME_DONE;
      @(negedge clk);
      outcome_valid = 1'b0;
      #1;
      check(llc_req_ready === 1'b1, "llc_req_ready low after a DONE");
    end
    check(lookup_valid === 1'b0, "candidate left after draining");
    for (int n = 0; n < SLOTS; n++) begin
      used[n] = 0;
    end

    // A result pushed in cycle 4 is at the pins in cycle 5
    $display("latency: result pushed in cycle 4 at the pins in cycle 5");
    llc_res_ready = 1'b1;
    @(negedge clk);
    result_push = 1'b1;
    result_data = 64'hfeed_0000_0000_0001;
    #1;
    check(llc_res_valid === 1'b0, "result at the pins before its push");
    @(negedge clk);
    result_push = 1'b1;
    result_data = 64'hfeed_0000_0000_0002;
    #1;
    check(llc_res_valid === 1'b1 && llc_res_data === 64'hfeed_0000_0000_0001, "result not at the pins in the next cycle");
    check(result_free === 4'd7, "result_free with one result held");
    @(negedge clk);
    result_push = 1'b0;
    #1;
    check(llc_res_valid === 1'b1 && llc_res_data === 64'hfeed_0000_0000_0002, "back-to-back result missing");
    @(negedge clk);
    #1;
    check(llc_res_valid === 1'b0 && result_free === 4'd8, "results not drained");

    // Fill eight results against back-pressure, then drain one per cycle
    $display("results: eight held under back-pressure, then drained back to back");
    llc_res_ready = 1'b0;
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      result_push = 1'b1;
      result_data = 64'(n);
      #1;
      check(result_free === 4'(8 - n), $sformatf("result_free %0d with %0d held", result_free, n));
    end
    @(negedge clk);
    result_push = 1'b0;
    #1;
    check(result_free === 4'd0, "result_free with eight held");
    llc_res_ready = 1'b1;
    for (int n = 0; n < 8; n++) begin
      check(llc_res_valid === 1'b1 && llc_res_data === 64'(n), $sformatf("result %0d out of order", n));
      @(negedge clk);
      #1;
      check(result_free === 4'(n + 1), $sformatf("result_free %0d after %0d transfers", result_free, n + 1));
    end
    check(llc_res_valid === 1'b0, "results left over");

    // One request per cycle with DONE at the end of the pipeline, and at the
    // longest delay that eight slots still cover
    sustain(PIPELINE, 400);
    sustain(SLOTS - 2, 400);

    // Random traffic on both sides
    $display("random: 20000 cycles");
    cycle = 0;
    for (int n = 0; n < 20000; n++) begin
      step(0);
    end
    for (int n = 0; n < 2000; n++) begin
      step(1);
    end
    $display("random: %0d requests accepted, %0d results delivered", accepted, delivered);
    check(slots_held() == 0, "slots held after draining");

    if (errors == 0) begin
      $display("rfo_llc_if unit test PASS");
    end else begin
      $display("rfo_llc_if unit test FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
