Lane 23: speed grade 1600, placement gate and routed closure
=============================================================

The grade's lane starts from release 1.3's synthesised netlist (79,879 cells, 7.1% SLVT after the release's
layout) on the release's outline, at 625 ps with scan flops, clock gates, on-chip variation and uncertainty in.
Every run below was made on the development build with 6 threads. Slacks are the router's reading at SS in
func, in ps, and the sign-off's where named.

Placement
---------

The release's placement script repairs setup by sizing, buffering and rebuilding cones. The grade's
(``flow/lane/place_1600.tcl``) keeps the script and narrows that repair to threshold swaps, which keep each
cell's footprint and pin shapes. All placements start from the same global placement unless noted.

==================================  ===============  ===============  ===============  ===============
Placement                           A                B                C                D
==================================  ===============  ===============  ===============  ===============
swaps to                            any faster       SLVT alone       SLVT alone       SLVT alone
                                    threshold
slack that still takes a swap       20               25               25               20
cells swapped                       26,092           9,428            7,103            9,084
worst end before the swaps          -92.0            -92.0            -128.5           -92.0
worst end after the swaps           -57.7            -32.0            -54.6            -32.0
setup at the end of the stage       -42.6            -19.7            -47.4            -30.1
SLVT cells                          6,308            12,945           10,655           12,601
SLVT share                          7.9%             16.2%            13.3%            15.8%
placed utilisation (spares in)      56.4%            56.4%            56.4%            56.4%
==================================  ===============  ===============  ===============  ===============

A let the repair take LVT for RVT on most cells (18,320 LVT afterwards), which gains little on paths of 10 to
20 gates. B bars LVT and RVT as targets for the swap. C is B with the SLVT clock gates freed for the whole
stage: a different set of usable cells changed the timing-driven global placement itself, and its worst end
started 36 ps lower, so the gates are freed only behind the tree. D is B at 20 ps: it ends 10 ps lower after
the spare groups and legalisation, and routed it kept 1,566 hold buffers (646 removed by the recovery
stage). B is taken, and a second
round of swaps after the spare groups and the last legalisation finds no cell left to swap: the cells of its
worst paths are SLVT already. The paths that limit B after the stage::

    -19.7  g_slot[1].g_evaluator[21].error_rel[0] -> u_candidate_select.g_depth[2].node[91]   20 gates, 460 ps of logic
    -11.6  u_cw_gearbox.word_b[72] -> g_slot[1].u_syndrome_unit.parity                       10 gates, 456 ps of logic
     -9.7  g_slot[1].u_lrp_sort.below_list[28] -> u_chase_patterns.lrp_column[9]              187 um, 107 ps of buffers
     -9.5  g_slot[1].u_chase_patterns.high_syndrome[18] -> g_evaluator[20].error_rel[0]      10 gates, 91 um of wire

Placement B is within the gate's 5% of the period (31 ps) at 3.1%, and within the utilisation band. Its paths
are logic, not wire: the one path with a long wire (``lrp_column``) is 10 ps short, so no grouping or density
change of the evaluator array was tried.

Behind the tree
---------------

============================================  =============  =============  =============
Run (placement B)                             1              2              3
============================================  =============  =============  =============
clock gates                                   RVT            SLVT after     SLVT after the
                                                             the tree       tree, tree evened
clock tree stage, worst setup                 -55.6          -33.3          +11.9
global route stage, worst setup               -60.7          +14.2          +14.1
routed and recovered, worst setup             -26.4          +13.1          +16.5
routed, worst hold at FF                      +5.8           +6.8           +6.4
hold buffers inserted (tree, route)           2,359          2,209          1,710
removed by the recovery stage                 1,106          806            789
hold buffers left                             1,253          1,403          921
============================================  =============  =============  =============

Run 1 failed only on ``core_rst_n`` to the enables of the four clock gates (two array gates, slot 1's gate and
the symbol gearbox's). The gates sit at the root of the tree, 242 ps ahead of the registers' mean arrival from
which the reset's 260 ps budget counts, and the RVT gate's enable setup is 77 ps at SS. Repairs leave clock
gates as they are, so the grade's hooks swap each gate whose enable misses the setup margin at the tree
stage for its SLVT twin, whose setup is about 50 ps. Run 2 passed the sign-off's ``slack`` and ``electrical``
checks, but the swap made the gated branches earlier than the tree had balanced them, and the hold repairs
left 1,403 buffers, over the limit of 1,400 (SRAM class 231, scan 79, port 1,093, against 209, 31 and 958 in
the release). Run 3 evens the tree out again after the swap, within the tree's own skew and slew bounds, and
keeps 921.

The router's readings
---------------------

``make readings-1600`` holds the router's final reading, with the grade's two corrections, against the
sign-off's 200 worst endpoints. It passed on run 2's layout and on the grade's final layout (``lane-24``)::

    readings: 200 endpoints, gap flow minus sign-off mean +1.5 ps, from -3.2 to +6.0 ps; worst setup flow 13.1 ps, sign-off 13.8 ps
    readings: 200 endpoints, gap flow minus sign-off mean +1.5 ps, from -3.6 to +8.1 ps; worst setup flow 16.5 ps, sign-off 12.0 ps

The same corrections applied to release 1.3's lane gave a mean of +1.1 ps, from -2.9 to +8.4 ps, where the
release's reading (no corrections) gave -4.8 ps, from -10.7 to +5.1 ps (``lane-19``). The output-port
correction alone took ``stat_bits[1]`` from +66.6 to +106.4 ps on the router's reading of release 1.3's lane,
against the sign-off's +105.7 ps (``lane-21``).

Endpoints of release 1.3's lane, setup slack at SS in ps, as the sign-off and the router read them:

=====================================================  ========  ===============  ===============
Endpoint                                               Sign-off  Router, release  Router, grade's
                                                                 reading          corrections
=====================================================  ========  ===============  ===============
``g_slot[0].g_evaluator[21]...error_rel[1]``           +22.2     +11.9            +19.8
``g_slot[0].g_evaluator[23]...error_rel[2]``           +27.7     +17.0            +28.8
``g_slot[1].u_candidate_select.g_depth[2].node[2]``    +11.3     +13.3            +18.9
``g_slot[0].u_array_gate.u_icg/ENA``                   +23.5     +27.8            +31.9
=====================================================  ========  ===============  ===============

The largest optimistic gaps after the corrections are the array gates' enables (+8.4 ps), which the router
already read 4 to 5 ps better than the sign-off. That part of the gap was not traced.

The grade's setup margin is the largest optimistic gap over the layouts read with the grade's corrections
(8.4 ps on release 1.3's lane, 6.0 and 8.1 ps on the grade's) plus 1.6 ps for what a new layout moves:
10 ps, as in the release, so the margin was not changed and the layout was not made again. The final
layout's largest gap (8.1 ps, ``level_counts[19]`` of slot 1) leaves 1.9 ps of that spare.

Not done
--------

The per-net-size factors (``flow/lane/extraction_1600.tsv``) were measured once, on release 1.3's lane, and
not again on the grade's. The route stage's own repair extracts inside the router and reads its extraction
unscaled. Useful skew was not tried, since the routed paths close without it.
