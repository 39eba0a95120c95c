Release 1.0.1: the router's reading corrected, the lane's views without its aim
===============================================================================

Build. A clean clone of commit e8b22aa with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release THREADS=6``. The figures had been recorded before, on a development
build of the same commit's inputs: the lane's whole run with ``--record`` (``lane-11``, SIGNOFF PASS, 27
passed, figures equal to ``lane-09`` on a byte-identical DEF) and the top's checks that carry recorded
figures (``top-13``: size, placement, routing, power, slack, constrained, exceptions and sdc, with
``--record``, after the lane's whole run so that the top's power counts the lane's own). Layouts repeat
exactly at a fixed thread count, so the clean build's figures must equal the record, which the record
check holds them to.

Its ``ci-layout`` part rebuilt both levels from synthesis to GDS and the lane's views, and passed the
floorplan checks, the router's slack gate with no pending row (lane +24.2 ps setup and +10.0 ps hold,
top +11.9 and +6.8 ps), the early checks, the wells check (270 n-wells of the lane and 2,337 of the top,
each with a tap, after the generated bad case failed), the equivalence proofs of both routed netlists,
the scan shift simulations (8 of 8 lane chains and 34 of 34 block chains after 1,978 shifts), the
four-state reset simulations on RTL and netlists, and flat timing (``flat-06``)::

    pass flat-func-SS-setup: 11.9 ps
    pass flat-func-FF-hold: 6.8 ps
    pass flat-shift-SS-setup: 88.9 ps
    pass flat-shift-FF-hold: 6.8 ps

Lane (``lane-12``)::

    signoff run signoff/ifec_lane.toml -j 4 --release
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=111.22 period_ns=0.678 setup_slack_ns=0.018635 hold_slack_ns=0.009712
    SIGNOFF PASS ifec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Static drop is 0.66% on VDD and 0.64% on VSS (limit 1%). Mutants: 28 of 30 caught over all modules and
16 of 20 in control logic, with the survivors of ``runs/func-02-mutant-survivors.rst``. Coverage: 257 of
257 lines and 67 of 67 branches. Every figure equals the record and the release 1.0 run, because the
lane's layout did not change.

Top (``top-14``)::

    signoff run signoff/ifec_top.toml -j 4 --release
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=453.29 period_ns=0.678 setup_slack_ns=0.015709 hold_slack_ns=0.00301
    SIGNOFF PASS ifec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Static drop is 1.48% on VDD and 1.71% on VSS (limit 2%), 2.14% and 2.35% with the lane's, within the 3% of
the supply. Mutants: 28 of 30 and 16 of 20, with the same survivors as before. ``make targets`` and
``make wells`` then passed (SLVT 14.5% in the lane and 3.0% at the top, port registers of both levels
within 30 ps of their mean arrival at SS and FF). The whole ``make signoff`` took 136 minutes, about 70 of
them in the top's run, most of that in drc.

===============  ====================  ====================
Figure           lane-09, top-12       lane-12, top-14
===============  ====================  ====================
lane setup       +18.6 ps              +18.6 ps
lane hold        +9.7 ps               +9.7 ps
lane router      -2.5 ps (pending)     +24.2 ps
lane power       111.2 mW              111.2 mW
lane drop        0.66%, 0.64%          0.66%, 0.64%
top setup        +18.3 ps              +15.7 ps
top hold         +8.2 ps               +3.0 ps
top power        453.6 mW              453.3 mW
top drop         1.48%, 1.71%          1.48%, 1.71%
top cells        9,112 synthesized     9,226 synthesized
flat setup/hold  +11.8 / +9.4 ps       +11.9 / +6.8 ps
===============  ====================  ====================

What changed the top: the lane's timing views had been written with the router's aim in force, which adds
a coupling factor to late arcs and hastens early ones. Written as the sign-off reads the lane, the views
are faster on late arcs and slower on early ones (first table values 16 ps smaller on average), so the
top's synthesis and repairs met timing with fewer cells and hold buffers (1,966 um2 of cells against
2,001), and its hold margin at FF fell from +8.2 to +3.0 ps in the sign-off and from +9.4 to +6.8 ps in
flat timing. Both still pass.

Not run for this release: ``make lane-readings`` on the release build (it was run on the same layout in
``lane-10``), and ``make handoff``, whose views would differ from those of release 1.0 in the lane's
Liberty and the top's netlist, SPEF and GDS.

CI. With the release committed (3c04d38) and nothing else running on the machine, a clean clone passed
``.ci/run`` with an empty ``HOME`` in 1,231 s (21 minutes), where 1.0 had taken about 32 minutes with the
two levels' function checks one after the other. The top's mutants check, 18 minutes, is now the longest
branch, beside the flow and its netlist checks.
