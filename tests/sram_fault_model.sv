// =============================================================================
// sram_fault_model.sv    Bank macro model with an injected array fault
// =============================================================================

`timescale 1ns/1ps

module sram_fault_model #(
  parameter int BANK = 0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  typedef enum int {
    NONE,
    STUCK_0,
    STUCK_1,
    NO_RISE,
    NO_FALL,
    INVERT_ON_WRITE,
    INVERT_ON_RISE,
    INVERT_ON_FALL,
    FORCE_ON_RISE,
    FORCE_ON_FALL,
    ALIAS,
    MULTIPLE
  } fault_t;

  logic [63:0] memory [1024];
  logic [63:0] read_register;

  fault_t      fault        = NONE;
  logic        force_value  = 1'b0;
  int          fault_word   = 0;
  int          fault_bit    = 0;
  int          other_word   = 0;
  int          other_bit    = 0;

  // ===========================================================================
  // Fault from the plusargs
  // ===========================================================================

  // Bank b takes +faultb=KIND:WORD:BIT, with :OTHER_WORD:OTHER_BIT for the
  // kinds that name a second cell or word.
  //
  //   KIND        cell (word, bit)             other (word, bit)
  //   sa0, sa1    stuck at 0 or 1              -
  //   no_rise     cannot rise                  -
  //   no_fall     cannot fall                  -
  //   cfwr        inverted by a write of other aggressor
  //   cfin_rise   inverted by a rise of other  aggressor
  //   cfin_fall   inverted by a fall of other  aggressor
  //   cfid_riseV  forced to V by a rise        aggressor
  //   cfid_fallV  forced to V by a fall        aggressor
  //   alias       address word reaches other_word instead of its own
  //   multi       address word reaches its own word and other_word
  initial begin
    string text;
    string fields [$];
    string kind;
    int    start;

    text = "none";
    void'($value$plusargs($sformatf("fault%0d=%%s", BANK), text));
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ":") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    kind = fields[0];
    if (fields.size() > 1) fault_word = fields[1].atoi();
    if (fields.size() > 2) fault_bit  = fields[2].atoi();
    if (fields.size() > 3) other_word = fields[3].atoi();
    if (fields.size() > 4) other_bit  = fields[4].atoi();

    case (kind)
      "none":       fault = NONE;
      "sa0":        fault = STUCK_0;
      "sa1":        fault = STUCK_1;
      "no_rise":    fault = NO_RISE;
      "no_fall":    fault = NO_FALL;
      "cfwr":       fault = INVERT_ON_WRITE;
      "cfin_rise":  fault = INVERT_ON_RISE;
      "cfin_fall":  fault = INVERT_ON_FALL;
      "cfid_rise0": fault = FORCE_ON_RISE;
      "cfid_rise1": fault = FORCE_ON_RISE;
      "cfid_fall0": fault = FORCE_ON_FALL;
      "cfid_fall1": fault = FORCE_ON_FALL;
      "alias":      fault = ALIAS;
      "multi":      fault = MULTIPLE;
      default:      $fatal(1, "sram_fault_model: unknown fault %s in bank %0d", kind, BANK);
    endcase
    force_value = kind == "cfid_rise1" || kind == "cfid_fall1";
    if (fault_word < 0 || fault_word > 1023 || other_word < 0 || other_word > 1023
        || fault_bit < 0 || fault_bit > 63 || other_bit < 0 || other_bit > 63)
      $fatal(1, "sram_fault_model: fault of bank %0d outside the array", BANK);
  end

  // ===========================================================================
  // Cell faults
  // ===========================================================================

  function automatic void store(int word, logic [63:0] value);
    logic [63:0] old;
    logic        rise;
    logic        fall;

    old = memory[word];
    if (word == fault_word) begin
      case (fault)
        STUCK_0: value[fault_bit] = 1'b0;
        STUCK_1: value[fault_bit] = 1'b1;
        NO_RISE: value[fault_bit] = value[fault_bit] & old[fault_bit];
        NO_FALL: value[fault_bit] = value[fault_bit] | old[fault_bit];
        default: ;
      endcase
    end
    memory[word] = value;

    // The victim's change follows the aggressor's write, so it also wins
    // over a write of the victim in the same word.
    if (word == other_word) begin
      rise = !old[other_bit] && value[other_bit];
      fall = old[other_bit] && !value[other_bit];
      case (fault)
        INVERT_ON_WRITE:           memory[fault_word][fault_bit] = !memory[fault_word][fault_bit];
        INVERT_ON_RISE:  if (rise) memory[fault_word][fault_bit] = !memory[fault_word][fault_bit];
        INVERT_ON_FALL:  if (fall) memory[fault_word][fault_bit] = !memory[fault_word][fault_bit];
        FORCE_ON_RISE:   if (rise) memory[fault_word][fault_bit] = force_value;
        FORCE_ON_FALL:   if (fall) memory[fault_word][fault_bit] = force_value;
        default: ;
      endcase
    end
  endfunction

  function automatic logic [63:0] fetch(int word);
    logic [63:0] value;

    value = memory[word];
    if (word == fault_word && fault == STUCK_0)
      value[fault_bit] = 1'b0;
    if (word == fault_word && fault == STUCK_1)
      value[fault_bit] = 1'b1;
    return value;
  endfunction

  // ===========================================================================
  // Address decoder faults
  // ===========================================================================

  function automatic void write_address(int address, logic [63:0] data, logic [63:0] mask);
    if (fault == ALIAS && address == fault_word) begin
      store(other_word, (memory[other_word] & ~mask) | (data & mask));
    end
    else begin
      store(address, (memory[address] & ~mask) | (data & mask));
      if (fault == MULTIPLE && address == fault_word)
        store(other_word, (memory[other_word] & ~mask) | (data & mask));
    end
  endfunction

  // A read of two words at once gives their AND
  function automatic logic [63:0] read_address(int address);
    if (fault == ALIAS && address == fault_word)
      return fetch(other_word);
    if (fault == MULTIPLE && address == fault_word)
      return fetch(address) & fetch(other_word);
    return fetch(address);
  endfunction

  // ===========================================================================
  // Port select and access
  // ===========================================================================

  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        menable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wenable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        renable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (menable && wenable) begin
      write_address(int'(address), data, mask);
      if (renable)
        read_register <= read_address(int'(address));
    end
    else if (menable && renable) begin
      read_register <= read_address(int'(address));
    end
  end

  assign A_DOUT = read_register;

endmodule
