Flat 01: flat timing across both levels
=======================================

The first flat run joined the routed lane with the routed top. ``make flat-timing`` read copies of the
final views kept under ``build/flat/inputs/``: the lane's netlist and extracted parasitics from its build
of 13:50 and the top's from its build of 14:48. Each mode and corner ran in a session of its own, which
read one corner's Liberty and the SRAM's typical view, both netlists, linked ``ifec_top`` with the lane's
netlist in all four instances, read the top's parasitics and the lane's under ``u_lane0`` to ``u_lane3``,
and timed the top's constraints with propagated clocks. A session took 15 s and 1.9 GB on 4 threads.

The top's constraints do not derate the register file, so the flat run sets the same 10% either way on
``fakeregfile_128x64`` that the lane's constraints set. No worst path below passes through an SRAM, but
the SRAM paths inside the lanes rest on its typical view and are estimates.

Results
-------

Every slack meets, and no loaded net lacked parasitics::

    pass flat-func-SS-setup: 9.0 ps
    pass flat-func-SS-hold: 10.8 ps
    pass flat-func-FF-hold: 1.5 ps
    pass flat-shift-SS-setup: 107.7 ps
    pass flat-shift-SS-hold: 10.8 ps
    pass flat-shift-FF-hold: 1.5 ps

=====  ======  ==========  ==========  =========  =========
Mode   Corner  Setup (ps)  TNS (ps)    Hold (ps)  TNS (ps)
=====  ======  ==========  ==========  =========  =========
func   SS      +9.0        0           +10.8      0
func   FF      not judged  not judged  +1.5       0
shift  SS      +107.7      0           +10.8      0
shift  FF      not judged  not judged  +1.5       0
=====  ======  ==========  ==========  =========  =========

The worst setup path lies inside the top (``u_counters0`` count bit 4 to bit 47). The worst hold path at
both corners runs from ``scan_in[0]`` to ``lane_reset_n[0]``, a top path whose input has a minimum delay of
0 ps. The worst paths across the lane boundary, in func mode, are these:

=====  =====================  =====================  ====================  ====================  ===================  ===================
Lane   Setup in, SS (ps)      Setup out, SS (ps)     Hold in, SS (ps)      Hold out, SS (ps)     Hold in, FF (ps)     Hold out, FF (ps)
=====  =====================  =====================  ====================  ====================  ===================  ===================
0      +70.9                  +82.3                  +73.2                 +139.5                +16.5                +78.9
1      +79.4                  +117.8                 +71.0                 +98.2                 +21.2                +42.7
2      +90.3                  +121.6                 +73.0                 +87.7                 +22.4                +38.8
3      +71.0                  +90.6                  +73.6                 +91.3                 +16.7                +49.6
=====  =====================  =====================  ====================  ====================  ===================  ===================

Every path into a lane starts at a soft input and ends at the lane's input register (``beat_data``). Out of
lanes 0 and 3 the worst setup path ends at a switch register, out of lanes 1 and 2 at a scan output.

Clock arrival at the port registers
-----------------------------------

The table gives the mean arrival of ``core_clk`` in func mode, taken midway between early and late as the
sign-off reads it. The input registers capture ``soft_data``, ``soft_valid`` and ``soft_start`` (642 in
each lane), the output registers drive ``sym_data`` and ``sym_valid`` (161) and the switch registers drive
the top's symbol outputs (644).

===================  ============  ============
Registers            SS (ps)       FF (ps)
===================  ============  ============
lane 0 inputs        348.4         220.0
lane 0 outputs       344.6         213.1
lane 1 inputs        350.5         215.8
lane 1 outputs       346.6         208.9
lane 2 inputs        348.4         214.7
lane 2 outputs       344.6         207.8
lane 3 inputs        348.4         220.0
lane 3 outputs       344.6         213.1
switch               362.2         218.3
===================  ============  ============

The outer lanes' longer spurs cost nothing at SS and 4 to 5 ps at FF against the inner lanes. At SS every
lane's registers arrive 11.7 to 17.6 ps before the switch registers, and at FF between 10.5 ps before and
1.7 ps after them, so the residual between the corners is about 10 ps. All 3,856 port registers stand
within -8.1 to +13.2 ps of their mean at SS and -10.4 to +6.4 ps at FF, inside the 30 ps that the output
budgets carry for skew (``make targets``, check ``clocks``).

Targets outside the sign-off
----------------------------

``make targets`` on the same copies, with the sign-off reports of the lane (14:27) and the top (11:04):

==================================  ================  ==============================================
Target                              Specification     Measured
==================================  ================  ==============================================
Partition utilisation               56%               61.4% (cells, taps and SRAMs over the core)
Plain channels between lanes        at most 10 um     5.004 um and 5.004 um (spine 30.042 um)
SLVT share                          at most 32%       lane 17.6% of 86,329, top 11.0% of 14,621
Port register skew across levels    30 ps             -10.4 to +13.2 ps about the mean
Throughput                          235.9 Gb/s        top 235.988, lane 235.99
Latency                             18 cycles         top 16, lane 15 (18 in its idle-run test)
==================================  ================  ==============================================

The utilisation counts every placed instance except fill and decap cells over the box of the rows, the
basis of the sign-off's own figure, which gave 61.40% for the same lane. The specification gives no
tolerance, so the check holds the lane to 56% with the band of 8 points that the placement check uses.

Development run
---------------

Before extraction, ``make flat-estimate`` timed the databases behind the clock tree with wires estimated
from placement. Its keys start with ``flat-estimate`` so that ``signoff/pending`` never covers them. The
router writes the estimate's parasitics in units that follow the session's and disagree with the file's
header (in a session without Liberty, capacitance in units of 1e-21 F under a header of pF and wire
resistance a millionth of its value), and the first read stopped with ``net _000013_ has a capacitance
above 1 uF``. The estimate step therefore corrects the
header and the wire resistance, reads the file back and requires the same worst slacks within 5 ps and
the same wire capacitance within 1%. It then gave +8.2 ps setup and +20.7 ps hold at SS and +5.8 ps hold
at FF. The extracted files of the final step carry the right units.

Checks seen to fail
-------------------

Each check ran once on a damaged copy under ``build/flat/bad/``:

===========================================  =============================================================  ====
Input                                        Result                                                         Exit
===========================================  =============================================================  ====
setup of -12.5 ps, not in the pending list   ``FAIL flat-estimate-func-SS-setup: -12.5 ps ... not listed``  1
pending row for a key that meets             ``FAIL flat-estimate-func-FF-hold: 5.8 ps meets, so its row``  1
summary line that does not parse             ``unparsed line: flat-estimate-func-SS-setup about -3 ps``     1
lane netlist without its cells               ``u_lane0 holds 0 cells and 0 SRAMs, so it is not the lane``   1
top parasitics less 2,000 nets               ``FAIL flat-estimate-func-SS: 1697 loaded nets without``       1
estimate read back with ohms as the unit     ``the file reads -39.4 where the estimate gave -46.4``         1
no extracted parasitics                      ``flat-timing: build/ifec_lane/6_final.v is missing``          2
lane rows cut to half their length           ``FAIL partition utilisation 121.1%``                          1
lane 0 moved 8 um north                      ``FAIL plain channel between u_lane0 and u_lane1 13.004 um``   1
RVT cells renamed to SLVT                    ``FAIL ifec_lane: SLVT 76.2% of 83761 cells``                  1
lane 0 outputs 40 ps late at FF              ``FAIL func FF: ... from -18.5 to +47.6 ps``                   1
bench report at 230 Gb/s and 19 cycles       ``FAIL ... throughput 230.0 Gb/s`` and ``latency_cycles 19``   1
missing DEF, netlist, summary and report     ``cannot check`` for each of the five checks                   1
===========================================  =============================================================  ====

An earlier sign-off report of the lane, in which its align and reset runs had failed, failed the bench
check too.

Not checked
-----------

The top was routed against stand-in views of the lane (``build/ifec_top/lane_standin``), not the views of
this lane, so its tree balanced the clock pins to another insertion delay. Both levels' parasitics come
from the layout flow's extraction, one file a level for both corners, not from the sign-off's own
extraction. TT was not timed. The bench check takes the figures of a sign-off report as they stand and
does not compare the report's inputs with the checkout. The top bench gives its worst latency at 96% duty
(17 cycles in the report of 11:04) only as text, not as a ``FIGURE`` line, so no script checks it.
