// Kalymnos-VLC entropy coder top level.
`ifndef KVLC_METAL_REVISION
`define KVLC_METAL_REVISION 0
`endif

module kalymnos_vlc
  import kvlc_pkg::*;
#(
  parameter logic [3:0] METAL_REVISION = `KVLC_METAL_REVISION
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  coef_valid,
  input  logic [63:0]           coef_data,
  input  logic                  coef_first,
  input  logic [1:0]            coef_comp,
  output logic                  coef_ready,

  output logic [LANES-1:0]      size_valid,
  output logic [16*LANES-1:0]   size_bytes,

  output logic                  m_axis_tvalid,
  output logic [63:0]           m_axis_tdata,
  output logic [7:0]            m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic [15:0]           m_axis_tuser,
  input  logic                  m_axis_tready,

  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  kvlc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  kvlc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // CONFIGURATION AND STATUS
  logic        core_enable;
  logic [15:0] core_slices_per_picture;
  logic [2:0]  core_errors;
  logic [31:0] slice_count;
  logic [31:0] picture_count;
  logic        dist_busy;
  logic        asm_busy;

  logic        ctrl_enable;
  logic [15:0] slices_per_picture;
  logic        ctrl_write;
  logic        geometry_write;
  logic        counter_hold;
  logic        config_pending;
  logic        core_in_reset;
  logic        status_enabled;
  logic        status_busy;
  logic [2:0]  status_errors;
  logic [31:0] slice_count_read;
  logic [31:0] picture_count_read;

  // LANE CONNECTIONS
  logic [LANES-1:0]        bank_write;
  logic [LANES-1:0]        bank_select;
  logic [LANES-1:0][7:0]   bank_address;
  logic [LANES-1:0][63:0]  bank_data;
  logic [LANES-1:0]        bank_done;
  logic [LANES-1:0]        bank_picture_last;
  logic [LANES-1:0][1:0]   bank_free;
  logic [LANES-1:0]        word_ready;
  logic [LANES-1:0]        word_last;
  logic [LANES-1:0][15:0]  word_slice_bytes;
  logic [LANES-1:0]        word_picture_last;
  logic [LANES-1:0]        word_read;
  logic [LANES-1:0][63:0]  ring_data;
  logic [LANES-1:0]        lane_busy;

  // DISTRIBUTOR
  kvlc_dist u_dist (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .enable             (core_enable),
    .slices_per_picture (core_slices_per_picture),
    .coef_valid         (coef_valid),
    .coef_data          (coef_data),
    .coef_first         (coef_first),
    .coef_comp          (coef_comp),
    .coef_ready         (coef_ready),
    .bank_write         (bank_write),
    .bank_select        (bank_select),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .bank_done          (bank_done),
    .bank_picture_last  (bank_picture_last),
    .bank_free          (bank_free),
    .errors             (core_errors),
    .busy               (dist_busy)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    kvlc_lane #(
      .LANE (i)
    ) u_lane (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .test_mode         (test_mode),
      .bank_write        (bank_write[i]),
      .bank_select       (bank_select[i]),
      .bank_address      (bank_address[i]),
      .bank_data         (bank_data[i]),
      .bank_done         (bank_done[i]),
      .bank_picture_last (bank_picture_last[i]),
      .bank_free         (bank_free[i]),
      .word_ready        (word_ready[i]),
      .word_last         (word_last[i]),
      .word_slice_bytes  (word_slice_bytes[i]),
      .word_picture_last (word_picture_last[i]),
      .word_read         (word_read[i]),
      .ring_data         (ring_data[i]),
      .size_valid        (size_valid[i]),
      .size_bytes        (size_bytes[16*i +: 16]),
      .busy              (lane_busy[i])
    );
  end

  // ASSEMBLER
  kvlc_asm u_asm (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .word_ready        (word_ready),
    .word_last         (word_last),
    .word_slice_bytes  (word_slice_bytes),
    .word_picture_last (word_picture_last),
    .word_read         (word_read),
    .ring_data         (ring_data),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tready     (m_axis_tready),
    .slice_count       (slice_count),
    .picture_count     (picture_count),
    .busy              (asm_busy)
  );

  // METAL REVISION
  logic [3:0] revision_metal;

  for (genvar i = 0; i < 4; i++) begin : u_revision_bit
    kvlc_revision_bit #(
      .LEVEL (METAL_REVISION[i])
    ) u_bit (
      .value (revision_metal[i])
    );
  end

  // REGISTERS
  kvlc_apb u_apb (
    .pclk               (pclk),
    .rst_n              (apb_reset_n),
    .test_mode          (test_mode),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .ctrl_enable        (ctrl_enable),
    .slices_per_picture (slices_per_picture),
    .ctrl_write         (ctrl_write),
    .geometry_write     (geometry_write),
    .counter_hold       (counter_hold),
    .config_pending     (config_pending),
    .core_in_reset      (core_in_reset),
    .status_enabled     (status_enabled),
    .status_busy        (status_busy),
    .status_errors      (status_errors),
    .slice_count        (slice_count_read),
    .picture_count      (picture_count_read),
    .revision_metal     (revision_metal)
  );

  // CROSSINGS
  kvlc_cdc u_cdc (
    .test_mode               (test_mode),
    .pclk                    (pclk),
    .presetn                 (presetn),
    .apb_reset_n             (apb_reset_n),
    .ctrl_enable             (ctrl_enable),
    .slices_per_picture      (slices_per_picture),
    .ctrl_write              (ctrl_write),
    .geometry_write          (geometry_write),
    .counter_hold            (counter_hold),
    .config_pending          (config_pending),
    .core_in_reset           (core_in_reset),
    .status_enabled          (status_enabled),
    .status_busy             (status_busy),
    .status_errors           (status_errors),
    .slice_count_read        (slice_count_read),
    .picture_count_read      (picture_count_read),
    .clk                     (clk),
    .rst_n                   (rst_n),
    .core_reset_n            (core_reset_n),
    .core_busy_in            (dist_busy || asm_busy || (lane_busy != '0)),
    .core_errors             (core_errors),
    .slice_count             (slice_count),
    .picture_count           (picture_count),
    .core_enable             (core_enable),
    .core_slices_per_picture (core_slices_per_picture)
  );

  // SCAN
  // Chains are stitched in the layout, so the outputs are tied off here
  assign scan_out = 8'd0;

endmodule
