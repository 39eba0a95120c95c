Lane 17: spare cells and the recovery stage, both levels
========================================================

Release 1.1 had no spare cells, and its hold repairs left buffers on paths that meet hold without them on
the final extraction. This record covers the runs that decided the spare grid and the recovery stage, on
release 1.1's layout and on the development build of release 1.2. The figures of 1.2 itself are in the
runs that follow it (``lane-18``, ``top-17``, ``flat-09``).

Recovery on release 1.1's layout
--------------------------------

The stage (``flow/recover.tcl``, ``flow/*/recover.tcl``) was first run on release 1.1's routed databases
(``lane-15`` and ``top-16`` inputs), in a scratch folder. Every chain of hold buffers goes whose driven pins
meet the 5 ps hold margin without the chain, in func and shift at SS and FF on the router's extraction::

    chains 1731, buffers 2172
    removable buffers 939, chains kept 934 (0 with no hold path)
    removed 939 hold buffers, 931 nets routed again
    removed                func   setup.slow 15.5 hold.slow 22.1 setup.fast 146.8 hold.fast 6.0 slew 0 capacitance 0
    inserted 0 hold cells
    violations 0

At the top 282 of 299 buffers went (FF hold 8.8 to 7.3 ps) with no repair and no router violation. The
incremental route took under two minutes at either level. The sign-off's ``frozen`` check, run alone on the
lane's result against the routed DEF, passed 7 of 7 items with ``cells_removed=939``, ``cells_moved=0`` and
``nets_rerouted=1738`` (the router moves neighbours' wires too).

The lane was then signed off for power alone before and after the trial, each DEF in place of the final
one in a scratch copy of the project: 105.58 mW before and 105.39 mW after, 0.190 mW lower, where the 939
removed buffers carried 0.223 mW in the table before it. The rest of their power, the switching of their
output nets, is now drawn by the cells that drove them.

Spare grid
----------

A group must stand within 25 um of every site. Three ways of placing the groups were tried on the top's
placed rows, whose area is three thin strips (the west margin, 3 um wide, the spine's east end, 15 um wide,
and the spine, 23.8 um tall):

=======================================================  ==========  ===========
Placement of the groups                                  Top groups  Lane groups
=======================================================  ==========  ===========
lattice of 30 x 25.65 um over the die, points moved to   46          30
the nearest rows, redundant points dropped
greedy cover of sampled sites                            36          not run
equal cells of each rectangle of rows (kept)             28          32
=======================================================  ==========  ===========

With the top's smallest mix (0.93 um2 with ties) the 28 groups are 26.1 um2, 1.32% of the top's 1,982 um2 of
standard cells, over the 0.5% that spares may take. No placement can meet both: a group reaches at most
50 um along the 3 um margin and 48 um along the 15 um east end, so each margin's two pieces of 164 um need at
least eight groups, and the spine's 320 um at least six more. Twenty-two groups of the required cells are
20.5 um2, 1.0% of the top's cells. The lane's 32 groups are 38.7 um2, 0.32% of its 12,218 um2. The
largest distance from a site to the farthest cell of its nearest group is 21.4 um at the lane and 21.1 um at
the top (``make lane-spares top-spares``), against the 21 um planned and the 25 um allowed.

Spares ahead of the placement repairs
-------------------------------------

Put in right after global placement, the lane's 32 groups changed the repairs that follow: the placed
netlist had 722 more cells than release 1.1's and a different threshold mix, and the floorplan check
failed::

    FAIL  utilisation 56.53% (12113 um2 of cells and taps and 843 um2 of macros over the rows' 299.97 x 76.41 um; target 56.0 +- 0.5)

The groups now come in after the placement's setup repair and before its last legalisation, at both
levels. The repairs then see the same design as in 1.1, and the check passes at 56.34%, of which 0.17
points are the spares.

Development build of 1.2
------------------------

The build also carries the router's reading of ``lane-16``, which times two inputs of a gate on one net arc
by arc. Hold repair at the tree and at global route then left 1,952 hold buffers at the lane, against
2,172 in 1.1, and the recovery stage took out 666 of them::

    routed                 func   setup.slow 11.0 hold.slow 25.1 setup.fast 160.6 hold.fast 9.1 slew 0 capacitance 0
    chains 1424, buffers 1952
    removable buffers 666, chains kept 867 (0 with no hold path)
    removed 666 hold buffers, 656 nets routed again
    removed                func   setup.slow 11.0 hold.slow 23.6 setup.fast 160.6 hold.fast 5.2 slew 0 capacitance 0
    inserted 0 hold cells
    violations 0

At the top, 127 of 156 went, and FF hold came from 7.7 to 6.2 ps on the router's reading. Hold classes
(``make lane-hold-classes`` and ``make top-hold-classes``; before the stage on the routed database with an
extraction of its own, after it on the final database):

==========  ===========  ==========  ==========  ===========  ==========
Class       Lane before  Lane after  Class       Top before   Top after
==========  ===========  ==========  ==========  ===========  ==========
SRAM        217          209         lane        0            0
scan        90           31          scan        145          28
port        964          958         port        1            1
functional  681          88          functional  10           0
total       1,952        1,286       total       156          29
==========  ===========  ==========  ==========  ===========  ==========

The buffers that stay serve paths that miss the margin without them. At the lane 958 are port buffers,
452 of their paths short of it with the reference arrival alone (soft inputs with a minimum delay of 0
into registers clocked about 23 ps late) and 502 short with no skew at all. The SRAM class rests on the
register files' 50 ps hold. Of the functional class, 86 of 88 miss by the tree's own skew between gated
and free branches. At the top the scan class stays, its capture clocks 18 to 37 ps after the launch.

The stage added no hold cell at either level, so no buffer came back. The same build passed the floorplan
checks (lane 56.34%, top 53 of 53), ``make lane-spares top-spares``, the equivalence proofs of both routed
netlists (lane in 20 s, top in 3 s), the scan shift simulations (8 of 8 and 34 of 34 chains), the
four-state reset simulations on RTL and netlists, and the router's slack gate (lane +11.0 ps setup and
+5.2 ps hold, top +47.0 and +6.2 ps, no violation).

Flat timing first read +2.7 ps of setup at SS inside lane 1 (``low_syndrome[54]`` to an evaluator's
``error_rel[2]``), because its session timed two inputs on one net as switching together. With the flat
session reading as the sign-off does (``FLAT_HOOKS``) it reads +11.0 ps, the lane's own figure.
