library (bpd_part_slow) {
  time_unit : "1ns";
  cell (bpd_part) {
    pin (clk_smp) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("1.96548"); }
        cell_fall (scalar) { values ("1.92120"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("2.20440"); }
        cell_fall (scalar) { values ("2.29762"); }
      }
    }
    pin (clk_rpt) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("2.04759"); }
        cell_fall (scalar) { values ("1.94465"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("2.15497"); }
        cell_fall (scalar) { values ("2.12735"); }
      }
    }
  }
}
