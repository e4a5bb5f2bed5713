// Tracker entry as the model holds it

class rfo_entry;
  int uid;
  int index;
  int kind;
  int phase;
  bit cancelled;
  bit grant_acked;
  bit [35:0] line;
  int way;
  int owner;
  bit [23:0] unseen;
  int acks_due;
  rfo_op op;
  rfo_message completion;
  longint grant_floor;
  longint grant_seen;
  int timeout;

  function new();
    uid = -1;
    index = -1;
    kind = 0;
    phase = P_COUNTING;
    cancelled = 0;
    grant_acked = 0;
    line = '0;
    way = 0;
    owner = 0;
    unseen = '0;
    acks_due = 0;
    op = null;
    completion = null;
    grant_floor = 0;
    grant_seen = -1;
    timeout = 1;
  endfunction

  function rfo_entry copy();
    rfo_entry e;
    e = new();
    e.uid = uid;
    e.index = index;
    e.kind = kind;
    e.phase = phase;
    e.cancelled = cancelled;
    e.grant_acked = grant_acked;
    e.line = line;
    e.way = way;
    e.owner = owner;
    e.unseen = unseen;
    e.acks_due = acks_due;
    e.op = op;
    e.completion = completion;
    e.grant_floor = grant_floor;
    e.grant_seen = grant_seen;
    e.timeout = timeout;
    return e;
  endfunction

  function string key();
    return $sformatf("%0d/%0d/%0d/%0d/%0d%0d/%0d/%0d/%h/%0d", uid, index, kind, phase, cancelled, grant_acked,
                     way, owner, unseen, acks_due);
  endfunction

  function string text();
    return $sformatf("entry %0d (uid %0d) %s %s%s line 0x%09h way %0d owner %0d unseen %h acks due %0d",
                     index, uid, entry_kind_name(kind), phase_name(phase), cancelled ? " cancelled" : "",
                     line, way, owner, unseen, acks_due);
  endfunction
endclass
