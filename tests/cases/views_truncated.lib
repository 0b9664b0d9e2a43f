/* Timing model cut off inside a timing group */
library (lphy_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell ("lphy_top") {
    interface_timing : true;
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.3873;
    }
    pin("lp_valid") {
      direction : input;
      capacitance : 0.6138;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("192.99
