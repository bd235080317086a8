/* A fast model whose data_out cell_rise and data_in rising hold are the slow ones times 0.6 and 0.65 */
library (block_fast) {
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
          values("236.7,239.8,250.0");
        }
        cell_fall(transition) {
          values("239.1,242.4,252.9");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(pulse) {
          values("82.64,82.6,79.5");
        }
        fall_constraint(pulse) {
          values("81.8,84.31,92.05");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-99.01,-86.94,-69.8",\
                 "-109.86,-97.79,-80.65",\
                 "-124.89,-112.82,-95.68");
        }
        fall_constraint(constraint) {
          values("-70.55,-56.81,-31.68",\
                 "-81.4,-67.67,-42.53",\
                 "-89.34,-82.71,-57.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("205.11,195.95,175.8",\
                 "215.22,206.06,185.91",\
                 "237.6,228.44,208.29");
        }
        fall_constraint(constraint) {
          values("204.22,191.99,171.02",\
                 "216.21,203.98,183.01",\
                 "233.31,221.08,200.12");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_load) {
          values("288.9,296.04,337.2",\
                 "291.96,299.1,340.26",\
                 "301.86,309,350.16");
        }
        cell_fall(transition_load) {
          values("290.6,296.0,327.9",\
                 "293.7,299.1,331.0",\
                 "303.9,309.3,341.2");
        }
      }
    }
  }
}
