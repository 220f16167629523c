module slice_release
  import baltrum_pkg::*;
  import baltrum_inflight_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_done,
  input  logic link_rsp_valid,
  input  logic [LINK_RESPONSE_WIDTH-1:0] link_rsp_data,
  input  logic tag_allocate,
  output logic tag_available,
  output logic [CUBE_TAG_WIDTH-1:0] next_cube_tag,
  input  logic map_write,
  input  logic [CUBE_TAG_WIDTH-1:0] map_address,
  input  logic [63:0] map_data,
  output logic complete_valid,
  output logic [ENTRY_WIDTH-1:0] complete_entry,
  output logic [1:0] complete_vault,
  output logic [ADDRESS_TAG_WIDTH-1:0] complete_tag,
  output logic [OPCODE_WIDTH-1:0] complete_opcode,
  output logic rsp_valid,
  output logic [SLICE_RESPONSE_WIDTH-1:0] rsp_data,
  input  logic rsp_credit,
  output logic busy
);

  // link response intake
  logic response_port_valid;
  logic [LINK_RESPONSE_WIDTH-1:0] response_port_data;
  logic intake;
  logic [CUBE_TAG_WIDTH-1:0] intake_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_port_valid <= 1'b0;
    end else begin
      response_port_valid <= link_rsp_valid;
    end
    response_port_data <= link_rsp_data;
  end

  assign intake = response_port_valid && reset_done;
  assign intake_tag = response_port_data[LINK_RESPONSE_TAG_LSB +: CUBE_TAG_WIDTH];

  // cube tag ring
  logic [CUBE_TAG_WIDTH-1:0] head;
  logic [CUBE_TAG_WIDTH:0] outstanding;
  logic [CUBE_TAGS-1:0] arrived;
  logic [CUBE_TAGS-1:0] error_bit;
  logic release_fire;

  assign tag_available = !outstanding[CUBE_TAG_WIDTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_cube_tag <= '0;
      head <= '0;
      outstanding <= '0;
    end else begin
      next_cube_tag <= next_cube_tag + CUBE_TAG_WIDTH'(tag_allocate);
      head <= head + CUBE_TAG_WIDTH'(release_fire);
      outstanding <= outstanding + (CUBE_TAG_WIDTH + 1)'(tag_allocate) - (CUBE_TAG_WIDTH + 1)'(release_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
    end else begin
      if (intake) begin
        arrived[intake_tag] <= 1'b1;
      end
      if (release_fire) begin
        arrived[head] <= 1'b0;
      end
    end
    if (intake) begin
      error_bit[intake_tag] <= response_port_data[LINK_ERROR_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && intake) begin
      assert (!arrived[intake_tag] && ((intake_tag - head) < outstanding[CUBE_TAG_WIDTH-1:0] || outstanding[CUBE_TAG_WIDTH]))
        else $error("link response for a cube tag that is not outstanding");
    end
  end

  // returned data by cube tag
  logic [63:0] data_read;

  sram_128x64_2p data_sram (
    .clk(clk),
    .read_enable(release_fire),
    .read_address(head),
    .read_data(data_read),
    .write_enable(intake),
    .write_address(intake_tag),
    .write_data(response_port_data[63:0]),
    .write_mask('1)
  );

  // host tag, port, entry and opcode by cube tag
  logic [63:0] map_read;

  sram_128x64_2p map_sram (
    .clk(clk),
    .read_enable(release_fire),
    .read_address(head),
    .read_data(map_read),
    .write_enable(map_write),
    .write_address(map_address),
    .write_data(map_data),
    .write_mask('1)
  );

  // in-order release: read both srams, then answer and complete
  logic release_valid;
  logic release_error;
  /* verilator lint_off UNUSEDSIGNAL */
  map_word_t released;
  /* verilator lint_on UNUSEDSIGNAL */
  logic release_answered;
  logic response_credit_port;
  logic [2:0] response_credits;
  logic credit_left;

  assign released = map_read;
  assign release_answered = release_valid && !is_posted(released.opcode);
  // a returned credit counts in the cycle after its pulse, so four credits cover the round trip to the top
  assign credit_left = (response_credits + 3'(response_credit_port) - 3'(release_answered)) != 3'd0;
  assign release_fire = (outstanding != '0) && arrived[head] && credit_left;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_fire;
    end
    release_error <= error_bit[head];
  end

  // completion to the table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= release_valid;
    end
    complete_entry <= released.entry;
    complete_vault <= released.vault;
    complete_tag <= released.tag;
    complete_opcode <= released.opcode;
  end

  // response lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= release_answered;
    end
    rsp_data <= '0;
    rsp_data[RSP_DATA_LSB +: OPERAND_WIDTH] <= data_read;
    rsp_data[RSP_TAG_LSB +: HOST_TAG_WIDTH] <= released.host_tag;
    rsp_data[RSP_ERROR_BIT] <= release_error;
    rsp_data[RSP_BAD_OPCODE_BIT] <= is_reserved(released.opcode);
    rsp_data[RESPONSE_WIDTH +: 2] <= released.port;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_credit_port <= 1'b0;
      response_credits <= 3'(RESPONSE_CREDITS);
    end else begin
      response_credit_port <= rsp_credit;
      response_credits <= response_credits + 3'(response_credit_port) - 3'(release_answered);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (response_credits <= 3'(RESPONSE_CREDITS))
        else $error("response credit returned beyond the reset count");
    end
  end

  assign busy = (outstanding != '0) || response_port_valid || release_valid || complete_valid || rsp_valid || (response_credits != 3'(RESPONSE_CREDITS));

endmodule
