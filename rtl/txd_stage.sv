// Body staging

module txd_stage
  import txd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // rows from ingress
  input  logic row_valid,
  input  logic [5:0] row_index,
  input  logic [QTR_W-1:0] row_data,

  // rows to alignment, in order
  output logic arrive_valid,
  output logic arrive_bypass,
  output logic [1:0] arrive_beat,
  output logic [7:0] arrive_slot,
  output logic [QTR_W-1:0] arrive_data,
  input  logic [1:0] release_half,

  output logic link_free
);

  localparam int SLOTS = 4;

  logic [5:0] fetch_row;
  logic [5:0] next_row;
  logic [6:0] unfetched;
  logic read_valid;
  logic [5:0] read_row;
  logic land_valid;
  logic [1:0] land_slot;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0][QTR_W-1:0] slot_data;
  logic [QTR_W-1:0] read_data;
  logic [1:0] claimed;
  logic free_pulse;

  // The flags of the row at next_row are registered, so that the ring sees an arrival early.
  logic head_full;
  logic bypass_open;
  logic claim_ok;
  logic [7:0] ring_slot;
  logic [SLOTS-1:0] head_slot;
  logic [QTR_W-1:0] head_data;

  logic arrive_from_slot;
  logic fetch;
  logic [5:0] fetch_row_next;
  logic [5:0] next_row_next;
  logic [6:0] unfetched_next;
  logic [SLOTS-1:0] slot_full_next;
  logic [1:0] claimed_next;

  // Write and read the staging SRAMs
  txd_rf_stage u_rf_low (
    .clk(clk),
    .read_enable(read_valid),
    .read_address(read_row),
    .read_data(read_data[63:0]),
    .write_enable(row_valid),
    .write_address(row_index),
    .write_data(row_data[63:0])
  );

  txd_rf_stage u_rf_high (
    .clk(clk),
    .read_enable(read_valid),
    .read_address(read_row),
    .read_data(read_data[127:64]),
    .write_enable(row_valid),
    .write_address(row_index),
    .write_data(row_data[127:64])
  );

  // Deliver the next row from a read slot or straight from ingress
  assign arrive_from_slot = head_full && claim_ok;
  assign arrive_bypass = bypass_open && row_valid && claim_ok;
  assign arrive_valid = arrive_from_slot || arrive_bypass;
  assign arrive_beat = next_row[3:2];
  assign arrive_slot = ring_slot;
  assign arrive_data = head_full ? head_data : row_data;

  // Select the head slot
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_data = head_data | (slot_data[slot] & {QTR_W{head_slot[slot]}});
    end
  end

  // A row may be read in the cycle that ingress writes it, because the read reaches the
  // SRAM one edge after the write.
  assign fetch = ((unfetched != 7'd0) || row_valid) && !arrive_bypass && ((fetch_row - next_row) < 6'(SLOTS));

  assign fetch_row_next = fetch_row + 6'(fetch || arrive_bypass);
  assign next_row_next = next_row + 6'(arrive_valid);
  assign unfetched_next = unfetched + 7'(row_valid) - 7'(fetch || arrive_bypass);

  // Track the read slots and the ring halves
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_full_next[slot] = slot_full[slot];
      if (land_valid && land_slot == 2'(slot)) begin
        slot_full_next[slot] = 1'b1;
      end else if (arrive_from_slot && next_row[1:0] == 2'(slot)) begin
        slot_full_next[slot] = 1'b0;
      end
    end
    for (int half = 0; half < 2; half++) begin
      claimed_next[half] = claimed[half];
      if (arrive_valid && next_row[1:0] == 2'd0 && next_row[2] == 1'(half)) begin
        claimed_next[half] = 1'b1;
      end else if (release_half[half]) begin
        claimed_next[half] = 1'b0;
      end
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row <= '0;
      next_row <= '0;
      unfetched <= '0;
      read_valid <= 1'b0;
      land_valid <= 1'b0;
      slot_full <= '0;
      claimed <= '0;
      free_pulse <= 1'b0;
      head_full <= 1'b0;
      bypass_open <= 1'b1;
      claim_ok <= 1'b1;
      ring_slot <= 8'd1;
      head_slot <= 4'd1;
    end else begin
      fetch_row <= fetch_row_next;
      next_row <= next_row_next;
      unfetched <= unfetched_next;
      read_valid <= fetch;
      land_valid <= read_valid;
      slot_full <= slot_full_next;
      claimed <= claimed_next;
      free_pulse <= arrive_valid && next_row[1:0] == 2'd3;
      head_full <= slot_full_next[next_row_next[1:0]];
      bypass_open <= (fetch_row_next == next_row_next) && (unfetched_next == 7'd0);
      claim_ok <= (next_row_next[1:0] != 2'd0) || !claimed_next[next_row_next[2]];
      ring_slot <= 8'd1 << next_row_next[2:0];
      head_slot <= 4'd1 << next_row_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_row <= fetch_row;
    end
    land_slot <= read_row[1:0];
  end

  // Land the read data
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic [QTR_W-1:0] data;

    txd_cg u_cg (
      .clk(clk),
      .enable(land_valid && land_slot == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= read_data;
    end

    assign slot_data[slot] = data;
  end

  assign link_free = free_pulse;

endmodule
