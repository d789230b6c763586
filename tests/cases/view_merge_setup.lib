/* Test inputs of tests/test_view_merge.py, written by hand in the shape
   that write_timing_model gives: view_merge_hold.lib with the data inputs at
   an ideal edge, view_merge_setup.lib at the bound, and
   view_merge_setup_bad.lib as the latter with a clock-to-output arc that
   differs, which the merge must refuse */
library (fdi_lane_slow) {
  time_unit                      : "1ps";
  cell ("fdi_lane") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 10.9;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("177.5");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("40.2");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-7.3");
        }
      }
    }
    pin("lane_data[0]") {
      direction : output;
      capacitance : 0.1;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("314.5");
        }
      }
    }
  }
}
