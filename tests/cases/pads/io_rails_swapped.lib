/* ============================================================================
 * io_rails_swapped.lib : I/O library with the VDD pad on IOVDD
 * ========================================================================== */
library (io_rails_swapped) {
  voltage_map (vdd, 1.2);
  voltage_map (iovdd, 3.3);
  voltage_map (vss, 0);
  voltage_map (iovss, 0);
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; related_power_pin : iovdd; related_ground_pin : iovss; }
    pin (p2c) { direction : output; related_power_pin : vdd; related_ground_pin : vss; }
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (pad) { direction : output; related_power_pin : iovdd; related_ground_pin : iovss; }
  }
  cell (sg13g2_IOPadTriOut16mA) {
    pin (pad) { direction : output; related_power_pin : iovdd; related_ground_pin : iovss; }
  }
  cell (sg13g2_IOPadVdd) {
    pg_pin (vdd) { pg_type : primary_power; }
    pg_pin (iovdd) { pg_type : primary_power; is_pad : true; }
  }
  cell (sg13g2_IOPadVss) {
    pg_pin (vss) { pg_type : primary_ground; is_pad : true; }
  }
  cell (sg13g2_IOPadIOVdd) {
    pg_pin (iovdd) { pg_type : primary_power; is_pad : true; }
  }
  cell (sg13g2_IOPadIOVss) {
    pg_pin (iovss) { pg_type : primary_ground; is_pad : true; }
  }
}
