Lane 01: first placement at full size
=====================================

The first synthesis of the full lane (``TEST_PATTERNS`` = 32) gave 75,377 cells at medium effort and missed
the clock by 33 ps in its own estimate, on the sort's stage 6 (``u_lrp_sort.selected`` to ``lrp_rel``).
High effort met it by 1 ps (73,199 cells, 10,989 um2 with the SRAMs) and was kept. That netlist was then
floorplanned, swapped to scan flops, stitched and placed timing-driven, without setup repair.

Cause
-----

The placed lane missed by 64 ps at SS, on 70 endpoints, where synthesis had seen none::

    wns max -63.7
    tns max -8138.5
    g_slot[0].u_lrp_sort.lrp_rel[6] -> g_slot[0].u_chase_patterns.pattern_score[189]: 18 gates, 567 ps of logic, 80 um
    g_slot[0].u_lrp_sort.selected[32] -> g_slot[0].u_lrp_sort.lrp_rel[3]: 15 gates, 503 ps of logic, 79 um
    u_cw_gearbox.word_a -> g_slot[0].u_syndrome_unit.level_counts: 12 gates, 537 ps of logic

Two things that synthesis does not see cost the time. The scan flop's setup is up to 42 ps where the
plain flop's is about 20 ps, and the placer stretches stage 7 over 60 to 80 um, since the pattern registers
are drawn to the evaluators they feed while the sort's registers stay with the sort.

The same run showed two faults of the flow, both found by the floorplan check: the grid builder had made
supply pins on M1, M2 and M5 where the grid meets the die edge, and the scan enable tree was built of
inverter pairs, which the check's first version did not follow.

Fix
---

Synthesis now times cells with a late derate of 1.15 against the layout's 1.05, and placement runs a
setup repair before the clock tree. The grid keeps only its M6 shapes as pins, and the check follows
buffers and inverters with their polarity.

===========================================  ==============  ==============  ==============
Synthesis derate, repair at placement        WNS (ps)        TNS (ps)        Area (um2)
===========================================  ==============  ==============  ==============
1.05, none                                   -63.7           -8,138          12,396
1.10, none                                   -64.7           -7,158          not read
1.15, none                                   -44.6           -5,277          not read
1.05, repair without logic changes           -19.0           -78             12,414
1.10, repair without logic changes           -10.3           -87             12,691
1.15, repair without logic changes           -2.2            -3              12,689
===========================================  ==============  ==============  ==============

Not checked: whether the 1.15 derate keeps its gain over other placement draws (see lane 02), and
anything after placement.
