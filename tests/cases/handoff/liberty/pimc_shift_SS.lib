library (pimc_shift_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  cell ("pimc") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 11.2;
    }
    pin("tck") {
      direction : input;
      clock : true;
      capacitance : 8.5;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("942.28,950", "950,960");
        }
        fall_constraint(constraint) {
          values("940,950", "950,960");
        }
      }
    }
  }
}
