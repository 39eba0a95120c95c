Lane 21: the router's reading of the output ports
=================================================

Every output budget of the lane counts from the clock arrival at one register near the mean of the tree. The
SDC takes that register from ``at_mean_arrival core_clk`` and gives it to ``set_output_delay`` as
``-reference_pin``, so both tools time a port against the same kind of point. On release 1.1 the router read
``stat_bits[1]`` 38 ps worse than the sign-off (``lane-16``). This run traces that gap on the development
build of release 1.2, whose layout is the release's.

The sign-off's reading of func at SS was run again in OpenROAD with the inputs that its timing script names
(its Liberty copies, layout database, SPEF and the lane's SDC with the mode variables, on-chip variation and
propagated clocks). It gave its table's setup slack again at all 177 output ports within 0.001 ps
(``stat_bits[1]`` +105.69 ps). The router read the final database as ``scripts/readings.tcl`` does, on its own
SPEF and on the sign-off's. Every output port was read at SS and FF for setup and hold, and ``stat_bits[1]``
was reported in full in both tools.

Cause
-----

The data path agrees within 0.1 ps on one SPEF, and the budget does not. The router times the reference
register's clock pin as the capture clock of the check, as at any register. For setup it takes the early
arrival there and adds CRPR for the tree that the two paths share, and for hold the late arrival less CRPR.
The sign-off's timer looks up the arrival at the reference pin on the data path's own side. Setup therefore
counts from the late arrival and hold from the early one, and CRPR is 0 because both clock paths are then on
the same side. The capture side of ``stat_bits[1]``, sign-off first, router second, both on the sign-off's
SPEF::

    948.41 ^ g_slot[1].u_lrp_sort.g_tree[1].g_depth[4].entries[304]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -20.00  928.41   clock uncertainty
      0.00  928.41   clock reconvergence pessimism
   -400.00  528.41   output external delay
    105.69   slack (MET)

    904.10 ^ g_slot[1].u_lrp_sort.rel_vector_out[79]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -20.00  884.10   clock uncertainty
      5.59  889.69   clock reconvergence pessimism
   -400.00  489.69   output external delay
     66.97   slack (MET)

The two tools pick different registers of the same mean arrival, because the SDC ranks them on each tool's own
timing. Their arrivals differ by under 1 ps (``entries[304]`` reads 226.19 ps early and 270.41 ps late in the
router). Nothing in the flow's settings selects the early arrival. The SDC has no virtual clock, both tools
propagate every clock, and the hooks leave on-chip variation and CRPR as they are. Times in ps for
``stat_bits[1]``:

=========================================  ==============  ==============  ==============  ==============
Arc                                        Sign-off        Router          Router          Router,
SPEF                                       sign-off's      sign-off's      router's        restated,
                                                                                           sign-off's
=========================================  ==============  ==============  ==============  ==============
launch clock at ``stat_bits[1]/CLK``       263.13          263.14          258.26          263.14
``CLK`` to ``QN``, inverter, port buffer   159.59          159.57          161.20          159.57
data arrival                               422.72          422.71          419.46          422.71
reference register                         ``entries``     ``rel_vector``  ``entries``     ``rel_vector``
                                           ``[304]``       ``_out[79]``    ``[170]``       ``_out[79]``
its arrival taken, setup                   270.41 late     226.10 early    222.43 early    270.62 late
CRPR, setup                                0.00            +5.59           +5.60           0.00
setup slack                                +105.69         +66.97          +66.57          +105.90
its arrival taken, hold                    226.17 early    270.62 late     266.78 late     226.10 early
CRPR, hold                                 0.00            -5.59           -5.60           0.00
hold slack at SS                           +121.76         +82.91          +83.66          +121.8
=========================================  ==============  ==============  ==============  ==============

The last column's hold row is from the same restatement with the SS early arrival. The spread between the two
arrivals at the reference register (about 44 ps at SS) less the router's CRPR (5.6 ps) is the whole gap at
every port whose launch register shares little of the tree with the reference register. ``scan_out[0]`` and
``scan_out[1]`` start in slot 1's sort, behind the same slot gate as the reference, and their larger CRPR
leaves 8.7 ps. At FF the spread is smaller and the gap is about 20 ps.

Neither the timer's CRPR settings (``sta_crpr_mode``, ``sta_crpr_enabled``) nor any of the router's own
reading options moves the arrival that the router takes. With CRPR off the router reads 61.38 ps, 5.59 ps
lower. The choice is built into the router's timer.

Fix
---

No reading option fixes it, so the fix has to change how the flow reads the SDC. The output budgets are read
again behind the tree with ``set_output_delay`` wrapped, so that every delay with a reference pin is stated
against ``core_clk`` alone, less the reference register's late arrival at the slow corner for ``-max`` and its
early arrival at the fast corner for ``-min``. The SDC, its budgets and its choice of register stay as they
are. On the final database, for all 177 output ports in func (the last three rows give the router's slack and
the sign-off's):

=================================  ======================  ======================  ======================  ======================
Router minus sign-off, ps          Before, router's        Before, sign-off's      After, router's         After, sign-off's
                                   SPEF                    SPEF                    SPEF                    SPEF
=================================  ======================  ======================  ======================  ======================
setup at SS, mean (range)          -38.7 (-42.5..-17.6)    -38.4 (-38.8..-8.7)     -0.2 (-3.8..+2.6)       +0.2 (+0.2..+0.5)
hold at FF, mean (range)           -19.5 (-20.7..-8.4)     -19.7 (-20.2..-3.5)     +1.3 (+0.3..+2.9)       +1.3 (+0.9..+1.4)
hold at SS, mean                   -37.8                   -38.5                   +90.5                   +90.8
setup at FF, mean                  -19.5                   -19.6                   +111.6                  +112.4
``stat_bits[1]`` setup at SS       +66.6 / +105.7          +67.0 / +105.7          +105.3 / +105.7         +105.9 / +105.7
worst port setup at SS             +65.2 / +104.1          +65.3 / +104.1          +103.9 / +104.1         +104.3 / +104.1
worst port hold at FF              +32.2 / +51.9           +32.1 / +51.9           +53.2 / +51.9           +53.2 / +51.9
=================================  ======================  ======================  ======================  ======================

Each reading for FF has one SPEF in both of the router's corners, and the sign-off's FF reading has its own FF
extraction. The binding checks at the ports (setup at SS, hold at FF) come within 4 ps of the sign-off's, and
within 0.5 ps on its SPEF. An output delay holds one value for both corners, so hold at SS reads about 90 ps
and setup at FF about 112 ps better than the sign-off. The sign-off reads those at no less than +102.0 ps and
+179.7 ps. The arrival must be taken after the stage's wires are estimated or extracted, because the restated
budget does not follow the tree as a reference pin does.

The fix changes the layout. The clock-tree stage was run again in a scratch folder from the build's placed
database with 3 threads. With the release's scripts it gave the build's ``4_cts.def`` byte for byte, although
the build ran with 6. With the budgets restated after the placement estimate, its repairs came out
differently. A second run restated them where the stage reads the SDC, so that the input budgets kept the same
reference register. Its setup repair started from the same WNS (-143.9 ps) with 279 failing endpoints against
274, which only the output budgets can change, and it ended on a different layout as well:

=====================================  ==============  ==============  ==============
Clock-tree stage                       Release         Restated after  Restated at
                                                       the estimate    the SDC read
=====================================  ==============  ==============  ==============
components in the DEF                  82,221          82,572          81,922
buffers from setup repair              1,077           738             660
cells resized by setup repair          47,879          65,452          48,775
buffers from hold repair               1,196           1,351           1,177
router's worst setup / hold            +15.5 / +8.4    +21.7 / +7.8    +19.6 / +8.1
=====================================  ==============  ==============  ==============

Because it would change revision 1's layout, and the figures of that layout have no sign-off, the fix is not
applied in this release. It is proposed for the next one: a procedure in the router's hooks that reads the
output budgets again, called in every lane step behind the tree once its wires are estimated or extracted, and
in ``scripts/readings.tcl`` after the plain reading. A reading of ``scripts/readings.tcl`` with that change
gave the same 200 endpoint slacks byte for byte (``READINGS FAIL`` on the two endpoints of ``lane-19``),
because no output port is among the sign-off's 200 worst endpoints.

Not done
--------

The stages after the clock tree were not run with the fix, and no layout with it was signed off. The
shift mode's output budgets, the top's ports (whose SDC uses the same helper) and flat timing were not
compared. A separate constraint mode for each corner, which would keep hold at SS and setup at FF exact,
was not tried. Which endpoints the repairs treated differently in the two trial runs of the clock-tree
stage was not traced.
