module host_port
  import baltrum_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         req_valid,
  output logic         req_ready,
  // request bits [127:119] are reserved and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         head_valid,
  output logic [118:0] head_request,
  output logic [7:0]   head_slice,
  output logic [1:0]   head_vault,
  input  logic         head_taken,
  output logic         accepted
);

  // the slice is kept one-hot so the arbiters need no decode
  logic [118:0] in_request;
  logic [4:0]   in_hash;
  logic [7:0]   in_slice;

  assign in_request = req_data[118:0];
  assign in_hash = address_hash(req_data[REQ_ADDRESS_LSB +: ADDRESS_WIDTH]);
  assign in_slice = 8'b00000001 << in_hash[4:2];
  assign accepted = req_valid & req_ready;

  // ready drops as rst_n is asserted, not at the next edge
  logic ready;

  assign req_ready = ready && core_reset_n;

  // two-entry buffer with pointers, so a late grant moves only the pointer and count flops
  logic [1:0][128:0] entries;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;

  assign count_next = count + {1'b0, accepted} - {1'b0, head_taken};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      if (accepted) begin
        write_pointer <= !write_pointer;
      end
      if (head_taken) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accepted && (write_pointer == 1'(entry))) begin
        entries[entry] <= {in_slice, in_hash[1:0], in_request};
      end
    end
  end

  logic [128:0] head_entry;

  assign head_entry = read_pointer ? entries[1] : entries[0];
  assign head_valid = count != 2'd0;
  assign head_request = head_entry[118:0];
  assign head_slice = head_entry[128:121];
  assign head_vault = head_entry[120:119];

endmodule
