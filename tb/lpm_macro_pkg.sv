// A macro is known by its hierarchical name without escapes (lpm_top_tb.dut.u_store3.g_wide.u_macro)
// and a fault names the end of it (u_store3.g_wide.u_macro), so that one fault fits the RTL and
// the flat netlists alike.
package lpm_macro_pkg;

  typedef enum int {
    STUCK_DATA,
    ALIASED_ADDRESS,
    COUPLED_CELLS
  } macro_fault_kind_t;

  // STUCK_DATA: bit_index of word reads as value, in every word when word is -1
  // ALIASED_ADDRESS: address bit bit_index is value at every access, so two words share a row
  // COUPLED_CELLS: a write that takes bit bit_index of word aggressor from 0 to 1 sets that bit
  // of word victim to value
  typedef struct {
    string             macro;
    macro_fault_kind_t kind;
    int                bit_index;
    bit                value;
    int                word;
    int                aggressor;
    int                victim;
  } macro_fault_t;

  // faults in force, and a count that moves on every change so that each model takes them anew
  macro_fault_t macro_faults [$];
  int           fault_serial = 0;

  // faults taken by a model, summed over the models; equal to macro_faults.size() once every
  // model has seen a clock edge since the last change, unless a name fits no macro or several
  int           fault_takers = 0;

  // Functional writes, one entry for each macro: macro_writes[i] counts the clock edges of
  // macro macro_names[i] at which A_BIST_EN is low and A_MEN and A_WEN are high. BIST writes
  // are not counted. Entries are made at time 0, in no fixed order.
  string        macro_names [$];
  longint       macro_writes [$];

  function automatic void clear_macro_faults();
    macro_faults.delete();
    fault_serial++;
  endfunction

  function automatic void add_macro_fault(macro_fault_t fault);
    macro_faults.push_back(fault);
    fault_serial++;
  endfunction

  function automatic void stick_data_bit(string macro, int word, int bit_index, bit value);
    macro_fault_t fault;
    fault.macro = macro;
    fault.kind = STUCK_DATA;
    fault.word = word;
    fault.bit_index = bit_index;
    fault.value = value;
    add_macro_fault(fault);
  endfunction

  function automatic void alias_address_bit(string macro, int bit_index, bit value);
    macro_fault_t fault;
    fault.macro = macro;
    fault.kind = ALIASED_ADDRESS;
    fault.bit_index = bit_index;
    fault.value = value;
    add_macro_fault(fault);
  endfunction

  function automatic void couple_cells(string macro, int aggressor, int victim, int bit_index, bit value);
    macro_fault_t fault;
    fault.macro = macro;
    fault.kind = COUPLED_CELLS;
    fault.aggressor = aggressor;
    fault.victim = victim;
    fault.bit_index = bit_index;
    fault.value = value;
    add_macro_fault(fault);
  endfunction

  // the scope of a model's array, less the array's own name and any escapes
  function automatic string macro_name(string scope);
    string name = "";
    int    last = scope.len();
    for (int i = scope.len() - 1; i >= 0; i--) begin
      if (scope[i] == ".") begin
        last = i;
        break;
      end
    end
    for (int i = 0; i < last; i++) begin
      if (scope[i] != "\\" && scope[i] != " ")
        name = {name, scope.substr(i, i)};
    end
    return name;
  endfunction

  function automatic int enter_macro(string name);
    macro_names.push_back(name);
    macro_writes.push_back(0);
    return macro_names.size() - 1;
  endfunction

  // The end of the name is matched with no boundary, because a flattened netlist may prefix the
  // instance name itself (u_u_store3.g_wide.u_macro).
  function automatic bit names_macro(string name, string macro);
    int start = name.len() - macro.len();
    if (macro.len() == 0 || start < 0)
      return 1'b0;
    return name.substr(start, name.len() - 1) == macro;
  endfunction

  function automatic longint writes_of(string macro);
    foreach (macro_names[i])
      if (names_macro(macro_names[i], macro))
        return macro_writes[i];
    return -1;
  endfunction

endpackage
