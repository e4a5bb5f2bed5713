// An egress flit or LLC result, expected or seen

class rfo_message;
  int mclass;
  int core;
  int txn;
  bit [35:0] line;
  int hint_txn;
  int entry_uid;
  int entry_index;

  int kind;
  bit hit;
  bit owned;
  int owner;
  bit invalidating;
  bit claimed;
  bit uncorrectable;
  bit owned_free;

  function new(int mclass);
    this.mclass = mclass;
    core = 0;
    txn = 0;
    line = '0;
    hint_txn = 0;
    entry_uid = -1;
    entry_index = -1;
    kind = 0;
    hit = 0;
    owned = 0;
    owner = 0;
    invalidating = 0;
    claimed = 0;
    uncorrectable = 0;
    owned_free = 0;
  endfunction

  static function rfo_message from_flit(bit [127:0] flit);
    rfo_message m;
    case (flit[1:0])
      2'd0: m = new(M_INVAL);
      2'd1: m = new(M_GRANT);
      2'd2: m = new(M_RELEASE);
      default: m = new(M_RESPONSE);
    endcase
    m.core = int'(flit[10:6]);
    m.line = flit[54:19];
    m.hint_txn = int'(flit[62:55]);
    if (m.mclass == M_RESPONSE)
      m.txn = int'(flit[18:11]);
    else
      m.entry_index = int'(flit[18:11]);
    return m;
  endfunction

  static function rfo_message from_result(bit [63:0] data);
    rfo_message m;
    m = new(M_RESULT);
    m.kind = int'(data[2:0]);
    m.core = int'(data[7:3]);
    m.txn = int'(data[15:8]);
    m.line = data[51:16];
    m.hit = data[52];
    m.owned = data[53];
    m.owner = int'(data[58:54]);
    m.invalidating = data[59];
    m.claimed = data[60];
    m.uncorrectable = data[61];
    return m;
  endfunction

  // Compare a seen message with this expected one
  function bit agrees(rfo_message seen, int bound_index);
    if (seen.mclass != mclass || seen.line != line || seen.core != core)
      return 0;
    case (mclass)
      M_GRANT, M_RELEASE: begin
        if (bound_index >= 0 && seen.entry_index != bound_index)
          return 0;
        return seen.hint_txn == (mclass == M_GRANT ? hint_txn : 0);
      end
      M_RESPONSE:
        return seen.txn == txn;
      M_RESULT: begin
        if (seen.kind != kind || seen.txn != txn || seen.hit != hit)
          return 0;
        if (seen.invalidating != invalidating || seen.claimed != claimed || seen.uncorrectable != uncorrectable)
          return 0;
        if (!owned_free && (seen.owned != owned || seen.owner != (owned ? owner : 0)))
          return 0;
        return 1;
      end
      default:
        return 1;
    endcase
  endfunction

  function string text();
    case (mclass)
      M_INVAL: return $sformatf("invalidation to core %0d entry %0d line 0x%09h", core, entry_index, line);
      M_GRANT: return $sformatf("grant to core %0d entry %0d line 0x%09h hint txn %0d", core, entry_index, line, hint_txn);
      M_RELEASE: return $sformatf("release to core %0d entry %0d line 0x%09h", core, entry_index, line);
      M_RESPONSE: return $sformatf("response to %0d txn %0d line 0x%09h", core, txn, line);
      default: return $sformatf("result %s src %0d txn %0d line 0x%09h hit %0d owned %0d%s owner %0d inv %0d claimed %0d unc %0d",
                                kind_name(kind), core, txn, line, hit, owned, owned_free ? "(free)" : "", owner,
                                invalidating, claimed, uncorrectable);
    endcase
  endfunction
endclass
