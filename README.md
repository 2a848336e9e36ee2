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

The layout last signed off at both levels is that of commit 2eaee6f, and the
table gives its figures. They come from one run of `make signoff` on a fresh
clone of that commit with an empty build folder, at four threads for the
layout (*Second clean run, both levels*, runs slice-signoff-6 and
top-signoff-5). It built both levels to GDS, ran the sign-off command on each
with `--record` (both in `runs/signoff.csv`) and ran every project check on
the same final views. The RTL is that of commit 1e6a237 throughout.

The current layout, of commit c926ebb, differs in the slice's port buffers,
now held at their pins, and in the port-register clock trim of both levels
(*Slice port buffers and the slice's timing view*). A clean run of c926ebb (fresh clone, empty build folder, four layout
threads) built both levels; their final DEFs are byte for byte those of the
working build. Its slice fails sign-off on one pin (slice-signoff-7,
`SIGNOFF FAIL` on `electrical`: `load_slew9033/A` at 0.3286 ns against
0.32 ns at SS, on a repair buffer's 86 um M5 wire), with setup +36.0 ps and
hold +13.8 ps. The top's sign-off was not run on this layout. The project
checks of that run pass: port-register skew 29.9 ps in the slice and 28.2 ps
at the top, flat timing +26.7 ps setup and +15.1 ps hold in `func`, +147.0 ps
and +15.1 ps in `shift`, all 36 scan chains, reset from all X, gating, cell
list and SLVT share, idle power at 6.26%, the bump sources, and the Liberty
check of its hand-off views (slice within 1.12 ps, top within 2.79 ps). The slice's slew miss stands in `signoff/pending`. So
the current layout is not signed off, and no release has been made.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained fill rate | 31.95 samples per clock or more | 32.0 | bench `+test=workload` | met |
| new tiles, touched once | about 7.1 samples per clock (bound, no limit) | 5.27 | bench `+test=newtiles` | recorded |
| slice setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 1.111 ns, slack 0 or more | +0.024 ns (func), +8.91 ns (shift) | slice-signoff-6 | met |
| slice hold at FF, 8 ps | slack 0 or more | +0.0125 ns | slice-signoff-6 | met |
| slice clock | port skew 55.6 ps, slew 60 ps at TT | port skew 25.3 ps; slew 54.4 ps | slice-signoff-6 | met |
| slice limits, routing, DRC, LVS | clean | 0 pins over a limit, 0 router markers, DRC and LVS pass | slice-signoff-6 | met |
| slice static drop | 1.0% per rail | VDD 0.776%, VSS 0.907% | slice-signoff-6 | met |
| slice power on the workload | recorded | 42.16 mW, 33.25 mW of it in SRAMs | slice-signoff-6 | recorded |
| top setup and hold | as the slice | setup +0.0713 ns (func), +0.220 ns (shift) at SS; hold +0.0152 ns at FF; 0 pins over a limit, DRC and LVS pass | top-signoff-5 | met |
| top clock | port skew 55.6 ps, slew 60 ps at TT | port skew 28.5 ps; slew 44.4 ps | top-signoff-5 | met |
| top power on the workload | recorded | 349.2 mW, each slice at its own 42.16 mW | top-signoff-5 | recorded |
| top static drop | 2.0% per rail from 16 um bump pads on a 50 um grid | VDD 1.726%, VSS 1.678% (with the slice's, 2.50% and 2.59% of 3%) | top-signoff-5 | met |
| top gate-level simulation | every bench run from three random starts and all ones | all pass, synthesized and final netlist | top-signoff-5 | met |
| outlines | slice at most 20,410 um2, top at most 225,500 um2 | 20,407 um2 (174.96 x 116.64), 225,469 um2 (792.29 x 284.58) | slice-signoff-6, top-signoff-5 | met |
| flat timing across the hierarchy | slack 0 or more between registers, func and shift, SS and FF | func: setup +10.4 ps, hold +15.1 ps; shift: setup +196.5 ps, hold +15.1 ps | check-flat-timing | met |
| cell list | no cell outside the approved list, clock tree and hold buffers included | 0 at both levels, synthesized, placed and final netlists (*Cell list*) | check-cells | met |
| SLVT share | 35% per level at most | slice 10.5%, top 7.9% | check-slvt | met |
| flops behind clock gates | 95% per level at least | slice 99.98%, top 95.80% | check-gating | met |
| clock skew at port registers and slice pins | 30 ps from the mean | slice 19.8 ps, top 18.7 ps, slice clock pins 2.4 ps apart | check-skew | met |
| scan shift | every chain shifts a pattern unchanged | 36 chains pass | check-scan | met |
| reset from all X | no control output unknown after reset | 0 at both levels, RTL and final netlist | check-xreset | met |
| idle power | 15% of the sustained workload's at most | 5.81% (6.94 mW idle against 119.38 mW, standard cells; 87% of it in the top's own cells) | check-idle-power | met |
| slice utilization | 54% at the floorplan | 54.8% | check-utilization | met |
| cells | slice estimate 26,000, top 14,000; about 222,000 in all | slice 28,013 synthesized and 35,994 placed; top 22,758 and 64,816; 246,796 in all levels | slice-signoff-6, top-signoff-5, check-kinds | recorded |
| coverage | 90% of lines and branches per level | slice 100% and 99.8%; top 99.4% and 99.4% | slice-signoff-6, top-signoff-5 | met |
| mutants | 85% of all, 70% of control | slice 93.3% and 100%; top 100% and 95% | slice-signoff-6, top-signoff-5 | met, survivors listed |

Both levels end in `SIGNOFF PASS` with nothing pending, and every
project check of the run passed, so the layout of commit 2eaee6f is signed
off, but its slice views fail the project's Liberty check (up to 10.3 ps on
seven inputs against 5 ps, *Hand-off views*). The first clean run, of commit b5ef5e2, had missed the project's 30 ps
at the top's port registers (34.1 ps) and led to one more trim of their
clocks on the routed wires (*Sign-off of the top from a clean checkout*).

Two slice mutants survive (3 and 27, both argued equivalent at the slice's
pins in *Coverage in the bench runs, and the mutant survivors*), and one of
the top's (97, fill beats numbered above 8, which no port shows). The RTL is
frozen at commit 1e6a237 (*Marettimo-ROP plan*, RTL freeze).

The hand-off views of both levels are built by `make handoff` (*Hand-off
views*), and *Marettimo-ROP integration* gives the notes for the GPU, with
figures of the first clean run. No release has been made.

Not run or not judged: dynamic drop, current density and package resistance;
the SRAMs' power, which rests on typical-only estimates; flat timing in the
open timer, which drops the gated registers in shift (*Flat timing in shift:
router against the open timer*).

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
| `make views-rop_slice`, `make views-rop_top` | the slice's LEF and Liberty for each corner, which the top is built with, and the top's SDC |
| `make handoff` | every hand-off view of both levels into `build/handoff/` with a manifest (*Hand-off views*); views are never committed |
| `make check-liberty` | each level's Liberty views against flat timing of the final netlists, within 5 ps |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make checks` | the project checks of *Project checks* |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run`, the project checks, the hand-off views and their Liberty check; `SIGNOFF_FLAGS=--record` records both levels, and a `--release` run goes after it on its own |

Only `SIGNOFF PASS` from `signoff run` is signed off. What is not met stands in
`signoff/pending` with its figure.
