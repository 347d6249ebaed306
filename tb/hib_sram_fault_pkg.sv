// Memory faults and macro rule errors, shared by the testbench and its SRAM models
package hib_sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_ADDRESS,
    FAULT_COUPLING
  } fault_kind_t;

  // Fault of the one macro whose instance path contains every word of
  // fault_target.
  // Stuck: bit fault_bit of word fault_word reads fault_value.
  // Address: every access to address fault_other reaches word fault_word.
  // Coupling: a write on which bit fault_bit of word fault_other rises
  // (fault_rising) or falls sets that bit of word fault_word to fault_value.
  fault_kind_t fault_kind = FAULT_NONE;
  string fault_target = "";
  int fault_word = 0;
  int fault_other = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  bit fault_rising = 1'b1;

  // A model compares its path with fault_target only when this changes
  int fault_serial = 0;

  // Accesses beside a BIST_EN change
  bit rule_armed = 1'b0;
  int rule_errors = 0;

  function automatic void set_fault(input fault_kind_t kind, input string target, input int word,
                                    input int other, input int bit_index, input bit value,
                                    input bit rising);
    fault_kind = kind;
    fault_target = target;
    fault_word = word;
    fault_other = other;
    fault_bit = bit_index;
    fault_value = value;
    fault_rising = rising;
    fault_serial++;
  endfunction

  function automatic void clear_fault();
    set_fault(FAULT_NONE, "", 0, 0, 0, 1'b0, 1'b1);
  endfunction

  function automatic void rule_error(input string message);
    rule_errors++;
    if (rule_errors <= 20)
      $display("ERROR %0.1f ns [macro rule] %s", $realtime / 1.0ns, message);
  endfunction

endpackage
