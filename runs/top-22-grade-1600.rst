Top 22: speed grade 1600, the top
=================================

The grade's top carries revision 2's function and is laid out anew with the release's top flow at 625 ps,
on the grade's lane views, with every pin at its place in the pin map (``flow/top/floorplan_1600.tcl``, 167
pins placed from the map). Four layouts were made on the development build with 6 threads. Slacks are the
router's reading at SS in func, in ps.

=====================================  ==================  ==================  ==================  ==================
Top layout                             a                   b                   c                   d
=====================================  ==================  ==================  ==================  ==================
netlist                                revision 2's RTL    revision 2's RTL    revision 2's        revision 2's
                                       at 625 ps           at 625 ps           netlist (678 ps)    netlist (678 ps)
cells, SLVT share of the netlist       9,199, 8.9%         9,199, 8.9%         9,165, 8.2%         9,165, 8.2%
lane views                             lane-23 run 3       final lane          final lane          final lane
lanes' delay cells stop within         5 ps                5 ps                5 ps                25 ps
placed, worst setup                    +35.7               +39.8               +35.2               +35.2
clock tree stage                       -16.7               -15.6               -9.3                -9.3
global route stage                     -0.2                +13.4               +8.4                +9.0
routed, setup / hold                   +3.8 / +5.2         +10.4 / +5.7        +8.9 / +5.6         +8.0 / +5.5
hold buffers inserted, removed         1,043, 1,011        785, 651            947, 914            226, 191
hold buffers left                      32                  134                 33                  35
lane 3 inputs after the switch, SS     n/a                 n/a                 +30.4               +9.6 (worst lane)
=====================================  ==================  ==================  ==================  ==================

The tree stage's worst ends in a and b are the core scan outputs (``scan_out[7]`` from lane 0 at -47.5 ps
in a), whose budget is a fifth of the core period, 125 ps; the global route stage closes them. In b the
same netlist as in a kept 134 hold buffers, over the top's limit of 100. By ``make top-1600-hold-classes``,
129 of them sit on scan links between registers of different clock gates of the FEC counters, 110 of whose
97 endpoints need them for the 5% derate on clock paths that share little of the tree; without them the
median of those endpoints reads +2.0 ps, under the 5 ps margin. The count then swings with small changes of
the lane's views (32 in a). Layout c starts from revision 2's synthesised netlist of release 1.3, as the
grade's lane starts from the release's, and keeps 33. Its worst path is the counters' 48-bit sum
(``u_counters3.gen_counter[2].count[7]`` to ``count[44]``, +8.9 ps), the path that the Port budgets document
names as the top's own to close at 625 ps.

``make targets-1600`` failed on c by 0.4 ps: lane 3's input registers see the clock 30.4 ps after the
switch registers at SS, against the 30 ps that each output budget carries for skew (the Port budgets
document). The global route stage adds delay cells ahead of each lane's spur until the lane's registers,
read through the lane's view at the midpoint of its insertion delay, are within 5 ps of the top's mean.
Every lane then came out 19 ps later in flat timing than that aim, as in the release (15 to 21 ps), and
the grade's lane holds its input registers 21 ps behind its output registers (6 ps in the release), so the
inputs reached +28.5 to +30.4 ps and the outputs +6.2 to +8.9 ps. Layout d stops adding delay cells once a
lane is within 25 ps (``tools/top_hooks_1600.tcl``), which leaves one cell per lane instead of two. Its
lanes' registers read -13.2 to +9.6 ps from the switch registers at SS and -4.2 to +12.3 ps at FF, every
target passes, and flat timing reads +8.0 ps of setup at SS and +5.5 ps of hold at FF. Layout d is taken.

Sign-off
--------

Every check of the sign-off but DRC ran on layout d with ``--record`` (DRC comes with the release run)::

    SIGNOFF PARTIAL ifec_top_1600 (not signed off): 29 passed; not applicable: faults, record; not run: antenna, drc, rebuilt
    figures: ... synth_cells=9165 cell_area_um2=1992.2 wire_length_um=1.6647e+05 power_mw=472.79 period_ns=0.625
             setup_slack_ns=0.011559 hold_slack_ns=0.005601 timed_endpoints=19821

The worst setup path is the counters' sum (``u_counters0.gen_counter[2].count[4]`` to ``count[46]``,
+11.6 ps); static IR drop is 1.54% on VDD and 1.78% on VSS (at most 2%), with the lanes' own run of
``lane-24`` in it. Power is 472.79 mW, 463.80 mW of it the four lanes' and 8.99 mW the top's own, with
1.93 mW of leakage, 1.90 mW of it in the lanes (``make power-1600``). The levels check passed on the
lane's whole run. The top's spare groups are the release's, 1.31% of its standard-cell area, which stays
the listed miss of release 1.2 (``signoff/pending``, ``ifec_top_1600-spare-area``).

Not done
--------

The top's chains were not stitched again by clock gate, which would shorten the links that need hold cells.
The top's hooks are the release's, so its readings take neither of the lane's corrections, and no readings
check compares the top's reading with the sign-off's.
