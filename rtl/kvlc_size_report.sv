// Coded size of each slice, reported on the lane's size port.
module kvlc_size_report (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [6:0]  code_length,
  input  logic        code_last,
  output logic [12:0] slice_bytes,     // E7, held until the next slice ends
  output logic        report_pending,
  output logic        size_valid,
  output logic [15:0] size_bytes
);

  logic [15:0] slice_bits;
  logic        slice_done;
  logic        report;

  // E6 ACCUMULATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_bits <= '0;
      slice_done <= 1'b0;
    end else begin
      slice_bits <= (slice_done ? 16'd0 : slice_bits) + {9'd0, code_length};
      slice_done <= code_last;
    end
  end

  // E7 FINAL SIZE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_bytes <= '0;
      report <= 1'b0;
    end else begin
      if (slice_done) begin
        slice_bytes <= slice_bits[15:3] + {12'd0, slice_bits[2:0] != 3'd0};
      end
      report <= slice_done;
    end
  end

  assign report_pending = slice_done || report;

  // E8 PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
      size_bytes <= '0;
    end else begin
      size_valid <= report;
      if (report) begin
        size_bytes <= {3'd0, slice_bytes};
      end
    end
  end

endmodule
