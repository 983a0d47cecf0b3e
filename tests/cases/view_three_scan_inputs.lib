/* A timing view cut down to three of the bank's four scan inputs, written for
   the self-test of flow/scan_input_slew.tcl, which must refuse it. */
library (apc_bank_slow) {
  time_unit : "1ps";
  cell ("apc_bank") {
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    pin("scan_in[2]") {
      direction : input;
      capacitance : 6.4000;
    }
    pin("scan_in[1]") {
      direction : input;
      capacitance : 6.5269;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 4.9830;
    }
    }
  }
}
