Lane 18, top 17, flat 09: release 1.2's figures on a development build
======================================================================

The development build of release 1.2's inputs (spares, recovery stage, the reading of ``lane-16``) laid out
both levels with ``THREADS=6``. Its figures were recorded before the release build, by the lane's whole run
and the top's checks that carry recorded figures, after the lane's run.

Lane (``lane-18``)::

    signoff run signoff/ifec_lane.toml -j 4 --record
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 666 changes
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ifec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +11.3 ps at SS and hold +4.9 ps at FF, both in func. The repairs behind the tree now read as the
sign-off does and keep the flow's 10 ps setup margin, so setup ends near it, where release 1.1's repairs,
reading the joint gates 5 to 10 ps slow, had left +24.0 ps. Static drop is 0.69% on VDD and 0.58% on VSS.
Mutants 28 of 30 over all modules and 16 of 20 in control logic, the same survivors as in 1.1. The frozen
check's figures: 666 cells removed, none added, moved or resized, 1,218 nets routed again.

Top (``top-17``)::

    signoff run signoff/ifec_top.toml --only size,placement,routing,power,slack,constrained,exceptions,sdc,frozen -j 4 --record
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    figures: synth_cells=9181 ... power_mw=430.17 period_ns=0.678 setup_slack_ns=0.044706 hold_slack_ns=0.006055

The frozen check's figures at the top: 127 cells removed, none added, moved or resized, 254 nets routed
again.

Flat timing (``flat-09``, ``make flat-timing``)::

    pass flat-func-SS-setup: 11.0 ps
    pass flat-func-FF-hold: 5.2 ps
    pass flat-shift-SS-setup: 65.2 ps
    pass flat-shift-FF-hold: 5.2 ps

The worst setup path lies inside lane 1, from ``low_syndrome[54]`` of slot 0's pattern unit to an
evaluator's ``error_rel[2]``. Read with two inputs on one net timed together, as the flat session did
before ``FLAT_HOOKS``, the same path was +2.7 ps.

Power before and after the recovery stage
------------------------------------------

The routed database before the stage was signed off for power alone, with its DEF in place of the final
one in a scratch copy of the project, and ``make lane-power-split`` and ``make top-power-split`` split both
tables. The top's lanes count with the final lane's run in both, so the top's figures differ only by its
own stage.

==================================  ===========  ===========  ===========  ===========
Figure                              Lane before  Lane after   Top before   Top after
==================================  ===========  ===========  ===========  ===========
Hold buffers                        1,952        1,286        156          29
Power (mW)                          105.624      105.491      430.174      430.165
Hold class (mW)                     0.58         0.42         0.01         0.00
Logic class (mW)                    70.03        70.06        6.94         6.94
Removed buffers' power before (mW)  0.158                     0.009
Saving (mW)                         0.133                     0.009
==================================  ===========  ===========  ===========  ===========

The top's own power fell from 8.2125 to 8.2033 mW, 0.0092 mW against the removed buffers' 0.0090 mW. The
lane's fell by 0.133 mW against 0.158 mW: its hold class fell by the removed buffers' whole share, and the
logic class rose by 0.03 mW, since each removed buffer's output net is now charged by the cell that drove
the buffer. A power recovery on the recovered lane (``repair_timing -recover_power 100`` with the flow's
10 ps setup margin, on a scratch copy) changed no cell: the worst setup path read 11.0 ps, 1 ps over the
margin, and the recovery keeps the margin. The lane's shortfall stands in ``signoff/pending`` as
``ifec_lane-recovery-power``.

The first trial of the stage, on release 1.1's lane (``lane-17``), fell short the same way: 0.190 mW lower
against the 0.223 mW of its 939 removed buffers.

Other checks of the build
-------------------------

``make targets`` passed every item but the top's bench figures, which the top's partial run does not
produce: placed utilisation 56.34% with the spares (target 56.0 +- 0.5), routed 57.32%, SLVT 7.1% at the lane
and 6.3% at the top, port registers within -26.0 to +8.7 ps of their mean arrival. ``make lane-readings``
failed on two endpoints by 10.3 and 10.7 ps, traced to the two extractions in ``lane-19``.
