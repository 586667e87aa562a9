// Read data held through the acknowledge

module read_hold_check (
  input logic        clk,
  input logic        reset,
  input logic        scan_en,
  input logic        request_level,
  input logic        request_write,
  input logic [7:0]  request_addr,
  input logic [31:0] request_wdata,
  input logic        ready,
  input logic [2:0]  queue_count,
  input logic        inject_consume,
  input logic [15:0] count_event,
  input logic [1:0]  dropped_count
);

  logic        acknowledge_level;
  logic [31:0] read_data;

  lsu_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .ready             (ready),
    .queue_count       (queue_count),
    .inject_control    (),
    .inject_mask       (),
    .inject_consume    (inject_consume),
    .count_event       (count_event),
    .dropped_count     (dropped_count)
  );

  // Keep the values of the previous clk cycle
  logic        started = 1'b0;
  logic        request_level_before;
  logic        request_write_before;
  logic [7:0]  request_addr_before;
  logic [31:0] request_wdata_before;
  logic        acknowledge_level_before;
  logic [31:0] read_data_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    request_level_before <= request_level;
    request_write_before <= request_write;
    request_addr_before <= request_addr;
    request_wdata_before <= request_wdata;
    acknowledge_level_before <= acknowledge_level;
    read_data_before <= read_data;
  end

  // Hold the request fields while the request level is high
  always_comb begin
    if (started && request_level_before && request_level) begin
      assume (request_write == request_write_before &&
              request_addr == request_addr_before &&
              request_wdata == request_wdata_before);
    end
  end

  // Start in the register-port reset, which holds the request level low while the
  // synchronizer and the acknowledge settle from their power-up values
  logic [2:0] startup_edges = 3'd0;
  logic       settled;

  assign settled = startup_edges == 3'd4;

  always_ff @(posedge clk) begin
    if (!settled) begin
      startup_edges <= startup_edges + 3'd1;
    end
  end

  always_comb begin
    if (!settled) begin
      assume (!request_level);
    end
  end

  // Raise the request level only after the acknowledge has been low since the level fell
  logic acknowledge_low_seen = 1'b0;

  always_ff @(posedge clk) begin
    acknowledge_low_seen <= settled & ~request_level & (acknowledge_low_seen | ~acknowledge_level);
  end

  always_comb begin
    if (started && !request_level_before && request_level) begin
      assume (acknowledge_low_seen);
    end
  end

  // Drop the request level only after the acknowledge has been high. The register-port side
  // drops it when it has seen the acknowledge through its own synchronizer.
  logic acknowledge_seen = 1'b0;

  always_ff @(posedge clk) begin
    acknowledge_seen <= request_level & (acknowledge_seen | acknowledge_level);
  end

  always_comb begin
    if (started && request_level_before && !request_level) begin
      assume (acknowledge_seen);
    end
  end

  // Hold the core reset for at least 4 edges once it is seen. The interface asks for 4 clk
  // cycles of rst_n, and the synchronizer only lengthens the reset by its release edges.
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (reset_edges != 3'd0 && reset_edges != 3'd4) begin
      assume (reset);
    end
  end

  // Track the transfer from the rise of the acknowledge while the request level stays high
  logic holding = 1'b0;

  always_ff @(posedge clk) begin
    holding <= request_level & (holding | (started & acknowledge_level & ~acknowledge_level_before));
  end

  // Check the handshake state that each phase of the transfer implies. These make the
  // property inductive.
  logic request_first_stage;
  logic request_seen;

  assign request_first_stage = u_regs.u_request_sync.first_stage;
  assign request_seen = u_regs.request_seen;

  always_comb begin
    if (acknowledge_low_seen) begin
      idle_after_acknowledge_low: assert (!request_first_stage && !request_seen && !acknowledge_level);
    end

    if (acknowledge_seen) begin
      acknowledge_stays_high: assert (request_first_stage && request_seen && acknowledge_level);
    end

    if (holding) begin
      acknowledge_high_while_holding: assert (request_first_stage && request_seen && acknowledge_level);
    end
  end

  // Read data stays as loaded while the register-port side may still capture it
  always_comb begin
    if (holding) begin
      read_data_held: assert (read_data == read_data_before);
    end
  end

  // Reach a core reset inside a held transfer, and the end of that transfer
  logic reset_in_transfer = 1'b0;

  always_ff @(posedge clk) begin
    reset_in_transfer <= holding & request_level & (reset_in_transfer | reset);
  end

  always_comb begin
    transfer_ends_after_reset: cover (reset_in_transfer && !request_level);
  end

endmodule
