// Slice assembler that drains the lanes' rings in slice order onto the output stream.
module kvlc_asm
  import kvlc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [LANES-1:0]       word_ready,
  input  logic [LANES-1:0]       word_last,
  input  logic [LANES-1:0][15:0] word_slice_bytes,
  input  logic [LANES-1:0]       word_picture_last,
  output logic [LANES-1:0]       word_read,
  input  logic [LANES-1:0][63:0] ring_data,

  output logic                   m_axis_tvalid,
  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [15:0]            m_axis_tuser,
  input  logic                   m_axis_tready,

  output logic [31:0]            slice_count,
  output logic [31:0]            picture_count,
  output logic                   busy
);

  localparam int FIFO_DEPTH = 3;

  typedef struct packed {
    logic        picture_last;
    logic [15:0] user;
    logic        last;
    logic [63:0] data;
  } entry_t;

  logic internal_clock;
  logic internal_clock_enable;
  logic output_clock;
  logic output_clock_enable;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    next_pointer = (pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Bytes 0 to (S-1) mod 8 of a slice's last word are kept
  function automatic logic [7:0] keep_of(input logic last, input logic [2:0] size_low);
    keep_of = 8'hFF;
    if (last && (size_low != 3'd0)) begin
      keep_of = 8'hFF >> (4'd8 - {1'b0, size_low});
    end
  endfunction

  // READ ISSUE
  logic [LANE_BITS-1:0] read_lane;
  logic [LANE_BITS-1:0] read_lane_next;
  logic [2:0]           occupancy;      // words read and not yet in the output buffer
  logic                 read;
  logic                 fifo_pop;
  logic                 skid_valid;
  logic                 read_last;
  logic [15:0]          read_bytes;

  // Credits cover the two stages in flight and the FIFO, so the stream ready
  // never reaches the read. A word leaving the FIFO returns its credit in the
  // same cycle, which lets three entries carry one word a cycle.
  assign read = word_ready[read_lane] && ((occupancy < 3'(FIFO_DEPTH)) || fifo_pop);
  assign read_last = word_last[read_lane];
  assign read_bytes = word_slice_bytes[read_lane];
  assign read_lane_next = (read_lane == LANE_BITS'(LANES - 1)) ? '0 : read_lane + 1'b1;

  for (genvar i = 0; i < LANES; i++) begin : g_word_read
    assign word_read[i] = read && (read_lane == LANE_BITS'(i));
  end

  // READ TAGS
  logic                 tag_valid;
  logic [LANE_BITS-1:0] tag_lane;
  logic                 tag_last;
  logic                 tag_picture_last;
  logic [15:0]          tag_user;

  logic                 capture_valid;
  logic [LANE_BITS-1:0] capture_lane;
  logic                 capture_last;
  logic                 capture_picture_last;
  logic [15:0]          capture_user;
  logic [LANES-1:0][63:0] capture_data;

  always_ff @(posedge internal_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_lane <= '0;
      tag_valid <= 1'b0;
      tag_lane <= '0;
      tag_last <= 1'b0;
      tag_picture_last <= 1'b0;
      tag_user <= '0;
    end else begin
      if (read && read_last) begin
        read_lane <= read_lane_next;
      end
      tag_valid <= read;
      tag_lane <= read_lane;
      tag_last <= read_last;
      tag_picture_last <= read_last && word_picture_last[read_lane];
      tag_user <= read_last ? read_bytes : 16'd0;
    end
  end

  // RING CAPTURE
  // Ring data comes late from the macros, so every lane has a plain capture
  // register and the lane select waits for the next stage.
  always_ff @(posedge internal_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
      capture_lane <= '0;
      capture_last <= 1'b0;
      capture_picture_last <= 1'b0;
      capture_user <= '0;
    end else begin
      capture_data <= ring_data;
      capture_valid <= tag_valid;
      capture_lane <= tag_lane;
      capture_last <= tag_last;
      capture_picture_last <= tag_picture_last;
      capture_user <= tag_user;
    end
  end

  // SELECT AND MASK
  logic [7:0]             capture_keep;
  logic [63:0]            selected_data;
  entry_t                 new_entry;

  assign capture_keep = keep_of(capture_last, capture_user[2:0]);

  always_comb begin
    selected_data = capture_data[capture_lane];
    for (int b = 0; b < 8; b++) begin
      if (!capture_keep[b]) begin
        selected_data[8*b +: 8] = 8'd0;
      end
    end
  end

  assign new_entry.picture_last = capture_picture_last;
  assign new_entry.user = capture_user;
  assign new_entry.last = capture_last;
  assign new_entry.data = selected_data;

  // WORD FIFO
  entry_t [FIFO_DEPTH-1:0] fifo_entry;
  logic [1:0]             fifo_write_pointer;
  logic [1:0]             fifo_read_pointer;
  logic [2:0]             fifo_count;
  logic                   fifo_push;
  entry_t                 fifo_head;

  assign fifo_push = capture_valid;
  assign fifo_pop = (fifo_count != 3'd0) && !skid_valid;

  always_comb begin
    case (fifo_read_pointer)
      2'd1:    fifo_head = fifo_entry[1];
      2'd2:    fifo_head = fifo_entry[2];
      default: fifo_head = fifo_entry[0];
    endcase
  end

  always_ff @(posedge internal_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo_entry <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      occupancy <= '0;
    end else begin
      if (fifo_push) begin
        fifo_entry[fifo_write_pointer] <= new_entry;
        fifo_write_pointer <= next_pointer(fifo_write_pointer);
      end
      if (fifo_pop) begin
        fifo_read_pointer <= next_pointer(fifo_read_pointer);
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      occupancy <= occupancy + {2'd0, read} - {2'd0, fifo_pop};
    end
  end

  // OUTPUT BUFFER
  // The stream ready drives the load enables here and nowhere upstream: the
  // FIFO only moves a word when the second entry is empty.
  logic                   out_valid;
  entry_t                 out_entry;
  logic [7:0]             out_keep;
  entry_t                 skid_entry;
  logic                   out_load;
  entry_t                 out_source;

  assign out_load = !out_valid || m_axis_tready;
  assign out_source = skid_valid ? skid_entry : fifo_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || fifo_pop;
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_entry <= '0;
      out_keep <= '0;
    end else if (out_load && (skid_valid || fifo_pop)) begin
      out_entry <= out_source;
      out_keep <= keep_of(out_source.last, out_source.user[2:0]);
    end
  end

  // The second entry copies every word that leaves the FIFO and counts as
  // full only when the first entry did not take it, which keeps the stream
  // ready off its load enable.
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry <= '0;
    end else if (fifo_pop) begin
      skid_entry <= fifo_head;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tkeep = out_keep;
  assign m_axis_tdata = out_entry.data;
  assign m_axis_tlast = out_entry.last;
  assign m_axis_tuser = out_entry.user;

  // SLICE AND PICTURE COUNTERS
  logic accepted_last;
  logic accepted_picture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
      accepted_picture_last <= 1'b0;
    end else begin
      accepted_last <= out_valid && m_axis_tready && m_axis_tlast;
      accepted_picture_last <= out_valid && m_axis_tready && m_axis_tlast && out_entry.picture_last;
    end
  end

  kvlc_counter u_slice_counter (
    .clk       (internal_clock),
    .rst_n     (rst_n),
    .increment (accepted_last),
    .count     (slice_count)
  );

  kvlc_counter u_picture_counter (
    .clk       (internal_clock),
    .rst_n     (rst_n),
    .increment (accepted_picture_last),
    .count     (picture_count)
  );

  // INTERNAL CLOCK GATE
  // Open in reset too, so the reset takes effect however the clock gate starts
  assign internal_clock_enable = word_ready[read_lane] || tag_valid || capture_valid
                                 || (fifo_count != 3'd0) || accepted_last || !rst_n;

  kvlc_clock_gate u_internal_clock_gate (
    .clk         (clk),
    .enable      (internal_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (internal_clock)
  );

  // OUTPUT CLOCK GATE
  // Both output entries load only from the FIFO or the second entry, so the gate follows those and never the
  // stream ready, which keeps the port's input path off the gate
  assign output_clock_enable = skid_valid || (fifo_count != 3'd0) || !rst_n;

  kvlc_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  assign busy = (occupancy != 3'd0) || out_valid || skid_valid || accepted_last;

  // ASSERTIONS
  for (genvar i = 0; i < LANES; i++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!rst_n) !word_read[i] || word_ready[i])
      else $error("lane %0d read without a ready word", i);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(m_axis_tvalid && !m_axis_tready)
                   || (m_axis_tvalid && (out_entry == $past(out_entry)) && (out_keep == $past(out_keep))))
    else $error("stream beat changed while held");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !fifo_push || (fifo_count < 3'(FIFO_DEPTH)) || fifo_pop)
    else $error("assembler word FIFO overflow");

endmodule
