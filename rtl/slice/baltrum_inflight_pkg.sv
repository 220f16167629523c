package baltrum_inflight_pkg;

  import baltrum_pkg::*;

  localparam int ENTRY_WIDTH = 8;
  localparam int ENTRIES = 256;
  localparam int CUBE_TAGS = 128;
  localparam int VAULT_DEPTH = 8;
  localparam int LINK_RESPONSE_TAG_LSB = 64;

  // request as it travels through the slice
  typedef struct packed {
    logic [OPERAND_WIDTH-1:0] operand;
    logic [ADDRESS_TAG_WIDTH-1:0] tag;
    logic [SET_INDEX_WIDTH-1:0] set;
    logic address_bit2;
    logic [OPCODE_WIDTH-1:0] opcode;
    logic [HOST_TAG_WIDTH-1:0] host_tag;
    logic [1:0] port;
    logic [1:0] vault;
  } request_t;

  // table entry: {way, set}
  typedef struct packed {
    logic valid;
    logic closed;
    logic held;
    logic successor;
    logic [2:0] merge_class;
  } entry_state_t;

  typedef enum logic [3:0] {
    ACTION_NONE,
    ACTION_ALLOCATE,
    ACTION_TAKEOVER,
    ACTION_MERGE,
    ACTION_SUCCESSOR_FIRST,
    ACTION_SUCCESSOR_MERGE,
    ACTION_WAIT,
    ACTION_PARK,
    ACTION_NO_ROOM,
    ACTION_BOUNCE
  } action_t;

  typedef enum logic [1:0] {
    COMPLETE_NONE,
    COMPLETE_FREE,
    COMPLETE_REOPEN,
    COMPLETE_HOLD
  } completion_t;

  // vault queue entry, also the dispatch payload
  typedef struct packed {
    logic [ADDRESS_TAG_WIDTH-1:0] tag;
    logic [OPCODE_WIDTH-1:0] opcode;
    logic [HOST_TAG_WIDTH-1:0] host_tag;
    logic [1:0] port;
    logic address_bit2;
    logic [ENTRY_WIDTH-1:0] entry;
  } vault_entry_t;

  // map_sram word, one per cube tag
  typedef struct packed {
    logic [4:0] zero;
    logic [ADDRESS_TAG_WIDTH-1:0] tag;
    logic [1:0] vault;
    logic address_bit2;
    logic [OPCODE_WIDTH-1:0] opcode;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [1:0] port;
    logic [HOST_TAG_WIDTH-1:0] host_tag;
  } map_word_t;

  // posted opcodes merge only within their own class, and class 0 never merges
  function automatic logic [2:0] merge_class_of(input logic [OPCODE_WIDTH-1:0] opcode);
    return is_posted(opcode) ? opcode[2:0] : 3'd0;
  endfunction

  function automatic request_t request_of_lane(input logic [LANE_WIDTH-1:0] lane);
    request_t request;
    request.operand = lane[REQ_OPERAND_LSB +: OPERAND_WIDTH];
    request.tag = lane[REQ_ADDRESS_LSB + 9 +: ADDRESS_TAG_WIDTH];
    request.set = lane[REQ_ADDRESS_LSB + 3 +: SET_INDEX_WIDTH];
    request.address_bit2 = lane[REQ_ADDRESS_LSB + 2];
    request.opcode = lane[REQ_OPCODE_LSB +: OPCODE_WIDTH];
    request.host_tag = lane[REQ_TAG_LSB +: HOST_TAG_WIDTH];
    request.port = lane[LANE_PORT_LSB +: 2];
    request.vault = lane[LANE_VAULT_LSB +: 2];
    return request;
  endfunction

  // effect of an issue decision on its entry
  function automatic entry_state_t apply_issue(input entry_state_t state, input action_t action, input logic [2:0] merge_class);
    entry_state_t next;
    next = state;
    case (action)
      ACTION_ALLOCATE: begin
        next.valid = 1'b1;
        next.closed = 1'b0;
        next.held = 1'b0;
        next.successor = 1'b0;
        next.merge_class = merge_class;
      end
      ACTION_TAKEOVER: begin
        next.closed = 1'b0;
        next.held = 1'b0;
        next.successor = 1'b0;
        next.merge_class = merge_class;
      end
      ACTION_SUCCESSOR_FIRST: begin
        next.successor = 1'b1;
      end
      default: begin
      end
    endcase
    return next;
  endfunction

  // effect of a completion on its entry, applied after the issue decision of the same cycle
  function automatic entry_state_t apply_completion(input entry_state_t state, input completion_t completion);
    entry_state_t next;
    next = state;
    case (completion)
      COMPLETE_FREE: begin
        next.valid = 1'b0;
      end
      COMPLETE_REOPEN: begin
        next.closed = 1'b0;
        next.held = 1'b0;
        next.successor = 1'b0;
      end
      COMPLETE_HOLD: begin
        next.closed = 1'b1;
        next.held = 1'b1;
        next.successor = 1'b0;
      end
      default: begin
      end
    endcase
    return next;
  endfunction

  // decisions that write the operand word of their entry in cycle 6
  function automatic logic writes_operand(input action_t action);
    return (action == ACTION_ALLOCATE) || (action == ACTION_TAKEOVER) || (action == ACTION_MERGE) || (action == ACTION_SUCCESSOR_FIRST) || (action == ACTION_SUCCESSOR_MERGE);
  endfunction

  // decisions that take a vault queue slot, held until the entry is dispatched
  function automatic logic keeps_vault_slot(input action_t action);
    return (action == ACTION_ALLOCATE) || (action == ACTION_TAKEOVER) || (action == ACTION_SUCCESSOR_FIRST);
  endfunction

  function automatic logic goes_to_replay(input action_t action);
    return (action == ACTION_WAIT) || (action == ACTION_PARK) || (action == ACTION_NO_ROOM) || (action == ACTION_BOUNCE);
  endfunction

endpackage
