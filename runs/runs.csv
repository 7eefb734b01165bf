run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,record
qr_slice_first_placement,qr_slice,global_place,a41ab3a,0.007,0.000,0.028,,,73950,10047,runs/qr_slice_first_placement.rst
qr_slice_first_placement,qr_slice,detail_place,a41ab3a,0.054,0.000,0.034,0,,72899,10033,runs/qr_slice_first_placement.rst
strip_outline_and_placement,qr_slice,detail_place,48054f2,0.0615,0.000,0.0102,0,,49519,7847,runs/strip_outline_and_placement.rst
strip_outline_and_placement,vector_partition,global_place,48054f2,0.0599,0.000,-0.0016,,,41080,6774,runs/strip_outline_and_placement.rst
strip_outline_and_placement,vector_partition,detail_place,48054f2,0.0517,0.000,-0.0017,0,,41098,6775,runs/strip_outline_and_placement.rst
strip_outline_and_placement,bfw_top,global_place,00d494f,0.1012,0.000,0.0075,,,11499,2082,runs/strip_outline_and_placement.rst
strip_outline_and_placement,bfw_top,detail_place,00d494f,0.1001,0.000,0.0083,0,,11330,2076,runs/strip_outline_and_placement.rst
