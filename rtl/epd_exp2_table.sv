// ---------------------------------------------------------------------------
// epd_exp2_table.sv  Weight table round(32768 2^(-f/64))
// ---------------------------------------------------------------------------

module epd_exp2_table (
  input  logic [5:0]  fraction,
  output logic [15:0] value
);

  always_comb begin
    case (fraction)
      6'd0:   value = 16'd32768;
      6'd1:   value = 16'd32415;
      6'd2:   value = 16'd32066;
      6'd3:   value = 16'd31720;
      6'd4:   value = 16'd31379;
      6'd5:   value = 16'd31041;
      6'd6:   value = 16'd30706;
      6'd7:   value = 16'd30376;
      6'd8:   value = 16'd30048;
      6'd9:   value = 16'd29725;
      6'd10:  value = 16'd29405;
      6'd11:  value = 16'd29088;
      6'd12:  value = 16'd28774;
      6'd13:  value = 16'd28464;
      6'd14:  value = 16'd28158;
      6'd15:  value = 16'd27855;
      6'd16:  value = 16'd27554;
      6'd17:  value = 16'd27258;
      6'd18:  value = 16'd26964;
      6'd19:  value = 16'd26674;
      6'd20:  value = 16'd26386;
      6'd21:  value = 16'd26102;
      6'd22:  value = 16'd25821;
      6'd23:  value = 16'd25543;
      6'd24:  value = 16'd25268;
      6'd25:  value = 16'd24995;
      6'd26:  value = 16'd24726;
      6'd27:  value = 16'd24460;
      6'd28:  value = 16'd24196;
      6'd29:  value = 16'd23936;
      6'd30:  value = 16'd23678;
      6'd31:  value = 16'd23423;
      6'd32:  value = 16'd23170;
      6'd33:  value = 16'd22921;
      6'd34:  value = 16'd22674;
      6'd35:  value = 16'd22430;
      6'd36:  value = 16'd22188;
      6'd37:  value = 16'd21949;
      6'd38:  value = 16'd21713;
      6'd39:  value = 16'd21479;
      6'd40:  value = 16'd21247;
      6'd41:  value = 16'd21019;
      6'd42:  value = 16'd20792;
      6'd43:  value = 16'd20568;
      6'd44:  value = 16'd20347;
      6'd45:  value = 16'd20127;
      6'd46:  value = 16'd19911;
      6'd47:  value = 16'd19696;
      6'd48:  value = 16'd19484;
      6'd49:  value = 16'd19274;
      6'd50:  value = 16'd19066;
      6'd51:  value = 16'd18861;
      6'd52:  value = 16'd18658;
      6'd53:  value = 16'd18457;
      6'd54:  value = 16'd18258;
      6'd55:  value = 16'd18061;
      6'd56:  value = 16'd17867;
      6'd57:  value = 16'd17674;
      6'd58:  value = 16'd17484;
      6'd59:  value = 16'd17296;
      6'd60:  value = 16'd17109;
      6'd61:  value = 16'd16925;
      6'd62:  value = 16'd16743;
      6'd63:  value = 16'd16562;
    endcase
  end

endmodule
