library (view_checks_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell (view_checks_case) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[0]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("10.0");
          }
          fall_constraint(scalar) {
            values("11.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-20.0");
          }
          fall_constraint(scalar) {
            values("-21.0");
          }
        }
      }
    }
  }
}
