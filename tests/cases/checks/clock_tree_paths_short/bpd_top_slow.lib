library (bpd_top_slow) {
  time_unit : "1ns";
  cell (bpd_top) {
    pin (clk_smp) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("2.39841"); }
        cell_fall (scalar) { values ("2.32598"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("3.70107"); }
        cell_fall (scalar) { values ("1.27966"); }
      }
    }
    pin (clk_rpt) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("1.16714"); }
        cell_fall (scalar) { values ("3.04898"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("1.39907"); }
        cell_fall (scalar) { values ("1.33913"); }
      }
    }
    pin (pclk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("0.90892"); }
        cell_fall (scalar) { values ("0.92941"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("1.38098"); }
        cell_fall (scalar) { values ("1.38538"); }
      }
    }
    pin (clk_ncr) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("1.30642"); }
        cell_fall (scalar) { values ("1.29914"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("1.40372"); }
        cell_fall (scalar) { values ("1.39413"); }
      }
    }
  }
}
