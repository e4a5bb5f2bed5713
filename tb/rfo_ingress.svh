// A flit waiting for the west ingress

class rfo_ingress;
  int flit_class;
  rfo_op op;
  int opcode;
  int index;
  int core;
  bit [35:0] line;
  longint due;

  function new(int flit_class);
    this.flit_class = flit_class;
    op = null;
    opcode = 0;
    index = 0;
    core = 0;
    line = '0;
    due = 0;
  endfunction
endclass
