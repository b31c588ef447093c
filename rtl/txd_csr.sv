// Core-side control and status

module txd_csr (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        count_en,
  input  logic        count_req,
  input  logic        count_miss,
  input  logic        beat_taken,
  input  logic        snap_req,
  input  logic        snap_sel_miss,
  input  logic        snap_sel_beat,
  output logic        snap_ack,
  output logic [31:0] snap_count,
  input  logic        flush_req,
  output logic        flush_ack,
  output logic        flush_start,
  input  logic        flush_busy,
  output logic        core_ready
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_RUN,
    FLUSH_DONE
  } flush_state_t;

  logic count_en_core;
  logic snap_req_core;
  logic flush_req_core;
  logic ready_q;
  logic req_event_q;
  logic miss_event_q;
  logic beat_event_q;
  logic [31:0] req_count;
  logic [31:0] miss_count;
  logic [31:0] beat_count;
  logic snap_ack_q;
  logic [31:0] snap_count_q;
  flush_state_t flush_state;
  logic flush_start_q;
  logic flush_ack_q;

  // synchronize the APB-side levels
  txd_sync #(.WIDTH(1)) u_sync_count_en (
    .clk (clk),
    .d   (count_en),
    .q   (count_en_core)
  );

  txd_sync #(.WIDTH(1)) u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_core)
  );

  txd_sync #(.WIDTH(1)) u_sync_flush_req (
    .clk (clk),
    .d   (flush_req),
    .q   (flush_req_core)
  );

  // Arm only once both requests have been seen low since reset. The APB side
  // drops its requests when it sees core_ready low, so a request left over
  // from before the reset is never served.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else if (!snap_req_core && !flush_req_core) begin
      ready_q <= 1'b1;
    end
  end

  // Register the events first, because they come from the centre slot and
  // the counters sit with the APB logic at the west end.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_event_q <= 1'b0;
      miss_event_q <= 1'b0;
      beat_event_q <= 1'b0;
    end else begin
      req_event_q <= count_req;
      miss_event_q <= count_miss;
      beat_event_q <= beat_taken;
    end
  end

  // saturating event counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_count <= '0;
    end else if (count_en_core && req_event_q && req_count != '1) begin
      req_count <= req_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      miss_count <= '0;
    end else if (count_en_core && miss_event_q && miss_count != '1) begin
      miss_count <= miss_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_count <= '0;
    end else if (count_en_core && beat_event_q && beat_count != '1) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // Take the snapshot and acknowledge. snap_sel_miss and snap_sel_beat are
  // held by the APB side while snap_req is high, and snap_count_q has no reset
  // so that a core reset cannot change it while the APB side samples it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snap_ack_q <= 1'b0;
    end else if (ready_q && snap_req_core && !snap_ack_q) begin
      snap_ack_q <= 1'b1;
    end else if (!snap_req_core) begin
      snap_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q && snap_req_core && !snap_ack_q) begin
      snap_count_q <= snap_sel_beat ? beat_count : (snap_sel_miss ? miss_count : req_count);
    end
  end

  // Run one flush a request. The cache must raise flush_busy in the cycle
  // after flush_start at the latest.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_start_q <= 1'b0;
      flush_ack_q <= 1'b0;
    end else begin
      flush_start_q <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (ready_q && flush_req_core) begin
            flush_start_q <= 1'b1;
            flush_state <= FLUSH_RUN;
          end
        end
        FLUSH_RUN: begin
          if (!flush_start_q && !flush_busy) begin
            flush_ack_q <= 1'b1;
            flush_state <= FLUSH_DONE;
          end
        end
        FLUSH_DONE: begin
          if (!flush_req_core) begin
            flush_ack_q <= 1'b0;
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign snap_ack = snap_ack_q;
  assign snap_count = snap_count_q;
  assign flush_ack = flush_ack_q;
  assign flush_start = flush_start_q;
  assign core_ready = ready_q;

endmodule
