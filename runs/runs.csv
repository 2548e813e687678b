run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
equivalence_unknowns,2026-12-20,2e5a454,global placement,,,,0.099,,
first_placement,2026-12-20,104936d,detailed placement,55.4,0.0,20.8,0.099,,16763
ci_6537a34,2026-12-20,6537a34,detailed placement,31.4,0.0,19.8,0.099,,16924
