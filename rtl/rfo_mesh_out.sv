// Mesh egress

module rfo_mesh_out import rfo_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] mesh_out_credit,
  output logic mesh_out_valid,
  output logic [127:0] mesh_out_flit,
  input  logic inv_valid,
  input  message_t inv_message,
  output logic inv_ready,
  input  logic grant_push,
  input  message_t grant_message,
  input  logic resp_push,
  input  message_t resp_message,
  output logic [3:0] grant_free,
  output logic [3:0] resp_free
);

  localparam int CLASSES = 3;
  localparam int FLIT_BITS = 63;

  // Register the credit returns at the pins
  logic [2:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= mesh_out_credit;
    end
  end

  // Queue grants and releases, and responses
  logic [1:0] push;
  message_t pushed [2];
  logic [1:0] waiting;
  message_t head [2];
  logic [1:0] pop;
  logic [3:0] free [2];

  assign push = {resp_push, grant_push};
  assign pushed[0] = grant_message;
  assign pushed[1] = resp_message;

  for (genvar q = 0; q < 2; q++) begin : queue
    message_t store [8];
    logic [2:0] read_pointer;
    logic [2:0] write_pointer;
    logic [3:0] count;
    logic [3:0] count_next;

    assign count_next = count + 4'(push[q]) - 4'(pop[q]);
    assign waiting[q] = count != 0;
    assign head[q] = store[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        free[q] <= 4'd8;
        for (int i = 0; i < 8; i++) begin
          store[i] <= '0;
        end
      end else begin
        if (push[q]) begin
          store[write_pointer] <= pushed[q];
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop[q]) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count_next;
        free[q] <= 4'd8 - count_next;
      end
    end
  end

  assign grant_free = free[0];
  assign resp_free = free[1];

  // Count egress credits per class
  logic [2:0] has_credit;
  logic [2:0] send;

  for (genvar c = 0; c < CLASSES; c++) begin : credit
    logic [2:0] count;

    assign has_credit[c] = count != 0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd4;
      end else begin
        count <= count - 3'(send[c]) + 3'(credit_return[c]);
      end
    end
  end

  // Rotate among the classes that have a message and a credit
  logic [2:0] request;
  logic [1:0] last;

  assign request = {waiting[1], waiting[0], inv_valid} & has_credit;

  always_comb begin
    send = '0;
    case (last)
      2'd0: begin
        if (request[1]) begin
          send[1] = 1'b1;
        end else if (request[2]) begin
          send[2] = 1'b1;
        end else if (request[0]) begin
          send[0] = 1'b1;
        end
      end
      2'd1: begin
        if (request[2]) begin
          send[2] = 1'b1;
        end else if (request[0]) begin
          send[0] = 1'b1;
        end else if (request[1]) begin
          send[1] = 1'b1;
        end
      end
      default: begin
        if (request[0]) begin
          send[0] = 1'b1;
        end else if (request[1]) begin
          send[1] = 1'b1;
        end else if (request[2]) begin
          send[2] = 1'b1;
        end
      end
    endcase
  end

  assign inv_ready = send[0];
  assign pop = send[2:1];

  // Format the flit. The class follows the queue, and only the kind of a
  // message from the grant queue is read, to tell a grant from a release.
  /* verilator lint_off UNUSEDSIGNAL */
  message_t chosen;
  /* verilator lint_on UNUSEDSIGNAL */
  egress_class_t chosen_class;
  logic [FLIT_BITS-1:0] flit;

  always_comb begin
    chosen = inv_message;
    chosen_class = EGRESS_INVALIDATION;
    if (send[1]) begin
      chosen = head[0];
      chosen_class = head[0].kind == EGRESS_RELEASE ? EGRESS_RELEASE : EGRESS_GRANT;
    end else if (send[2]) begin
      chosen = head[1];
      chosen_class = EGRESS_RESPONSE;
    end
  end

  assign flit[1:0] = chosen_class;
  assign flit[5:2] = '0;
  assign flit[10:6] = chosen.core;
  assign flit[18:11] = chosen.transaction;
  assign flit[54:19] = chosen.line;
  assign flit[62:55] = chosen_class == EGRESS_GRANT ? chosen.hint_transaction : '0;

  // Drive the west output register
  logic [FLIT_BITS-1:0] flit_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd2;
      mesh_out_valid <= 1'b0;
      flit_out <= '0;
    end else begin
      mesh_out_valid <= |send;
      if (|send) begin
        last <= send[0] ? 2'd0 : send[1] ? 2'd1 : 2'd2;
        flit_out <= flit;
      end
    end
  end

  assign mesh_out_flit = {{(128 - FLIT_BITS){1'b0}}, flit_out};

endmodule
