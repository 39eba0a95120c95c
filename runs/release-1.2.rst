Release 1.2: spare cells and a recovery stage on the routed database
====================================================================

Build. A clean clone of commit a8e6337, made beside the folder that holds the locked copies and with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` with an empty ``HOME``. The
figures had been recorded before, on a development build of the same inputs: the lane's whole run with
``--record`` (``lane-18``) and the top's checks that carry recorded figures, frozen included (``top-17``).
The release build laid out both levels afresh, and their final DEFs are byte-identical to those of the
development build.

Its ``ci-layout`` part rebuilt both levels from synthesis to GDS and the lane's views, and passed the
floorplan checks (lane placed at 56.34% with the spares, top 53 of 53), the spare checks (lane 32 groups,
448 cells, farthest site 21.4 um from its group; top 28 groups, 280 cells, 21.1 um), the router's slack
gate (lane +11.0 ps setup and +5.2 ps hold, top +47.0 and +6.2 ps, no router violation after the recovery
stage at either level), the early checks, the wells check, the equivalence proofs of both routed
netlists, the scan shift simulations (8 of 8 lane chains and 34 of 34 block chains, the 156 spare
registers on none), the four-state reset simulations on RTL and netlists, and flat timing (``flat-10``)::

    pass flat-func-SS-setup: 11.0 ps
    pass flat-func-FF-hold: 5.2 ps
    pass flat-shift-SS-setup: 65.2 ps
    pass flat-shift-FF-hold: 5.2 ps

The recovery stage removed 666 of the lane's 1,952 hold buffers and 127 of the top's 156, added none, and
left no router violation.

Lane (``lane-20``)::

    signoff run signoff/ifec_lane.toml -j 4 --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ifec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +11.3 ps at SS and hold +4.9 ps at FF; 105.49 mW; static drop 0.69% on VDD and 0.58% on VSS (limit
1%). Mutants: 28 of 30 caught over all modules and 16 of 20 in control logic, with the survivors of
``runs/func-02-mutant-survivors.rst``. Coverage: 257 of 257 lines and 67 of 67 branches. The lock check
compared the locked testbench and limits with the clone's, which release 1.1's run could not. The frozen
check held the final layout to the routed database: 666 cells removed, none added, moved or resized, and
1,218 nets routed again.

Top (``top-18``)::

    signoff run signoff/ifec_top.toml -j 4 --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ifec_top: 31 passed; not applicable: antenna, rebuilt, faults

Setup +44.7 ps at SS and hold +6.1 ps at FF; 430.17 mW with each lane at its own run's 105.49 mW;
static drop 1.40% on VDD and 1.62% on VSS (limit 2%), 2.09% and 2.20% with the lane's. Mutants 28 of 30
and 16 of 20, coverage 436 of 436 lines and 157 of 157 branches. The frozen check: 127 cells removed,
none added, moved or resized, 254 nets routed again. ``make targets`` and ``make wells`` passed after both
runs (placed utilisation 56.34% with the spares and 56.17% without, routed 57.32% and 57.15%).

Hand-off. ``make handoff`` on the release build passed the views check, required all six damaged copies
to fail at their items, held both levels to their spare groups, and gathered 17 views with a manifest
that names commit a8e6337 (tree clean) and the run, among them ``spare_cells.tsv`` with the 728 spare
cells of both levels. ``make pin-map`` wrote ``doc/pin_map.csv`` from the release top: the soft and symbol
pins are where they were in 1.1, and 68 of the top's own west-edge pins (AHB, clock, reset, mode, two scan
outputs) changed height within the spine's range, because the top was placed again (Pin map, in the
integration notes).

Targets of the release:

=========================================  ==================  ==================================
Target                                     Bound               Release 1.2
=========================================  ==================  ==================================
Lane hold-repair buffers                   at most 1,400       1,286 (2,172 in 1.1)
Top hold-repair buffers                    at most 100         29 (299 in 1.1)
Spare area, lane                           at most 0.5%        0.32%
Spare area, top                            at most 0.5%        1.32%, missed (``lane-17``)
Power after the recovery stage, lane       removed share off   0.133 of 0.158 mW, missed
Power after the recovery stage, top        removed share off   0.0092 of 0.0090 mW
Both levels SIGNOFF PASS, release bars     lock and frozen in  lane-20, top-18
Flat timing, both modes, SS and FF         clean               +11.0 ps setup, +5.2 ps hold
=========================================  ==================  ==================================

For comparison, release 1.1's lane drew 105.58 mW and its top 430.81 mW. CI (``.ci/run``) passed on a clean
clone of a8e6337 with an empty ``HOME`` in 22 minutes, run beside the release build at lower priority.
