module slice_vault
  import baltrum_pkg::*;
  import baltrum_inflight_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_done,
  input  logic scan_en,
  output logic [VAULTS-1:0] vault_room,
  output logic [VAULTS-1:0] vault_last_slot,
  input  logic decision_valid,
  input  action_t decision_action,
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t decision_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRY_WIDTH-1:0] decision_entry,
  input  completion_t completion_action,
  input  logic [ENTRY_WIDTH-1:0] completion_entry,
  input  logic [1:0] completion_vault,
  input  logic [ADDRESS_TAG_WIDTH-1:0] completion_tag,
  input  logic [OPCODE_WIDTH-1:0] completion_opcode,
  input  logic tag_available,
  input  logic [CUBE_TAG_WIDTH-1:0] next_cube_tag,
  output logic tag_allocate,
  output logic closing_valid,
  output logic [ENTRY_WIDTH-1:0] closing_entry,
  output logic dispatch_pending,
  output logic dispatch_pending_sram,
  output logic dispatch_read_valid,
  output logic [ENTRY_WIDTH-1:0] dispatch_read_entry,
  output logic [ENTRY_WIDTH-1:0] dispatch_entry,
  input  logic [OPERAND_WIDTH-1:0] dispatch_operand,
  output logic map_write,
  output logic [CUBE_TAG_WIDTH-1:0] map_address,
  output logic [63:0] map_data,
  output logic link_req_valid,
  output logic [LINK_REQUEST_WIDTH-1:0] link_req_data,
  input  logic [VAULTS-1:0] link_req_credit,
  output logic busy
);

  // pushes: a new or taken-over entry, and a reopened one
  logic push_new;
  logic push_reopen;
  vault_entry_t new_data;
  vault_entry_t reopen_data;

  assign push_new = decision_valid && ((decision_action == ACTION_ALLOCATE) || (decision_action == ACTION_TAKEOVER));
  assign push_reopen = (completion_action == COMPLETE_REOPEN);

  always_comb begin
    new_data.tag = decision_request.tag;
    new_data.opcode = decision_request.opcode;
    new_data.host_tag = decision_request.host_tag;
    new_data.port = decision_request.port;
    new_data.address_bit2 = decision_request.address_bit2;
    new_data.entry = decision_entry;
    reopen_data.tag = completion_tag;
    reopen_data.opcode = completion_opcode;
    reopen_data.host_tag = '0;
    reopen_data.port = '0;
    reopen_data.address_bit2 = 1'b0;
    reopen_data.entry = completion_entry;
  end

  // vault queues
  vault_entry_t queue [VAULTS][VAULT_DEPTH];
  logic [2:0] head_pointer [VAULTS];
  logic [2:0] tail_pointer [VAULTS];
  logic [3:0] occupancy [VAULTS];
  logic [VAULTS-1:0] push_first;
  logic [VAULTS-1:0] push_second;
  logic [VAULTS-1:0] grant;

  always_comb begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      push_first[vault] = push_new && (decision_request.vault == 2'(vault));
      push_second[vault] = push_reopen && (completion_vault == 2'(vault));
    end
  end

  // queue entries on gated clocks, with a reopen behind a new entry of the same cycle
  logic [VAULT_DEPTH-1:0] entry_new [VAULTS];
  logic [VAULT_DEPTH-1:0] entry_reopen [VAULTS];

  always_comb begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      for (int entry = 0; entry < VAULT_DEPTH; entry++) begin
        entry_new[vault][entry] = push_first[vault] && (tail_pointer[vault] == 3'(entry));
        entry_reopen[vault][entry] = push_second[vault] && (tail_pointer[vault] + {2'd0, push_first[vault]} == 3'(entry));
      end
    end
  end

  for (genvar vault = 0; vault < VAULTS; vault++) begin : g_vault
    for (genvar entry = 0; entry < VAULT_DEPTH; entry++) begin : g_entry
      logic entry_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(entry_new[vault][entry] || entry_reopen[vault][entry]),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      vault_entry_t stored;

      always_ff @(posedge entry_clock) begin
        stored <= entry_new[vault][entry] ? new_data : reopen_data;
      end

      assign queue[vault][entry] = stored;
    end
  end

  always_ff @(posedge clk) begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (!reset_n) begin
        head_pointer[vault] <= 3'd0;
        tail_pointer[vault] <= 3'd0;
        occupancy[vault] <= 4'd0;
      end else begin
        tail_pointer[vault] <= tail_pointer[vault] + {2'd0, push_first[vault]} + {2'd0, push_second[vault]};
        head_pointer[vault] <= head_pointer[vault] + {2'd0, grant[vault]};
        occupancy[vault] <= occupancy[vault] + {3'd0, push_first[vault]} + {3'd0, push_second[vault]} - {3'd0, grant[vault]};
      end
    end
  end

  // Room counts queued entries and entries that hold a successor, so a
  // reopen always finds its place in the queue.
  logic [3:0] room_count [VAULTS];
  logic [VAULTS-1:0] take_slot;

  always_comb begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      take_slot[vault] = decision_valid && keeps_vault_slot(decision_action) && (decision_request.vault == 2'(vault));
      vault_room[vault] = (room_count[vault] < 4'(VAULT_DEPTH));
      vault_last_slot[vault] = (room_count[vault] == 4'(VAULT_DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (!reset_n) begin
        room_count[vault] <= 4'd0;
      end else begin
        room_count[vault] <= room_count[vault] + {3'd0, take_slot[vault]} - {3'd0, grant[vault]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        assert (occupancy[vault] <= room_count[vault])
          else $error("vault queue holds more entries than its room count");
      end
    end
  end

  // link credits
  logic [VAULTS-1:0] credit_port;
  logic [3:0] credits [VAULTS];

  always_ff @(posedge clk) begin
    credit_port <= link_req_credit;
  end

  always_ff @(posedge clk) begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (!reset_n) begin
        credits[vault] <= 4'(LINK_CREDITS);
      end else begin
        credits[vault] <= credits[vault] + {3'd0, credit_port[vault] && reset_done} - {3'd0, grant[vault]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        assert (credits[vault] <= 4'(LINK_CREDITS))
          else $error("link credit returned beyond the reset count");
      end
    end
  end

  // round-robin link arbiter
  logic [VAULTS-1:0] eligible;
  logic [1:0] round_robin;
  logic [1:0] grant_vault;

  always_comb begin
    for (int vault = 0; vault < VAULTS; vault++) begin
      eligible[vault] = (occupancy[vault] != 4'd0) && (credits[vault] != 4'd0) && tag_available;
    end
    grant = '0;
    grant_vault = 2'd0;
    for (int offset = VAULTS - 1; offset >= 0; offset--) begin
      if (eligible[2'(round_robin + 2'(offset))]) begin
        grant = '0;
        grant[2'(round_robin + 2'(offset))] = 1'b1;
        grant_vault = 2'(round_robin + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin <= 2'd0;
    end else if (grant != '0) begin
      round_robin <= grant_vault + 2'd1;
    end
  end

  // closing of the granted head entry
  vault_entry_t head_entry [VAULTS];
  vault_entry_t granted;

  always_comb begin
    granted = '0;
    for (int vault = 0; vault < VAULTS; vault++) begin
      head_entry[vault] = queue[vault][head_pointer[vault]];
      if (grant[vault]) begin
        granted = granted | head_entry[vault];
      end
    end
  end

  assign closing_valid = (grant != '0);
  assign closing_entry = granted.entry;
  assign tag_allocate = closing_valid;

  // dispatch: wait, operand read, link request register
  logic wait_valid;
  logic read_valid;
  logic send_valid;
  vault_entry_t wait_data;
  vault_entry_t read_data;
  logic [ADDRESS_TAG_WIDTH-1:0] send_tag;
  logic [ENTRY_WIDTH-1:0] send_entry;
  logic [OPCODE_WIDTH-1:0] send_opcode;
  logic send_bit2;
  logic [1:0] wait_vault;
  logic [1:0] read_vault;
  logic [1:0] send_vault;
  logic [CUBE_TAG_WIDTH-1:0] wait_cube_tag;
  logic [CUBE_TAG_WIDTH-1:0] read_cube_tag;
  logic [CUBE_TAG_WIDTH-1:0] send_cube_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
      read_valid <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      wait_valid <= closing_valid;
      read_valid <= wait_valid;
      send_valid <= read_valid;
    end
    wait_data <= granted;
    wait_vault <= grant_vault;
    wait_cube_tag <= next_cube_tag;
    read_data <= wait_data;
    read_vault <= wait_vault;
    read_cube_tag <= wait_cube_tag;
    send_tag <= read_data.tag;
    send_entry <= read_data.entry;
    send_opcode <= read_data.opcode;
    send_bit2 <= read_data.address_bit2;
    send_vault <= read_vault;
    send_cube_tag <= read_cube_tag;
  end

  assign dispatch_pending = wait_valid;
  assign dispatch_pending_sram = wait_data.entry[7];
  assign dispatch_read_valid = read_valid;
  assign dispatch_read_entry = read_data.entry;
  assign dispatch_entry = send_entry;

  // cube tag map
  map_word_t map_word;

  always_comb begin
    map_word.zero = '0;
    map_word.tag = read_data.tag;
    map_word.vault = read_vault;
    map_word.address_bit2 = read_data.address_bit2;
    map_word.opcode = read_data.opcode;
    map_word.entry = read_data.entry;
    map_word.port = read_data.port;
    map_word.host_tag = read_data.host_tag;
  end

  assign map_write = read_valid;
  assign map_address = read_cube_tag;
  assign map_data = map_word;

  // link request register
  logic [OPCODE_WIDTH-1:0] link_opcode;
  logic link_bit2;

  always_comb begin
    if (is_reserved(send_opcode)) begin
      link_opcode = OP_READ;
    end else begin
      link_opcode = send_opcode;
    end
  end

  assign link_bit2 = send_bit2 && (send_opcode == OP_CAS32);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_req_valid <= 1'b0;
    end else begin
      link_req_valid <= send_valid;
    end
    link_req_data <= '0;
    link_req_data[REQ_OPERAND_LSB +: OPERAND_WIDTH] <= dispatch_operand;
    link_req_data[REQ_ADDRESS_LSB +: ADDRESS_WIDTH] <= {send_tag, send_entry[5:0], link_bit2, 2'b00};
    link_req_data[REQ_OPCODE_LSB +: OPCODE_WIDTH] <= link_opcode;
    link_req_data[LINK_TAG_LSB +: CUBE_TAG_WIDTH] <= send_cube_tag;
    link_req_data[LINK_VAULT_LSB +: 2] <= send_vault;
  end

  always_comb begin
    busy = wait_valid || read_valid || send_valid || link_req_valid;
    for (int vault = 0; vault < VAULTS; vault++) begin
      busy = busy || (room_count[vault] != 4'd0) || (credits[vault] != 4'(LINK_CREDITS));
    end
  end

endmodule
