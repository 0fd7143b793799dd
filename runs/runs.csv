run,level,stage,cells,setup_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,change,record
001,ormara_slice,global placement,16751,65.1,0.0,2.5,119,n/a,3440.5,first netlist; outline 116.00 x 116.91 um; partial blockages at the channel mouths,001_slice_place.rst
002,ormara_slice,global placement,21654,66.0,0.0,6.2,13,n/a,4383.2,RTL grown; outline 116.00 x 131.22 um; partial blockages at the channel mouths,001_slice_place.rst
003,ormara_slice,global placement,21654,70.3,0.0,5.2,10,n/a,4373.7,soft blockages at the channel mouths,001_slice_place.rst
004,ormara_slice,global placement,22343,56.9,0.0,-2.0,4,n/a,4458.3,RTL grown; outline 116.00 x 132.84 um; colour-table macro on D1,004_slice_place.rst
005,ormara_slice,global placement,22343,67.7,0.0,-4.3,2,n/a,4463.7,colour-table macro at the west end of the band,004_slice_place.rst
006,ormara_mc,global placement,15972,-159.5,-555.7,8.9,238,n/a,4083.4,first top floorplan; die 653.6 x 326.8 um on the early slice abstract,006_top_place.rst
007,ormara_slice,global placement,22288,66.7,0.0,-0.3,5,n/a,4484.4,outline 128.15 x 120.15 um (w = h + 8); channels 10.08/16.15/16.15,007_slice_place.rst
008,ormara_slice,global placement,22288,82.0,0.0,0.2,106,n/a,4478.8,memory inputs at 70% outside; trial route on a legalized copy,007_slice_place.rst
009,ormara_slice,global placement,22288,67.1,0.0,-6.5,43,n/a,4447.2,SRAM row flipped (read data at the channel tops); channel tops blocked,007_slice_place.rst
010,ormara_mc,global placement,16095,108.4,0.0,7.4,59,n/a,4091.0,die 602.6 x 301.3 um with 20/40 um strips; host pins over 50 um,010_top_place.rst
011,ormara_mc,global placement,16095,91.0,0.0,9.8,18,n/a,4087.7,host pins within the centre channel on M3/M5/M7; trial route legalized,010_top_place.rst
012,ormara_mc,global placement,16095,-46.0,-1400.1,7.2,8,n/a,4090.1,placement density 0.3; abstract of run 009,010_top_place.rst
013,ormara_mc,global placement,16095,-11.1,-11.1,10.8,3,n/a,4090.4,soft blockage where the host wires turn into the spine,010_top_place.rst
014,ormara_mc,global placement,16095,102.1,0.0,10.5,1,n/a,4086.9,slice abstract at three corners; fast view for hold,010_top_place.rst
015,ormara_slice,global route,22288,54.0,0.0,10.1,61,n/a,5090.8,clock tree of SLVT buffers (insertion 242.1 ps and skew 58.3 ps at global route),015_slice_groute.rst
016,ormara_slice,detailed route,22288,93.6,0.0,9.9,61,0,5077.5,hold repaired after routing on extracted wires (1250 buffers); sign-off figures at SS and FF; overflow of the global route,016_slice_route.rst
017,ormara_slice,sign-off,22288,93.6,0.0,9.9,61,0,5077.5,third sign-off run with the buffer's flag arrays listed as moved registers: SIGNOFF PASS,016_slice_route.rst
018,ormara_mc,detailed route,36541,114.5,0.0,12.8,16,0,5715.0,routed slice views; trunk and H-tree by script; gated trees first; window balance by one buffer; cells without taps and fill,018_top_route.rst
019,ormara_mc,sign-off,36541,114.2,0.0,12.3,16,0,5715.0,first whole sign-off of the top: failed on the VSS drop (1.84%) and the missing record row,019_top_signoff.rst
020,ormara_mc,sign-off,36541,113.7,0.0,12.3,16,0,5353.5,M9 straps on the bump columns and bumps fed over their pads: SIGNOFF PASS at both levels (slice rerun with the new bench cases),020_top_signoff.rst
021,ormara_slice,detailed route,26770,77.2,0.0,13.9,55,0,4661.6,scan chains re-ordered by clock leaf; hold repaired on known wires with HB2 to HB4 cells; 1076 hold buffers against 6857,021_hold_repair.rst
021,ormara_mc,detailed route,32427,124.8,0.0,12.4,53,0,5072.4,the same hold repair at the top; 1461 hold buffers against 6297,021_hold_repair.rst
022,ormara_slice,sign-off,26770,84.6,0.0,13.8,55,0,4661.6,whole sign-off with the power-virus workload: SIGNOFF PASS,022_signoff.rst
022,ormara_mc,sign-off,32427,128.7,0.0,11.7,53,0,5072.4,whole sign-off after the slice's run 022: SIGNOFF PASS (a first run before the slice's failed the levels check),022_signoff.rst
023,ormara_slice,sign-off,26501,89.3,0.0,13.3,64,0,4613.6,M5 straps every 2.7 um and large clock buffers spread along the rails; release 1.0: SIGNOFF PASS,023_release.rst
023,ormara_mc,sign-off,32890,37.9,0.0,12.2,11,0,5102.5,netlist rebuilt from the current sources; M5 straps every 2.7 um; M8 and M9 straps 1.5 um at 5 um; routed setup margin 40 ps; release 1.0: SIGNOFF PASS,023_release.rst
024,ormara_slice,power and drop,26501,89.3,0.0,13.3,64,0,4613.6,release 1.0 layouts; power over the virus window: 19.04 -> 21.28 mW; drop 0.158 -> 0.164%,024_power_window.rst
024,ormara_mc,power and drop,32890,37.9,0.0,12.2,11,0,5102.5,release 1.0 layouts; power over the virus window: 159.36 -> 176.85 mW; drop 1.050 -> 1.173%; IR sum 1.507 -> 1.671% and flat block 0.539 -> 0.587% at 1.25x,024_power_window.rst
025,ormara_slice,sign-off,26501,89.3,0.0,13.3,64,0,4613.6,release 1.1: release 1.0 layouts rebuilt unchanged; power over the virus window 20.64 mW; SIGNOFF PASS,025_release_1_1.rst
025,ormara_mc,sign-off,32890,37.9,0.0,12.2,11,0,5102.5,release 1.1: power over the virus window 177.68 mW with fills and write-backs at their bounds; SIGNOFF PASS,025_release_1_1.rst
026,ormara_slice,sign-off,26501,89.3,0.0,13.3,64,0,4613.6,release 1.2: slice rebuilt unchanged (GDS content equal to release 1.1); power over the virus window 20.64 mW; SIGNOFF PASS,026_release_1_2.rst
026,ormara_mc,sign-off,23587,68.0,0.0,12.6,34,0,4466.7,release 1.2: top recovered from 32890 to 23587 placed instances (no crosstalk cures; global placement adds no cells); power 177.68 -> 176.82 mW (top's own 12.57 -> 11.71); SIGNOFF PASS,026_release_1_2.rst
027,ormara_slice,sign-off,28053,115.6,0.0,12.9,87,0,4733.6,release 1.3: routed repair under the crosstalk bound on the sign-off's extraction (setup; hold off the ports); crosstalk window bound -4.2 / -17.3 ps listed; power 20.78 mW; SIGNOFF PASS,027_release_1_3.rst
027,ormara_mc,sign-off,23980,66.0,0.0,12.5,22,0,4514.2,release 1.3: host wires at double spacing; port buffers kept through hold repair; soft blockage east of the host channel; setup under the crosstalk bound by sizing; crosstalk window bound +4.0 / -21.9 ps; power 178.19 mW; SIGNOFF PASS,027_release_1_3.rst
028,ormara_slice,glitch check,28053,115.6,0.0,12.9,87,0,4733.6,glitch check on release 1.3's layouts: clock nets 0.91 of their noise margin at worst; 31 clock-gate enables (1.50) and 2 SRAM chip enables (2.10) over it and listed; layout unchanged,028_glitch.rst
028,ormara_mc,glitch check,23980,66.0,0.0,12.5,22,0,4514.2,glitch check on release 1.3's layouts: clock nets 0.61 of their noise margin at worst; test_mode into the reset bypass (1.09) and a scan_en branch (1.12) over it and listed; flat block as the slice and top; layout unchanged,028_glitch.rst
029,ormara_slice,trial route,27455,58.3,0.0,13.6,117,n/a,n/a,trial not released: enable gates pulled beside their clock gates and SRAMs after the tree (ENABLE_PULL_DISTANCE = 10; 60 gates); glitch misses 33 -> 6 (clock-gate enables 31 -> 4); sign-off slack steps only,029_trial_enable_pull.rst
030,ormara_slice,sign-off,28075,56.1,0.0,12.9,87,0,4758.6,release 1.4: far enables fed through BUFx6f repeaters at most 27 um apart with their drivers sized up; port hold and a second hold pass under the crosstalk bound; crosstalk window bound +7.7 / +3.3 ps; no glitch victim; power 20.80 mW; SIGNOFF PASS,030_release_1_4.rst
030,ormara_mc,sign-off,25642,51.0,0.0,9.9,2,0,4588.0,release 1.4: 150 ps kept at the slice inputs; request broadcast and host outputs driven harder and spaced; repeaters on long test and reset branches; hold under the crosstalk bound on ports and own paths; window bound -34.6 / +6.6 ps listed; one glitch victim listed; power 178.71 mW; SIGNOFF PASS,030_release_1_4.rst
031,ormara_slice,sign-off,28075,56.1,0.0,12.9,87,0,4758.6,release 1.5: slice built again from release 1.4's inputs with its figures; crosstalk window bound +7.7 / +3.3 ps; no glitch victim; power 20.80 mW; SIGNOFF PASS,031_release_1_5.rst
031,ormara_mc,sign-off,25123,51.0,0.0,10.5,8,0,4572.8,release 1.5: ring read data and error held through a core reset; top laid out anew from synthesis with release 1.4's settings; window bound +8.7 / +6.2 ps at the top and flat hold -2.3 ps listed; no glitch victim; power 178.39 mW; SIGNOFF PASS,031_release_1_5.rst
