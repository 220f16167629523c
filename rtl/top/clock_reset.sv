module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_clk,
  input  logic       axi_rst_n,
  input  logic       scan_en,
  input  logic       host_pending,
  input  logic       hub_active,
  input  logic [7:0] slice_busy,
  input  logic       config_pending,
  input  logic [7:0] slice_reset_done,
  output logic       gated_clk,
  output logic       core_reset_n,
  output logic       core_ready,
  output logic       axi_reset_n,
  output logic       axi_core_ready,
  output logic       gate_enable
);

  // reset synchronizers
  reset_synchronizer u_core_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .sync_reset_n(core_reset_n)
  );

  reset_synchronizer u_axi_sync (
    .clk(axi_clk),
    .async_reset_n(axi_rst_n),
    .sync_reset_n(axi_reset_n)
  );

  // reset done return
  // a slice counts as done only after its reset_done was seen low, so a done level left over from before the reset is not taken
  logic [7:0] entered_reset;
  logic       all_done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entered_reset <= 8'h00;
      all_done <= 1'b0;
    end else begin
      entered_reset <= entered_reset | ~slice_reset_done;
      all_done <= &(entered_reset & slice_reset_done);
    end
  end

  // ready falls with the synchronizer output, one edge ahead of all_done
  assign core_ready = core_reset_n && all_done;

  // the axi side sees the core's state only through axi_clk flops, its reset as well as its release,
  // so the AXI4-Lite slave and its master always agree on a handshake around a core reset
  signal_synchronizer u_core_axi_sync (
    .clk(axi_clk),
    .async_in(core_ready),
    .sync_out(axi_core_ready)
  );

  // root gate enable and hold
  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic       gate_terms;
  logic       work_pending;
  logic [2:0] hold;

  // terms from the gated branch are registered once on the always-on clock, because they only rise while the clock runs and the hold covers the extra cycle
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      work_pending <= 1'b0;
    end else begin
      work_pending <= hub_active || (|slice_busy);
    end
  end

  assign gate_terms = host_pending || work_pending || config_pending || !all_done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hold <= 3'd0;
    end else if (gate_terms) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign gate_enable = gate_terms || (hold != 3'd0);

  clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
