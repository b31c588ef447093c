// Fetch requests and lane commands

module txd_fetch
  import txd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                look_valid,
  input  logic                look_hit,
  input  logic [LINE_W-1:0]   look_base,
  input  logic [3:0]          look_offset,
  input  logic                look_two,
  input  logic [1:0]          look_raw,
  input  logic [1:0]          look_lane,
  input  logic [LANES-1:0]    look_lane_hot,
  input  logic [LINE_W-1:0]   miss_line,
  output logic                fetch_ready,

  input  logic [LANES-1:0]    lane_free,
  output logic [LANES-1:0]    cmd_valid,
  output logic [1:0]          cmd_raw,
  output logic                cmd_two,

  output logic                l2_req_valid,
  input  logic                l2_req_ready,
  output logic [L2_REQ_W-1:0] l2_req_data,

  output logic [6:0]          pending_sent,
  input  logic                pending_pop,
  input  logic [5:0]          credit_index,
  output logic [3:0]          credit_entry,
  input  logic [5:0]          return_index,
  output logic [3:0]          return_entry
);

  localparam int FIFO_DEPTH = 2;
  localparam int FIFO_PTR_W = 2;
  localparam int ENTRY_W = LINE_W + 2;
  localparam int STAGE_W = $clog2(STAGE_BEATS + 1);

  logic [STAGE_W-1:0] stage_free [LANES];
  logic [STAGE_W-1:0] stage_next [LANES];
  logic [LANES-1:0]   stage_room;
  logic [LANES-1:0]   room_one;
  logic [LANES-1:0]   room_two;
  logic               push;
  logic               commit;
  logic               fifo_full;
  logic               pending_full;
  logic [6:0]         pending_count;
  logic [6:0]         pending_tail;
  logic [6:0]         pending_next;
  logic [LINE_W-1:0]  line;
  logic [ENTRY_W-1:0] request;

  logic [ENTRY_W-1:0]    fifo [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] fifo_write;
  logic [FIFO_PTR_W-1:0] fifo_read;
  logic                  fifo_pop;
  logic                  port_clk;
  logic [ENTRY_W-1:0]    request_n;

  logic [3:0] pending [L2_OUTSTANDING];

  // Check lane staging and queue space
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (look_two) begin
        stage_room[k] = room_two[k];
      end else begin
        stage_room[k] = room_one[k];
      end
    end
  end

  assign fifo_full = fifo_write - fifo_read == FIFO_PTR_W'(FIFO_DEPTH);

  // The one-hot lane keeps the wide fan-out of the binary lane off the
  // stall path
  assign fetch_ready = !fifo_full && !pending_full && (!look_hit || (stage_room & look_lane_hot) != '0);
  assign push = look_valid && fetch_ready;
  assign commit = push && look_hit;

  // Form the body or header request
  assign line = look_base + LINE_W'(look_offset);

  always_comb begin
    if (look_hit) begin
      request[LINE_W-1:0] = line;
    end else begin
      request[LINE_W-1:0] = miss_line;
    end
    request[L2_REQ_TWO] = look_hit && look_two;
    request[L2_REQ_HEADER] = !look_hit;
  end

  // Count staging beats of each lane. The room flags are registered from the
  // next count, which keeps the counters' compare off the stall path into
  // the header SRAM address.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (commit && look_lane_hot[k]) begin
        stage_next[k] = stage_free[k] + STAGE_W'(lane_free[k]) - (look_two ? STAGE_W'(2) : STAGE_W'(1));
      end else begin
        stage_next[k] = stage_free[k] + STAGE_W'(lane_free[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        stage_free[k] <= STAGE_W'(STAGE_BEATS);
        room_one[k] <= 1'b1;
        room_two[k] <= 1'b1;
      end else begin
        stage_free[k] <= stage_next[k];
        room_one[k] <= stage_next[k] != '0;
        room_two[k] <= stage_next[k] >= STAGE_W'(2);
      end
    end
  end

  // Register the lane command
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        cmd_valid[k] <= 1'b0;
      end else begin
        cmd_valid[k] <= commit && look_lane_hot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_raw <= look_raw;
    cmd_two <= look_two;
  end

  // Queue the request for the port
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic               load;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    assign load = push && fifo_write[FIFO_PTR_W-2:0] == (FIFO_PTR_W-1)'(i);

    txd_cg u_cg (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request;
    end

    assign fifo[i] = entry;
  end

  assign fifo_pop = fifo_write != fifo_read && (!l2_req_valid || l2_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      l2_req_valid <= 1'b0;
    end else begin
      fifo_write <= fifo_write + FIFO_PTR_W'(push);
      fifo_read <= fifo_read + FIFO_PTR_W'(fifo_pop);
      if (!l2_req_valid || l2_req_ready) begin
        l2_req_valid <= fifo_write != fifo_read;
      end
    end
  end

  // Gate the port register's clock, which keeps l2_req_ready off its 42 data
  // bits. The register holds inverted data so that the port takes the flops'
  // inverted output directly.
  txd_cg u_port_cg (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    request_n <= ~fifo[fifo_read[FIFO_PTR_W-2:0]];
  end

  assign l2_req_data = {(L2_REQ_W-ENTRY_W)'(0), ~request_n};

  // Keep the destination and beat count of every outstanding request. Each
  // entry has its own clock gate, which costs less than a hold multiplexer on
  // each of its bits.
  for (genvar i = 0; i < L2_OUTSTANDING; i++) begin : g_pending
    logic       load;
    logic       entry_clk;
    logic [3:0] entry;

    assign load = push && pending_tail[5:0] == 6'(i);

    txd_cg u_cg (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {!look_hit, look_lane, look_hit && look_two};
    end

    assign pending[i] = entry;
  end

  // Register the full flag from the next count, which keeps the return
  // pointers off the stall path. The count steps are formed ahead of push,
  // which arrives late.
  always_comb begin
    if (push && !pending_pop) begin
      pending_next = pending_count + 1'b1;
    end else if (!push && pending_pop) begin
      pending_next = pending_count - 1'b1;
    end else begin
      pending_next = pending_count;
    end
  end

  // Count the requests sent, because the L2 takes credits only for beats
  // whose requests it has already received
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail <= '0;
      pending_sent <= '0;
      pending_count <= '0;
      pending_full <= 1'b0;
    end else begin
      pending_tail <= pending_tail + 7'(push);
      pending_sent <= pending_sent + 7'(l2_req_valid && l2_req_ready);
      pending_count <= pending_next;
      pending_full <= pending_next == 7'(L2_OUTSTANDING);
    end
  end

  assign credit_entry = pending[credit_index];
  assign return_entry = pending[return_index];

endmodule
