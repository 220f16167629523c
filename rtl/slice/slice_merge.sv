module slice_merge
  import baltrum_pkg::*;
  import baltrum_inflight_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic decision_valid,
  input  action_t decision_action,
  input  logic [OPCODE_WIDTH-1:0] decision_opcode,
  input  logic [OPERAND_WIDTH-1:0] decision_operand,
  input  logic [ENTRY_WIDTH-1:0] decision_entry,
  input  logic decision_needs_read,
  input  logic dispatch_read_valid,
  input  logic [ENTRY_WIDTH-1:0] dispatch_read_entry,
  input  logic [ENTRY_WIDTH-1:0] dispatch_entry,
  output logic [OPERAND_WIDTH-1:0] dispatch_operand,
  output logic merge_event,
  output logic busy
);

  // cycle 5: merge read first, dispatch read otherwise
  logic decision_merges;
  logic [1:0] merge_read;
  logic [1:0] dispatch_read;
  logic [1:0] read_enable;
  logic [6:0] read_address [2];
  logic [OPERAND_WIDTH-1:0] read_data [2];

  assign decision_merges = decision_valid && ((decision_action == ACTION_MERGE) || (decision_action == ACTION_SUCCESSOR_MERGE));

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      merge_read[sram] = decision_merges && decision_needs_read && (decision_entry[7] == 1'(sram));
      dispatch_read[sram] = dispatch_read_valid && (dispatch_read_entry[7] == 1'(sram));
      read_enable[sram] = merge_read[sram] || dispatch_read[sram];
      read_address[sram] = merge_read[sram] ? decision_entry[6:0] : dispatch_read_entry[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((merge_read & dispatch_read) == 2'b00)
        else $error("merge read and dispatch read on one operand sram");
    end
  end

  // cycle 6 register
  logic write_valid;
  logic write_combine;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [OPCODE_WIDTH-1:0] write_opcode;
  logic [OPERAND_WIDTH-1:0] write_operand;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      merge_event <= 1'b0;
    end else begin
      write_valid <= decision_valid && writes_operand(decision_action);
      merge_event <= decision_merges;
    end
    write_combine <= decision_merges;
    write_entry <= decision_entry;
    write_opcode <= decision_opcode;
    write_operand <= decision_operand;
  end

  // forwarding registers: the last two operand writes, newest first
  logic [1:0] forward_valid;
  logic [ENTRY_WIDTH-1:0] forward_entry [2];
  logic [OPERAND_WIDTH-1:0] forward_data [2];

  function automatic logic [OPERAND_WIDTH-1:0] forwarded(input logic [ENTRY_WIDTH-1:0] entry, input logic [OPERAND_WIDTH-1:0] stored);
    if (forward_valid[0] && (forward_entry[0] == entry)) begin
      return forward_data[0];
    end
    if (forward_valid[1] && (forward_entry[1] == entry)) begin
      return forward_data[1];
    end
    return stored;
  endfunction

  logic [OPERAND_WIDTH-1:0] old_operand;
  logic [OPERAND_WIDTH-1:0] result;

  assign old_operand = forwarded(write_entry, read_data[write_entry[7]]);
  assign result = write_combine ? merge_operands(write_opcode, old_operand, write_operand) : write_operand;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= 2'b00;
    end else if (write_valid) begin
      forward_valid <= {forward_valid[0], 1'b1};
    end
    if (write_valid) begin
      forward_entry[1] <= forward_entry[0];
      forward_data[1] <= forward_data[0];
      forward_entry[0] <= write_entry;
      forward_data[0] <= result;
    end
  end

  // operand write, one owner a cycle
  logic allocation_write;
  logic merge_write;
  logic [1:0] write_enable;

  assign allocation_write = write_valid && !write_combine;
  assign merge_write = write_valid && write_combine;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(allocation_write && merge_write))
        else $error("two owners on an operand sram write port");
    end
  end

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      write_enable[sram] = (allocation_write || merge_write) && (write_entry[7] == 1'(sram));
    end
  end

  sram_128x64_2p operand_sram0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_entry[6:0]),
    .write_data(result),
    .write_mask('1)
  );

  sram_128x64_2p operand_sram1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_entry[6:0]),
    .write_data(result),
    .write_mask('1)
  );

  // cycle 9: dispatch operand, from a forwarding register when it holds the entry
  assign dispatch_operand = forwarded(dispatch_entry, read_data[dispatch_entry[7]]);

  assign busy = write_valid;

endmodule
