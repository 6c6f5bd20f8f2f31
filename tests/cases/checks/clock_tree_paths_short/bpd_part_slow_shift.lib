library (bpd_part_slow_shift) {
  time_unit : "1ns";
  cell (bpd_part) {
    pin (scan_clk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("1.98900"); }
        cell_fall (scalar) { values ("1.94027"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("2.22877"); }
        cell_fall (scalar) { values ("2.31726"); }
      }
    }
  }
}
