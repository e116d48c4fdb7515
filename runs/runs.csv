level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
lsq_slice,place,29.1,0.0,-21.2,19,,9961.1,71158,uncommitted
