// Lane ingress

module txd_ingress
  import txd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // link
  input  logic link_cmd_valid,
  input  logic [1:0] link_cmd_raw,
  input  logic link_cmd_two,
  input  logic link_qtr_valid,
  input  logic [QTR_W-1:0] link_qtr_data,

  // command queue head
  output logic cmd_valid,
  output logic [1:0] cmd_raw,
  output logic cmd_two,
  input  logic cmd_pop,

  // staging write
  output logic row_valid,
  output logic [5:0] row_index,
  output logic [QTR_W-1:0] row_data
);

  // The queue holds two commands more than the staging reservation covers, because the
  // beats of a pair are freed once they are in the alignment ring, which can be before
  // its command leaves the queue.
  localparam int DEPTH = LANE_CMDS + 2;
  localparam int PTR_W = $clog2(DEPTH);

  logic command_valid;
  logic [1:0] command_raw;
  logic command_two;
  logic [QTR_W-1:0] quarter_data;
  logic quarter_valid;
  logic [5:0] write_row;

  logic [2:0] queue [DEPTH];
  logic [PTR_W-1:0] queue_write;
  logic [PTR_W-1:0] queue_read;
  logic [PTR_W:0] queue_count;
  logic [2:0] queue_head;

  // Capture the link inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      quarter_valid <= 1'b0;
    end else begin
      command_valid <= link_cmd_valid;
      quarter_valid <= link_qtr_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_raw <= link_cmd_raw;
    command_two <= link_cmd_two;
    quarter_data <= link_qtr_data;
  end

  // Advance the staging row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
    end else if (quarter_valid) begin
      write_row <= write_row + 6'd1;
    end
  end

  assign row_valid = quarter_valid;
  assign row_index = write_row;
  assign row_data = quarter_data;

  // Queue the commands
  always_ff @(posedge clk) begin
    if (command_valid) begin
      queue[queue_write] <= {command_two, command_raw};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (command_valid) begin
        queue_write <= (queue_write == PTR_W'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (cmd_pop) begin
        queue_read <= (queue_read == PTR_W'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (PTR_W + 1)'(command_valid) - (PTR_W + 1)'(cmd_pop);
    end
  end

  // Select the head entry
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (queue_read == PTR_W'(entry)) begin
        queue_head = queue[entry];
      end
    end
  end

  assign cmd_valid = queue_count != '0;
  assign cmd_raw = queue_head[1:0];
  assign cmd_two = queue_head[2];

endmodule
