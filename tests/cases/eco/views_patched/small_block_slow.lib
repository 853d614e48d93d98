library (small_block_slow) {
  time_unit : "1ns";
  cell ("small_block") {
    area : 100.000
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.51143");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.09991");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.41000");
        }
      }
    }
  }
}
