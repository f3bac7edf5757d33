// APB3 register slave with zero wait states on the APB clock.
module kvlc_apb
  import kvlc_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        ctrl_enable,
  output logic [15:0] slices_per_picture,
  output logic        ctrl_write,
  output logic        geometry_write,
  output logic        counter_hold,     // keeps the counter copies still

  input  logic        config_pending,
  input  logic        core_in_reset,
  input  logic        status_enabled,
  input  logic        status_busy,
  input  logic [2:0]  status_errors,
  input  logic [31:0] slice_count,
  input  logic [31:0] picture_count,
  input  logic [3:0]  revision_metal    // from tie cells, constant
);

  // ADDRESS MAP
  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_GEOMETRY = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_ERRORS = 3'd3;
  localparam logic [2:0] INDEX_SLICE_COUNT = 3'd4;
  localparam logic [2:0] INDEX_PICTURE_COUNT = 3'd5;
  localparam logic [2:0] INDEX_LANE_COUNT = 3'd6;
  localparam logic [2:0] INDEX_REVISION = 3'd7;

  logic       access;
  logic       mapped;
  logic [2:0] index;
  logic       write_access;
  logic       counter_read;
  logic       counter_held_read;
  logic       counter_load_read;
  logic       counter_hold_open;
  logic [2:0] counter_hold_timer;
  logic       held_counter;         // index bit 0 of the last counter read
  logic       held_read_last;
  logic       register_clock_enable;
  logic       register_clock;
  logic [31:0] read_value;

  // ACCESS DECODE
  // The response is registered in the setup phase. An access phase that
  // still sees pready low started while the slave was in reset, so it is
  // answered one cycle late.
  assign access = psel && !(penable && pready);
  assign index = paddr[4:2];
  assign mapped = (paddr[11:5] == 7'd0);
  assign write_access = access && pwrite && mapped;

  assign ctrl_write = write_access && (index == INDEX_CTRL);
  assign geometry_write = write_access && (index == INDEX_GEOMETRY);

  // REGISTER FILE
  // Open in reset too, so the reset takes effect however the clock gate starts
  assign register_clock_enable = ctrl_write || geometry_write || !rst_n;

  kvlc_clock_gate u_register_clock_gate (
    .clk         (pclk),
    .enable      (register_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_enable <= pwdata[0];
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      slices_per_picture <= 16'd1;
    end else if (geometry_write) begin
      slices_per_picture <= pwdata[15:0];
    end
  end

  // COUNTER PAIRS
  // A counter read loads the newest snapshot as its answer is registered and
  // holds both copies for the next seven pclk edges. Inside the hold a read
  // of the other counter than the access before it answers from the held
  // copies, so back-to-back reads pair up from the loading read. The hold
  // ends with any other access, and with an idle cycle after a held read, so
  // that a chain only continues back to back. A read of the same counter
  // again loads, so a polling loop keeps seeing new counts.
  assign counter_read = access && !pwrite && mapped
                        && ((index == INDEX_SLICE_COUNT) || (index == INDEX_PICTURE_COUNT));
  assign counter_held_read = counter_read && counter_hold_open && (index[0] != held_counter);
  assign counter_load_read = counter_read && !counter_held_read;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      counter_hold_open <= 1'b0;
      counter_hold_timer <= '0;
      held_counter <= 1'b0;
      held_read_last <= 1'b0;
    end else if (counter_load_read) begin
      counter_hold_open <= 1'b1;
      counter_hold_timer <= 3'd6;
      held_counter <= index[0];
      held_read_last <= 1'b0;
    end else if (access && !counter_held_read) begin
      counter_hold_open <= 1'b0;
    end else if (counter_hold_open) begin
      counter_hold_open <= (counter_hold_timer != '0) && !(held_read_last && !psel);
      counter_hold_timer <= counter_hold_timer - 3'd1;
      if (counter_held_read) begin
        held_counter <= index[0];
        held_read_last <= 1'b1;
      end
    end
  end

  assign counter_hold = counter_hold_open && !counter_load_read;

  // READ MUX
  always_comb begin
    read_value = '0;
    case (index)
      INDEX_CTRL:          read_value[0] = ctrl_enable;
      INDEX_GEOMETRY:      read_value[15:0] = slices_per_picture;
      INDEX_STATUS:        read_value[3:0] = {core_in_reset, config_pending, status_busy, status_enabled};
      INDEX_ERRORS:        read_value[2:0] = status_errors;
      INDEX_SLICE_COUNT:   read_value = slice_count;
      INDEX_PICTURE_COUNT: read_value = picture_count;
      INDEX_LANE_COUNT:    read_value[3:0] = 4'(LANES);
      INDEX_REVISION:      read_value[3:0] = revision_metal;
    endcase
  end

  // RESPONSE
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= access;
      pslverr <= access && !mapped;
      prdata <= (access && !pwrite && mapped) ? read_value : '0;
    end
  end

endmodule
