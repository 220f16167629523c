module response_buffer
  import baltrum_pkg::*;
#(
  parameter int WIDTH = 79
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  // one-hot pointers keep the entry enables and the head select to one gate
  logic [RESPONSE_CREDITS-1:0][WIDTH-1:0] entries;
  logic [RESPONSE_CREDITS-1:0] write_pointer;
  logic [RESPONSE_CREDITS-1:0] read_pointer;
  logic [RESPONSE_CREDITS-1:0] occupied;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RESPONSE_CREDITS; entry++) begin
      if (push && write_pointer[entry]) begin
        entries[entry] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'b0001;
      read_pointer <= 4'b0001;
      occupied <= 4'b0000;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[2:0], write_pointer[3]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[2:0], read_pointer[3]};
      end
      occupied <= (occupied | ({4{push}} & write_pointer)) & ~({4{pop}} & read_pointer);
      credit <= pop;
    end
  end

  assign head_valid = |(occupied & read_pointer);

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < RESPONSE_CREDITS; entry++) begin
      head_data = head_data | ({WIDTH{read_pointer[entry]}} & entries[entry]);
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!push || !(|(occupied & write_pointer)))
        else $error("response_buffer: response without a credit");
    end
  end

endmodule
