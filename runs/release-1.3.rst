Release 1.3: revision 2 of the top, a metal-only change on release 1.2
======================================================================

Build. A clean clone of commit 195fc86, made beside the folder that holds the locked copies and with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` with an empty ``HOME``. It laid
out the lane and revision 1's top from synthesis, made revision 2 on revision 1's final DEF, and ran the
whole sign-off on the lane, on revision 1's top and on revision 2's top, then the project's target and
wells checks and revision 2's own checks. The figures had been recorded before, on development builds of
the same inputs (``lane-18``, ``top-17``, ``top-19``). The final DEFs of all three are byte-identical to
those of the development build.

Its ``ci-layout`` part passed the floorplan checks (lane placed with its spares, top 53 of 53), the spare
checks, the router's slack gate, the early checks, the wells check, the equivalence proofs of both routed
netlists, the scan shift and four-state reset simulations, flat timing of revision 1 (``flat-12``), and
revision 2's layout with its proof against the patched RTL::

    pass flat-func-SS-setup: 11.0 ps
    pass flat-func-FF-hold: 5.2 ps
    pass flat-shift-SS-setup: 65.2 ps
    pass flat-shift-FF-hold: 5.2 ps
    route check: 0 violations in the spliced wiring
    ifec_top 6_final: exit 0 after 8.3 s: EQUIVALENT (exit 0)

Lane (``lane-22``)::

    signoff run signoff/ifec_lane.toml -j 4 --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ifec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +11.3 ps at SS, hold +4.9 ps at FF and 105.49 mW, as in release 1.2.

Revision 1's top (``top-20``)::

    signoff run signoff/ifec_top.toml -j 4 --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ifec_top: 31 passed; not applicable: antenna, rebuilt, faults

Setup +44.7 ps at SS, hold +6.1 ps at FF and 430.17 mW, as in release 1.2. Revision 1 is unchanged by this
release: its RTL, testbenches, scripts and layout are release 1.2's.

Revision 2's top (``top-21``)::

    signoff run signoff/ifec_top_eco1.toml -j 4 --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ifec_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check held revision 2 to revision 1's final DEF with ``cells_added=0``, ``cells_removed=0``,
``cells_resized=0``, ``cells_moved=0`` and ``nets_rerouted=44``. Setup +44.7 ps at SS and hold +6.1 ps at
FF, 430.17 mW, 9,165 synthesized cells from the patched RTL. The bench (12 runs, the flag's test among
them) and the gate simulations on revision 2's netlists pass, and so do coverage and mutants with revision
1's six survivors.

Own checks. ``make targets wells eco1-checks`` passed after the three runs: ``TARGETS PASS: 0 failed``, the
wells of both revisions, and revision 2's scan shift (34 of 34 chains, the hclk chain 762 flops), four-state
reset on the patched RTL and netlist (STATUS reads 0x00000004 after reset), its proof against the patched
RTL, flat timing with revision 1's lanes (``flat-13``), the spares with 20 taken, the leaf arrivals and the
masks::

    pass flat-eco1-func-SS-setup: 11.0 ps
    pass flat-eco1-func-FF-hold: 5.2 ps
    pass flat-eco1-shift-SS-setup: 64.1 ps
    pass flat-eco1-shift-FF-hold: 5.2 ps
    ok    taken: 20 spare cells taken by eco/revision2.txt, its 61 connections compared with the final DEF
    free reach   nand2  24 free, farthest site 81.534 um from one, beyond the 25 um reach
    free reach   reg    27 free, farthest site 35.153 um from one, beyond the 25 um reach
    pass no sink of clknet_leaf_11_hclk at SS moved by more than 1.0 ps, 1 new
    pass no sink of clknet_leaf_11_hclk at FF moved by more than 1.0 ps, 1 new
    masks: 51 layers compared, changed: M2 V1 V2 M3 V3 M4 V4 M5

Hand-off. ``make handoff`` passed as in release 1.2 (17 views). ``make handoff-eco1`` at commit 195fc86
stopped at its byte comparison of the two top abstracts: the abstract written from revision 2 holds the
same 3,381 pins and obstructions as revision 1's, with the supply pins first, because revision 2's
database is read from DEF. The comparison now goes pin by pin (``scripts/same_abstract.py``, commit
116ee52), and ``make handoff-eco1`` then passed on the same build: the views check and its six damaged
cases, and 17 views in ``build/handoff_eco1`` with the spare list's ``taken_by`` column. ``make pin-map``
on revision 1's DEF and on revision 2's gave the committed rows unchanged; only the header line, which
names the run and commit, differs, so ``doc/pin_map.csv`` is kept as committed.

CI. A clean clone of 195fc86 passed ``.ci/run`` with an empty ``HOME`` in 24.7 minutes, run at low priority
beside the release's own flow, with revision 2's bench, layout and proof in it.

Not run: the picture of revision 2, which at the README's scale equals revision 1's.
