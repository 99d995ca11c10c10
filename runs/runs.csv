run,date,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,notes
s1-lanes,2026-12-23,118606f,synthesis,4,-1.156,,,,,652334,40118,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,5,-1.435,,,,,731760,45906,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,6,-1.172,,,,,807931,51472,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,7,-1.188,,,,,881959,57159,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,8,-1.189,,,,,954828,62811,first synthesis; ideal clocks
