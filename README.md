# Marettimo-ROP

Marettimo-ROP is the 4x MSAA color backend of one quarter of a GPU, built on
ASAP7 at 900 MHz. It takes quads from shader export on two ports, blends every
covered sample into render-target tiles kept compressed (an 8-bit fragment
mask over up to four colors a pixel) in eight placements of one hardened slice,
and exchanges tiles with the L2 over credit-based fill and evict channels. A
register port on its own clock writes the blend-state table and runs flush and
invalidate. The top `rop_top` holds the quad ports, the tile-interleaved
distributor, the spine, the L2 arbiters and the register port; each
`rop_slice` holds seven SRAM macros (56 in all) and a read-modify-write
pipeline of one pixel per clock.

![Routed top level: eight slices facing the spine](doc/images/rop_top.png)

The specification is *Marettimo-ROP plan*, the ports and registers are in
*Marettimo-ROP interface*, and the floorplan, timing budgets, protocol models, project checks and design review
have notes of their own in `doc/`. Runs that decided something are recorded in
`runs/`.

## Status

The slice figures come from its recorded sign-off run (*Second recorded
sign-off run of the slice*) on commit 7c39c2c, with the layout that the flow
of that commit built from an empty build folder at four threads. The flow of
the current commit builds the same slice layout and views (same DEF, LEF and
Liberty). The top's come from its recorded run (*Third recorded sign-off run
of the top*) on commit 33fc547, with the top layout that commit's flow built
at four threads on those slice views. Both records are in
`runs/signoff.csv`. Project checks (`check-*`) ran with `make checks` on the
same final views. The RTL is that of commit 1e6a237 throughout.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained fill rate | 31.95 samples per clock or more | 32.0 | bench `+test=workload` | met |
| new tiles, touched once | about 7.1 samples per clock (bound, no limit) | 5.27 | bench `+test=newtiles` | recorded |
| slice setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 1.111 ns, slack 0 or more | +0.024 ns, both modes | slice-signoff-4 | met |
| slice hold at FF, 8 ps | slack 0 or more | +0.0125 ns | slice-signoff-4 | met |
| slice clock | port skew 55.6 ps, slew 60 ps at TT | port skew 25.3 ps; slew 54.4 ps | slice-signoff-4 | met |
| slice limits, routing, DRC, LVS | clean | 0 pins over a limit, 0 router markers, DRC and LVS pass | slice-signoff-4 | met |
| slice static drop | 1.0% per rail | VDD 0.776%, VSS 0.907% | slice-signoff-4 | met |
| slice power on the workload | recorded | 42.16 mW, 33.25 mW of it in SRAMs | slice-signoff-4 | recorded |
| top setup and hold | as the slice | setup +0.0003 ns at SS (a scan input into a far slice), hold +0.0155 ns at FF, both modes; 0 pins over a limit, DRC and LVS pass | top-signoff-3 | met |
| top clock | port skew 55.6 ps, slew 60 ps at TT | port skew 23.6 ps; slew 36.1 ps | top-signoff-3 | met |
| top gate-level simulation | every bench run from three random starts and all ones | all pass, synthesized and final netlist | top-signoff-3 | met |
| top power and static drop | top 2.0% per rail from bumps on a 50 um grid | the command stops on the locked SRAM power entries; our check reads 1.457% (VDD) and 1.729% (VSS), 351.7 mW in all | top-signoff-3, check-top-ir | open (command), met (own check) |
| flat timing across the hierarchy | slack 0 or more between registers, func and shift, SS and FF | func: setup +10.4 ps, hold +15.1 ps; shift: setup +168.7 ps, hold +15.1 ps | check-flat-timing | met |
| cell list | no cell outside the approved list, clock tree and hold buffers included | 0 at both levels, synthesized and final netlists | check-cells | met |
| SLVT share | 35% per level at most | slice 10.5%, top 7.9% | check-slvt | met |
| flops behind clock gates | 95% per level at least | slice 99.98%, top 95.80% | check-gating | met |
| clock skew at port registers and slice pins | 30 ps from the mean | slice 19.8 ps, top 22.5 ps, slice clock pins 1.8 ps apart | check-skew | met |
| scan shift | every chain shifts a pattern unchanged | 36 chains pass | check-scan | met |
| reset from all X | no control output unknown after reset | 0 at both levels, RTL and final netlist | check-xreset | met |
| idle power | 15% of the sustained workload's at most | 5.71% (6.81 mW idle against 119.22 mW, standard cells) | check-idle-power | met |
| slice outline | 3:2, 54% starting utilization, pins on the north edge, M1 to M5 | 174.96 x 116.64 um, 54.8% at the floorplan, 59.8% routed | check-utilization, slice-signoff-4 | met |
| top outline | two rows of four, channels 12 um at most, signals to M7 | 792.3 x 284.6 um, channels 10.37 um | top-signoff-3 | met |
| slice cells | estimate 26,000 (ceiling 52,000) | 28,013 synthesized, 35,994 placed | slice-signoff-4 | met |
| top cells | estimate 14,000 (ceiling 28,000) | 22,758 with the slice's timing view; 29,768 with the slice as a black box (CI synthesis) | top-signoff-3 | recorded |
| instances in all | about 222,000 | 246,796 cells in all levels (62,856 placed at the top) | slice-signoff-4, top-signoff-3 | recorded |
| coverage | 90% of lines and branches per level | slice 100% and 99.8% (99.7% and 99.5% by the top's bench alone); top 99.4% and 99.4% | slice-signoff-4, top-signoff-3 | met |
| mutants | 85% of all, 70% of control | slice 93.3% and 100% (90% and 95% by the top's bench alone); top 100% and 95% | slice-signoff-4, top-signoff-3 | met, survivors listed |

Closed: the specification, protocol models, reference model, RTL and
testbenches, constraints of both modes, cell list, and both levels to routed
GDS with fill, their hand-off views (slice GDS, LEF, Liberty for each corner,
netlist and SPEF; top GDS, netlist, SPEF and SDC), scan chains, clock trees,
a whole recorded sign-off run of each level, every project check, and
coverage in CI. The slice's run ends in `SIGNOFF PASS`.

Open, each with its row in `signoff/pending`: the top's power and static
drop in the sign-off command. The top's locked limits give a power to each of
the four SRAM kinds, which stand inside the hardened slice, and the command
stops because they are not macros of the top's layout. Our own drop check of
the top grid (`check-top-ir`) stands in and passes. The top's run therefore
ends in `SIGNOFF OPEN`, not `PASS`. Two slice mutants survive (3 and 27, both
argued equivalent at the slice's pins in *Coverage in the bench runs, and the
mutant survivors*), and one of the top's (97, fill beats numbered above 8,
which no port shows).

The RTL is frozen at commit 1e6a237 (*Marettimo-ROP plan*, RTL freeze). The
top's gate-level runs needed no RTL change: the bench now turns the design's
assertions on only after the first core reset, since before it the slices'
state and reset synchronizers hold power-up values.

The design is not signed off.

## Build and test

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), with
OpenROAD, KLayout and Verilator, on a machine with the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a scratch
folder before the first build if the checkout should stay small.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the CI targets below from an empty `build/` |
| `make ci` | bench with mutants at both levels, slice through global placement, floorplan and placement checks, equivalence of the placed slice, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make place-rop_slice`, `make place-rop_top` | synthesis, floorplan, power grid, scan and global placement |
| `make finish-rop_slice`, `make finish-rop_top` | clock tree, routing, ECO, fill and GDS |
| `make views-rop_slice`, `make views-rop_top` | the hand-off views: slice LEF, Liberty for each corner, netlist and SPEF; top SDC |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make checks` | the project checks of *Project checks* |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project checks |

Only `SIGNOFF PASS` from `signoff run` is signed off. What is not met stands in
`signoff/pending` with its figure.
