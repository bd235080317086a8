/* A block's fast timing model, cut to one clock and one output */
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
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(transition_load) {
          values("292.7,298.2,328.2",\
                 "295.8,301.3,331.3",\
                 "306.0,311.5,341.5");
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
