run,commit_or_state,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
slice-sram-clock-tap,5f95f64 with the layout flow uncommitted,rop_slice,clock,0.038,0.0,0.006,,,11516,SRAM clocks tapped one level above their port registers' gates: SRAM hold -0.080 before repair and 2975 hold buffers
slice-sram-clock-sink,5f95f64 with the layout flow uncommitted,rop_slice,clock,0.031,0.0,0.005,,,11481,SRAM clock pins kept as tree sinks: SRAM hold -0.023 before repair and 2145 hold buffers; kept
slice-layer-adjust-none,5f95f64 with the layout flow uncommitted,rop_slice,global route,-1.830,,,0,,,no adjustment: no overflow; usage M2 22% M3 40% M4 35% M5 31%; kept
slice-layer-adjust-all25,5f95f64 with the layout flow uncommitted,rop_slice,global route,-1.058,,,4590,,,0.25 on M2 to M5: overflow at the foot of the inner banks
slice-layer-adjust-m2,5f95f64 with the layout flow uncommitted,rop_slice,global route,-1.612,,,5097,,,0.5 on M2 and 0.25 on M3 to M5
slice-clock-pockets,5f95f64 with the layout flow uncommitted,rop_slice,global route,-1.847,,-0.020,0,,,channel taps and gate copies: slow latency 336 to 469 ps at global route against up to 650 ps stock
slice-read-mux-none,5f95f64 with the layout flow uncommitted,rop_slice,global route,-0.951,-80.093,0.005,0,,,repair on global routes reached +0.019 before the routes were made again
slice-read-mux-incremental,5f95f64 with the layout flow uncommitted,rop_slice,route,-0.967,-121.558,0.010,0,1010,,only touched nets routed again; east channel mouth left 1010 router violations
slice-read-mux-regions,5f95f64 with the layout flow uncommitted,rop_slice,place,-0.012,-0.012,,2254,,,mux cone in regions: global route fails at the east channel (1102 nets for 1060 tracks); dropped
slice-route-1,9840709 with the layout flow uncommitted,rop_slice,final,-0.491,-25.861,0.008,0,35,11875,first full route; sign-off setup SS -0.495 (147 endpoints); 251 slew pins over
slice-route-2,9840709 with the layout flow uncommitted,rop_slice,final,0.001,0.0,0.007,0,0,,repair on extracted wires after the detailed route; sign-off slack passes; 49 slew pins over at SS
slice-route-3,8da478b with the layout flow uncommitted,rop_slice,final,0.004,0.0,0.008,0,2,12089,P2 word registered per pair (RTL); global route after repair -0.703; sign-off slack passes (setup 0.018); 187 slew and 2 capacitance pins over at SS; one clock pin at 90 ps at TT
slice-pocket-repeaters-gr,8da478b with the layout flow uncommitted,rop_slice,global route,-0.627,-22.118,-0.010,0,,,749 repeaters at the pocket tops: against -0.703 and -28.269 without; 342 limit pins against 504
top-route-1,9840709 with the layout flow uncommitted,rop_top,final,0.010,0.0,0.004,0,0,172133,first top on the slice views; stock tree
top-route-2,working tree after 9840709 with the layout flow uncommitted,rop_top,final,0.030,0.0,0.007,0,0,172578,views of slice-route-2; scan ports missed 0.323 at placement and closed at route
slice-pocket-repeaters-final,8da478b with the layout flow uncommitted,rop_slice,final,-0.006,-0.006,0.005,0,12,,749 pocket repeaters routed: 145 limit pins against 196 but setup missed and 10 more router markers; dropped
top-route-3,8da478b with the layout flow uncommitted,rop_top,final,-0.051,-0.342,0.009,0,0,172997,views of slice-route-3; scan ports into column 2 and 3 slices miss; stock tree puts top registers about 170 ps after the slices' registers
top-route-4,8da478b with the layout flow uncommitted,rop_top,final,0.023,0.0,0.008,0,0,172657,stock tree with 17 trim buffers at the slice clock pins: slice registers within 10 ps of the top's mean arrival; kept
slice-repair-rounds,8da478b with the layout flow uncommitted,rop_slice,route,-0.528,-64.898,-0.019,0,6554,,two more slew and load repairs on global routes: 341 limit pins against 504 but the router did not converge (16588 then 6554 violations); stopped
slice-pair-regions-gr,8da478b with the layout flow uncommitted,rop_slice,global route,-0.710,-32.690,-0.452,0,,,regions for the logic one bank pair alone feeds (896 cells a channel): 2883 limit pins and hold broken; dropped
slice-lanes-1,slice RTL before 9840709 with blend pipe of 2882329,rop_slice,synthesis,,,,,,10110,LANES=1: 26728 cells; met by the synthesis estimate; kept
slice-lanes-2,slice RTL before 9840709 with blend pipe of 2882329,rop_slice,synthesis,,,,,,10625,LANES=2: 31103 cells; met by the synthesis estimate; dropped
slice-placement-ci,e1d8abf (RTL of 908f21e),rop_slice,global route,0.055,0.0,,0,,,CI flow from a clean checkout; bands 499 and 481 nets of 1545 tracks
top-placement-ci,e1d8abf (RTL of 908f21e),rop_top,global route,0.0038,0.0,,0,,,CI flow from a clean checkout; slice abstract from its floorplan
slice-signoff-1,RTL of 908f21e with the layout flow of the working tree,rop_slice,sign-off,0.018,0.0,0.0077,0,2,20407,whole signoff run: FAIL on routing ir clocks electrical record; gatesim passed after 2e87186
slice-signoff-2,b873f6f (RTL of 1e6a237),rop_slice,sign-off,0.039,0.0,0.0126,0,2,20407,whole signoff run: FAIL on routing lvs clocks (port skew 74.7 ps; clock slew 139 ps at TT) and stale pending rows; electrical open with 1 pin at 323.8 ps
top-route-5,575be61 on the slice views of slice-signoff-2,rop_top,final,-0.3217,-1.052,0.0161,0,0,,scan_in into the register port's chain heads read against the func mode's crossing bound with scan_en free (flow only); layout-only false path added for the next run
slice-region-gates,4894a3d with the clock gate and route changes uncommitted,rop_slice,final,0.0062,0.0,0.0150,0,4,,clock gates and tree buffers join their loads' region; clock nets over 70 um buffered: port register skew 26.5 ps against 67.9; 4 router markers at the mask RAM pins; 7 slew pins by the flow
slice-signoff-3,ebb1c5c on the layout of 98b8e4a (RTL of 1e6a237),rop_slice,sign-off,0.0513,0.0,0.0137,0,0,20407,recorded whole run: 26 checks pass; clocks fail on 14 pins at 61.6 ps of slew at TT against 60
top-route-6,a67aec7 on the slice views of slice-signoff-3,rop_top,final,0.0657,0.0,0.0160,0,0,,scan_in[0] budget on reg_clk; the slices' 32 scan inputs lost their budgets (found by the early sign-off); dropped
top-route-7,d090d6c on the slice views of slice-signoff-3,rop_top,final,0.0605,0.0,0.0151,0,0,,every scan input budgeted again; layout of the recorded top run
slice-foot-rows,5f32971,rop_slice,final,0.0104,0.0,0.0151,0,0,,rows under the closed channel feet removed: early sign-off of the placed slice passes; 0 limit pins and 0 router markers by the flow
slice-tree-slew-54,ac0038d with the tree's slew target at 54 ps uncommitted,rop_slice,final,0.0018,0.0,0.0150,0,0,,tree built to 54 ps of slew as a margin: flow setup +1.8 ps against +10.4 ps; dropped
slice-signoff-4,7c39c2c (RTL of 1e6a237),rop_slice,sign-off,0.0244,0.0,0.0125,0,0,20407,recorded whole run: SIGNOFF PASS; clock slew 54.4 ps at TT; port skew 25.3 ps; IR VDD 0.776% VSS 0.907%
top-route-8,826c179 on the slice views of slice-signoff-4,rop_top,final,0.0040,0.0,0.0151,0,0,,top on the new slice views; layout of the second top record
top-signoff-2,1711be4 on the layout of top-route-8 (RTL of 1e6a237),rop_top,sign-off,0.0006,0.0,0.0116,0,0,225469,recorded whole run: SIGNOFF OPEN with 27 checks passing; power and ir stop on the locked SRAM power entries (tool rows)
top-route-9,331d8bf on the slice views of slice-signoff-4,rop_top,final,0.0066,0.0,0.0166,0,0,,port register trim in the clock stage: project skew check 22.9 ps against 31.8; sign-off setup -2.4 ps on scan_in[33] into u_slice_7 (run stopped after the slack check)
top-route-10,33fc547 on the slice views of slice-signoff-4,rop_top,final,0.0109,0.0,0.0166,0,0,,15 ps setup margin in the ECO and M8/M9 mesh 2.0 um on 7.2: layout of top-signoff-3
top-signoff-3,33fc547 on the layout of top-route-10 (RTL of 1e6a237),rop_top,sign-off,0.0003,0.0,0.0155,0,0,225469,recorded whole run: SIGNOFF OPEN with 27 checks passing; power and ir stop on the locked SRAM power entries (tool rows)
top-route-11,799bef6's grid with the scan inputs as false setup paths in func (working tree),rop_top,final,0.0397,0.0,0.0153,0,0,,dense M6 over the slices and 16 um bump pads; the slices' grid with no halo at all had left 176 V6 cut-spacing markers
top-grid-check,the same working tree on the layout of top-route-11 with the slice of slice-signoff-4,rop_top,sign-off,0.0276,0.0,0.0148,0,0,225469,whole run not recorded: 28 pass; drop 1.73% VDD and 1.68% VSS; crossings failed on the scan inputs' false path (now a multicycle) and record was not written
slice-signoff-5,clean clone of b5ef5e2 (RTL of 1e6a237),rop_slice,sign-off,0.0244,0.0,0.0125,0,0,20407,clean run part one: recorded whole run SIGNOFF PASS; layout byte for byte that of slice-signoff-4
top-signoff-4,clean clone of b5ef5e2 (RTL of 1e6a237),rop_top,sign-off,0.0716,0.0,0.0151,0,0,225469,clean run part two: recorded whole run SIGNOFF PASS with drop 1.726% and 1.678%; project skew check 34.1 ps against 30 (all other checks pass)
top-route-12,b5ef5e2 with four trim passes (working tree),rop_top,final,0.0788,0.0,0.0159,0,0,,skew check 32.3 ps: early side closed and column 0 spine registers 32 ps late
top-route-13,b5ef5e2 with a trim pass in the ECO stage (working tree),rop_top,final,0.0768,0.0,0.0155,0,0,,skew check 32.8 ps: the pass saw no wires (extraction not read back) and delayed the wrong drivers
top-route-14,2eaee6f,rop_top,final,0.0767,0.0,0.0156,0,0,,trim pass in the ECO stage on the extraction read back as a SPEF: skew check 18.7 ps
slice-signoff-6,clean clone of 2eaee6f (RTL of 1e6a237),rop_slice,sign-off,0.0244,0.0,0.0125,0,0,20407,second clean run part one: recorded whole run SIGNOFF PASS; layout as in slice-signoff-5
top-signoff-5,clean clone of 2eaee6f (RTL of 1e6a237),rop_top,sign-off,0.0713,0.0,0.0152,0,0,225469,second clean run part two: recorded whole run SIGNOFF PASS; every project check passes (top skew 18.7 ps)
slice-port-inputs,e642b6e with the input buffers held at their pins (working tree),rop_slice,final,0.0048,0.0,0.0151,0,0,,495 input buffers within 11.6 um of their pins: slice Liberty view 5.13 ps off flat timing on ev_data outputs
slice-port-buffers,fb1ddd8,rop_slice,final,0.0048,0.0,0.0150,0,0,,822 port buffers within 11.6 um of their pins: slice Liberty view within 1.32 ps; port-register skew 44.2 ps
top-route-15,fb1ddd8,rop_top,final,0.0284,0.0,0.0150,0,0,,on slice-port-buffers: top Liberty view within 2.50 ps; port-register skew 36.8 ps; flat func setup +4.8 ps hold +15.0 ps
slice-port-trim,c926ebb,rop_slice,final,0.0002,0.0,0.0151,0,0,,port-register trim on the routed wires (39 and 40 drivers): skew 29.9 ps
top-route-16,c926ebb,rop_top,final,0.0529,0.0,0.0156,0,0,,three trim passes of 8 ps at the ECO: skew 28.2 ps; one wire loop on M1 of a trim buffer's net
slice-signoff-7,clean clone of c926ebb (RTL of 1e6a237),rop_slice,sign-off,0.0360,0.0,0.0138,0,0,20407,SIGNOFF FAIL on electrical: load_slew9033/A 0.3286 ns against 0.32 at SS; not recorded in runs/signoff.csv
slice-slew-margin,56cae4c,rop_slice,final,0.0012,0.0,0.0150,0,0,,slew limit 256 ps at the ECO: 150 slew violations in round 1 and none after five rounds; sign-off slew and capacitance items all pass and setup +36.3 ps hold +13.8 ps; skew 29.9 ps
top-route-17,56cae4c,rop_top,final,0.0383,0.0,0.0161,0,0,,skew 37.4 ps: groups of u_quad_port_1 and u_spine_3 behind ECO trim buffers 37 ps late
top-route-18,working build between 56cae4c and c6460c9,rop_top,final,,,,0,0,,a trimmed group over 20 ps late takes its buffer back: skew 21.9 ps
slice-retrim-3,working build between 56cae4c and c6460c9,rop_slice,final,0.0012,0.0,0.0150,0,0,,three trim passes on routed wires (39 40 1 drivers): skew 22.9 ps; sign-off electrical 13 of 13 and setup +35.7 ps hold +13.8 ps
top-route-19,working build between 56cae4c and c6460c9,rop_top,final,,,,0,0,,on slice-retrim-3 views with three passes on routed wires: skew 29.8 ps
top-route-20,working build between 56cae4c and c6460c9,rop_top,final,,,,0,0,,five passes on routed wires chased the mean: skew 44.2 ps
slice-trim-guard,c6460c9,rop_slice,final,0.0012,0.0,0.0150,0,0,,a pass that widens the spread is taken back: same decisions as slice-retrim-3; skew 22.9 ps
top-route-21,c6460c9,rop_top,final,0.0591,0.0,0.0161,0,0,,tree trim pass taken back; routed trim 41 drivers then its second pass taken back: skew 21.9 ps
slice-signoff-8,clean clone of c6460c9 (RTL of 1e6a237),rop_slice,sign-off,0.0357,0.0,0.0138,0,0,20407,SIGNOFF PASS with --record; --release PASS in a run of its own; release 1.0
top-signoff-6,clean clone of c6460c9 (RTL of 1e6a237),rop_top,sign-off,0.0502,0.0,0.0150,0,0,225469,SIGNOFF PASS with --record; --release PASS in a run of its own; every project check and the Liberty check pass; release 1.0
top-eco1-cones-to-ports,2654dbd with the patch stage uncommitted,rop_top_eco1,patch,-1.7153,,0.0176,0,,,cones down to registers and ports only: the copy of the east reset bypass read rst_n at the west edge; repair could not close it
top-eco1-free-repair,2654dbd with the patch stage uncommitted,rop_top_eco1,patch,0.0159,0.0,0.0176,0,,,cones stopped at nets alike on random patterns; repair free to touch released cells: 513 hold buffers padded released ends and 5 released cells moved
top-eco1-held-repair,2654dbd with the patch stage uncommitted,rop_top_eco1,patch,0.0174,0.0,0.0161,0,,,released cells dont_touch in the repair: no released cell resized; 2 moved by the placement of the edit
top-eco1-locked-edit,2654dbd with the patch stage uncommitted,rop_top_eco1,patch,-1.1591,,0.0161,0,,,released cells locked in the edit's placement and held in the repair: the repair could not buffer long new wires on released drivers and gave up
top-eco1-leaf-buffers,f37c822,rop_top_eco1,final,0.0177,0.0,0.0161,0,0,,a leaf buffer beside each released driver that the patch reads: repair closed; a cone read l2f_req_valid at its output port
top-eco1-chain-head,d92d85f,rop_top_eco1,final,0.0202,0.0,0.0161,0,0,,layout nets read at the head of their buffer chains; sign-off failed frozen placement (2 cells moved by the repair's legaliser) and equiv (fill_open of 5 slices)
top-eco1-no-reuse,d52ab31 with the patch script changed,rop_top_eco1,patch,-0.6413,,0.0161,0,,,no layout net reused: 153 gates and 93 leaf buffers; the copied decode drove u_spine_3.drop_out 170 um away and the repair's second round was taken back
top-eco1-proved-reuse,4aea557,rop_top_eco1,final,0.0274,0.0,0.0161,0,0,,layout nets reused only where the solver proves them equal (23 of 28): 86 gates; frozen equiv rtl gatesim pass in a partial sign-off run
slice-signoff-9,clean clone of b1ccaf9 (RTL of 1e6a237),rop_slice,sign-off,0.0357,0.0,0.0138,0,0,20407,make signoff with --record: SIGNOFF PASS with the figures of slice-signoff-8; --release PASS in a run of its own; release 1.1
top-signoff-7,clean clone of b1ccaf9 (RTL of 1e6a237),rop_top,sign-off,0.0502,0.0,0.0150,0,0,225469,make signoff with --record: SIGNOFF PASS with the figures of top-signoff-6 (DEF byte for byte release 1.0's); --release PASS in a run of its own
top-eco1-make-b1ccaf9,clean clone of b1ccaf9,rop_top_eco1,sign-off,,,,,,,the make's sign-off of the ECO killed by the out-of-memory killer with four sign-off runs on the machine; a later run of this layout failed parasitics on nine nets of the new registers (raw brackets in their names)
top-eco1-signoff-1,clean clone at 64b156b (ECO rebuilt by make eco1-finish on the make's 1.0 top),rop_top_eco1,sign-off,0.0377,0.0,0.0150,0,0,225469,SIGNOFF PASS with --record: frozen and 7 goals pass (154 added 82 removed 0 resized 0 moved 354 nets); make eco1-checks and eco1-handoff pass; release 1.1; the first --release run was killed by the out-of-memory killer
slice-signoff-b59cd3f,clean clone of b59cd3f,rop_slice,sign-off,0.0357,0.0,0.0138,0,0,20407,make signoff with --record with three sign-offs side by side: SIGNOFF PASS with the recorded figures (runs/signoff.csv unchanged)
top-signoff-b59cd3f,clean clone of b59cd3f,rop_top,sign-off,0.0502,0.0,0.0150,0,0,225469,make signoff with --record with three sign-offs side by side: SIGNOFF PASS with the recorded figures (runs/signoff.csv unchanged)
top-eco1-make-b59cd3f,clean clone of b59cd3f,rop_top_eco1,sign-off,,,,,,,the make's ECO sign-off killed by the out-of-memory killer (its sign-off process held 16.8 GB) with three sign-offs side by side; make signoff then runs in two waves (3a593fc)
slice-signoff-10,clean clone of 3a593fc (RTL of 1e6a237),rop_slice,sign-off,0.0357,0.0,0.0138,0,0,20407,make signoff with --record (slice beside the 1.0 top): SIGNOFF PASS with the recorded figures; --release PASS in a run of its own; release 1.1
top-signoff-8,clean clone of 3a593fc (RTL of 1e6a237),rop_top,sign-off,0.0502,0.0,0.0150,0,0,225469,make signoff with --record: SIGNOFF PASS with the recorded figures (DEF byte for byte release 1.0's); --release run started after the ECO's
top-eco1-signoff-2,clean clone of 3a593fc,rop_top_eco1,sign-off,0.0377,0.0,0.0150,0,0,225469,make signoff with --record (the ECO alone after the slice and the 1.0 top): SIGNOFF PASS with the figures of top-eco1-signoff-1 (DEF byte for byte that of 64b156b); frozen and 7 goals pass; make eco1-checks and eco1-handoff pass; --release PASS in a run of its own (31 checks); release 1.1
