// Shared types and sizes

package rfo_pkg;

  localparam int CORES = 24;
  localparam int LINE_BITS = 36;
  localparam int SET_BITS = 9;
  localparam int TAG_BITS = 27;
  localparam int WAYS = 8;
  localparam int ENTRY_BITS = 6;

  // Lookup kinds, also the kind field of an LLC result
  typedef enum logic [2:0] {
    KIND_READ  = 3'd0,
    KIND_STORE = 3'd1,
    KIND_SNOOP = 3'd2,
    KIND_QUERY = 3'd3,
    KIND_EVICT = 3'd4,
    KIND_DROP  = 3'd5,
    KIND_HINT  = 3'd6
  } lookup_kind_t;

  // Lookup sources, in the order IS rotates through them
  typedef enum logic [1:0] {
    SOURCE_LLC     = 2'd0,
    SOURCE_SNOOP   = 2'd1,
    SOURCE_REQUEST = 2'd2,
    SOURCE_HINT    = 2'd3
  } source_t;

  typedef struct packed {
    lookup_kind_t kind;
    logic [4:0] core;
    logic [7:0] transaction;
    logic [LINE_BITS-1:0] line;
  } lookup_t;

  // Ack opcodes on the ingress ack class
  typedef enum logic [1:0] {
    ACK_INVALIDATION = 2'd0,
    ACK_RELEASE      = 2'd1,
    ACK_GRANT        = 2'd2,
    ACK_NONE         = 2'd3
  } ack_kind_t;

  // What became of an issued lookup
  typedef enum logic [1:0] {
    OUTCOME_DONE      = 2'd0,
    OUTCOME_PARK      = 2'd1,
    OUTCOME_PARK_ANY  = 2'd2,
    OUTCOME_REPLAY    = 2'd3
  } outcome_t;

  // Egress classes of the west channel
  typedef enum logic [1:0] {
    EGRESS_INVALIDATION = 2'd0,
    EGRESS_GRANT        = 2'd1,
    EGRESS_RELEASE      = 2'd2,
    EGRESS_RESPONSE     = 2'd3
  } egress_class_t;

  typedef struct packed {
    egress_class_t kind;
    logic [4:0] core;
    logic [7:0] transaction;
    logic [LINE_BITS-1:0] line;
    logic [7:0] hint_transaction;
  } message_t;

endpackage
