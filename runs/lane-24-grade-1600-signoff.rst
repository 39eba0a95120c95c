Lane 24: speed grade 1600, the lane's sign-off
==============================================

The whole sign-off of ``ifec_lane_1600`` was started on run 3 of ``lane-23`` (the development build, 6
threads) and stopped once two checks had failed, since their fixes change the layout::

    FAIL  electrical   10 of 13 items passed, 576 s
            fail slew/func/SS: 1 pins over; worst g_slot[1].u_chase_patterns.parity_out$_DFF_P_/SE 0.3232 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst g_slot[1].u_chase_patterns.parity_out$_DFF_P_/SE 0.3232 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    PASS  slack        36 of 36 items passed, 578 s

Every check that had finished by then passed: lock, size, placement, design, structure, frozen, LVS, equiv,
crossings, parasitics, slack, corners, grid and coverage.

Slew on the scan_en tree
------------------------

The flop's SE pin hangs on a leaf inverter of the ``scan_en`` tree (``rebuffer1525``, INVx4, 57 to 63 fF).
The two extractions of that net agree (38.3 fF and 4.53 kohm in the router's, 39.5 fF and 4.59 kohm in the
sign-off's). The router reads 138 ps at the pin in func and 309 ps in shift, where ``scan_en`` switches
and the slow edges build up along the tree. The flow repairs slews in func alone, where ``scan_en`` is a
constant under case analysis. The sign-off reads 323 ps in both modes. The grade's global route stage now
repairs slew and capacitance once more in shift, ahead of its shift hold repair, which added 5 buffers on
4 nets of the tree.

core_rst_n's port buffer
------------------------

Setup repair behind the tree had rebuilt the reset's cone into the four clock gates' enables and hung three
cells on ``core_rst_n`` itself (a buffer, an inverter and an AND2). The release's hooks keep port buffers,
which the repair keeps, but nothing stops it from adding loads beside them. A first fix held the port's
net from placement on (``set_dont_touch``). The reset could then not be buffered, and the placement read
-78.4 ps on ``core_rst_n`` to ``beat_valid`` (against -19.7 ps), so it was dropped. The grade's global route
stage now puts a buffer (BUFx6f, SLVT) ahead of all loads of any input port that drives more than one cell or
anything but a buffer, inverter or hold cell, once the stage's setup repairs are done, and holds that net.
Only ``core_rst_n`` took one. The reset's paths to the clock gates kept their slack: the stage ended at
+14.1 ps, as before.

================================  ==============  ==============
Lane, router's reading            Run 3           Final
================================  ==============  ==============
setup at SS after the recovery    +16.5           +16.5
hold at FF after the recovery     +6.4            +5.4
hold buffers left                 921             918
loads on ``core_rst_n``           3 cells         1 buffer
================================  ==============  ==============

Sign-off
--------

The whole sign-off of the final layout, with ``--record`` on the development build, took 30 minutes beside
the top's layout runs::

    SIGNOFF PASS ifec_lane_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_throughput_gbps=256 bench_latency_cycles=15 ... synth_cells=69223 cell_area_um2=12316
             wire_length_um=7.4038e+05 power_mw=115.95 period_ns=0.625 setup_slack_ns=0.012031 hold_slack_ns=0.00543

=================================  ======================  ======================
Lane                               Release 1.3 (678 ps)    Grade 1600 (625 ps)
=================================  ======================  ======================
setup at SS, hold (sign-off)       +11.3 ps, +4.9 ps       +12.0 ps, +5.4 ps
cell area                          12,218 um2              12,316 um2
wire                               717,012 um              740,380 um
power (TT, workload)               105.49 mW               115.95 mW
static IR, VDD and VSS             0.69%, 0.58%            0.72%, 0.60%
hold buffers                       1,286                   918
SLVT (routed netlist)              7.1%                    8.6%
=================================  ======================  ======================

The worst setup path runs from ``g_slot[1].g_evaluator[28]...error_rel[2]`` into the candidate selector.
Power grows by 9.9% against the clock's 8.5% (``make power-1600`` and ``make lane-power-split``): the
register files by 8.2%, logic by 10.2% (70.06 to 77.19 mW), and the clock tree by 12.8% (10.74 to 12.12 mW,
753 cells against 472). The tree builder made 749 buffers with 660 leaves on the grade's placement, against
468 and 396 on the release's, with the same settings; why was not traced. Leakage grows only from 464 to
475 uW, of which the register files hold 387 uW in both. The
readings check on this layout passed (``lane-23``).
