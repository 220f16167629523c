package baltrum_model_pkg;

  typedef enum int {
    READ = 0,
    ADD = 1,
    MIN = 2,
    MAX = 3,
    AND = 4,
    OR = 5,
    XOR = 6,
    SWAP = 7,
    CAS32 = 8
  } operation_t;

  typedef struct packed {
    logic [63:0] word;
    logic [63:0] response;
  } outcome_t;

  function automatic bit posted(input int opcode);
    return (opcode >= ADD) && (opcode <= XOR);
  endfunction

  function automatic bit answered(input int opcode);
    return !posted(opcode);
  endfunction

  // slice and vault of a byte address
  function automatic logic [4:0] destination(input logic [39:0] address);
    logic [4:0] folded;
    folded = {3'b000, address[39:38]};
    for (int chunk = 0; chunk < 7; chunk++) begin
      folded ^= address[3 + 5 * chunk +: 5];
    end
    return folded;
  endfunction

  function automatic int slice_of(input logic [39:0] address);
    return int'(destination(address) >> 2);
  endfunction

  function automatic int vault_of(input logic [39:0] address);
    return int'(destination(address) & 5'd3);
  endfunction

  // content of a word the bench never wrote
  function automatic logic [63:0] initial_word(input logic [36:0] word_address);
    return {27'h0, word_address} * 64'h9E37_79B9_7F4A_7C15;
  endfunction

  // one operation at the cube; reserved opcodes act as reads
  function automatic outcome_t perform(input int opcode, input logic address_bit2, input logic [63:0] word, input logic [63:0] operand);
    outcome_t outcome;
    logic [31:0] half;
    outcome.word = word;
    outcome.response = word;
    case (opcode)
      ADD: outcome.word = word + operand;
      MIN: outcome.word = (operand < word) ? operand : word;
      MAX: outcome.word = (operand > word) ? operand : word;
      AND: outcome.word = word & operand;
      OR: outcome.word = word | operand;
      XOR: outcome.word = word ^ operand;
      SWAP: outcome.word = operand;
      CAS32: begin
        half = address_bit2 ? word[63:32] : word[31:0];
        outcome.response = {32'h0, half};
        if (half == operand[31:0]) begin
          if (address_bit2) begin
            outcome.word[63:32] = operand[63:32];
          end else begin
            outcome.word[31:0] = operand[63:32];
          end
        end
      end
      default: ;
    endcase
    return outcome;
  endfunction

endpackage
