/* New side, fast corner: pin e gains a hold_rising arc from clk */
library (rc_tile_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);

  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,80");
    index_2("5,80");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,80");
    index_2("1,20");
  }

  cell ("rc_tile") {
    area : 96;
    pin("clk") {
      direction : input;
      capacitance : 1.20;
      max_transition : 320;
    }
    pin("e") {
      direction : input;
      capacitance : 0.40;
      max_transition : 320;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("10.5,12.0", "9.0,11.5");
        }
        fall_constraint(constraint_2x2) {
          values("12.5,14.0", "11.5,13.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("4.0,2.5", "5.5,3.0");
        }
        fall_constraint(constraint_2x2) {
          values("3.5,2.0", "5.0,2.5");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 0.10;
      max_capacitance : 40;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(delay_2x2) {
          values("22.6,30.5", "26.2,34.2");
        }
        cell_fall(delay_2x2) {
          values("21.5,29.4", "25.0,33.0");
        }
        rise_transition(delay_2x2) {
          values("8.0,30.5", "9.5,31.0");
        }
        fall_transition(delay_2x2) {
          values("7.5,28.0", "9.0,29.5");
        }
      }
    }
  }
}
