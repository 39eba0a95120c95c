Top grid: M7 kept free over the lanes' clock pins
=================================================

Every lane has its clock pin at mid-length on its own south edge, so in the top all four pins stand
in one column (x = 153.948 um). The spurs to lanes 0 and 3 cross lanes 1 and 2 on M7 in that column.
The floorplan check was given a test for M7 supply straps within 1 um of the column.

Cause
-----

The first grid put its M7 pairs at a fixed offset of 2.5 um with a 10.8 um pitch, which lays a VDD
strap (153.7 to 154.244 um) right over the clock pins::

    FAIL  u_lane0: 1 M7 straps within 1.0 um of the clock pin column
    check_top_floorplan: 37 of 41 checks pass

Fix
---

The grid now reads the lane's clock pin from the placed instances and sets the M7 offset so that the
straps on either side stand 2.7 um, half their spacing, from the column. The pitch, width and number
of straps are unchanged, and the grid still reports every shape on VDD and VSS connected.

==========================================  ===========  ===========
Figure                                      Before       After
==========================================  ===========  ===========
M7 straps within 1 um of the clock column   1 per lane   0
Floorplan check                             37 of 41     41 of 41
Placed WNS at SS                            +20.3 ps     +18.7 ps
==========================================  ===========  ===========

Not checked: the spurs themselves, which come with the clock tree.
