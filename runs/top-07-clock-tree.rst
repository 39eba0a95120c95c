Top clock trees: lane insertion delay and balance
=================================================

``core_clk`` is built from the spine's west end with each lane's clock pin as a sink whose insertion delay
comes from the min and max clock tree paths of the lane's view. ``hclk`` serves the spine alone. After the
tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the mean
arrival, and setup (SS) and hold (SS and FF) are repaired. ``reports/*.lanes.txt`` gives, at both
corners, the mean arrival at the top's registers, the switch registers' spread and each lane's register
arrival (clock pin plus the view's insertion at the pin's slew).

The figures below rest on lane views that are not the routed lane's: the placed views of lane-04 for the
first run, and after that views written by the lane's own ``abstract.tcl`` from its clock-tree database
(``4_cts``, estimated wires). They are estimates until the lane's routed views come.

Cause
-----

The placed lane's view has ideal clocks, so its ``core_clk`` pin carries the 15,000 flops' clock pins
(2,850 fF) and clock tree paths of 0 ps. The tree builder could not drive that::

    CTS-0901  Latency 5432.5 - 6456.5 ps, skew 1024.0 ps, largest slew at a register 19817.7 ps

With the views of the lane's tree (pin 8.3 fF, tree paths 222 to 248 ps at SS and 131 to 154 ps at FF) the
tree took the insertion delay, but the lanes' registers came out 26 to 32 ps early against the top's
registers once the spurs were routed::

    balance_lanes: u_lane0 -31.7 ps from the mean, BUFx4_ASAP7_75t_L ahead of its spur gives -3.6

The tree builder balances a lane by the late end of its insertion (248 ps, against a midpoint of 236 ps)
and priced the 80 um M7 spurs of lanes 0 and 3 as estimated M5 wire (slew 105 ps at placement, 44 ps
routed with the tree's wide rule). A first fix at global route then came out 15 ps late after
extraction, because the route estimates knew nothing of the extraction rules.

The timer's aim at the sign-off (``set_signoff_aim``), which the lane's flow uses, put the counters' 48-bit
sums 190 ps late (WNS -226.3 ps, TNS -126.6 ns after the tree) where the plain estimate had -52.7 ps on
the soft inputs alone. The sign-off run below agrees with the plain estimate within 3 ps, so the top
does not use the aim.

Fix
---

After the first global route, ``balance_lanes`` puts a delay buffer ahead of each lane's spur driver, in
the size that comes nearest the mean at SS, and marks it dont_touch; the spur keeps its own driver, so the
lane pins see 35 to 45 ps of slew. Wire estimates follow the platform's extraction rules, and global route
and extraction now agree within 1 ps on every lane.

==============================================  ==================  ==================  ==================
Figure (``make top-final``, lane 4_cts views)    Tree alone          Balanced, M5 wire   Balanced, rules
==============================================  ==================  ==================  ==================
Lanes' registers from the mean, SS              -25.7 to -32.1 ps   +14.8 to +15.6 ps   -0.6 to +3.3 ps
Lanes' registers from the mean, FF              -17.7 to -21.2 ps   +11.1 to +16.5 ps   +0.6 to +5.4 ps
Top core_clk registers, SS                      383.0 to 399.2 ps   358.7 to 372.9 ps   356.1 to 369.1 ps
Switch registers from the mean, SS              -1.3 to +8.6 ps     -1.6 to +4.5 ps     -3.2 to +0.4 ps
hclk registers, SS                              n/a                 n/a                 193.4 to 196.8 ps
WNS at SS after extraction                      n/a                 -26.3 ps            -46.8 ps
Hold at FF after extraction                     n/a                 -10.3 ps            +3.4 ps
==============================================  ==================  ==================  ==================

The first column is read on the global routes, the other two on extracted wires. The sign-off command's
clocks check passes on the last column (``signoff run signoff/ifec_top.toml --only
slack,electrical,clocks``): skew 13.7 ps, port skew 6.6 ps, latency 369 ps at SS, clock slew 25.8 ps at
TT. The spurs to lanes 0 and 3 run 83 um on M7 at x = 154.0 um, in the column kept free over the clock
pins, and those to lanes 1 and 2 stay in the spine.

Not checked: the balance on the routed lane's views, whose insertion delay will differ from the 4_cts
estimate, and flat timing across both levels.
