// Bank address of each coefficient in coding order.
module kvlc_scan_addr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  output logic [7:0] address,
  output logic [1:0] select,
  output logic       dc,
  output logic       component_last,
  output logic       slice_first,
  output logic       slice_last
);

  logic [3:0] block;
  logic [5:0] scan;
  logic [5:0] natural;        // p = SCAN[s]
  logic       block_final;    // last block of its component
  logic [3:0] component_base;

  // ZIGZAG TABLE
  always_comb begin
    unique case (scan)
      6'd0:  natural = 6'd0;
      6'd1:  natural = 6'd1;
      6'd2:  natural = 6'd8;
      6'd3:  natural = 6'd16;
      6'd4:  natural = 6'd9;
      6'd5:  natural = 6'd2;
      6'd6:  natural = 6'd3;
      6'd7:  natural = 6'd10;
      6'd8:  natural = 6'd17;
      6'd9:  natural = 6'd24;
      6'd10: natural = 6'd32;
      6'd11: natural = 6'd25;
      6'd12: natural = 6'd18;
      6'd13: natural = 6'd11;
      6'd14: natural = 6'd4;
      6'd15: natural = 6'd5;
      6'd16: natural = 6'd12;
      6'd17: natural = 6'd19;
      6'd18: natural = 6'd26;
      6'd19: natural = 6'd33;
      6'd20: natural = 6'd40;
      6'd21: natural = 6'd48;
      6'd22: natural = 6'd41;
      6'd23: natural = 6'd34;
      6'd24: natural = 6'd27;
      6'd25: natural = 6'd20;
      6'd26: natural = 6'd13;
      6'd27: natural = 6'd6;
      6'd28: natural = 6'd7;
      6'd29: natural = 6'd14;
      6'd30: natural = 6'd21;
      6'd31: natural = 6'd28;
      6'd32: natural = 6'd35;
      6'd33: natural = 6'd42;
      6'd34: natural = 6'd49;
      6'd35: natural = 6'd56;
      6'd36: natural = 6'd57;
      6'd37: natural = 6'd50;
      6'd38: natural = 6'd43;
      6'd39: natural = 6'd36;
      6'd40: natural = 6'd29;
      6'd41: natural = 6'd22;
      6'd42: natural = 6'd15;
      6'd43: natural = 6'd23;
      6'd44: natural = 6'd30;
      6'd45: natural = 6'd37;
      6'd46: natural = 6'd44;
      6'd47: natural = 6'd51;
      6'd48: natural = 6'd58;
      6'd49: natural = 6'd59;
      6'd50: natural = 6'd52;
      6'd51: natural = 6'd45;
      6'd52: natural = 6'd38;
      6'd53: natural = 6'd31;
      6'd54: natural = 6'd39;
      6'd55: natural = 6'd46;
      6'd56: natural = 6'd53;
      6'd57: natural = 6'd60;
      6'd58: natural = 6'd61;
      6'd59: natural = 6'd54;
      6'd60: natural = 6'd47;
      6'd61: natural = 6'd55;
      6'd62: natural = 6'd62;
      default: natural = 6'd63;
    endcase
  end

  // COMPONENT BOUNDARIES
  // Y is blocks 0-7, Cb 8-11 and Cr 12-15, so the component follows from the block
  assign block_final = block[3] ? (block[1:0] == 2'd3) : (block[2:0] == 3'd7);
  assign component_base = block[3] ? {block[3:2], 2'b00} : 4'd0;

  // POSITION
  // After the last block at scan position 63 the block count runs on into the
  // next component, and from 15 back to 0 for the next slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      scan <= '0;
    end else if (advance) begin
      if (block_final && scan != 6'd63) begin
        block <= component_base;
      end else begin
        block <= block + 4'd1;
      end
      if (block_final) begin
        scan <= scan + 6'd1;
      end
    end
  end

  // OUTPUTS
  assign address = {block, natural[5:2]};
  assign select = natural[1:0];
  assign dc = (scan == 6'd0);
  assign component_last = (scan == 6'd63) && block_final;
  assign slice_first = dc && (block == 4'd0);
  assign slice_last = (scan == 6'd63) && (block == 4'd15);

endmodule
