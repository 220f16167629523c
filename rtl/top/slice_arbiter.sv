module slice_arbiter
  import baltrum_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] requests,
  output logic [3:0] grants,
  input  logic       credit_return,
  output logic [1:0] lane_valid,
  output logic [3:0] lane0_select,
  output logic [3:0] lane1_select,
  output logic       credits_outstanding
);

  // pointer is one-hot and the credit limits are registered, so a grant is a few gates after the requests
  logic [3:0] pointer;
  logic [3:0] credits;
  logic       one_credit;
  logic       two_credits;

  // requests ahead of each port in round-robin order
  logic [3:0] ahead_one;
  logic [3:0] ahead_two;

  always_comb begin
    ahead_one = 4'b0000;
    ahead_two = 4'b0000;
    for (int port = 0; port < HOST_PORTS; port++) begin
      for (int start = 0; start < HOST_PORTS; start++) begin
        int distance;
        int count;
        distance = (port - start + HOST_PORTS) % HOST_PORTS;
        count = 0;
        for (int step = 0; step < HOST_PORTS - 1; step++) begin
          if (step < distance) begin
            count = count + int'(requests[(start + step) % HOST_PORTS]);
          end
        end
        if (pointer[start] && (count >= 1)) begin
          ahead_one[port] = 1'b1;
        end
        if (pointer[start] && (count >= 2)) begin
          ahead_two[port] = 1'b1;
        end
      end
    end
  end

  // a credit returned in this cycle is granted at once, so the loop from a grant to the reuse of its credit is three cycles
  logic one_allowed;
  logic two_allowed;

  assign one_allowed = one_credit || credit_return;
  assign two_allowed = two_credits || (one_credit && credit_return);
  assign grants = requests & ((~ahead_one & {4{one_allowed}}) | (~ahead_two & {4{two_allowed}}));

  // next pointer is one past the last grant in round-robin order
  logic [3:0] first_grant;
  logic [3:0] second_grant;
  logic [3:0] last_grant;
  logic [3:0] next_pointer;
  logic [2:0] granted_count;

  assign first_grant = grants & ~ahead_one;
  assign second_grant = grants & ahead_one;
  assign last_grant = (|second_grant) ? second_grant : first_grant;
  assign next_pointer = (|grants) ? {last_grant[2:0], last_grant[3]} : pointer;

  assign granted_count = 3'(grants[0]) + 3'(grants[1]) + 3'(grants[2]) + 3'(grants[3]);

  // lane 0 takes the lower-numbered port, lane 1 the higher one of two
  logic [3:0] low_grant;
  logic [3:0] high_grant;

  assign low_grant = grants & ~(grants - 4'd1);
  assign high_grant = grants & ~low_grant;

  logic [3:0] credits_next;

  assign credits_next = credits - {1'b0, granted_count} + {3'b000, credit_return};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 4'b0001;
      credits <= 4'(INGRESS_DEPTH);
      one_credit <= 1'b1;
      two_credits <= 1'b1;
      lane_valid <= 2'b00;
    end else begin
      pointer <= next_pointer;
      credits <= credits_next;
      one_credit <= credits_next >= 4'd1;
      two_credits <= credits_next >= 4'd2;
      lane_valid <= {|high_grant, |low_grant};
    end
  end

  always_ff @(posedge clk) begin
    lane0_select <= low_grant;
    lane1_select <= high_grant;
  end

  assign credits_outstanding = credits != 4'(INGRESS_DEPTH);

  always @(posedge clk) begin
    if (reset_n) begin
      assert (credits + {3'b000, credit_return} <= 4'(INGRESS_DEPTH))
        else $error("slice_arbiter: more credits returned than issued");
    end
  end

endmodule
