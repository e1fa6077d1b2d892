library (clock_out_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("bayonne_me") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("res_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
 values("505.1");
        }
        cell_fall(scalar) {
 values("509.8");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("512.7");
        }
        cell_fall(scalar) {
 values("517.4");
        }
      }
    }
    pin("res_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("498.3");
        }
        cell_fall(scalar) {
 values("501.0");
        }
      }
    }
  }
}
