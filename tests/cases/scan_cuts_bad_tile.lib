/* Tile of the scan chain with wrong cuts, pins only */
library (scan_cuts_bad_tile) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  bus_naming_style : "%s[%d]";
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (scan_cuts_bad_tile) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1;
    }
    bus (scan_in) {
      bus_type : bus_2;
      direction : input;
      capacitance : 1;
    }
    bus (scan_out) {
      bus_type : bus_2;
      direction : output;
    }
    pin (data_in) {
      direction : input;
      capacitance : 1;
    }
    pin (data_out) {
      direction : output;
    }
  }
}
