Flat 03: flat timing on the last layouts
========================================

``make flat-timing`` on the layouts of ``lane-07`` and ``top-10``: the lane in all four instances and the
top built against that lane's views, each with the parasitics of its own flow's extraction. One session
per mode and corner, 4 threads. It replaces ``flat-02``, whose top had the earlier supply grid.

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +21.5       +26.3
func     FF      not timed   +10.0
shift    SS      +68.5       +26.3
shift    FF      not timed   +10.0
=======  ======  ==========  =========

Paths across the partition boundary (func):

======  ====================  =====================  ==================  ===================
Lane    Setup in, SS (ps)     Setup out, SS (ps)     Hold in, FF (ps)    Hold out, FF (ps)
======  ====================  =====================  ==================  ===================
0       +108.3                +56.7                  +20.0               +77.4
1       +125.4                +125.1                 +23.7               +56.9
2       +125.4                +145.9                 +23.3               +56.3
3       +115.9                +65.7                  +20.0               +64.5
======  ====================  =====================  ==================  ===================

Clock arrivals, without derates (review finding 10). The lanes' output registers arrive 7 to 10 ps after
the switch registers at SS (means 377.3 to 380.1 ps against 370.2 ps) and 6 to 10 ps after them at FF
(226.4 to 230.4 ps against 220.2 ps). Every spread is inside the 30 ps that the output budgets carry for
skew, and the symbols' setup out of lanes 0 and 3 (+56.7 and +65.7 ps) is again the least of the boundary
paths.

Not run: TT, and the parasitics of the sign-off's own extraction, which the flat run does not read.
