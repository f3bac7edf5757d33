// Bit packer: appends codes to a 128-bit staging register and hands out full 64-bit words.
module kvlc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] code,          // first bit in bit 63, zero below the code
  input  logic [6:0]  code_length,   // 0 to 64, 0 is no code
  input  logic        code_last,     // last code of a slice
  output logic        word_valid,
  output logic [63:0] word,          // first bit in bit 63
  output logic        word_last      // last word of a slice
);

  localparam int GROUPS = 4;

  logic [127:0] staging;
  logic [6:0]   position [GROUPS];   // one copy per 32 staging bits
  logic         full;
  logic         full_last;

  logic [127:0] base;
  logic [127:0] placed;
  logic [127:0] merged;
  logic [7:0]   sum;
  logic         word_done;
  logic [6:0]   position_next;

  // E6 SHIFT
  // Position 64 follows a slice end that left a partial word in the lower half.
  // The next slice then starts in the lower half, and that word goes out first.
  always_comb begin
    base = full ? {staging[63:0], 64'd0} : staging;

    for (int g = 0; g < GROUPS; g++) begin
      logic [127:0] shifted;
      shifted = {code, 64'd0} >> position[g][5:0];
      if (position[g][6]) begin
        shifted = {64'd0, code};
      end
      placed[32*g +: 32] = shifted[32*g +: 32];
    end

    merged = base | placed;
  end

  // POSITION
  always_comb begin
    sum = {1'b0, position[0]} + {1'b0, code_length};
    word_done = sum[6] || code_last;
    if (code_last) begin
      position_next = {sum[6] && (sum[5:0] != 6'd0), 6'd0};
    end else begin
      position_next = {1'b0, sum[5:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
      full <= 1'b0;
      full_last <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        position[g] <= '0;
      end
    end else begin
      staging <= merged;
      full <= word_done;
      full_last <= code_last ? !sum[6] || (sum[5:0] == 6'd0) : position[0][6];
      for (int g = 0; g < GROUPS; g++) begin
        position[g] <= position_next;
      end
    end
  end

  assign word_valid = full;
  assign word = staging[127:64];
  assign word_last = full_last;

  // CHECKS
  // More than 127 bits in the staging register would need two ring writes in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) !sum[7])
    else $error("packer overflow: position %0d, length %0d", position[0], code_length);

  assert property (@(posedge clk) disable iff (!rst_n) !(code_last && position[0][6]))
    else $error("slice end right after a slice end");

  assert property (@(posedge clk) disable iff (!rst_n) code_length <= 7'd64)
    else $error("code longer than 64 bits");

endmodule
