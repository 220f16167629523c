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

  // queue entries on gated clocks; a reopen goes behind a new entry of the same cycle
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
  logic [2:0] stage_valid;
  vault_entry_t stage_data [3];
  logic [1:0] stage_vault [3];
  logic [CUBE_TAG_WIDTH-1:0] stage_cube_tag [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], closing_valid};
    end
    stage_data[0] <= granted;
    stage_vault[0] <= grant_vault;
    stage_cube_tag[0] <= next_cube_tag;
    for (int stage = 1; stage < 3; stage++) begin
      stage_data[stage] <= stage_data[stage - 1];
      stage_vault[stage] <= stage_vault[stage - 1];
      stage_cube_tag[stage] <= stage_cube_tag[stage - 1];
    end
  end

  assign dispatch_pending = stage_valid[0];
  assign dispatch_pending_sram = stage_data[0].entry[7];
  assign dispatch_read_valid = stage_valid[1];
  assign dispatch_read_entry = stage_data[1].entry;
  assign dispatch_entry = stage_data[2].entry;

  // cube tag map
  map_word_t map_word;

  always_comb begin
    map_word.zero = '0;
    map_word.tag = stage_data[1].tag;
    map_word.vault = stage_vault[1];
    map_word.address_bit2 = stage_data[1].address_bit2;
    map_word.opcode = stage_data[1].opcode;
    map_word.entry = stage_data[1].entry;
    map_word.port = stage_data[1].port;
    map_word.host_tag = stage_data[1].host_tag;
  end

  assign map_write = stage_valid[1];
  assign map_address = stage_cube_tag[1];
  assign map_data = map_word;

  // link request register
  logic [OPCODE_WIDTH-1:0] link_opcode;
  logic link_bit2;

  assign link_opcode = is_reserved(stage_data[2].opcode) ? OP_READ : stage_data[2].opcode;
  assign link_bit2 = stage_data[2].address_bit2 && (stage_data[2].opcode == OP_CAS32);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_req_valid <= 1'b0;
    end else begin
      link_req_valid <= stage_valid[2];
    end
    link_req_data <= '0;
    link_req_data[REQ_OPERAND_LSB +: OPERAND_WIDTH] <= dispatch_operand;
    link_req_data[REQ_ADDRESS_LSB +: ADDRESS_WIDTH] <= {stage_data[2].tag, stage_data[2].entry[5:0], link_bit2, 2'b00};
    link_req_data[REQ_OPCODE_LSB +: OPCODE_WIDTH] <= link_opcode;
    link_req_data[LINK_TAG_LSB +: CUBE_TAG_WIDTH] <= stage_cube_tag[2];
    link_req_data[LINK_VAULT_LSB +: 2] <= stage_vault[2];
  end

  always_comb begin
    busy = (stage_valid != 3'b000) || link_req_valid;
    for (int vault = 0; vault < VAULTS; vault++) begin
      busy = busy || (room_count[vault] != 4'd0) || (credits[vault] != 4'(LINK_CREDITS));
    end
  end

endmodule
