run,level,stage,cells,setup_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,change,record
001,ormara_slice,global placement,16751,65.1,0.0,2.5,119,n/a,3440.5,first netlist; outline 116.00 x 116.91 um; partial blockages at the channel mouths,001_slice_place.rst
002,ormara_slice,global placement,21654,66.0,0.0,6.2,13,n/a,4383.2,RTL grown; outline 116.00 x 131.22 um; partial blockages at the channel mouths,001_slice_place.rst
003,ormara_slice,global placement,21654,70.3,0.0,5.2,10,n/a,4373.7,soft blockages at the channel mouths,001_slice_place.rst
