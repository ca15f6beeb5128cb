/* A fast view of trg_top written with the slow corner also loaded, so its
   clock-to-output and checks are the slow ones (2.78 ns against 1.12). */
library (trg_top_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_unit : "1V";
  nom_voltage : 1.32;
  nom_temperature : -40.0;
  cell (trg_top) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0192;
    }
    pin (pix_valid) {
      direction : input;
      capacitance : 0.0531;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1.425"); }
        fall_constraint (scalar) { values ("1.410"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.757"); }
        fall_constraint (scalar) { values ("0.741"); }
      }
    }
    pin (pix_busy) {
      direction : output;
      capacitance : 0.0009;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("2.698"); }
        cell_fall (scalar) { values ("2.671"); }
        rise_transition (scalar) { values ("0.061"); }
        fall_transition (scalar) { values ("0.052"); }
      }
    }
    pin (cand_valid) {
      direction : output;
      capacitance : 0.0009;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("2.781"); }
        cell_fall (scalar) { values ("2.760"); }
        rise_transition (scalar) { values ("0.171"); }
        fall_transition (scalar) { values ("0.143"); }
      }
    }
  }
}
