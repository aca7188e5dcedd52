// Register ring node, on ring_clk. Every byte is forwarded one cycle later; in
// a frame to this node byte 1 becomes the response and bytes 2 to 5 the data
// of the last completed read. The sixth byte starts a request to the register
// file over a four-phase handshake, unless the node is busy or the core is in
// reset, and the request's address and data stay stable until it is over.
module nru_ring_node #(
  parameter logic [7:0] RING_NODE = 8'h4E
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request,
  output logic [6:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_ready
);

  // Frame position
  logic [2:0] position;
  logic       addressed;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= '0;
      addressed <= 1'b0;
    end else if (!ring_in_frame) begin
      position <= '0;
      addressed <= 1'b0;
    end else begin
      if (position != 3'd6) begin
        position <= position + 3'd1;
      end
      if (position == 3'd0) begin
        addressed <= (ring_in_data == RING_NODE);
      end
    end
  end

  logic ours;

  assign ours = ring_in_frame && addressed;

  // Frame bytes
  logic [7:0]  frame_command;
  logic [23:0] frame_data;

  always_ff @(posedge ring_clk) begin
    if (ours && (position == 3'd1)) begin
      frame_command <= ring_in_data;
    end
    if (ours && (position == 3'd2)) begin
      frame_data[7:0] <= ring_in_data;
    end
    if (ours && (position == 3'd3)) begin
      frame_data[15:8] <= ring_in_data;
    end
    if (ours && (position == 3'd4)) begin
      frame_data[23:16] <= ring_in_data;
    end
  end

  // Handshake
  logic busy;
  logic take;
  logic complete;

  assign busy = request || acknowledge;
  assign take = ours && (position == 3'd5) && !busy && core_ready;
  assign complete = request && acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      address <= frame_command[6:0];
      write <= frame_command[7];
      write_data <= {ring_in_data, frame_data};
    end
  end

  // Last completed request
  logic        last_read;
  logic        last_write;
  logic [31:0] last_read_data;

  // The read data has a reset so that a response before the first read
  // carries zeros rather than unknown bytes.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_read <= 1'b0;
      last_write <= 1'b0;
      last_read_data <= '0;
    end else if (complete) begin
      last_read <= !write;
      last_write <= write;
      if (!write) begin
        last_read_data <= read_data;
      end
    end
  end

  // Outgoing byte
  logic [7:0]  response;
  logic [31:0] frame_read_data;
  logic [7:0]  outgoing;

  assign response = {1'b1, 3'b000, last_write, !core_ready, busy, last_read};

  // The read data is copied with the response byte and shifted out from the
  // copy, so that a request completing during the frame cannot mix two reads.
  always_ff @(posedge ring_clk) begin
    if (ours && (position == 3'd1)) begin
      frame_read_data <= last_read_data;
    end else if (ours) begin
      frame_read_data <= {8'd0, frame_read_data[31:8]};
    end
  end

  always_comb begin
    outgoing = ring_in_data;
    if (ours && (position == 3'd1)) begin
      outgoing = response;
    end else if (ours && (position >= 3'd2) && (position <= 3'd5)) begin
      outgoing = frame_read_data[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= outgoing;
      ring_out_frame <= ring_in_frame;
    end
  end

  // Invariants
  request_held_for_acknowledge: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !take || !request);

endmodule
