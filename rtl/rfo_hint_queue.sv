// Hint queue

module rfo_hint_queue import rfo_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  // The kind of a pushed hint is always KIND_HINT.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t push_lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic lookup_valid,
  output lookup_t lookup,
  input  logic take,
  input  logic [1:0] half_busy,
  output logic hint_left,
  input  logic test_mode,
  input  logic bist_mode,
  input  logic bist_run,
  input  logic [15:0] bist_bus,
  output logic bist_fail
);

  localparam int HINT_BITS = 5 + 8 + LINE_BITS;

  // Write every hint to the macro in arrival order. The read pointer also
  // passes over the hints that went straight to the prefetch buffer.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] stored;
  logic read;
  logic [63:0] write_word;
  // Bits above the hint are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {{(64 - HINT_BITS){1'b0}}, push_lookup.core, push_lookup.transaction, push_lookup.line};

  rfo_sram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) storage (
    .clk(clk),
    .rst_n(rst_n),
    .we(push),
    .waddr(write_pointer[5:0]),
    .wdata(write_word),
    .re(read),
    .raddr(read_pointer[5:0]),
    .rdata(read_word),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail)
  );

  // Prefetch buffer of three hints, head in entry 0. The macro read is
  // decided from registers alone, so take never reaches the macro pins, and
  // three entries keep one hint per cycle flowing through the read latency.
  // A push that finds the macro empty joins the buffer directly, behind a
  // word being read, so no hint waits for its own write.
  logic [HINT_BITS-1:0] entry [3];
  logic [1:0] held;
  logic reading;
  logic bypass;
  logic [1:0] kept;
  logic [1:0] bypass_place;
  logic [HINT_BITS-1:0] shifted [3];

  assign stored = write_pointer - read_pointer;
  assign read = stored != 0 && 3'(held) + 3'(reading) < 3'd3;
  assign bypass = push && stored == 0 && 3'(held) + 3'(reading) < 3'd3;
  assign kept = held - 2'(take);
  assign bypass_place = kept + 2'(reading);
  assign shifted[0] = take ? entry[1] : entry[0];
  assign shifted[1] = take ? entry[2] : entry[1];
  assign shifted[2] = entry[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reading <= 1'b0;
      held <= '0;
      for (int i = 0; i < 3; i++) begin
        entry[i] <= '0;
      end
    end else begin
      // Advance the pointers
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read || bypass) begin
        read_pointer <= read_pointer + 7'd1;
      end
      reading <= read;

      // Shift out the taken head, then append the word read and the push
      for (int i = 0; i < 3; i++) begin
        if (reading && kept == 2'(i)) begin
          entry[i] <= read_word[HINT_BITS-1:0];
        end else if (bypass && bypass_place == 2'(i)) begin
          entry[i] <= write_word[HINT_BITS-1:0];
        end else begin
          entry[i] <= shifted[i];
        end
      end
      held <= kept + 2'(reading) + 2'(bypass);
    end
  end

  // Present the head
  assign lookup.kind = KIND_HINT;
  assign lookup.core = entry[0][HINT_BITS-1 -: 5];
  assign lookup.transaction = entry[0][LINE_BITS +: 8];
  assign lookup.line = entry[0][LINE_BITS-1:0];
  assign lookup_valid = held != 0 && !half_busy[entry[0][8]];
  assign hint_left = take;

endmodule
