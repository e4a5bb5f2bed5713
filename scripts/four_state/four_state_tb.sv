// Four-state reset testbench

`timescale 1ps / 1ps

module four_state_tb;

  localparam int PERIOD_PS = 1250;
  localparam int SWEEP_CYCLES = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mesh_in_valid = 1'b0;
  logic [127:0] mesh_in_flit = '0;
  logic [2:0] mesh_out_credit = '0;
  logic llc_req_valid = 1'b0;
  logic [63:0] llc_req_data = '0;
  logic llc_res_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;

  wire [3:0] mesh_in_credit;
  wire mesh_out_valid;
  wire [127:0] mesh_out_flit;
  wire llc_req_ready;
  wire llc_res_valid;
  wire [63:0] llc_res_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;
  wire bist_done;
  wire bist_fail;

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

  always #(PERIOD_PS / 2) clk = ~clk;

  int reset_cycles = 2;
  int after_cycles = 64;
  int misses = 0;
  int sweep_end = -1;
  int cycle = 0;

  // Count the unknown bits of each output, and report each bit the first time
  localparam int CONTROL_BITS = 20;
  int unknown_cycles [CONTROL_BITS];

  function automatic string bit_name(int index);
    if (index == 0) return "mesh_out_valid";
    if (index < 5) return $sformatf("mesh_in_credit[%0d]", index - 1);
    if (index == 5) return "llc_req_ready";
    if (index == 6) return "llc_res_valid";
    if (index == 7) return "ahb_hreadyout";
    if (index == 8) return "ahb_hresp";
    if (index == 9) return "bist_done";
    if (index == 10) return "bist_fail";
    return $sformatf("scan_out[%0d]", index - 11);
  endfunction

  function automatic logic [CONTROL_BITS-1:0] control_outputs();
    return {scan_out, bist_fail, bist_done, ahb_hresp, ahb_hreadyout, llc_res_valid, llc_req_ready, mesh_in_credit, mesh_out_valid};
  endfunction

  task automatic judge(logic [CONTROL_BITS-1:0] value);
    for (int i = 0; i < CONTROL_BITS; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        misses++;
        if (unknown_cycles[i] == 0)
          $display("four_state: %s is %b in cycle %0d after reset", bit_name(i), value[i], cycle);
        unknown_cycles[i]++;
      end
    end
  endtask

  function automatic int unknown_bits(logic [127:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    $display("four_state: clk %0d ps, rst_n low for %0d cycles, every flop and memory starts X", PERIOD_PS, reset_cycles);

    // Hold reset for the given number of rising edges, then release it mid-cycle
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Judge the control outputs in every cycle after reset and the sweep
    while (sweep_end < 0 ? cycle <= SWEEP_CYCLES + 64 : cycle < sweep_end + after_cycles) begin
      judge(control_outputs());
      if (sweep_end < 0 && llc_req_ready === 1'b1) begin
        sweep_end = cycle;
        $display("four_state: llc_req_ready rose in cycle %0d after reset, so the initialisation sweep has ended", cycle);
      end
      if (cycle % 128 == 0)
        $display("four_state: cycle %0d, %0d unknown control bits so far", cycle, misses);
      cycle++;
      @(negedge clk);
    end

    // Data outputs are shown but not judged
    $display("four_state: unknown data bits at the end: mesh_out_flit %0d, llc_res_data %0d, ahb_hrdata %0d",
             unknown_bits(mesh_out_flit, 128), unknown_bits(llc_res_data, 64), unknown_bits(ahb_hrdata, 32));

    for (int i = 0; i < CONTROL_BITS; i++)
      if (unknown_cycles[i] > 0)
        $display("four_state: %s was unknown in %0d of %0d cycles", bit_name(i), unknown_cycles[i], cycle);

    if (sweep_end < 0) begin
      $display("four_state: FAIL llc_req_ready never rose within %0d cycles, so the sweep did not end", SWEEP_CYCLES + 64);
    end
    else if (misses > 0) begin
      $display("four_state: FAIL %0d unknown control output bits over %0d cycles", misses, cycle);
    end
    else begin
      $display("four_state: PASS every control output known in all %0d cycles after reset", cycle);
    end
    $finish;
  end

endmodule
