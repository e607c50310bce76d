library (branch_case_part) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (branch_case_part) {
    area : 400;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("10.0");
        }
        cell_fall (scalar) {
          values ("11.0");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("15.0");
        }
        cell_fall (scalar) {
          values ("16.0");
        }
      }
    }
  }
}
