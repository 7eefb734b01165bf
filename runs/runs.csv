run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,record
