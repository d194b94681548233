/* New side, slow corner: written in ns and pF, clk to y cell_rise 12 ps later at the far corner */
library (rc_tile_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);

  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.005,0.080");
    index_2("0.005,0.080");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.005,0.080");
    index_2("0.001,0.020");
  }

  cell ("rc_tile") {
    area : 96;
    pin("clk") {
      direction : input;
      capacitance : 0.00120;
      max_transition : 0.320;
    }
    pin("e") {
      direction : input;
      capacitance : 0.00040;
      max_transition : 0.320;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("0.0205,0.0240", \
                 "0.0180,0.0225");
        }
        fall_constraint(constraint_2x2) {
          values("0.0250,0.0285", \
                 "0.0230,0.0260");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 0.00010;
      max_capacitance : 0.040;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(delay_2x2) {
          values("0.0452,0.0610", \
                 "0.0524,0.0803");
        }
        cell_fall(delay_2x2) {
          values("0.0431,0.0587", \
                 "0.0500,0.0659");
        }
        rise_transition(delay_2x2) {
          values("0.0080,0.0305", \
                 "0.0095,0.0310");
        }
        fall_transition(delay_2x2) {
          values("0.0075,0.0280", \
                 "0.0090,0.0295");
        }
      }
    }
  }
}
