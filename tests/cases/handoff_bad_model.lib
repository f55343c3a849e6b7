/* ---------------------------------------------------------------------------
   handoff_bad_model.lib  Model of handoff_case with missing and untimed ports
   ---------------------------------------------------------------------------
   t is missing, y has no arc and clk no insertion delay; the Liberty
   read-back must fail on it. */
library (handoff_bad_model) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (handoff_case) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (a) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (y) {
      direction : output;
    }
  }
}
