// Sorts each coefficient into a DC difference, a run-level pair or an end run.
module kvlc_classify (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coefficient_valid,
  input  logic [15:0] coefficient,
  input  logic        dc,
  input  logic        component_last,
  input  logic        slice_last,
  output logic        class_valid,            // E3
  output logic        class_dc,
  output logic        class_pair,
  output logic        class_end_run,
  output logic [16:0] class_value,            // DC: mapped difference, pair: magnitude minus one
  output logic        class_sign,
  output logic [8:0]  class_run,
  output logic        class_slice_last
);

  logic [15:0] previous_dc;
  logic [8:0]  zero_run;
  logic        zero;
  logic [16:0] difference;
  logic [16:0] mapped;
  logic [14:0] level;
  logic [14:0] borrow;          // all bits below i are zero
  logic        seen;

  // DC DIFFERENCE
  assign difference = {coefficient[15], coefficient} - {previous_dc[15], previous_dc};

  // 2d for d >= 0 and -2d-1 below, which is 2d with every bit inverted
  assign mapped = {difference[15:0], 1'b0} ^ {17{difference[16]}};

  // LEVEL
  // |v| - 1 is v - 1 above zero and ~v below. The decrement is written bitwise
  // so that synthesis does not share one adder with the DC difference.
  assign zero = (coefficient == 16'd0);

  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < 15; i++) begin
      borrow[i] = !seen;
      seen = seen | coefficient[i];
    end
  end

  assign level = coefficient[14:0] ^ (borrow | {15{coefficient[15]}});

  // CONTEXT
  // The previous DC is cleared at each component's end, so the first block of
  // the next one needs no mux in front of the subtract
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_dc <= '0;
      zero_run <= '0;
    end else if (coefficient_valid) begin
      if (dc) begin
        previous_dc <= coefficient;
      end else if (component_last) begin
        previous_dc <= '0;
      end
      if (!dc && zero) begin
        zero_run <= zero_run + 9'd1;
      end else begin
        zero_run <= '0;
      end
    end
  end

  // E3 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_dc <= 1'b0;
      class_pair <= 1'b0;
      class_end_run <= 1'b0;
      class_value <= '0;
      class_sign <= 1'b0;
      class_run <= '0;
      class_slice_last <= 1'b0;
    end else begin
      class_valid <= coefficient_valid;
      class_dc <= coefficient_valid && dc;
      class_pair <= coefficient_valid && !dc && !zero;
      class_end_run <= coefficient_valid && !dc && zero && component_last;
      class_value <= dc ? mapped : {2'b00, level};
      class_sign <= coefficient[15];
      class_run <= zero ? zero_run + 9'd1 : zero_run;
      class_slice_last <= coefficient_valid && slice_last;
    end
  end

endmodule
