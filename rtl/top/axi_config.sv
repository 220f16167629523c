module axi_config (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        axi_core_ready,
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        core_reset_n,
  input  logic        core_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        merge_enable,
  input  logic        gate_enable,
  input  logic [7:0]  slice_busy,
  input  logic [3:0]  requests_accepted,
  input  logic [3:0]  responses_delivered,
  input  logic [7:0]  merges
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] SCRATCH_OFFSET = 12'h00C;
  localparam logic [11:0] REQUEST_COUNT_OFFSET = 12'h010;
  localparam logic [11:0] RESPONSE_COUNT_OFFSET = 12'h014;
  localparam logic [11:0] MERGE_COUNT_OFFSET = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h42414C54;

  // axi_clk side
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic        request_pending;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        completion;
  logic [1:0]  completion_resp;
  logic [31:0] completion_data;
  logic        idle;

  // the outputs fall as axi_rst_n is asserted, ahead of the registers behind them
  assign s_axi_awready = awready && axi_reset_n;
  assign s_axi_wready = wready && axi_reset_n;
  assign s_axi_arready = arready && axi_reset_n;
  assign s_axi_bvalid = bvalid && axi_reset_n;
  assign s_axi_rvalid = rvalid && axi_reset_n;

  assign idle = !request_pending && !completion && !awready && !arready && !bvalid && !rvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      if (idle && axi_core_ready) begin
        if (s_axi_awvalid && s_axi_wvalid) begin
          awready <= 1'b1;
          wready <= 1'b1;
        end else if (s_axi_arvalid) begin
          arready <= 1'b1;
        end
      end

      if (s_axi_awready && s_axi_awvalid) begin
        request_pending <= 1'b1;
      end
      if (s_axi_arready && s_axi_arvalid) begin
        request_pending <= 1'b1;
      end

      // a transfer the core has not completed when it enters reset ends with SLVERR
      if (request_pending && (!axi_core_ready || completion)) begin
        request_pending <= 1'b0;
        bvalid <= request_write;
        rvalid <= !request_write;
      end

      if (s_axi_bvalid && s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready && s_axi_awvalid) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end else if (s_axi_arready && s_axi_arvalid) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end

    if (request_pending && !axi_core_ready) begin
      s_axi_bresp <= SLVERR;
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= 32'h00000000;
    end else if (request_pending && completion) begin
      s_axi_bresp <= completion_resp;
      s_axi_rresp <= completion_resp;
      s_axi_rdata <= completion_data;
    end
  end

  // core side
  logic [31:0] scratch;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic [31:0] merge_count;
  logic        stale;
  logic        execute;

  // a transfer left pending across a core reset is never executed, the axi side answers it
  assign execute = request_pending && !completion && !stale && core_ready;

  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;

  always_comb begin
    read_error = 1'b0;
    case (request_address)
      ID_OFFSET: read_value = ID_VALUE;
      CONTROL_OFFSET: read_value = {31'h00000000, merge_enable};
      STATUS_OFFSET: read_value = {16'h0000, slice_busy, 6'b000000, gate_enable, core_ready};
      SCRATCH_OFFSET: read_value = scratch;
      REQUEST_COUNT_OFFSET: read_value = request_count;
      RESPONSE_COUNT_OFFSET: read_value = response_count;
      MERGE_COUNT_OFFSET: read_value = merge_count;
      default: begin
        read_value = 32'h00000000;
        read_error = 1'b1;
      end
    endcase
  end

  assign write_error = (request_address != CONTROL_OFFSET) && (request_address != SCRATCH_OFFSET);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      completion <= 1'b0;
      stale <= 1'b1;
    end else if (!request_pending) begin
      completion <= 1'b0;
      stale <= 1'b0;
    end else if (execute) begin
      completion <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      if (request_write) begin
        completion_resp <= write_error ? SLVERR : OKAY;
        completion_data <= 32'h00000000;
      end else begin
        completion_resp <= read_error ? SLVERR : OKAY;
        completion_data <= read_value;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      merge_enable <= 1'b1;
      scratch <= 32'h00000000;
    end else if (execute && request_write) begin
      if ((request_address == CONTROL_OFFSET) && request_wstrb[0]) begin
        merge_enable <= request_wdata[0];
      end
      if (request_address == SCRATCH_OFFSET) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (request_wstrb[lane]) begin
            scratch[8*lane +: 8] <= request_wdata[8*lane +: 8];
          end
        end
      end
    end
  end

  // event counters
  // requests are counted on the always-on clock, responses and merges on the gated clock where they occur
  logic [2:0] request_sum;
  logic [2:0] response_sum;
  logic [3:0] merge_sum;
  logic [2:0] request_events;
  logic [2:0] response_events;
  logic [3:0] merge_events;

  always_comb begin
    request_sum = 3'd0;
    response_sum = 3'd0;
    merge_sum = 4'd0;
    for (int port = 0; port < 4; port++) begin
      request_sum = request_sum + {2'b00, requests_accepted[port]};
      response_sum = response_sum + {2'b00, responses_delivered[port]};
    end
    for (int slice = 0; slice < 8; slice++) begin
      merge_sum = merge_sum + {3'b000, merges[slice]};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request_events <= 3'd0;
      request_count <= 32'h00000000;
    end else begin
      request_events <= request_sum;
      request_count <= request_count + {29'h00000000, request_events};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      response_events <= 3'd0;
      merge_events <= 4'd0;
      response_count <= 32'h00000000;
      merge_count <= 32'h00000000;
    end else begin
      response_events <= response_sum;
      merge_events <= merge_sum;
      response_count <= response_count + {29'h00000000, response_events};
      merge_count <= merge_count + {28'h0000000, merge_events};
    end
  end

endmodule
