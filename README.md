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

![Routed top level of release 1.1: eight slices facing the spine](doc/images/rop_top_eco1.png)

The specification is *Marettimo-ROP plan*, the ports and registers are in
*Marettimo-ROP interface*, and the floorplan, timing budgets, protocol models, project checks and design review
have notes of their own in `doc/`. Runs that decided something are recorded in
`runs/`.

## Status

Release 1.1 is signed off at every level, the 1.0 slice, the 1.0 top and the
ECO, and released at the slice and the ECO level. It is release 1.0 with one
functional ECO on its top: a fill now opens only with its request on
`l2f_req_valid`, so a stray beat under the id of a waiting request is dropped
and counted and can no longer close the fill and hang the block
(*Marettimo-ROP interface*, Open fills; *Marettimo-ROP design review*, R25).
The ECO is a scripted stage on the final database of the 1.0 top: 86 gates,
four registers and 47 leaf buffers placed in free sites, 82 dead gates
removed, and no released cell moved or resized. The slice is the 1.0 slice,
layout and views. The RTL and bench changes are patches in `eco/`, so `rtl/`
and `tb/` stay as released and `make` still builds the 1.0 layouts byte for
byte.

How it was signed off, in one fresh clone of commit 3a593fc with an empty
build folder and four layout threads:

* `make signoff SIGNOFF_FLAGS=--record` built the 1.0 slice and top and the
  ECO to GDS and gave `SIGNOFF PASS` at all three levels: the slice
  (slice-signoff-10), the 1.0 top (top-signoff-8) and the ECO
  (top-eco1-signoff-2). Their figures equal those recorded in
  `runs/signoff.csv` to the last digit, and the three final DEFs are byte for
  byte those of the layout first signed off at commit 64b156b. The make then
  passed every project check (`make eco1-checks`), the hand-off and the
  Liberty check (`make eco1-handoff`) on the layout that release 1.1 hands
  off, the ECO's top with the 1.0 slice, and exited 0.
* `signoff run --release` then passed for the slice (29 checks, beside the
  make's run of the 1.0 top) and for the ECO (31 checks, alone), each in a run of
  its own on the make's layouts. The 1.0 top's `--release` run on that clone
  was still running at this commit; the 1.0 top's layout is byte for byte
  that of top-signoff-7, whose `--release` run passed.

Two earlier attempts at that make did not pass at the ECO level. At commit
b1ccaf9 its ECO sign-off was killed by the out-of-memory killer with four
sign-off runs on the machine, and a later run of that layout failed
parasitics on nine nets of the new registers, whose names the database held
with raw brackets (mended in 64b156b; top-eco1-signoff-1 then passed). At
commit b59cd3f the three sign-offs side by side were killed again, the ECO's
holding 16.8 GB, so `make signoff` now runs the slice beside the 1.0 top and
then the ECO alone (3a593fc). The slice and the 1.0 top passed in both.

*Marettimo-ROP release 1.1* lists the deliverables and figures, and *ECO 1:
fills open with their request* (in `runs/`) records the ECO.

| target | limit | measured | run (all from one `make signoff` on a clean clone of 3a593fc) | state |
|---|---|---|---|---|
| fill window (*Open fills*) | beats under a waiting request's id, in its request's clock and after its beat 8, dropped and counted; no hang | `+test=stray_window` passes on the patched RTL and on the synthesized and final netlists, and fails on the RTL of release 1.0 | top-eco1-signoff-2 (bench, gatesim) | met |
| sustained fill rate | 31.95 samples per clock or more | 32.0 | bench `+test=workload`, top-eco1-signoff-2 | met |
| new tiles, touched once | about 7.1 samples per clock (bound, no limit) | 5.27 | bench `+test=newtiles` (traffic in *Marettimo-ROP plan*, Throughput), top-eco1-signoff-2 | recorded |
| ECO against the released top | ports, pins, pin order, outline, clock tree and placement frozen; goals on the cells and nets it changes | frozen passes; 154 cells added (goal 171 at most), 82 removed (82), none resized or moved (0), 354 nets rerouted (400) | top-eco1-signoff-2 | met |
| slice setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 1.111 ns, slack 0 or more | +0.0357 ns (func), +8.92 ns (shift) | slice-signoff-10 | met |
| slice hold at FF, 8 ps | slack 0 or more | +0.0138 ns | slice-signoff-10 | met |
| slice clock | port skew 55.6 ps, slew 60 ps at TT | port skew 47.3 ps; slew 42.2 ps | slice-signoff-10 | met |
| slice limits, routing, DRC, LVS | clean | 0 pins over a limit, 0 router markers, DRC and LVS pass | slice-signoff-10 | met |
| slice static drop | 1.0% per rail | VDD 0.776%, VSS 0.672% | slice-signoff-10 | met |
| slice power on the workload | recorded | 41.00 mW, 33.20 mW of it in SRAMs | slice-signoff-10 | recorded |
| top setup and hold | as the slice | setup +0.0377 ns (func), +0.163 ns (shift) at SS; hold +0.0150 ns at FF; 0 pins over a limit, DRC and LVS pass | top-eco1-signoff-2 | met |
| top clock | port skew 55.6 ps, slew 60 ps at TT | port skew 26.1 ps; slew 40.8 ps | top-eco1-signoff-2 | met |
| top power on the workload | recorded | 339.5 mW, each slice at its own 41.00 mW | top-eco1-signoff-2 | recorded |
| top static drop | 2.0% per rail from 16 um bump pads on a 50 um grid | VDD 1.678%, VSS 1.633% (with the slice's, 2.45% and 2.31% of 3%) | top-eco1-signoff-2 | met |
| gate-level simulation | every bench run from three random starts and all ones | all pass, synthesized and final netlists: slice and ECO top | slice-signoff-10, top-eco1-signoff-2 | met |
| outlines | slice at most 20,410 um2, top at most 225,500 um2 | 20,407 um2 (174.96 x 116.64), 225,469 um2 (792.29 x 284.58), both as in release 1.0 | slice-signoff-10, top-eco1-signoff-2 | met |
| flat timing across the hierarchy | slack 0 or more between registers, func and shift, SS and FF | func: setup +26.6 ps (+27.4 ps on the ECO's path into `u_slice_3`), hold +15.0 ps; shift: setup +143.1 ps, hold +15.0 ps | check-flat-timing | met |
| cell list | no cell outside the approved list, clock tree and hold buffers included | 0 at both levels, synthesized, placed and final netlists (*Cell list*) | check-cells | met |
| SLVT share | 35% per level at most | slice 10.4%, top 8.5% | check-slvt | met |
| flops behind clock gates | 95% per level at least | slice 99.98%, top 95.77% | check-gating | met |
| clock skew at port registers and slice pins | 30 ps from the mean | slice 22.9 ps, top 21.9 ps, slice clock pins 3.4 ps apart | check-skew | met |
| scan shift | every chain shifts a pattern unchanged | 36 chains pass, the top's chain 3 four flops longer | check-scan | met |
| reset from all X | no control output unknown after reset | 0 at both levels, patched RTL and final netlist | check-xreset | met |
| idle power | 15% of the sustained workload's at most | 6.36% (6.81 mW idle against 107.09 mW, standard cells; 87% of it in the top's own cells) | check-idle-power | met |
| slice utilization | 54% at the floorplan | 54.8% | check-utilization | met |
| Liberty views against flat timing | 5 ps per port arc at each corner | slice within 1.18, 0.62 and 0.53 ps; ECO top within 2.58, 1.28 and 1.41 ps (SS, TT, FF) | check-liberty | met |
| cells | slice estimate 26,000, top 14,000; about 222,000 in all | slice 28,013 synthesized and 36,935 placed; top 22,768 synthesized (patched RTL) and 58,802 placed; 246,804 in all levels | slice-signoff-10, top-eco1-signoff-2 | recorded |
| coverage | 90% of lines and branches per level | slice 100% and 99.8%; top 99.4% and 99.4% | slice-signoff-10, top-eco1-signoff-2 | met |
| mutants | 85% of all, 70% of control | slice 93.3% and 100%; top 100% and 95% | slice-signoff-10, top-eco1-signoff-2 | met, survivors listed |

The figures of the sign-off runs, the bench and the project checks (check-*)
all come from the one run of `make signoff` on a clean clone of commit
3a593fc. Two slice mutants survive (3 and 27, argued
equivalent at the slice's pins in *Coverage in the bench runs, and the mutant
survivors*), and one of the top's (97, fill beats numbered above 8, which no port shows), as in release 1.0.

### Release 1.0

Release 1.0 is the layout of commit c6460c9. One run of
`make signoff` on a fresh clone of that commit, with an empty build folder
and four layout threads, built both levels to GDS, gave `SIGNOFF PASS` at
both levels with `--record` (runs slice-signoff-8 and top-signoff-6, in
`runs/signoff.csv`), and passed every project check and the Liberty check of
its hand-off views. `signoff run --release` then passed at both levels on
the same layouts, with nothing pending. The RTL is that of commit 1e6a237
throughout (*Marettimo-ROP plan*, RTL freeze). *Marettimo-ROP release 1.0*
lists the deliverables.

| target | limit | measured | run (all on commit c6460c9) | state |
|---|---|---|---|---|
| sustained fill rate | 31.95 samples per clock or more | 32.0 | bench `+test=workload`, top-signoff-6 | met |
| new tiles, touched once | about 7.1 samples per clock (bound, no limit) | 5.27 | bench `+test=newtiles`, top-signoff-6 | recorded |
| slice setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 1.111 ns, slack 0 or more | +0.0357 ns (func), +8.92 ns (shift) | slice-signoff-8 | met |
| slice hold at FF, 8 ps | slack 0 or more | +0.0138 ns | slice-signoff-8 | met |
| slice clock | port skew 55.6 ps, slew 60 ps at TT | port skew 47.3 ps; slew 42.2 ps | slice-signoff-8 | met |
| slice limits, routing, DRC, LVS | clean | 0 pins over a limit, 0 router markers, DRC and LVS pass | slice-signoff-8 | met |
| slice static drop | 1.0% per rail | VDD 0.776%, VSS 0.672% | slice-signoff-8 | met |
| slice power on the workload | recorded | 41.00 mW, 33.20 mW of it in SRAMs | slice-signoff-8 | recorded |
| top setup and hold | as the slice | setup +0.0502 ns (func), +0.163 ns (shift) at SS; hold +0.0150 ns at FF; 0 pins over a limit, DRC and LVS pass | top-signoff-6 | met |
| top clock | port skew 55.6 ps, slew 60 ps at TT | port skew 26.2 ps; slew 40.8 ps | top-signoff-6 | met |
| top power on the workload | recorded | 339.5 mW, each slice at its own 41.00 mW | top-signoff-6 | recorded |
| top static drop | 2.0% per rail from 16 um bump pads on a 50 um grid | VDD 1.678%, VSS 1.633% (with the slice's, 2.45% and 2.31% of 3%) | top-signoff-6 | met |
| gate-level simulation | every bench run from three random starts and all ones | all pass at both levels, synthesized and final netlists | slice-signoff-8, top-signoff-6 | met |
| outlines | slice at most 20,410 um2, top at most 225,500 um2 | 20,407 um2 (174.96 x 116.64), 225,469 um2 (792.29 x 284.58) | slice-signoff-8, top-signoff-6 | met |
| flat timing across the hierarchy | slack 0 or more between registers, func and shift, SS and FF | func: setup +26.6 ps, hold +15.0 ps; shift: setup +143.1 ps, hold +15.0 ps | check-flat-timing | met |
| cell list | no cell outside the approved list, clock tree and hold buffers included | 0 at both levels, synthesized, placed and final netlists (*Cell list*) | check-cells | met |
| SLVT share | 35% per level at most | slice 10.4%, top 8.5% | check-slvt | met |
| flops behind clock gates | 95% per level at least | slice 99.98%, top 95.80% | check-gating | met |
| clock skew at port registers and slice pins | 30 ps from the mean | slice 22.9 ps, top 21.9 ps, slice clock pins 3.4 ps apart | check-skew | met |
| scan shift | every chain shifts a pattern unchanged | 36 chains pass | check-scan | met |
| reset from all X | no control output unknown after reset | 0 at both levels, RTL and final netlist | check-xreset | met |
| idle power | 15% of the sustained workload's at most | 6.36% (6.81 mW idle against 107.08 mW, standard cells; 87% of it in the top's own cells) | check-idle-power | met |
| slice utilization | 54% at the floorplan | 54.8% | check-utilization | met |
| Liberty views against flat timing | 5 ps per port arc at each corner | slice within 1.18, 0.62 and 0.53 ps; top within 2.58, 1.28 and 1.41 ps (SS, TT, FF) | check-liberty | met |
| cells | slice estimate 26,000, top 14,000; about 222,000 in all | slice 28,013 synthesized and 36,935 placed; top 22,786 and 58,730; 246,821 in all levels | slice-signoff-8, top-signoff-6 | recorded |
| coverage | 90% of lines and branches per level | slice 100% and 99.8%; top 99.4% and 99.4% | slice-signoff-8, top-signoff-6 | met |
| mutants | 85% of all, 70% of control | slice 93.3% and 100%; top 100% and 95% | slice-signoff-8, top-signoff-6 | met, survivors listed |

The figures of the project checks (check-*) come from the same run of
`make signoff` on a clean clone of commit c6460c9, as do the bench figures
and both sign-off runs. Two slice mutants survive (3 and 27, both argued equivalent
at the slice's pins in *Coverage in the bench runs, and the mutant
survivors*), and one of the top's (97, fill beats numbered above 8, which no
port shows).

Known fault of release 1.0, mended in release 1.1. A fill opens at the east end when its request
arrives there, not when the request is sent on `l2f_req_valid`. If the
request waits for an L2 request credit and the L2 sends a stray beat 8 under
its id meanwhile, the stray closes the fill; the real beats are then dropped
and counted, and the slice, the quad ports and every later table write or
command hang. Strays numbered 0 to 7 in that window reach the slice
uncounted, and strays numbered 9 to 15 are ignored instead of counted. It
needs an L2 that sends a beat that the interface says must be tolerated, and
no bench run of 1.0 drives one. The 1.0 figures above stand as they were
measured; release 1.1 mends the fault as an ECO on the 1.0 top.

The hand-off views of both levels are built by `make handoff` (*Hand-off
views*), and *Marettimo-ROP integration* gives the notes for the GPU.

Not run or not judged: dynamic drop, current density and package resistance;
the SRAMs' power, which rests on typical-only estimates; a capture mode
(`test_mode` high, `scan_en` low); flat timing in the open timer, which drops
the gated registers in shift (*Flat timing in shift: router against the open
timer*). Six of the top's pins lie outside the 60 um band around the spine
that *Floorplan*, Top pins, asks for.

## Build and test

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), with
OpenROAD, KLayout and Verilator, on a machine with the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a scratch
folder before the first build if the checkout should stay small.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the CI targets below from an empty `build/` |
| `make ci` | bench with mutants at both levels, the ECO's bench on the patched copy, slice through global placement, floorplan and placement checks, equivalence of the placed slice, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make place-rop_slice`, `make place-rop_top` | synthesis, floorplan, power grid, scan and global placement |
| `make finish-rop_slice`, `make finish-rop_top` | clock tree, routing, ECO, fill and GDS |
| `make views-rop_slice`, `make views-rop_top` | the slice's LEF and Liberty for each corner, which the top is built with, and the top's SDC |
| `make handoff` | every hand-off view of both levels into `build/handoff/` with a manifest (*Hand-off views*); views are never committed |
| `make check-liberty` | each level's Liberty views against flat timing of the final netlists, within 5 ps |
| `make doc-images` | the layout pictures in `doc/images/` |
| `make checks` | the project checks of *Project checks* |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make eco1-src`, `make eco1-synth` | the RTL and bench with the ECO's patches in `eco/`, copied into `build/rop_top_eco1/src`, and its synthesis |
| `make eco1-finish` | the ECO on the released top's final database: the points that differ, the cone patch, its place, route and repair, fill and GDS |
| `make bench-rop_top_eco1` | `signoff run --only lock,design,bench` of the ECO's configuration on the patched copy |
| `make eco1-checks`, `make eco1-handoff` | the project checks, and the hand-off views with their Liberty check, on the layout of release 1.1 (the ECO's top with the released slice) |
| `make signoff` | the released slice and top and then the ECO from a clean checkout to GDS, `signoff run` on the slice and the released top side by side and then on the ECO alone (three at once overran the machine's 48 GB), and the project checks, hand-off views and Liberty check of release 1.1; `SIGNOFF_FLAGS=--record` records all three, and a `--release` run of each goes after it on its own |

Only `SIGNOFF PASS` from `signoff run` is signed off. What is not met stands in
`signoff/pending` with its figure.
