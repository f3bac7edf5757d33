// Event counter of 32 bits built from two halves.
module kvlc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  logic lower_full;   // count[15:0] is all ones

  // The upper half steps on a flag kept one step ahead, so no 32-bit carry
  // chain has to settle in one cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      lower_full <= 1'b0;
    end else if (increment) begin
      count[15:0] <= count[15:0] + 16'd1;
      lower_full <= (count[15:0] == 16'hFFFE);
      if (lower_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
