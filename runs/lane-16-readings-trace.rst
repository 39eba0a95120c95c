Lane 16: the final reading at gates with two inputs on one net
==============================================================

On release 1.1's layout (``lane-15``) ``make lane-readings`` failed. At all 28 endpoints outside the 10 ps
tolerance the router read less slack than the sign-off::

    readings: 200 endpoints, gap flow minus sign-off mean -4.4 ps, from -14.2 to +7.4 ps; worst setup flow 15.5 ps, sign-off 24.0 ps
    fail g_slot[0].u_candidate_select.g_depth[2].node[14]$_DFF_P_/D: flow 30.6 ps, sign-off 44.9 ps (-14.2)
    fail ... 8 more
    READINGS FAIL

Read on the sign-off's own SPEF, the worst endpoint still came to +34.8 ps against +44.9 ps. The
sign-off's reading was therefore run again by hand in OpenROAD with the inputs named by its timing script.
These are its SS Liberty with its own copies of the sequential libraries, its layout database and SPEF,
and the lane's SDC with the mode variables of func at SS. The script also sets on-chip variation, gated
clock checks and propagated clocks. The hand run gave the sign-off's table again (+44.87 ps at
``node[14]``). Next, the router read the layout on the same SPEF as ``scripts/readings.tcl`` reads it, and
each path was reported in both tools with its startpoint, endpoint and clocks fixed.

Cause
-----

The sign-off's worst path to ``node[14]`` starts at ``g_evaluator[1]...lrp_score[1]``, and both tools read
that path at +44.87 ps. The router's worst path to the endpoint starts at ``g_evaluator[0]...fail``, behind
slot 0's array clock gate, and that path differs at one arc. The register's ``QN`` drives both ``A1`` and
``B2`` of ``_094951_`` (AO32x1, RVT). By default the router times two inputs on one net as switching
together. The sign-off's timer takes each arc on its own, as Liberty gives it. Times in ps, every column
on the sign-off's SPEF:

=========================================  ==============  ==============  ==============
Arc (path from ``fail`` to ``node[14]``)   Sign-off        Router, before  Router, after
=========================================  ==============  ==============  ==============
arrival at the clock root (port, net)      18.53           18.50           18.50
arrival at the array gate's ``CLK``        110.09          110.09          110.09
array gate ``CLK`` to ``GCLK`` (ICGx1)     34.90           34.90           34.90
gated tree to the launch register          139.00          138.94          138.94
``CLK`` to ``QN`` (SDFHx1)                 127.51          127.54          127.54
``_094951_`` B2 to Y, fall (AO32x1)        75.13           84.68           75.14
its output slew                            27.54           29.63           27.56
``_094953_`` B to Y (OR2x2)                41.25           41.93           41.25
eleven more stages to ``D``                306.76          307.12          306.79
data arrival                               835.54          846.09          835.54
capture clock at ``node[14]/CLK``          924.57          924.55          924.55
uncertainty, CRPR                          -20.00, +6.97   -20.00, +6.98   -20.00, +6.98
setup (SDFHx1)                             30.69           30.67           30.67
slack                                      +45.32          +34.76          +45.31
=========================================  ==============  ==============  ==============

The clock gate is not the cause. The sign-off's copies of the sequential libraries drop the condition of
one falling ``CLK`` to ``GCLK`` arc of each clock-gate cell, which a path launched on the rising edge never
takes, and both tools read the gate's rising arc at 34.90 ps. After the fix every other stage agrees
within 0.1 ps in delay and 0.2 ps in slew. Before it, the AO22x1 seven stages on (``remap14417``) also read
0.3 ps slower.

All 28 endpoints pass through one of seven such gates on the router's worst path. Each gate's arc, read
on the sign-off's SPEF on the same path:

=========================================  ====================  ==========  =========  =========
Gate and pin (also on that net)            Launched by           Endpoints   Joint      Alone
=========================================  ====================  ==========  =========  =========
``_094951_`` AO32x1 R, B2 (A1)             ``g_evaluator[0]``    9           84.68      75.14
``_079635_`` AO32x1 R, B1 (A1)             ``g_evaluator[24]``   8           74.46      66.49
``_076475_`` AO32x1 L, B2 (A1)             ``g_evaluator[28]``   7           69.23      59.01
``_091720_`` OA332x1 L, A3 (B2, C2)        ``u_cw_gearbox``      1           66.38      56.84
``_098552_`` AO32x2 L, A2 (A3)             ``u_chase_patterns``  1           60.40      53.80
``_095502_`` AO32x2 L, A2 (A3)             ``u_chase_patterns``  1           58.73      52.42
``_103374_`` AO32x1 R, B2 (A2)             ``u_cw_gearbox``      1           60.72      55.60
=========================================  ====================  ==========  =========  =========

The first three are launched by the ``fail`` registers of slot 0's evaluators. Synthesis uses such gates
widely, and 15,702 of the lane's 80,245 cells have one net on two or more inputs.

What is left after the fix is the two extractions. On the sign-off's SPEF the router now reads the 200
endpoints within -0.4 to +0.2 ps of the sign-off (mean 0.0 ps). On its own extraction it reads the path
above at +41.3 ps. Against the sign-off's reading, its data is 3.5 ps slower, its launch clock 1.4 ps
earlier and its capture clock 2.1 ps earlier.

Fix
---

The router's hook for the plain reading now also has it time the inputs of a gate one by one, as the
sign-off does. Every lane step that reads the layout that way uses the hook: global and detailed routing,
the recovery stage, the final stage, ``make lane-hold-classes`` and ``make lane-readings``. The hook for the
aim turns joint switching back on, so the reading with the aim is unchanged (its table is byte-identical
to that of the hooks before the fix), and the check still fails on it (``READINGS_AIM=router``)::

    readings: 200 endpoints, gap flow minus sign-off mean -157.6 ps, from -294.7 to -53.6 ps; worst setup flow -324.5 ps, sign-off 24.0 ps
    READINGS FAIL

With the fix the check passes on the same layout, and the check itself is unchanged::

    readings: 200 endpoints, gap flow minus sign-off mean -2.5 ps, from -8.2 to +7.4 ps; worst setup flow 15.5 ps, sign-off 24.0 ps
    READINGS PASS

==============================================  =========================  =========================
Reading of release 1.1's lane                   Before                     After
==============================================  =========================  =========================
``make lane-readings``                          FAIL                       PASS
200 endpoints, router - sign-off                -4.4 ps (-14.2 to +7.4)    -2.5 ps (-8.2 to +7.4)
Endpoints more than 10 ps apart                 28                         0
The same on the sign-off's SPEF                 -1.9 ps (-10.6 to +0.2)    0.0 ps (-0.4 to +0.2)
``node[14]``, router / sign-off                 +30.6 / +44.9 ps           +41.3 / +44.9 ps
Router's worst setup / hold                     +15.5 / +7.4 ps            +15.5 / +7.4 ps
==============================================  =========================  =========================

Not done
--------

The lane was not laid out again with the fix. Every lane stage stamp holds the hooks, so the next build
redoes the lane, and behind the clock tree the repairs will read these gates up to 10 ps faster. That
layout has no sign-off yet. The steps ahead of global routing, the top's stages and flat timing still time
joint inputs together, and their figures were not compared with the sign-off's here.

The router's worst setup reading, +15.5 ps, is on the output ``stat_bits[1]`` and lies outside the check,
which takes register endpoints only. The sign-off reads that port at +53.4 ps. Both tools pick a
reference register of the same mean arrival (263.1 ps). On the sign-off's SPEF, the sign-off counts the
output budget from the register's late clock arrival (286.4 ps) without CRPR, and the router counts it
from the early arrival (239.7 ps) and adds 7.0 ps of CRPR. This was not traced further or fixed.

After the fix the largest gap above the sign-off is +7.4 ps (``g_slot[1].u_chase_patterns.lrp_column[22]``).
It is extraction, and it was the same before the fix. The 10 ps setup margin of the repairs was derived
from ``lane-10``'s +5.7 ps and still covers it.
