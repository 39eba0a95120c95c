Top 11: one tap master, the taller lanes, and scan_en timed in shift
===================================================================

Wells
-----

The top placed ``TAPCELL_ASAP7_75t_L`` in its rows and the lane ``TAPCELL_ASAP7_75t_R``. The sign-off knows
a level's tap cells by the masters that its own layout places, so at the top the lanes' taps were not
taps, and the lanes' 912 row-long n-wells counted as untied (``top-09``, ``top-10``). The top's rows now
take the lane's master. On the last layout of the trial outline, rebuilt so, the check passes::

    signoff run signoff/ifec_top.toml --only lvs -j 4
    PASS  lvs          7 of 7 items passed, 567 s
          note: nothing fails under the pending row ifec_top:lvs:wells in signoff 1.6d: remove the row if its fault is mended

The fault was the design's, not the command's, and the row is gone from ``signoff/pending``. ``make wells``
stays as the project's own check.

Outline
-------

The lanes are 76.95 um tall (285 rows), so the die is 320 x 351.56 um, 112,499 um2, inside the 112,500
um2 that the limits allow. The floorplan script places the lanes, their pins and the clock column as
before. The floorplan check passes all 52 items on the new outline::

    ok    die 320.000 x 351.560 um, target 320.00 x 351.56
    ok    channel between lanes 0 and 1 5.034 um, at most 10.0
    ok    spine 30.042 um, target 30
    ok    spine utilisation 18.6% of 7718 um2 of rows, at most 60%
    ok    symbol pins centred at 175.780 um, spine middle 175.788

At global route on the first views of the new lane the top read +48.5 ps setup and +9.0 ps hold with no
overflow, and routed at +11.8 ps and +9.4 ps on the router's reading with the views of ``lane-08``. The
bumps (``signoff/ifec_top.bumps.toml``) were written again for the new height by
``scripts/bump_sources.py``.

scan_en in shift mode
---------------------

``scan_en`` was held by case analysis in both modes, so its tree was never timed. In shift mode it is
now an input with the scan budget, a fifth of the period, against both clocks, and ``test_mode`` stays
constant. The first such run failed::

    fail setup/shift/TT: -1.244 ns (at least 0), scan_en to u_register_bank.holding[203]$_SDFF_PP0_/SE; 2633 of 10512 endpoints miss

The delay stated against ``core_clk`` reached the hclk registers under the 678 ps crossing bound. Each
of the two delays holds for its own clock's registers. Cut with false paths, the paths from one clock's
delay to the other clock's registers passed slack but failed the constrained check as unbounded
crossings (762 and 1,871 endpoints), and the sdc check asked for a budget for ``scan_en``::

    fail crossings/shift: core_clk to hclk: no bound on the paths to u_ahb_regs.hrdata[0]$_SDFFE_PP0P_/SE, ... and 760 more
    fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns ...)

Those paths are now bounded by the shift period (``scan_en`` is static while the chains shift), with the
reason in the constraints, and the top's configuration gives ``scan_en`` a fifth of the period in shift
mode. The early check then passes exceptions, constrained and sdc. In the lane ``scan_en`` is timed
against ``core_clk`` alone, and its slack check passed in both modes (``lane-08``).
