library (cell_list_misnamed) {
  time_unit : "1ns" ;
  capacitive_load_unit (1, pf) ;
  cell ("sky130_fd_sc_hd__gate_1") {
    area : 8.8 ;
    pin ("P") { direction : input ; }
    pin ("Q") { direction : input ; }
    pin ("R") { direction : input ; }
    pin ("S") { direction : input ; }
    pin ("Z") { direction : output ; function : "(!P&!R) | (!P&!S) | (!Q&!R) | (!Q&!S)" ; }
  }
  cell ("sky130_fd_sc_hd__a22oi_1") {
    area : 8.8 ;
    pin ("A1") { direction : input ; }
    pin ("A2") { direction : input ; }
    pin ("B1") { direction : input ; }
    pin ("B2") { direction : input ; }
    pin ("X") { direction : output ; function : "(A1&A2) | (B1&B2)" ; }
  }
}
