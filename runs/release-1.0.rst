Release 1.0: both levels signed off on the 285-row outline
=========================================================

Build. A clean clone of commit e16cb7f with an empty build folder ran ``make signoff`` at 6 threads. Its
``ci-layout`` part rebuilt both levels from synthesis to GDS and the lane's views, and passed the
floorplan checks, the router's slack gate (the lane's -2.5 ps under its pending row), the early checks,
the wells check (270 n-wells of the lane and 2,337 of the top, each with a tap, after the generated bad
case failed), the equivalence proofs of both routed netlists, the scan shift simulations (8 of 8 lane
chains and 34 of 34 block chains after 1,978 shifts), the four-state reset simulations on RTL and
netlists, and flat timing (``flat-04``). Its first sign-off call stopped at once::

    signoff run signoff/ifec_lane.toml -j 4 --record --release
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were therefore recorded first, on the same build, by runs of the checks whose figures the
layout moves (placement, routing, slack, power, size, constrained, exceptions and sdc at the lane, the
same but power at the top), each with ``--record``. ``runs/signoff.csv`` was committed with them
(7344485), the clone moved to that commit (pictures and records only, so no stage was redone), and the
release runs followed one at a time.

Lane (``lane-09``)::

    signoff run signoff/ifec_lane.toml -j 4 --release
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    figures: bench_throughput_gbps=235.99 ... die_area_um2=23085 core_area_um2=22921 cell_area_um2=12859
      power_mw=111.22 period_ns=0.678 setup_slack_ns=0.018635 hold_slack_ns=0.009712
    SIGNOFF PASS ifec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 50 minutes. Static drop is 0.66% on VDD and 0.64% on VSS (limit 1%). Mutants: 28 of 30
caught over all modules and 16 of 20 in control logic. Coverage: 257 of 257 lines and 67 of 67
branches. The rtl check notes that 16 of 45,766 compare points rest on 20,000 random cycles rather than
a proof (the syndrome unit's parity and syndrome registers).

Top (``top-12``). The first release run of the top failed one check, in 65 minutes::

    signoff run signoff/ifec_top.toml -j 4 --release
    FAIL  crossings    8 of 9 items passed
          fail unlisted/shift: 611 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
          u_counters3.u_copy_gate.u_icg.ENA (core_clk).
    figures: ... power_mw=453.56 period_ns=0.678 setup_slack_ns=0.018276 hold_slack_ns=0.00823
    SIGNOFF FAIL ifec_top (not signed off): 29 passed; failed: crossings

With ``scan_en`` now free in shift mode, the check sees the test bypass of the core reset synchroniser
(``test_mode`` high) carry ``core_rst_n`` to the reset stages and to the clock gates' reset terms, which
``scan_en`` held at 1 had hidden. The reset's crossing entry covered func alone. Shift mode now has an
entry of its own (scheme other, taken on its reason: the scan protocol holds ``core_rst_n`` steady while
the chains shift), as the command's help advises for a test mode that bypasses resets. The configuration
changed and the layout did not, so the top alone was run again::

    signoff run signoff/ifec_top.toml -j 4 --release
    PASS  crossings    10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=453.56 period_ns=0.678 setup_slack_ns=0.018276 hold_slack_ns=0.00823
    SIGNOFF PASS ifec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run took 68 minutes, most of it in drc.

Every other check passed in the first run with the same layout: slack, clocks, drc, lvs, ir, power,
bench, coverage, mutants (28 of 30 over all modules, 16 of 20 in control), gatesim, levels, goals and
record. Static drop is 1.48% on VDD and 1.71% on VSS (limit 2%), 2.14% and 2.35% with the lane's, within
the 3% of the supply. ``make targets`` passed on the release layout with the two runs' bench figures.

===============  ====================  ====================
Figure           lane-07, top-10       lane-09, top-12
===============  ====================  ====================
lane die         22,518 um2            23,085 um2
lane setup       +22.2 ps              +18.6 ps
lane hold        +9.9 ps               +9.7 ps
lane power       110.3 mW              111.2 mW
lane drop        0.60%                 0.66%
top die          110,080 um2           112,499 um2
top setup        +21.2 ps              +18.3 ps
top hold         +10.0 ps              +8.2 ps
top power        449.3 mW              453.6 mW
top drop         1.47% VDD, 1.65% VSS  1.48% VDD, 1.71% VSS
top verdict      SIGNOFF OPEN          SIGNOFF PASS
===============  ====================  ====================
