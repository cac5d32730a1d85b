/* ============================================================================
   cells_bad_library_RVT.lib : cell whose name and function disagree
   ============================================================================ */

/* AO221x1 names three input groups, but the function below has two (AO22).
   The cell-list script must stop rather than guess. */

library (cells_bad_library_RVT) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (AO221x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A1 * A2) + (B1 * B2)";
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.05;
    pin (A) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
}
