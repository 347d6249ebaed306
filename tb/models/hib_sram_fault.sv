// Fault overlay and BIST_EN rule check of one SRAM macro
//
// A copy of every write is kept here. While the macro is the selected fault
// target, its read data comes from this copy with the fault applied, and
// otherwise from the kit's model. Every port's functional enable is checked
// in the cycles on both sides of each change of its BIST_EN.
module hib_sram_fault #(
  parameter int PORTS = 1,
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32
) (
  input  logic [PORTS-1:0]                 clk,
  input  logic [PORTS-1:0]                 men,
  input  logic [PORTS-1:0]                 wen,
  input  logic [PORTS-1:0]                 ren,
  input  logic [PORTS-1:0][ADDR_WIDTH-1:0] addr,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0] din,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0] bit_mask,
  input  logic [PORTS-1:0]                 bist_en,
  input  logic [PORTS-1:0]                 functional_men,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0] good_dout,
  output logic [PORTS-1:0][DATA_WIDTH-1:0] dout
);
  import hib_sram_fault_pkg::*;

  localparam int WORDS = 2 ** ADDR_WIDTH;

  string path;
  int serial_seen = -1;
  bit selected = 1'b0;
  logic [DATA_WIDTH-1:0] words [WORDS];

  initial
    path = $sformatf("%m");

  function automatic bit path_contains(input string text);
    if (text.len() > path.len())
      return 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every word of the target must appear in the path. Netlists flattened for
  // simulation prefix their instance names, so a target names the lane and
  // the table apart (u_u_table_a in a lane's netlist).
  function automatic bit targeted(input string target);
    int start;
    bit found;
    found = 1'b0;
    start = 0;
    for (int index = 0; index <= target.len(); index++)
      if (index == target.len() || target[index] == " ") begin
        if (index > start) begin
          if (!path_contains(target.substr(start, index - 1)))
            return 1'b0;
          found = 1'b1;
        end
        start = index + 1;
      end
    return found;
  endfunction

  // Target selection, while the bench keeps the memories idle
  always @(posedge clk[0]) begin
    if (fault_serial != serial_seen) begin
      serial_seen = fault_serial;
      selected = (fault_kind != FAULT_NONE) && targeted(fault_target);
    end
  end

  function automatic int word_of(input logic [ADDR_WIDTH-1:0] address);
    if (selected && fault_kind == FAULT_ADDRESS && int'(address) == fault_other)
      return fault_word;
    return int'(address);
  endfunction

  function automatic logic [DATA_WIDTH-1:0] read_word(input int word);
    logic [DATA_WIDTH-1:0] value;
    value = words[word];
    if (selected && fault_kind == FAULT_STUCK && word == fault_word)
      value[fault_bit] = fault_value;
    return value;
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [DATA_WIDTH-1:0] read_data;
    logic                  bist_en_last = 1'b0;
    logic                  functional_last = 1'b0;

    // Copy of the contents, with the fault applied
    always @(posedge clk[port]) begin
      int word;
      logic [DATA_WIDTH-1:0] old_value;
      logic [DATA_WIDTH-1:0] new_value;
      word = word_of(addr[port]);
      old_value = read_word(word);
      new_value = (words[word] & ~bit_mask[port]) | (din[port] & bit_mask[port]);
      if (men[port] === 1'b1 && wen[port] === 1'b1) begin
        words[word] <= new_value;
        if (ren[port] === 1'b1)
          read_data <= new_value;
        if (selected && fault_kind == FAULT_COUPLING && word == fault_other
            && old_value[fault_bit] === !fault_rising && new_value[fault_bit] === fault_rising)
          words[fault_word][fault_bit] <= fault_value;
      end else if (men[port] === 1'b1 && ren[port] === 1'b1) begin
        read_data <= old_value;
      end
    end

    assign dout[port] = selected ? read_data : good_dout[port];

    // No functional access in the cycle before or after BIST_EN changes
    always @(posedge clk[port]) begin
      if (rule_armed && (bist_en[port] ^ bist_en_last) === 1'b1
          && (functional_men[port] !== 1'b0 || functional_last !== 1'b0))
        rule_error($sformatf("%m: functional access beside BIST_EN %b to %b (enable %b then %b)",
                             bist_en_last, bist_en[port], functional_last, functional_men[port]));
      bist_en_last <= bist_en[port];
      functional_last <= functional_men[port];
    end
  end

endmodule
