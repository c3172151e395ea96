run,level,stage,mode,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
001,ide_lane,synthesis,,,,,,,5748,47349 cells and 10 register files; outline 179.712 x 89.856 um
002,ide_lane,placement,capture,-12.318,-25.347,0.010,0.100,,6092,scan_en left unbuffered under func case analysis
002,ide_lane,placement,capture,-0.166,-6.337,0.001,,,,scan_en through a chain of 15 buffers
002,ide_lane,placement,func,-0.006,-0.043,0.012,0.099,,5806,straps free in placement and trees built by gain
003,surigao_ide,synthesis,,,,,,,10320,79072 cells with the lanes as black boxes
004,ide_lane,placement,func,-0.006,-0.043,0.012,0.099,,5806,CI flow; every mode within 6 ps of closing
005,ide_lane,placement,func,-0.006,-0.043,0.012,0.099,,5806,CI on a clean clone of 2a16c81; 16 min 39 s; repeats 004
005,surigao_ide,synthesis,,,,,,,10314,79172 cells with the tag combiner shrunk; about 60400 logic cells
005,ide_lane,synthesis,,,,,,,8940,ROUND_UNITS 2: 60226 cells against 46013 with one unit
006,ide_lane,placement,func,-0.006,-0.043,0.012,0.099,,5806,CI on a clean clone of 78e59a7; 15 min 14 s; mutants 27 of 30 and 18 of 20
007,ide_lane,global route,func,-0.042,-1.705,0.005,0,,,flow estimates; 2944 hold buffers
007,ide_lane,detailed route,func,-0.017,-0.218,-0.007,0,0,6183,signoff on 24a8cbd; ir 3.74%; shift -0.305 from core_clk-timed spine inputs
008,ide_lane,detailed route,func,0.000,0.000,0.003,0,0,6250,make route-lane on 833a694; signoff 22 passed; shift -0.203 from core_rst_n; ir 0.77%
009,surigao_ide,synthesis,,,,,,,7930,54880 cells; 47808 logic (size check passes at 54000); after the top reduction
010,ide_lane,detailed route,func,0.018,0.000,0.006,0,0,6253,make route-lane on 9e9ab57; signoff 23 passed; ir 0.47%; shift -0.213 met with the later SDC
011,ide_lane,detailed route,shift,,,,,,,shift IR of run 010 layout by slot; worst 0.66% VDD in slot 0 at 1.25 x 26.5 mW against 0.75
012,surigao_ide,placement,func,-1.030,-1579.691,-0.005,,,10762.5,make place-top on 15470d3 before the restructuring; worst on the management port budget; core clock -0.942
012,surigao_ide,placement,shift,-3.024,-2969.284,0.005,,,10762.5,15470d3; released to the outputs; read without the constraint check (403 endpoints untimed)
012,surigao_ide,placement,capture,-1.613,-1302.660,-0.005,,,10762.5,15470d3; released to the register port
012,surigao_ide,placement,func,-1.063,-662.840,-0.005,,,11524.5,make place-top on a1332e0; worst on the management port budget; core clock -0.742 through epoch control
012,surigao_ide,placement,shift,-2.327,-551.552,0.005,,,11524.5,a1332e0; released to scan_out; read without the constraint check (275 endpoints untimed)
012,surigao_ide,placement,capture,-1.063,-492.244,-0.005,,,11524.5,a1332e0; core clock -0.712
014,ide_lane,detailed route,func,0.023,0.000,-0.008,0,0,,make route-lane on 2c2c195; signoff timing group; setup is the worst of all modes; port skew 22.3 ps and clock-pin slew 27.8 ps pass; hold misses at one register-file input
014,ide_lane,detailed route,func,0.024,0.000,0.006,0,0,6250,routed repair of 2d1912a adds 16 hold buffers; signoff timing group passes slack and clocks; every mode 0.020 setup
013,surigao_ide,trees,func,-0.634,-831.809,-0.340,,,,trial on 1be6dae; tree skew 1.2 ns; hold repair stopped at 17803 buffers (RSZ-0060)
016,surigao_ide,placement,func,-0.520,-389.024,,,,,make on 72447ad; 13923 repeaters; 8881 scan flops
016,surigao_ide,trees,func,-0.717,-1105.845,-0.305,,,,skew 896 ps; hold not repaired; global route stopped with overflow after 11 extra passes
015,ide_lane,detailed route,capture,0.007,0.000,0.007,0,0,6239,make route-lane on 7f7270f; signoff on e9ccfe4: SIGNOFF PASS (27 passed); ir 0.47%; power 85.0 mW; func setup 0.027
017,surigao_ide,clock trees,func,-0.641,-774.226,-0.026,,,14437.8,cts.tcl with cts_top.tcl on the stitched database of 8f197f0; one corner a session on the placement estimate; 17378 hold buffers (8.8%); hold misses only on lane-to-top paths under the lane views' ideal clocks; skew 98.1 ps at SS with lanes
017,surigao_ide,clock trees,func,-0.567,-538.834,0.012,,,13972.7,same scripts with lane views written from propagated clocks; 10966 hold buffers (5.7%); skew 87.2 ps at SS with lanes
018,surigao_ide,placement,func,-0.187,-74.667,-0.328,,,,make place-top on 6e18bab; 12803 repeaters in 2216 nets; shift -2.254 and capture -3.527 on the scan ports; 538 endpoints below -50 ps against 2462 on run 016
022,surigao_ide,placement,func,-0.695,-483.835,-0.328,,,,make on fb3ae86 with lane views from propagated clocks and the lane clock pins 317 ps early; epoch control in the spine
022,surigao_ide,placement,func,-0.335,-431.787,-0.328,,,,epoch control in a 32.6 um west column; capture -2.295 on the scan_en buffer chain; shift report stops on 3682 untimed endpoints
022,surigao_ide,placement,func,-0.318,-333.346,,,,,78779cc; epoch control's registers that feed only the tag combiner in the east column
022,surigao_ide,global route,func,,,,1020889,,,one overflow pass on that placement; M6 87% used; 1340 to 1460 nets across each lane column
022,surigao_ide,clock trees,func,-0.453,-349.492,-0.004,1206188,,14447.9,tree stage on 07cc2d8 (RTL before 018); 12444 hold buffers (6.3%); overflow from one global-route pass
019,both,testbench,,,,,,,,make bench on b8b2909: coverage 100% of lines and branches at both levels with five exclusions; mutants top 86.7% and 85%; lane 90% and 90%; 16 min
020,surigao_ide,synthesis,,,,,,,,d61e1e7: bank data across the spine in two 64-bit beats and H in four 32-bit beats; key expander nets across a lane column from 280 to 122; 58544 cells; key load 93 cycles
021,surigao_ide,placement,capture,-2.254,-469.0,,,,,scan_en tree of 682 buffers on five levels: scan_en paths +1.240; the rest on lane scan pins under func-only lane views
023,surigao_ide,synthesis,,,,,,,9264.5,09c9996: text and ingress counter fields across the spine in two beats at no latency; front nets into columns 0 to 3 from 867/738/548/324 to 549/484/373/213; 65359 cells
025,surigao_ide,placement,func,-0.204,-55.676,-0.321,631846,,,8215957 with runs 018 020 021 022 023; overflow from one global-route pass; 862 to 1156 nets across a lane column; shift and capture -2.255 on lane scan pins
025,surigao_ide,clock trees,func,-0.577,-115.540,-0.001,,,14394.8,12422 hold buffers (6.4%); worst on stitched SI pins timed in func and scan_out[128]
025,surigao_ide,global route,func,,,,,,,029be4d; stopped at extra pass 18 of 50 after 70 min; on the placement 20 passes in 80 min without ending
026,surigao_ide,placement,func,-0.214,-116.597,,501171,,,79dcc52: trunks on the reserved stripes only (948 of 1627 long nets); trunks ran both ways from a driver (fault); overflow from one global-route pass
026,surigao_ide,clock trees,func,-0.540,-203.680,-0.002,,,,79dcc52 with the two-way trunk fault; 12471 hold buffers
026,surigao_ide,placement,func,-0.250,-27.934,,32850,,,0fbe028: routing strips of 30 rows along the south and north edges; 1478 of 1625 long nets as trunks; overflow after ten passes on the placement (26277 on M7 over the lanes)
026,surigao_ide,clock trees,func,-0.373,-124.659,0.004,,,,0fbe028; 12732 hold buffers
026,surigao_ide,global route,func,,,,58499,,,efc9346: grt.tcl ten passes in 14.5 min (44454 on M7 over the lanes where FastRoute keeps a third of the tracks)
026,surigao_ide,detailed route test,,,,,,3921,,0fbe028 placement without trees; five iterations in 62 min on 6 threads: 36170 9606 8207 4469 3921; 3617 left in the spine
026,surigao_ide,global route,func,-1.401,-657.102,-0.058,58499,,,718ff30: stage ends at the global route (16.5 min); guides read back in another session give -0.388 on a lane hash trunk in a routing strip
026,surigao_ide,detailed route,,,,,,20748,,718ff30 tree database: iteration 0 60087 in 28 min and iteration 1 20748 in 31 min on 8 threads; stopped for time, no routed database
027,surigao_ide,detailed route,,,,,,44975,,521176f route.tcl with 30 passes on the 718ff30 global route; stopped at 90% of pass 0 after 25 min since 30 passes would outrun the working time
027,surigao_ide,detailed route,,,,,,9258,,521176f passes 0 to 5 on 12 threads in 125 min: 60087 20748 17914 10954 9896 9258; 6442 in the spine and 5042 west of x = 100 um
027,surigao_ide,repair stage,func,-1.688,-783.132,-0.048,,,,588c0bd eco.tcl on routed parasitics: -1.694 ns before sizing (3990 endpoints); 267 test-clock delay buffers and 3144 hold buffers; stopped in the incremental global route after 15 min; not in the final database
027,surigao_ide,final,func,,,,,9258,,588c0bd 6_final from the detailed route; check-targets-top core_clk skew 131.8 ps SS 96.0 FF; stagger groups 220 to 277 ps SS; hold buffers 6.2%; SLVT 0%; 160 chains traced; four-state PASS
028,surigao_ide,placement,func,-0.226,-25.996,,,,,74eb53b: column registers at half density (2212 placed 0.82 um from their pins on average); 1477 of 1623 long nets as trunks; M8 and M9 mesh of nine pairs to each bump pitch
028,surigao_ide,clock trees,func,-0.347,-47.180,-0.011,,,,f102a45: tile edge along the spine's middle (groups 2527 2922 1885 1912 flops; at most 366 a chain); tree nets named apart from their buffers
028,surigao_ide,global route,func,-1.059,-237.090,-0.068,241434,,,f102a45: 3817 trunk nets on M4 to M7; 112810 overflow on M4 and 59680 on M6 where the routing strips' trunks lost M2 (M4 and M6 at 95 to 100% of their strip tracks); 13.5 min
028,surigao_ide,global route,func,-1.274,-584.932,-0.077,60989,,,same clock-tree database with the trunk nets left on M2 to M7 (study); 17 min on 4 threads
028,surigao_ide,global route,func,-0.991,-428.586,-0.045,88623,,,same clock-tree database with only the trunks over the lanes on M4 to M7 (study)
028,surigao_ide,detailed route,,,,,,62854,,f102a45 global route with every trunk on M4 to M7; stopped 15 min into pass 0 at 30% done (12 threads)
028,ide_lane,sign-off,,0.007,,0.007,,,6239.4,f406b29: SIGNOFF PASS with 28 checks passed on the lane of run 015 and this tree's RTL (gate-level runs pass with the reset-gated assertions)
029,surigao_ide,placement,func,-0.259,-62.354,,,,,19767b8: routing strips of 44 rows with ten trunk bands of 20; 1452 of 1623 long nets as trunks; die 865.134 x 216.270 um
029,surigao_ide,clock trees,func,-0.317,-60.992,-0.002,,,,19767b8: stagger groups of 1935 2152 2343 2816 flops
029,surigao_ide,global route,func,-1.030,-275.871,-0.061,177989,,,19767b8: 3803 trunk nets on M4 to M7; overflow M4 71391 M6 44810 M7 49790; trunk guides in each strip 127 to 137 mm of M4 and 81 to 91 mm of M6 against about 212 and 145 mm of track
030,surigao_ide,detailed route,,,,,,10796,,b6c940a scripts on run 029's global route: passes 0 to 5 on 12 threads in 161 min (114936 27418 23309 12895 11598 10796); 10085 in the spine in strips 30 to 45 um into each lane column under the lanes' densest pins
030,surigao_ide,extraction,func,-1.479,-674.250,-0.052,,,,c1eaf46 repair stage's reading of the routed parasitics; trunk hops of 345 to 599 ps from detours
030,surigao_ide,repair stage,func,,,,,61425,,c1eaf46: 254 test-clock delay buffers and 4394 cells resized; incremental global route 13 min; detailed route past 61425 violations at 90% of its first pass and stopped after 75 min; not in the final database
031,surigao_ide,synthesis,,,,,,,9340.0,fe12ec8: register arrays mapped to flops word by word ahead of synthesis; 66010 cells; the rtl check proves 14009 of 14017 registers of this netlist and the other 8 pass its random runs
031,surigao_ide,placement,func,-0.246,-79.586,,,,,fe12ec8: 1455 of 1620 long nets as trunks
031,surigao_ide,clock trees,func,-0.368,-97.508,-0.002,,,,fe12ec8; 198 delay buffers on the lanes' test clock pins counted on the trees
031,surigao_ide,global route,func,-0.912,-301.137,-0.054,177852,,,62a0752: the delay chains inserted ahead of global routing; 17 min on 4 threads; no detailed route yet
032,ide_lane,global route,func,0.003,0.000,0.010,0,,,938766c: ports at least four M5 tracks apart (685 of 705 gaps four tracks; at most 53 in 10 um against 104); two repair passes on the rerouted wires (-0.062 ns after the first)
032,ide_lane,detailed route,,,,,,0,,938766c: 23 min on 8 threads
032,ide_lane,sign-off,,0.020,,0.006,,,6275.0,a864012: SIGNOFF PASS with 27 checks passed after the shift-mode repair pass (the lane of 938766c failed slack by 9 ps in shift and capture and electrical by four 324 ps slews); figures recorded
032,surigao_ide,placement,func,-0.238,-86.294,,,,,938766c lane views (ports four tracks apart)
032,surigao_ide,clock trees,func,-0.355,-39.707,-0.001,,,,938766c lane views
032,surigao_ide,global route,func,-1.371,-229.483,-0.051,175775,,,938766c lane views; spine overflow 4817 against 6493 in run 031 (its congestion report, y 101.5 to 112.5 um)
032,surigao_ide,detailed route,,,,,,4208,,938766c lane views: passes 0 to 5 on 12 threads in 115 min (106096 20511 17182 6137 4858 4208); 1371 shorts; column 1 to 3 spine strips gone; 3184 where the west column meets the spine
032,surigao_ide,extraction,func,-1.182,-719.242,-0.033,,,,938766c lane views: an STA session of its own on the extracted route (2785 setup and 752 hold endpoints at SS); worst from u_lane_0 hash_data to the tag combiner through trunk hops of 490 433 and 566 ps
032,surigao_ide,sign-off,func,-1.182,,-0.032,,4229,13619,938766c lane views: signoff --only without the function checks; 12 checks pass; open size slack electrical lvs routing drc ir rtl; clocks failed only on a stale pending row (removed); port skew and stagger groups now met
033,surigao_ide,placement,func,-0.239,-85.822,,,,,033a: run 032's scripts on the a864012 lane views
033,surigao_ide,placement,func,-0.217,-22.353,,,,,033b: half stations on the strip trunks; 381 failing endpoints against 1098
033,surigao_ide,placement,func,-0.045,-2.335,-0.308,,,,033c: broadcast registers in the spine; shift and capture -2.267 on the lanes' scan pins (views on core_clk) and unstitched top chains; 139 failing endpoints
033,surigao_ide,clock trees,func,-0.429,-86.869,-0.005,,,,033c: 13295 hold buffers; the stage's own figures time the test ports too
033,surigao_ide,global route,func,-0.840,-497.561,-0.057,154713,,,033c: test ports free; a session of its own with the test straps held read -0.726 over 2910 endpoints
033,surigao_ide,detailed route,,,,,,5585,,033c: passes 0 to 5 on 12 threads in 147 min (96539 21733 18584 7928 6246 5585); 1869 shorts; 4164 in the spine, 3168 of them at x 20 to 100 um
033,surigao_ide,sign-off,func,-1.158,,-0.027,,5585,,a864012 lane and ab2158c top scripts: signoff --only without function checks; pass structure equiv placement crossings grid macros power parasitics corners; open size rtl electrical (1910) slack lvs (319 shorts) ir (tool); routing and drc not ended at the time of this row
034,surigao_ide,placement,shift,-0.173,-0.555,,,,,study on run 033's stitched top: joined lane views and trial test-mode exceptions; not merged (signoff constrained rejects the false paths at lane-pin crossings)
035,surigao_ide,placement,shift,-0.471,-14.707,,,,,2000b20 (views): joined lane views; core_clk crossings with the test clocks bounded to a test period; capture alike; the misses are the top's unstitched chains; func -0.045 as in 033c
035,surigao_ide,stitch,shift,0.002,0.000,,,,,2000b20 (views): stitch_top repairs the chain wires in shift (566 buffers); capture +0.002; func -0.245 on the scan_in wires to the top chains' first flops
035,surigao_ide,clock trees,func,-0.347,-86963.836,-0.006,,,,2000b20 (views): 13272 hold buffers (033c: -0.429 and 13295)
035,surigao_ide,global route,func,-1.596,-480455.344,-0.051,172484,,,2000b20 and e789213 (views): worst are the top chains' ends to scan_out[145] in func over a 1560 ps stitch-wire repeater; out_close_keysw_1 -0.758
036,ide_lane,stitch,func,0.001,0.000,0.006,,,,1678e2d: stitch_lane repairs func with the straps free (11 buffers and 26 sizes); every mode +0.001 (035 in CI: -0.083 in func and mbist)
036,surigao_ide,placement,func,-0.024,-0.178,,,,,1678e2d on the 1678e2d lanes (main build); shift and capture -0.471 on the unstitched top chains; mbist -0.024
036,surigao_ide,stitch,func,-0.027,-0.165,,,,,1678e2d on the 1678e2d lanes (main build); shift and capture +0.001; mbist -0.027; views build on a864012 lanes alike (-0.027 and +0.002)
036,surigao_ide,clock trees,func,-0.179,-21.849,-0.004,,,,1678e2d (views build): 13271 hold buffers; every mode at once with the straps free
036,surigao_ide,global route,func,-0.904,-384.107,-0.051,,,,9cfa8e2 (views build): worst from u_key_expander/load_state[2] over three wire repeaters of 270 to 614 ps; per-mode reports not run
036,ide_lane,sign-off,func,-0.018,-0.319,0.006,,,6281.3,1678e2d: SIGNOFF FAIL on slack (slot_in_valid to input_ctr_in[37]; 32 of 5824 endpoints) and record; 26 checks pass
037,ide_lane,eco,func,0.003,,0.007,,0,,a687c83: the func pass on the shift pass's rerouted wires starts at +2.6 ps (run 036: -17 ps) and resizes 100 cells
037,ide_lane,sign-off,func,0.028,,0.007,,,6282.7,a687c83: SIGNOFF PASS with 28 checks; shift and capture +0.035; figures recorded (runs/037-signoff-lane.txt)
038,ide_lane,sign-off,func,0.028,,0.007,,,6282.7,ab071a9 with the lane layout of d924be1 (equivalent one-unit logic): SIGNOFF PASS with 27 checks and record; every lane figure repeats run 037
038,surigao_ide,placement,func,-0.150,-0.310,,,,,c4d2fe2 (RTL repairs) on the 038 lanes; shift and capture -0.471 on the unstitched top chains; mbist -0.150
038,surigao_ide,stitch,func,-0.136,-0.298,,,,,c4d2fe2 on the 038 lanes; shift and capture -0.057 (hash_beat[26] to key[26]); worst epoch_index to in_close_flits[2] over seven trunk repeaters
038,surigao_ide,placement,func,-0.229,-2.316,,,,,038b trial: epoch control registers behind west logic kept west; out_close_valid to the AAD queue; stitch stopped (FLW-0032); not kept
038,surigao_ide,clock trees,func,-0.202,-21.438,0.000,,,,c4d2fe2 on the 038 lanes: 12568 hold buffers; every mode at once with the straps free
038,surigao_ide,global route,func,-0.820,-394.836,-0.040,160664,,,c4d2fe2 on the 038 lanes: worst u_key_expander/load_state[0] to hash_write_q; shift and capture -0.820
039,ide_lane,synthesis,,,,,,,,df93784: 46029 cells (repaired RTL; run 038 laid out the 46022 of d924be1)
039,ide_lane,global route,func,-0.027,-1.384,0.010,,,,df93784: ingress bank and pair B write ports after the second repair pass (+0.04 ps on estimated wires)
039,ide_lane,detailed route,,,,,,0,,df93784: 37 min on 8 threads beside the top's route
039,ide_lane,eco,func,0.028,,0.005,,0,,df93784: the func pass on the shift pass's rerouted wires starts at +28.4 ps and resizes 19 cells
039,ide_lane,sign-off,func,0.024,,0.0075,,,6281.7,df93784: SIGNOFF PASS with 27 checks and record; shift and capture +0.025 (runs/039-signoff-lane.txt)
040,ide_lane,sign-off,func,0.024,,0.0075,,,6281.7,75697f7 with the lane laid out again from an empty build (inputs as at df93784): SIGNOFF PASS with 27 checks; every figure repeats run 039 (runs/040-signoff-lane.txt)
040,surigao_ide,placement,func,-0.151,-0.255,,,,,2938af1 (key-switch order) on the 040 lanes; the placement stage's own figure
040,surigao_ide,stitch,func,-0.096,-0.108,,,,,85f006e (group 1 gives 18 flops to group 2); the stitch stage's figure after its repair; shift the same
040,surigao_ide,clock trees,func,-0.187,-17.598,0.004,,,,13288 hold buffers; every mode at once with the straps free
040,surigao_ide,global route,func,-0.725,-370.703,-0.048,153680,,,worst core reset synchroniser to epoch control's keysw_direct_q over a 570 ps trunk hop
040,surigao_ide,detailed route,,,,,,5816,,2938af1 on the 040 lanes: six passes in 3 h 27 min on 14 threads; 1986 shorts; 3975 markers in the spine
040,surigao_ide,sign-off,func,-1.288,-744.8,-0.051,,5804,,2938af1 on the 040 lanes: every check run (c605f55 and f06eff2); pass lock structure placement equiv grid crossings power macros parasitics corners sdc constrained exceptions levels; open size rtl ir (tool) routing (1998 shorts) slack electrical (1838) clocks (3 TT slew pins) lvs (338 shorts) drc (5483 M4.W.3 tool and 889 others)
042,ide_lane,global route,func,-0.012,,0.010,,,,08e1d35 (lane inputs as at df93784) from an empty build on 8 threads: after the second repair pass (run 040: -0.027)
042,ide_lane,detailed route,,,,,,0,,08e1d35: 1 h 4 min on 8 threads beside the trial tops
042,ide_lane,eco,func,0.027,,,,0,,08e1d35: the func pass on the shift pass's rerouted wires starts at +27.4 ps (run 040: +28.4); drc with the own spacing deck passes
042,surigao_ide,placement,func,-0.152,-0.304,,,,,trial a on early lane views (lane clock tree database): flit pins spread; west column 32.616 um at density 0.65 fills 55 to 70% of its 6 um bins
042,surigao_ide,placement,func,-0.098,-0.556,,,,,trial b on early lane views: west column 49.896 um at density 0.5 fills 40 to 57%
042,surigao_ide,global route,func,-0.589,-368.479,-0.055,164102,,,trial b on early lane views: M2 overflow 1332 and M3 44; 8 congested gcells in the west column at the spine and 1072 in the spine's first 80 um under lane column 0
042,surigao_ide,placement,func,-0.098,-0.554,,,,,08e1d35 on the 042 lanes
042,surigao_ide,stitch,func,-0.098,-0.339,,,,,08e1d35 on the 042 lanes; shift +0.001
042,surigao_ide,clock trees,func,-0.183,-22.504,-0.004,,,,08e1d35 on the 042 lanes: 12883 hold buffers
042,surigao_ide,global route,func,-0.578,-321.744,-0.039,161284,,,08e1d35 on the 042 lanes: worst the front's column 3 register; M2 overflow 1561 and M3 63; 1103 congested gcells in the spine's first 80 um under lane column 0; detailed route not run
042,surigao_ide,detailed route,,,,,,99701,,trial b on early lane views: first pass only (run 041: 107010 after its first pass)
043,ide_lane,drc,,,,,,17731,,run 042's lane with the own deck's short-edge items (c830ce4): M1.S.25 12051 M1.S.31 1934 M3.S.25 3746; none under 18 nm
043,surigao_ide,detailed route,,,,,,2243,,08e1d35 on the 042 lanes from run 042's global route: ten passes (run 041: 6139 after six); 871 shorts; none in the west column; 1579 in the spine's first 80 um under lane column 0
