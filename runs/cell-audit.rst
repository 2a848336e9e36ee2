Cell-list audit of the clean run
================================

``make check-cells-rop_slice check-slvt-rop_slice check-cells-rop_top
check-slvt-rop_top`` ran inside the clean run of commit c6460c9 (the ``make
signoff`` of slice-signoff-8 and top-signoff-6), on its final views, with the
audit that reads the placed netlist too. Every check passed. The tables by family and flavour are
in *Cell list*. Excerpt of the output::

   cells: build/rop_slice/synth/rop_slice.v: 28013 cells, 0 SLVT (0.0%), 7 macros
   cells: build/rop_slice/place.v: 31537 cells, 2646 SLVT (8.4%), 7 macros
   cells: build/rop_slice/final/rop_slice.v: 36935 cells, 3854 SLVT (10.4%), 7 macros
   cells: by type final/rop_slice.v    flop              0       0       0       0
   cells: by type final/rop_slice.v    scan flop      8570     383       0    8953
   cells: by type final/rop_slice.v    latch             0       0       0       0
   cells: by type final/rop_slice.v    clock gate       79     597       0     676
   cells: by type final/rop_slice.v    buffer         6714     139     690    7543
   cells: by type final/rop_slice.v    inverter       4638     480    1158    6276
   cells: by type final/rop_slice.v    logic gate     7814    3606    2006   13426
   cells: by type final/rop_slice.v    tie               0      61       0      61
   cells: by type final/rop_slice.v    tap            2990       0       0    2990
   cells: by type final/rop_slice.v    filler            0       0       0       0
   cells: by type final/rop_slice.v    macro             0       0       0       7
   cells: by type final/rop_slice.v    all           30805    5266    3854   39932
   cells: by type final/rop_slice.v    without taps, fillers and macros R 27815, L 5266, SL 3854, SLVT 10.4%
   cells: by type final/rop_slice.v    off the approved list 0
   cells: build/rop_slice/final/rop_slice.def: 36935 cells, 3854 SLVT (10.4%), 7 macros
   cells: build/rop_slice/final/rop_slice.def: 308 buffers and inverters on clock nets
   FIGURE cells_off_list_rop_slice 0
   FIGURE clock_cells_off_list_rop_slice 0
   PASS
   FIGURE slvt_share_pct_rop_slice 10.4
   PASS
   cells: build/rop_top/synth/rop_top.v: 22786 cells, 0 SLVT (0.0%), 8 macros
   cells: build/rop_top/place.v: 36251 cells, 1220 SLVT (3.4%), 8 macros
   cells: build/rop_top/final/rop_top.v: 58730 cells, 4994 SLVT (8.5%), 8 macros
   cells: by type final/rop_top.v      flop             12       0       0      12
   cells: by type final/rop_top.v      scan flop     11373      41       0   11414
   cells: by type final/rop_top.v      latch             1       0       0       1
   cells: by type final/rop_top.v      clock gate       61     905       0     966
   cells: by type final/rop_top.v      buffer        28005    3735    4200   35940
   cells: by type final/rop_top.v      inverter       2549     812     270    3631
   cells: by type final/rop_top.v      logic gate     5658     581     524    6763
   cells: by type final/rop_top.v      tie               0       3       0       3
   cells: by type final/rop_top.v      tap            7556       0       0    7556
   cells: by type final/rop_top.v      filler            0       0       0       0
   cells: by type final/rop_top.v      macro             0       0       0       8
   cells: by type final/rop_top.v      all           55215    6077    4994   66294
   cells: by type final/rop_top.v      without taps, fillers and macros R 47659, L 6077, SL 4994, SLVT 8.5%
   cells: by type final/rop_top.v      off the approved list 0
   cells: build/rop_top/final/rop_top.def: 58730 cells, 4994 SLVT (8.5%), 8 macros
   cells: build/rop_top/final/rop_top.def: 420 buffers and inverters on clock nets
   FIGURE cells_off_list_rop_top 0
   FIGURE clock_cells_off_list_rop_top 0
   PASS
   FIGURE slvt_share_pct_rop_top 8.5
   PASS
