// Codeword encoder: universal codes of the parts in E4, one left-aligned code in E5.
module kvlc_encode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        class_valid,
  input  logic        class_dc,
  input  logic        class_pair,
  input  logic        class_end_run,
  input  logic [16:0] class_value,
  input  logic        class_sign,
  input  logic [8:0]  class_run,
  input  logic        class_slice_last,
  input  logic [2:0]  dc_k,
  input  logic [1:0]  run_k,
  input  logic        run_short,
  input  logic [2:0]  level_k,
  output logic [63:0] code,            // E5, first bit in bit 63, zero below the code
  output logic [6:0]  code_length,
  output logic        code_last,
  output logic        encode_pending   // a coefficient is in E4 or E5
);

  function automatic logic [4:0] bit_length(input logic [16:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  // DC PART
  logic [16:0] dc_unit;
  logic [16:0] dc_low;
  logic [16:0] dc_quotient;
  logic [16:0] dc_above;          // bit i set when u has a one above bit i
  logic        dc_seen;
  logic        dc_single;         // u >> k is a power of two
  logic [5:0]  dc_wide_length;    // 2 * bitlen(u) + 1 - k
  logic [16:0] dc_value;
  logic [5:0]  dc_length;

  // Above the Rice range x = u - 2^k, whose bit length is that of u, less one
  // exactly when u >> k is a power of two. This keeps the subtract off the length path.
  always_comb begin
    dc_unit = 17'd1 << dc_k;
    dc_low = dc_unit - 17'd1;
    dc_quotient = class_value >> dc_k;

    dc_seen = 1'b0;
    for (int i = 16; i >= 0; i--) begin
      dc_above[i] = dc_seen;
      dc_seen = dc_seen | class_value[i];
    end
    dc_single = ((class_value & dc_above & ~dc_low) == 17'd0);
    dc_wide_length = {bit_length(class_value), 1'b1} - {3'd0, dc_k};

    if (dc_quotient < 17'd3) begin
      dc_value = dc_unit | (class_value & dc_low);
      dc_length = {4'd0, dc_quotient[1:0]} + 6'd1 + {3'd0, dc_k};
    end else begin
      dc_value = class_value - dc_unit;
      dc_length = dc_single ? dc_wide_length - 6'd2 : dc_wide_length;
    end
  end

  // RUN PART
  logic [8:0] run_unit;
  logic [8:0] run_low;
  logic [8:0] run_quotient;
  logic [8:0] run_offset;         // x = run + 1 when L = 1
  logic [8:0] run_value;
  logic [5:0] run_length;

  always_comb begin
    run_unit = 9'd1 << run_k;
    run_low = run_unit - 9'd1;
    run_quotient = class_run >> run_k;
    run_offset = class_run + {8'd0, run_short};

    if (run_short ? (class_run == 9'd0) : (run_quotient < 9'd2)) begin
      run_value = run_unit | (class_run & run_low);
      run_length = {5'd0, run_quotient[0]} + 6'd1 + {4'd0, run_k};
    end else begin
      run_value = run_offset;
      run_length = {bit_length({8'd0, run_offset}), 1'b0} - {4'd0, run_k} - {5'd0, run_short};
    end
  end

  // LEVEL PART
  logic [14:0] level;
  logic [14:0] level_unit;
  logic [14:0] level_low;
  logic [14:0] level_quotient;
  logic [14:0] level_value;
  logic [5:0]  level_length;

  always_comb begin
    level = class_value[14:0];
    level_unit = 15'd1 << level_k;
    level_low = level_unit - 15'd1;
    level_quotient = level >> level_k;

    if (level_quotient < 15'd2) begin
      level_value = level_unit | (level & level_low);
      level_length = {5'd0, level_quotient[0]} + 6'd1 + {3'd0, level_k};
    end else begin
      level_value = level;
      level_length = {bit_length({2'b00, level}), 1'b0} - {3'd0, level_k};
    end
  end

  // E4 REGISTERS
  logic        e4_valid;
  logic        code_valid;
  logic        e4_last;
  logic [16:0] first_value;      // DC code or run code
  logic [5:0]  first_length;
  logic [6:0]  first_shift;      // 64 minus its length, a copy that spares the length's fan-out
  logic [15:0] second_value;     // level code and sign
  logic [5:0]  second_shift;     // 64 minus its length, 0 when absent

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_last <= 1'b0;
      first_value <= '0;
      first_length <= '0;
      first_shift <= 7'd64;
      second_value <= '0;
      second_shift <= '0;
    end else begin
      e4_valid <= class_valid;
      e4_last <= class_slice_last;
      first_value <= class_dc ? dc_value : {8'd0, run_value};
      if (class_dc) begin
        first_length <= dc_length;
        first_shift <= 7'd64 - {1'b0, dc_length};
      end else if (class_pair || class_end_run) begin
        first_length <= run_length;
        first_shift <= 7'd64 - {1'b0, run_length};
      end else begin
        first_length <= 6'd0;
        first_shift <= 7'd64;
      end
      second_value <= class_pair ? {level_value, class_sign} : 16'd0;
      second_shift <= class_pair ? 6'd63 - level_length : 6'd0;
    end
  end

  // E5 MERGE
  // The second part is left-aligned on its own and then moved behind the first,
  // which keeps an adder off the shift amounts. A shift of 64 clears an absent first part.
  logic [63:0] second_aligned;
  logic [63:0] merged;

  always_comb begin
    second_aligned = {48'd0, second_value} << second_shift;
    merged = ({47'd0, first_value} << first_shift) | (second_aligned >> first_length);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code <= '0;
      code_length <= '0;
      code_last <= 1'b0;
    end else begin
      code_valid <= e4_valid;
      code <= merged;
      code_length <= {1'b0, first_length} + {1'b0, 6'd0 - second_shift};
      code_last <= e4_last;
    end
  end

  assign encode_pending = e4_valid || code_valid;

  assert property (@(posedge clk) disable iff (!rst_n) code_length <= 7'd64)
    else $error("code longer than 64 bits");

endmodule
