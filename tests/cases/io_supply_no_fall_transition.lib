/* Pad library for the I/O supply estimate's bad case: the output pad has no fall_transition */
library (io_supply_no_fall_transition) {
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  voltage_map (iovdd, 3.6);
  voltage_map (iovss, 0);
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  cell (sg13g2_IOPadOut16mA) {
    pin (pad) {
      direction : output;
      timing () {
        related_pin : "c2p";
        timing_type : combinational;
        rise_transition (pad_table) {
          index_1 ("0.02, 2.5");
          index_2 ("1, 15");
          values ("0.4, 2.4", "0.4, 2.4");
        }
      }
      internal_power () {
        related_pin : "c2p";
        related_pg_pin : iovdd;
        rise_power (pad_table) {
          index_1 ("0.02, 2.5");
          index_2 ("1, 15");
          values ("7, 7", "7, 7");
        }
        fall_power (pad_table) {
          index_1 ("0.02, 2.5");
          index_2 ("1, 15");
          values ("11, 11", "11, 11");
        }
      }
    }
  }
}
