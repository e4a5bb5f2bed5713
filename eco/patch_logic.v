// Release 1.1 patch logic

// The EXPIRIES counter, its read path and the new ID, as added to release
// 1.0's netlist. Every input is a net of that netlist: the register values
// come from the flops' inverted outputs (*_n), and the reset is a net of
// the registered reset's tree. The flops are scan flops like the others;
// eco/place_patch.tcl stitches their scan inputs into the chains.
module rfo_patch_expiries (
  input  logic clk_resolve,
  input  logic clk_regs,
  input  logic scan_en_resolve,
  input  logic scan_en_regs,
  input  logic reset_resolve,
  input  logic reset_regs,
  input  logic release_next,
  input  logic [2:0] op_n,
  input  logic write_pending_n,
  input  logic [5:0] write_offset_n,
  input  logic hsel,
  input  logic hready,
  input  logic htrans_1,
  input  logic hwrite,
  input  logic [5:0] read_offset,
  input  logic init_done,
  input  logic [15:0] hrdata_next_old,
  input  logic [17:0] scan_chain_in,
  output logic [15:0] hrdata_next
);

  logic rs_expiry_d, rs_expiry_n;
  logic c5_expiry_d, c5_expiry_n;
  logic [15:0] count_d, count_n;

  // Expiry releases, registered like the release itself
  assign rs_expiry_d = release_next & ~op_n[2] & op_n[1] & op_n[0];
  assign c5_expiry_d = reset_resolve & ~rs_expiry_n;

  SDFHx1_ASAP7_75t_L rs_expiry (.CLK(clk_resolve), .D(rs_expiry_d), .SE(scan_en_resolve), .SI(scan_chain_in[16]), .QN(rs_expiry_n));
  SDFHx1_ASAP7_75t_L c5_expiry (.CLK(clk_resolve), .D(c5_expiry_d), .SE(scan_en_resolve), .SI(scan_chain_in[17]), .QN(c5_expiry_n));

  // Saturating counter, cleared by a write to word offset 0x0F
  logic [15:0] count;
  logic write_expiries;
  logic [15:0] count_next;

  assign count = ~count_n;
  assign write_expiries = ~write_pending_n & (~write_offset_n == 6'h0F);
  always_comb begin
    if (write_expiries)
      count_next = 16'd0;
    else if (~c5_expiry_n && count != 16'hFFFF)
      count_next = count + 16'd1;
    else
      count_next = count;
  end
  assign count_d = reset_regs ? count_next : 16'd0;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index++) begin : g_count
      SDFHx1_ASAP7_75t_L count_flop (.CLK(clk_regs), .D(count_d[bit_index]), .SE(scan_en_regs), .SI(scan_chain_in[bit_index]),
                                     .QN(count_n[bit_index]));
    end
  endgenerate

  // Read data: EXPIRIES at word offset 0x0F, and ID bits 1:0 now 2'b10
  logic read_phase;
  logic read_expiries;
  logic read_id;

  assign read_phase = hsel & hready & htrans_1 & init_done & ~hwrite;
  assign read_expiries = read_phase & (read_offset == 6'h0F);
  assign read_id = read_phase & (read_offset == 6'h00);
  always_comb begin
    hrdata_next = read_expiries ? count_d : hrdata_next_old;
    if (!read_expiries && read_id) begin
      hrdata_next[0] = 1'b0;
      hrdata_next[1] = reset_regs;
    end
  end

endmodule
