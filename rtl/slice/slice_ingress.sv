module slice_ingress
  import baltrum_pkg::*;
  import baltrum_inflight_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [1:0] req_valid,
  input  logic [2*LANE_WIDTH-1:0] req_data,
  output logic req_credit,
  output logic head_valid,
  output request_t head,
  input  logic pop,
  output logic busy
);

  logic [1:0] lane_valid;
  logic [LANE_WIDTH-1:0] lane_data [2];
  request_t lane_request [2];

  request_t fifo [INGRESS_DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  logic fifo_empty;
  logic push_first;
  logic push_second;
  request_t first_data;
  request_t second_data;
  logic [3:0] next_count;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= req_valid;
    end
    lane_data[0] <= req_data[0 +: LANE_WIDTH];
    lane_data[1] <= req_data[LANE_WIDTH +: LANE_WIDTH];
  end

  assign lane_request[0] = request_of_lane(lane_data[0]);
  assign lane_request[1] = request_of_lane(lane_data[1]);

  // head: fifo first, then the lanes in order
  assign fifo_empty = (count == 4'd0);
  assign head_valid = !fifo_empty || (lane_valid != 2'b00);

  always_comb begin
    if (!fifo_empty) begin
      head = fifo[read_pointer];
    end else if (lane_valid[0]) begin
      head = lane_request[0];
    end else begin
      head = lane_request[1];
    end
  end

  // lanes not taken by the issue go into the fifo, lane 0 first
  always_comb begin
    push_first = 1'b0;
    push_second = 1'b0;
    first_data = lane_request[0];
    second_data = lane_request[1];
    if (!fifo_empty || !pop) begin
      if (lane_valid[0]) begin
        push_first = 1'b1;
        push_second = lane_valid[1];
      end else begin
        push_first = lane_valid[1];
        first_data = lane_request[1];
      end
    end else if (lane_valid[0]) begin
      push_first = lane_valid[1];
      first_data = lane_request[1];
    end
  end

  assign next_count = count + {3'd0, push_first} + {3'd0, push_second} - {3'd0, pop && !fifo_empty};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop && !fifo_empty) begin
        read_pointer <= read_pointer + 3'd1;
      end
      write_pointer <= write_pointer + {2'd0, push_first} + {2'd0, push_second};
      count <= next_count;
    end
  end

  // fifo entries on gated clocks
  logic [INGRESS_DEPTH-1:0] entry_write;
  logic [INGRESS_DEPTH-1:0] entry_clock;
  logic [INGRESS_DEPTH-1:0] entry_takes_first;

  always_comb begin
    for (int entry = 0; entry < INGRESS_DEPTH; entry++) begin
      entry_takes_first[entry] = push_first && (write_pointer == 3'(entry));
      entry_write[entry] = entry_takes_first[entry] || (push_second && (write_pointer + 3'd1 == 3'(entry)));
    end
  end

  for (genvar entry = 0; entry < INGRESS_DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    request_t stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= entry_takes_first[entry] ? first_data : second_data;
    end

    assign fifo[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (next_count <= 4'(INGRESS_DEPTH))
        else $error("ingress fifo overrun");
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop;
    end
  end

  assign busy = !fifo_empty || (lane_valid != 2'b00);

endmodule
