library (cld_chip_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  cell ("cld_chip") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.2649;
    pin("bist_en") {
      direction : input;
      timing() {
        related_pin : "core_clk";
