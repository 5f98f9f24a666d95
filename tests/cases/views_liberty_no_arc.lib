library (cld_chip_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell ("cld_chip") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.2649;
    }
    pin("bist_en") {
      direction : input;
      capacitance : 0.2649;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.0");
        }
        fall_constraint(scalar) {
          values("1.0");
        }
      }
    }
  }
}
