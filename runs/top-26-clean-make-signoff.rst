Lanes 28 and 29, tops 26 and 27: make signoff from a clean checkout
===================================================================

What ran. A clean clone of commit 253e29d beside the folder that holds the locked copies, an empty build
folder and a fresh HOME, then the project's sign-off target as a user runs it::

    make signoff THREADS=6

``make signoff`` runs ``make signoff-1475`` and then ``make signoff-1600``, each with ``SIGNOFF_FLAGS``
(``--record`` by default). Each first makes the files under ``build`` that the designs name
(``make design-inputs``: the top's patched testbench ``build/bench/ifec_top_tb.sv``), then lays out its
grade from RTL and runs the whole sign-off command on its lane and top. Both grades were built from nothing
in this run.

1,475 MHz grade
---------------

The layout stage of ``signoff-1475`` (``make ci-layout``: both levels through the recovery stage, GDS, the
floorplan, spare, slack and early checks, then both routed netlists EQUIVALENT, scan shift through 8 of 8
and 34 of 34 chains, hclk chain 763 flops, the four-state reset on RTL and netlists with STATUS
0x00000004, flat timing func SS setup +11.0 ps and FF hold +5.2 ps, shift SS setup +91.6 ps), then::

    patch -s -o - tb/ifec_top_tb.sv eco/ifec_top_tb.patch > build/bench/ifec_top_tb.sv
    signoff run signoff/ifec_lane.toml -j 4 --record
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS ifec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_throughput_gbps=235.99 ... cell_area_um2=12218 power_mw=105.49 period_ns=0.678
             setup_slack_ns=0.011278 hold_slack_ns=0.004929 timed_endpoints=75613
    signoff run signoff/ifec_top.toml -j 4 --record
    PASS  coverage     3 of 3 items passed, 2534 s
    PASS  gatesim      24 of 24 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 5009 s
    SIGNOFF PASS ifec_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_throughput_gbps=235.99 bench_latency_cycles=16 ... cell_area_um2=1987.4 power_mw=430.26
             period_ns=0.678 setup_slack_ns=0.041446 hold_slack_ns=0.006801 timed_endpoints=19826

then ``make targets wells handshake-proof``: TARGETS PASS (0 failed), wells of both levels (0 n-wells
without a tap), the handshake proof's fixed and fast_core PASS, control_pin FAIL with a counterexample as
it should, pin_without_skew PASS and escape_taken reached.

1,600 MHz grade
---------------

``signoff-1600`` laid out the grade's lane and top, ran their level and early checks, then::

    signoff run signoff/ifec_lane_1600.toml -j 4 --record
    SIGNOFF PASS ifec_lane_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_throughput_gbps=256 ... cell_area_um2=12316 power_mw=115.95 period_ns=0.625
             setup_slack_ns=0.012031 hold_slack_ns=0.00543 timed_endpoints=75613
    signoff run signoff/ifec_top_1600.toml -j 4 --record
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 5414 s
    SIGNOFF PASS ifec_top_1600: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_throughput_gbps=256 bench_latency_cycles=16 ... cell_area_um2=1985 power_mw=472.68
             period_ns=0.625 setup_slack_ns=0.010253 hold_slack_ns=0.007024 timed_endpoints=19826

The grade's own checks (``make checks-1600``), the last step of ``make signoff``, had started when the
session's time ran out, and did not finish in this run. While the top's sign-off ran, the same clone ran
``make equiv-1600 scan-sim-1600 xsim-1600 flat-1600 spares-1600 wells-1600 readings-1600 slvt-cones-1600``
on the finished layouts: both routed netlists EQUIVALENT, 8 of 8 and 34 of 34 chains shift, the four-state
reset on RTL and netlists with STATUS 0x00000004, flat func SS setup +3.4 ps and FF hold +6.1 ps, shift SS
setup +71.9 ps, spares and wells pass, readings -3.6 to +8.1 ps (READINGS PASS), SLVT 8.6% lane and 8.0%
top. ``dropin-1600``, ``power-1600`` and ``targets-1600`` were not run on this clone.

Figures
-------

Every figure above equals that of the development build's runs of commit 7cd2c45 (``lane-26``, ``top-24``,
``flat-15``, ``lane-27``, ``top-25``, ``flat-16``; ``runs/top-24-reset-launch.rst``): the records that
``--record`` wrote in the clone's ``runs/signoff.csv`` leave the committed file unchanged, and the pictures
of the 1,475 MHz lane and top that ``make picture`` drew from the clone's layouts equal the committed ones
byte for byte.

What was not run: the release bars (``--release``); the 1,600 MHz drop-in, power and target checks (above);
the hand-off targets (``make handoff``,
``make handoff-1600``), which ``make signoff`` does not run.
