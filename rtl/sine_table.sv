// Sine of 2 pi index / 256, scaled by 16384 and rounded half up, from a quarter-wave table
module sine_table (
  input  logic [7:0]         index,
  output logic signed [15:0] value
);

  logic [5:0]  quarter_index;
  logic        peak;
  logic [14:0] quarter;
  logic [14:0] magnitude;

  // The second and fourth quadrants read the table backwards. Their first entry is the peak,
  // which the 64-entry table does not hold.
  assign quarter_index = index[6] ? 6'(-index[5:0]) : index[5:0];
  assign peak = index[6] & (index[5:0] == 6'd0);

  always_comb begin
    case (quarter_index)
      6'd0: quarter = 15'd0;
      6'd1: quarter = 15'd402;
      6'd2: quarter = 15'd804;
      6'd3: quarter = 15'd1205;
      6'd4: quarter = 15'd1606;
      6'd5: quarter = 15'd2006;
      6'd6: quarter = 15'd2404;
      6'd7: quarter = 15'd2801;
      6'd8: quarter = 15'd3196;
      6'd9: quarter = 15'd3590;
      6'd10: quarter = 15'd3981;
      6'd11: quarter = 15'd4370;
      6'd12: quarter = 15'd4756;
      6'd13: quarter = 15'd5139;
      6'd14: quarter = 15'd5520;
      6'd15: quarter = 15'd5897;
      6'd16: quarter = 15'd6270;
      6'd17: quarter = 15'd6639;
      6'd18: quarter = 15'd7005;
      6'd19: quarter = 15'd7366;
      6'd20: quarter = 15'd7723;
      6'd21: quarter = 15'd8076;
      6'd22: quarter = 15'd8423;
      6'd23: quarter = 15'd8765;
      6'd24: quarter = 15'd9102;
      6'd25: quarter = 15'd9434;
      6'd26: quarter = 15'd9760;
      6'd27: quarter = 15'd10080;
      6'd28: quarter = 15'd10394;
      6'd29: quarter = 15'd10702;
      6'd30: quarter = 15'd11003;
      6'd31: quarter = 15'd11297;
      6'd32: quarter = 15'd11585;
      6'd33: quarter = 15'd11866;
      6'd34: quarter = 15'd12140;
      6'd35: quarter = 15'd12406;
      6'd36: quarter = 15'd12665;
      6'd37: quarter = 15'd12916;
      6'd38: quarter = 15'd13160;
      6'd39: quarter = 15'd13395;
      6'd40: quarter = 15'd13623;
      6'd41: quarter = 15'd13842;
      6'd42: quarter = 15'd14053;
      6'd43: quarter = 15'd14256;
      6'd44: quarter = 15'd14449;
      6'd45: quarter = 15'd14635;
      6'd46: quarter = 15'd14811;
      6'd47: quarter = 15'd14978;
      6'd48: quarter = 15'd15137;
      6'd49: quarter = 15'd15286;
      6'd50: quarter = 15'd15426;
      6'd51: quarter = 15'd15557;
      6'd52: quarter = 15'd15679;
      6'd53: quarter = 15'd15791;
      6'd54: quarter = 15'd15893;
      6'd55: quarter = 15'd15986;
      6'd56: quarter = 15'd16069;
      6'd57: quarter = 15'd16143;
      6'd58: quarter = 15'd16207;
      6'd59: quarter = 15'd16261;
      6'd60: quarter = 15'd16305;
      6'd61: quarter = 15'd16340;
      6'd62: quarter = 15'd16364;
      6'd63: quarter = 15'd16379;
    endcase
  end

  assign magnitude = peak ? 15'd16384 : quarter;
  assign value = index[7] ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});

endmodule
