// Mesh ingress unit testbench

`timescale 1ns/1ps

module rfo_mesh_in_tb;

  import rfo_pkg::*;

  localparam int ENTRIES = 40;
  localparam int RANDOM_CYCLES = 20000;
  localparam int PIPELINE = 4;
  localparam int INITIAL_CREDITS [4] = '{8, 4, 64, 8};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init_done = 1'b0;
  logic mesh_in_valid = 1'b0;
  logic [127:0] mesh_in_flit = '0;
  logic [3:0] mesh_in_credit;
  logic hint_push;
  lookup_t hint_lookup;
  logic hint_left = 1'b0;
  logic [1:0] lookup_valid;
  lookup_t lookup [2];
  logic [2:0] lookup_slot [2];
  logic [1:0] take = '0;
  logic [1:0] half_busy = '0;
  logic ack_valid;
  ack_kind_t ack_kind;
  logic [ENTRY_BITS-1:0] ack_entry;
  logic ack_take = 1'b0;
  logic outcome_valid = 1'b0;
  source_t outcome_source = SOURCE_LLC;
  logic [2:0] outcome_slot = '0;
  outcome_t outcome = OUTCOME_DONE;
  logic [ENTRY_BITS-1:0] outcome_entry = '0;
  logic [ENTRIES-1:0] entry_freed = '0;

  rfo_mesh_in #(
    .TRACKER_ENTRIES(ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .hint_push(hint_push),
    .hint_lookup(hint_lookup),
    .hint_left(hint_left),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_slot(lookup_slot),
    .take(take),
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
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Reference state of the buffers, indexed [source][slot]; source 0 snoop, 1 request
  int slots [2] = '{4, 8};
  bit used [2][8];
  bit flying [2][8];
  bit parked [2][8];
  bit wait_any [2][8];
  int wait_entry [2][8];
  longint age [2][8];
  lookup_t payload [2][8];
  longint arrivals = 0;

  // Flit sent in the previous cycle, now in the input register
  bit arriving = 0;
  logic [1:0] arriving_class;
  lookup_t arriving_lookup;
  logic [1:0] arriving_opcode;

  // The stop's credits, and hints and acks queued
  int credits [4] = '{0, 0, 0, 0};
  int pulses [4] = '{0, 0, 0, 0};
  int hints_held = 0;
  logic [7:0] acks [$];

  // Outcomes due, by cycle: valid, source, slot
  int due_source [int];
  int due_slot [int];

  // Traffic controls
  int send_percent = 60;
  int take_percent = 70;
  int done_percent = 50;
  int busy_percent = 15;
  int free_per_mille = 20;
  int leave_percent = 50;

  function automatic logic [127:0] make_flit(input logic [1:0] kind_class, input logic [3:0] opcode,
                                             input lookup_t fields);
    logic [127:0] flit;
    flit = {$urandom, $urandom, $urandom, $urandom};
    flit[1:0] = kind_class;
    flit[5:2] = opcode;
    flit[10:6] = fields.core;
    flit[18:11] = fields.transaction;
    flit[54:19] = fields.line;
    return flit;
  endfunction

  function automatic lookup_t random_fields();
    lookup_t fields;
    fields.kind = KIND_READ;
    fields.core = 5'($urandom_range(0, 23));
    fields.transaction = 8'($urandom);
    fields.line = {4'($urandom), 32'($urandom)};
    return fields;
  endfunction

  // Expected candidate of one source, from the reference state
  function automatic int oldest_eligible(input int s);
    int best;
    best = -1;
    for (int i = 0; i < slots[s]; i++) begin
      if (used[s][i] && !flying[s][i] && !parked[s][i] && !half_busy[payload[s][i].line[8]]) begin
        if (best < 0 || age[s][i] < age[s][best]) begin
          best = i;
        end
      end
    end
    return best;
  endfunction

  function automatic int lowest_free(input int s);
    for (int i = 0; i < slots[s]; i++) begin
      if (!used[s][i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Compare the presented candidates with the reference
  task automatic check_candidates();
    for (int s = 0; s < 2; s++) begin
      int expected;
      bit new_one;
      expected = oldest_eligible(s);
      new_one = expected < 0 && arriving && arriving_class == (s == 1 ? 2'd0 : 2'd1)
                && !half_busy[arriving_lookup.line[8]];
      if (expected >= 0) begin
        check(lookup_valid[s] === 1'b1, $sformatf("source %0d candidate missing", s));
        check(lookup_slot[s] === 3'(expected), $sformatf("source %0d slot %0d, expected %0d", s, lookup_slot[s], expected));
        check(lookup[s] === payload[s][expected], $sformatf("source %0d payload", s));
      end else if (new_one) begin
        check(lookup_valid[s] === 1'b1, $sformatf("source %0d arriving candidate missing", s));
        check(lookup_slot[s] === 3'(lowest_free(s)), $sformatf("source %0d arriving slot", s));
        check(lookup[s] === arriving_lookup, $sformatf("source %0d arriving payload", s));
      end else begin
        check(lookup_valid[s] === 1'b0, $sformatf("source %0d candidate not expected", s));
      end
    end
  endtask

  // Step the reference to the end of the cycle
  task automatic update_reference();
    for (int s = 0; s < 2; s++) begin
      int first_free;
      int chosen;
      first_free = lowest_free(s);
      chosen = oldest_eligible(s);
      for (int i = 0; i < slots[s]; i++) begin
        if (parked[s][i] && (wait_any[s][i] ? |entry_freed : entry_freed[wait_entry[s][i]])) begin
          parked[s][i] = 0;
        end
      end
      if (take[s]) begin
        if (chosen < 0) begin
          chosen = first_free;
          used[s][chosen] = 1;
          age[s][chosen] = arrivals++;
          payload[s][chosen] = arriving_lookup;
          parked[s][chosen] = 0;
          arriving = 0;
        end
        flying[s][chosen] = 1;
        due_source[cycle + PIPELINE] = s;
        due_slot[cycle + PIPELINE] = chosen;
      end
      if (outcome_valid && outcome_source == (s == 1 ? SOURCE_REQUEST : SOURCE_SNOOP)) begin
        flying[s][outcome_slot] = 0;
        case (outcome)
          OUTCOME_DONE: used[s][outcome_slot] = 0;
          OUTCOME_PARK: begin
            parked[s][outcome_slot] = !entry_freed[outcome_entry];
            wait_any[s][outcome_slot] = 0;
            wait_entry[s][outcome_slot] = outcome_entry;
          end
          OUTCOME_PARK_ANY: begin
            parked[s][outcome_slot] = !(|entry_freed);
            wait_any[s][outcome_slot] = 1;
          end
          default: begin
          end
        endcase
      end
      if (arriving && arriving_class == (s == 1 ? 2'd0 : 2'd1)) begin
        int slot;
        slot = first_free;
        check(slot >= 0, "buffer overflow in the reference");
        used[s][slot] = 1;
        flying[s][slot] = 0;
        parked[s][slot] = 0;
        age[s][slot] = arrivals++;
        payload[s][slot] = arriving_lookup;
      end
    end
  endtask

  // Drain, then count the credits back
  task automatic drain_and_count();
    $display("random: draining");
    for (int n = 0; n < 3000; n++) begin
      random_cycle(0, 1);
    end
    $display("random: credits held by the stop %0d %0d %0d %0d", credits[0], credits[1], credits[2], credits[3]);
    for (int c = 0; c < 4; c++) begin
      check(credits[c] == INITIAL_CREDITS[c] - (c == 2 ? hints_held : 0) - (c == 3 ? acks.size() : 0),
            $sformatf("class %0d holds %0d credits after draining", c, credits[c]));
    end
  endtask

  // Clear the reference after a reset
  task automatic clear_reference();
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 8; i++) begin
        used[s][i] = 0;
        flying[s][i] = 0;
        parked[s][i] = 0;
      end
    end
    arriving = 0;
    hints_held = 0;
    acks.delete();
    due_source.delete();
    due_slot.delete();
    for (int c = 0; c < 4; c++) begin
      credits[c] = 0;
    end
  endtask

  // Run one cycle of random traffic
  task automatic random_cycle(input bit sending, input bit draining);
    int due;
    bit send;
    logic [1:0] send_class;
    lookup_t fields;
    logic [3:0] opcode;

    @(negedge clk);

    // Drive the outcome due now
    outcome_valid = 1'b0;
    if (due_source.exists(cycle)) begin
      int pick;
      outcome_valid = 1'b1;
      outcome_source = due_source[cycle] == 1 ? SOURCE_REQUEST : SOURCE_SNOOP;
      outcome_slot = 3'(due_slot[cycle]);
      outcome_entry = 6'($urandom_range(0, ENTRIES - 1));
      pick = $urandom_range(0, 99);
      if (draining || pick < done_percent) begin
        outcome = OUTCOME_DONE;
      end else if (pick < done_percent + 20) begin
        outcome = OUTCOME_PARK;
      end else if (pick < done_percent + 30) begin
        outcome = OUTCOME_PARK_ANY;
      end else begin
        outcome = OUTCOME_REPLAY;
      end
      due_source.delete(cycle);
      due_slot.delete(cycle);
    end

    // Free entries and busy halves at random
    for (int e = 0; e < ENTRIES; e++) begin
      entry_freed[e] = draining ? ($urandom_range(0, 9) == 0) : ($urandom_range(0, 999) < free_per_mille);
    end
    half_busy[0] = $urandom_range(0, 99) < busy_percent;
    half_busy[1] = $urandom_range(0, 99) < busy_percent;

    // Send a flit of a class that has a credit
    send = 0;
    send_class = 2'($urandom_range(0, 3));
    if (sending && credits[send_class] > 0 && $urandom_range(0, 99) < send_percent) begin
      send = 1;
    end
    fields = random_fields();
    opcode = 4'($urandom);
    mesh_in_valid = send;
    mesh_in_flit = make_flit(send_class, opcode, fields);
    if (!send) begin
      mesh_in_flit[1:0] = 2'($urandom);
    end

    // Let hints leave the queue
    hint_left = hints_held > 0 && $urandom_range(0, 99) < leave_percent;

    #1;

    // Check that no credit was returned early
    for (int s = 0; s < 2; s++) begin
      int held;
      held = credits[s == 1 ? 0 : 1];
      for (int i = 0; i < slots[s]; i++) begin
        held += used[s][i];
      end
      held += arriving && arriving_class == (s == 1 ? 2'd0 : 2'd1);
      check(held <= slots[s], $sformatf("source %0d: %0d credits and slots held", s, held));
    end

    // Check the outputs of this cycle
    check_candidates();
    check(hint_push === (arriving && arriving_class == 2'd2), "hint push");
    if (arriving && arriving_class == 2'd2) begin
      check(hint_lookup.kind === KIND_HINT && hint_lookup.core === arriving_lookup.core
            && hint_lookup.transaction === arriving_lookup.transaction
            && hint_lookup.line === arriving_lookup.line, "hint fields");
    end
    if (acks.size() > 0) begin
      check(ack_valid === 1'b1 && {ack_kind, ack_entry} === acks[0], "ack head");
    end else if (arriving && arriving_class == 2'd3) begin
      check(ack_valid === 1'b1 && {ack_kind, ack_entry} === {arriving_opcode, arriving_lookup.transaction[5:0]},
            "ack bypass");
    end else begin
      check(ack_valid === 1'b0, "ack not expected");
    end

    // Take at most one candidate, as the issue stage does
    take = '0;
    if (|lookup_valid && $urandom_range(0, 99) < take_percent) begin
      if (lookup_valid == 2'b11) begin
        take[$urandom_range(0, 1)] = 1'b1;
      end else begin
        take = lookup_valid;
      end
    end
    ack_take = ack_valid && $urandom_range(0, 2) != 0;
    #1;

    // Collect credits and step the reference
    for (int c = 0; c < 4; c++) begin
      if (mesh_in_credit[c]) begin
        credits[c]++;
        pulses[c]++;
      end
    end
    update_reference();
    if (ack_take) begin
      if (acks.size() > 0) begin
        void'(acks.pop_front());
        if (arriving && arriving_class == 2'd3) begin
          acks.push_back({arriving_opcode, arriving_lookup.transaction[5:0]});
        end
      end
    end else if (arriving && arriving_class == 2'd3) begin
      acks.push_back({arriving_opcode, arriving_lookup.transaction[5:0]});
    end
    if (hint_left) begin
      hints_held--;
    end
    if (arriving && arriving_class == 2'd2) begin
      hints_held++;
    end

    // The flit sent now is in the input register next cycle
    arriving = send;
    arriving_class = send_class;
    arriving_opcode = opcode[1:0];
    arriving_lookup = fields;
    if (send_class == 2'd0) begin
      arriving_lookup.kind = opcode[0] ? KIND_STORE : KIND_READ;
    end else if (send_class == 2'd1) begin
      arriving_lookup.kind = KIND_SNOOP;
    end
    if (send) begin
      credits[send_class]--;
    end
    cycle++;
  endtask

  initial begin
    // Hold reset, then wait for the initialisation to end
    $display("reset: no credit before init_done");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) begin
      @(negedge clk);
      check(mesh_in_credit === 4'b0000, "credit before init_done");
    end

    // Return the initial credits one per class and cycle
    $display("credits: initial return after init_done");
    init_done = 1'b1;
    for (int t = 1; t <= 70; t++) begin
      @(negedge clk);
      #1;
      for (int c = 0; c < 4; c++) begin
        check(mesh_in_credit[c] === (t <= INITIAL_CREDITS[c]),
              $sformatf("initial credit class %0d in cycle %0d after init_done", c, t));
        if (mesh_in_credit[c]) begin
          credits[c]++;
        end
      end
    end

    // Present a request in the cycle after the pins, back to back
    $display("latency: eight requests back to back, each taken in the cycle after the pins");
    for (int n = 0; n < 9; n++) begin
      lookup_t fields;
      @(negedge clk);
      fields = random_fields();
      fields.line[8] = 1'(n);
      mesh_in_valid = n < 8;
      mesh_in_flit = make_flit(2'd0, 4'(n), fields);
      if (n < 8) begin
        credits[0]--;
      end
      #1;
      take = '0;
      if (n > 0) begin
        check(lookup_valid === 2'b10, $sformatf("request %0d not presented in the cycle after the pins", n - 1));
        check(lookup[1] === arriving_lookup && lookup_slot[1] === 3'(n - 1), "bypassed request fields");
        take = 2'b10;
      end
      arriving_lookup = fields;
      arriving_lookup.kind = n[0] ? KIND_STORE : KIND_READ;
      #1;
    end
    @(negedge clk);
    take = '0;
    mesh_in_valid = 1'b0;
    #1;
    check(lookup_valid === 2'b00, "no candidate while every slot is in flight");

    // Park slot 0 on entry 5, replay slot 1, park slot 2 on any entry, and
    // park slot 3 on entry 7 in the cycle that entry 7 is freed
    $display("outcomes: park, replay, park on any entry, and a wake in the outcome's cycle");
    @(negedge clk);
    outcome_valid = 1'b1;
    outcome_source = SOURCE_REQUEST;
    outcome_slot = 3'd0;
    outcome = OUTCOME_PARK;
    outcome_entry = 6'd5;
    @(negedge clk);
    outcome_slot = 3'd1;
    outcome = OUTCOME_REPLAY;
    #1;
    check(lookup_valid === 2'b00, "parked slot presented");
    @(negedge clk);
    outcome_slot = 3'd2;
    outcome = OUTCOME_PARK_ANY;
    #1;
    check(lookup_valid === 2'b10 && lookup_slot[1] === 3'd1, "replayed slot not eligible in the next cycle");
    @(negedge clk);
    outcome_slot = 3'd3;
    outcome = OUTCOME_PARK;
    outcome_entry = 6'd7;
    entry_freed = ENTRIES'(1) << 7;
    #1;
    check(lookup_valid === 2'b10 && lookup_slot[1] === 3'd1, "slot 1 expected while slot 2 is parked");
    @(negedge clk);
    outcome_valid = 1'b0;
    entry_freed = '0;
    #1;
    check(lookup_valid === 2'b10 && lookup_slot[1] === 3'd1, "slot 1 expected ahead of the woken slots");
    take = 2'b10;
    @(negedge clk);
    take = '0;
    #1;
    check(lookup_valid === 2'b10 && lookup_slot[1] === 3'd2, "slot 2 not woken by entry 7");
    take = 2'b10;
    @(negedge clk);
    take = '0;
    #1;
    check(lookup_valid === 2'b10 && lookup_slot[1] === 3'd3, "slot 3, woken in its outcome's cycle, missing");
    take = 2'b10;
    @(negedge clk);
    take = '0;
    entry_freed = ENTRIES'(1) << 5;
    #1;
    check(lookup_valid === 2'b00, "slot 0 presented before its entry was freed");
    @(negedge clk);
    entry_freed = '0;
    #1;
    check(lookup_valid === 2'b10 && lookup_slot[1] === 3'd0, "slot 0 not woken by entry 5");

    // Finish every request slot
    $display("outcomes: every slot done, credits returned");
    take = 2'b10;
    @(negedge clk);
    take = '0;
    for (int i = 0; i < 8; i++) begin
      outcome_valid = 1'b1;
      outcome_slot = 3'(i);
      outcome = OUTCOME_DONE;
      @(negedge clk);
      #1;
      if (mesh_in_credit[0]) begin
        credits[0]++;
      end
    end
    outcome_valid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      #1;
      if (mesh_in_credit[0]) begin
        credits[0]++;
      end
    end
    check(credits[0] == 8, $sformatf("request credits %0d after every slot was freed", credits[0]));

    // Run random traffic against the reference
    $display("random: %0d cycles of traffic with outcomes, wakes and busy halves", RANDOM_CYCLES);
    cycle = 0;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_cycle(1, 0);
      if (n % 5000 == 4999) begin
        $display("random: %0d cycles, credit pulses %0d %0d %0d %0d", n + 1, pulses[0], pulses[1], pulses[2], pulses[3]);
      end
    end

    drain_and_count();

    // Reset in mid-traffic, then send on the credits as they return, so
    // that credit events meet the initial return
    for (int round = 0; round < 4; round++) begin
      $display("reset: round %0d, in mid-traffic, then traffic from the first returned credit", round);
      for (int n = 0; n < 500; n++) begin
        random_cycle(1, 0);
      end
      @(negedge clk);
      rst_n = 1'b0;
      init_done = 1'b0;
      mesh_in_valid = 1'b0;
      take = '0;
      ack_take = 1'b0;
      hint_left = 1'b0;
      outcome_valid = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      clear_reference();
      repeat (5) begin
        @(negedge clk);
        #1;
        check(mesh_in_credit === 4'b0000 && lookup_valid === 2'b00 && ack_valid === 1'b0 && hint_push === 1'b0,
              "activity after reset before init_done");
      end
      init_done = 1'b1;
      send_percent = 95;
      take_percent = 95;
      done_percent = 80;
      leave_percent = 25;
      cycle = 0;
      for (int n = 0; n < 2000; n++) begin
        random_cycle(1, 0);
      end
      drain_and_count();
    end

    if (errors == 0) begin
      $display("rfo_mesh_in unit test PASS");
    end else begin
      $display("rfo_mesh_in unit test FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
