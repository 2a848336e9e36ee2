Release runs of 1.0
===================

``make signoff FLOW_THREADS=4 SIGNOFF_CORES=11 CHECK_THREADS=4
SIGNOFF_FLAGS=--record HANDOFF_RUN=top-signoff-6`` ran on a fresh clone of
commit c6460c9 with an empty build folder. Its final DEFs are byte for byte
those of the working build at the same thread count. It gave ``SIGNOFF PASS``
at both levels (slice-signoff-8, top-signoff-6), wrote their figures into
``runs/signoff.csv``, passed every project check and built the hand-off
views, whose Liberty check passed. It exited 0.

In the same clone, ``signoff run signoff/LEVEL.toml --release`` then ran at
each level in a run of its own, with its own output folder (slice at three
cores, top at eight, while the project checks still ran). Both compare their
figures with the record just written. The last lines of each::

   PASS  drc          3 of 3 items passed, 2133 s
   PASS  gatesim      22 of 22 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 2454 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed, 3595 s
   PASS  routing      6 of 6 items passed, 3942 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports state a release with no check left unrun. The figures are in
*Marettimo-ROP release 1.0* and the README.
