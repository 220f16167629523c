package baltrum_pkg;

  // host request fields
  localparam int REQUEST_WIDTH = 128;
  localparam int RESPONSE_WIDTH = 80;
  localparam int ADDRESS_WIDTH = 40;
  localparam int OPCODE_WIDTH = 4;
  localparam int HOST_TAG_WIDTH = 11;
  localparam int OPERAND_WIDTH = 64;

  localparam int REQ_OPERAND_LSB = 0;
  localparam int REQ_ADDRESS_LSB = 64;
  localparam int REQ_OPCODE_LSB = 104;
  localparam int REQ_TAG_LSB = 108;

  // host response fields
  localparam int RSP_DATA_LSB = 0;
  localparam int RSP_TAG_LSB = 64;
  localparam int RSP_ERROR_BIT = 75;
  localparam int RSP_BAD_OPCODE_BIT = 76;

  // spine lane: request, source host port, vault
  localparam int HOST_PORTS = 4;
  localparam int SLICES = 8;
  localparam int VAULTS = 4;
  localparam int LANE_WIDTH = 123;
  localparam int LANE_PORT_LSB = 119;
  localparam int LANE_VAULT_LSB = 121;
  localparam int SLICE_RESPONSE_WIDTH = 82;

  // cube link
  localparam int LINK_REQUEST_WIDTH = 128;
  localparam int LINK_RESPONSE_WIDTH = 80;
  localparam int CUBE_TAG_WIDTH = 7;
  localparam int LINK_TAG_LSB = 108;
  localparam int LINK_VAULT_LSB = 115;
  localparam int LINK_ERROR_BIT = 71;
  localparam int LINK_CREDITS = 8;

  // slice sizes
  localparam int INGRESS_DEPTH = 8;
  localparam int RESPONSE_CREDITS = 4;
  localparam int SET_INDEX_WIDTH = 6;
  localparam int WAYS = 4;
  localparam int ADDRESS_TAG_WIDTH = 31;

  typedef enum logic [OPCODE_WIDTH-1:0] {
    OP_READ  = 4'd0,
    OP_ADD   = 4'd1,
    OP_MIN   = 4'd2,
    OP_MAX   = 4'd3,
    OP_AND   = 4'd4,
    OP_OR    = 4'd5,
    OP_XOR   = 4'd6,
    OP_SWAP  = 4'd7,
    OP_CAS32 = 4'd8
  } opcode_t;

  function automatic logic is_posted(input logic [OPCODE_WIDTH-1:0] opcode);
    return (opcode >= OP_ADD) && (opcode <= OP_XOR);
  endfunction

  function automatic logic is_reserved(input logic [OPCODE_WIDTH-1:0] opcode);
    return opcode > OP_CAS32;
  endfunction

  // slice and vault of a byte address
  function automatic logic [4:0] address_hash(input logic [ADDRESS_WIDTH-1:0] address);
    return address[7:3] ^ address[12:8] ^ address[17:13] ^ address[22:18] ^ address[27:23] ^ address[32:28] ^ address[37:33] ^ {3'b000, address[39:38]};
  endfunction

  // one posted atomic folded into another of the same opcode
  function automatic logic [OPERAND_WIDTH-1:0] merge_operands(input logic [OPCODE_WIDTH-1:0] opcode, input logic [OPERAND_WIDTH-1:0] older, input logic [OPERAND_WIDTH-1:0] newer);
    case (opcode)
      OP_ADD: return older + newer;
      OP_MIN: return (newer < older) ? newer : older;
      OP_MAX: return (newer > older) ? newer : older;
      OP_AND: return older & newer;
      OP_OR: return older | newer;
      default: return older ^ newer;
    endcase
  endfunction

endpackage
