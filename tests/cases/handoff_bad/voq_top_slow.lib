library (voq_top_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("voq_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("d") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("40"); }
        fall_constraint(scalar) { values("40"); }
      }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("60"); }
        cell_fall(scalar) { values("60"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
  }
}
