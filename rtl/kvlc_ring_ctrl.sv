// Ring of coded words with its table of slice ends, written by the packer and drained by the assembler.
module kvlc_ring_ctrl (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        packed_valid,
  input  logic [63:0] packed_word,         // first bit in bit 63
  input  logic        packed_last,
  input  logic [12:0] slice_bytes,
  input  logic        slice_picture_last,
  input  logic        slice_start,         // first read of a slice issued
  output logic        ring_hold,
  output logic        end_hold,
  output logic        write_pending,
  output logic        slices_open_any,
  output logic        word_ready,
  output logic        word_last,
  output logic [15:0] word_slice_bytes,
  output logic        word_picture_last,
  input  logic        word_read,
  output logic [63:0] ring_data
);

  import kvlc_pkg::RING_WORDS;
  import kvlc_pkg::END_FIFO_DEPTH;

  // Free words needed to issue a read. When the read is issued, seven coefficients
  // are already between the address register and E5, each coding to at most 49
  // bits. With the new one and up to 63 staged bits that is 63 + 8 * 49 = 455 bits,
  // at most 7 full words and a padded last word if a slice ends among them. A full
  // word waiting in the staging register and one at the ring pins make 10, so the
  // read is held from 247 used words on.
  localparam int RING_RESERVE = 10;
  localparam int HOLD_LEVEL = RING_WORDS - RING_RESERVE;

  logic        write_enable;
  logic        write_last;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  read_pointer;
  logic [8:0]  ring_used;
  logic [2:0]  slices_open;

  typedef struct packed {
    logic [7:0]  address;      // last word of the slice
    logic [12:0] bytes;
    logic        picture_last;
  } slice_end_t;

  slice_end_t  end_table [END_FIFO_DEPTH];
  logic [2:0]  end_count;

  logic        push;
  logic        pop;

  // E7 RING WRITE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= packed_valid;
      write_last <= packed_last;
      for (int b = 0; b < 8; b++) begin
        write_data[8*b +: 8] <= packed_word[63 - 8*b -: 8];
      end
      if (write_enable) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  assign write_pending = write_enable;

  // RING
  for (genvar h = 0; h < 2; h++) begin : g_half
    sram_2p_256x32 u_ring (
      .clk           (clk),
      .write         (write_enable),
      .write_address (write_address),
      .write_data    (write_data[32*h +: 32]),
      .read          (word_read),
      .read_address  (read_pointer),
      .read_data     (ring_data[32*h +: 32])
    );
  end

  // SLICE ENDS
  // An end is pushed as the last word of its slice is written, and popped as it is read
  assign push = write_enable && write_last;
  assign pop = word_read && word_last;

  slice_end_t incoming;
  slice_end_t end_next [END_FIFO_DEPTH];

  assign incoming = '{address: write_address, bytes: slice_bytes, picture_last: slice_picture_last};

  // Both outcomes of a pop are prepared, so word_read only steers the last mux
  for (genvar i = 0; i < END_FIFO_DEPTH; i++) begin : g_end
    slice_end_t above;
    slice_end_t kept;
    slice_end_t moved;

    if (i < END_FIFO_DEPTH - 1) begin : g_above
      assign above = end_table[i + 1];
    end else begin : g_top
      assign above = '0;
    end

    assign kept = (push && end_count == 3'(i)) ? incoming : end_table[i];
    assign moved = (push && end_count == 3'(i + 1)) ? incoming : above;
    assign end_next[i] = pop ? moved : kept;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
      for (int i = 0; i < END_FIFO_DEPTH; i++) begin
        end_table[i] <= '0;
      end
    end else begin
      end_count <= end_count + {2'd0, push} - {2'd0, pop};
      for (int i = 0; i < END_FIFO_DEPTH; i++) begin
        end_table[i] <= end_next[i];
      end
    end
  end

  assign word_slice_bytes = {3'd0, end_table[0].bytes};
  assign word_picture_last = end_table[0].picture_last;

  // END RESERVATION
  // A slice takes its entry at its first read, because its end reaches the table
  // about eight cycles after its last read, too late for a check at the next start.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slices_open <= '0;
    end else begin
      slices_open <= slices_open + {2'd0, slice_start} - {2'd0, pop};
    end
  end

  assign end_hold = (slices_open == 3'(END_FIFO_DEPTH));
  assign slices_open_any = (slices_open != 3'd0);

  // READ SIDE
  // Both outcomes of word_read are prepared, so the read only steers the last mux
  logic [8:0] used_written;
  logic       head_valid_stay;
  logic [7:0] head_address_stay;
  logic       head_valid_read;
  logic [7:0] head_address_read;
  logic [7:0] read_pointer_step;

  always_comb begin
    used_written = ring_used + {8'd0, write_enable};
    read_pointer_step = read_pointer + 8'd1;

    head_valid_stay = (end_count != 3'd0) || push;
    head_address_stay = (end_count != 3'd0) ? end_table[0].address : write_address;
    if (word_last) begin
      head_valid_read = (end_count > 3'd1) || push;
      head_address_read = (end_count > 3'd1) ? end_table[1].address : write_address;
    end else begin
      head_valid_read = head_valid_stay;
      head_address_read = head_address_stay;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      ring_used <= '0;
      word_ready <= 1'b0;
      word_last <= 1'b0;
      ring_hold <= 1'b0;
    end else if (word_read) begin
      read_pointer <= read_pointer_step;
      ring_used <= used_written - 9'd1;
      word_ready <= (used_written > 9'd1);
      word_last <= head_valid_read && (head_address_read == read_pointer_step);
      ring_hold <= (used_written > 9'(HOLD_LEVEL + 1));
    end else begin
      ring_used <= used_written;
      word_ready <= (used_written != 9'd0);
      word_last <= head_valid_stay && (head_address_stay == read_pointer);
      ring_hold <= (used_written > 9'(HOLD_LEVEL));
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !word_read || word_ready)
    else $error("word read with no word ready");

  assert property (@(posedge clk) disable iff (!rst_n) !(push && end_count == 3'(END_FIFO_DEPTH)))
    else $error("slice end pushed into a full table");

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && end_count == 3'd0))
    else $error("slice end popped from an empty table");

  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && ring_used == 9'(RING_WORDS)))
    else $error("word written into a full ring");

  assert property (@(posedge clk) disable iff (!rst_n) !(slice_start && end_hold))
    else $error("slice started without a free end entry");

endmodule
