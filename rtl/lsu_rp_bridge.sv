// Register-port handshake, rp_clk side

module lsu_rp_bridge (
  input  logic        rp_clk,
  input  logic        rp_reset,

  // Register port
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // Core side, fields held while the request level is high
  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic        acknowledge_seen;
  logic        acknowledged;
  logic        start;
  logic        finish;
  logic [31:0] read_held;

  // Synchronize the acknowledge level
  lsu_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (rp_clk),
    .reset (rp_reset),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // Start only once the core acknowledge is seen low. After a reset of this side alone the core
  // side may still be finishing the abandoned request.
  assign start = rp_req & ~request_level & ~acknowledged & ~acknowledge_seen;
  assign finish = request_level & acknowledge_seen;

  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      request_level <= 1'b0;
      acknowledged <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (finish) begin
      request_level <= 1'b0;
      acknowledged <= 1'b1;
    end else if (acknowledged && !rp_req && !acknowledge_seen) begin
      acknowledged <= 1'b0;
    end
  end

  // Hold the request fields for the core side. The load follows start alone, like the rise
  // of the request level: a reset that asserts near the edge may clear the level or not, and
  // the fields must be loaded whenever the level can rise.
  always_ff @(posedge rp_clk) begin
    if (start) begin
      request_write <= rp_write;
      request_addr <= rp_addr;
      request_wdata <= rp_wdata;
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge rp_clk) begin
    if (finish) begin
      read_held <= read_data;
    end
  end

  assign rp_ack = acknowledged & ~rp_reset;
  assign rp_rdata = read_held & {32{rp_ack}};

endmodule
