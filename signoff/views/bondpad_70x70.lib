/* ==========================================================================
 * bondpad_70x70.lib    Timing view of the bond pad, metal only
 * ========================================================================== */

library (bondpad_70x70) {
  delay_model               : table_lookup ;
  time_unit                 : "1ns" ;
  voltage_unit              : "1V" ;
  current_unit              : "1mA" ;
  pulling_resistance_unit   : "1kohm" ;
  leakage_power_unit        : "1nW" ;
  capacitive_load_unit (1, pf) ;
  nom_process               : 1.0 ;
  nom_voltage               : 1.20 ;
  nom_temperature           : 25.0 ;

  /* The bond pad is a metal stack over the pad cell's pin, with no device
     and no arc; its metal is extracted with the pad net. */
  cell (bondpad_70x70) {
    area       : 4900.0 ;
    dont_use   : true ;
    dont_touch : true ;
    pad_cell   : true ;
    pin (pad) {
      direction   : input ;
      capacitance : 0.0 ;
    }
  }
}
