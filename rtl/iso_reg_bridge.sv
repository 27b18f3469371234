// Register port clock crossing
module iso_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        ack_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        clk_reg_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // Register clock side
  logic request;
  logic acknowledge_seen;
  logic start;
  logic finish;
  logic ack_register;
  logic held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;

  // Clock side
  logic acknowledge;
  logic request_seen;
  logic [31:0] held_read_data;

  // Accept an access only when idle and out of reset. The start term takes
  // the timed reset alone, because it enables the held address and data.
  assign start = reg_req && !request && !acknowledge_seen && reg_rst_n;
  assign finish = request && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  iso_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // Acknowledge the requester
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_register <= 1'b0;
    end else begin
      ack_register <= finish;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= held_read_data;
    end
  end

  // Gate with the local reset copy so no acknowledge leaves while it is low
  assign reg_ack = ack_register && ack_rst_n;

  // Clock side handshake
  iso_sync u_request_sync (
    .clk(clk),
    .rst_n(clk_reg_rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!clk_reg_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Strobe once per request
  assign access_valid = request_seen && !acknowledge;

  // Pass the held fields without synchronizers; they stay still while the handshake is open
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      held_read_data <= access_read_data;
    end
  end

endmodule
