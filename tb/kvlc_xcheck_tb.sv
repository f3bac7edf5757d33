// Four-state check that no control output is unknown once the resets have been released.
`timescale 1ns / 1ps

module kvlc_xcheck_tb;

  localparam real CLK_PERIOD = 7.2727;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;   // minimum reset length of each domain
  localparam int SETTLE_CYCLES = 4;  // edges after release before outputs are checked
  localparam int WAIT_LIMIT = 20000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] GEOMETRY = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam int ENABLED = 0;
  localparam int CONFIG_PENDING = 2;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        coef_valid = 1'b0;
  logic [63:0] coef_data = '0;
  logic        coef_first = 1'b0;
  logic [1:0]  coef_comp = '0;
  logic        m_axis_tready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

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
  wire  [7:0]  scan_out;

  kalymnos_vlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data),
    .coef_first    (coef_first),
    .coef_comp     (coef_comp),
    .coef_ready    (coef_ready),
    .size_valid    (size_valid),
    .size_bytes    (size_bytes),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // RESETS
  // Both are asserted from time zero and released, each at its own minimum length, on a falling edge
  logic clk_checked = 1'b0;
  logic pclk_checked = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    clk_checked = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    pclk_checked = 1'b1;
  end

  // OUTPUT CHECKS
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checked) begin
      clk_samples++;
      if ($isunknown(coef_ready)) report_unknown("coef_ready", $sformatf("%b", coef_ready));
      if ($isunknown(size_valid)) report_unknown("size_valid", $sformatf("%b", size_valid));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tkeep)) report_unknown("m_axis_tkeep", $sformatf("%b", m_axis_tkeep));
    end
  end

  always @(negedge pclk) begin
    if (pclk_checked) begin
      pclk_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (++waits > 16) finish_run("an APB transfer was never completed");
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_wait(input logic [11:0] address, input int bit_index, input logic value);
    logic [31:0] read_data;
    for (int i = 0; i < 200; i++) begin
      apb_transfer(1'b0, address, '0, read_data);
      if (read_data[bit_index] === value) return;
    end
    finish_run($sformatf("bit %0d of register 0x%03h never read %b", bit_index, address, value));
  endtask

  // ONE SLICE
  // Sixteen blocks of 16 beats, Y then Cb then Cr, with a small value in every coefficient
  task automatic send_slice();
    int waits = 0;
    @(negedge clk);
    for (int k = 0; k < 256; k++) begin
      logic ready_seen;
      coef_valid = 1'b1;
      coef_first = (k == 0);
      coef_comp = (k < 128) ? 2'd0 : (k < 192) ? 2'd1 : 2'd2;
      for (int j = 0; j < 4; j++) begin
        coef_data[16 * j +: 16] = 16'((4 * k + j) % 7) - 16'd3;
      end
      do begin
        ready_seen = coef_ready;
        @(negedge clk);
        if (++waits > WAIT_LIMIT) finish_run("the slice was never accepted");
      end while (ready_seen !== 1'b1);
    end
    coef_valid = 1'b0;
    coef_first = 1'b0;
  endtask

  // SEQUENCE
  // The stream sink stays not ready until the size report, so a stream register left unknown by a
  // reset is not cleared by the first load enable.
  logic [31:0] ignored;

  initial begin
    wait (clk_checked && pclk_checked);
    repeat (20) @(negedge pclk);

    apb_transfer(1'b1, GEOMETRY, 32'd1, ignored);
    apb_wait(STATUS, CONFIG_PENDING, 1'b0);
    apb_transfer(1'b1, CTRL, 32'd1, ignored);
    apb_wait(STATUS, ENABLED, 1'b1);

    send_slice();

    for (int i = 0; size_valid === '0; i++) begin
      @(negedge clk);
      if (i > WAIT_LIMIT) finish_run("no size was reported");
    end

    repeat (20) @(negedge clk);
    m_axis_tready = 1'b1;
    for (int i = 0; !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1); i++) begin
      @(negedge clk);
      if (i > WAIT_LIMIT) finish_run("the slice never left on the stream");
    end

    repeat (50) @(negedge clk);
    finish_run("");
  end

  task automatic finish_run(string fault);
    if (fault != "") begin
      $display("XCHECK FAIL: %s", fault);
      $fatal(1);
    end
    if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d clk and %0d pclk samples without an unknown control output",
             clk_samples, pclk_samples);
    $finish;
  endtask

endmodule
