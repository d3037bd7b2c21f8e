module ldt_reciprocal (
  input  logic [5:0]  index,
  output logic [31:0] seed
);

  // 2^60 / v for v in [2^30, 2^31), indexed by the six bits below the leading one
  logic [9:0] entry;

  always_comb begin
    case (index)
      6'd0: entry = 10'd1008;
      6'd1: entry = 10'd977;
      6'd2: entry = 10'd947;
      6'd3: entry = 10'd918;
      6'd4: entry = 10'd889;
      6'd5: entry = 10'd862;
      6'd6: entry = 10'd835;
      6'd7: entry = 10'd809;
      6'd8: entry = 10'd784;
      6'd9: entry = 10'd759;
      6'd10: entry = 10'd735;
      6'd11: entry = 10'd712;
      6'd12: entry = 10'd689;
      6'd13: entry = 10'd667;
      6'd14: entry = 10'd646;
      6'd15: entry = 10'd625;
      6'd16: entry = 10'd604;
      6'd17: entry = 10'd584;
      6'd18: entry = 10'd565;
      6'd19: entry = 10'd546;
      6'd20: entry = 10'd527;
      6'd21: entry = 10'd509;
      6'd22: entry = 10'd491;
      6'd23: entry = 10'd474;
      6'd24: entry = 10'd457;
      6'd25: entry = 10'd440;
      6'd26: entry = 10'd424;
      6'd27: entry = 10'd408;
      6'd28: entry = 10'd393;
      6'd29: entry = 10'd378;
      6'd30: entry = 10'd363;
      6'd31: entry = 10'd348;
      6'd32: entry = 10'd334;
      6'd33: entry = 10'd320;
      6'd34: entry = 10'd307;
      6'd35: entry = 10'd293;
      6'd36: entry = 10'd280;
      6'd37: entry = 10'd267;
      6'd38: entry = 10'd255;
      6'd39: entry = 10'd242;
      6'd40: entry = 10'd230;
      6'd41: entry = 10'd218;
      6'd42: entry = 10'd207;
      6'd43: entry = 10'd195;
      6'd44: entry = 10'd184;
      6'd45: entry = 10'd173;
      6'd46: entry = 10'd162;
      6'd47: entry = 10'd152;
      6'd48: entry = 10'd141;
      6'd49: entry = 10'd131;
      6'd50: entry = 10'd121;
      6'd51: entry = 10'd111;
      6'd52: entry = 10'd101;
      6'd53: entry = 10'd92;
      6'd54: entry = 10'd82;
      6'd55: entry = 10'd73;
      6'd56: entry = 10'd64;
      6'd57: entry = 10'd55;
      6'd58: entry = 10'd46;
      6'd59: entry = 10'd37;
      6'd60: entry = 10'd29;
      6'd61: entry = 10'd20;
      6'd62: entry = 10'd12;
      6'd63: entry = 10'd4;
      default: entry = 10'd0;
    endcase
  end

  assign seed = {3'b001, entry, 19'b0};

endmodule
