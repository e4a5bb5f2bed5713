// fakeram7_64x28 simulation model, rd_out holds between reads

// Fault planting, at most six per run, one plusarg each (n = 0 to 5):
//   +bist_fault_<n>=sa0:<path>:<word>:<bit>        bit stuck at 0 (sa1: at 1)
//   +bist_fault_<n>=tf_up:<path>:<word>:<bit>      bit can't rise (tf_down: can't fall)
//   +bist_fault_<n>=cf_words:<path>:<word>:<bit>:<word2>:<bit2>:<value>
//                                                  a write that raises the first bit forces the second to value
//   +bist_fault_<n>=cf_bits:<path>:<word>:<bit>:<bit2>
//                                                  a write that lowers bit of word forces bit2 of that word to 0
//   +bist_fault_<n>=<fault>@<edges>                the fault acts only after <edges> rising edges of clk,
//                                                  counted from the start of the simulation
// <path> is any part of the instance path (%m) that ends at a name boundary,
// such as the name of the wrapper instance. Every instance that matches takes the fault.
module fakeram7_64x28 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [27:0] wd_in,
  output reg [27:0] rd_out
);

  localparam int WORDS = 64;
  localparam int BITS = 28;

  localparam int SA0 = 0;
  localparam int SA1 = 1;
  localparam int TF_UP = 2;
  localparam int TF_DOWN = 3;
  localparam int CF_WORDS = 4;
  localparam int CF_BITS = 5;

  reg [BITS-1:0] mem [0:WORDS-1];

  string instance_path;
  int fault_count = 0;
  int fault_kind [6];
  int fault_word [6];
  int fault_bit [6];
  int fault_word2 [6];
  int fault_bit2 [6];
  int fault_value [6];
  longint fault_start [6];
  longint edge_count;

  // Match a path part that ends at a name boundary
  function automatic bit path_matches(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        if (start + part.len() == path.len())
          return 1;
        if (path[start + part.len()] == ".")
          return 1;
      end
    end
    return 0;
  endfunction

  // Parse one fault plusarg and keep it if it names this instance
  task automatic add_fault(string text);
    string fields;
    string kind;
    string part;
    int word;
    int bit_index;
    int word2;
    int bit2;
    int value;
    int count;
    int code;
    int needed;
    longint start;

    // Split off the edge count after which the fault acts
    start = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "@") begin
        if (i + 1 == text.len())
          $fatal(1, "%s: malformed fault '%s'", instance_path, text);
        for (int j = i + 1; j < text.len(); j++) begin
          if (text[j] < "0" || text[j] > "9")
            $fatal(1, "%s: malformed fault '%s'", instance_path, text);
          start = start * 10 + longint'(text[j] - "0");
        end
        text = text.substr(0, i - 1);
        break;
      end
    end

    // Count the fields here, because simulators disagree on what $sscanf returns at the end of its input
    fields = "";
    count = 1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ":") begin
        fields = {fields, " "};
        count++;
      end
      else begin
        fields = {fields, text.substr(i, i)};
      end
    end
    void'($sscanf(fields, "%s %s %d %d %d %d %d", kind, part, word, bit_index, word2, bit2, value));
    code = -1;
    needed = 4;
    if (kind == "sa0") code = SA0;
    if (kind == "sa1") code = SA1;
    if (kind == "tf_up") code = TF_UP;
    if (kind == "tf_down") code = TF_DOWN;
    if (kind == "cf_words") begin
      code = CF_WORDS;
      needed = 7;
    end
    if (kind == "cf_bits") begin
      code = CF_BITS;
      needed = 5;
      bit2 = word2;
      word2 = word;
    end
    if (code < 0 || count != needed)
      $fatal(1, "%s: malformed fault '%s'", instance_path, text);
    if (!path_matches(instance_path, part))
      return;
    if (word < 0 || word >= WORDS || bit_index < 0 || bit_index >= BITS ||
        word2 < 0 || word2 >= WORDS || (code >= CF_WORDS && (bit2 < 0 || bit2 >= BITS)))
      $fatal(1, "%s: fault '%s' lies outside the macro", instance_path, text);
    fault_kind[fault_count] = code;
    fault_word[fault_count] = word;
    fault_bit[fault_count] = bit_index;
    fault_word2[fault_count] = word2;
    fault_bit2[fault_count] = bit2;
    fault_value[fault_count] = value;
    fault_start[fault_count] = start;
    fault_count++;
    if (code == CF_WORDS || code == CF_BITS)
      $display("%s: planted %s, aggressor word %0d bit %0d, victim word %0d bit %0d to %0d",
               instance_path, kind, word, bit_index, word2, bit2, code == CF_WORDS ? value : 0);
    else
      $display("%s: planted %s at word %0d bit %0d", instance_path, kind, word, bit_index);
    if (start > 0)
      $display("%s: fault '%s' acts after %0d clock edges", instance_path, text, start);
  endtask

  // Read the fault plusargs
  string fault_text;

  initial begin
    instance_path = $sformatf("%m");
    edge_count = 0;
    if ($value$plusargs("bist_fault_0=%s", fault_text)) add_fault(fault_text);
    if ($value$plusargs("bist_fault_1=%s", fault_text)) add_fault(fault_text);
    if ($value$plusargs("bist_fault_2=%s", fault_text)) add_fault(fault_text);
    if ($value$plusargs("bist_fault_3=%s", fault_text)) add_fault(fault_text);
    if ($value$plusargs("bist_fault_4=%s", fault_text)) add_fault(fault_text);
    if ($value$plusargs("bist_fault_5=%s", fault_text)) add_fault(fault_text);
  end

  // Count clock edges for faults that act late
  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Force stuck bits of one word
  function automatic [BITS-1:0] apply_stuck(int word, reg [BITS-1:0] data);
    apply_stuck = data;
    for (int n = 0; n < fault_count; n++) begin
      if (edge_count < fault_start[n])
        continue;
      if (fault_word[n] == word && fault_kind[n] == SA0)
        apply_stuck[fault_bit[n]] = 1'b0;
      if (fault_word[n] == word && fault_kind[n] == SA1)
        apply_stuck[fault_bit[n]] = 1'b1;
    end
  endfunction

  // Write and read port
  always @(posedge clk) begin : port
    reg [BITS-1:0] old_word;
    reg [BITS-1:0] new_word;
    int word;
    word = int'(addr_in);
    if (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < WORDS; i++)
        mem[i] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end
    else if (ce_in && we_in) begin
      old_word = mem[word];
      new_word = wd_in;
      for (int n = 0; n < fault_count; n++) begin
        if (edge_count < fault_start[n])
          continue;
        if (fault_word[n] == word) begin
          case (fault_kind[n])
            TF_UP:
              if (old_word[fault_bit[n]] === 1'b0)
                new_word[fault_bit[n]] = 1'b0;
            TF_DOWN:
              if (old_word[fault_bit[n]] === 1'b1)
                new_word[fault_bit[n]] = 1'b1;
            CF_BITS:
              if (old_word[fault_bit[n]] === 1'b1 && new_word[fault_bit[n]] === 1'b0)
                new_word[fault_bit2[n]] = 1'b0;
            default:
              ;
          endcase
        end
      end
      for (int n = 0; n < fault_count; n++) begin
        if (edge_count < fault_start[n])
          continue;
        if (fault_kind[n] == CF_WORDS && fault_word[n] == word && fault_word2[n] == word &&
            old_word[fault_bit[n]] === 1'b0 && new_word[fault_bit[n]] === 1'b1)
          new_word[fault_bit2[n]] = fault_value[n][0];
      end
      mem[word] <= apply_stuck(word, new_word);
      for (int n = 0; n < fault_count; n++) begin
        if (edge_count < fault_start[n])
          continue;
        if (fault_kind[n] == CF_WORDS && fault_word[n] == word && fault_word2[n] != word &&
            old_word[fault_bit[n]] === 1'b0 && new_word[fault_bit[n]] === 1'b1)
          mem[fault_word2[n]][fault_bit2[n]] <= fault_value[n][0];
      end
    end
    else if (ce_in && !we_in)
      rd_out <= apply_stuck(word, mem[word]);
  end

endmodule
