// Reset race at a register-port edge

module reset_race_check (
  input logic        clk,
  input logic        rp_clk,

  // Register-port side inputs
  input logic        rp_req,
  input logic        rp_write,
  input logic [7:0]  rp_addr,
  input logic [31:0] rp_wdata,
  input logic        acknowledge_level,
  input logic [31:0] read_data,

  // Core side inputs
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

  // Two copies of each block see the same inputs and state. Copy 0 sees its reset low at the
  // checked edge and copy 1 sees it high. A flop that races the reset takes its next value
  // from either copy, so every mix of the two copies is a possible outcome of the edge.
  logic after_edge = 1'b0;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lsu_rp_bridge u_bridge (
      .rp_clk            (rp_clk),
      .rp_reset          (copy == 1),
      .rp_req            (rp_req),
      .rp_write          (rp_write),
      .rp_addr           (rp_addr),
      .rp_wdata          (rp_wdata),
      .rp_ack            (),
      .rp_rdata          (),
      .request_level     (),
      .request_write     (),
      .request_addr      (),
      .request_wdata     (),
      .acknowledge_level (acknowledge_level),
      .read_data         (read_data)
    );

    lsu_regs u_regs (
      .clk               (clk),
      .reset             (copy == 1),
      .scan_en           (scan_en),
      .request_level     (request_level),
      .request_write     (request_write),
      .request_addr      (request_addr),
      .request_wdata     (request_wdata),
      .acknowledge_level (),
      .read_data         (),
      .ready             (ready),
      .queue_count       (queue_count),
      .inject_control    (),
      .inject_mask       (),
      .inject_consume    (inject_consume),
      .count_event       (count_event),
      .dropped_count     (dropped_count)
    );
  end

  // Start both copies from one arbitrary state. No flop has an initial value, so the edge
  // is checked from every state, reachable or not.
  always_comb begin
    if (!after_edge) begin
      assume (g_copy[0].u_bridge.request_level == g_copy[1].u_bridge.request_level);
      assume (g_copy[0].u_bridge.acknowledged == g_copy[1].u_bridge.acknowledged);
      assume (g_copy[0].u_bridge.request_write == g_copy[1].u_bridge.request_write);
      assume (g_copy[0].u_bridge.request_addr == g_copy[1].u_bridge.request_addr);
      assume (g_copy[0].u_bridge.request_wdata == g_copy[1].u_bridge.request_wdata);
      assume (g_copy[0].u_bridge.read_held == g_copy[1].u_bridge.read_held);
      assume (g_copy[0].u_bridge.u_acknowledge_sync.first_stage ==
              g_copy[1].u_bridge.u_acknowledge_sync.first_stage);
      assume (g_copy[0].u_bridge.u_acknowledge_sync.q == g_copy[1].u_bridge.u_acknowledge_sync.q);

      assume (g_copy[0].u_regs.u_request_sync.first_stage ==
              g_copy[1].u_regs.u_request_sync.first_stage);
      assume (g_copy[0].u_regs.u_request_sync.q == g_copy[1].u_regs.u_request_sync.q);
      assume (g_copy[0].u_regs.acknowledge_level == g_copy[1].u_regs.acknowledge_level);
      assume (g_copy[0].u_regs.read_data == g_copy[1].u_regs.read_data);
      assume (g_copy[0].u_regs.inject_control == g_copy[1].u_regs.inject_control);
      assume (g_copy[0].u_regs.inject_mask == g_copy[1].u_regs.inject_mask);
      assume (g_copy[0].u_regs.dropped_reports == g_copy[1].u_regs.dropped_reports);
      assume (g_copy[0].u_regs.counter == g_copy[1].u_regs.counter);
    end
  end

  // Keep the values from before the edge
  logic        request_level_before;
  logic        acknowledged_before;
  logic        rp_write_before;
  logic [7:0]  rp_addr_before;
  logic [31:0] rp_wdata_before;
  logic [31:0] read_data_before;
  logic        acknowledge_level_before;
  logic [31:0] read_value_before;

  always_ff @(posedge rp_clk) begin
    request_level_before <= g_copy[0].u_bridge.request_level;
    acknowledged_before <= g_copy[0].u_bridge.acknowledged;
    rp_write_before <= rp_write;
    rp_addr_before <= rp_addr;
    rp_wdata_before <= rp_wdata;
    read_data_before <= read_data;
  end

  always_ff @(posedge clk) begin
    after_edge <= 1'b1;
    acknowledge_level_before <= g_copy[0].u_regs.acknowledge_level;
    read_value_before <= g_copy[0].u_regs.read_value;
  end

  // Check every pairing of the copy that raised a level with the copy that held the data
  for (genvar level_copy = 0; level_copy < 2; level_copy++) begin : g_level
    for (genvar data_copy = 0; data_copy < 2; data_copy++) begin : g_data
      always_comb begin
        if (after_edge && !request_level_before && g_copy[level_copy].u_bridge.request_level) begin
          request_fields_loaded: assert (
            g_copy[data_copy].u_bridge.request_write == rp_write_before &&
            g_copy[data_copy].u_bridge.request_addr == rp_addr_before &&
            g_copy[data_copy].u_bridge.request_wdata == rp_wdata_before);
        end

        if (after_edge && !acknowledged_before && g_copy[level_copy].u_bridge.acknowledged) begin
          read_held_loaded: assert (g_copy[data_copy].u_bridge.read_held == read_data_before);
        end

        if (after_edge && !acknowledge_level_before && g_copy[level_copy].u_regs.acknowledge_level) begin
          read_data_loaded: assert (g_copy[data_copy].u_regs.read_data == read_value_before);
        end
      end
    end
  end

endmodule
