library (lane_group_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (lane_group) {
    area : 27662.91;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.62;
    }
    pin (rst_n) {
      direction : input;
