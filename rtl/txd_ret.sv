// Return register, credits and beat routing

module txd_ret
  import txd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              l2_rsp_valid,
  input  logic [BEAT_W-1:0] l2_rsp_data,
  output logic              l2_rsp_credit,

  input  logic [6:0]        pending_sent,
  output logic              pending_pop,
  output logic [5:0]        credit_index,
  input  logic [3:0]        credit_entry,
  output logic [5:0]        return_index,
  input  logic [3:0]        return_entry,

  input  logic [LANES-1:0]  link_room,
  output logic [LANES-1:0]  link_credit,
  output logic [LANES-1:0]  link_beat,
  output logic              fill_valid,
  output logic              beat_taken,
  output logic [BEAT_W-1:0] beat_data
);

  logic [6:0] credit_ptr;
  logic       credit_second;
  logic       credit_header;
  logic [1:0] credit_lane;
  logic       credit_two;
  logic       grant;

  logic [6:0] return_ptr;
  logic       return_second;
  logic       return_header;
  logic [1:0] return_lane;
  logic       return_two;
  logic       arrive;

  logic       beat_valid;
  logic       beat_header;
  logic       beat_last;
  logic [1:0] beat_lane;
  logic       beat_clk;

  // Grant the next beat's credit when its destination has room
  assign credit_index = credit_ptr[5:0];
  assign credit_header = credit_entry[3];
  assign credit_lane = credit_entry[2:1];
  assign credit_two = credit_entry[0];
  assign grant = credit_ptr != pending_sent && (credit_header || link_room[credit_lane]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ptr <= '0;
      credit_second <= 1'b0;
      l2_rsp_credit <= 1'b0;
    end else begin
      l2_rsp_credit <= grant;
      if (grant && credit_two && !credit_second) begin
        credit_second <= 1'b1;
      end else if (grant) begin
        credit_ptr <= credit_ptr + 1'b1;
        credit_second <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      link_credit[k] = grant && !credit_header && credit_lane == 2'(k);
    end
  end

  // Follow the returning beats in the same order, and ignore the valid
  // while the core is in reset
  assign return_index = return_ptr[5:0];
  assign return_header = return_entry[3];
  assign return_lane = return_entry[2:1];
  assign return_two = return_entry[0];
  assign arrive = l2_rsp_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ptr <= '0;
      return_second <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= arrive;
      if (arrive && return_two && !return_second) begin
        return_second <= 1'b1;
      end else if (arrive) begin
        return_ptr <= return_ptr + 1'b1;
        return_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      beat_header <= return_header;
      beat_lane <= return_lane;
      beat_last <= !return_two || return_second;
    end
  end

  // Retire the request with its last beat a cycle after the port, which
  // keeps l2_rsp_valid off the outstanding count
  assign pending_pop = beat_valid && beat_last;

  // Capture the beat on a clock gated by the valid
  txd_cg u_cg (
    .clk       (clk),
    .enable    (arrive),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_rsp_data;
  end

  // Flag each beat taken for the beat counter
  assign beat_taken = beat_valid;

  // Route the beat
  assign fill_valid = beat_valid && beat_header;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      link_beat[k] = beat_valid && !beat_header && beat_lane == 2'(k);
    end
  end

  // Check that every beat has a credit
  beat_without_credit: assert property (
    @(posedge clk) disable iff (!rst_n)
    l2_rsp_valid |-> (return_ptr != credit_ptr || return_second != credit_second)
  );

endmodule
