library (pimc_func_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("2,12");
  }
  cell ("pimc") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("100,110", "120,130");
        }
        fall_constraint(constraint) {
          values("105,115", "125,135");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("40,30", "50,40");
        }
        fall_constraint(constraint) {
          values("42,32", "52,42");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("300,320", "310,330");
        }
        cell_fall(delay) {
          values("290,310", "300,320");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("330,350", "340,360");
        }
        cell_fall(delay) {
          values("320,340", "330,350");
        }
      }
    }
  }
}
