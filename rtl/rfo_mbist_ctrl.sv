// Memory BIST controller

module rfo_mbist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_mode,
  input  logic bist_start,
  output logic [1:0] bist_run,
  output logic [15:0] bist_bus,
  input  logic [19:0] macro_fail,
  output logic bist_done,
  output logic bist_fail,
  output logic [19:0] fail_vector,
  output logic [15:0] bist_cycles
);

  localparam logic [3:0] LAST_ELEMENT = 4'd11;

  logic start_seen;
  logic start;
  logic running;
  logic draining;
  logic [1:0] drain_count;
  logic group;
  logic [3:0] element;
  logic [2:0] step;
  logic [7:0] row;
  logic [2:0] last_step;
  logic descending;
  logic write;
  logic invert;
  logic [2:0] pattern;
  logic [7:0] address;
  logic last_row;
  logic end_of_march;

  assign start = bist_mode & bist_start & ~start_seen;

  // Decode the march element and its step
  always_comb begin
    last_step = 3'd0;
    descending = 1'b0;
    write = 1'b0;
    invert = 1'b0;
    pattern = 3'd0;
    unique case (element)
      4'd0: begin
        write = 1'b1;
      end
      4'd1, 4'd3: begin
        last_step = 3'd1;
        descending = element == 4'd3;
        write = step[0];
        invert = step[0];
      end
      4'd2, 4'd4: begin
        last_step = 3'd1;
        descending = element == 4'd4;
        write = step[0];
        invert = ~step[0];
      end
      4'd5: begin
        write = 1'b0;
      end
      default: begin
        last_step = 3'd5;
        write = ~step[0];
        invert = step[1];
        pattern = 3'(element - 4'd5);
      end
    endcase
  end

  assign address = descending ? ~row : row;
  assign last_row = row == 8'hFF;
  assign end_of_march = step == last_step && last_row && element == LAST_ELEMENT && group;

  // Step through rows, elements and groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      group <= 1'b0;
      element <= 4'd0;
      step <= 3'd0;
      row <= 8'd0;
    end
    else begin
      start_seen <= bist_start;
      if (start) begin
        running <= 1'b1;
        draining <= 1'b0;
        drain_count <= 2'd0;
        group <= 1'b0;
        element <= 4'd0;
        step <= 3'd0;
        row <= 8'd0;
      end
      else if (running) begin
        if (step != last_step) begin
          step <= step + 3'd1;
        end
        else begin
          step <= 3'd0;
          row <= row + 8'd1;
          if (last_row) begin
            element <= element == LAST_ELEMENT ? 4'd0 : element + 4'd1;
            if (element == LAST_ELEMENT)
              group <= ~group;
          end
        end
        if (end_of_march) begin
          running <= 1'b0;
          draining <= 1'b1;
        end
      end
      else if (draining) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd3)
          draining <= 1'b0;
      end
    end
  end

  // Drive the bus and the group enables from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_bus <= 16'd0;
      bist_run <= 2'b00;
    end
    else begin
      if (start)
        bist_bus <= {1'b1, 15'd0};
      else if (running)
        bist_bus <= {1'b0, ~write, invert, pattern, address, write, 1'b1};
      else
        bist_bus <= 16'd0;
      bist_run <= {running & group, running & ~group};
    end
  end

  // Record the result once the last compare has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      fail_vector <= 20'd0;
      bist_cycles <= 16'd0;
    end
    else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      fail_vector <= 20'd0;
      bist_cycles <= 16'd0;
    end
    else begin
      if (running || draining)
        bist_cycles <= bist_cycles + 16'd1;
      if (draining && drain_count == 2'd3) begin
        bist_done <= 1'b1;
        bist_fail <= |macro_fail;
        fail_vector <= macro_fail;
      end
    end
  end

endmodule
