// Control and status registers, core side

module lsu_regs
  import lsu_pkg::*;
#(
  parameter int DIR_WAYS = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Register-port handshake, fields held by the register-port side
  input  logic              request_level,
  input  logic              request_write,
  input  logic [7:0]        request_addr,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge_level,
  output logic [31:0]       read_data,

  // Status
  input  logic              ready,
  input  logic [2:0]        queue_count,

  // Error injection
  output logic [5:0]        inject_control,
  output logic [63:0]       inject_mask,
  input  logic              inject_consume,

  // Events
  input  logic [15:0]       count_event,
  input  logic [1:0]        dropped_count
);

  localparam logic [31:0] ID_VALUE = {24'h4C5301, 8'(DIR_WAYS)};

  logic              request_seen;
  logic              access;
  logic              write;
  logic [31:0]       read_value;
  logic              dropped_write;
  logic              dropped_load;
  logic              dropped_clk;
  logic [31:0]       dropped_reports;
  logic [15:0]       counter_write;
  logic [15:0][31:0] counter;

  // Synchronize the request level. The core reset clears neither this synchronizer nor the
  // acknowledge level: an acknowledge that has risen stays high until the request level is
  // seen low, so that the same transfer is not accessed again after the reset and the read
  // data stays unchanged while the register-port side may still capture it. Both settle
  // within three clk edges of the request level being low, which the register-port reset
  // ensures before the core leaves reset.
  lsu_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request_level),
    .q     (request_seen)
  );

  // Access once per request, in the cycle before the acknowledge rises. The read data follows
  // the access alone, so it is loaded at every edge at which the acknowledge can rise; the
  // acknowledge rises only outside the reset, and a write in the reset is lost to the reset.
  assign access = request_seen & ~acknowledge_level;
  assign write = access & request_write;

  always_ff @(posedge clk) begin
    if (access && !reset) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // Update the injection control and mask
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_control <= 6'd0;
    end else if (write && request_addr == REG_INJECT_CONTROL) begin
      inject_control <= request_wdata[5:0];
    end else if (inject_consume) begin
      inject_control[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_mask <= 64'd0;
    end else if (write && request_addr == REG_INJECT_MASK_LOW) begin
      inject_mask[31:0] <= request_wdata;
    end else if (write && request_addr == REG_INJECT_MASK_HIGH) begin
      inject_mask[63:32] <= request_wdata;
    end
  end

  // Count dropped reports, a write wins
  assign dropped_write = write & (request_addr == REG_DROPPED_REPORTS);
  assign dropped_load = reset | dropped_write | (dropped_count != 2'd0);

  lsu_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (scan_en),
    .gclk        (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (reset) begin
      dropped_reports <= 32'd0;
    end else if (dropped_write) begin
      dropped_reports <= request_wdata;
    end else begin
      dropped_reports <= dropped_reports + {30'd0, dropped_count};
    end
  end

  // Count pipe events, a write wins. Each counter's clock gate is its only enable, so the
  // increment below takes effect in event cycles alone.
  for (genvar n = 0; n < 16; n++) begin : g_counter
    logic        counter_load;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_write[n] = write & (request_addr == REG_COUNTER_BASE + 8'(n));
    assign counter_load = reset | counter_write[n] | count_event[n];

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= 32'd0;
      end else if (counter_write[n]) begin
        count <= request_wdata;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[n] = count;
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_STATUS: begin
        read_value = {27'd0, queue_count, inject_control[0], ready};
      end
      REG_INJECT_CONTROL: begin
        read_value = {26'd0, inject_control};
      end
      REG_INJECT_MASK_LOW: begin
        read_value = inject_mask[31:0];
      end
      REG_INJECT_MASK_HIGH: begin
        read_value = inject_mask[63:32];
      end
      REG_DROPPED_REPORTS: begin
        read_value = dropped_reports;
      end
      default: begin
        if (request_addr[7:4] == REG_COUNTER_BASE[7:4]) begin
          read_value = counter[request_addr[3:0]];
        end
      end
    endcase
  end

  // Hold the read data until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
