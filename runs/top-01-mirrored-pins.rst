Top floorplan: lane pins on the top's tracks
============================================

The top floorplan was first brought up before the lane's views existed, on an abstract written by
hand outside the project with the lane's planned outline (300 x 75.06 um) and pins: soft bits on M4
and M6 in turn on the west edge, symbols and counts on the east edge, control and scan on M5 along the
south edge, all on the platform's tracks. It then ran on the lane's own abstract from its placed
database. No timing of the first abstract is recorded.

Cause
-----

On the hand-written abstract, lanes 0 and 1 were placed and lane 2 stopped the run::

    [ERROR MPL-0005] Couldn't align pin u_lane2/soft_start from the RightWayOnGridOnly layer M6 with the track-grid.

M2 to M7 allow preferred-direction wires only on their tracks. The M4 tracks have a pitch of 48 nm
and the M6 tracks 64 nm, so a lane fits one grid in steps of 48 nm and the other in steps of 64 nm,
and the two can be met together only modulo 16 nm. Mirroring about the x axis reverses the phase
between the two grids. R0 and MX copies of one lane can therefore both have their M4 and M6 pins on
track only if the M6 grid stands 0 or 8 nm from the M4 grid modulo 16 nm at both levels. The
platform's grids stand 4 nm apart.

On the lane's own abstract the macro placer's snapping was replaced by a shift to the M4 tracks. All
four lanes then missed the M6 tracks, the unmirrored ones too::

    floorplan: u_lane1 at 3.996 187.017 to 303.996 262.077, R0, pins off the tracks: M6 329
    floorplan: u_lane2 at 3.996 81.963 to 303.996 157.023, MX, pins off the tracks: M6 329

The lane builds its tracks from the technology LEF, whose M4 and M6 pin centres stand at 3 nm modulo
48 nm and 51 nm modulo 64 nm, so its grids are 0 nm apart modulo 16 nm, a phase that mirroring keeps.

Fix
---

The top keeps the platform's tracks but rebuilds its M6 tracks in the lane's phase. No standard cell
has a pin on M6, so this costs the top nothing. Each lane is then moved by the least step (under two
M4 pitches) that puts a pin of every horizontal pin layer on its tracks, and the M5 pins along x, and
placed with ``place_macro -exact``. The floorplan stops if the lane's layers stand in a phase that no
mirrored copy can meet. The floorplan check counts each lane's signal pins off the top's tracks.

===========================  ==================  ==================
Figure                       Before              After
===========================  ==================  ==================
Lanes placed                 2 of 4 (MPL-0005)   4 of 4
Lane pins off the tracks     329 M6 per lane     0
Channels                     5.004, 5.004 um     5.004, 5.004 um
Spine                        29.994 um           30.042 um
===========================  ==================  ==================

Not checked: routing to the lane pins, which comes with the router stage.
