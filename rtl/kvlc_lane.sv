// One coding lane: reads a full bank in coding order, codes it and fills its ring.
module kvlc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bank_write,
  input  logic        bank_select,
  input  logic [7:0]  bank_address,
  input  logic [63:0] bank_data,
  input  logic        bank_done,
  input  logic        bank_picture_last,
  output logic [1:0]  bank_free,
  output logic        word_ready,
  output logic        word_last,
  output logic [15:0] word_slice_bytes,
  output logic        word_picture_last,
  input  logic        word_read,
  output logic [63:0] ring_data,
  output logic        size_valid,
  output logic [15:0] size_bytes,
  output logic        busy
);

  logic gated_clk;
  logic lane_enable;

  // CLOCK GATE
  kvlc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // READ ORDER
  logic       issue;
  logic [7:0] scan_address;
  logic [1:0] scan_select;
  logic       scan_dc;
  logic       scan_component_last;
  logic       scan_slice_first;
  logic       scan_slice_last;
  logic       read_bank_full;
  logic       ring_hold;
  logic       end_hold;

  kvlc_scan_addr u_scan_addr (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .advance         (issue),
    .address         (scan_address),
    .select          (scan_select),
    .dc              (scan_dc),
    .component_last  (scan_component_last),
    .slice_first     (scan_slice_first),
    .slice_last      (scan_slice_last)
  );

  // The read waits for a full bank, room in the ring and, at a slice start, a free end entry
  assign issue = read_bank_full && !ring_hold && !(scan_slice_first && end_hold);

  // E0 TO E2 FLAGS
  typedef struct packed {
    logic valid;
    logic dc;
    logic component_last;
    logic slice_last;
  } flags_t;

  flags_t e0_flags;
  flags_t access_flags;    // bank access, between E0 and E1
  flags_t e1_flags;
  flags_t e2_flags;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_flags <= '0;
      access_flags <= '0;
      e1_flags <= '0;
      e2_flags <= '0;
    end else begin
      e0_flags.valid <= issue;
      e0_flags.dc <= scan_dc;
      e0_flags.component_last <= scan_component_last;
      e0_flags.slice_last <= scan_slice_last;
      access_flags <= e0_flags;
      e1_flags <= access_flags;
      e2_flags <= e1_flags;
    end
  end

  // BANKS
  logic [15:0] coefficient;
  logic        slice_picture_last;

  kvlc_bank_ctrl u_bank_ctrl (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst_n              (rst_n),
    .bank_write         (bank_write),
    .bank_select        (bank_select),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .bank_done          (bank_done),
    .bank_picture_last  (bank_picture_last),
    .bank_free          (bank_free),
    .read_bank_full     (read_bank_full),
    .read_issue         (issue),
    .read_address       (scan_address),
    .read_select        (scan_select),
    .read_slice_last    (scan_slice_last),
    .slice_picture_last (slice_picture_last),
    .coefficient        (coefficient)
  );

  // E3 CLASSIFY
  logic        class_valid;
  logic        class_dc;
  logic        class_pair;
  logic        class_end_run;
  logic [16:0] class_value;
  logic        class_sign;
  logic [8:0]  class_run;
  logic        class_slice_last;

  kvlc_classify u_classify (
    .clk                   (gated_clk),
    .rst_n                 (rst_n),
    .coefficient_valid     (e2_flags.valid),
    .coefficient           (coefficient),
    .dc                    (e2_flags.dc),
    .component_last        (e2_flags.component_last),
    .slice_last            (e2_flags.slice_last),
    .class_valid           (class_valid),
    .class_dc              (class_dc),
    .class_pair            (class_pair),
    .class_end_run         (class_end_run),
    .class_value           (class_value),
    .class_sign            (class_sign),
    .class_run             (class_run),
    .class_slice_last      (class_slice_last)
  );

  // E4 CODEBOOK
  logic [2:0] dc_k;
  logic [1:0] run_k;
  logic       run_short;
  logic [2:0] level_k;

  kvlc_codebook u_codebook (
    .clk                   (gated_clk),
    .rst_n                 (rst_n),
    .class_valid           (class_valid),
    .class_dc              (class_dc),
    .class_pair            (class_pair),
    .class_value           (class_value),
    .class_run             (class_run),
    .dc_k                  (dc_k),
    .run_k                 (run_k),
    .run_short             (run_short),
    .level_k               (level_k)
  );

  // E4 AND E5 ENCODE
  logic [63:0] code;
  logic [6:0]  code_length;
  logic        code_last;
  logic        encode_pending;

  kvlc_encode u_encode (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .class_valid      (class_valid),
    .class_dc         (class_dc),
    .class_pair       (class_pair),
    .class_end_run    (class_end_run),
    .class_value      (class_value),
    .class_sign       (class_sign),
    .class_run        (class_run),
    .class_slice_last (class_slice_last),
    .dc_k             (dc_k),
    .run_k            (run_k),
    .run_short        (run_short),
    .level_k          (level_k),
    .code             (code),
    .code_length      (code_length),
    .code_last        (code_last),
    .encode_pending   (encode_pending)
  );

  // E6 PACK
  logic        packed_valid;
  logic [63:0] packed_word;
  logic        packed_last;

  kvlc_packer u_packer (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .code        (code),
    .code_length (code_length),
    .code_last   (code_last),
    .word_valid  (packed_valid),
    .word        (packed_word),
    .word_last   (packed_last)
  );

  // E6 TO E8 SIZE
  logic [12:0] slice_bytes;
  logic        report_pending;

  kvlc_size_report u_size_report (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .code_length    (code_length),
    .code_last      (code_last),
    .slice_bytes    (slice_bytes),
    .report_pending (report_pending),
    .size_valid     (size_valid),
    .size_bytes     (size_bytes)
  );

  // E7 RING
  logic write_pending;
  logic slices_open_any;

  kvlc_ring_ctrl u_ring_ctrl (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst_n              (rst_n),
    .packed_valid       (packed_valid),
    .packed_word        (packed_word),
    .packed_last        (packed_last),
    .slice_bytes        (slice_bytes),
    .slice_picture_last (slice_picture_last),
    .slice_start        (issue && scan_slice_first),
    .ring_hold          (ring_hold),
    .end_hold           (end_hold),
    .write_pending      (write_pending),
    .slices_open_any    (slices_open_any),
    .word_ready         (word_ready),
    .word_last          (word_last),
    .word_slice_bytes   (word_slice_bytes),
    .word_picture_last  (word_picture_last),
    .word_read          (word_read),
    .ring_data          (ring_data)
  );

  // CLOCK ENABLE
  // Every lane register changes only on one of these, so the gate may close otherwise.
  // Bank writes go straight to the banks, which run on the free clock.
  // Open in reset too, so the reset takes effect however the clock gate starts
  assign lane_enable = !rst_n
                    || bank_done
                    || word_read
                    || issue
                    || e0_flags.valid
                    || access_flags.valid
                    || e1_flags.valid
                    || e2_flags.valid
                    || class_valid
                    || encode_pending
                    || packed_valid
                    || write_pending
                    || report_pending;

  // STATUS
  // The distributor's busy term ends with bank_done, in the cycle before the
  // bank shows as taken, so bank_done keeps this term up across the hand-over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (bank_free != 2'b11) || bank_done || slices_open_any;
    end
  end

  // REPORT LATENCY CHECK
  // Counts free-running cycles from a slice's last read to its size report.
  // Only the assertion reads it, so synthesis drops it.
  logic [3:0] report_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_wait <= '0;
    end else if (access_flags.valid && access_flags.slice_last) begin
      report_wait <= 4'd1;
    end else if (size_valid) begin
      report_wait <= '0;
    end else if (report_wait != 4'd0 && report_wait != 4'd15) begin
      report_wait <= report_wait + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) report_wait <= 4'd10)
    else $error("lane %0d: size report later than 10 cycles after the last read", LANE);

endmodule
