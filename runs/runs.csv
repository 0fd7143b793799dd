run,level,stage,cells,setup_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,change,record
001,ormara_slice,global placement,16751,65.1,0.0,2.5,119,n/a,3440.5,first netlist; outline 116.00 x 116.91 um; partial blockages at the channel mouths,001_slice_place.rst
002,ormara_slice,global placement,21654,66.0,0.0,6.2,13,n/a,4383.2,RTL grown; outline 116.00 x 131.22 um; partial blockages at the channel mouths,001_slice_place.rst
003,ormara_slice,global placement,21654,70.3,0.0,5.2,10,n/a,4373.7,soft blockages at the channel mouths,001_slice_place.rst
004,ormara_slice,global placement,22343,56.9,0.0,-2.0,4,n/a,4458.3,RTL grown; outline 116.00 x 132.84 um; colour-table macro on D1,004_slice_place.rst
005,ormara_slice,global placement,22343,67.7,0.0,-4.3,2,n/a,4463.7,colour-table macro at the west end of the band,004_slice_place.rst
006,ormara_mc,global placement,15972,-159.5,-555.7,8.9,238,n/a,4083.4,first top floorplan; die 653.6 x 326.8 um on the early slice abstract,006_top_place.rst
