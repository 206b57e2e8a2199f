/* Liberty snippet that the pattern generator must reject: the function of Y has a dangling operator */
library (atpg_bad_liberty) {
  delay_model : table_lookup;
  cell (atpg_bad_and2) {
    area : 1.0;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B) *";
    }
  }
}
