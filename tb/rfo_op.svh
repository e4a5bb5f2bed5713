// One lookup as sent to the block

class rfo_op;
  int id;
  int kind;
  int source;
  int core;
  int txn;
  bit [35:0] line;
  longint arrival;
  longint deadline;

  // Bench bookkeeping, not used by the model
  bit sent;
  bit result_seen;
  bit response_seen;
  bit granted;
  bit followed;
  bit overtaken;
  longint grant_tick;
  longint result_tick;
  longint response_tick;
  bit [63:0] result;
  bit [63:0] payload;
  bit payload_set;

  static int next_id = 0;

  function new(int kind, int core, int txn, bit [35:0] line);
    this.id = next_id;
    next_id++;
    this.kind = kind;
    this.core = core;
    this.txn = txn;
    this.line = line;
    this.arrival = -1;
    this.deadline = -1;
    this.sent = 0;
    this.result_seen = 0;
    this.response_seen = 0;
    this.granted = 0;
    this.followed = 0;
    this.overtaken = 0;
    this.grant_tick = -1;
    this.result_tick = -1;
    this.response_tick = -1;
    this.result = '0;
    this.payload = '0;
    this.payload_set = 0;
    case (kind)
      K_READ, K_STORE: source = S_REQUEST;
      K_SNOOP: source = S_SNOOP;
      K_HINT: source = S_HINT;
      default: source = S_LLC;
    endcase
  endfunction

  function bit needs_response();
    return kind == K_STORE || kind == K_SNOOP;
  endfunction

  function bit needs_result();
    return kind != K_HINT;
  endfunction

  function bit done();
    if (kind == K_HINT)
      return sent;
    return result_seen && (!needs_response() || response_seen);
  endfunction

  function string text();
    return $sformatf("%s core %0d txn %0d line 0x%09h", kind_name(kind), core, txn, line);
  endfunction
endclass
