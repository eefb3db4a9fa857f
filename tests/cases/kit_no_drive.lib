/* Kit-update test input: an SLVT cell without a drive, TIEHI in place of TIEHIx1 (made-up values) */
library (kit_case_no_drive) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  cell (TIEHI_ASAP7_75t_SL) {
    area : 0.04374;
    pin (H) {
      direction : output;
      function : "1";
    }
  }
  cell (INVx2_ASAP7_75t_SL) {
    area : 0.05832;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
}
