/* ==========================================================================
 * walk_pipe_short.lib : partition timing view that lacks most of its pins
 * ========================================================================== */
library (walk_pipe_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;

  cell (walk_pipe) {
    area : 240448.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.002;
    }
  }
}
