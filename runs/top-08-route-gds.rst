Top routing, fill, extraction and GDS
=====================================

The top is routed on M2 to M7 (clock trees on M4 to M7), filled with plain fillers of all three
threshold flavours, extracted with the platform's rules (via resistance from its RC file) and streamed
with the kit's cells and the lane's GDS. The runs are ``make top-final top-gds`` and the sign-off
command's ``--only slack,electrical,clocks`` and ``--only placement,macros,grid,routing,antenna``, on the
lane views of top-07. The lane's GDS is a stand-in streamed from its placed and clock-tree DEF, without
its wires, so the merge was exercised but the merged GDS is not the lane's.

Causes
------

The spine's west-end pins took M6 tracks on which the grid's M6 straps start at the die edge::

    Short | net:scan_in[33] net:VDD | (0.0000, 157.3720) - (0.0830, 157.4040) on Layer M6
    Lef58EolKeepOut | net:hresetn net:VSS | (0.0000, 165.8040) - (0.0000, 165.8200) on Layer M6

The lane's abstract extends its M4 to M6 obstructions 23 nm beyond its outline (``RECT 0 -0.023 300
75.083``), over the pins on its south edge, so every wire into those pins shorts with the lane::

    Violations left: 92 Short on M6, 8 Short on M5.
    Short | net:net31 inst:u_lane1 | (13.3010, 187.0040) - (13.3790, 187.0360) on Layer M6

The router then stops after eight rounds ("this layout does not close") and leaves a few shorts
elsewhere. Most stood in the east margin beside the corners of lanes 1 and 2, where the switch settles and
global routing asked for 118 to 119% of the tracks that the detailed router fills.

The first merge placed the mirrored lanes 75 um too low. KLayout read the lane's LEF by a relative path
from the DEF's folder, found nothing, and placed the empty cell's FS orientation about its empty box; it
warned only about the DEF's units.

Fixes
-----

The spine's ports are placed on M4 only. A soft, partial blockage (50%) over the east margin within 8 um
of the two corners spreads the switch during placement; it is removed once the cells stand, because a
DEF may not give a blockage both SOFT and PARTIAL. The merge script names every LEF by its full path,
takes each cell's LEF abstract first (for its size) and then its drawn layout, and stops when a placed
cell has no abstract or no layout; it was seen to stop on a run without the lane's LEF::

    gds: no LEF abstract for 1 cells: ifec_lane

With the lane's obstructions trimmed to its outline in a copy of its LEF, the same placement routed clean.
The routed lane's abstract must keep them there (and the lane's grid inside its outline); until then the
top cannot route clean, and the figures below use that trimmed copy.

=============================================  ==================  ==================
Figure                                         Before              After
=============================================  ==================  ==================
Router violations (lane's own LEF)             136                 101 (100 at lane pins)
Router violations (trimmed LEF)                n/a                 0
Global route overflow, first routes            3,562 tracks        9,087 tracks
Global route overflow, final                   0                   0
Tightest global-route area                     119%                117%
Extraction                                     refused (shorts)    clean
WNS / TNS at SS, flow, extracted               n/a                 -46.8 ps / -9.36 ns
Hold at FF, flow, extracted                    n/a                 +3.4 ps
WNS / TNS at SS, sign-off                      n/a                 -44 ps / -8.06 ns
Hold at FF, sign-off                           n/a                 +0.3 ps
Lanes in the GDS (mirrored)                    y = 6.8 and -73.3   y = 81.9 and 1.8
=============================================  ==================  ==================

Every setup miss is a soft input into a lane (444 endpoints at sign-off), and the sign-off also finds the
lane's own minimum period (727 ps in its 4_cts view) above 678 ps at the four clock pins. A soft input
crosses the top through its port buffer alone (47 ps at SS on the worst path, a BUFx2 that hold repair
at FF chose), and the lane's 4_cts database already misses its own 245 ps budget on these inputs by
35 ps. The sign-off's layout group passes (placement,
macros, grid, routing; antenna has no rules in the kit) and its electrical and clocks checks pass.

Not run: drc, lvs, ir and power on the merged GDS, and the whole sign-off; the lane's routed views and
GDS, for which the top is to be rebuilt from its floorplan.
