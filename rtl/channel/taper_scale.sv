// =============================================================================
// taper_scale.sv : taper index step for each window length
// =============================================================================
module taper_scale (
  input  logic [6:0]  half_taper,
  output logic [17:0] scale
);

  // scale = round(2^24 / T) for T = 2 * half_taper
  always_comb begin
    case (half_taper)
      7'd44: scale = 18'd190650;
      7'd45: scale = 18'd186414;
      7'd46: scale = 18'd182361;
      7'd47: scale = 18'd178481;
      7'd48: scale = 18'd174763;
      7'd49: scale = 18'd171196;
      7'd50: scale = 18'd167772;
      7'd51: scale = 18'd164483;
      7'd52: scale = 18'd161319;
      7'd53: scale = 18'd158276;
      7'd54: scale = 18'd155345;
      7'd55: scale = 18'd152520;
      7'd56: scale = 18'd149797;
      7'd57: scale = 18'd147169;
      7'd58: scale = 18'd144631;
      7'd59: scale = 18'd142180;
      7'd60: scale = 18'd139810;
      7'd61: scale = 18'd137518;
      7'd62: scale = 18'd135300;
      7'd63: scale = 18'd133153;
      7'd64: scale = 18'd131072;
      default: scale = (half_taper < 7'd44) ? 18'd190650 : 18'd131072;
    endcase
  end

endmodule
