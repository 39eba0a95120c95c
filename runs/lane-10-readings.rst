Lane 10: the router's final reading against the sign-off's
==========================================================

The release layout (``lane-09``) left one row in ``signoff/pending``: at the end of the flow the router
read -2.5 ps of setup slack on ``core_rst_n`` into the enable of the slot clock gate
``g_slot[1].g_gated.u_slot_gate.u_icg``, where the sign-off read +18.6 ps on the same path of the same
layout. The two reports of the path are set side by side below. The sign-off's comes from its own timing
of ``lane-09`` (func, SS). The router's comes from the final database and SPEF of the same layout, read
as the final stage read it then (before) and as it reads it now (after). Times are in ps.

=====================================  ==============  ==============  ==============
Arc                                    Sign-off        Router, before  Flow, after
=====================================  ==============  ==============  ==============
reference clock arrival (input delay)  263.5           251.7           260.2
input delay                            260.0           260.0           260.0
``core_rst_n`` port (BUFx4 driver)     10.9            9.6             9.2
net and ``rebuffer10881`` (INVx8)      11.5            20.0            13.3
net and ``rebuffer1675`` (INVx8)       11.8            15.6            11.3
net and ``remap12166`` (AND2x6)        30.6            38.0            30.1
net and ``_086822_`` (INVx11)          18.8            30.6            17.7
net to the gate's ``ENA``              5.8             8.2             5.3
data arrival                           612.9           633.9           607.2
capture clock at the gate's ``CLK``    717.2           716.7           716.7
uncertainty, CRPR                      -20.0, 0        -20.0, 0        -20.0, 0
gating setup (ICGx1)                   65.6            65.3            65.3
slack                                  +18.6           -2.5            +24.2
=====================================  ==============  ==============  ==============

Loads and slews agree within a few percent on every stage (for example 12.6 fF and 26.5 ps at the
AND2x6's output in the sign-off, 12.0 fF and 25.5 ps in the router). Both read the same SDC with its 5%
early and late derates. The sign-off extracts the layout afresh with the kit's rules and a resistance per
via cut. The router reads the SPEF of its own extraction with the same rules file, which gives 1 to 5%
less load on these nets.

Two arcs part, for two causes.

- The router's aim. From the clock tree on, the lane's flow sets the router's sign-off aim, which adds
  a coupling factor on top of the tables: late edges are pushed out by the neighbours whose switching
  windows meet them. The database keeps the setting, and the final stage's reports kept it. The
  sign-off times the tables alone, with no coupling. On this path the aim adds 35 ps to the four gates
  and their nets (122.1 ps from the input delay to the pin, against 87.0 ps with the aim off).
- The reference register of the input delay. The SDC counts port budgets from the register whose clock
  arrival is nearest the mean (``at_mean_arrival``). The final stage read the SDC before it had read the
  extracted wires, so the register it chose was the one nearest the mean of an unloaded tree. On the
  extracted wires its clock arrives at 251.7 ps, 11.8 ps ahead of the sign-off's reference (263.5 ps),
  so every input path launched that much too early in the router's reading. Chosen on the extracted
  wires, the router's reference arrives at 260.2 ps. The last 3.3 ps are the two extractions.

The first cause made the router's figure 35 ps too pessimistic and the second 8.5 ps too optimistic.

Fix
---

The flow now reads the routed lane at its end as the sign-off does. After the extraction the final
stage reads the SDC again, so the reference register is chosen on the extracted wires, and turns the aim
off. The timing views, which had also been written with the aim in force (the database keeps it, and
only the hook had been skipped), are now written with the aim off. The repairs keep the aim, as a margin.
The layout does not change: the lane's DEF and SPEF from this commit are byte-identical to the release's.

``make lane-readings`` holds the final reading to the sign-off's. It takes the sign-off's 200 worst setup
endpoints of func at SS from the command's own timing table, times each in the router as the final stage
now reads the layout, and fails when a reading is negative or any endpoint differs by more than 10 ps.
With the router's reading of before (``READINGS_AIM=router``) it fails, as it must::

    readings: 200 endpoints, gap flow minus sign-off mean -61.4 ps, from -87.1 to -27.0 ps; worst setup flow -10.9 ps, sign-off 18.6 ps
    fail g_slot[1].g_gated.u_slot_gate.u_icg/ENA: flow -10.9 ps, sign-off 18.6 ps (-29.6)
    READINGS FAIL

and with the final stage's reading it passes::

    readings: 200 endpoints, gap flow minus sign-off mean -2.2 ps, from -9.6 to +5.7 ps; worst setup flow 24.2 ps, sign-off 18.6 ps
    READINGS PASS

========================================  ===================  ===================
Reading of the release layout             Before               After
========================================  ===================  ===================
router, ``core_rst_n`` to the slot gate   -2.5 ps              +24.2 ps
router, worst setup / hold                -2.5 / +4.0 ps       +24.2 / +10.0 ps
sign-off, worst setup / hold              +18.6 / +9.7 ps      +18.6 / +9.7 ps
200 worst endpoints, router - sign-off    -61.4 ps mean        -2.2 ps mean
                                          (-87.1 to -27.0)     (-9.6 to +5.7)
========================================  ===================  ===================

The row ``ifec_lane-routed-setup`` is gone from ``signoff/pending``, and ``make lane-slack`` passes on the
router's figure alone (+24.2 ps). The 5.6 ps left on the reset path is the two extractions: the
reference register's clock comes 3.3 ps earlier and the data 2.4 ps sooner in the router's. The path
itself is as tight as the sign-off says, so no reset register was added beside the gates.

The top's final stage also reads its SDC again after extraction. It has no aim, and its figure moved
from +11.8 to +11.9 ps on the top rebuilt with the new lane views (its worst path is inside a counter,
which the sign-off reads at its own figure in ``top-13``).

Not done: the repairs still work on the aim's reading, which costs area and hold buffers that the
sign-off would not ask for. Setting the repairs' aim to the tables changes the layout and is left to the
lane's area recovery. ``make lane-readings`` needs a sign-off timing table of the same layout and is not
part of ``make ci``. It was run on this layout with the timing table of a sign-off slack run
(``--only slack``) on the release clone's build of the same layout.

Shared stage reports
--------------------

Both levels' stage report procedures now stand once, in ``flow/reports.tcl`` (commit cd892f7), with the
top's ``-digits 1`` passed by its callers. A build of the commit before it (d8aa732) and one of cd892f7,
each from an empty folder at 6 threads, wrote byte-identical setup, hold (FF and SS), electrical and
slack reports at the clock tree, global route and final stages of both levels (30 files), and identical
final DEFs, which are also those of the release.
