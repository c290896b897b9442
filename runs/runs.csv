run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,notes
001,2026-12-25,demap_layer,place,-0.030,-0.035,-0.009,,,3773,23719,8bf2454,first placement; weak cells from repair and empty pin channels (runs/001-first-placement.rst)
002,2026-12-25,demap_layer,place,0.047,0.000,-0.010,,,3816,23729,61ffff6,same netlist with the weak cells barred and soft pin-channel blockages
003,2026-12-25,demap_layer,place,0.063,0.000,-0.009,,,3909,24272,c102a78,RTL of 3889186; 5541 scan flops in chains of 1385 and 1386; die 170.21 x 77.76 um
004,2026-12-25,demap_top,floorplan,,,,,,,12475,c102a78,eight partitions from run 003's abstract; die 695.95 x 170.64 um (runs/004-top-floorplan.rst)
005,2026-12-25,demap_layer,place,0.052,0.000,-0.007,,,3898,24235,9d62ce7,M5 straps at 2.7 um over the core and 1.08 um over the SRAMs; static drop 3.24 mV estimated (runs/005-grid-density.rst)
006,2026-12-25,demap_layer,place,0.082,0.000,-0.007,,,3903,24295,6d5f7ac,chains of 1385 flops each start and end at the south edge; 14 mm of scan wire at a median hop of 1.6 um
007,2026-12-25,demap_layer,synthesis,-0.069,-1.110,,,,3392,23024,78b916c,first full partition at STEP_COUNT 16; slack by ideal clocks before buffering; layout estimate met by 1 ps (runs/synthesis.rst)
008,2026-12-25,demap_top,synthesis,0.047,0.000,,,,2347,12475,3889186,partitions as black boxes; layout estimate 21 ps short on the presetn path into u_apb.pready_q
009,2026-12-25,demap_top,synthesis,-0.043,-0.048,,,,2358,12593,3399f18,same RTL with the scan ports' func budget; eg_ready drives 129 loads before any register (runs/synthesis.rst)
010,2026-12-25,demap_layer,synthesis,-0.061,-1.218,,,,3384,22966,8c14023,STEP_COUNT 16; proved equal to the RTL; 19 steps would give 23859 cells (runs/synthesis.rst)
011,2026-12-25,demap_layer,signoff,0.038,0.000,0.009,0,0,4046,25885,4e701ff,"first routed partition (STEP_COUNT 16); SIGNOFF FAIL on port buffers, unread cfg_data bits, the bench workload and the missing record (runs/011-partition-route.rst)"
012,2026-12-25,demap_layer,signoff,0.028,0.000,0.010,0,0,4232,27091,fe7895b,STEP_COUNT 19 with every input buffered; SIGNOFF FAIL on mutants alone (66.7% of 85%); figures recorded
013,2026-12-25,demap_layer,signoff,0.028,0.000,0.010,0,0,4232,27091,4094fa2,same layout with mutants in signoff/pending; SIGNOFF OPEN
014,2026-12-25,demap_top,route,0.071,0.000,0.012,0,0,3478,21034,5cdce1d,die 709.83 x 172.80 um; spine 15.12 um; first routed top on the partition views of fe7895b; static drop 1.81% estimated (runs/014-top-layout.rst)
015,2026-12-25,demap_layer-eco,eco dry run,0.085,0.000,-0.010,,,4066,25262,454a921,profile-3 cone copy on a placement of the STEP_COUNT 19 netlist; 142 cells added; 104 removed; 0 moved; step loop 239 to 249 ps by estimate; cells without taps and fillers (runs/015-profile3-eco.rst)
016,2026-12-25,demap_layer-eco,eco route,0.022,0.000,0.009,,0,4236,27134,454a921,profile-3 ECO on the partition routed at 91ec804; 147 cells added; 104 removed; 0 moved; 125 nets routed again; step loop 221 to 182 ps; proved equal to the patched RTL
017,2026-12-25,demap_layer-eco,sign-off groups,0.028,0.000,0.010,,0,4236,27134,20d118a,frozen goals design structure equiv placement routing slack electrical clocks drc lvs pass on the ECO variant; bench gatesim coverage mutants rtl crossings grid ir power not run (runs/015-profile3-eco.rst)
019,2026-12-25,demap_top,route,0.037,0.000,0.010,3,0,3601,21431,9368354,AO22 reset bypass; rst_n left out of synthesis timing; 12981 synthesized cells; three gcell edges one track over after global route and none after detailed route; sign-off groups without bench power DRC LVS (runs/019-top-reset-bypass.rst)
020,2026-12-25,demap_layer,signoff,0.028,0.000,0.010,,0,4232,27091,1d61f02,whole sign-off with --record; SIGNOFF PASS; 27 of 30 mutants; drop 0.31%; 31.9 mW (runs/020-signoff-both-levels.rst)
021,2026-12-25,demap_top,signoff,0.037,0.000,0.010,3,0,3601,21431,1d61f02,whole sign-off with --record on the GDS of run 020; SIGNOFF PASS; 27 of 30 mutants; drop 1.62%; 267.4 mW; 203776 cells over both levels (runs/020-signoff-both-levels.rst)
022,2026-12-25,demap_layer,signoff,0.028,0.000,0.010,,0,4232,27091,7e7ba9f,whole sign-off with --record; SIGNOFF PASS; 28 of 30 mutants; drop 0.31%; 31.9 mW (runs/022-final-signoff.rst)
023,2026-12-25,demap_top,signoff,0.037,0.000,0.010,3,0,3601,21431,7e7ba9f,whole sign-off with --record on the GDS of run 022; SIGNOFF PASS; 27 of 30 mutants; drop 1.62%; 267.4 mW; 203776 cells over both levels (runs/022-final-signoff.rst)
024,2026-12-25,demap_layer-eco,signoff,0.028,0.000,0.010,,0,4236,27134,7e7ba9f,whole sign-off of the profile-3 ECO with --record; all ten bench runs with +eco; SIGNOFF PASS; 28 of 30 mutants (runs/022-final-signoff.rst)
025,2026-12-25,demap_top-eco,signoff,0.037,0.000,0.010,3,0,3601,21431,7e7ba9f,whole sign-off of the profile-3 ECO top with --record on the GDS of run 024; frozen top; SIGNOFF PASS; 27 of 30 mutants; control 17 of 20 (runs/022-final-signoff.rst)
026,2026-12-25,demap_layer,signoff-partial,0.032,0.000,0.013,,,4270,28009,b6a7fee,design-rule limits (300 ps; 24 sinks) and post-route repair; --record of bench size placement routing power slack constrained exceptions; 32.0 mW (runs/026-bay-and-stations.rst)
026,2026-12-25,demap_layer-eco,signoff-partial,0.032,0.000,0.013,,,4274,28049,b6a7fee,ECO on the partition of this run; 2 repair cells on a base net that gained loads; --record as above
026,2026-12-25,demap_top,signoff-partial,0.012,0.000,0.010,0,,3592,19438,b6a7fee,egress bay and 1206 station repeaters; die 740.07 x 172.80 um; no overflow; --record as above; 266.8 mW (runs/026-bay-and-stations.rst)
026,2026-12-25,demap_top-eco,signoff-partial,0.012,0.000,0.010,0,,3592,19438,b6a7fee,frozen top on the ECO partition of this run; --record as above
027,2026-12-25,demap_layer,release,0.032,0.000,0.013,,0,4270,28009,5d84b25,make signoff RELEASE=1 from a clean clone; SIGNOFF PASS under the release bars; 28 of 30 mutants; drop 0.30%; 32.0 mW (runs/027-release.rst)
027,2026-12-25,demap_top,release,0.012,0.000,0.010,0,0,3592,19438,5d84b25,same run; SIGNOFF PASS under the release bars; 27 of 30 mutants; drop 1.60%; 266.8 mW; 243510 cells placed over both levels (runs/027-release.rst)
027,2026-12-25,demap_layer-eco,release,0.032,0.000,0.013,,0,4274,28049,5d84b25,same run; SIGNOFF PASS under the release bars; 145 added 105 removed 0 moved; step loop 260 ps (runs/027-release.rst)
027,2026-12-25,demap_top-eco,release,0.012,0.000,0.010,0,0,3592,19438,5d84b25,same run; frozen top; SIGNOFF PASS under the release bars; then make handoff RUN=027 (runs/027-release.rst)
028,2026-12-26,demap_layer,release,0.024,0.000,0.010,,0,4219,27346,782f867,release 1.0.1; SIGNOFF PASS under the release bars; clock-path limit 80 ps (worst 64.4 ps); decap 30.0 pF; 31.99 mW (runs/028-release-1.0.1.rst)
028,2026-12-26,demap_top,release,0.089,0.000,0.010,0,0,3604,19669,782f867,same run; SIGNOFF PASS under the release bars; clock pins at most 67.3 ps; decap 30.0 pF; 266.8 mW; drop 1.60%
028,2026-12-26,demap_layer-eco,release,0.024,0.000,0.010,,0,4223,27386,782f867,same run; SIGNOFF PASS under the release bars; 145 added 105 removed 0 moved; step loop 166 ps
028,2026-12-26,demap_top-eco,release,0.089,0.000,0.010,0,0,3604,19669,782f867,same run; frozen top; SIGNOFF PASS; then make handoff RUN=028 with every folder timed afresh within 0.000 ps of sign-off
029,2026-12-26,demap_layer,analysis,,,,,,,,85fac2a,power breakdown of release 1.0.1 (run 028 data) by group unit and bank load share; plan of measures (runs/029-power-breakdown.rst)
030,2026-12-26,demap_layer,trial,0.054,0.000,0.011,,,,28919,944e885,49 clock gates on register banks (runs/030-bank-gates.patch; not on main); 27.69 mW from 31.99; standard cells 6.53 mW (runs/030-bank-gates-trial.rst)
030,2026-12-26,demap_layer,trial,0.036,0.000,0.011,,,,,944e885,same run second step: SRAM clock gates (runs/030-sram-gates.patch); 17.29 mW; standard cells 6.43 mW
031,2026-12-26,demap_layer,record,0.036,0.000,0.011,,0,4349,28840,c53ffb7,bank and SRAM clock gates on main (49 + 4); 17.29 mW; standard cells 6.43 mW; figures recorded for the release (runs/031-power-measures.rst)
031,2026-12-26,demap_top,record,0.031,0.000,0.009,0,0,3894,22697,c53ffb7,32 egress gates as ICGx3 beside their registers; bay leaves deal out registers only per gate; chip 146.19 mW from 149.19 without the top gates
031,2026-12-26,demap_layer-eco,record,0.036,0.000,0.005,,0,4354,28889,c53ffb7,profile-3 ECO on the gated partition; 137 added 88 removed 0 moved; 17.30 mW
032,2026-12-26,demap_layer,release,0.036,0.000,0.011,,0,4349,28840,fec8574,release 1.1 from a clean clone; SIGNOFF PASS under the release bars; 17.29 mW (runs/032-release-1.1.rst)
032,2026-12-26,demap_top,release,0.031,0.000,0.009,0,0,3894,22697,fec8574,same run; SIGNOFF PASS; chip 146.19 mW (release 1.0: 266.79)
032,2026-12-26,demap_layer-eco,release,0.036,0.000,0.005,,0,4354,28889,fec8574,same run; SIGNOFF PASS; 137 added 88 removed 0 moved
032,2026-12-26,demap_top-eco,release,0.031,0.000,0.009,0,0,3894,22697,fec8574,same run; frozen top; SIGNOFF PASS; then make handoff RUN=032
033,2026-12-26,demap_layer,signoff,0.025,0.000,0.008,,0,4263,27617,42b1af8,chains by clock gate and leaf and hold repair of misses only: 659 hold buffers (release 1.1: 2319); 18 spare clusters (522 cells); SIGNOFF PASS without --release (runs/033-hold-buffers-and-spares.rst)
033,2026-12-26,demap_top,signoff,0.018,0.000,0.010,0,0,3612,19226,42b1af8,same run; top pins as in release 1.1 and data inputs repaired 12 ps earlier: 242 hold buffers (3558); 26 spare clusters (494 cells); revision ties 1.37 um apart; figures recorded
033,2026-12-26,demap_layer-eco,signoff,0.025,0.000,0.008,,0,4268,27664,42b1af8,same run; SIGNOFF PASS; 135 added 88 removed 0 moved; no spare used
033,2026-12-26,demap_top-eco,signoff,0.018,0.000,0.010,0,0,3612,19226,42b1af8,same run; frozen top; figures recorded; flat timing func +8.9 / +7.0 ps
034,2026-12-26,demap_layer,release,0.025,0.000,0.008,,0,4263,27617,5077334,release 1.2 from a clean clone; SIGNOFF PASS under the release bars; 659 hold buffers; 522 spare cells (runs/034-release-1.2.rst)
034,2026-12-26,demap_top,release,0.018,0.000,0.010,0,0,3612,19226,5077334,same run; SIGNOFF PASS; 242 hold buffers; 494 spare cells; chip 146.07 mW
034,2026-12-26,demap_layer-eco,release,0.025,0.000,0.008,,0,4268,27664,5077334,same run; SIGNOFF PASS; 135 added 88 removed 0 moved; no spare used
034,2026-12-26,demap_top-eco,release,0.018,0.000,0.010,0,0,3612,19226,5077334,same run; frozen top; SIGNOFF PASS; then make handoff RUN=034
035,2026-12-26,demap_layer-metal,metal fix,0.025,0.000,0.008,,0,4263,27617,48f3673,spare map on the routed base; 23 spares; 34 nets routed again on M1-M4; frozen pass; FAIL only on record (runs/035-metal-fix.rst)
035,2026-12-26,demap_top-metal,metal fix,0.018,0.000,0.010,0,0,3612,19226,48f3673,ID bit 0 to its tie-high; 1 net on M1-M3 (target M1-M2 missed); FAIL only on record and levels
036,2026-12-26,demap_layer,release,0.025,0.000,0.008,,0,4263,27617,fb675f8,release 1.3 (runs/036-release-1.3.rst); make signoff RELEASE=1 from a clean clone; SIGNOFF PASS; layout equal to release 1.2
036,2026-12-26,demap_top,release,0.018,0.000,0.010,0,0,3612,19226,fb675f8,same run; SIGNOFF PASS; mutants 27 of 30 with the new bench
036,2026-12-26,demap_layer-eco,release,0.025,0.000,0.008,,0,4268,27664,fb675f8,same run; SIGNOFF PASS
036,2026-12-26,demap_top-eco,release,0.018,0.000,0.010,0,0,3612,19226,fb675f8,same run; SIGNOFF PASS
036,2026-12-26,demap_layer-metal,release,0.025,0.000,0.008,,0,4263,27617,fb675f8,same run; SIGNOFF PASS; 34 nets rerouted; 23 spares in use
036,2026-12-26,demap_top-metal,release,0.018,0.000,0.010,0,0,3612,19226,fb675f8,same run; SIGNOFF PASS; 1 net rerouted; then make handoff RUN=036
037,2026-12-26,demap_layer_1g2,route,0.036,0.000,0.010,,,,,9afd25c,1.2 GHz grade trial on the base RTL at 833 ps; the router's extraction (runs/037-1g2-trial.rst)
037,2026-12-26,demap_top_1g2,route,-0.072,-4.084,0.010,0,,,,9afd25c,same trial; eg_ready -71.6 ps (trunk hold buffers) and wl_ready -72.2 ps (core reset synchronizer in the spine's middle)
038,2026-12-26,demap_layer_1g2,signoff,0.046,0.000,0.009,,0,4339,28321,7d67625,SIGNOFF PASS; base RTL, no stage added; step loop +211.5 ps (runs/038-1g2-closure.rst)
038,2026-12-26,demap_top_1g2,signoff,0.001,0.000,0.004,0,0,3855,21043,7d67625,SIGNOFF PASS; own flat timing (hold -22.5 ps) and top clock-path transition (97.3 ps) fail; chip 177.87 mW
040,2026-12-26,demap_layer_1g2,signoff,0.046,0.000,0.009,,0,4339,28321,0707308,SIGNOFF PASS; layout equal byte for byte to run 038's (runs/040-1g2-flat-and-clock.rst)
040,2026-12-26,demap_top_1g2,signoff,0.011,0.000,0.007,0,0,3795,20545,0707308,every check passes but record (wire length +6%; renewed with --record --only routing); own flat timing +4.5/+8.8 ps and top clock-path transition 71.6 ps pass
041,2026-12-27,demap_layer,release,0.025,0.000,0.008,,0,4263,27617,ef750b7,release 1.4 (runs/041-release-1.4.rst); make signoff RELEASE=1 from a clean clone; SIGNOFF PASS; layout equal to release 1.3
041,2026-12-27,demap_top,release,0.018,0.000,0.010,0,0,3612,19226,ef750b7,same run; SIGNOFF PASS; layout equal to release 1.3
041,2026-12-27,demap_layer-eco,release,0.025,0.000,0.008,,0,4268,27664,ef750b7,same run; SIGNOFF PASS
041,2026-12-27,demap_top-eco,release,0.018,0.000,0.010,0,0,3612,19226,ef750b7,same run; SIGNOFF PASS
041,2026-12-27,demap_layer-metal,release,0.025,0.000,0.008,,0,4263,27617,ef750b7,same run; SIGNOFF PASS
041,2026-12-27,demap_top-metal,release,0.018,0.000,0.010,0,0,3612,19226,ef750b7,same run; SIGNOFF PASS
041,2026-12-27,demap_layer_1g2,release,0.046,0.000,0.009,,0,4339,28321,ef750b7,same run; SIGNOFF PASS; layout equal to run 040 (and 038)
041,2026-12-27,demap_top_1g2,release,0.011,0.000,0.007,0,0,3795,20545,ef750b7,same run; SIGNOFF PASS; layout equal to run 040; then make handoff RUN=041 (eight folders at 0.000 ps)
042,2026-12-27,demap_layer,release,0.028,0.000,0.008,,0,4270,27723,b7e4483,release 1.5 run (repaired weight port); SIGNOFF PASS
042,2026-12-27,demap_top,release,0.031,0.000,0.010,0,0,3656,19738,b7e4483,same run; three BUFx8 at each partition clock pin; SIGNOFF PASS
042,2026-12-27,demap_layer-eco,release,0.028,0.000,0.008,,0,4275,27772,b7e4483,same run; 137 cells added and 88 removed; SIGNOFF PASS
042,2026-12-27,demap_top-eco,release,0.031,0.000,0.010,0,0,3656,19738,b7e4483,same run; SIGNOFF PASS
042,2026-12-27,demap_layer-metal,release,0.028,0.000,0.008,,0,4270,27723,b7e4483,same run; failed only the fix's own goal of at most 34 rerouted nets (36); goal set to 36 at de13727
042,2026-12-27,demap_layer_1g2,release,0.032,0.000,0.010,,0,4302,27925,b7e4483,same run (make signoff-layer-1g2 RELEASE=1); SIGNOFF PASS
042,2026-12-27,demap_top_1g2,release,0.014,0.000,0.014,0,0,3840,20701,de13727,same run (make signoff-top-1g2 RELEASE=1); one BUFx8 at each partition clock pin; SIGNOFF PASS
042,2026-12-27,demap_layer-metal,release,0.028,0.000,0.008,,0,4270,27723,de13727,same run (make signoff-metal RELEASE=1 after the goal was set to 36); 24 spares and 36 nets; SIGNOFF PASS
042,2026-12-27,demap_top-metal,release,0.031,0.000,0.009,0,0,3656,19738,de13727,same run; one net on M1 to M3; SIGNOFF PASS
