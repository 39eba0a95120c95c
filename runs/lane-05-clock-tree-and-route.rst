Lane 05: clock tree, routing and the first whole sign-off
=========================================================

The lane was taken from placement through the clock tree, global and detailed routing, fill and
extraction to GDS. The first attempts were judged at global route; detailed routing started once the
global routes had no overflow and the slack was near zero.

Clock tree
----------

The tree is built from the south-edge pin with a 20 ps skew limit and a 45 ps slew aim, and hold is
repaired with the slow and fast corners loaded together. The first tree met timing on the plain
estimate (setup +13.5 ps, hold +6.3 ps, 2,555 hold buffers, latency 261 to 269 ps at SS). With the
router's sign-off reading switched on behind the tree, the same tree read -50.6 ps (TNS -11.5 ns) and
took 6,410 hold buffers, and global route ended at -35.4 ps over 552 endpoints.

The failing paths, grouped by register (``report_failing_paths``), had three causes::

    -26.0  soft_data -> beat_data          skew -40.1  buffer 282.3  wire 71.2   distance 233.9 um
    -20.1  group_vector -> error_rel        skew -24.6  buffer 256.5  wire 48.5   logic 235.1
     -8.6  core_rst_n -> u_array_gate ICG   skew -215.1 buffer 62.0   wire 25.4   logic 34.8

- The soft-bit registers were spread over x = 0 to 240 um, pulled east by the gearbox logic, and their
  inputs crossed up to 234 um of wire.
- The clock gates of the slot and the evaluator array each drive thousands of registers, so the gate
  takes its clock 200 to 250 ps before its registers, and the enable path from ``core_rst_n`` keeps
  almost nothing of the period after the ICG's 68 ps setup.
- Estimates at placement used the platform's mean wire values, which differ from the extraction.

Fixes and what they gave
------------------------

==============================================================  =============  ==========  ==========
Change                                                          Stage          WNS (ps)    TNS (ns)
==============================================================  =============  ==========  ==========
tree and global route, sign-off reading                         global route   -35.4       -3.66
soft-bit registers in an 8 um column at their pins              global route   -48.4       -2.89
fences for the two slots (north and south halves)               placement      failed      n/a
estimates from the kit's extraction rules, copied clock gates   global route   +5.8        0
the same, detailed route and repair on extracted wires          routed         +1.0        0
==============================================================  =============  ==========  ==========

The column moved the long wire from the input stage into the gearbox stage (``beat_data`` to
``word_a``, 247 um), which repair buffers better. Fences for the slots failed in placement
(GPL-0301, 318% in the region outside them): the placer closes a region to every cell that is not a
member, and flat synthesis names only the registers, so the logic between them had no room. They were
dropped. The extraction rules and the copied clock gates went in together; each gate copy drives one
cluster, so its clock comes later.

Detailed routing took 12 s of wall time at 8 threads and left no violation; the whole step with the
repair rounds took 54 s.

First whole sign-off
--------------------

``signoff run signoff/ifec_lane.toml -j 4`` on that layout took 36 minutes. Every check passed but two::

    FAIL  ir     fail drop/VDD: 2.0377 % (at most 1), 14.3 mV at hold16208 (263.547, 42.93)
                 fail drop/VSS: 5.0963 % (at most 1), 35.7 mV at hold22482 (220.887, 75.06)
    ERROR record run: runs/signoff.csv has no row for ifec_lane
    figures: setup_slack_ns=0.043941 hold_slack_ns=0.009847 power_mw=109.49 cell_area_um2=12905

The sign-off read setup +43.9 ps where the router's sign-off reading gave +1.0 ps, so that reading
is about 40 ps pessimistic on this lane. Power is 109.5 mW, above the 55 to 70 mW that the plan
estimated.

The drop map (``ir/VSS.voltage.csv``, worst per 25 x 7.5 um tile) showed 5 to 14 mV inside the strip
and up to 36 mV along the south and north edges. The grid had almost no vias on the edge rails
(one M2-M5 stack on the south rail and three on the north one against about 3,740 on the inner
rails), because those rails lie half outside the die. Inside, most of the drop is along the 18 nm M1
and M2 rails between M5 straps 10.8 um apart.

The edge rows were taken out of the floorplan (276 rows hold cells) and the M5 straps now stand every
5.4 um. With normal effort that layout read -37.6 ps on the router's sign-off reading; high effort
read -10.3 ps, and the sign-off's timing on the normal-effort layout read -4.6 ps at one path
(``core_rst_n`` to the array's clock gate). High effort is now the flow's default. The next whole
sign-off is recorded in lane-06.
