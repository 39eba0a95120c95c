Lane 07: the register files streamed empty, whole sign-off passes
==================================================================

Command::

    signoff run signoff/ifec_lane.toml -j 4 --record

Result, 43 minutes, on the lane rebuilt at 6 threads from its stitch stage on with the lane flow of
``lane-06`` and the new stream (the router's reading again +1.8 ps setup and +4.5 ps hold, and the
command's figures equal to those of ``lane-06``)::

    PASS  drc          3 of 3 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: the deck ran on 48 of the die's 240 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.02223 hold_slack_ns=0.009929 power_mw=110.26 ir_drop_pct=0.601
    SIGNOFF PASS ifec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix of the last failure. In ``lane-06`` drc failed on rule M4.S.2 (46 markers) at the register
files' west edges. The stream had kept the register file's LEF abstract as its layout: the kit ships no
layout for ``fakeregfile_128x64``, and KLayout's LEF reader had drawn the abstract's pins into the cell,
whose 24 nm signal pins end 24 nm from its M4 supply bars. The rule deck read those pin shapes as drawn
metal. ``flow/gds.py`` now leaves a cell that is allowed to have no layout empty, as the stock flow
does, and the sign-off takes it as a black box by its LEF pins. A trial on the ``lane-06`` layout streamed
so passed drc and lvs (``--only drc,lvs``) before the lane was rebuilt.

The first whole run after the change (stopped) failed only on the pending row for M4.S.2, under which
nothing failed any more; the row was removed and the run repeated. ``runs/signoff.csv`` holds the figures
of this run; they equal those of ``lane-06``.
