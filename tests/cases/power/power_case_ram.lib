library (power_case_ram) {
  delay_model : table_lookup;
  type (word1) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell (power_case_ram) {
    area : 10.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus (din) {
      bus_type : word1;
      direction : input;
      capacitance : 0.5;
    }
    bus (dout) {
      bus_type : word1;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }
}
