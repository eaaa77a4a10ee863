// =============================================================================
// taper_rom.sv : raised-cosine taper weight table
// =============================================================================
module taper_rom (
  input  logic [7:0]  index,
  output logic [15:0] weight
);

  // Only the first half of the ramp is stored. Entry 255 - i equals
  // 32768 minus entry i for every i, so the second half is mirrored.
  logic [6:0]  address;
  logic [13:0] quarter;

  assign address = index[7] ? ~index[6:0] : index[6:0];

  always_comb begin
    case (address)
      7'd0:   quarter = 14'd0;
      7'd1:   quarter = 14'd3;
      7'd2:   quarter = 14'd8;
      7'd3:   quarter = 14'd15;
      7'd4:   quarter = 14'd25;
      7'd5:   quarter = 14'd37;
      7'd6:   quarter = 14'd52;
      7'd7:   quarter = 14'd69;
      7'd8:   quarter = 14'd89;
      7'd9:   quarter = 14'd111;
      7'd10:  quarter = 14'd136;
      7'd11:  quarter = 14'd163;
      7'd12:  quarter = 14'd192;
      7'd13:  quarter = 14'd224;
      7'd14:  quarter = 14'd259;
      7'd15:  quarter = 14'd296;
      7'd16:  quarter = 14'd335;
      7'd17:  quarter = 14'd376;
      7'd18:  quarter = 14'd420;
      7'd19:  quarter = 14'd467;
      7'd20:  quarter = 14'd516;
      7'd21:  quarter = 14'd567;
      7'd22:  quarter = 14'd621;
      7'd23:  quarter = 14'd677;
      7'd24:  quarter = 14'd735;
      7'd25:  quarter = 14'd796;
      7'd26:  quarter = 14'd859;
      7'd27:  quarter = 14'd924;
      7'd28:  quarter = 14'd992;
      7'd29:  quarter = 14'd1062;
      7'd30:  quarter = 14'd1134;
      7'd31:  quarter = 14'd1209;
      7'd32:  quarter = 14'd1286;
      7'd33:  quarter = 14'd1365;
      7'd34:  quarter = 14'd1447;
      7'd35:  quarter = 14'd1530;
      7'd36:  quarter = 14'd1616;
      7'd37:  quarter = 14'd1704;
      7'd38:  quarter = 14'd1795;
      7'd39:  quarter = 14'd1887;
      7'd40:  quarter = 14'd1982;
      7'd41:  quarter = 14'd2079;
      7'd42:  quarter = 14'd2178;
      7'd43:  quarter = 14'd2280;
      7'd44:  quarter = 14'd2383;
      7'd45:  quarter = 14'd2488;
      7'd46:  quarter = 14'd2596;
      7'd47:  quarter = 14'd2706;
      7'd48:  quarter = 14'd2817;
      7'd49:  quarter = 14'd2931;
      7'd50:  quarter = 14'd3047;
      7'd51:  quarter = 14'd3165;
      7'd52:  quarter = 14'd3284;
      7'd53:  quarter = 14'd3406;
      7'd54:  quarter = 14'd3530;
      7'd55:  quarter = 14'd3655;
      7'd56:  quarter = 14'd3783;
      7'd57:  quarter = 14'd3912;
      7'd58:  quarter = 14'd4044;
      7'd59:  quarter = 14'd4177;
      7'd60:  quarter = 14'd4312;
      7'd61:  quarter = 14'd4449;
      7'd62:  quarter = 14'd4587;
      7'd63:  quarter = 14'd4728;
      7'd64:  quarter = 14'd4870;
      7'd65:  quarter = 14'd5014;
      7'd66:  quarter = 14'd5160;
      7'd67:  quarter = 14'd5307;
      7'd68:  quarter = 14'd5456;
      7'd69:  quarter = 14'd5606;
      7'd70:  quarter = 14'd5759;
      7'd71:  quarter = 14'd5913;
      7'd72:  quarter = 14'd6068;
      7'd73:  quarter = 14'd6225;
      7'd74:  quarter = 14'd6383;
      7'd75:  quarter = 14'd6543;
      7'd76:  quarter = 14'd6705;
      7'd77:  quarter = 14'd6868;
      7'd78:  quarter = 14'd7032;
      7'd79:  quarter = 14'd7198;
      7'd80:  quarter = 14'd7365;
      7'd81:  quarter = 14'd7534;
      7'd82:  quarter = 14'd7704;
      7'd83:  quarter = 14'd7875;
      7'd84:  quarter = 14'd8047;
      7'd85:  quarter = 14'd8221;
      7'd86:  quarter = 14'd8396;
      7'd87:  quarter = 14'd8572;
      7'd88:  quarter = 14'd8749;
      7'd89:  quarter = 14'd8928;
      7'd90:  quarter = 14'd9108;
      7'd91:  quarter = 14'd9288;
      7'd92:  quarter = 14'd9470;
      7'd93:  quarter = 14'd9653;
      7'd94:  quarter = 14'd9837;
      7'd95:  quarter = 14'd10021;
      7'd96:  quarter = 14'd10207;
      7'd97:  quarter = 14'd10394;
      7'd98:  quarter = 14'd10581;
      7'd99:  quarter = 14'd10770;
      7'd100: quarter = 14'd10959;
      7'd101: quarter = 14'd11149;
      7'd102: quarter = 14'd11340;
      7'd103: quarter = 14'd11532;
      7'd104: quarter = 14'd11724;
      7'd105: quarter = 14'd11917;
      7'd106: quarter = 14'd12111;
      7'd107: quarter = 14'd12306;
      7'd108: quarter = 14'd12501;
      7'd109: quarter = 14'd12696;
      7'd110: quarter = 14'd12892;
      7'd111: quarter = 14'd13089;
      7'd112: quarter = 14'd13286;
      7'd113: quarter = 14'd13484;
      7'd114: quarter = 14'd13682;
      7'd115: quarter = 14'd13881;
      7'd116: quarter = 14'd14079;
      7'd117: quarter = 14'd14279;
      7'd118: quarter = 14'd14478;
      7'd119: quarter = 14'd14678;
      7'd120: quarter = 14'd14878;
      7'd121: quarter = 14'd15078;
      7'd122: quarter = 14'd15279;
      7'd123: quarter = 14'd15480;
      7'd124: quarter = 14'd15680;
      7'd125: quarter = 14'd15881;
      7'd126: quarter = 14'd16082;
      7'd127: quarter = 14'd16283;
      default: quarter = 14'd0;
    endcase
  end

  assign weight = index[7] ? (16'd32768 - {2'b00, quarter}) : {2'b00, quarter};

endmodule
