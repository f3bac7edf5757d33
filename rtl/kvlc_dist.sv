// Coefficient distributor that cuts the input into slices and fills the lanes' banks in turn.
module kvlc_dist
  import kvlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic [15:0]           slices_per_picture,

  input  logic                  coef_valid,
  input  logic [63:0]           coef_data,
  input  logic                  coef_first,
  input  logic [1:0]            coef_comp,
  output logic                  coef_ready,

  output logic [LANES-1:0]      bank_write,
  output logic [LANES-1:0]      bank_select,
  output logic [LANES-1:0][7:0] bank_address,
  output logic [LANES-1:0][63:0] bank_data,
  output logic [LANES-1:0]      bank_done,
  output logic [LANES-1:0]      bank_picture_last,
  input  logic [LANES-1:0][1:0] bank_free,

  output logic [2:0]            errors,     // component, missing first, early first
  output logic                  busy
);

  localparam int BEAT_WIDTH = 67;  // first, component, data

  localparam int ERROR_EARLY_FIRST = 0;
  localparam int ERROR_MISSING_FIRST = 1;
  localparam int ERROR_COMPONENT = 2;

  // INPUT REGISTERS
  logic        input_valid_raw;
  logic        ready_seen;            // coef_ready in the cycle the beat was offered
  logic [63:0] input_data;
  logic        input_first;
  logic [1:0]  input_comp;
  logic        input_valid;
  logic [BEAT_WIDTH-1:0] input_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_raw <= 1'b0;
      ready_seen <= 1'b0;
      input_data <= '0;
      input_first <= 1'b0;
      input_comp <= '0;
    end else begin
      input_valid_raw <= coef_valid;
      ready_seen <= coef_ready;
      input_data <= coef_data;
      input_first <= coef_first;
      input_comp <= coef_comp;
    end
  end

  assign input_valid = input_valid_raw && ready_seen;
  assign input_beat = {input_first, input_comp, input_data};

  // SKID BUFFER
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic [BEAT_WIDTH-1:0] skid_head;
  logic [BEAT_WIDTH-1:0] skid_tail;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  skid_load_head;
  logic                  skid_load_tail;
  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_first;
  logic [1:0]            head_comp;
  logic [63:0]           head_data;
  logic                  take;
  logic                  fill_next;
  logic                  skid_clock;

  assign head_valid = (skid_count != 2'd0) || input_valid;
  assign head = (skid_count != 2'd0) ? skid_head : input_beat;
  assign {head_first, head_comp, head_data} = head;

  // A beat taken straight from the input register skips the buffer
  assign skid_push = input_valid && !(take && (skid_count == 2'd0));
  assign skid_pop = take && (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  assign skid_load_head = (skid_push && (skid_count == 2'd0))
                          || (skid_push && skid_pop && (skid_count == 2'd1))
                          || (skid_pop && (skid_count == 2'd2));
  assign skid_load_tail = skid_push && (((skid_count == 2'd1) && !skid_pop)
                                        || ((skid_count == 2'd2) && skid_pop));

  // The buffer changes only on a push or a pop, so its clock stops between them
  kvlc_clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (skid_push || skid_pop || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_load_head) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : input_beat;
      end
      if (skid_load_tail) begin
        skid_tail <= input_beat;
      end
    end
  end

  // Ready falls while a beat already accepted could still overflow the
  // buffer, counting the one that may arrive at this edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= !fill_next
                    && ((skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !coef_ready));
    end
  end

  // SLICE STATE
  logic                 enable_seen;
  logic                 enable_rise;
  logic                 started;
  logic                 fill;
  logic [7:0]           beat_count;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] lane_next;
  logic [LANES-1:0]     bank_next;
  logic                 lane_bank;
  logic                 bank_ready;
  logic                 slice_start;
  logic                 slice_end;
  logic [1:0]           expected_comp;
  logic                 write;
  logic                 write_zero;
  logic                 start_fill;
  logic                 sync_beat;
  logic [63:0]          write_data;
  logic                 slice_clock_enable;
  logic                 slice_clock;

  assign enable_rise = enable && !enable_seen;
  assign lane_bank = bank_next[lane];
  assign bank_ready = bank_free[lane][lane_bank];
  assign slice_start = (beat_count == 8'd0);
  assign slice_end = write && (beat_count == 8'hFF);
  assign lane_next = (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;

  // Y on beats 0 to 127, Cb on 128 to 191, Cr on 192 to 255
  assign expected_comp = beat_count[7] ? (beat_count[6] ? 2'd2 : 2'd1) : 2'd0;

  // BEAT DECISION
  always_comb begin
    take = 1'b0;
    write = 1'b0;
    write_zero = 1'b0;
    start_fill = 1'b0;
    if (!enable) begin
      take = head_valid;
    end else if (fill) begin
      write = 1'b1;
      write_zero = 1'b1;
    end else if (head_valid) begin
      if (!started && !head_first) begin
        take = 1'b1;
      end else if (started && !slice_start && head_first) begin
        start_fill = 1'b1;
      end else if (!slice_start || bank_ready) begin
        take = 1'b1;
        write = 1'b1;
      end
    end
  end

  assign sync_beat = write && !started;
  assign write_data = write_zero ? 64'd0 : head_data;
  assign fill_next = enable && ((fill && !slice_end) || start_fill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      fill <= 1'b0;
    end else begin
      enable_seen <= enable;
      fill <= fill_next;
    end
  end

  // SLICE REGISTERS
  // Every change of these registers comes with a write, or with the enable
  // off while a slice is open, so their clock stops otherwise.
  assign slice_clock_enable = write || (!enable && (started || (beat_count != 8'd0))) || !rst_n;

  kvlc_clock_gate u_slice_clock_gate (
    .clk         (clk),
    .enable      (slice_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (slice_clock)
  );

  always_ff @(posedge slice_clock or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      beat_count <= '0;
      lane <= '0;
      bank_next <= '0;
    end else begin
      if (!enable) begin
        started <= 1'b0;
        beat_count <= '0;
      end else begin
        if (sync_beat) begin
          started <= 1'b1;
        end
        if (write) begin
          beat_count <= beat_count + 8'd1;
        end
        if (slice_end) begin
          lane <= lane_next;
          bank_next[lane] <= !lane_bank;
        end
      end
    end
  end

  // PICTURE POSITION
  logic [15:0] position;
  logic [15:0] position_current;
  logic [15:0] slices_effective;
  logic        picture_last;

  assign slices_effective = (slices_per_picture == 16'd0) ? 16'd1 : slices_per_picture;
  assign position_current = started ? position : 16'd0;

  // The compare is registered a cycle ahead of its use. Slice starts are at
  // least 256 cycles apart, so the position it sees is always current.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_last <= 1'b0;
    end else begin
      picture_last <= ({1'b0, position_current} + 17'd1) >= {1'b0, slices_effective};
    end
  end

  always_ff @(posedge slice_clock or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (write && slice_start) begin
      position <= picture_last ? 16'd0 : position_current + 16'd1;
    end
  end

  // ERRORS
  logic [2:0] errors_found;

  always_comb begin
    errors_found = '0;
    errors_found[ERROR_EARLY_FIRST] = start_fill;
    errors_found[ERROR_MISSING_FIRST] = write && !write_zero && started && slice_start && !head_first;
    errors_found[ERROR_COMPONENT] = write && !write_zero && (head_comp != expected_comp);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (enable_rise ? 3'd0 : errors) | errors_found;
    end
  end

  // LANE WRITE REGISTERS
  // Each lane's write registers have their own gate, which opens only for
  // the beats written to that lane.
  for (genvar i = 0; i < LANES; i++) begin : g_lane_write
    logic        write_lane;
    logic        write_clock;
    logic        select_register;
    logic [7:0]  address_register;
    logic [63:0] data_register;
    logic        picture_last_register;
    logic        write_register;
    logic        done_register;

    assign write_lane = write && (lane == LANE_BITS'(i));

    kvlc_clock_gate u_write_clock_gate (
      .clk         (clk),
      .enable      (write_lane || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        select_register <= 1'b0;
        address_register <= '0;
        data_register <= '0;
      end else begin
        select_register <= lane_bank;
        address_register <= beat_count;
        data_register <= write_data;
      end
    end

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        picture_last_register <= 1'b0;
      end else if (slice_start) begin
        picture_last_register <= picture_last;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_register <= 1'b0;
        done_register <= 1'b0;
      end else begin
        write_register <= write_lane;
        done_register <= write_register && (address_register == 8'hFF);
      end
    end

    assign bank_write[i] = write_register;
    assign bank_select[i] = select_register;
    assign bank_address[i] = address_register;
    assign bank_data[i] = data_register;
    assign bank_done[i] = done_register;
    assign bank_picture_last[i] = picture_last_register;
  end

  // An accepted beat that will be written counts from the edge that took it
  assign busy = (head_valid && enable && (started || head_first))
                || (beat_count != 8'd0) || fill || (bank_write != '0) || (bank_done != '0);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(skid_push && !skid_pop && (skid_count == 2'd2)))
    else $error("coefficient skid buffer overflow");

endmodule
