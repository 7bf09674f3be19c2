run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_lanes4,2026-12-25,0c604cd,synth,0.045,0.000,-0.019,,,8313.5,64098,SOLVER_LANES 4; SS ideal clocks and no wires
synth_lanes2,2026-12-25,0c604cd,synth,0.020,0.000,-0.019,,,7867.8,60804,SOLVER_LANES 2; SS ideal clocks and no wires
place_01,2026-12-25,0c604cd,place,0.0138,0.000,-0.0200,0,,8954.3,63365,4 lanes; first full size; timing- and routability-driven; SS estimated wires; ideal clocks
place_02,2026-12-25,0c604cd,place,0.0138,0.000,-0.0200,0,,8954.3,63365,4 lanes; timing-driven only; same result 99 s faster
place_03a,2026-12-25,c42bfe2,place,0.0057,0.000,-0.0204,0,,,,2 lanes; first two-lane netlist (60801 cells); peak bin 65%
place_03,2026-12-25,5016e85,place,0.0101,0.000,-0.0198,0,,8544.2,60468,2 lanes; make check-floorplan from synthesis; working tree
place_04,2026-12-25,5016e85,place,-0.1997,-12.671,-0.0203,0,,8680.8,61806,2 lanes; plain global placement (52 s); timing-driven kept
ci_c4fac7c,2026-12-25,c4fac7c,place,0.0108,0.000,-0.0209,0,,,,clean clone through .ci/run (make test); 2 lanes; utilization 55.98% at floorplan; peak bin 61%
cts_01,2026-12-25,c4fac7c,cts,-0.0006,-0.001,-0.0004,,,,,scratch run on place_03a; two trees within 2.2 ps at SS; 1150 tree buffers; global route afterwards read -1.903 ns and detailed route did not converge in its first iterations
cts_02,2026-12-25,32f24a4,cts,-0.0016,-0.002,-0.0004,,,9134.7,66016,flow tree on place_03; SRAM clocks on the register tree; clk_axi root buffered to the clk_core mean; 4323 hold buffers
signoff_01_place,2026-12-25,b2477f1,place,0.0108,0.000,-0.0209,0,,,,first full pass; 4 threads; peak bin 61%
signoff_01_cts,2026-12-25,b2477f1,cts,-0.0010,-0.003,-0.0020,,,9124.4,66043,8 threads; trees 385.3 and 393.4 ps at SS
signoff_01_route,2026-12-25,b2477f1,route,0.0208,0.000,-0.0101,0,0,9146.2,66313,8 threads; global route 17.6% used; detailed route from 15907 violations to 0 in 34 min
signoff_01_eco,2026-12-25,b2477f1,eco,0.0202,0.000,0.0045,0,0,9226.5,67415,port buffers (41 in; 171 out) and 890 hold buffers; whole layout routed again
signoff_01,2026-12-25,b2477f1,signoff,0.0202,0.000,0.0045,0,0,9226.5,67415,SIGNOFF FAIL on ir (VDD 5.76%; VSS 6.55%); rtl (361 registers); record; 26 checks passed
signoff_02_place,2026-12-25,c2bde27,place,0.0013,0.000,-0.0220,0,,,,netlist of 34701f4 (60399 cells); peak bin 65%
signoff_02_route,2026-12-25,c2bde27,route,0.0117,0.000,-0.0064,0,0,9177.9,66595,8 threads
signoff_02_eco,2026-12-25,c2bde27,eco,-0.0186,-0.019,0.0048,0,0,9245.9,67528,one setup endpoint missed after the second routing; only rtl and equiv judged (both pair every register)
signoff_03a_route,2026-12-26,ffa5a96,route,-0.0427,-0.327,0.0068,0,10451,9201.5,65196,three pairs of 0.408 um M5 straps with wide via arrays; detailed route stalled at 10451 violations (6325 M3 shorts) and was stopped after 40 min
signoff_03_place,2026-12-26,13e9b53,place,-0.0131,-0.116,-0.0137,0,,,,clean clone; 62521 cells after synthesis; utilization 56.94%; peak bin 67%; ports buffered
signoff_03_cts,2026-12-26,13e9b53,cts,-0.0280,-0.103,0.0007,,,9160.9,64810,SRAM gates on the register tree; 1439 hold buffers (HB4xp67); trees 367.5 and 370.2 ps at SS
signoff_03_route,2026-12-26,13e9b53,route,-0.0072,-0.009,-0.0019,0,0,9201.5,65196,global route 19.2% used; detailed route 18895 to 0 violations in 46 min; 321 hold buffers
signoff_03_eco,2026-12-26,13e9b53,eco,-0.0002,-0.000,0.0021,0,0,9203.1,65212,4 endpoints; 17 cells; 627 nets; a DRT-1231 stop on a scan-enable net after which the router routed the whole layout again; 48 min
signoff_03,2026-12-26,13e9b53,signoff,-0.00015,-0.000,0.0021,0,0,9203.1,65212,SIGNOFF FAIL on slack (-0.15 ps; 1 endpoint) and electrical (37 pins at 333 ps slew); ir VDD 2.72% VSS 1.83%; rtl and ir otherwise only stale pending rows; 41.5 mW
signoff_04_place,2026-12-26,2f2a40e,place,-0.0131,-0.116,-0.0103,0,,,,release run; clean clone; 62521 cells after synthesis; utilization 56.94%; peak bin 67%; 10 min
signoff_04_cts,2026-12-26,2f2a40e,cts,-0.0280,-0.103,0.0007,,,9160.8,64809,1438 hold cells (HB4xp67); 6 root buffers on clk_axi with a gap of 0.2 ps; 10 min
signoff_04_route,2026-12-26,2f2a40e,route,0.0049,0.000,0.0017,0,0,9263.1,65793,global route 19.18% used; slew repaired to 85%; setup margin 12 ps and hold 11 ps; 860 hold cells; detailed route 19280 to 0 violations in 47 min; 61 min
signoff_04_eco,2026-12-26,2f2a40e,eco,0.0049,0.000,0.0017,0,0,9263.1,65793,0 endpoints and 0 slew or capacitance pins missed; nothing changed; 4 min
signoff_04,2026-12-26,2f2a40e,signoff,0.004915,0.000,0.001722,0,0,9263.1,65793,SIGNOFF PASS; 28 checks passed; ir VDD 2.73% VSS 1.83%; 41.5 mW; own checks pass
signoff_05_place,2026-12-26,a8ed7db,place,-0.0131,-0.116,-0.0103,0,,,,clean clone; same figures as signoff_04; 62521 cells after synthesis; utilization 56.94%; 11 min on eight cores beside signoff_06
signoff_05_cts,2026-12-26,a8ed7db,cts,-0.0280,-0.103,0.0007,,,9160.8,64809,same as signoff_04; 1438 hold cells; 10 min
signoff_05_route,2026-12-26,a8ed7db,route,0.0049,0.000,0.0017,0,0,9263.1,65793,same as signoff_04; 860 hold cells; 52 min
signoff_05_eco,2026-12-26,a8ed7db,eco,0.0219,0.000,0.0025,0,0,9263.5,65797,5 endpoints under 20 ps; 3 resized; 3 clock buffers on squarer registers; 1 hold cell; 392 nets; DRT-1231 stop then routed in a second session; 44 min
signoff_05,2026-12-26,a8ed7db,signoff,0.021855,0.000,0.002459,0,0,9263.5,65797,SIGNOFF PASS; 28 checks passed; ir VDD 2.73% VSS 1.83%; 41.5 mW; own checks pass; 2 h 40 min
signoff_06_place,2026-12-26,4dea02f,place,-0.0131,-0.116,-0.0103,0,,,,release 1.1 run; clean clone; same figures as signoff_04; 12 min on seven cores beside signoff_05
signoff_06_cts,2026-12-26,4dea02f,cts,-0.0021,-0.003,0.0001,,,9108.4,64306,gated branches balanced to the ungated registers: 51 buffers before 24 gates; 8 root buffers on clk_axi; 935 hold cells; 11 min
signoff_06_route,2026-12-26,4dea02f,route,0.0155,0.000,0.0037,0,0,9222.0,65402,global route 19.18% used; 1003 hold cells; detailed route 18941 to 0 violations in 48 min; one net of 28 loads at 338 ps slew after extraction; 60 min
signoff_06_eco,2026-12-26,4dea02f,eco,0.0263,0.000,0.0036,0,0,9222.6,65404,4 endpoints under 20 ps and 28 slew pins; 2 buffers; 4 resized; no clock buffer; 384 nets; DRT-1231 stop then routed in a second session; 50 min
signoff_06,2026-12-26,4dea02f,signoff,0.026327,0.000,0.003629,0,0,9222.6,65404,SIGNOFF PASS; 28 checks passed; ir VDD 2.73% VSS 1.85%; 41.6 mW; own checks pass; 3 h 4 min
cts_05_t3,2026-12-26,trial,cts,-0.0004,,0.0024,,,,63666,signoff_06 placement; own leaf gates and trunk; root balance at SS; 928 hold cells; clock estimate 3.65 mW
cts_05_t4,2026-12-26,trial,cts,-0.0000,,0.0024,,,8948.6,63213,t3 with small clusters merged and last level balanced; root balance at FF; 561 hold cells; clock estimate 3.52 mW
cts_05_t5,2026-12-26,trial,cts,-0.0024,-0.002,0.0041,,,8981.8,63542,t4 with chains in arrival order and root balance stopped at 12 ps; 879 hold cells; 8 on scan links
cts_05_t6,2026-12-26,1be0ff7,cts,-0.0000,,0.0024,,,8943.0,63158,flow as committed on the signoff_06 placement; 494 hold cells; 8 on scan links
cts_05_t7,2026-12-26,trial,cts,,,,,,8951.3,63220,signoff_07 placement; pixel input leaves one level up; 617 hold cells against 628; not in the flow
signoff_07_place,2026-12-26,1be0ff7,place,-0.0305,-0.077,-0.0112,0,,,,clean clone; settings copy gate; 62532 cells after synthesis; utilization 56.93%; 14 min
signoff_07_cts,2026-12-26,1be0ff7,cts,-0.0003,-0.000,0.0031,,,8952.6,63239,418 and 46 leaf drivers; 348 gate copies; 3 root buffers on clk_axi; 628 hold cells; 8 min
signoff_07_route,2026-12-26,1be0ff7,route,0.0163,0.000,-0.0011,0,0,8993.7,63628,309 hold cells added (937); detailed route 17583 to 0 violations; 47 min
signoff_07_eco,2026-12-26,1be0ff7,eco,0.0238,0.000,0.0065,0,0,8994.4,63631,4 endpoints under 20 ps and 15 slew pins; 4 cells; 135 nets in one attempt; 25 min
signoff_07,2026-12-26,1be0ff7,signoff,0.023777,0.000,0.006545,0,0,8994.4,63631,SIGNOFF PASS; 28 checks; 38.43 mW; clock 3.08 mW; ir VDD 2.49% VSS 1.76%; own scan shift stopped without a verdict (fixed in 072b3dc); 2 h 16 min
eco_02,2026-12-26,204e53d,eco,0.0243,0.000,0.0089,0,0,9013.6,63820,signoff_07 route database; hold aimed at 10 ps; 35 endpoints; 191 hold cells; 6101 nets in one attempt; 53 min
cts_05_t8,2026-12-26,trial,cts,-0.0007,-0.001,0.0008,,,8935.4,63006,signoff_07 placement; settings copy leaves one trunk level up; 388 hold cells against 628; 128 on crossings against 375
cts_05_t9,2026-12-26,2598409,cts,-0.0007,-0.001,0.0008,,,8935.4,63006,t8 with flow/cts.tcl as committed; same figures
cts_05_t9_route,2026-12-26,2598409,route,0.0066,0.000,0.0039,0,0,8979.2,63425,t9 tree routed at 8 threads; 296 hold cells added (684); detailed route 17431 to 0 violations; ECO found 23 endpoints and 176 cells and was stopped while routing
eco_03_round1,2026-12-27,204e53d,eco,0.0203,0.000,0.0093,0,0,8996.0,63581,t9 route database; one ECO round; 23 endpoints and 24 slew pins; 153 hold buffers; 5870 nets in one attempt; 33 min
eco_03_round2,2026-12-27,8f68fef,eco,0.0265,0.000,0.0107,0,0,9002.9,63649,second round on eco_03_round1; 1 endpoint; 4 hold buffers; 69 cells; 2806 nets in one attempt; 32 min
signoff_08_place,2026-12-27,8f68fef,place,-0.0305,-0.077,-0.0112,0,,,,clean clone; as signoff_07; 62532 cells after synthesis; utilization 56.93%; 13 min
signoff_08_cts,2026-12-27,8f68fef,cts,-0.0007,-0.001,0.0008,,,8935.4,63006,settings copies one trunk level early; 388 hold cells; as trial t9; 8 min
signoff_08_route,2026-12-27,8f68fef,route,0.0066,0.000,0.0039,0,0,8979.2,63425,296 hold cells added (684); detailed route 17431 to 0 violations; as trial t9; 46 min
signoff_08_eco1,2026-12-27,8f68fef,eco,0.0203,0.000,0.0093,0,0,8996.0,63581,round 1; 23 endpoints and 24 slew pins; 176 cells; 5870 nets in one attempt; as eco_03_round1; 37 min
signoff_08_eco2,2026-12-27,8f68fef,eco,0.0265,0.000,0.0107,0,0,9002.9,63649,round 2; 1 endpoint; 69 cells; 2806 nets in one attempt; 905 hold cells in all; as eco_03_round2; 37 min
signoff_08,2026-12-27,8f68fef,signoff,0.026521,0.000,0.010082,0,0,9002.9,63649,release 1.2; SIGNOFF PASS; 28 checks; 38.64 mW; clock 3.27 mW; ir VDD 2.50% VSS 1.77%; 202 hold cells on scan links (target 100 missed); all own checks pass; 3 h 13 min
signoff_09_place,2026-12-27,a35fdac,place,-0.0130,-0.023,-0.0132,0,,,,clean clone; repaired RTL; 62953 cells after synthesis; utilization 57.10%; 7 min
signoff_09_cts,2026-12-27,a35fdac,cts,0.0025,0.000,-0.0001,,,8998.4,63647,500 hold cells; 4 min
signoff_09_route,2026-12-27,a35fdac,route,0.0065,0.000,0.0008,0,0,9054.0,64161,425 hold cells added (925); 21 min
signoff_09_eco1,2026-12-27,a35fdac,eco,0.0227,0.000,0.0092,0,0,9070.4,64317,round 1; 29 endpoints and 28 slew pins; 160 cells; 5756 nets in one attempt; 13 min
signoff_09_eco2,2026-12-27,a35fdac,eco,0.0237,0.000,0.0114,0,0,9074.1,64353,round 2; 2 endpoints; 36 cells; 1750 nets in one attempt; 11 min
signoff_09,2026-12-27,a35fdac,signoff,0.023672,0.000,0.011228,0,0,9074.1,64353,SIGNOFF FAIL; 26 checks; crossings (resets unlisted in shift mode) and electrical (17 SE pins of one scan_en net at up to 334 ps against 320 ps); 1115 hold cells; 1 h 24 min
eco_04_round3,2026-12-27,a35fdac,eco,0.0235,0.000,0.0119,0,0,9075.1,64360,trial third round on signoff_09 6_eco; 27 slew pins; 7 cells; 426 nets in one attempt; no slew miss on its own extraction; 11 min
signoff_10_place,2026-12-27,5e3dadb,place,-0.0130,-0.023,-0.0132,0,,,,clean clone; as signoff_09; 62953 cells after synthesis; utilization 57.10%; 7 min
signoff_10_cts,2026-12-27,5e3dadb,cts,0.0025,0.000,-0.0001,,,8998.4,63647,as signoff_09; 500 hold cells; 3 min
signoff_10_route,2026-12-27,5e3dadb,route,0.0065,0.000,0.0008,0,0,9054.0,64161,as signoff_09; 925 hold cells; 19 min
signoff_10_eco1,2026-12-27,5e3dadb,eco,0.0227,0.000,0.0092,0,0,9070.4,64317,round 1 as signoff_09; 12 min
signoff_10_eco2,2026-12-27,5e3dadb,eco,0.0237,0.000,0.0114,0,0,9074.1,64353,round 2 as signoff_09; 11 min
signoff_10_eco3,2026-12-27,5e3dadb,eco,0.0235,0.000,0.0119,0,0,9075.1,64360,round 3 as eco_04_round3; 27 slew pins; 7 cells; 426 nets; 9 min
signoff_10,2026-12-27,5e3dadb,signoff,0.023538,0.000,0.011331,0,0,9075.1,64360,SIGNOFF PASS; 28 checks; 38.62 mW; clock 3.24 mW; ir VDD 2.53% VSS 1.80%; 1121 hold cells (204 on scan links); own checks pass but utilization 57.10% (listed); 1 h 26 min
signoff_10_check,2026-12-27,56e1424,signoff,0.023538,0.000,0.011331,0,0,9075.1,64360,signoff run on the signoff_10 build from the landing commit; SIGNOFF PASS; 29 checks with record (19 figures within 2%); 19 min
tree_copy_base,2026-12-27,dee71f5,route,0.0113,0.000,,0,,,,hold trial on the signoff_10 placement as it was: 500 hold cells at the tree stage (286 between the clocks); 925 after the route stage's repair (493 between the clocks; 88 on scan links); global route only
tree_copy_buffers,2026-12-27,9498ec5,route,0.0050,0.000,,0,,,,hold trial on the signoff_10 placement: settings copy leaves on trunk buffers of their own; 417 hold cells at the tree stage (52 between the clocks); 669 after the route stage's repair (67 between the clocks; 91 on scan links; pixel inputs 123 to 227); global route only
place_q,2026-12-27,2feb25d,place,-0.0288,-0.270,-0.0130,0,,8802.6,,fetch queue; waiting solver row; sum sets; 63327 cells after synthesis; 57.32% at the floorplan; worst path solver write to state-bank enable through the converter grant
cts_q_old_tree,2026-12-27,2feb25d,cts,-0.0005,-0.0005,0.0000,,,9044.5,63859,same RTL with the tree stage of signoff_10; clk_axi 0.6 ps early at FF; 506 hold cells
route_q_old_tree,2026-12-27,2feb25d,route,-0.0022,-0.0022,0.0016,0,,9090.9,64297,same; 858 hold cells after the route stage's repair; routed SS setup -2.2 ps; no ECO
signoff_11_cts,2026-12-27,895b68c,cts,0.0008,0.000,0.0037,,,,,settings-copy leaves on trunk buffers of their own; 404 hold cells; clk_axi 3.3 ps early at FF and 19.4 ps behind at SS
signoff_11_route,2026-12-27,895b68c,route,0.0277,0.000,0.0048,0,0,9066.3,64031,610 hold cells after the route stage's repair (858 with the earlier tree stage on the same RTL)
signoff_11,2026-12-27,895b68c,signoff,0.0276,0.000,0.006912,0,0,9087.0,64223,SIGNOFF FAIL: clocks port_skew/func/SS/clk_core 54.3 ps against 47.6 (chains ending on early settings-copy registers); hold at FF +6.9 ps on pi_data[88] where the ECO read +10.9; 798 hold cells (184 on scan links); 38.69 mW
signoff_12_cts,2026-12-27,83aa85f,cts,0.0008,0.000,0.0037,,,,,409 hold cells; chains 1 to 5 end on other registers than the settings copies
signoff_12_route,2026-12-27,83aa85f,route,0.0210,0.000,0.0026,0,0,9081.4,64177,751 hold cells after the route stage's repair
signoff_12_eco1,2026-12-27,83aa85f,eco,0.0283,0.000,0.0112,0,0,,64448,121 endpoints (pixel-input hold against sign-off's budgets) and 63 slew pins; 272 cells; 6528 nets; 13 min; rounds 2 and 3 changed nothing
signoff_12,2026-12-27,83aa85f,signoff,0.028252,0.000,0.011199,0,0,9110.1,64448,SIGNOFF PASS; 27 checks; 38.71 mW; clock 3.33 mW; ir VDD 2.46% VSS 1.79%; 1018 hold cells (164 on scan links; 191 between the clocks); own checks pass but utilization 57.32% (listed); 1 h 17 min
signoff_12_check,2026-12-28,6f8203b,signoff,0.028252,0.000,0.011199,0,0,9110.1,64448,signoff run on the signoff_12 build from 6f8203b; SIGNOFF PASS; 28 checks with record (19 figures within 2%); 26 min
signoff_13_route,2026-12-28,802815f,route,0.0320,0.000,-0.0019,0,0,9103.2,64516,route stage's repair; SS setup and FF hold of the routed extraction
signoff_13_eco1,2026-12-28,802815f,eco,0.0325,0.000,0.0094,0,0,9121.2,64689,29 endpoints and 20 slew pins; 173 cells; 6063 nets; rounds 2 and 3 changed 44 and 13 cells and left 10 slew pins
signoff_13,2026-12-28,802815f,signoff,0.032825,0.000,0.011502,0,0,9127.0,64746,SIGNOFF FAIL: crossings (clk_axi chain ends on u_rst_axi.sync_first) and electrical (9 pins over 320 ps slew at SS on the solver's scan-enable net; 373 ps worst); 38.73 mW; 1 h 27 min
signoff_14_cts,2026-12-28,291fae3,cts,0.0008,0.000,0.0044,,,,,515 hold cells; clk_axi 13.9 ps early at FF after three root buffers
signoff_14_route,2026-12-28,291fae3,route,0.0345,0.000,0.0000,0,0,9103.2,64516,910 hold cells after the route stage's repair
signoff_14_eco1,2026-12-28,291fae3,eco,0.0347,0.000,0.0098,0,0,9119.8,64676,23 endpoints and 34 slew pins; two slew repeaters; 160 cells; 6059 nets; rounds 2 and 3 changed 54 and 23 cells
signoff_14,2026-12-28,291fae3,signoff,0.033665,0.000,0.011243,0,0,9127.7,64753,SIGNOFF PASS; 27 checks; 38.73 mW; clock 3.34 mW; ir VDD 2.48% VSS 1.80%; 1144 hold cells (232 on scan links; 284 between the clocks); own checks pass but utilization 57.34% (listed); 1 h 29 min
signoff_14_check,2026-12-28,7df0035,signoff,0.033665,0.000,0.011243,0,0,9127.7,64753,signoff run on the signoff_14 build from 7df0035; SIGNOFF PASS; 28 checks with record (19 figures within 2%); 27 min
