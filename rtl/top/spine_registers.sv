module spine_registers (
  input  logic       clk,
  input  logic       merge_enable,
  output logic       slice_merge_enable,
  input  logic [1:0] slice_busy,
  input  logic [1:0] slice_reset_done,
  input  logic [1:0] slice_merge_event,
  output logic [1:0] busy,
  output logic [1:0] reset_done,
  output logic [1:0] merge_event
);

  always_ff @(posedge clk) begin
    slice_merge_enable <= merge_enable;
    busy <= slice_busy;
    reset_done <= slice_reset_done;
    merge_event <= slice_merge_event;
  end

endmodule
