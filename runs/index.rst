Runs
====

One row for each run that decided something. Figures at placement use ideal clocks and estimated
wires at SS with 5% derates and the specification's uncertainty; overflow and DRC are not measured
before routing. Each run has its own record beside this table.

=========  ==========================================  ==========  ==========  ==========  ============  ========  ==========  =================
Run        What                                        Stage       WNS (ps)    TNS (ps)    Hold (ps)     Overflow  DRC         Area (um2)
=========  ==========================================  ==========  ==========  ==========  ============  ========  ==========  =================
lane-01    first placement                             placed      -63.7       -8138       +15.7         n/a       n/a         12,396
lane-02    M6 tracks in step, repair may remap logic   placed      +20.3       0           +14.6         n/a       n/a         12,711
lane-03    floorplan check on a damaged DEF            check       n/a         n/a         n/a           n/a       n/a         n/a
top-01     mirrored lanes and pin tracks               floorplan   n/a         n/a         n/a           n/a       n/a         n/a
top-02     top logic placed in the spine               placed      +18.7       0           +12.6         n/a       n/a         1,677 (cells)
top-03     constraints against the early check         early       n/a         n/a         n/a           n/a       n/a         n/a
top-04     clock column over the lanes' clock pins     floorplan   n/a         n/a         n/a           n/a       n/a         n/a
lane-04    committed RTL, clean build                  placed      +32.3       0           +16.4         n/a       n/a         12,769
top-05     committed RTL, lane views of lane-04        placed      +22.6       0           +13.7         n/a       n/a         91,903 (die)
top-06     top scan chains                             placed      n/a         n/a         n/a           n/a       n/a         n/a
top-07     top clock tree, lane insertion balanced     cts         -68.5       -25,800     +0.8          n/a       n/a         n/a
top-08     top routed on stand-in lane views           routed      -44.0       -8,060      +0.3          0         0           110,080 (die)
lane-05    tree, routing, first whole sign-off         sign-off    +43.9       0           +9.8          0         0           12,905
lane-06    denser grid, whole sign-off                 sign-off    +22.2       0           +9.9          0         0           12,940
top-09     top on lane-06's views, sign-off checks     sign-off    +17.5       0           +8.3          0         0           110,080 (die)
flat-01    flat, top on stand-in lane views            flat        +9.0        0           +1.5          n/a       n/a         n/a
flat-02    flat, lane-06 and top-09                    flat        +13.1       0           +7.7          n/a       n/a         n/a
lane-07    register files streamed empty, sign-off     sign-off    +22.2       0           +9.9          0         0           12,940
top-10     straps at lanes' current points, sign-off   sign-off    +21.2       0           +10.0         0         0           110,080 (die)
flat-03    flat, lane-07 and top-10                    flat        +21.5       0           +10.0         n/a       n/a         n/a
func-01    coverage and mutants, both levels           function    n/a         n/a         n/a           n/a       n/a         n/a
lane-08    285-row outline, chains stitched by leaf    routed      -2.5        -2.5        +4.0          0         0           12,937
top-11     one tap master, taller lanes, scan_en       routed      +11.8       0           +9.4          0         0           112,499 (die)
flat-04    flat, release layout                        flat        +11.8       0           +9.4          n/a       n/a         n/a
lane-09    release 1.0, whole sign-off (--release)     sign-off    +18.6       0           +9.7          0         0           12,859
top-12     release 1.0, whole sign-off (--release)     sign-off    +18.3       0           +8.2          0         0           112,499 (die)
lane-10    final reading as the sign-off reads         routed      +24.2       0           +10.0         0         0           12,937
lane-11    lane-10's layout, whole run (--record)      sign-off    +18.6       0           +9.7          0         0           12,859
top-13     top over aim-free views (--record)          sign-off    +15.7       0           +3.0          0         0           112,499 (die)
flat-05    flat, lane-11 and top-13                    flat        +11.9       0           +6.8          n/a       n/a         n/a
flat-06    flat, release 1.0.1 build                   flat        +11.9       0           +6.8          n/a       n/a         n/a
lane-12    release 1.0.1, whole sign-off (--release)   sign-off    +18.6       0           +9.7          0         0           12,859
top-14     release 1.0.1, whole sign-off (--release)   sign-off    +15.7       0           +3.0          0         0           112,499 (die)
func-03    gate proofs of mutants 98, 99 and 101       function    n/a         n/a         n/a           n/a       n/a         n/a
lane-13    hold, area and power at causes (runs A-E)   routed      +15.5       0           +7.4          0         0           13,185
lane-14    run E, whole sign-off (--record)            sign-off    +24.0       0           +7.3          0         0           12,264
top-15     top over lane-14's views (--record)         sign-off    +34.9       0           +8.4          0         0           112,499 (die)
flat-07    flat, lane-14 and top-15                    flat        +20.1       0           +7.4          n/a       n/a         n/a
flat-08    flat, release 1.1 build                     flat        +20.1       0           +7.4          n/a       n/a         n/a
lane-15    release 1.1, whole sign-off (--release)     sign-off    +24.0       0           +7.3          0         0           12,264
top-16     release 1.1, whole sign-off (--release)     sign-off    +34.9       0           +8.4          0         0           112,499 (die)
lane-16    final reading, two inputs on one net        routed      +15.5       0           +7.4          0         0           12,264
lane-17    spares, recovery stage on 1.1 and 1.2       routed      +11.0       0           +5.2          0         0           12,218
lane-18    1.2 development build, whole (--record)     sign-off    +11.3       0           +4.9          0         0           12,218
top-17     top over lane-18's views (--record)         sign-off    +44.7       0           +6.1          0         0           112,499 (die)
flat-09    flat, lane-18 and top-17                    flat        +11.0       0           +5.2          n/a       n/a         n/a
lane-19    final reading of lane-18's layout           routed      +11.0       0           +5.2          0         0           12,218
flat-10    flat, release 1.2 build                     flat        +11.0       0           +5.2          n/a       n/a         n/a
lane-20    release 1.2, whole sign-off (--release)     sign-off    +11.3       0           +4.9          0         0           12,218
top-18     release 1.2, whole sign-off (--release)     sign-off    +44.7       0           +6.1          0         0           112,499 (die)
lane-21    router's reading of the output ports        trace       n/a         n/a         n/a           n/a       n/a         n/a
top-19     revision 2 on top-18's layout (--record)    sign-off    +44.7       0           +6.1          0         0           112,499 (die)
flat-11    flat, top-19 with lane-18                   flat        +11.0       0           +5.2          n/a       n/a         n/a
flat-12    flat, release 1.3 build, revision 1         flat        +11.0       0           +5.2          n/a       n/a         n/a
flat-13    flat, release 1.3 build, revision 2         flat        +11.0       0           +5.2          n/a       n/a         n/a
lane-22    release 1.3, whole sign-off (--release)     sign-off    +11.3       0           +4.9          0         0           12,218
top-20     release 1.3, revision 1 (--release)         sign-off    +44.7       0           +6.1          0         0           112,499 (die)
top-21     release 1.3, revision 2 (--release)         sign-off    +44.7       0           +6.1          0         0           112,499 (die)
lane-23    grade 1600, placement with SLVT swaps       placed      -19.7       -246.8      +13.9         n/a       n/a         12,929
lane-24    grade 1600 lane, whole run (--record)       sign-off    +12.0       0           +5.4          0         0           12,316
top-22     grade 1600 top, all but DRC (--record)      sign-off    +11.6       0           +5.6          0         n/a         112,499 (die)
flat-14    flat, grade 1600 lane-24 and top-22         flat        +8.0        0           +5.5          n/a       n/a         n/a
lane-25    grade 1600 lane, clean clone (--release)    sign-off    +12.0       0           +5.4          0         0           12,316
top-23     grade 1600 top, clean clone (--release)     sign-off    +11.6       0           +5.6          0         0           112,499 (die)
lane-26    lane rebuilt on a new machine (--record)    sign-off    +11.3       0           +4.9          0         0           12,218
top-24     top from RTL, registered reset launch       sign-off    +41.4       0           +6.8          0         0           112,499 (die)
flat-15    flat, lane-26 and top-24                    flat        +11.0       0           +5.2          n/a       n/a         n/a
lane-27    grade 1600 lane rebuilt (--record)          sign-off    +12.0       0           +5.4          0         0           12,316
top-25     grade 1600 top from RTL (--record)          sign-off    +10.3       0           +7.0          0         0           112,499 (die)
flat-16    flat, grade 1600 lane-27 and top-25         flat        +3.4        0           +6.1          n/a       n/a         n/a
lane-28    lane, clean checkout, make signoff          sign-off    +11.3       0           +4.9          0         0           12,218
top-26     top, clean checkout, make signoff           sign-off    +41.4       0           +6.8          0         0           112,499 (die)
flat-17    flat, lane-28 and top-26                    flat        +11.0       0           +5.2          n/a       n/a         n/a
lane-29    grade 1600 lane, clean checkout             sign-off    +12.0       0           +5.4          0         0           12,316
top-27     grade 1600 top, clean checkout              sign-off    +10.3       0           +7.0          0         0           112,499 (die)
flat-18    flat, grade 1600 lane-29 and top-27         flat        +3.4        0           +6.1          n/a       n/a         n/a
=========  ==========================================  ==========  ==========  ==========  ============  ========  ==========  =================

Rows lane-01 to top-04 were made on earlier versions of the RTL, before it was committed. Rows
lane-04 and top-05 are ``make lane-place lane-abstract top-place`` on commit 9efc585 from an empty
build: the lane synthesized to 69,223 cells (15,053 flops, 6.6% SLVT) at ``TEST_PATTERNS`` = 32, the
value nearest the planned 70,000 cells, and the top's own logic to 8,698 cells. Both levels meet setup
and hold at placement, and the floorplan checks and the sign-off command's early checks pass on both.

Rows from lane-05 on are on the committed RTL, which is frozen at commit de60b09 (the last RTL change
dropped two internal assertions of the symbol gearbox that fired in the top's gate simulation from a
random start). Sign-off rows give the command's own figures on extracted parasitics; the router's
reading at the end of the flow was +1.8 ps (lane) and +13.1 ps (top) on the same layouts. The flat rows
come from ``make flat-timing`` (setup at SS, hold at FF).

Rows lane-08 and top-11 give the router's reading at the end of the flow on the 285-row outline (the
lane's -2.5 ps is on one path that the sign-off reads at +18.6 ps); their sign-off checks are in their
records. Rows flat-04, lane-09 and top-12 are the release layout, built from a clean clone of commit
e16cb7f and signed off at 7344485 (lane) and 637854d (top) (``runs/release-1.0.rst``).

Row lane-10 is the router's final reading of the release layout as the final stage now reads it
(``runs/lane-10-readings.rst``). Rows lane-11, top-13 and flat-05 are the layout of release 1.0.1 in a
development build: the lane's whole run with ``--record`` (SIGNOFF PASS, 27 passed, the same figures as
lane-09 on a byte-identical DEF), and the top's checks that carry recorded figures (size, placement,
routing, power, slack, constrained, exceptions, sdc) with ``--record``, on the top laid out again over the
lane's timing views written without the router's aim.

Rows flat-06, lane-12 and top-14 are release 1.0.1, built from a clean clone of commit e8b22aa and
signed off there with ``--release`` (``runs/release-1.0.1.rst``).

Row lane-13 is the router's final reading of run E, the last of the runs in
``runs/lane-13-repairs-at-causes.rst``. Rows lane-14, top-15 and flat-07 are that layout in a development
build: the lane's whole run with ``--record`` (SIGNOFF PASS, 28 passed) and the top's checks that carry
recorded figures with ``--record`` (``runs/top-15-lane-views-1.1.rst``).

Rows flat-08, lane-15 and top-16 are release 1.1, built from a clean clone of commit 8b37d36 and signed
off there with ``--release`` (``runs/release-1.1.rst``).

Row lane-16 is the router's final reading of release 1.1's lane (``lane-15``) after the plain reading
took a gate's inputs on one net one by one, as the sign-off does (``runs/lane-16-readings-trace.rst``).
``make lane-readings`` passes on it. Overflow, DRC and area are those of the release layout, which was
not laid out again.

Row lane-17 covers the spare grid and the recovery stage: its first trial on release 1.1's routed
databases, the three ways of placing the groups, the spares' move behind the placement repairs, and the
router's reading at the end of the development build of 1.2 (``runs/lane-17-spares-recovery.rst``). Rows
lane-18, top-17 and flat-09 are that build: the lane's whole run with ``--record`` (SIGNOFF PASS, 29 passed,
lock and frozen included) and the top's checks that carry recorded figures, frozen included, with
``--record`` (``runs/lane-18-development-1.2.rst``). Row lane-19 is ``make lane-readings`` on lane-18's
layout, which fails on two endpoints by the difference of the two extractions
(``runs/lane-19-readings-1.2.rst``).

Rows flat-10, lane-20 and top-18 are release 1.2, built from a clean clone of commit a8e6337 beside the
locked copies and signed off there with ``--release`` (``runs/release-1.2.rst``).

Row lane-21 traces the router's reading of the lane's output ports against the sign-off's on the 1.2
layout and gives a fix for a later release (``runs/lane-21-output-port-reading.rst``). Rows top-19 and
flat-11 are revision 2 of the top, a metal-only change made on the development build of 1.2, whose top is
the release's: the spare mapping, the routing of the new branches, the masks, the sign-off's checks of the
layout (``--record`` for the checks that carry figures, frozen included), flat timing with the lane and
the checks of the new paths (``runs/top-19-revision2.rst``).

Rows flat-12, flat-13, lane-22, top-20 and top-21 are release 1.3, built from a clean clone of commit
195fc86 beside the locked copies and signed off there with ``--release``: the lane, revision 1's top and
revision 2's top, each SIGNOFF PASS (``runs/release-1.3.rst``).

Rows lane-23, lane-24, top-22 and flat-14 are the 1,600 MHz speed grade on the development build: the lane's
placement gate and routed closure with its reading corrections (``runs/lane-23-grade-1600.rst``), the
lane's whole sign-off after two fixes that its first run called for (``runs/lane-24-grade-1600-signoff.rst``),
the top's three layouts and its sign-off checks but DRC, both with ``--record``
(``runs/top-22-grade-1600.rst``), and flat timing of the grade's top with its lanes (``make flat-1600``).

Rows lane-25 and top-23 are the 1,600 MHz grade from a clean clone of commit 8069d6a beside the locked
copies, signed off there with ``--release`` (``runs/release-1.4-grade-1600.rst``).

Rows lane-26 to flat-16 are the top laid out from RTL that holds revision 2 and the handshake's launch from
a registered copy of ``hresetn``, at both grades, on the development build of commit 7cd2c45 on a replaced
machine: both lanes rebuilt from the committed inputs and signed off again, both tops with ``--record``
(``runs/top-24-reset-launch.rst``), and flat timing of each grade (``make flat-timing``, ``make flat-1600``).

Rows lane-28 to flat-18 are ``make signoff`` (both grades, ``--record``) from a clean clone of commit 253e29d
beside the locked copies, with an empty build folder: every layout built from nothing, the whole sign-off
of both lanes and both tops, and flat timing of each grade (``runs/top-26-clean-make-signoff.rst``).
