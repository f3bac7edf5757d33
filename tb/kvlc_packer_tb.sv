// Directed and random codes into the bit packer, checked against a bit queue.
`timescale 1ns/1ps
module kvlc_packer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] code = '0;
  logic [6:0]  code_length = '0;
  logic        code_last = 1'b0;
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;

  bit          expected_bits [$];
  logic [64:0] expected_words [$];   // {last, word}
  int          position = 0;
  int          checked = 0;
  int          errors = 0;
  int          full_length_at [64];

  kvlc_packer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .code        (code),
    .code_length (code_length),
    .code_last   (code_last),
    .word_valid  (word_valid),
    .word        (word),
    .word_last   (word_last)
  );

  always #5 clk = ~clk;

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      if (expected_words.size() == 0) begin
        $error("word %0d out with none expected: %h", checked, word);
        errors++;
      end else begin
        logic [64:0] expected;
        expected = expected_words.pop_front();
        if ({word_last, word} !== expected) begin
          $error("word %0d: got last %b %h, expected last %b %h",
                 checked, word_last, word, expected[64], expected[63:0]);
          errors++;
        end
        checked++;
      end
    end
  end

  // REFERENCE
  function automatic void expect_code(logic [63:0] bits, int length, bit last);
    logic [63:0] value;
    for (int i = 0; i < length; i++) begin
      expected_bits.push_back(bits[63 - i]);
    end
    while (expected_bits.size() >= 64) begin
      for (int i = 0; i < 64; i++) begin
        value[63 - i] = expected_bits.pop_front();
      end
      expected_words.push_back({last && expected_bits.size() == 0, value});
    end
    if (last && expected_bits.size() > 0) begin
      value = '0;
      for (int i = 0; expected_bits.size() > 0; i++) begin
        value[63 - i] = expected_bits.pop_front();
      end
      expected_words.push_back({1'b1, value});
    end
    if (length == 64) begin
      full_length_at[position]++;
    end
    position = last ? 0 : (position + length) % 64;
  endfunction

  task automatic send(logic [63:0] bits, int length, bit last);
    logic [63:0] masked;
    masked = (length == 0) ? '0 : bits & ~(64'hFFFF_FFFF_FFFF_FFFF >> length);
    expect_code(masked, length, last);
    @(negedge clk);
    code = masked;
    code_length = 7'(length);
    code_last = last;
    @(posedge clk);
    #1;
    code = '0;
    code_length = '0;
    code_last = 1'b0;
  endtask

  function automatic logic [63:0] random_bits();
    return {$urandom(), $urandom()};
  endfunction

  // STIMULUS
  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Full-width codes at positions 0, 10, 37 and 63
    foreach (full_length_at[p]) full_length_at[p] = 0;
    send(random_bits(), 64, 1'b0);
    send(random_bits(), 10, 1'b0);
    send(random_bits(), 64, 1'b0);
    send(random_bits(), 27, 1'b0);
    send(random_bits(), 64, 1'b0);
    send(random_bits(), 26, 1'b0);
    send(random_bits(), 64, 1'b0);
    send(random_bits(), 64, 1'b1);

    // Slice end at position 60 with a 9-bit end code, then the longest first DC code
    send(random_bits(), 60, 1'b0);
    send(random_bits(), 9, 1'b1);
    send(random_bits(), 35, 1'b0);
    send(random_bits(), 20, 1'b1);

    // Slice ending exactly on a word boundary, then a new slice at once
    send(random_bits(), 40, 1'b0);
    send(random_bits(), 24, 1'b1);
    send(random_bits(), 35, 1'b0);
    send(random_bits(), 64, 1'b0);
    send(random_bits(), 5, 1'b1);
    send(random_bits(), 35, 1'b0);

    // Random codes, with idle cycles and slice ends
    for (int i = 0; i < 3000; i++) begin
      int length;
      bit last;
      length = $urandom_range(0, 64);
      last = ($urandom_range(0, 40) == 0) && length > 0;
      send(random_bits(), length, last);
      if (last) begin
        send(random_bits(), $urandom_range(1, 35), 1'b0);
      end
    end
    send(random_bits(), 7, 1'b1);

    repeat (4) @(posedge clk);
    if (expected_words.size() != 0) begin
      $error("%0d words never came out", expected_words.size());
      errors++;
    end
    if (full_length_at[0] == 0 || full_length_at[10] == 0 || full_length_at[37] == 0 || full_length_at[63] == 0) begin
      $error("a directed full-width position was not reached");
      errors++;
    end
    $display("FIGURE packer_words %0d", checked);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
