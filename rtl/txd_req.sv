// Request port and replay queue

module txd_req
  import txd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [HDR_W-1:0]  req_hdr,
  input  logic [PAIR_W-1:0] req_pair,

  input  logic              hold,
  output logic              accepted,
  output logic              empty,

  output logic              issue_valid,
  output logic [HDR_W-1:0]  issue_hdr,
  output logic [PAIR_W-1:0] issue_pair,
  output logic [1:0]        issue_lane,
  input  logic              issue_take,

  output logic [HDR_W-1:0]  head_hdr,
  input  logic              retire,
  input  logic              replay
);

  localparam int DEPTH = 4;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PTR_W = INDEX_W + 1;

  logic [HDR_W-1:0]  entry_hdr  [DEPTH];
  logic [PAIR_W-1:0] entry_pair [DEPTH];
  logic [1:0]        entry_lane [DEPTH];

  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] issue;
  logic [1:0]       lane_next;

  logic             accept;
  logic [PTR_W-1:0] head_next;
  logic [PTR_W-1:0] used_next;

  assign accept = req_valid && req_ready;

  // Load the tail entry whenever the port is ready, so that req_valid only
  // moves the tail pointer. The entry counts only once the pointer passes it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              load;
    logic              entry_clk;
    logic [HDR_W-1:0]  hdr;
    logic [PAIR_W-1:0] pair;
    logic [1:0]        lane;

    assign load = req_ready && tail[INDEX_W-1:0] == INDEX_W'(i);

    txd_cg u_cg (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hdr <= req_hdr;
      pair <= req_pair;
      lane <= lane_next;
    end

    assign entry_hdr[i] = hdr;
    assign entry_pair[i] = pair;
    assign entry_lane[i] = lane;
  end

  // Move the pointers. The ready for the next cycle assumes an accept in
  // this one, which keeps req_valid off the path to req_ready.
  assign head_next = head + PTR_W'(retire);
  assign used_next = tail + 1'b1 - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      issue <= '0;
      lane_next <= '0;
      req_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      tail <= tail + PTR_W'(accept);
      head <= head_next;
      if (replay) begin
        issue <= head;
      end else if (issue_take) begin
        issue <= issue + 1'b1;
      end
      if (accept) begin
        lane_next <= lane_next + 1'b1;
      end
      accepted <= accept;
      req_ready <= !hold && used_next < PTR_W'(DEPTH);
    end
  end

  // Read the issue and head entries
  assign empty = head == tail;
  assign issue_valid = issue != tail;
  assign issue_hdr = entry_hdr[issue[INDEX_W-1:0]];
  assign issue_pair = entry_pair[issue[INDEX_W-1:0]];
  assign issue_lane = entry_lane[issue[INDEX_W-1:0]];
  assign head_hdr = entry_hdr[head[INDEX_W-1:0]];

endmodule
