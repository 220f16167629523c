module slice_control (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_merge_enable,
  input  logic ingress_busy,
  input  logic issue_busy,
  input  logic table_busy,
  input  logic replay_busy,
  input  logic merge_busy,
  input  logic vault_busy,
  input  logic release_busy,
  output logic reset_n,
  output logic reset_done,
  output logic merge_enable,
  output logic busy
);

  logic reset_port_n;
  logic reset_stage_n;

  // reset stages
  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_stage_n <= reset_port_n;
    reset_done <= reset_stage_n;
  end

  assign reset_n = reset_stage_n;

  // configuration
  always_ff @(posedge clk) begin
    merge_enable <= cfg_merge_enable;
  end

  // busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ingress_busy | issue_busy | table_busy | replay_busy | merge_busy | vault_busy | release_busy;
    end
  end

endmodule
