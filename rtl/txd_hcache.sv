// Header cache

module txd_hcache
  import txd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              issue_valid,
  input  logic [HDR_W-1:0]  issue_hdr,
  input  logic [PAIR_W-1:0] issue_pair,
  input  logic [1:0]        issue_lane,
  output logic              issue_take,
  input  logic [HDR_W-1:0]  head_hdr,
  output logic              retire,
  output logic              replay,
  input  logic              queue_empty,

  input  logic              flush_start,
  output logic              flush_busy,
  output logic              port_hold,
  output logic              count_miss,

  input  logic              fill_valid,
  input  logic [BEAT_W-1:0] fill_beat,

  output logic              look_valid,
  output logic              look_hit,
  output logic [LINE_W-1:0] look_base,
  output logic [3:0]        look_offset,
  output logic              look_two,
  output logic [1:0]        look_raw,
  output logic [1:0]        look_lane,
  output logic [LANES-1:0]  look_lane_hot,
  input  logic              fetch_ready
);

  localparam int SETS = 1 << SET_W;

  logic [SETS-1:0] valid0_n;
  logic [SETS-1:0] valid1_n;
  logic [SETS-1:0] lru;
  logic            blocked;
  logic            fill_way;

  logic              s1_valid;
  logic [HDR_W-1:0]  s1_hdr;
  logic [PAIR_W-1:0] s1_pair;
  logic [1:0]        s1_lane;

  logic              s2_valid;
  logic              s2_hit;
  logic              s2_way;
  logic              s2_fill_way;
  logic [LINE_W-1:0] s2_base;
  logic [3:0]        s2_offset;
  logic              s2_two;
  logic [1:0]        s2_raw;
  logic [1:0]        s2_lane;
  logic [LANES-1:0]  s2_lane_hot;

  logic stall;
  logic miss;
  logic commit;
  logic fill;
  logic issue_fire;
  logic wipe;

  logic [SET_W-1:0] head_set;
  logic [SET_W-1:0] s1_set;
  logic [TAG_W-1:0] s1_tag;

  logic [SET_W-1:0]       ram_address;
  logic                   ram_enable;
  logic [1:0]             ram_write;
  logic [HEADER_BITS-1:0] fill_header;
  logic [HEADER_BITS-1:0] data_read [2];
  logic [TAG_W-1:0]       tag_read  [2];

  logic       way_valid [2];
  logic       way_hit   [2];
  logic [3:0] way_offset [2];
  logic       way_two   [2];
  logic [1:0] way_raw   [2];
  logic       s1_lru;
  logic       s1_fill_way;
  logic       s1_way;

  // Decide the lookup stage actions
  assign stall = s2_valid && !fetch_ready;
  assign miss = s2_valid && !s2_hit && fetch_ready;
  assign commit = s2_valid && s2_hit && fetch_ready;
  assign fill = fill_valid && blocked;
  assign issue_fire = issue_valid && !blocked && !stall && !miss;

  assign issue_take = issue_fire;
  assign retire = commit;
  assign replay = miss;
  assign port_hold = flush_start || flush_busy;

  // The request in stage 2 is always the oldest one in the queue, so the
  // head entry gives the set for LRU updates and the header for a fill.
  assign head_set = head_hdr[SET_W-1:0];
  assign s1_set = s1_hdr[SET_W-1:0];
  assign s1_tag = s1_hdr[HDR_W-1:SET_W];

  // Drive the SRAM port. A stall reads the set of stage 1 again, so that
  // the read data still belong to that request when the stall ends.
  always_comb begin
    if (fill) begin
      ram_address = head_set;
    end else if (stall) begin
      ram_address = s1_set;
    end else begin
      ram_address = issue_hdr[SET_W-1:0];
    end
  end

  assign ram_enable = fill || (stall && s1_valid) || issue_fire;
  assign ram_write[0] = fill && !fill_way;
  assign ram_write[1] = fill && fill_way;
  assign fill_header = fill_beat[HEADER_BITS*head_hdr[1:0] +: HEADER_BITS];

  txd_ram_hdata u_data0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (fill_header),
    .read_data  (data_read[0])
  );

  txd_ram_hdata u_data1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (fill_header),
    .read_data  (data_read[1])
  );

  txd_ram_htag u_tag0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (head_hdr[HDR_W-1:SET_W]),
    .read_data  (tag_read[0])
  );

  txd_ram_htag u_tag1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (head_hdr[HDR_W-1:SET_W]),
    .read_data  (tag_read[1])
  );

  // Register stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_hdr <= issue_hdr;
      s1_pair <= issue_pair;
      s1_lane <= issue_lane;
    end
  end

  // Compare tags and decode the pair of each way
  assign way_valid[0] = !valid0_n[s1_set];
  assign way_valid[1] = !valid1_n[s1_set];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = way_valid[w] && tag_read[w] == s1_tag;
      way_offset[w] = 4'(s1_pair);
      for (int p = 0; p < 7; p++) begin
        if (p < int'(s1_pair)) begin
          way_offset[w] = way_offset[w] + 4'(data_read[w][HDR_BEATS_LSB+p]);
        end
      end
      way_two[w] = data_read[w][HDR_BEATS_LSB+int'(s1_pair)];
      way_raw[w] = data_read[w][HDR_RAW_LSB+2*int'(s1_pair) +: 2];
    end
  end

  // Take the LRU bit written by the request that commits in this cycle
  assign s1_lru = (commit && head_set == s1_set) ? !s2_way : lru[s1_set];
  assign s1_way = way_hit[1];

  always_comb begin
    if (!way_valid[0]) begin
      s1_fill_way = 1'b0;
    end else if (!way_valid[1]) begin
      s1_fill_way = 1'b1;
    end else begin
      s1_fill_way = s1_lru;
    end
  end

  // Register stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid && !miss;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_hit <= way_hit[0] || way_hit[1];
      s2_way <= s1_way;
      s2_fill_way <= s1_fill_way;
      s2_base <= data_read[s1_way][HDR_BASE_LSB +: LINE_W];
      s2_offset <= way_offset[s1_way];
      s2_two <= way_two[s1_way];
      s2_raw <= way_raw[s1_way];
      s2_lane <= s1_lane;
      s2_lane_hot <= LANES'(1) << s1_lane;
    end
  end

  assign look_valid = s2_valid;
  assign look_hit = s2_hit;
  assign look_base = s2_base;
  assign look_offset = s2_offset;
  assign look_two = s2_two;
  assign look_raw = s2_raw;
  assign look_lane = s2_lane;
  assign look_lane_hot = s2_lane_hot;

  // Register the miss count pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_miss <= 1'b0;
    end else begin
      count_miss <= miss;
    end
  end

  // Block from a miss until its fill is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else if (miss) begin
      blocked <= 1'b1;
    end else if (fill) begin
      blocked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      fill_way <= s2_fill_way;
    end
  end

  // Clear the valid bits one cycle after reset or a drained flush. The
  // registered wipe keeps the core reset off the 512 valid bits, and the
  // cycle is safe because no fill or lookup can follow that closely.
  always_ff @(posedge clk) begin
    wipe <= !rst_n || (flush_busy && queue_empty && !wipe);
  end

  // Store the valid bits inverted, because the kit's flops have only an
  // inverted output and the read multiplexers and the hold term then take it
  // without an inverter on every bit.
  always_ff @(posedge clk) begin
    if (wipe) begin
      valid0_n <= '1;
      valid1_n <= '1;
    end else if (fill) begin
      valid0_n[head_set] <= valid0_n[head_set] && fill_way;
      valid1_n[head_set] <= valid1_n[head_set] && !fill_way;
    end
  end

  // LRU bits need no reset because a set reaches its LRU choice only after
  // both of its ways have been filled, and every fill writes the bit.
  always_ff @(posedge clk) begin
    if (commit) begin
      lru[head_set] <= !s2_way;
    end else if (fill) begin
      lru[head_set] <= !fill_way;
    end
  end

  // Hold the port from a flush request until the queue has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else if (flush_start) begin
      flush_busy <= 1'b1;
    end else if (wipe) begin
      flush_busy <= 1'b0;
    end
  end

endmodule
