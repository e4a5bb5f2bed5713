// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int PERIOD_PS = 10000;
  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 8192;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire [3:0] mesh_in_credit;
  wire mesh_out_valid;
  wire [127:0] mesh_out_flit;
  wire llc_req_ready;
  wire llc_res_valid;
  wire [63:0] llc_res_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire bist_done;
  wire bist_fail;

  // Shift mode: scan_en and test_mode high, bist_mode low, functional inputs idle
  kilgore_rfo dut (
    .clk(clk),
    .rst_n(1'b1),
    .mesh_in_valid(1'b0),
    .mesh_in_flit(128'd0),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(3'd0),
    .llc_req_valid(1'b0),
    .llc_req_data(64'd0),
    .llc_req_ready(llc_req_ready),
    .llc_res_valid(llc_res_valid),
    .llc_res_data(llc_res_data),
    .llc_res_ready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  int length [CHAINS];
  int invert [CHAINS];
  logic sent [CHAINS][MOST_CYCLES];
  int random_checked [CHAINS];
  int flush_checked [CHAINS];
  int wrong [CHAINS];
  logic [31:0] state [CHAINS];
  int seed = 1;
  int margin = 64;
  int longest = 0;
  int phase_cycles;
  int total_cycles;
  int reported = 0;
  int failures = 0;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("margin=%d", margin));
    for (int i = 0; i < CHAINS; i++) begin
      string name;
      int value;
      value = -1;
      name = $sformatf("length_%0d=%%d", i);
      void'($value$plusargs(name, value));
      length[i] = value;
      value = -1;
      name = $sformatf("invert_%0d=%%d", i);
      void'($value$plusargs(name, value));
      invert[i] = value;
      if (length[i] < 1 || invert[i] < 0 || invert[i] > 1) begin
        $display("scan_shift: FAIL chain %0d has no length or inversion given", i);
        $finish;
      end
      if (length[i] > longest)
        longest = length[i];
      state[i] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (i + 1);
    end
    phase_cycles = longest + margin;
    total_cycles = 2 * phase_cycles;
    if (total_cycles >= MOST_CYCLES) begin
      $display("scan_shift: FAIL chains of %0d flops need more than %0d cycles", longest, MOST_CYCLES);
      $finish;
    end
    $display("scan_shift: shift period %0d ps, %0d cycles of a pseudo-random pattern (seed %0d), then %0d cycles of 0011",
             PERIOD_PS, phase_cycles, seed, phase_cycles);

    // Before each edge: compare scan_out with the bit sent one chain length
    // earlier, then present the next bit on scan_in
    for (int cycle = 1; cycle <= total_cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle > length[i]) begin
          expected = sent[i][cycle - length[i]] ^ invert[i][0];
          if (cycle - length[i] <= phase_cycles)
            random_checked[i]++;
          else
            flush_checked[i]++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            if (reported < 16) begin
              reported++;
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            end
          end
        end
        if (cycle <= phase_cycles) begin
          state[i] = state[i] ^ (state[i] << 13);
          state[i] = state[i] ^ (state[i] >> 17);
          state[i] = state[i] ^ (state[i] << 5);
          sent[i][cycle] = state[i][0];
        end
        else begin
          sent[i][cycle] = (cycle - phase_cycles - 1) % 4 >= 2;
        end
        scan_in[i] = sent[i][cycle];
      end
      if (cycle % 512 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, total_cycles);
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %0d: %0d flops, %s, %0d random and %0d flush bits compared, %0d wrong",
               i, length[i], invert[i] ? "inverting" : "not inverting", random_checked[i], flush_checked[i], wrong[i]);
      if (wrong[i] > 0 || flush_checked[i] < margin)
        failures++;
    end
    if (failures > 0)
      $display("scan_shift: FAIL %0d of %0d chains did not shift as traced", failures, CHAINS);
    else
      $display("scan_shift: PASS all %0d chains shifted the pattern and the 0011 flush", CHAINS);
    $finish;
  end

endmodule
