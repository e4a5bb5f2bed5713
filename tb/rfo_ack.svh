// One ack as sent to the block

class rfo_ack;
  int opcode;
  int index;
  longint sent;

  function new(int opcode, int index, longint sent);
    this.opcode = opcode;
    this.index = index;
    this.sent = sent;
  endfunction
endclass
