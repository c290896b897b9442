run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,notes
001,2026-12-25,demap_layer,place,-0.030,-0.035,-0.009,,,3773,23719,8bf2454,first placement; weak cells from repair and empty pin channels (runs/001-first-placement.rst)
002,2026-12-25,demap_layer,place,0.047,0.000,-0.010,,,3816,23729,61ffff6,same netlist with the weak cells barred and soft pin-channel blockages
003,2026-12-25,demap_layer,place,0.063,0.000,-0.009,,,3909,24272,c102a78,RTL of 3889186; 5541 scan flops in chains of 1385 and 1386; die 170.21 x 77.76 um
004,2026-12-25,demap_top,floorplan,,,,,,,12475,c102a78,eight partitions from run 003's abstract; die 695.95 x 170.64 um (runs/004-top-floorplan.rst)
005,2026-12-25,demap_layer,place,0.052,0.000,-0.007,,,3898,24235,9d62ce7,M5 straps at 2.7 um over the core and 1.08 um over the SRAMs; static drop 3.24 mV estimated (runs/005-grid-density.rst)
006,2026-12-25,demap_layer,place,0.082,0.000,-0.007,,,3903,24295,6d5f7ac,chains of 1385 flops each start and end at the south edge; 14 mm of scan wire at a median hop of 1.6 um
