// Output buffer and texel port

module txd_obuf
  import txd_pkg::*;
#(
  parameter int TEXELS = LANE_TEXELS,
  localparam int PARTS = 16 / TEXELS,
  localparam int PART_W = (PARTS > 1) ? $clog2(PARTS) : 1,
  localparam int PIXEL_BITS = TEXELS * 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // rebuilt texels
  input  logic texels_valid,
  input  logic [PART_W-1:0] texels_part,
  input  logic [PIXEL_BITS-1:0] texels,

  // space
  input  logic buffer_alloc,
  output logic buffer_room,

  // texel port
  output logic tex_valid,
  input  logic tex_ready,
  output logic [TEX_W-1:0] tex_data
);

  localparam int SUB_BITS = 2 * TEX_W;

  logic [SUB_BITS-1:0] write_data;
  logic [7:0] write_seq;
  logic [7:0] done_seq;
  logic [7:0] occupancy;
  logic room;
  logic landed;
  logic land_empty;
  logic land_ready;
  logic [1:0] chip_enable;
  logic [1:0] write_enable;
  logic [1:0][5:0] address;
  logic [3:0][TEX_W-1:0] read_data;
  logic read_sent;
  logic read_pair;
  logic read_land;
  logic land_pair;
  logic [1:0] count;
  logic valid;
  logic [TEX_W-1:0] low;
  logic [TEX_W-1:0] high;
  logic low_clk;
  logic high_clk;

  logic write_now;
  logic [7:0] read_seq;
  logic read_now;
  logic accept;
  logic land;
  logic squash;
  logic shift;
  logic [1:0] count_next;

  // Collect the parts of a subblock
  for (genvar index = 0; index < PARTS; index++) begin : g_part
    logic part_clk;
    logic [PIXEL_BITS-1:0] data;

    txd_cg u_cg (
      .clk(clk),
      .enable(texels_valid && texels_part == PART_W'(index)),
      .scan_en(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      data <= texels;
    end

    assign write_data[index*PIXEL_BITS +: PIXEL_BITS] = data;
  end

  // Keep even subblocks in SRAM pair 0 and odd ones in pair 1
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    txd_ram_obuf u_ram (
      .clk(clk),
      .chip_enable(chip_enable[ram / 2]),
      .write_enable(write_enable[ram / 2]),
      .address(address[ram / 2]),
      .write_data(write_data[(ram % 2)*TEX_W +: TEX_W]),
      .read_data(read_data[ram])
    );
  end

  // Read the subblock after those landed and in flight. A read that finds no room is
  // dropped and, since it no longer counts, read again.
  assign read_seq = done_seq + 8'(landed) + 8'(read_land);

  // A write and a read of one pair in a cycle: the write goes ahead and the read waits a
  // cycle. The reader then runs a cycle out of phase with the writer.
  assign write_now = texels_valid && texels_part == PART_W'(PARTS - 1);
  assign read_now = (read_seq != write_seq) && !read_sent
                    && ({1'b0, count} + (read_land ? 3'd2 : 3'd0) <= 3'd3)
                    && !(write_now && write_seq[0] == read_seq[0]);

  // A read lands only in an empty register, or one that empties in this cycle.
  assign accept = valid && tex_ready;
  assign land_empty = read_land && count == 2'd0;
  assign land_ready = read_land && count == 2'd1;
  assign land = land_empty || (land_ready && tex_ready);
  assign squash = read_land && !land;
  assign shift = !land && accept && count == 2'd2;

  // Count the words held
  always_comb begin
    count_next = count;
    if (land) begin
      count_next = 2'd2;
    end else if (accept) begin
      count_next = count - 2'd1;
    end
  end

  // Advance the writer and the reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seq <= '0;
      done_seq <= '0;
      occupancy <= '0;
      room <= 1'b0;
      landed <= 1'b0;
      chip_enable <= '0;
      write_enable <= '0;
      read_sent <= 1'b0;
      read_land <= 1'b0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      if (write_now) begin
        write_seq <= write_seq + 8'd1;
      end
      if (landed) begin
        done_seq <= done_seq + 8'd1;
      end
      landed <= land;
      occupancy <= occupancy + 8'(buffer_alloc) - 8'(landed);
      room <= occupancy + 8'(buffer_alloc) - 8'(landed) < 8'd126;
      for (int pair = 0; pair < 2; pair++) begin
        chip_enable[pair] <= (write_now && write_seq[0] == 1'(pair)) || (read_now && read_seq[0] == 1'(pair));
        write_enable[pair] <= write_now && write_seq[0] == 1'(pair);
      end
      read_sent <= read_now && !squash;
      read_land <= read_sent;
      count <= count_next;
      valid <= count_next != 2'd0;
    end
  end

  // Address the SRAM pairs
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (write_now && write_seq[0] == 1'(pair)) begin
        address[pair] <= write_seq[6:1];
      end else if (read_now && read_seq[0] == 1'(pair)) begin
        address[pair] <= read_seq[6:1];
      end
    end
    read_pair <= read_seq[0];
    land_pair <= read_pair;
  end

  // Hold the output words
  txd_cg u_low_cg (
    .clk(clk),
    .enable(land || shift),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  txd_cg u_high_cg (
    .clk(clk),
    .enable(land),
    .scan_en(scan_en),
    .gated_clk(high_clk)
  );

  // Select by registered state only, so that tex_ready reaches the output words through
  // the clock gate enables alone.
  always_ff @(posedge low_clk) begin
    if (read_land && count != 2'd2) begin
      low <= land_pair ? read_data[2] : read_data[0];
    end else begin
      low <= high;
    end
  end

  always_ff @(posedge high_clk) begin
    high <= land_pair ? read_data[3] : read_data[1];
  end

  assign buffer_room = room;
  assign tex_valid = valid;
  assign tex_data = low;

endmodule
