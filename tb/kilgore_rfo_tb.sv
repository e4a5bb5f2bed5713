// kilgore_rfo top-level testbench

`timescale 1ns / 1ps

module kilgore_rfo_tb;
  import rfo_tb_pkg::*;

  // Pins
  logic clk;
  logic rst_n;
  logic mesh_in_valid;
  logic [127:0] mesh_in_flit;
  logic [3:0] mesh_in_credit;
  logic mesh_out_valid;
  logic [127:0] mesh_out_flit;
  logic [2:0] mesh_out_credit;
  logic llc_req_valid;
  logic [63:0] llc_req_data;
  logic llc_req_ready;
  logic llc_res_valid;
  logic [63:0] llc_res_data;
  logic llc_res_ready;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic bist_mode;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  kilgore_rfo dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(mesh_out_credit),
    .llc_req_valid(llc_req_valid),
    .llc_req_data(llc_req_data),
    .llc_req_ready(llc_req_ready),
    .llc_res_valid(llc_res_valid),
    .llc_res_data(llc_res_data),
    .llc_res_ready(llc_res_ready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Register offsets
  localparam bit [31:0] REG_ID = 'h00;
  localparam bit [31:0] REG_CTRL = 'h04;
  localparam bit [31:0] REG_TIMEOUT = 'h08;
  localparam bit [31:0] REG_STATUS = 'h0C;
  localparam bit [31:0] REG_ECC_CORRECTED = 'h10;
  localparam bit [31:0] REG_ECC_UNCORRECTED = 'h14;
  localparam bit [31:0] REG_ECC_LOG = 'h18;
  localparam bit [31:0] REG_HINT_DROPS = 'h1C;
  localparam bit [31:0] REG_GRANTS = 'h20;
  localparam bit [31:0] REG_RELEASES = 'h24;
  localparam bit [31:0] REG_BIST_RESULT = 'h28;
  localparam bit [31:0] REG_BIST_CYCLES = 'h2C;
  localparam bit [31:0] REG_DIAG_CTRL = 'h30;
  localparam bit [31:0] REG_DIAG_DATA_LO = 'h34;
  localparam bit [31:0] REG_DIAG_DATA_HI = 'h38;
  localparam bit [31:0] ID_VALUE = 32'h52464F01;

  localparam int SWEEP_CYCLES = 512;
  localparam int LLC_SLOTS = 8;

  // A hint acts within this many cycles of its credit return at the pins
  localparam int HINT_SLACK = 8;

  // Run state
  rfo_ref_model model;
  longint tick;
  int errors;
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;

  // Reset and sweep
  bit reset_asserted;
  bit reset_seen;
  longint reset_assert_tick;
  longint reset_release_tick;
  bit init_seen;
  longint init_tick;
  longint sweep_cycles_seen;

  // West ingress
  rfo_ingress lookup_queue[$];
  rfo_ingress ack_queue[$];
  int credits[4];
  int credit_limit[4];
  longint request_credits_returned;
  rfo_op hint_fifo[$];
  int hint_credit_pulses;
  longint acks_sent;

  // Core agents
  rfo_ingress scheduled[$];
  bit hold_inval[32];
  bit hold_release[32];
  bit hold_grant[32];
  int ack_delay_min;
  int ack_delay_max;

  // West egress sink
  int dut_credits[3];
  longint return_due0[$];
  longint return_due1[$];
  longint return_due2[$];
  bit hold_egress[3];
  int egress_delay_max;
  int flits_seen[4];
  int counted_base[2];

  // East side
  rfo_op llc_queue[$];
  int llc_ready_mode;
  int llc_ready_percent;
  int results_seen;
  int llc_taken;
  int llc_answered;
  int llc_free_ticks;
  longint last_activity;
  longint result_ticks[$];

  // Unmodelled stream of LLC queries and hints, for the counter saturation run
  int quick_queries;
  int quick_hints;
  int quick_hints_out;
  longint quick_sent;
  longint quick_seen;
  longint quick_hints_sent;
  bit [35:0] quick_line;
  bit [35:0] quick_hint_line;
  bit [63:0] quick_result;

  // Lookups in flight and invariant monitors
  rfo_op outstanding[$];
  rfo_op waiting_hints[$];
  rfo_op new_grants[$];
  int txn_next[32];
  int llc_txn_next;
  bit random_fill;
  bit trace;
  bit reissue_overtaken;
  bit [23:0] touched[bit [35:0]];
  longint grant_tick[bit [35:0]];
  int grant_open[bit [35:0]];
  bit release_open[bit [35:0]];
  bit [35:0] entry_line[int];
  longint inval_tick[bit [35:0]];
  longint release_tick[bit [35:0]];
  bit [35:0] last_inval_line[int];
  longint last_ack_tick[int];
  longint release_ack_tick[bit [35:0]];
  longint inval_ack_tick[int];

  // Report and stop
  function automatic void fail(string text);
    $display("ERROR at cycle %0d: %s", tick, text);
    errors++;
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void model_fail(string text);
    $display("ERROR at cycle %0d: %s", tick, text);
    $display("%s", model.failure);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("test %s finished at cycle %0d", test_name, tick);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s finished at cycle %0d with %0d errors", test_name, tick, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clock
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench-side reset of every agent and the model
  function automatic void bench_reset();
    lookup_queue.delete();
    ack_queue.delete();
    hint_fifo.delete();
    hint_credit_pulses = 0;
    scheduled.delete();
    llc_queue.delete();
    outstanding.delete();
    waiting_hints.delete();
    new_grants.delete();
    return_due0.delete();
    return_due1.delete();
    return_due2.delete();
    touched.delete();
    grant_tick.delete();
    grant_open.delete();
    release_open.delete();
    entry_line.delete();
    inval_tick.delete();
    release_tick.delete();
    last_inval_line.delete();
    last_ack_tick.delete();
    release_ack_tick.delete();
    inval_ack_tick.delete();
    for (int c = 0; c < 4; c++)
      credits[c] = 0;
    for (int c = 0; c < 3; c++)
      dut_credits[c] = 4;
    for (int c = 0; c < 32; c++) begin
      hold_inval[c] = 0;
      hold_release[c] = 0;
      hold_grant[c] = 0;
    end
    for (int c = 0; c < 3; c++)
      hold_egress[c] = 0;
    init_seen = 0;
    llc_taken = 0;
    llc_answered = 0;
    llc_free_ticks = 0;
    quick_queries = 0;
    quick_hints = 0;
    quick_hints_out = 0;
    quick_sent = 0;
    quick_seen = 0;
    counted_base = '{flits_seen[M_GRANT], flits_seen[M_RELEASE]};
    model.reset();
  endfunction

  // Line address from set and tag
  function automatic bit [35:0] line_of(int set_index, int tag);
    return {27'(tag), 9'(set_index)};
  endfunction

  // Make and queue lookups

  function automatic rfo_op new_op(int kind, int core, bit [35:0] line);
    rfo_op op;
    int txn;
    if (kind == K_QUERY || kind == K_EVICT || kind == K_DROP) begin
      txn = llc_txn_next;
      llc_txn_next = (llc_txn_next + 1) % 256;
    end
    else begin
      txn = txn_next[core];
      txn_next[core] = (txn_next[core] + 1) % 256;
    end
    op = new(kind, core, txn, line);
    return op;
  endfunction

  function automatic rfo_op issue(int kind, int core, bit [35:0] line, longint due = 0);
    rfo_op op;
    rfo_ingress item;
    op = new_op(kind, core, line);
    if (op.source == S_LLC)
      llc_queue.push_back(op);
    else begin
      item = new(op.source == S_REQUEST ? 0 : (op.source == S_SNOOP ? 1 : 2));
      item.op = op;
      item.due = due;
      lookup_queue.push_back(item);
    end
    outstanding.push_back(op);
    return op;
  endfunction

  function automatic bit [127:0] lookup_flit(rfo_op op, int flit_class);
    bit [127:0] flit;
    flit = '0;
    if (random_fill)
      flit = {$urandom, $urandom, $urandom, $urandom};
    flit[1:0] = 2'(flit_class);
    if (flit_class == 0)
      flit[5:2] = op.kind == K_STORE ? 4'd1 : 4'd0;
    flit[10:6] = 5'(op.core);
    flit[18:11] = 8'(op.txn);
    flit[54:19] = op.line;
    return flit;
  endfunction

  function automatic bit [127:0] ack_flit(rfo_ingress item);
    bit [127:0] flit;
    flit = '0;
    if (random_fill)
      flit = {$urandom, $urandom, $urandom, $urandom};
    flit[1:0] = 2'd3;
    flit[5:2] = 4'(item.opcode);
    flit[10:6] = 5'(item.core);
    flit[18:11] = 8'(item.index);
    return flit;
  endfunction

  function automatic bit [63:0] llc_data(rfo_op op);
    bit [63:0] data;
    if (op.payload_set)
      return op.payload;
    data = '0;
    if (random_fill)
      data = {$urandom, $urandom};
    case (op.kind)
      K_QUERY: data[1:0] = $urandom_range(1) == 0 ? 2'd0 : 2'd3;
      K_EVICT: data[1:0] = 2'd1;
      default: data[1:0] = 2'd2;
    endcase
    if (op.kind == K_DROP || !random_fill)
      data[6:2] = 5'(op.kind == K_DROP ? op.core : 0);
    data[14:7] = 8'(op.txn);
    data[50:15] = op.line;
    op.payload = data;
    op.payload_set = 1;
    return data;
  endfunction

  // Core agent answers
  function automatic void schedule_ack(int opcode, int index, int core, bit [35:0] line);
    rfo_ingress item;
    item = new(3);
    item.opcode = opcode;
    item.index = index;
    item.core = core;
    item.line = line;
    item.due = tick + ack_delay_min + $urandom_range(ack_delay_max - ack_delay_min);
    scheduled.push_back(item);
  endfunction

  function automatic bit ack_held(rfo_ingress item);
    case (item.opcode)
      A_INVAL: return hold_inval[item.core];
      A_RELEASE: return hold_release[item.core];
      A_GRANT: return hold_grant[item.core];
      default: return 0;
    endcase
  endfunction

  // Outputs that reach the bench

  function automatic rfo_op find_result_op(rfo_message m);
    foreach (outstanding[i]) begin
      rfo_op op;
      op = outstanding[i];
      if (op.needs_result() && op.sent && !op.result_seen && op.kind == m.kind && op.txn == m.txn &&
          op.line == m.line && (op.kind == K_QUERY || op.kind == K_EVICT || op.core == m.core))
        return op;
    end
    return null;
  endfunction

  function automatic rfo_op find_response_op(rfo_message m);
    foreach (outstanding[i]) begin
      rfo_op op;
      op = outstanding[i];
      if (op.needs_response() && op.sent && !op.response_seen && op.core == m.core && op.txn == m.txn &&
          op.line == m.line)
        return op;
    end
    return null;
  endfunction

  // A response or result for a line whose release ack is still due
  function automatic void check_release_window(rfo_op op, string what);
    if (release_open.exists(op.line) && release_open[op.line] && op.arrival > grant_tick[op.line])
      fail($sformatf("%s for %s while the release of its line waits for its ack", what, op.text()));
  endfunction

  function automatic void take_flit(bit [127:0] flit);
    rfo_message m;
    int credit_class;
    rfo_op op;
    m = rfo_message::from_flit(flit);
    if (trace)
      $display("cycle %0d: egress %s", tick, m.text());
    credit_class = m.mclass == M_INVAL ? 0 : (m.mclass == M_RESPONSE ? 2 : 1);
    flits_seen[m.mclass]++;
    last_activity = tick;
    if (dut_credits[credit_class] <= 0)
      fail($sformatf("egress flit without credit in class %0d: %s", credit_class, m.text()));
    dut_credits[credit_class]--;
    case (credit_class)
      0: return_due0.push_back(tick + 1 + $urandom_range(egress_delay_max));
      1: return_due1.push_back(tick + 1 + $urandom_range(egress_delay_max));
      default: return_due2.push_back(tick + 1 + $urandom_range(egress_delay_max));
    endcase
    if (flit[5:2] != 0 || flit[127:63] != 0 || (m.mclass != M_GRANT && flit[62:55] != 0))
      fail($sformatf("egress flit 0x%032h has non-zero reserved bits", flit));
    case (m.mclass)
      M_INVAL: begin
        if (!touched.exists(m.line) || m.core > 23 || !touched[m.line][m.core])
          fail($sformatf("%s goes to a core that never held the line", m.text()));
        entry_line[m.entry_index] = m.line;
        inval_tick[m.line] = tick;
        last_inval_line[m.core] = m.line;
        schedule_ack(A_INVAL, m.entry_index, m.core, m.line);

        // A core with its own store miss to the line outstanding acks at once and sends the miss again
        foreach (outstanding[i])
          if (outstanding[i].kind == K_STORE && outstanding[i].core == m.core && outstanding[i].line == m.line &&
              outstanding[i].sent && !outstanding[i].response_seen) begin
            scheduled[scheduled.size() - 1].due = tick;
            outstanding[i].overtaken = 1;
          end
      end
      M_GRANT: begin
        if (!grant_open.exists(m.line))
          grant_open[m.line] = 0;
        if (grant_open[m.line] >= 1)
          fail($sformatf("%s while another pre-grant of the line is still held", m.text()));
        grant_open[m.line]++;
        grant_tick[m.line] = tick;
        entry_line[m.entry_index] = m.line;
        foreach (waiting_hints[i])
          if (waiting_hints[i].core == m.core && waiting_hints[i].txn == m.hint_txn && waiting_hints[i].line == m.line) begin
            waiting_hints[i].granted = 1;
            waiting_hints[i].grant_tick = tick;
            new_grants.push_back(waiting_hints[i]);
            waiting_hints.delete(i);
            break;
          end
        schedule_ack(A_GRANT, m.entry_index, m.core, m.line);
      end
      M_RELEASE: begin
        if (!grant_open.exists(m.line))
          grant_open[m.line] = 0;
        grant_open[m.line]--;
        release_open[m.line] = 1;
        release_tick[m.line] = tick;
        entry_line[m.entry_index] = m.line;
        schedule_ack(A_RELEASE, m.entry_index, m.core, m.line);
      end
      default: begin
        op = find_response_op(m);
        if (op == null)
          fail($sformatf("%s answers no lookup in flight", m.text()));
        else begin
          op.response_seen = 1;
          op.response_tick = tick;
          check_release_window(op, "response");
          if (op.kind == K_STORE && op.overtaken && reissue_overtaken)
            void'(issue(K_STORE, op.core, op.line));
        end
      end
    endcase
    if (!model.flit(flit, tick))
      model_fail($sformatf("egress %s disagrees with the model", m.text()));
  endfunction

  function automatic void take_result(bit [63:0] data);
    rfo_message m;
    rfo_op op;
    if (quick_seen < quick_sent) begin
      bit [63:0] expected;
      expected = quick_result;
      expected[15:8] = 8'(quick_seen);
      if (data != expected)
        fail($sformatf("LLC result 0x%016h in the query stream, expected 0x%016h", data, expected));
      quick_seen++;
      llc_answered++;
      last_activity = tick;
      return;
    end
    m = rfo_message::from_result(data);
    if (trace)
      $display("cycle %0d: LLC %s", tick, m.text());
    results_seen++;
    result_ticks.push_back(tick);
    last_activity = tick;
    if (data[63:62] != 0)
      fail($sformatf("LLC result 0x%016h has non-zero reserved bits", data));
    op = find_result_op(m);
    if (op == null)
      fail($sformatf("LLC %s answers no lookup in flight", m.text()));
    else begin
      op.result_seen = 1;
      op.result_tick = tick;
      op.result = data;
      if (op.source == S_LLC)
        llc_answered++;
      check_release_window(op, "LLC result");
      if (m.claimed) begin
        if (!grant_open.exists(m.line))
          grant_open[m.line] = 0;
        grant_open[m.line]--;
      end
    end
    if (!model.result(data, tick))
      model_fail($sformatf("LLC %s disagrees with the model", m.text()));
  endfunction

  // Pin activity, once per cycle at the falling edge
  always @(negedge clk) begin
    tick++;
    mesh_out_credit <= '0;
    if (reset_cycles_left > 0) begin
      if (!reset_asserted) begin
        reset_asserted = 1;
        reset_seen = 1;
        reset_assert_tick = tick;
        bench_reset();
      end
      rst_n <= 1'b0;
      reset_cycles_left--;
    end
    else if (reset_asserted) begin
      rst_n <= 1'b1;
      reset_asserted = 0;
      reset_release_tick = tick;
    end
    if (reset_asserted || !reset_seen) begin
      mesh_in_valid <= 1'b0;
      llc_req_valid <= 1'b0;
      llc_res_ready <= 1'b0;
      if (reset_seen && tick >= reset_assert_tick + 2 && !bist_mode)
        check_closed("in reset");
    end
    else if (!init_seen) begin
      mesh_in_valid <= 1'b0;
      llc_res_ready <= 1'b1;
      llc_req_valid <= 1'b0;
      if (llc_queue.size() > 0) begin
        llc_req_valid <= 1'b1;
        llc_req_data <= llc_data(llc_queue[0]);
      end
      if (llc_req_ready || mesh_in_credit != 0) begin
        init_seen = 1;
        init_tick = tick;
        sweep_cycles_seen = tick - reset_release_tick;
        $display("cycle %0d: ports open %0d cycles after rst_n rose", tick, sweep_cycles_seen);
        if (!llc_req_ready || mesh_in_credit != 4'hF)
          fail($sformatf("ports open unevenly: llc_req_ready %0d, credits %b", llc_req_ready, mesh_in_credit));
        if (sweep_cycles_seen < SWEEP_CYCLES || sweep_cycles_seen > SWEEP_CYCLES + 8)
          fail($sformatf("ports opened %0d cycles after rst_n rose, the sweep takes %0d", sweep_cycles_seen,
                         SWEEP_CYCLES));
        take_credits();
        step_llc_request();
      end
      else if (!bist_mode)
        check_closed("during the initialisation sweep");
    end
    else
      step();
  end

  function automatic void check_closed(string when);
    if (mesh_out_valid)
      fail($sformatf("mesh_out_valid high %s", when));
    if (llc_res_valid)
      fail($sformatf("llc_res_valid high %s", when));
    if (llc_req_ready)
      fail($sformatf("llc_req_ready high %s", when));
    if (mesh_in_credit != 0)
      fail($sformatf("ingress credit returned %s", when));
  endfunction

  function automatic void take_credits();
    for (int c = 0; c < 4; c++)
      if (mesh_in_credit[c]) begin
        credits[c]++;
        if (c == 0)
          request_credits_returned++;
        if (c == 2) begin
          hint_credit_pulses++;
          if (hint_credit_pulses > credit_limit[2]) begin
            if (quick_hints_out > 0)
              quick_hints_out--;
            else if (hint_fifo.size() == 0)
              fail("hint credit returned with no hint in the queue");
            else
              hint_fifo.pop_front().deadline = tick + HINT_SLACK;
          end
        end
        if (credits[c] > credit_limit[c])
          fail($sformatf("ingress credit overrun in class %0d: %0d held", c, credits[c]));
      end
  endfunction

  // The head request transfers at the coming edge when llc_req_ready is high
  function automatic void step_llc_request();
    if (quick_queries > 0) begin
      bit [63:0] data;
      data = '0;
      data[14:7] = 8'(quick_sent);
      data[50:15] = quick_line;
      llc_req_valid <= 1'b1;
      llc_req_data <= data;
      if (llc_req_ready) begin
        quick_queries--;
        quick_sent++;
        llc_taken++;
        last_activity = tick;
      end
    end
    else if (llc_queue.size() > 0) begin
      llc_req_valid <= 1'b1;
      llc_req_data <= llc_data(llc_queue[0]);
      if (llc_req_ready) begin
        rfo_op op;
        op = llc_queue.pop_front();
        op.arrival = tick;
        op.sent = 1;
        llc_taken++;
        if (trace)
          $display("cycle %0d: LLC request %s", tick, op.text());
        model.lookup(op);
        last_activity = tick;
      end
    end
    else
      llc_req_valid <= 1'b0;
  endfunction

  function automatic void step();
    bit ready;
    rfo_ingress item;

    // Egress flits
    if (mesh_out_valid)
      take_flit(mesh_out_flit);

    // LLC results
    case (llc_ready_mode)
      0: ready = 1;
      1: ready = $urandom_range(99) < llc_ready_percent;
      default: ready = 0;
    endcase
    llc_res_ready <= ready;
    if (llc_res_valid && ready)
      take_result(llc_res_data);

    // The request buffer has 8 slots, and a slot is freed no later than its result leaves
    if (llc_taken - llc_answered < LLC_SLOTS)
      llc_free_ticks++;
    else
      llc_free_ticks = 0;
    if (llc_free_ticks > 3 && !llc_req_ready)
      fail($sformatf("llc_req_ready low with %0d LLC requests in the block, the request buffer holds %0d",
                     llc_taken - llc_answered, LLC_SLOTS));

    step_llc_request();

    // Acks whose delay has passed
    for (int i = 0; i < scheduled.size(); i++)
      if (!ack_held(scheduled[i]) && scheduled[i].due <= tick) begin
        ack_queue.push_back(scheduled[i]);
        scheduled.delete(i);
        i--;
      end

    // One ingress flit
    mesh_in_valid <= 1'b0;
    if (ack_queue.size() > 0 && credits[3] > 0) begin
      item = ack_queue.pop_front();
      credits[3]--;
      mesh_in_valid <= 1'b1;
      mesh_in_flit <= ack_flit(item);
      acks_sent++;
      if (trace)
        $display("cycle %0d: ingress %s entry %0d from core %0d", tick, ack_name(item.opcode), item.index, item.core);
      last_activity = tick;
      last_ack_tick[item.index] = tick;
      if (item.opcode == A_RELEASE && entry_line.exists(item.index)) begin
        release_open[entry_line[item.index]] = 0;
        release_ack_tick[entry_line[item.index]] = tick;
      end
      if (item.opcode == A_INVAL)
        inval_ack_tick[item.core] = tick;
      model.ack(item.opcode, item.index, tick);
    end
    else if (lookup_queue.size() > 0 && lookup_queue[0].due <= tick && credits[lookup_queue[0].flit_class] > 0) begin
      item = lookup_queue.pop_front();
      credits[item.flit_class]--;
      mesh_in_valid <= 1'b1;
      mesh_in_flit <= lookup_flit(item.op, item.flit_class);
      item.op.arrival = tick;
      item.op.sent = 1;
      if (trace)
        $display("cycle %0d: ingress %s", tick, item.op.text());
      if (item.op.core < 24) begin
        bit [23:0] cores;
        cores = touched.exists(item.op.line) ? touched[item.op.line] : '0;
        cores[item.op.core] = 1'b1;
        touched[item.op.line] = cores;
      end
      last_activity = tick;
      if (item.op.kind == K_HINT) begin
        hint_fifo.push_back(item.op);
        waiting_hints.push_back(item.op);
      end
      model.lookup(item.op);
    end
    else if (quick_hints > 0 && credits[2] > 0) begin
      bit [127:0] flit;
      flit = '0;
      flit[1:0] = 2'd2;
      flit[10:6] = 5'(quick_hints_sent % 24);
      flit[18:11] = 8'(quick_hints_sent);
      flit[54:19] = quick_hint_line;
      credits[2]--;
      quick_hints--;
      quick_hints_out++;
      quick_hints_sent++;
      mesh_in_valid <= 1'b1;
      mesh_in_flit <= flit;
      last_activity = tick;
    end

    take_credits();

    // Egress credit returns
    if (return_due0.size() > 0 && return_due0[0] <= tick && !hold_egress[0]) begin
      void'(return_due0.pop_front());
      mesh_out_credit[0] <= 1'b1;
      dut_credits[0]++;
    end
    if (return_due1.size() > 0 && return_due1[0] <= tick && !hold_egress[1]) begin
      void'(return_due1.pop_front());
      mesh_out_credit[1] <= 1'b1;
      dut_credits[1]++;
    end
    if (return_due2.size() > 0 && return_due2[0] <= tick && !hold_egress[2]) begin
      void'(return_due2.pop_front());
      mesh_out_credit[2] <= 1'b1;
      dut_credits[2]++;
    end
  endfunction

  // Reset of the whole slice, bench included; the pin process drives rst_n
  int reset_cycles_left;

  task automatic apply_reset(int cycles);
    reset_cycles_left = cycles;
    while (reset_cycles_left > 0 || reset_asserted)
      @(posedge clk);
  endtask

  task automatic wait_init();
    longint start;
    start = tick;
    while (!init_seen) begin
      @(posedge clk);
      if (tick - start > SWEEP_CYCLES + 200) begin
        fail("the ports never opened after reset");
        finish_test();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // AHB-Lite master, zero wait states

  task automatic ahb_access(bit write, bit [31:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            input int size = 2, input int trans = 2);
    @(negedge clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'(trans);
    ahb_hwrite <= write;
    ahb_hsize <= 3'(size);
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? wdata : 32'h0;
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB access to 0x%02h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
  endtask

  task automatic ahb_read(bit [31:0] address, output bit [31:0] data);
    ahb_access(0, address, 0, data);
  endtask

  task automatic ahb_write(bit [31:0] address, bit [31:0] data);
    bit [31:0] unused;
    ahb_access(1, address, data, unused);
  endtask

  task automatic expect_register(bit [31:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF,
                                 string what = "");
    bit [31:0] value;
    ahb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%02h%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, value,
                     expected, mask));
  endtask

  // Waiting for lookups and for the block to drain

  // Wait until every ack of one core has left; return when the last one did
  task automatic wait_acks_sent(int core, output longint sent);
    bit waiting;
    waiting = 1;
    while (waiting) begin
      @(posedge clk);
      waiting = 0;
      foreach (scheduled[i])
        if (scheduled[i].core == core)
          waiting = 1;
      foreach (ack_queue[i])
        if (ack_queue[i].core == core)
          waiting = 1;
    end
    sent = inval_ack_tick.exists(core) ? inval_ack_tick[core] : -1;
  endtask

  function automatic bit bench_idle();
    if (model.ctx.timeout < 1000)
      foreach (grant_open[line])
        if (grant_open[line] > 0)
          return 0;
    if (lookup_queue.size() > 0 || ack_queue.size() > 0 || llc_queue.size() > 0)
      return 0;
    if (quick_queries > 0 || quick_hints > 0 || quick_seen < quick_sent || quick_hints_out > 0)
      return 0;
    foreach (scheduled[i])
      if (!ack_held(scheduled[i]))
        return 0;
    foreach (outstanding[i])
      if (!outstanding[i].done())
        return 0;
    return 1;
  endfunction

  function automatic void report_outstanding();
    foreach (outstanding[i])
      if (!outstanding[i].done())
        $display("  still waiting for %s (sent %0d, arrival %0d, result %0d, response %0d)", outstanding[i].text(),
                 outstanding[i].sent, outstanding[i].arrival, outstanding[i].result_seen, outstanding[i].response_seen);
    $display("  queues: lookups %0d acks %0d llc %0d scheduled %0d credits %0d %0d %0d %0d", lookup_queue.size(),
             ack_queue.size(), llc_queue.size(), scheduled.size(), credits[0], credits[1], credits[2], credits[3]);
  endfunction

  task automatic wait_op(rfo_op op, int limit = 3000);
    longint start;
    start = tick;
    while (!op.done()) begin
      @(posedge clk);
      if (tick - start > limit) begin
        fail($sformatf("%s never completed", op.text()));
        report_outstanding();
        finish_test();
      end
    end
  endtask

  task automatic wait_quiet(int limit = 6000);
    longint start;
    start = tick;
    forever begin
      @(posedge clk);
      if (bench_idle() && tick - last_activity > 40)
        break;
      if (tick - start > limit) begin
        fail("the block did not drain");
        report_outstanding();
        finish_test();
      end
    end
    for (int i = 0; i < outstanding.size(); i++)
      if (outstanding[i].done()) begin
        outstanding.delete(i);
        i--;
      end
  endtask

  // Wait until nothing is in flight, without the quiet period of settle
  task automatic wait_idle(int limit = 3000);
    longint start;
    start = tick;
    while (!bench_idle()) begin
      @(posedge clk);
      if (tick - start > limit) begin
        fail("the block did not drain");
        report_outstanding();
        finish_test();
      end
    end
    wait_cycles(8);
  endtask

  // Drain, then hold the model to an idle block
  task automatic settle(int limit = 6000);
    wait_quiet(limit);
    if (!model.sync(tick))
      model_fail("the drained block disagrees with the model");
  endtask

  task automatic check_counters(string when);
    bit [31:0] value;
    int expected;
    bit [31:0] address[3];
    string name[3];
    address = '{REG_GRANTS, REG_RELEASES, REG_HINT_DROPS};
    name = '{"GRANTS", "RELEASES", "HINT_DROPS"};
    for (int i = 0; i < 3; i++) begin
      ahb_read(address[i], value);
      if (i < 2 && value[15:0] != 16'(flits_seen[i + 1] - counted_base[i]))
        fail($sformatf("%s %s reads %0d, %0d such flits were seen", name[i], when, value[15:0],
                       flits_seen[i + 1] - counted_base[i]));
      expected = model.total(i);
      if (expected < 0)
        $display("cycle %0d: %s reads %0d, model undecided", tick, name[i], value);
      else if (value[15:0] != 16'(expected > 65535 ? 65535 : expected))
        fail($sformatf("%s %s reads %0d, model %0d", name[i], when, value[15:0], expected));
    end
  endtask

  // Tests
  `include "rfo_tests_basic.svh"
  `include "rfo_tests_protocol.svh"
  `include "rfo_tests_traffic.svh"
  `include "rfo_tests_ecc.svh"
  `include "rfo_tests_bist.svh"

  // Watchdog
  initial begin
    #1;
    watchdog_cycles = test_name == "ecc" ? 250000 : 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles)
      @(posedge clk);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    report_outstanding();
    $display("BENCH FAIL");
    $finish;
  end

  // Sequencer
  initial begin
    model = new();
    void'($value$plusargs("debug_set=%d", model.ctx.debug_set));
    tick = 0;
    errors = 0;
    seed = 1;
    credit_limit = '{8, 4, 64, 8};
    ack_delay_min = 1;
    ack_delay_max = 8;
    egress_delay_max = 3;
    llc_ready_mode = 0;
    llc_ready_percent = 70;
    random_fill = 1;
    trace = $test$plusargs("trace");
    reissue_overtaken = 0;
    results_seen = 0;
    last_activity = 0;
    request_credits_returned = 0;
    acks_sent = 0;
    llc_txn_next = 0;
    init_seen = 0;
    reset_asserted = 0;
    reset_seen = 0;
    reset_cycles_left = 0;
    reset_assert_tick = 0;
    reset_release_tick = 0;
    init_tick = 0;
    sweep_cycles_seen = 0;
    for (int c = 0; c < 32; c++)
      txn_next[c] = 0;
    for (int c = 0; c < 4; c++)
      flits_seen[c] = 0;
    rst_n = 1'b0;
    mesh_in_valid = 1'b0;
    mesh_in_flit = '0;
    mesh_out_credit = '0;
    llc_req_valid = 1'b0;
    llc_req_data = '0;
    llc_res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    bench_reset();
    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "hints": test_hints();
      "races": test_races();
      "capacity": test_capacity();
      "flow": test_flow();
      "ecc": test_ecc();
      "reset": test_reset();
      "random": test_random();
      "bist": test_bist();
      "bist_faults": test_bist_faults();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end

endmodule
