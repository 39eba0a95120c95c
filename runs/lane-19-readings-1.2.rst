Lane 19: final reading of release 1.2's development layout
==========================================================

On the development build of release 1.2, with the reading of ``lane-16`` in the router's hooks,
``make lane-readings`` failed on two endpoints of slot 0's Chase evaluators. The router read both about
10 ps worse than the sign-off::

    readings: 200 endpoints, gap flow minus sign-off mean -4.8 ps, from -10.7 to +5.1 ps; worst setup flow 11.0 ps, sign-off 11.3 ps
    fail g_slot[0].g_evaluator[21].u_chase_evaluator.error_rel[1]$_DFF_P_/D: flow 11.9 ps, sign-off 22.2 ps (-10.3)
    fail g_slot[0].g_evaluator[23].u_chase_evaluator.error_rel[2]$_DFF_P_/D: flow 17.0 ps, sign-off 27.7 ps (-10.7)
    READINGS FAIL

The sign-off's reading was run again in OpenROAD with the inputs that its timing script of func at SS
names, on its own SPEF and then on the router's. The router read the layout as ``scripts/readings.tcl``
does, on its own SPEF and then on the sign-off's. Each endpoint was reported in all four runs from the
startpoint that the sign-off names (``u_chase_patterns.low_syndrome[35]`` and ``low_syndrome[54]`` of slot
0), and each tool's worst path to the endpoint starts at the same register. The run on the sign-off's own
SPEF gave its table again (+22.2 and +27.7 ps).

Cause
-----

The two readings agree, and the two extractions do not. On one SPEF the tools read every arc of both
paths within 0.1 ps, and the slack follows the SPEF rather than the tool. Times in ps for
``g_evaluator[21]...error_rel[1]``:

========================================  ==============  ==============  ==============  ==============
Arc                                       Sign-off        Router          Router          Sign-off
SPEF                                      sign-off's      router's        sign-off's      router's
========================================  ==============  ==============  ==============  ==============
launch clock at ``low_syndrome[35]``      274.1           272.1           274.2           272.1
``CLK`` to ``QN`` (SDFHx1, SLVT)          58.7            60.0            58.7            60.0
``QN`` to ``D``, 12 stages                534.2           542.9           534.2           543.0
data arrival                              867.0           875.0           867.0           875.0
capture clock latency at ``CLK``          227.9           225.7           228.0           225.6
CRPR                                      +25.2           +25.0           +25.2           +25.0
setup (SDFHx1)                            21.9            21.8            21.9            21.8
slack                                     +22.2           +11.9           +22.2           +11.8
========================================  ==============  ==============  ==============  ==============

The second endpoint, ``g_evaluator[23]...error_rel[2]``, reads +27.7, +17.0, +27.6 and +17.0 ps in the
same columns. Its data arrives 8.3 ps later on the router's SPEF (861.0 against 852.7 ps), and its
capture clock 2.3 ps sooner.

On the router's SPEF the data is 8.0 to 8.3 ps slower, spread over most stages of the path, and both
clocks arrive about 2 ps earlier. The earlier capture costs more than the earlier launch gains, so the
clocks add 0.2 to 0.5 ps to the gap and CRPR 0.2 ps. The router's extraction puts more capacitance on the
short and middle-sized data nets and 1 to 3% less resistance on almost every net. On the clock root net
it has less of both, so the wire to ``clkbuf_leaf_1_core_clk`` (ahead of slot 0's array gate) reads 9.1 ps
against 10.5 ps. The stages that move most:

=================================================  ====================  ====================  ===========
Net (driver)                                       C, router / sign-off  R, router / sign-off  Stage delay
=================================================  ====================  ====================  ===========
``clknet_0_core_clk`` (root buffer)                19.19 / 20.05 fF      2319 / 2338 ohm       -1.4 ps
``_001420_`` (``low_syndrome[35]/QN``)             0.61 / 0.41 fF        191 / 197 ohm         +1.3 ps
``_032059_`` (``_086352_`` INVx1)                  3.75 / 3.53 fF        869 / 885 ohm         +1.1 ps
``_046311_`` (``remap18821`` INVx1, 13 loads)      6.60 / 6.13 fF        1520 / 1556 ohm       +2.2 ps
``_001404_`` (``low_syndrome[54]/QN``)             4.16 / 3.99 fF        676 / 688 ohm         +1.5 ps
``_044080_`` (``_098314_`` INVx1)                  2.90 / 2.67 fF        742 / 759 ohm         +2.2 ps
``net7014`` (``rebuffer7022`` INVx1)               0.87 / 0.78 fF        217 / 220 ohm         +2.0 ps
=================================================  ====================  ====================  ===========

Capacitance is the total wire capacitance of each net in its SPEF, ground and coupling together. The
stage delay is the router's reading on its own SPEF less its reading on the sign-off's. Both
extractions use the kit's rules file. The sign-off extracts its own database of the layout (from the
final DEF) in OpenROAD, with a resistance set per via cut and couplings under 0.1 fF grounded. The
router extracts in its own engine with the flow's settings. Over the lane's 80,069 nets the two SPEFs
differ as follows:

===========================================  ===============  ===============
Extraction of the lane                       Router           Sign-off
===========================================  ===============  ===============
wire capacitance, all nets                   146.3 pF         139.8 pF
of which kept as coupling                    51.4 pF          75.1 pF
nets with no coupling                        46,810           751
resistance, sum over nets                    32.49 Mohm       33.11 Mohm
===========================================  ===============  ===============

Net by net, the router's capacitance is higher by a median of 8.8% (from +1.0 to +32.4% over the middle
90% of nets), and its resistance lower by a median of 2.1% (from -2.9 to -1.0%). The extra capacitance is
largest on small nets: +12.9% on nets under 0.5 fF, +4.8% from 3 to 10 fF and +0.6% above 10 fF. The
router keeps fewer couplings and grounds more, and grounding alone would not change a net's total, so the
grounded share does not account for the whole excess.

Reading of all 200 endpoints
----------------------------

On the sign-off's SPEF the router reads all 200 endpoints within 0.2 ps of the sign-off, and the check
passes, so ``lane-16``'s reading still holds on the new layout. Because the two tools agree within 0.2 ps
on one SPEF, no reading option in the hooks or in the readings script can close the gap. No fix was made,
and the check and its limits are unchanged.

==============================================  ==========================  ==========================
Reading of release 1.2's development layout     Router's SPEF               Sign-off's SPEF
==============================================  ==========================  ==========================
``scripts/check_readings.py``                   FAIL                        PASS
200 endpoints, router - sign-off                -4.8 ps (-10.7 to +5.1)     0.0 ps (-0.2 to +0.2)
Endpoints more than 10 ps apart                 2                           0
Endpoints more than 5 ps apart                  121                         0
Router's worst setup / sign-off's worst         +11.0 / +11.3 ps            +11.4 / +11.3 ps
``error_rel[1]`` of ``g_evaluator[21]``         +11.9 / +22.2 ps            +22.2 / +22.2 ps
``error_rel[2]`` of ``g_evaluator[23]``         +17.0 / +27.7 ps            +27.6 / +27.7 ps
==============================================  ==========================  ==========================

The gap is on the safe side, because the router reads these paths slower than the sign-off. The
sign-off's figures for the layout stand, and its worst setup endpoint (+11.3 ps) is not one of the two.

Not done
--------

The lane was not laid out again, and the flow's extraction was not changed. The router's extraction engine
can still be set to an older version. An extraction of the same database with one of them (the older
versions give nearly the same SPEF) had 144.2 pF of wire capacitance (+3.1%) and 1.2% less resistance than
the sign-off's. On it the check passed with a mean of -4.1 ps (-9.8 to +6.6 ps). That margin is too thin
to count as a fix, and the setting also changes the estimates of every step behind it, so it is not
proposed. The router's coupling threshold, reach and per-cut via resistance were not compared with the
sign-off's setting by setting, and the cause of the extra ground capacitance on short nets was not traced.

The readings at the fast corner were not compared. The router's log warns that its FF copies of the
XOR2 and XNOR2 cells (a newer release of the SIMPLE library) lack the ``A`` to ``Y`` group, which it
passes by. That does not enter this setup check and was not followed up.
