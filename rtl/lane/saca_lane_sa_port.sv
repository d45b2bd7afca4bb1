module saca_lane_sa_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // row read, one word of every bank
  input  logic        read_request,
  input  logic [7:0]  read_word,
  output logic        read_grant,
  output logic        row_valid,
  output logic [7:0]  row_word,
  output logic [3:0][31:0] row_data,

  // entry write
  input  logic        write_valid,
  input  logic [9:0]  write_slot,
  input  logic [31:0] write_data,
  output logic        idle,

  // banks
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  output logic [3:0][31:0] bank_write_data,
  input  logic [3:0][31:0] bank_read_data
);

  logic [2:0]  queue_count [4];
  logic        queue_head_valid [4];
  logic [7:0]  queue_head_word [4];
  logic [31:0] queue_head_data [4];
  logic        queue_hit [4];
  logic [31:0] queue_data [4];
  logic        queue_push [4];
  logic        queue_pop [4];
  logic        queue_room;
  logic        pending;
  logic [7:0]  pending_word;

  // a read leaves each queue at most three deep, so a write never waits
  always_comb begin
    queue_room = 1'b1;
    for (int b = 0; b < 4; b++)
      if (queue_count[b] > 3'd2)
        queue_room = 1'b0;
  end

  assign read_grant = read_request & queue_room;

  always_comb begin
    idle = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (queue_head_valid[b])
        idle = 1'b0;
    end
  end

  // bank schedule: read, else queued write, else direct write
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic new_write;
      new_write = write_valid & (write_slot[1:0] == 2'(b));
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = read_word;
      bank_write_data[b] = write_data;
      queue_push[b] = 1'b0;
      queue_pop[b] = 1'b0;
      if (read_grant) begin
        bank_enable[b] = 1'b1;
        queue_push[b] = new_write;
      end
      else if (queue_head_valid[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = queue_head_word[b];
        bank_write_data[b] = queue_head_data[b];
        queue_pop[b] = 1'b1;
        queue_push[b] = new_write;
      end
      else if (new_write) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = write_slot[9:2];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_queue
    saca_lane_write_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .push        (queue_push[b]),
      .push_word   (write_slot[9:2]),
      .push_data   (write_data),
      .pop         (queue_pop[b]),
      .head_valid  (queue_head_valid[b]),
      .head_word   (queue_head_word[b]),
      .head_data   (queue_head_data[b]),
      .count       (queue_count[b]),
      .search_word (pending_word),
      .search_hit  (queue_hit[b]),
      .search_data (queue_data[b])
    );
  end

  // row register, patched with the writes that the read missed
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      row_valid <= 1'b0;
    end
    else begin
      pending <= read_grant;
      row_valid <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      pending_word <= read_word;
  end

  // row clock gate
  logic row_clock;

  saca_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (pending),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_word <= pending_word;
    for (int b = 0; b < 4; b++) begin
      if (write_valid && write_slot[1:0] == 2'(b) && write_slot[9:2] == pending_word)
        row_data[b] <= write_data;
      else if (queue_hit[b])
        row_data[b] <= queue_data[b];
      else
        row_data[b] <= bank_read_data[b];
    end
  end

endmodule
