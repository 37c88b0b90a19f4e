library (ctb_top_SS) {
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
          values("385.00");
        }
        cell_fall(scalar) {
          values("415.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("437.00");
        }
        cell_fall(scalar) {
          values("487.00");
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
          values("78.00");
        }
        cell_fall(scalar) {
          values("108.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("82.00");
        }
        cell_fall(scalar) {
          values("132.00");
        }
      }
    }
    pin("hresetn") {
      direction : input;
      capacitance : 0.8111;
    }
  }
}
