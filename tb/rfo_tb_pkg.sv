// Testbench types, reference model and checkers

package rfo_tb_pkg;

  // Lookup kinds, as in the LLC result
  localparam int K_READ = 0;
  localparam int K_STORE = 1;
  localparam int K_SNOOP = 2;
  localparam int K_QUERY = 3;
  localparam int K_EVICT = 4;
  localparam int K_DROP = 5;
  localparam int K_HINT = 6;

  // Lookup sources
  localparam int S_LLC = 0;
  localparam int S_SNOOP = 1;
  localparam int S_REQUEST = 2;
  localparam int S_HINT = 3;

  // Tracker entry kinds and phases
  localparam int E_HINT = 0;
  localparam int E_STORE = 1;
  localparam int E_SNOOP = 2;
  localparam int E_EVICT = 3;
  localparam int E_VICTIM = 4;
  localparam int P_COUNTING = 0;
  localparam int P_GRANTED = 1;
  localparam int P_RELEASING = 2;
  localparam int P_CLOSING = 3;

  // Messages
  localparam int M_INVAL = 0;
  localparam int M_GRANT = 1;
  localparam int M_RELEASE = 2;
  localparam int M_RESPONSE = 3;
  localparam int M_RESULT = 4;

  // Ack opcodes
  localparam int A_INVAL = 0;
  localparam int A_RELEASE = 1;
  localparam int A_GRANT = 2;
  localparam int A_NONE = 3;

  // Search goals
  localparam int G_RESULT = 0;
  localparam int G_GRANT = 1;
  localparam int G_RESPONSE = 2;
  localparam int G_INVAL = 3;
  localparam int G_FREE = 4;
  localparam int G_QUIET = 5;
  localparam int G_HINTS = 6;

  function automatic string kind_name(int kind);
    case (kind)
      K_READ: return "read";
      K_STORE: return "store miss";
      K_SNOOP: return "snoop";
      K_QUERY: return "LLC query";
      K_EVICT: return "LLC eviction";
      K_DROP: return "LLC drop";
      K_HINT: return "hint";
      default: return "unknown";
    endcase
  endfunction

  function automatic string entry_kind_name(int kind);
    case (kind)
      E_HINT: return "hint";
      E_STORE: return "store";
      E_SNOOP: return "snoop";
      E_EVICT: return "eviction";
      default: return "victim";
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      P_COUNTING: return "counting";
      P_GRANTED: return "granted";
      P_RELEASING: return "releasing";
      default: return "closing";
    endcase
  endfunction

  function automatic string ack_name(int opcode);
    case (opcode)
      A_INVAL: return "invalidation ack";
      A_RELEASE: return "release ack";
      A_GRANT: return "grant ack";
      default: return "null ack";
    endcase
  endfunction

  `include "rfo_ecc.svh"
  `include "rfo_op.svh"
  `include "rfo_message.svh"
  `include "rfo_entry.svh"
  `include "rfo_ack.svh"
  `include "rfo_ingress.svh"
  `include "rfo_context.svh"
  `include "rfo_set_state.svh"
  `include "rfo_set_model.svh"
  `include "rfo_ref_model.svh"

endpackage
