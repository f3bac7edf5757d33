// Codebook parameters from the previous DC difference, run and level of the component.
module kvlc_codebook (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        class_valid,
  input  logic        class_dc,
  input  logic        class_pair,
  input  logic [16:0] class_value,
  input  logic [8:0]  class_run,
  output logic [2:0]  dc_k,
  output logic [1:0]  run_k,
  output logic        run_short,    // L = 1 after a run of 0
  output logic [2:0]  level_k
);

  logic [2:0] dc_class_next;
  logic [1:0] run_k_next;
  logic [2:0] level_k_next;

  // TABLES
  always_comb begin
    if (class_value == 17'd0) begin
      dc_class_next = 3'd0;
    end else if (class_value == 17'd1) begin
      dc_class_next = 3'd1;
    end else if (class_value < 17'd4) begin
      dc_class_next = 3'd2;
    end else if (class_value < 17'd8) begin
      dc_class_next = 3'd3;
    end else if (class_value < 17'd16) begin
      dc_class_next = 3'd4;
    end else begin
      dc_class_next = 3'd5;
    end
  end

  always_comb begin
    if (class_run < 9'd2) begin
      run_k_next = 2'd0;
    end else if (class_run < 9'd4) begin
      run_k_next = 2'd1;
    end else if (class_run < 9'd8) begin
      run_k_next = 2'd2;
    end else begin
      run_k_next = 2'd3;
    end
  end

  // Classes by magnitude 1, 2-3, 4-7, 8-15 and above, here on magnitude minus one
  always_comb begin
    if (class_value == 17'd0) begin
      level_k_next = 3'd0;
    end else if (class_value < 17'd3) begin
      level_k_next = 3'd1;
    end else if (class_value < 17'd7) begin
      level_k_next = 3'd2;
    end else if (class_value < 17'd15) begin
      level_k_next = 3'd3;
    end else begin
      level_k_next = 3'd4;
    end
  end

  // CONTEXT
  // A component's DCs come in a row before its AC pairs. Every DC restarts the
  // AC context, and every AC sets k = 5 for the first DC of the next component.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_k <= 3'd5;
      run_k <= 2'd0;
      run_short <= 1'b0;
      level_k <= 3'd0;
    end else if (class_dc) begin
      dc_k <= dc_class_next;
      run_k <= 2'd0;
      run_short <= 1'b0;
      level_k <= 3'd0;
    end else if (class_valid) begin
      dc_k <= 3'd5;
      if (class_pair) begin
        run_k <= run_k_next;
        run_short <= (class_run == 9'd0);
        level_k <= level_k_next;
      end
    end
  end

endmodule
