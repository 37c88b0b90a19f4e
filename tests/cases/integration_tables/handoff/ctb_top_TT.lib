library (ctb_top_TT) {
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
          values("290.00");
        }
        cell_fall(scalar) {
          values("320.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("325.00");
        }
        cell_fall(scalar) {
          values("375.00");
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
          values("57.00");
        }
        cell_fall(scalar) {
          values("87.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("60.00");
        }
        cell_fall(scalar) {
          values("110.00");
        }
      }
    }
    pin("hresetn") {
      direction : input;
      capacitance : 0.8111;
    }
  }
}
