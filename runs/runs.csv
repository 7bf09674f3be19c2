run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_lanes4,2026-12-25,0c604cd,synth,0.045,0.000,-0.019,,,8313.5,64098,SOLVER_LANES 4; SS ideal clocks and no wires
synth_lanes2,2026-12-25,0c604cd,synth,0.020,0.000,-0.019,,,7867.8,60804,SOLVER_LANES 2; SS ideal clocks and no wires
