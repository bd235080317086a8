/* Port check case falling_tree */
library (spex_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (spex) {
    pin (core_clk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("220"); }
        cell_fall (scalar) { values ("220"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("230"); }
        cell_fall (scalar) { values ("250"); }
      }
    }
    pin (eg_tready) {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("220"); }
        fall_constraint (scalar) { values ("200"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (eg_tlast) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        cell_fall (scalar) { values ("290"); }
      }
    }
  }
}
