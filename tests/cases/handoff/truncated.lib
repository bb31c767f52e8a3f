library (sod_lane_slow) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  cell (sod_lane) {
    pin (lane_clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.52 ;
    }
    pin (scan_en) {
      direction : input ;
