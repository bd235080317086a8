/* A block's slow timing model, cut to one clock, one input and one output */
library (block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(transition) {
    variable_1 : input_net_transition;
    index_1("0,40,160");
  }
  lu_table_template(transition_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,160");
    index_2("1,10,100");
  }
  lu_table_template(pulse) {
    variable_1 : related_pin_transition;
    index_1("0,40,160");
  }
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,160");
    index_2("0,40,160");
  }
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(transition) {
          values("380.1,385.2,401.7");
        }
        cell_fall(transition) {
          values("384.0,389.3,406.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(pulse) {
          values("153.0,155.06,157.06");
        }
        fall_constraint(pulse) {
          values("151.19,152.05,158.1");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-146.47,-130.9,-96.68",\
                 "-160.54,-144.97,-110.75",\
                 "-190.92,-175.35,-141.13");
        }
        fall_constraint(constraint) {
          values("-44.91,-30.01,9.05",\
                 "-58.98,-44.08,-5.02",\
                 "-89.34,-74.45,-35.39");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("315.55,301.46,270.46",\
                 "331.1,317.01,286.01",\
                 "365.54,351.45,320.45");
        }
        fall_constraint(constraint) {
          values("312.58,299.07,265.55",\
                 "328.13,314.62,281.1",\
                 "362.57,349.06,315.54");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_load) {
          values("481.5,493.4,562.0",\
                 "486.6,498.5,567.1",\
                 "503.1,515.0,583.6");
        }
        cell_fall(transition_load) {
          values("478.2,490.0,566.3",\
                 "483.3,495.1,571.4",\
                 "499.8,511.6,587.9");
        }
      }
    }
  }
}
