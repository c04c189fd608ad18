/* A partition view whose output pin has no clock-to-output arc, so that the
   budget view has nothing to move there and must fail. */
library (case_part) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  cell (case_part) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("phy_rx_data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10,12",\
 "14,16");
        }
        fall_constraint(template_1) {
 values("11,13",\
 "15,17");
        }
      }
    }
    pin("rx_out_valid") {
      direction : output;
      capacitance : 1.0;
    }
  }
}
