// Memory BIST collar

// Keep each collar a module of its own in synthesis. Flattened, the registers of
// every collar take the same bus and are merged into one set far from the macros.
(* keep_hierarchy *)
module rfo_mbist_collar #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_run,
  input  logic [15:0] bist_bus,
  input  logic [BITS-1:0] read_data,
  output logic macro_ce,
  output logic macro_we,
  output logic [$clog2(WORDS)-1:0] macro_addr,
  output logic [BITS-1:0] macro_wdata,
  output logic fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  // Pattern k sets bit i to bit k-1 of i, so six of them separate every pair of bits
  function automatic logic [BITS-1:0] background(input logic [2:0] pattern);
    logic [5:0] index;
    for (int i = 0; i < BITS; i++) begin
      index = 6'(i);
      if (pattern == 3'd0 || pattern == 3'd7)
        background[i] = 1'b0;
      else
        background[i] = index[pattern - 3'd1];
    end
  endfunction

  logic row_in_range;
  logic [2:0] write_pattern;
  logic write_invert;
  logic read_check;
  logic clear;
  logic [2:0] expect_pattern;
  logic expect_invert;
  logic expect_check;
  logic [BITS-1:0] write_background;
  logic [BITS-1:0] expect_background;
  logic [BITS-1:0] expected;
  logic mismatch;

  // Drop rows beyond a short macro
  if (ADDR_BITS < 8) begin : g_short
    assign row_in_range = bist_bus[9:2+ADDR_BITS] == '0;
  end
  else begin : g_full
    assign row_in_range = 1'b1;
  end

  // Register the bus beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      macro_addr <= '0;
      write_pattern <= 3'd0;
      write_invert <= 1'b0;
      read_check <= 1'b0;
      clear <= 1'b0;
    end
    else begin
      macro_ce <= bist_run & bist_bus[0] & row_in_range;
      macro_we <= bist_bus[1];
      macro_addr <= bist_bus[2 +: ADDR_BITS];
      write_pattern <= bist_bus[12:10];
      write_invert <= bist_bus[13];
      read_check <= bist_bus[14];
      clear <= bist_bus[15];
    end
  end

  // Line the expected word up with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_pattern <= 3'd0;
      expect_invert <= 1'b0;
      expect_check <= 1'b0;
    end
    else begin
      expect_pattern <= write_pattern;
      expect_invert <= write_invert;
      expect_check <= macro_ce & ~macro_we & read_check;
    end
  end

  // Expand the backgrounds locally
  assign write_background = background(write_pattern);
  assign expect_background = background(expect_pattern);

  assign macro_wdata = write_background ^ {BITS{write_invert}};
  assign expected = expect_background ^ {BITS{expect_invert}};
  assign mismatch = |(read_data ^ expected);

  // Keep a sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      fail <= 1'b0;
    else if (expect_check && mismatch)
      fail <= 1'b1;
  end

endmodule
