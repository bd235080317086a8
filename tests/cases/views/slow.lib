/* A block's slow timing model, cut to one clock and one output */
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
