module saca_register_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // crossing to the core
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        answer,
  input  logic [31:0] answer_data
);

  logic        reset_n;
  logic        answer_seen;
  logic        take;
  logic        acknowledge;
  logic [31:0] read_data;

  saca_reset_sync u_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .reset_n_out (reset_n)
  );

  saca_sync #(
    .WIDTH (1)
  ) u_answer_sync (
    .clk      (reg_clk),
    .async_in (answer),
    .sync_out (answer_seen)
  );

  // request: held as a level until the core answers, and raised only after the core has dropped
  // the answer to the previous request, also one abandoned by a reset of this side
  assign take = reset_n && !request && !acknowledge && reg_req && !answer_seen;

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      request <= 1'b0;
    else if (take)
      request <= 1'b1;
    else if (request && answer_seen)
      request <= 1'b0;
  end

  // the core reads these only while the request is high, so they change only when it is low
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // acknowledge
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else if (request && answer_seen) begin
      acknowledge <= 1'b1;
      read_data <= request_write ? 32'd0 : answer_data;
    end else if (acknowledge && !reg_req) begin
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end
  end

  // masked from the edge at which the synchronized reset falls
  assign reg_ack = acknowledge && reset_n;
  assign reg_rdata = read_data & {32{reset_n}};

endmodule
