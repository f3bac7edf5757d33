// Scan shift through every chain of the routed netlist in test mode.
`timescale 1ns / 1ps

module kvlc_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;  // tester shift clock, 25 MHz
  localparam int MARGIN = 16;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         coef_ready;
  wire  [3:0]  size_valid;
  wire  [63:0] size_bytes;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire  [15:0] m_axis_tuser;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  kalymnos_vlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .coef_valid    (1'b0),
    .coef_data     (64'd0),
    .coef_first    (1'b0),
    .coef_comp     (2'd0),
    .coef_ready    (coef_ready),
    .size_valid    (size_valid),
    .size_bytes    (size_bytes),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The tester drives both clocks in phase
  always #(PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $fatal(1);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
  end

  // SHIFT
  // Each chain takes zeros, then ones, then a pseudo-random sequence of its own, so a chain that
  // reaches the wrong scan_out or has the wrong length does not match. A bit applied before clock
  // edge k is expected on scan_out before edge k + length.
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  logic [30:0] sequence_state [CHAINS];
  int segment;
  int cycles;

  initial begin
    #1;
    segment = longest + MARGIN;
    cycles = 4 * segment;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[cycles];
      seen[c] = new[cycles];
      sequence_state[c] = 31'h1234567 * (c + 1) + 31'd1;
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        if (k < segment) begin
          sent[c][k] = 1'b0;
        end else if (k < 2 * segment) begin
          sent[c][k] = 1'b1;
        end else begin
          sent[c][k] = sequence_state[c][30];
          sequence_state[c] = {sequence_state[c][29:0], sequence_state[c][30] ^ sequence_state[c][27]};
        end
        scan_in[c] = sent[c][k];
      end
    end

    check();
  end

  // CHECK
  function automatic int mismatches(int c, int delay);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (seen[c][t] !== sent[c][t - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int c, int delay);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if ($isunknown(seen[c][t])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check();
    int failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong = mismatches(c, length[c]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits checked, each %0d cycles after it went in, PASS",
                 c, length[c], cycles - length[c], length[c]);
      end else begin
        int observed = -1;
        for (int delay = 1; delay < 2 * segment && observed < 0; delay++) begin
          if (mismatches(c, delay) == 0) begin
            observed = delay;
          end
        end
        if (observed > 0) begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), scan_out follows scan_in by %0d cycles, FAIL",
                   c, length[c], wrong, cycles - length[c], unknowns(c, length[c]), observed);
        end else begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), scan_out follows scan_in at no delay, FAIL",
                   c, length[c], wrong, cycles - length[c], unknowns(c, length[c]));
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  endtask

endmodule
