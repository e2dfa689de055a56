library (bank_typ) {
  capacitive_load_unit (1, pf) ;
  voltage_unit : "1V" ;
  leakage_power_unit : "1nW" ;
  cell (RM_IHPSG13_1P_512x64_c2_bm_bist) {
    cell_leakage_power : 400.0 ;
    pin (A_CLK) {
      direction : input ;
      clock : true ;
      internal_power () { when : "!A_MEN & !A_WEN & !A_REN" ; rise_power (scalar) { values (0.1) ; } fall_power (scalar) { values (0) ; } }
      internal_power () { when : "A_MEN & A_WEN & !A_REN" ; rise_power (scalar) { values (60.0) ; } fall_power (scalar) { values (0) ; } }
      internal_power () { when : "A_MEN & !A_WEN & A_REN" ; rise_power (scalar) { values (50.0) ; } fall_power (scalar) { values (0) ; } }
      internal_power () { when : "A_MEN & !A_WEN & !A_REN" ; rise_power (scalar) { values (1.0) ; } fall_power (scalar) { values (0) ; } }
    }
    pin (A_MEN) {
      direction : input ;
      internal_power () { rise_power (scalar) { values (0.2) ; } fall_power (scalar) { values (0.01) ; } }
    }
    pin (A_WEN) {
      direction : input ;
      internal_power () { when : "A_MEN" ; rise_power (scalar) { values (0.005) ; } fall_power (scalar) { values (0.005) ; } }
      internal_power () { when : "!A_MEN" ; rise_power (scalar) { values (0.005) ; } fall_power (scalar) { values (0.005) ; } }
    }
    pin (A_REN) {
      direction : input ;
      internal_power () { when : "A_MEN" ; rise_power (scalar) { values (0.006) ; } fall_power (scalar) { values (0.003) ; } }
      internal_power () { when : "!A_MEN" ; rise_power (scalar) { values (0.006) ; } fall_power (scalar) { values (0.003) ; } }
    }
    bus (A_ADDR) {
      direction : input ;
      pin (A_ADDR[8:0]) {
        internal_power () { when : "A_MEN" ; rise_power (scalar) { values (0.01) ; } fall_power (scalar) { values (0.005) ; } }
        internal_power () { when : "!A_MEN" ; rise_power (scalar) { values (0.01) ; } fall_power (scalar) { values (0.002) ; } }
      }
    }
    bus (A_DIN) {
      direction : input ;
      pin (A_DIN[63:0]) {
        internal_power () { when : "A_MEN" ; rise_power (scalar) { values (0.2) ; } fall_power (scalar) { values (0.1) ; } }
        internal_power () { when : "!A_MEN" ; rise_power (scalar) { values (0.2) ; } fall_power (scalar) { values (0.1) ; } }
      }
    }
    bus (A_BM) {
      direction : input ;
      pin (A_BM[63:0]) {
        internal_power () { when : "A_MEN" ; rise_power (scalar) { values (0.2) ; } fall_power (scalar) { values (0.1) ; } }
      }
    }
  }
}
