module slice_table
  import baltrum_pkg::*;
  import baltrum_inflight_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [SET_INDEX_WIDTH-1:0] lookup_set,
  output entry_state_t [WAYS-1:0] lookup_state,
  input  logic decision_valid,
  input  action_t decision_action,
  input  logic [ENTRY_WIDTH-1:0] decision_entry,
  input  logic [2:0] decision_class,
  input  logic complete_valid,
  input  logic [ENTRY_WIDTH-1:0] complete_entry,
  input  logic [1:0] complete_vault,
  input  logic [ADDRESS_TAG_WIDTH-1:0] complete_tag,
  input  logic [OPCODE_WIDTH-1:0] complete_opcode,
  output completion_t completion_action,
  output logic [ENTRY_WIDTH-1:0] completion_entry,
  output logic [1:0] completion_vault,
  output logic [ADDRESS_TAG_WIDTH-1:0] completion_tag,
  output logic [OPCODE_WIDTH-1:0] completion_opcode,
  input  logic waiter_exists,
  input  logic closing_valid,
  input  logic [ENTRY_WIDTH-1:0] closing_entry,
  output logic busy
);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] entry_held;
  logic [ENTRIES-1:0] entry_successor;
  logic [2:0] entry_class [ENTRIES];

  function automatic entry_state_t state_of(input logic [ENTRY_WIDTH-1:0] index);
    entry_state_t state;
    state.valid = entry_valid[index];
    state.closed = entry_closed[index];
    state.held = entry_held[index];
    state.successor = entry_successor[index];
    state.merge_class = entry_class[index];
    return state;
  endfunction

  logic completion_valid;
  completion_t decided_action;

  // set read for the compare, with this cycle's decision and completion applied
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      lookup_state[way] = state_of({2'(way), lookup_set});
      if (decision_valid && (decision_entry == {2'(way), lookup_set})) begin
        lookup_state[way] = apply_issue(lookup_state[way], decision_action, decision_class);
      end
      if ((completion_action != COMPLETE_NONE) && (completion_entry == {2'(way), lookup_set})) begin
        lookup_state[way] = apply_completion(lookup_state[way], completion_action);
      end
    end
  end

  // completion decision, one cycle after the release
  entry_state_t complete_state;
  completion_t complete_decision;

  always_comb begin
    complete_state = state_of(complete_entry);
    if (decision_valid && (decision_entry == complete_entry)) begin
      complete_state = apply_issue(complete_state, decision_action, decision_class);
    end
    if (complete_state.successor) begin
      complete_decision = COMPLETE_REOPEN;
    end else begin
      complete_decision = COMPLETE_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= complete_valid;
    end
    decided_action <= complete_decision;
    completion_entry <= complete_entry;
    completion_vault <= complete_vault;
    completion_tag <= complete_tag;
    completion_opcode <= complete_opcode;
  end

  always_ff @(posedge clk) begin
    if (reset_n && complete_valid) begin
      assert (complete_state.valid && complete_state.closed && !complete_state.held)
        else $error("completion of an entry that is not dispatched");
    end
  end

  // An entry with a successor reopens. Otherwise it is held for its waiters,
  // counted in this cycle so that a waiter decided in the same cycle is seen.
  always_comb begin
    completion_action = COMPLETE_NONE;
    if (completion_valid) begin
      if (decided_action == COMPLETE_REOPEN) begin
        completion_action = COMPLETE_REOPEN;
      end else if (decision_valid && (decision_entry == completion_entry) && (decision_action == ACTION_SUCCESSOR_FIRST)) begin
        completion_action = COMPLETE_REOPEN;
      end else if (waiter_exists) begin
        completion_action = COMPLETE_HOLD;
      end else begin
        completion_action = COMPLETE_FREE;
      end
    end
  end

  // one-hot targets of this cycle's decision, completion and closing
  logic [63:0] decision_set_hit;
  logic [63:0] completion_set_hit;
  logic [63:0] closing_set_hit;
  logic [WAYS-1:0] decision_way_hit;
  logic [WAYS-1:0] completion_way_hit;
  logic [WAYS-1:0] closing_way_hit;

  always_comb begin
    decision_set_hit = '0;
    completion_set_hit = '0;
    closing_set_hit = '0;
    decision_way_hit = '0;
    completion_way_hit = '0;
    closing_way_hit = '0;
    decision_set_hit[decision_entry[5:0]] = decision_valid;
    completion_set_hit[completion_entry[5:0]] = (completion_action != COMPLETE_NONE);
    closing_set_hit[closing_entry[5:0]] = closing_valid;
    decision_way_hit[decision_entry[7:6]] = 1'b1;
    completion_way_hit[completion_entry[7:6]] = 1'b1;
    closing_way_hit[closing_entry[7:6]] = 1'b1;
  end

  logic decision_allocates;
  logic decision_takes_over;
  logic decision_first_successor;
  logic completion_frees;
  logic completion_reopens;
  logic completion_holds;

  assign decision_allocates = (decision_action == ACTION_ALLOCATE);
  assign decision_takes_over = (decision_action == ACTION_TAKEOVER);
  assign decision_first_successor = (decision_action == ACTION_SUCCESSOR_FIRST);
  assign completion_frees = (completion_action == COMPLETE_FREE);
  assign completion_reopens = (completion_action == COMPLETE_REOPEN);
  assign completion_holds = (completion_action == COMPLETE_HOLD);

  // entry state: the decision first, then the completion, then the closing
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < 64; set++) begin
        logic decided;
        logic completed;
        logic starts;
        decided = decision_set_hit[set] && decision_way_hit[way];
        completed = completion_set_hit[set] && completion_way_hit[way];
        starts = decided && (decision_allocates || decision_takes_over);
        if (!reset_n) begin
          entry_valid[way * 64 + set] <= 1'b0;
        end else if (decided && decision_allocates) begin
          entry_valid[way * 64 + set] <= 1'b1;
        end else if (completed && completion_frees) begin
          entry_valid[way * 64 + set] <= 1'b0;
        end
        if ((completed && completion_holds) || (closing_set_hit[set] && closing_way_hit[way])) begin
          entry_closed[way * 64 + set] <= 1'b1;
        end else if (starts || (completed && completion_reopens)) begin
          entry_closed[way * 64 + set] <= 1'b0;
        end
        if (completed && completion_holds) begin
          entry_held[way * 64 + set] <= 1'b1;
        end else if (starts || (completed && completion_reopens)) begin
          entry_held[way * 64 + set] <= 1'b0;
        end
        if (completed && (completion_reopens || completion_holds)) begin
          entry_successor[way * 64 + set] <= 1'b0;
        end else if (decided && decision_first_successor) begin
          entry_successor[way * 64 + set] <= 1'b1;
        end else if (starts) begin
          entry_successor[way * 64 + set] <= 1'b0;
        end
        if (starts) begin
          entry_class[way * 64 + set] <= decision_class;
        end
      end
    end
  end

  assign busy = completion_valid || (entry_valid != '0);

endmodule
