Release 1.1: hold buffers, area and power recovered at their causes
====================================================================

Build. A clean clone of commit 8b37d36 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release THREADS=6``. The figures had been recorded before, on a development
build of the same inputs: the lane's whole run with ``--record`` (``lane-14``, SIGNOFF PASS, 28 passed) and
the top's checks that carry recorded figures (``top-15``: size, placement, routing, power, slack,
constrained, exceptions and sdc, with ``--record``, after the lane's whole run). The release build laid
out both levels afresh, and their final DEFs are byte-identical to those of the development build.

Its ``ci-layout`` part rebuilt both levels from synthesis to GDS and the lane's views, and passed the
floorplan checks, the router's slack gate (lane +15.5 ps setup and +7.4 ps hold, top +27.5 and +8.8 ps,
no router violation at either level), the early checks, the wells check (270 n-wells of the lane, each
with a tap, after the generated bad case failed), the equivalence proofs of both routed netlists (lane in
24 s, top in 4 s), the scan shift simulations (8 of 8 lane chains and 34 of 34 block chains after 1,978
shifts), the four-state reset simulations on RTL and netlists, and flat timing (``flat-08``)::

    pass flat-func-SS-setup: 20.1 ps
    pass flat-func-FF-hold: 7.4 ps
    pass flat-shift-SS-setup: 143.4 ps
    pass flat-shift-FF-hold: 7.4 ps

Lane (``lane-15``)::

    signoff run signoff/ifec_lane.toml -j 4 --release
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ifec_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Static drop is 0.70% on VDD and 0.54% on VSS (limit 1%). Mutants: 28 of 30 caught over all modules and 16
of 20 in control logic, with the survivors of ``runs/func-02-mutant-survivors.rst`` (0, 10, 96, 99, 101,
105). Coverage: 257 of 257 lines and 67 of 67 branches. The lock check found no locked copy of the testbench
and limits to compare with beside this clone, which lies outside the working folder, and was not
applicable. It passed in ``lane-14`` (3 of 3 items), run from the working checkout on the same files.

Top (``top-16``)::

    signoff run signoff/ifec_top.toml -j 4 --release
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=430.81 period_ns=0.678 setup_slack_ns=0.034853 hold_slack_ns=0.008446
    SIGNOFF PASS ifec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Static drop is 1.40% on VDD and 1.62% on VSS (limit 2%), 2.10% and 2.16% with the lane's, within the 3% of
the supply. Mutants: 28 of 30 and 16 of 20, with the same survivors as before. ``make targets`` and
``make wells`` then passed (routed utilisation 57.52%, SLVT 5.3% in the lane and 4.8% at the top, port
registers of both levels within 30 ps of their mean arrival at SS and FF, 270 n-wells of the lane and
2,337 of the top each with a tap). The whole ``make signoff`` took 136 minutes, 65 of them in the top's
drc. A clean clone of the same commit passed ``.ci/run`` with an empty ``HOME`` in 24 minutes beside
this build, at a lower priority.

=====================================  ====================  ====================
Figure                                 lane-12, top-14       lane-15, top-16
=====================================  ====================  ====================
lane hold-repair buffers               6,854                 2,172
lane routed utilisation                60.1%                 57.5%
lane cells (routed, no fill or taps)   85,839                80,245
lane setup                             +18.6 ps              +24.0 ps
lane hold                              +9.7 ps               +7.3 ps
lane power                             111.22 mW             105.58 mW
lane drop                              0.66%, 0.64%          0.70%, 0.54%
top setup                              +15.7 ps              +34.9 ps
top hold                               +3.0 ps               +8.4 ps
top power                              453.29 mW             430.81 mW
top drop                               1.48%, 1.71%          1.40%, 1.62%
top cells                              9,226 synthesized     9,156 synthesized
flat setup/hold                        +11.9 / +6.8 ps       +20.1 / +7.4 ps
=====================================  ====================  ====================

The lane's power by class (``make lane-power-split``): clock tree 10.89 to 10.85 mW, hold buffers 3.61 to
0.63 mW, logic 72.43 to 69.82 mW, SRAM 24.28 mW in both. The causes and the runs behind each change are in
``runs/lane-13-repairs-at-causes.rst`` and ``runs/top-15-lane-views-1.1.rst``.

Hand-off. ``make handoff`` on this build passed the views check and failed each of the six damaged copies
at its item, and gathered 16 views with a manifest that names the run and commit. ``make pin-map``
rewrote ``doc/pin_map.csv`` from ``top-16``: 68 of the top's own west-edge pins move within the spine's
range, as the router places them after placement; the soft and symbol pins and the lane's LEF pins are
where they were in 1.0.1. The integration notes cite ``lane-15`` and ``top-16``.

Not met or not run: ``make lane-readings`` fails on this layout (13 of 200 endpoints read 10.1 to 14.2 ps
below the sign-off, see the README's open items). The lane's lock check was not applicable in the clean
clone (above).
