Function 01: coverage and mutants at both levels
================================================

The sign-off's coverage and mutant checks were run on both levels with the benches as committed at
8a6d636, and again after the benches were extended. The benches changed nothing in the RTL. The runs
after the change were made on the RTL of de60b09. Each run below is
``signoff run signoff/<level>.toml --only <check> --out build/signoff/<folder> -j 3``.

Cause
-----

Coverage passed at both levels from the start. The lane reached every line and branch. The top missed
the saturating step of ``fec_counters`` and the ``test_mode`` arm of ``reset_sync``::

    lines     99.545 % (at least 90), 438 of 440 covered; not rtl/fec_counters.sv:63, rtl/fec_counters.sv:64
    branches  98.742 % (at least 90), 157 of 159 covered; not rtl/fec_counters.sv:63 (if), rtl/reset_sync.sv:19 (cond_then)

The mutant check failed at both levels on the draw over all modules::

    lane  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    top   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Five lane survivors and three of the top's sat in the count trees of ``syndrome_unit`` and the
compaction trees of ``lrp_sort``. A node of these trees is exercised only when the weak positions
below it cross a count limit, and the channel words put their least reliable positions anywhere, so
most nodes never saw the case. The top's control survivors showed two more gaps: every lane map in
the lane-map test was applied to lanes fed alike, so a port that took its valid from the wrong lane
looked right, and no SNAPSHOT had waited behind a configuration transfer while a core reset came.

Fix
---

The lane bench's errors test now sweeps a window of weak positions over the word: clusters at random
levels, exactly five positions at one level with errors at the last of them and at one position two
levels up, and five positions split across the threshold with the least score at SCORE_LIMIT or one
above it. The top bench has the same words in a new test, ``test=sort``, because a mutant inside one
lane instance is caught only by that lane's traffic. The top's lane-map test maps lanes fed apart by
reversed and swapped permutations, and the monitor counts output beats per lane for it. The top's
snapshot-reset test queues a SNAPSHOT behind a LANE_MAP write and starts a long core reset in each of
eight hclk cycles around it, and every SNAPSHOT is now held to the 32 hclk cycles of the interface
specification, in reset or not. The core-reset test ends with a reset and traffic with ``test_mode``
high, which passes ``core_rst_n`` round the synchroniser.

The top's gaps test sent random idle beats at 4% with no limit on their runs, so a run of four could
pass with a latency of 19. Its random part now follows the specification's rule of at most three idle
beats in a run, fails on a longer run or a latency over 18, and prints its longest run and
``FIGURE latency_duty_cycles``. The lane's gaps test already kept the rule and now prints its longest
run too.

The reference model's ``least_reliable`` made eight passes over the word, and the top's runs took
51 s together with the new tests, over the 40 s that the bench rules allow (32 s before them). It
now makes one pass, and ``decode`` skips candidates above the best score. A comparison of the old and
new model on 1.8 million decisions (random words, half with few weak positions, ten limits each)
found no difference.

Saturation of a 48-bit counter needs 2^48 - 1 events, which no bench reaches, so the top's
configuration excludes that branch with this reason. The exclusion matches 2 points.

Results
-------

=============================  =====================  =====================
Check                          Before                 After
=============================  =====================  =====================
lane lines, branches           100 %, 100 %           100 %, 100 %
lane mutants, all              23 of 30 (fail)        28 of 30
lane mutants, control          16 of 20               16 of 20
top lines, branches            99.5 %, 98.7 %         100 %, 100 % (2 points excluded)
top mutants, all               25 of 30 (fail)        28 of 30
top mutants, control           14 of 20               16 of 20
top bench, all runs            32.0 s                 27.0 s
lane bench, all runs           not measured           1.7 s
=============================  =====================  =====================

=============================  ==========================  ==========
Run (after)                    Output folder               Wall time
=============================  ==========================  ==========
lane lock, design, bench       verif_lane_bench4           1 min 46 s
lane coverage                  verif_lane_cov4             2 min 41 s
lane mutants                   verif_lane_mut4             9 min 10 s
top lock, design, bench        verif_top_bench4            3 min 38 s
top coverage                   verif_top_cov4              5 min 23 s
top mutants                    verif_top_mut4              16 min 52 s
=============================  ==========================  ==========

The first runs, on the committed benches (folders verif_lane_cov, verif_lane_mut, verif_top_cov and
verif_top_mut), took 1 min 38 s and 11 min 3 s for the lane's coverage and mutants and 5 min 14 s and 15
min 42 s for the top's. The mutant check builds its bench once, with every mutant compiled in and chosen
by a plusarg, so no mutant rebuilds. The top's build of that bench took 3 to 9 minutes with other work
on the machine. The top's mutant run peaked at 6.8 GB of memory and its coverage run at 2.3 GB.

Survivors
---------

None of the survivors below changes an output in any reachable state, except the top's counter bits,
which no bench of the allowed length reaches. The reasoning is written here. It is not a proof, and
the sign-off's own analysis left them undecided (the top is too large for it).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Why it stays
   * - lane 0
     - ``below_count[0]`` stuck at 1 in the sort of ``chase_patterns``
     - ``below_count`` is a thermometer code, so an entry that counts has ``below_count[0]`` set, and
       the order of entries that do not count is never used
   * - lane 10, lane 96, top 8
     - symbol gearbox clock gate always open
     - when the gate would close, no word arrives, no beat is due and ``beat_valid`` is low, so only
       the beat register changes, and the deinterleaver ignores it
   * - lane 99, top 98
     - slot B clock gate always open
     - the valid flags and counts fall to zero in the cycle after the last word, which the closed gate
       also holds
   * - lane 101
     - array clock gate of slot A open outside reset, by its enable alone in reset
     - outside reset it only loads data that no valid carries; in reset it opens while a valid is set,
       so the valids still clear
   * - lane 105
     - ``|held[5:4]`` removed from the symbol gearbox's enable
     - four held quads follow only an emitted beat, so ``beat_valid`` is high then and opens the gate
   * - top 104, top 107
     - counter clock gates always open
     - with no increment and no snapshot a counter loads its own value
   * - top 94
     - ``saturate`` stuck at 0 in lane 2's corrected-word counter
     - needs 2^48 - 1 events, as for the exclusion
   * - top 11
     - bit 21 of lane 3's UNCORR holding register read as 0
     - needs 2^21 uncorrectable words on lane 3 before a SNAPSHOT, about a million core cycles, far
       over the 40 s bench budget

Not checked
-----------

The saturating step of the counters and the upper holding bits are not simulated. Gate simulation,
which repeats every bench run on the netlists, was not run. The random part of each gaps test reached
idle runs of two beats at most (2 and 1 in the lane's two seeds, 2 at the top). Runs of three and
four are covered by the scheduled part of the same tests, which gave 18 and 19 cycles at the top.
