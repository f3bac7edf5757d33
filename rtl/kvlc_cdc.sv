// Crossings between the APB clock and the core clock.
module kvlc_cdc (
  input  logic        test_mode,

  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_reset_n,      // synchronized presetn
  input  logic        ctrl_enable,
  input  logic [15:0] slices_per_picture,
  input  logic        ctrl_write,
  input  logic        geometry_write,
  input  logic        counter_hold,
  output logic        config_pending,
  output logic        core_in_reset,
  output logic        status_enabled,
  output logic        status_busy,
  output logic [2:0]  status_errors,
  output logic [31:0] slice_count_read,   // the copies as they stand after this edge
  output logic [31:0] picture_count_read,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,     // synchronized rst_n
  input  logic        core_busy_in,     // OR of the units, not registered
  input  logic [2:0]  core_errors,
  input  logic [31:0] slice_count,
  input  logic [31:0] picture_count,
  output logic        core_enable,
  output logic [15:0] core_slices_per_picture
);

  // CROSSING RESETS
  // Each side of a handshake is cleared by either reset. The two pins are
  // joined before one synchronizer in each domain, so that no clear is made
  // of two registers that could switch on the same edge.
  logic core_reset_in_apb_n;
  logic apb_side_reset_n;
  logic core_side_reset_n;
  logic either_reset_n;

  assign either_reset_n = rst_n && presetn;

  kvlc_reset_sync u_core_reset_to_pclk (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_in_apb_n)
  );

  kvlc_reset_sync u_crossing_reset_pclk (
    .clk         (pclk),
    .reset_in_n  (either_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_side_reset_n)
  );

  kvlc_reset_sync u_crossing_reset_clk (
    .clk         (clk),
    .reset_in_n  (either_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_side_reset_n)
  );

  assign core_in_reset = !core_reset_in_apb_n;

  // CONFIGURATION, APB SIDE
  logic        config_write;
  logic        write_pending;
  logic        core_configured;
  logic        config_request;
  logic        config_open;
  logic        config_dirty;
  logic        config_ack_synced;
  logic        config_start;
  logic        config_done;
  logic [15:0] held_slices_per_picture;
  logic        held_clock;

  assign config_write = ctrl_write || geometry_write;
  assign config_done = config_open && (config_ack_synced == config_request);
  assign config_start = !config_open && (write_pending || !core_configured);

  // Writes that meet an open transfer leave the flag set, so a new copy
  // follows the acknowledge.
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      write_pending <= 1'b0;
    end else if (config_write) begin
      write_pending <= 1'b1;
    end else if (config_done && !config_dirty) begin
      write_pending <= 1'b0;
    end
  end

  // Only a core reset clears this flag. After an APB reset alone the core copy
  // and the register both return to 1, so nothing needs sending.
  always_ff @(posedge pclk or negedge core_reset_in_apb_n) begin
    if (!core_reset_in_apb_n) begin
      core_configured <= 1'b0;
    end else if (config_done) begin
      core_configured <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge apb_side_reset_n) begin
    if (!apb_side_reset_n) begin
      config_request <= 1'b0;
      config_open <= 1'b0;
      config_dirty <= 1'b0;
    end else if (config_start) begin
      config_request <= !config_request;
      config_open <= 1'b1;
      config_dirty <= config_write;
    end else if (config_done) begin
      config_open <= 1'b0;
      config_dirty <= 1'b0;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end
  end

  kvlc_clock_gate u_held_clock_gate (
    .clk         (pclk),
    .enable      (config_start || !apb_reset_n),
    .test_enable (test_mode),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      held_slices_per_picture <= 16'd1;
    end else if (config_start) begin
      held_slices_per_picture <= slices_per_picture;
    end
  end

  // Reads 0 while the core is in reset, as the STATUS reset value asks
  assign config_pending = (write_pending || !core_configured) && core_reset_in_apb_n;

  // CONFIGURATION, CORE SIDE
  logic config_request_synced;
  logic config_seen;
  logic config_capture;
  logic config_received;
  logic capture_clock;

  kvlc_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (core_side_reset_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  assign config_capture = config_request_synced != config_seen;

  kvlc_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (config_capture || !core_side_reset_n),
    .test_enable (test_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge core_side_reset_n) begin
    if (!core_side_reset_n) begin
      config_seen <= 1'b0;
      core_slices_per_picture <= 16'd1;
    end else if (config_capture) begin
      config_seen <= config_request_synced;
      core_slices_per_picture <= held_slices_per_picture;
    end
  end

  kvlc_sync u_config_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_side_reset_n),
    .data_in  (config_seen),
    .data_out (config_ack_synced)
  );

  // ENABLE
  logic enable_synced;

  kvlc_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (core_side_reset_n),
    .data_in  (ctrl_enable),
    .data_out (enable_synced)
  );

  // The core stays off until a transfer after its own reset has landed
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_received <= 1'b0;
    end else if (config_capture) begin
      config_received <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= enable_synced && config_received;
    end
  end

  // STATUS
  logic core_busy;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= core_busy_in;
    end
  end

  kvlc_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk      (pclk),
    .rst_n    (apb_side_reset_n),
    .data_in  ({core_errors, core_busy, core_enable}),
    .data_out ({status_errors, status_busy, status_enabled})
  );

  // COUNTER SNAPSHOT, APB SIDE
  logic        snapshot_request;
  logic        snapshot_open;
  logic        snapshot_ack_synced;
  logic        snapshot_ack_seen;
  logic        snapshot_arrived;
  logic        snapshot_load;
  logic        snapshot_request_synced;
  logic        snapshot_seen;
  logic [31:0] slice_count_snapshot;
  logic [31:0] picture_count_snapshot;
  logic        copy_clock;
  logic        counters_moved;
  logic        snapshot_take;
  logic        snapshot_clock;
  logic [31:0] slice_count_copy;
  logic [31:0] picture_count_copy;

  // The acknowledge waits one more pclk cycle after its synchronizer, so a
  // read that takes a snapshot as it loads sees a count no earlier than a
  // read of the copy did before.
  always_ff @(posedge pclk or negedge apb_side_reset_n) begin
    if (!apb_side_reset_n) begin
      snapshot_ack_seen <= 1'b0;
    end else begin
      snapshot_ack_seen <= snapshot_ack_synced;
    end
  end

  assign snapshot_arrived = snapshot_open && (snapshot_ack_seen == snapshot_request);
  assign snapshot_load = snapshot_arrived && !counter_hold;

  always_ff @(posedge pclk or negedge apb_side_reset_n) begin
    if (!apb_side_reset_n) begin
      snapshot_request <= 1'b0;
      snapshot_open <= 1'b0;
    end else if (!snapshot_open) begin
      snapshot_request <= !snapshot_request;
      snapshot_open <= 1'b1;
    end else if (snapshot_load) begin
      snapshot_open <= 1'b0;
    end
  end

  kvlc_clock_gate u_copy_clock_gate (
    .clk         (pclk),
    .enable      (snapshot_load || !apb_side_reset_n),
    .test_enable (test_mode),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge apb_side_reset_n) begin
    if (!apb_side_reset_n) begin
      slice_count_copy <= '0;
      picture_count_copy <= '0;
    end else if (snapshot_load) begin
      slice_count_copy <= slice_count_snapshot;
      picture_count_copy <= picture_count_snapshot;
    end
  end

  assign slice_count_read = snapshot_load ? slice_count_snapshot : slice_count_copy;
  assign picture_count_read = snapshot_load ? picture_count_snapshot : picture_count_copy;

  // COUNTER SNAPSHOT, CORE SIDE
  kvlc_sync u_snapshot_request_sync (
    .clk      (clk),
    .rst_n    (core_side_reset_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_synced)
  );

  // A request is answered once a counter has moved since the last snapshot,
  // so the handshake rests while the counters stand still.
  assign counters_moved = (slice_count != slice_count_snapshot) || (picture_count != picture_count_snapshot);
  assign snapshot_take = (snapshot_request_synced != snapshot_seen) && counters_moved;

  kvlc_clock_gate u_snapshot_clock_gate (
    .clk         (clk),
    .enable      (snapshot_take || !core_side_reset_n),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge core_side_reset_n) begin
    if (!core_side_reset_n) begin
      snapshot_seen <= 1'b0;
      slice_count_snapshot <= '0;
      picture_count_snapshot <= '0;
    end else if (snapshot_take) begin
      snapshot_seen <= snapshot_request_synced;
      slice_count_snapshot <= slice_count;
      picture_count_snapshot <= picture_count;
    end
  end

  kvlc_sync u_snapshot_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_side_reset_n),
    .data_in  (snapshot_seen),
    .data_out (snapshot_ack_synced)
  );

endmodule
