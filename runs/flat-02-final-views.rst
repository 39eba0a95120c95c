Flat 02: flat timing on the lane's own views
============================================

``make flat-timing`` on the layouts of commit 0656056: the lane of ``lane-06`` in all four instances
and the top built against that lane's views (``top-09``), each with the parasitics of its own flow's
extraction. One session per mode and corner, 4 threads, about 15 s each. The top in ``flat-01`` had been
routed against stand-in lane views; this run replaces it.

=======  ======  ==========  =========  ===============================================
Mode     Corner  Setup (ps)  Hold (ps)  Worst path
=======  ======  ==========  =========  ===============================================
func     SS      +13.1       +23.3      inside the top
func     FF      not timed   +7.7       inside the top
shift    SS      +122.0      +23.3
shift    FF      not timed   +7.7
=======  ======  ==========  =========  ===============================================

Paths across the partition boundary (func):

======  ====================  =====================  ==================  ===================
Lane    Setup in, SS (ps)     Setup out, SS (ps)     Hold in, FF (ps)    Hold out, FF (ps)
======  ====================  =====================  ==================  ===================
0       +103.2                +51.8                  +32.7               +80.7
1       +109.8                +121.7                 +31.9               +60.9
2       +109.8                +133.2                 +31.6               +61.7
3       +97.3                 +63.8                  +32.5               +73.1
======  ====================  =====================  ==================  ===================

Clock arrivals, without derates (review finding 10). The lanes' output registers arrive 8 to 15 ps after
the switch registers at SS (365.1 to 372.2 ps against a mean of 357.2 ps) and 6 to 14 ps after them at
FF (218.8 to 227.1 ps against 213.2 ps). The outer lanes' longer spurs make their output registers
about 5 ps later than the inner lanes' at SS and 7 ps at FF. Every spread is inside the 30 ps that the
output budgets carry for skew, and the symbols' setup out of lanes 0 and 3 (+51.8 and +63.8 ps) is the
least of the boundary paths, as the derivation of the budgets expects.

Not run: TT, and the parasitics of the sign-off's own extraction, which the flat run does not read.
