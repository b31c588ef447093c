// Subblock alignment

module txd_align
  import txd_pkg::*;
#(
  parameter int TEXELS = LANE_TEXELS,
  localparam int PARTS = 16 / TEXELS,
  localparam int PART_W = (PARTS > 1) ? $clog2(PARTS) : 1,
  localparam int QUADS = (TEXELS > 8) ? 4 : 2,
  localparam int PIXEL_BITS = TEXELS * 32,
  localparam int QUAD_BITS = QUADS * 32,
  localparam int SHIFT_W = $clog2(PIXEL_BITS),
  localparam int QUAD_SHIFT_W = $clog2(QUAD_BITS),
  localparam int PIXEL_WINDOW = PIXEL_BITS + 31,
  localparam int QUAD_WINDOW = QUAD_BITS + 31
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // command queue head
  input  logic cmd_valid,
  input  logic [1:0] cmd_raw,
  input  logic cmd_two,
  output logic cmd_pop,

  // rows from staging
  input  logic arrive_valid,
  input  logic arrive_bypass,
  input  logic [1:0] arrive_beat,
  input  logic [7:0] arrive_slot,
  input  logic [QTR_W-1:0] arrive_data,
  input  logic [QTR_W-1:0] bypass_data,
  output logic [1:0] release_half,

  // output buffer space
  input  logic buffer_room,
  output logic buffer_alloc,

  // window
  output logic win_valid,
  output logic [PART_W-1:0] win_part,
  output logic [PIXEL_WINDOW-1:0] win_pixels,
  output logic [QUAD_WINDOW-1:0] win_quads,
  output logic [TEXELS-1:0][SHIFT_W-1:0] win_pixel_shift,
  output logic [QUADS-1:0][QUAD_SHIFT_W-1:0] win_quad_shift,
  output logic [3:0][3:0] win_pixel_width,
  output logic [3:0][3:0] win_quad_width,
  output logic [3:2][4:0] win_pixel_offset,
  output logic [3:2][4:0] win_quad_offset,
  output logic [3:0][7:0] win_minimum
);

  localparam int RING_BITS = 2 * BEAT_W;

  typedef struct packed {
    logic [1:0] beat;
    logic two;
    logic sub;
    logic [7:0] start;
    logic [5:0] lead;
    logic [5:0] quad_size;
    logic [5:0] pixel_size;
    logic [3:0][3:0] quad_width;
    logic [3:0][3:0] pixel_width;
    logic [3:0][7:0] minimum;
  } entry_t;

  // Rotate the ring down by amount bits. The largest step comes first, so that synthesis
  // keeps only the bits that reach the narrow output.
  function automatic logic [RING_BITS-1:0] rotate_down(input logic [RING_BITS-1:0] bits,
                                                       input logic [9:0] amount);
    logic [RING_BITS-1:0] value;
    value = bits;
    for (int level = 9; level >= 0; level--) begin
      if (amount[level]) begin
        value = RING_BITS'({value, value} >> (1 << level));
      end
    end
    return value;
  endfunction

  function automatic logic [3:0] width_value(input logic [3:0] code);
    return code[3] ? 4'd8 : {1'b0, code[2:0]};
  endfunction

  function automatic logic [9:0] ring_position(input logic [9:0] position, input logic beat_odd);
    return {position[9] ^ beat_odd, position[8:0]};
  endfunction

  logic [RING_BITS-1:0] ring_view;
  logic [1:0][2:0] rows;
  logic [1:0] owner;
  logic [1:0][3:0] rows_now;
  logic [1:0] owner_now;
  logic [1:0][3:0] rows_seen;
  logic [1:0] owner_seen;

  logic staged_valid;
  logic [1:0] staged_raw;
  logic staged_two;
  logic pair_valid;
  logic [1:0] pair_raw;
  logic pair_two;
  logic pair_sub;
  logic [1:0] pair_beat;
  logic [1:0] next_beat;
  logic [7:0] sub_start;

  logic [63:0] header;
  logic sub_raw;
  logic [3:0][3:0] quad_width;
  logic [3:0][3:0] pixel_width;
  logic [3:0][7:0] minimum;
  logic [5:0] quad_size;
  logic [5:0] pixel_size;
  logic [5:0] lead;
  logic start_pending;
  logic [5:0] first_lead;
  logic [5:0] first_pixel_size;
  logic [10:0] header_end;
  logic [3:0] pair_rows;
  logic pair_in;
  logic produce;
  logic pair_done;
  logic load_pair;
  entry_t produced;

  entry_t head;
  entry_t next;
  logic head_valid;
  logic next_valid;

  logic [PART_W-1:0] part;
  logic last_part;
  logic [9:0] part_span;
  logic [9:0] part_first_quad;
  logic [10:0] pixel_position;
  logic [9:0] quad_position;
  logic [10:0] part_end;
  logic [9:0] pixel_ring;
  logic [9:0] quad_ring;
  logic [3:0] head_rows;
  logic head_in;
  logic pair_complete;
  logic issue;
  logic pop;
  logic [1:0] release_now;
  logic window_clk;

  // Hold the ring rows. A row that ingress is writing shows in its slot at once, while a
  // row from a read slot shows one cycle later, which keeps the read slot multiplexer off
  // the header and window paths.
  for (genvar slot = 0; slot < 8; slot++) begin : g_ring
    logic slot_clk;
    logic slot_load;
    logic slot_bypass;
    logic [QTR_W-1:0] data;

    assign slot_load = arrive_valid && arrive_slot[slot];
    assign slot_bypass = arrive_bypass && arrive_slot[slot];

    txd_cg u_cg (
      .clk(clk),
      .enable(slot_load),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= arrive_data;
    end

    assign ring_view[slot*QTR_W +: QTR_W] = slot_bypass ? bypass_data : data;
  end

  // Count rows in each ring half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic arrive_here;
    logic bypass_here;

    assign arrive_here = arrive_valid && arrive_beat[0] == 1'(half);
    assign bypass_here = arrive_bypass && arrive_beat[0] == 1'(half);
    assign rows_now[half] = {1'b0, rows[half]} + 4'(arrive_here);
    assign owner_now[half] = arrive_here ? arrive_beat[1] : owner[half];
    assign rows_seen[half] = {1'b0, rows[half]} + 4'(bypass_here);
    assign owner_seen[half] = bypass_here ? arrive_beat[1] : owner[half];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows[half] <= '0;
        owner[half] <= 1'b0;
      end else begin
        if (release_now[half]) begin
          rows[half] <= '0;
        end else if (arrive_here) begin
          rows[half] <= rows[half] + 3'd1;
        end
        if (arrive_here) begin
          owner[half] <= arrive_beat[1];
        end
      end
    end
  end

  // Count the rows of a pair in the ring, those of the second beat only once the first
  // beat is complete.
  function automatic logic [3:0] rows_of(input logic [1:0] beat, input logic two,
                                         input logic [1:0][3:0] count, input logic [1:0] tag);
    logic [3:0] first_rows;
    logic [3:0] second_rows;
    first_rows = (tag[beat[0]] == beat[1]) ? count[beat[0]] : 4'd0;
    second_rows = (tag[!beat[0]] == (beat[1] ^ beat[0])) ? count[!beat[0]] : 4'd0;
    if (two && first_rows == 4'd4) begin
      return first_rows + second_rows;
    end
    return first_rows;
  endfunction

  // Decode the subblock header
  assign header = rotate_down(ring_view, ring_position({sub_start, 2'b00}, pair_beat[0]))[63:0];
  assign sub_raw = pair_raw[pair_sub];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      quad_width[component] = sub_raw ? 4'd0 : width_value(header[8*component +: 4]);
      pixel_width[component] = sub_raw ? 4'd8 : width_value(header[8*component + 4 +: 4]);
      minimum[component] = sub_raw ? 8'd0 : header[32 + 8*component +: 8];
    end
  end

  assign quad_size = 6'(quad_width[0]) + 6'(quad_width[1]) + 6'(quad_width[2]) + 6'(quad_width[3]);
  assign pixel_size = 6'(pixel_width[0]) + 6'(pixel_width[1]) + 6'(pixel_width[2]) + 6'(pixel_width[3]);
  assign lead = sub_raw ? 6'd0 : 6'd16 + quad_size;

  // Wait for the header rows unless the subblock is raw. A body whose sizes run past its
  // beats stops waiting once every row of the command is in, so that the pair still ends.
  assign header_end = {1'b0, sub_start, 2'b00} + 11'd64;
  assign pair_rows = rows_of(pair_beat, pair_two, rows_seen, owner_seen);
  assign pair_in = pair_two ? pair_rows[3] : pair_rows[2];
  assign produce = pair_valid && !next_valid && !start_pending
                   && (sub_raw || pair_in || {pair_rows, 7'd0} >= header_end);
  assign pair_done = produce && pair_sub;
  assign load_pair = (!pair_valid || pair_done) && staged_valid;

  // Take the next command early, which keeps the queue pointers off the header path
  assign cmd_pop = cmd_valid && !staged_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (staged_valid && !load_pair) || cmd_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      staged_raw <= cmd_raw;
      staged_two <= cmd_two;
    end
  end

  // Collect the parameters
  always_comb begin
    produced.beat = pair_beat;
    produced.two = pair_two;
    produced.sub = pair_sub;
    produced.start = sub_start;
    produced.lead = lead;
    produced.quad_size = quad_size;
    produced.pixel_size = pixel_size;
    produced.quad_width = quad_width;
    produced.pixel_width = pixel_width;
    produced.minimum = minimum;
  end

  // Step through the subblocks of a pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_sub <= 1'b0;
      start_pending <= 1'b0;
      next_beat <= '0;
      sub_start <= '0;
    end else begin
      start_pending <= produce && !pair_sub;
      if (load_pair) begin
        pair_valid <= 1'b1;
        pair_sub <= 1'b0;
        next_beat <= next_beat + 2'd1 + 2'(staged_two);
        sub_start <= '0;
      end else if (pair_done) begin
        pair_valid <= 1'b0;
        pair_sub <= 1'b0;
        sub_start <= '0;
      end else if (produce) begin
        pair_sub <= 1'b1;
      end else if (start_pending) begin
        sub_start <= {2'b00, first_lead} + {first_pixel_size, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce && !pair_sub) begin
      first_lead <= lead;
      first_pixel_size <= pixel_size;
    end
    if (load_pair) begin
      pair_raw <= staged_raw;
      pair_two <= staged_two;
      pair_beat <= next_beat;
    end
  end

  // Queue the parameters of two subblocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= next_valid || produce;
        next_valid <= 1'b0;
      end else if (produce) begin
        head_valid <= 1'b1;
        next_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= next_valid ? next : produced;
    end else if (produce && !head_valid) begin
      head <= produced;
    end
    if (produce && head_valid && !pop) begin
      next <= produced;
    end
  end

  // Place the part of the subblock
  always_comb begin
    part_span = '0;
    part_first_quad = '0;
    for (int index = 0; index < PARTS; index++) begin
      if (part == PART_W'(index)) begin
        part_span = 10'(index * TEXELS) * 10'(head.pixel_size);
        part_first_quad = 10'(((index * TEXELS) / 8) * 2) * 10'(head.quad_size);
      end
    end
  end

  assign last_part = part == PART_W'(PARTS - 1);
  assign pixel_position = 11'({head.start, 2'b00}) + 11'({head.lead, 2'b00}) + 11'(part_span);
  assign part_end = pixel_position + 11'(10'(TEXELS) * 10'(head.pixel_size));
  assign quad_position = {head.start, 2'b00} + 10'd64 + part_first_quad;
  assign head_rows = rows_of(head.beat, head.two, rows_seen, owner_seen);
  assign head_in = head.two ? head_rows[3] : head_rows[2];

  // Hold the last part of a pair until every row of its beats is in, so that no row of the
  // pair arrives after its ring halves are released.
  assign pair_complete = rows_of(head.beat, head.two, rows_now, owner_now) == (head.two ? 4'd8 : 4'd4);
  assign issue = head_valid && (head_in || {head_rows, 7'd0} >= part_end) && (part != '0 || buffer_room)
                 && !(last_part && head.sub && !pair_complete);
  assign pop = issue && last_part;

  // Release the ring halves of a finished pair
  always_comb begin
    release_now = 2'b00;
    if (pop && head.sub) begin
      release_now[head.beat[0]] = 1'b1;
      if (head.two) begin
        release_now[!head.beat[0]] = 1'b1;
      end
    end
  end

  // Count the parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= '0;
      win_valid <= 1'b0;
      buffer_alloc <= 1'b0;
    end else begin
      if (issue) begin
        part <= last_part ? '0 : part + 1'b1;
      end
      win_valid <= issue;
      buffer_alloc <= issue && part == '0;
    end
  end

  assign release_half = release_now;

  // Rotate the window registers by whole words only. The bit offset within the word is
  // added to the shift of every record, so extraction takes it at no extra depth.
  assign pixel_ring = ring_position(pixel_position[9:0], head.beat[0]);
  assign quad_ring = ring_position(quad_position, head.beat[0]);

  // Load the window registers
  txd_cg u_window_cg (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_part <= part;
    win_pixels <= rotate_down(ring_view, {pixel_ring[9:5], 5'd0})[PIXEL_WINDOW-1:0];
    win_quads <= rotate_down(ring_view, {quad_ring[9:5], 5'd0})[QUAD_WINDOW-1:0];
    for (int texel = 0; texel < TEXELS; texel++) begin
      win_pixel_shift[texel] <= SHIFT_W'(texel * head.pixel_size) + SHIFT_W'(pixel_ring[4:0]);
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      win_quad_shift[quad] <= QUAD_SHIFT_W'(quad * head.quad_size) + QUAD_SHIFT_W'(quad_ring[4:0]);
    end
    win_pixel_width <= head.pixel_width;
    win_quad_width <= head.quad_width;
    win_minimum <= head.minimum;
    win_pixel_offset[2] <= 5'(head.pixel_width[0]) + 5'(head.pixel_width[1]);
    win_pixel_offset[3] <= 5'(head.pixel_width[0]) + 5'(head.pixel_width[1]) + 5'(head.pixel_width[2]);
    win_quad_offset[2] <= 5'(head.quad_width[0]) + 5'(head.quad_width[1]);
    win_quad_offset[3] <= 5'(head.quad_width[0]) + 5'(head.quad_width[1]) + 5'(head.quad_width[2]);
  end

endmodule
