// Lane link

module txd_link
  import txd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cmd_valid,
  input  logic [1:0]        cmd_raw,
  input  logic              cmd_two,
  output logic              link_cmd_valid,
  output logic [1:0]        link_cmd_raw,
  output logic              link_cmd_two,

  input  logic              credit,
  output logic              room,
  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,
  output logic              link_qtr_valid,
  output logic [QTR_W-1:0]  link_qtr_data,

  input  logic              link_free,
  output logic              free
);

  localparam int QUARTERS = BEAT_W / QTR_W;

  logic [BEAT_W-1:0] slot [LINK_SLOTS];
  logic [LINK_SLOTS-1:0] slot_write;
  logic [LINK_SLOTS-1:0] slot_clk;
  logic [BEAT_W-1:0] head_beat;
  logic [QTR_W-1:0]  quarter_n;

  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] read_quarter;
  logic [1:0] used;
  logic [1:0] in_flight;
  logic       head_ready;
  logic       bypass;
  logic       slot_done;
  logic [3:0] quarters_left;
  logic [1:0] used_later;

  // Register the decode command in the band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_cmd_valid <= 1'b0;
      free <= 1'b0;
    end else begin
      link_cmd_valid <= cmd_valid;
      free <= link_free;
    end
  end

  always_ff @(posedge clk) begin
    link_cmd_raw <= cmd_raw;
    link_cmd_two <= cmd_two;
  end

  // Write each beat into the next slot. The slots and the quarter register
  // hold inverted data because the kit's flops have only an inverted output,
  // which then feeds the next stage without an inverter on every bit.
  always_comb begin
    for (int s = 0; s < LINK_SLOTS; s++) begin
      slot_write[s] = beat_valid && write_slot == 2'(s);
    end
  end

  for (genvar s = 0; s < LINK_SLOTS; s++) begin : g_slot
    txd_cg u_cg (
      .clk       (clk),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [BEAT_W-1:0] held_n;

    always_ff @(posedge slot_clk[s]) begin
      held_n <= ~beat_data;
    end

    assign slot[s] = ~held_n;
  end

  // Send one quarter a cycle. A beat that finds the buffer empty sends its
  // first quarter straight from the return register to save a cycle.
  assign head_ready = used != '0;
  assign bypass = !head_ready && beat_valid;
  assign slot_done = head_ready && read_quarter == 2'(QUARTERS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_qtr_valid <= 1'b0;
    end else begin
      link_qtr_valid <= head_ready || beat_valid;
    end
  end

  always_comb begin
    case (read_slot)
      2'd0: head_beat = slot[0];
      2'd1: head_beat = slot[1];
      default: head_beat = slot[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      quarter_n <= ~head_beat[QTR_W*read_quarter +: QTR_W];
    end else begin
      quarter_n <= ~beat_data[QTR_W-1:0];
    end
  end

  assign link_qtr_data = ~quarter_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      read_quarter <= '0;
      used <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= write_slot == 2'(LINK_SLOTS - 1) ? '0 : write_slot + 1'b1;
      end
      if (slot_done) begin
        read_slot <= read_slot == 2'(LINK_SLOTS - 1) ? '0 : read_slot + 1'b1;
      end
      if (bypass) begin
        read_quarter <= 2'd1;
      end else if (head_ready) begin
        read_quarter <= read_quarter + 1'b1;
      end
      used <= used + 2'(beat_valid) - 2'(slot_done);
    end
  end

  // Count credits whose beats have not arrived yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(credit) - 2'(beat_valid);
    end
  end

  // Grant a credit only if a slot will be free at the earliest arrival of
  // its beat, five edges after the grant decision. Beats in flight count as
  // full slots, and the slots now in the buffer as they will have drained.
  assign quarters_left = {used, 2'b00} - 4'(read_quarter);

  always_comb begin
    if (quarters_left > 4'd9) begin
      used_later = 2'd2;
    end else if (quarters_left > 4'd5) begin
      used_later = 2'd1;
    end else begin
      used_later = 2'd0;
    end
  end

  assign room = 3'(in_flight) + 3'(used_later) < 3'(LINK_SLOTS);

  // Check that every beat finds a free slot
  beat_without_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid |-> (used != 2'(LINK_SLOTS) || slot_done)
  );

endmodule
