Func 02: the surviving mutants of both levels
=============================================

The sign-off's mutants check passed both levels of release 1.0 with two survivors in the draw over all
modules and four in the control draw at each level (28 of 30 and 16 of 20 caught). Each survivor was read
in the RTL and in the command's mutated netlist, and applied by hand to a copy of the RTL to see what it
changes in the registers and whether any sequence at the ports can show it.

None can be shown at the ports within a testbench run, so no test was added and the testbenches are
unchanged. Seven survivors are proved to change no output, by model-checking miters of the module as
written against a mutated copy (``make mutant-proofs``, ``tests/proofs``). Three are of the same kind, clock
gates held open whose extra edges load only registers with their valid flags low, but their proofs were
not decided. Two change an output only after 2^21 and 2^48 - 1 counted events. The reasons are in the
specification (Verification, Mutants that no test reaches) and the open items of the README.

=====  =========  ======================================================  ================================
Level  Survivor   Mutation (sign-off's wording, shortened)                Verdict
=====  =========  ======================================================  ================================
lane   0 (all)    chase_patterns.sv:44, ``below_count[0]`` stuck at 1     proved, m0_sort_count, 32 s
lane   10 (all)   clock_gate.sv:14, gearbox gate's SE stuck at 1          proved, m10_gearbox_test_pin, 19 s
lane   96         clock_gate.sv:12, gearbox gate's enable stuck at 1      proved, m96_gearbox_enable, 21 s
lane   99         clock_gate.sv:12, slot B gate's ``~rst_n`` stuck at 1   not decided (25 min)
lane   101        clock_gate.sv:12, array gate's ``rst_n`` inverted       not decided (25 min)
lane   105        symbol_gearbox.sv:97, held-beat term stuck at 0         proved, m105_gearbox_held, 9 s
top    8 (all)    symbol_gearbox.sv:97, held-beat term stuck at 1         proved, m8_gearbox_held, 1 s, and
                                                                          deinterleaver_valid, under 1 s
top    11 (all)   register_bank.sv:148, ``holding[549]`` stuck at 0       limit: 2^21 uncorrectable words
top    94         fec_counters.sv:55, ``saturate`` stuck at 0             limit: 2^48 - 1 corrected words
top    98         ifec_lane.sv:119, ``out_valid`` stuck at 1 in           not decided (20 min)
                  lane 1's slot B ``slot_busy``
top    104, 107   fec_counters.sv:40, a counter gate's enable stuck at 1  proved, m104 and m107, under 1 s
=====  =========  ======================================================  ================================

Survivors 0 to 105 are in the lane's draw and 8 to 107 in the top's (control draw unless marked all).
``holding[549]`` is bit 21 of lane 3's uncorrectable-words holding word, not a high bit, and its count is
reached after at least 1.68 million core cycles. The specification gives no way to preset a counter.

For the slot and array gates the argument was then split by pipeline module, each piece holding one
module twice behind gates whose enables are free inputs ORed with the module's own valid terms. Five
pieces are proved by default (syndrome unit 120 s, Chase patterns 115 s, candidate selector 27 s, word
correction 5 s, symbol gearbox input 19 s). The sort's piece is proved only by k-induction in 499 s and
runs when named. The piece of the evaluator array and stage 8 does not build for the model checker, so
the chain behind the gates is not closed and 98, 99 and 101 stay undecided.

``make mutant-proofs`` passed in 8 minutes (lane runner about 8 minutes with the pieces, top runner 10 s,
under the load of a sign-off run). Each runner also holds changes that do reach an output (a gearbox
enable without ``beat_valid``, a sort that breaks ties the wrong way, a sort and a selector whose busy
flags miss a stage, a counter gate shut while counting, a gearbox enable without the slot's valid), and
fails unless the miters refute them. The target was seen failing with a proof swapped for an
output-changing change (FAIL, exit 1) and with the time limit cut to a few seconds (TIMEOUT, exit 1)::

    syndrome_gate: TIMEOUT in ? s
    syndrome_gate: TIMEOUT, expected PASS

Before and after, from whole runs:

=====  ==============================  ===============================  ======================
Level  Before (release 1.0)            After (release 1.0.1)            Survivors
=====  ==============================  ===============================  ======================
lane   ``lane-09``: 28/30, 16/20       ``lane-11``: 28/30, 16/20        0, 10, 96, 99, 101, 105
top    ``top-12``: 28/30, 16/20        ``top-14``: 28/30, 16/20         8, 11, 94, 98, 104, 107
=====  ==============================  ===============================  ======================

The counts cannot move, because the testbenches, the RTL and the draw are unchanged. ``lane-11`` is the
whole run of the lane on the 1.0.1 layout (SIGNOFF PASS, 27 passed), and ``top-14`` the top's release run.

Not done: the slot-gate and array-gate proofs (98, 99, 101). k-induction on the whole-lane miter did not
finish, and the split by module lacks the evaluator array's piece. That the gate enables contain each
module's valid terms was read from the RTL, not checked by a tool.
