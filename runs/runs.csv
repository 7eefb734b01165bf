run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,record
qr_slice_first_placement,qr_slice,global_place,a41ab3a,0.007,0.000,0.028,,,73950,10047,runs/qr_slice_first_placement.rst
qr_slice_first_placement,qr_slice,detail_place,a41ab3a,0.054,0.000,0.034,0,,72899,10033,runs/qr_slice_first_placement.rst
