Cell-list audit of the clean run
================================

``make check-cells-rop_slice check-slvt-rop_slice check-cells-rop_top
check-slvt-rop_top`` on the final views of the clean run of commit b5ef5e2
(*Sign-off of the top from a clean checkout*), with the audit that reads the
placed netlist too. Every check passed. The tables by family and flavour are
in *Cell list*. Excerpt of the output::

   cells: build/rop_slice/synth/rop_slice.v: 28013 cells, 0 SLVT (0.0%), 7 macros
   cells: build/rop_slice/place.v: 31549 cells, 2009 SLVT (6.4%), 7 macros
   cells: build/rop_slice/final/rop_slice.v: 35994 cells, 3797 SLVT (10.5%), 7 macros
   cells: by type final/rop_slice.v    flop              0       0       0       0
   cells: by type final/rop_slice.v    scan flop      8660     293       0    8953
   cells: by type final/rop_slice.v    latch             0       0       0       0
   cells: by type final/rop_slice.v    clock gate      246     430       0     676
   cells: by type final/rop_slice.v    buffer         5918     279     710    6907
   cells: by type final/rop_slice.v    inverter       4684     690     797    6171
   cells: by type final/rop_slice.v    logic gate     8190    2746    2290   13226
   cells: by type final/rop_slice.v    tie               0      61       0      61
   cells: by type final/rop_slice.v    tap            2990       0       0    2990
   cells: by type final/rop_slice.v    filler            0       0       0       0
   cells: by type final/rop_slice.v    macro             0       0       0       7
   cells: by type final/rop_slice.v    all           30688    4499    3797   38991
   cells: by type final/rop_slice.v    without taps, fillers and macros R 27698, L 4499, SL 3797, SLVT 10.5%
   cells: by type final/rop_slice.v    off the approved list 0
   cells: build/rop_slice/final/rop_slice.def: 35994 cells, 3797 SLVT (10.5%), 7 macros
   cells: build/rop_slice/final/rop_slice.def: 255 buffers and inverters on clock nets
   FIGURE cells_off_list_rop_slice 0
   FIGURE clock_cells_off_list_rop_slice 0
   PASS
   FIGURE slvt_share_pct_rop_slice 10.5
   PASS
   cells: build/rop_top/synth/rop_top.v: 22758 cells, 0 SLVT (0.0%), 8 macros
   cells: build/rop_top/place.v: 36616 cells, 845 SLVT (2.3%), 8 macros
   cells: build/rop_top/final/rop_top.v: 64671 cells, 5095 SLVT (7.9%), 8 macros
   cells: by type final/rop_top.v      flop             12       0       0      12
   cells: by type final/rop_top.v      scan flop     11352      62       0   11414
   cells: by type final/rop_top.v      latch             1       0       0       1
   cells: by type final/rop_top.v      clock gate       86     880       0     966
   cells: by type final/rop_top.v      buffer        33842    3557    4528   41927
   cells: by type final/rop_top.v      inverter       2666     670     252    3588
   cells: by type final/rop_top.v      logic gate     5915     530     315    6760
   cells: by type final/rop_top.v      tie               0       3       0       3
   cells: by type final/rop_top.v      tap            7556       0       0    7556
   cells: by type final/rop_top.v      filler            0       0       0       0
   cells: by type final/rop_top.v      macro             0       0       0       8
   cells: by type final/rop_top.v      all           61430    5702    5095   72235
   cells: by type final/rop_top.v      without taps, fillers and macros R 53874, L 5702, SL 5095, SLVT 7.9%
   cells: by type final/rop_top.v      off the approved list 0
   cells: build/rop_top/final/rop_top.def: 64671 cells, 5095 SLVT (7.9%), 8 macros
   cells: build/rop_top/final/rop_top.def: 503 buffers and inverters on clock nets
   FIGURE cells_off_list_rop_top 0
   FIGURE clock_cells_off_list_rop_top 0
   PASS
   FIGURE slvt_share_pct_rop_top 7.9
   PASS
