package baltrum_reference_pkg;

  import baltrum_model_pkg::*;

  typedef logic [36:0] word_address_t;

  typedef struct {
    bit answered;
    bit determined;
    logic [63:0] data;
    bit bad_opcode;
  } expectation_t;

  typedef struct {
    int port;
    longint cycle;
    int opcode;
  } touch_t;

  class baltrum_reference;

    // expected cube content of every word the bench touched
    logic [63:0] memory[word_address_t];

    // requests since the last point at which every request had completed
    touch_t touches[word_address_t][$];

    // values a word took since that point, for the prefix check after a core reset
    logic [63:0] history[word_address_t][$];

    // words whose content the bench can no longer predict
    bit uncertain[word_address_t];

    // cycles in which the hub was idle and two ports met on one slice
    bit lane_ordered[longint];

    int order_free_updates;

    function new();
      order_free_updates = 0;
    endfunction

    static function word_address_t word_of(logic [39:0] address);
      return address[39:3];
    endfunction

    static function int effective_opcode(int opcode);
      return (opcode > CAS32) ? READ : opcode;
    endfunction

    function logic [63:0] word(word_address_t address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return initial_word(address);
    endfunction

    function void declare_lane_ordered(longint cycle);
      lane_ordered[cycle] = 1;
    endfunction

    // Rule 1 orders one port's requests to a word, rule 2 orders two ports that
    // met on an idle hub in one cycle, and posted atomics of one opcode commute.
    // A read changes nothing, so a read from another port never makes a later
    // result order free. Every other mix between ports is order free.
    function bit ordered(word_address_t address, int port, longint cycle, int opcode);
      bit commutes;
      if (!touches.exists(address)) begin
        return 1;
      end
      commutes = posted(opcode);
      foreach (touches[address][i]) begin
        touch_t earlier = touches[address][i];
        if (earlier.opcode != READ && earlier.opcode != opcode) begin
          commutes = 0;
        end
      end
      if (commutes) begin
        return 1;
      end
      foreach (touches[address][i]) begin
        touch_t earlier = touches[address][i];
        if (earlier.port == port || earlier.opcode == READ) begin
          continue;
        end
        if (earlier.cycle == cycle && earlier.port < port && lane_ordered.exists(cycle)) begin
          continue;
        end
        return 0;
      end
      return 1;
    endfunction

    // apply one accepted request in acceptance order; ports of one cycle go in port order
    function expectation_t accept(int port, longint cycle, logic [127:0] request);
      expectation_t expectation;
      logic [39:0] address;
      word_address_t word_address;
      int opcode;
      int operation;
      logic [63:0] operand;
      outcome_t outcome;
      touch_t touch;

      operand = request[63:0];
      address = request[103:64];
      opcode = int'(request[107:104]);
      word_address = word_of(address);
      operation = effective_opcode(opcode);

      expectation.answered = answered(operation);
      expectation.bad_opcode = (opcode > CAS32);
      expectation.determined = ordered(word_address, port, cycle, operation) && !uncertain.exists(word_address);

      outcome = perform(operation, address[2], word(word_address), operand);
      expectation.data = outcome.response;

      if (!expectation.determined) begin
        if (operation != READ) begin
          uncertain[word_address] = 1;
          order_free_updates++;
        end
      end

      if (!history.exists(word_address)) begin
        history[word_address].push_back(word(word_address));
      end
      memory[word_address] = outcome.word;
      history[word_address].push_back(outcome.word);

      touch.port = port;
      touch.cycle = cycle;
      touch.opcode = operation;
      touches[word_address].push_back(touch);
      return expectation;
    endfunction

    // every accepted request has completed at the cube
    function void settle();
      touches.delete();
      history.delete();
      lane_ordered.delete();
    endfunction

    // After a core reset an in-flight request may or may not have reached the
    // cube, so every word touched since the last settle point is taken from the
    // cube. A word that one port owned must hold a value it took after some
    // prefix of that port's requests, because the cube serves a word in order.
    function bit adopt(word_address_t address, logic [63:0] value);
      bit single_port;
      bit found;
      bit order_free;
      single_port = 1;
      found = 0;
      order_free = uncertain.exists(address);
      if (touches.exists(address)) begin
        foreach (touches[address][i]) begin
          if (touches[address][i].port != touches[address][0].port) begin
            single_port = 0;
          end
        end
      end
      if (history.exists(address)) begin
        foreach (history[address][i]) begin
          if (history[address][i] === value) begin
            found = 1;
          end
        end
      end else begin
        found = (value === word(address));
      end
      memory[address] = value;
      if (order_free) begin
        uncertain.delete(address);
      end
      return found || !single_port || order_free;
    endfunction

    function void touched_words(ref word_address_t addresses[$]);
      addresses.delete();
      foreach (touches[address]) begin
        addresses.push_back(address);
      end
    endfunction

    function bit known(word_address_t address);
      return !uncertain.exists(address);
    endfunction

  endclass

endpackage
