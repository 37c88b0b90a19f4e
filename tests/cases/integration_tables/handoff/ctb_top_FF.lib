library (ctb_top_FF) {
  time_unit                      : "1ps";
  cell ("ctb_top") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 4.7127;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("223.00");
        }
        cell_fall(scalar) {
          values("253.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("245.00");
        }
        cell_fall(scalar) {
          values("295.00");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 4.7127;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("42.00");
        }
        cell_fall(scalar) {
          values("72.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("45.00");
        }
        cell_fall(scalar) {
          values("95.00");
        }
      }
    }
    pin("hresetn") {
      direction : input;
      capacitance : 0.8111;
    }
  }
}
