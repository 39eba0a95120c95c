Top placement: setup repair for the outer lanes
===============================================

The top was synthesised against the lane's slow view (8,702 cells of its own, 2,618 flops, SLVT 8.8%)
and placed on the designed floorplan with port buffers, timing-driven global placement,
``repair_design`` and detailed placement. Timing is at SS on placement estimates with ideal clocks,
against the lane's views from its placed database.

Cause
-----

The first placement missed by 202.6 ps, all on the nets that cross from the spine to the outer lanes::

    -202.6   lane_reset_n[0] -> u_lane0/core_rst_n
    -194.1   lane_reset_n[3] -> u_lane3/core_rst_n
     -77.0   u_lane3/scan_out[6] -> scan_out[32]
     -16.0   scan_in[33] -> u_lane3

The reset stage sits in the spine, and lane 0's reset pin is on its south edge about 80 um away across
lane 1. ``repair_design`` buffers only for slew and load, so the net left with two BUFx3 and an INVx1
that drove 18 fF at a 289 ps slew, against the 333 ps that the lane's view asks for behind the pin.
The scan chains end up to 250 um east of the scan ports at the spine's west end.

Fix
---

``repair_timing -setup`` now follows ``repair_design``. The first repair reached +44 ps, and the
annealing of ``improve_placement`` then moved port buffers and gave back 76 ps (-32.4 ps at
``scan_out[30]``), so setup is repaired once more on the legal placement before the last
legalisation.

=============================  ==========  ===========  ============  ============
Figure                         First run   One repair   Two repairs   Final
=============================  ==========  ===========  ============  ============
WNS at SS                      -202.6 ps   -32.4 ps     +9.7 ps       +18.7 ps
TNS at SS                      -631.0 ps   -32.4 ps     0             0
Worst hold at FF (ideal)       +8.2 ps     +8.0 ps      +8.0 ps       +12.6 ps
Placed cells (taps aside)      12,818      12,799       12,793        12,787
Cell area                      1,678 um2   1,677 um2    1,677 um2     1,677 um2
Spine utilisation              17.0%       16.9%        16.9%         16.8%
=============================  ==========  ===========  ============  ============

The final column adds kept buffers on scan_en and test_mode, which ``buffer_ports`` leaves out under
case analysis and which the setup repair took out again until they were marked dont_touch, and the M7
straps moved clear of the clock pins (top-04). Both change where placement starts, so its slack moves
by more than the buffers' own delay. Its worst paths are the counters' own 48-bit saturating sums
(+18.7 to +51.5 ps, 8 to 17 cells deep), the outer lanes' reset (+39.2 ps), the soft bits into the
lanes through their port buffers (+54 ps) and the outer lanes' scan outputs (+55 ps). The lanes'
symbol outputs reach the switch with 164 ps to spare.

Not checked: the clock tree, hold behind it, routing and extraction, and scan at the top, whose own
two chains are neither swapped to scan flops nor stitched yet.
