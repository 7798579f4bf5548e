library (svot_cluster_slow) {
  cell (svot_cluster) {
    pin (pclk) {
      direction : input;
    }
    pin (apb_pready) {
      direction : output;
      timing () {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("120.0");
        }
      }
    }
    pin (apb_pslverr) {
      direction : output;
      timing () {
        related_pin : "pclk";
        timing_type : falling_edge;
        cell_rise (scalar) {
          values ("121.0");
        }
      }
    }
  }
}
