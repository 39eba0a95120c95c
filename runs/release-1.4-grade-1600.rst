Release 1.4, the 1,600 MHz grade from a clean checkout
======================================================

A clean clone of commit 8069d6a, made in the work folder beside the locked copies, with an empty build
folder and an empty ``HOME``, ran::

    make signoff-1600 SIGNOFF_FLAGS=--release THREADS=6
    make handoff-1600 THREADS=6 HANDOFF_RUN="release 1.4, grade 1600"

It laid out the release's lane (whose synthesised netlist and views the grade reads), the grade's lane and
top, ran the level, slack and early checks, the whole sign-off of ``ifec_lane_1600`` and ``ifec_top_1600``
with the release bars, and the grade's own checks (``make checks-1600``), then gathered the hand-off.

The lane's whole sign-off with the release bars passed, and the top's ran into a full disk: the build
folders of earlier runs had filled the machine's disk, and the DRC and coverage checks failed to write
(``Write error ... (errno=28)``, ``No space left on device``), after which the command stopped. The disk was
cleared of old build folders, and the top's sign-off was run again with the release bars in the same clone
and build, followed by ``make checks-1600`` and ``make handoff-1600``. The grade's own checks stopped at the
drop-in compare, which wants release 1.3's top abstract, and a run of the grade alone had not built the
release's top (``dropin-1600: build/ifec_top/6_final.odb is missing``). The release's top was then made in the
same clone, and the remaining checks, the drop-in compare and the hand-off were run there. Commit
4c5100c makes the drop-in target build the release's lane and top first.

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
``ifec_lane_1600``, ``--release``          SIGNOFF PASS, 30 passed (lock and record 16 of 16
                                           included); setup +12.0 ps, hold +5.4 ps
``ifec_top_1600``, ``--release``           SIGNOFF PASS, 31 passed (lock, DRC, levels and record 19
                                           of 19 included); setup +11.6 ps, hold +5.6 ps
slack and router checks of both levels     pass: lane +16.5 / +5.4 ps, top routed clean
early checks of both levels                pass
equivalence (``make equiv-1600``)          both routed netlists EQUIVALENT
scan shift, four-state reset               8 of 8 and 34 of 34 chains; STATUS 0x00000004 after reset
flat timing                                +8.0 ps setup at SS, +5.5 ps hold at FF, both modes
spares, wells                              pass at both levels
readings (``make readings-1600``)          PASS: -3.6 to +8.1 ps from the sign-off at 200 endpoints
power split                                lane 115.95 mW (0.48 mW leakage), top 472.79 mW (1.93 mW)
targets (``make targets-1600``)            TARGETS PASS: utilisation 56.41% placed, 57.75% routed; SLVT
                                           8.6% and 11.2%; hold buffers 918 and 35; 256.0 Gb/s; skew
drop-in (``make dropin-1600``)             838 lane pins, 3,381 top pins and 3,379 pin map rows equal
                                           release 1.3's
hand-off (``make handoff-1600``)           views check passed, views gathered in ``build/handoff_1600``
=========================================  ==========================================================


The grade's lane and top DEFs equal the development build's byte for byte (``lane-24``, ``top-22``), and the
release's lane and top that the run laid out equal release 1.3's (``lane-22``, ``top-20``). A clean clone of
commit 8069d6a passed ``.ci/run`` with an empty ``HOME`` in 17 minutes beside this run.

Not in this run
---------------

The 1,475 MHz grade (``make signoff-1475`` with the release bars) was not run from this commit, so release
1.4 is not yet signed off as a whole.
