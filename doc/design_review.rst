=============
Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show, each with its failing case.
The plan was then fixed, and the specification carries the fixes. Later
decisions on port budgets, configuration after reset and crossings in reset
had a second review of the same kind, whose cases are A to D.

Tests are named by testbench and test, and run as the bench and gatesim checks
of the whole sign-off runs. Flat timing and sign-off runs are named by what
they are. Every result below is from the runs of release 1.0 (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 17 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - With two retiming stages, two idle beats before the fifth word of a
       group give a latency of 19 cycles and four give 20, over the limit of
       18.
     - high
     - At most 14 register stages from the input register to the switch
       register. The two spare cycles are kept for idle-beat waits. The bound
       of 15 + k cycles for a run of k idle beats is stated, and the equalizer
       side is given the rule of at most three idle beats in a run.
     - top testbench, test=workload (full rate) and test=gaps (96% duty,
       idle runs of one to four beats), lane testbench, test=gaps
     - passed: top workload (latency 16 cycles) and gaps (17), lane gaps (idle
       runs, 18); runs top-12 and lane-09
   * - 2
     - Three errors of reliability 7 at positions 20, 50 and 90 give q = 1 and
       s = h(114). Pattern 0 keeps a candidate, the word leaves with four
       errors and is counted as corrected, and the uncorrectable counter can
       never count.
     - high
     - A word is uncorrectable when its least score is above SCORE_LIMIT, and
       it then leaves as its hard decisions. No logic is built for the case of
       no candidate, which cannot occur.
     - lane testbench, test=errors (least scores at and just above the
       limit, and changes of the limit in traffic), top testbench,
       test=score_limit (the counters)
     - passed: lane errors, top score_limit; runs lane-09 and top-12
   * - 3
     - With a two-flop synchroniser on ``hresetn``, a NONSEQ write in the first
       cycle after its rise meets a slave still in reset, which answers OKAY,
       and the write is lost.
     - high
     - ``hresetn`` is released synchronously to ``hclk``, its release is timed
       as an hclk input, and it resets the slave directly.
     - top testbench, test=hreset (a read and a write in the first cycles
       after the rise)
     - passed: top hreset; run top-12
   * - 4
     - LANE_MAP is written as (1,0,3,2), then ``core_rst_n`` pulses alone. The
       switch returns to identity while LANE_MAP still reads (1,0,3,2), and
       nothing sends it again.
     - high
     - The hclk side sends the configuration word whenever the synchronised
       core reset state falls, and the switch holds every output valid low
       until it arrives.
     - top testbench, test=lane_map (core reset alone with a non-identity
       map)
     - passed: top lane_map; run top-12
   * - 5
     - The map and the request load at hclk edge n and ``hresetn`` acts at
       edge n+1. The core captures the data 1.36 to 2.03 ns after edge n,
       across the change to identity, and can apply (1,1,3,3).
     - medium
     - The crossing's data register has no reset and loads only when the
       request and the synchronised acknowledge are both low. ``hresetn``
       lasts at least 16 hclk cycles.
     - top testbench, test=hreset (``hresetn`` in each hclk cycle of a map
       transfer, only the old, new or identity map applied), and
       ``make handshake-proof`` (``hresetn`` asserted between hclk edges)
     - passed: top hreset, run top-12; ``make handshake-proof`` (not a run of
       release 1.0) proved by induction for a core clock 2 to 6 times hclk,
       with the launch that read the pin refuted. The crossing is safe for an
       asynchronous assertion too, because the launch reads a registered copy
       of ``hresetn``.
   * - 6
     - A core reset arrives while the symbol gearbox holds 12 symbols. Its
       clock gate stays closed, the reset does not act, and the first beat after
       the reset carries stale symbols. The live counters keep their counts in
       the same way.
     - medium
     - The ``clock_gate`` wrapper ORs the domain's reset into its enable.
     - top testbench, test=core_reset, lane testbench, test=reset, and the
       four-state simulation (no control output unknown after reset)
     - passed: top core_reset, lane reset (runs top-12, lane-09); four-state
       simulation on RTL and netlists, every control output known after reset
       (release 1.0)
   * - 7
     - The kit's SRAM model has one address and ORs each write into the old
       data. With a read address that moves in the symbol gearbox's idle
       cycle (one in 16), a branch delivers B(n-39) in place of B(n-40).
     - medium
     - The wrapper's model is written from the Liberty pins with a plain
       write. The SRAM is read in every cycle at the address that the next
       beat will write.
     - lane testbench, test=deinterleave (delays across the idle cycle and
       input gaps), on the RTL and on the netlists
     - passed: lane deinterleave on the RTL and, by the gatesim check, on the
       synthesized and final netlists; run lane-09
   * - 8
     - The corrected-bit counter changes in most core cycles. A step from
       0x0000_FFFF_FFFF to 0x0001_0000_0000 sampled by hclk can read
       0x0001_FFFF_FFFF, and clearing to zero loses the increment of the
       snapshot cycle.
     - medium
     - A core-side copy of all twelve counters loads in one cycle, each
       counter restarts from that cycle's increment, and the stable copy
       crosses to the holding registers.
     - top testbench, test=counters (snapshots at random times, the sum of
       all snapshots equal to the events that the model counts)
     - passed: top counters; run top-12
   * - 9
     - Read as codewords, delays of 40, 80 and 120 words would be 30, 60 and
       90 beats, and the RS symbol order would not be restored.
     - medium
     - The delays are read as SRAM words, one 40-bit word per branch per
       beat, and are stated in beats and in symbols per branch.
     - lane testbench, test=deinterleave (interleaved with the complementary
       delays of 120, 80, 40 and 0 beats, output checked in RS order)
     - passed: lane deinterleave; run lane-09
   * - 10
     - The partition's clock pin is on the same edge in each copy. For lanes
       0 and 3 it faces the channel, and their spurs are about 80 um longer,
       crossing lanes 1 and 2 on M7 (about 10 to 20 ps at SS, less at FF).
     - medium
     - A free M7 column over the clock pins, the partition's insertion delay
       taken as the sink's, and the outer lanes' control nets in the channels.
     - flat timing at SS and FF in both modes, with the clock arrivals at
       every lane's port registers and at the switch registers (run
       flat-02: lanes' output registers 8 to 15 ps after the switch
       registers at SS, 6 to 14 ps at FF; the outer lanes about 5 to 7 ps
       later than the inner ones)
     - met: lanes' output registers 7.2 to 8.4 ps after the switch registers
       at SS, 8.8 to 14.0 ps at FF; run flat-04
   * - 11
     - At 2.1 to 2.7 W/mm2, with the SRAM at its Liberty's 7.9 mW, bumps 50 um
       apart give 1.7 to 2.2% drop at the top, at or over its 2.0% share.
     - medium
     - Flip-chip bumps on a 40 um grid for each rail, each fed across its pad
       on M9 (about 1.1 to 1.4%), stated as a requirement on the package. The
       SRAM is taken at the Liberty's figure.
     - sign-off IR analysis at both levels, with the sum of the two drops
       within 3%
     - met: lane 0.66% VDD and 0.64% VSS, top 1.48% and 1.71%, sums 2.14%
       and 2.35% within 3%; runs lane-09 and top-12
   * - 12
     - The 30 to 80 um region must hold both slots' syndrome trees, counts and
       LRP selection and the 4,096 carried flops, which puts it at 63 to 75%.
     - medium
     - The region ends at 100 um, and the carried registers may sit with the
       evaluator groups.
     - the floorplan check's density report for each region at placement
     - met: 43.3, 54.6, 57.7, 57.9 and 41.6% in the five regions, limit 70%;
       run lane-08
   * - A
     - The clock latency at the east switch registers uses up the 305 ps
       output budget.
     - medium
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, so insertion delay is not taken from the budget. What
       must hold is the balance between the switch registers and the
       partitions' port registers.
     - flat timing at SS and FF
     - met: symbol outputs at least 48.5 ps of setup slack at SS; run flat-04
   * - B
     - After a core reset, soft beats can be accepted before the
       configuration reaches the core, so the first words are judged with the
       reset SCORE_LIMIT.
     - high
     - The lanes stay in reset until the first configuration word arrives.
       The hclk side sends the configuration after every release of
       ``hresetn`` as well as when the core reset state falls. Soft beats are
       accepted from the 64th core cycle after the rise of ``core_rst_n``, or
       of ``hresetn`` when that is later.
     - top testbench, test=lane_map (a SCORE_LIMIT other than its reset
       value, and ``core_rst_n`` released while ``hresetn`` is low) and
       test=core_reset (soft beats from the acceptance cycle)
     - passed: top lane_map and core_reset; run top-12
   * - C
     - A reset of the receiving side alone leaves a handshake pending, so an
       old snapshot answers a new one.
     - high
     - Each receiver completes all four phases and discards the data while
       its own domain is in reset. The minimum reset lengths (32 core cycles
       and 16 hclk cycles) are derived from the SNAPSHOT round trip of
       19.4 ns and exceed it.
     - top testbench, test=snapshot_reset (each reset with a SNAPSHOT in
       flight) and test=min_reset (both resets at their minimum length, in
       each cycle of a transfer)
     - passed: top snapshot_reset and min_reset; run top-12
   * - D
     - The partition's soft-input budget leaves out the top's clock latency,
       so the assembled inputs fail hold.
     - medium
     - None needed. Both levels count port delays from the mean clock arrival
       at the same port registers, the lanes' input registers. Hold margin at
       the west end is reserved in the input region's density.
     - flat timing at FF
     - met: soft inputs 27.4 ps of hold slack or more at FF; run flat-04

Revision 2
==========

The plan for revision 2 of the top, a change of the register slave in the metal layers alone, had one
review round of the same kind. It worked the flag's set and clear terms through every way a SNAPSHOT
write completes, a STATUS read right after one, each reset alone and together, and shift. Its five
findings are R2-1 to R2-5, and the specification's section on revision 2 carries the fixes. The results
are from the development build of release 1.3 (run ``top-19``). The top is now laid out from RTL that holds
revision 2, so R2-1 and R2-3, which concern the wiring in spare cells, no longer apply, and their checks run
only at commit d4effdf. R2-2, R2-4 and R2-5 hold for the RTL as they did for the metal change: the flag is
stitched into the hclk chain with the other registers, and the crossings check and the top testbench's
refusal in core reset run on every layout.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 17 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R2-1
     - Moving the flag's clock pin onto the hclk leaf changes that net's pins, so incremental routing
       destroys the whole leaf and lays it again on M4 to M7. Every other sink of the leaf then moves in
       arrival, against 6.1 ps of hold at FF in revision 1.
     - high
     - Nets that only gain or lose a load keep their wires. Only the new nets and branches are routed,
       with every other net held as special wiring, on M2 to M5. M6 and M7 are held by the
       ``frozen`` table.
     - the sign-off's ``frozen`` check of revision 2, ``make eco1-masks`` and
       ``make eco1-leaf-arrivals``
     - passed: base layers and V5 to M9 unchanged, 44 nets rerouted; other sinks of the leaf within
       0.8 ps at SS and 0.5 ps at FF
   * - R2-2
     - The flag's register is left off every chain with SE and SI tied, against full scan, and its
       reset, set and clear gates go untested (about 30 stuck-at faults).
     - medium
     - The flag joins the hclk chain by metal after ``response_rdata[3]``, so the chain holds 762 flops.
     - ``make eco1-scan-sim`` at d4effdf, now ``make top-scan-sim`` (763 flops, run ``top-24``), shift
       hold at FF in the sign-off's ``slack`` and flat timing
     - passed: every chain shifts, chain 1 holds 762 flops; shift hold met at FF
   * - R2-3
     - Revision 1 has no address-0 term in ID bit 9, since constant folding removed it, so moving
       inputs to ties gives 0x1FEC0020.
     - high
     - The address-0 decode that bit 8 gives up is joined into bit 9's read path with spare gates.
     - top testbench with the revision 2 patch (ID read), the sign-off's ``equiv`` and ``rtl``
     - passed: ID reads 0x1FEC0220; equiv and rtl pass
   * - R2-4
     - A flag set from the snapshot's completion and the core's reply reads the reply, a crossing that
       revision 1's qualified entry does not list for the flag.
     - medium
     - The flag is set and cleared one hclk cycle after the bank's registered response, so it reads only
       hclk registers.
     - the sign-off's ``crossings`` check of revision 2
     - passed, with revision 1's crossing entries unchanged
   * - R2-5
     - Most of the bank's hclk flops sit behind a clock gate that opens only on a snapshot or in reset,
       so a flag on that leaf would miss a refusal while the core is in reset.
     - high
     - The flag is clocked from the ungated leaf of the bank's response registers, with no clock gate on
       its clock path.
     - the path report of the new register (``6_final.revision2.txt``) and the top testbench's refusal
       in core reset followed by a STATUS read
     - passed: clock path hclk to ``clkbuf_leaf_11_hclk`` through buffers only

Speed grade 1600
================

The plan for the 1,600 MHz grade had one review round, which looked for places where 625 ps breaks a
budget, a target, a mode or a limit. Its five findings are G-1 to G-5, and the specification's section on
speed grades carries the fixes. The results are from the development build of the grade (runs
``lane-23``, ``lane-24`` and ``top-22``).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 17 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - G-1
     - The lane places at 56.34% on the fixed outline against the band of 56.0 +- 0.5%. A netlist
       synthesised at 625 ps grows, and SLVT from synthesis anywhere contradicts SLVT only on placed
       failing cones.
     - high
     - The lane starts from the release's synthesised netlist and takes threshold swaps alone at
       placement, SLVT alone, on paths within 25 ps of missing. Sizing and buffering come behind the tree.
     - the placement gate (``lane-23``) and ``make targets-1600``
     - passed: placed -19.7 ps (3.1% of the period), utilisation in the band; no synthesis at 625 ps
       was needed
   * - G-2
     - The pin placer orders the top's bus, clock, reset, scan and test pins at the spine's west end and
       moved 68 of them in each of releases 1.1 and 1.2, so the grade would not be a drop-in.
     - high
     - The grade's top floorplan places every one of those pins from the pin map, and so does the
       1,475 MHz top's since it is laid out from RTL that holds revision 2.
     - ``make dropin-1600`` (both abstracts pin by pin, and the pin map rows)
     - passed: 838 lane pins, 3,381 top pins and 3,379 pin map rows equal release 1.3's
   * - G-3
     - The locked top testbench expects revision 1's ID and has no snapshot_flag test, and the bench
       takes its period from the design file, so at 0.678 ns it reports 235.99 Gb/s against 255.9.
     - high
     - The top grade's design file names revision 2's patched testbenches, and both design files give
       0.625 ns.
     - ``lock``, ``design`` and ``bench`` of both grade configurations, in CI
     - passed: 256.0 Gb/s at both levels, latency 15 (lane) and 16 cycles (top)
   * - G-4
     - Useful skew and SLVT on the evaluator array cost hold buffers, and the lane had 114 left under its
       limit of 1,400.
     - medium
     - No useful skew. SLVT only on the placed failing cones; the hold-buffer count after the tree is
       read at the placement gate.
     - the tree stage's hold count (``lane-23``) and ``make targets-1600``
     - passed: 1,006 after the tree; 921 in the routed lane. A clock-gate swap without evening the tree
       out again left 1,403 (run 2 of ``lane-23``)
   * - G-5
     - One factor on the router's extraction leaves long nets light, and the optimistic tail reaches 10
       to 12 ps against the 10 ps margin.
     - medium
     - The router's SPEF is scaled by net size as measured, and the margin is set from the readings
       check on the grade's own layout.
     - ``make readings-1600``
     - passed: gap -3.6 to +8.1 ps on the grade's final layout; margin 10 ps kept
