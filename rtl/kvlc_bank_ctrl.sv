// Two coefficient banks, filled by the distributor and read in coding order.
module kvlc_bank_ctrl (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        bank_write,
  input  logic        bank_select,
  input  logic [7:0]  bank_address,
  input  logic [63:0] bank_data,
  input  logic        bank_done,
  input  logic        bank_picture_last,
  output logic [1:0]  bank_free,
  output logic        read_bank_full,      // the bank due for reading holds a slice
  input  logic        read_issue,
  input  logic [7:0]  read_address,
  input  logic [1:0]  read_select,
  input  logic        read_slice_last,
  output logic        slice_picture_last,  // of the slice whose last read was issued
  output logic [15:0] coefficient          // E2
);

  logic        read_bank;
  logic [1:0]  picture_last;
  logic [1:0]  read_enable;    // E0, one per bank
  logic [7:0]  e0_address;
  logic [1:0]  e0_select;
  logic        e0_slice_last;
  logic        access_bank;    // during the bank access
  logic [1:0]  access_select;
  logic        e1_bank;
  logic [1:0]  e1_select;
  logic [63:0] e1_data [2];
  logic [63:0] read_data [2];
  logic [63:0] e1_word;

  // BANK STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free <= 2'b11;
      picture_last <= 2'b00;
      read_bank <= 1'b0;
      slice_picture_last <= 1'b0;
    end else begin
      if (bank_done) begin
        bank_free[bank_select] <= 1'b0;
        picture_last[bank_select] <= bank_picture_last;
      end
      // The bank is free once its last read has been sampled
      if ((|read_enable) && e0_slice_last) begin
        bank_free[read_enable[1]] <= 1'b1;
      end
      if (read_issue && read_slice_last) begin
        read_bank <= ~read_bank;
        slice_picture_last <= picture_last[read_bank];
      end
    end
  end

  assign read_bank_full = ~bank_free[read_bank];

  // E0 ADDRESS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      e0_address <= '0;
      e0_select <= '0;
      e0_slice_last <= 1'b0;
    end else begin
      read_enable[0] <= read_issue && !read_bank;
      read_enable[1] <= read_issue && read_bank;
      e0_address <= read_address;
      e0_select <= read_select;
      e0_slice_last <= read_slice_last;
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;
    logic enable;
    logic [7:0] address;

    assign write = bank_write && (bank_select == b[0]);
    assign enable = read_enable[b] || write;
    assign address = read_enable[b] ? e0_address : bank_address;

    sram_sp_256x64 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (bank_data),
      .read_data  (read_data[b])
    );
  end

  // E1 CAPTURE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_bank <= 1'b0;
      access_select <= '0;
      e1_bank <= 1'b0;
      e1_select <= '0;
      e1_data[0] <= '0;
      e1_data[1] <= '0;
    end else begin
      access_bank <= read_enable[1];
      access_select <= e0_select;
      e1_bank <= access_bank;
      e1_select <= access_select;
      e1_data[0] <= read_data[0];
      e1_data[1] <= read_data[1];
    end
  end

  // E2 SELECT
  assign e1_word = e1_data[e1_bank];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= e1_word[16*e1_select +: 16];
    end
  end

  // CHECKS
  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(read_enable[b] && bank_write && bank_select == b[0]))
      else $error("bank %0d written while it is read", b);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !bank_write || bank_free[bank_select])
    else $error("write into a bank that is not free");

endmodule
