Func 03: gate proofs of mutants 98, 99 and 101
==============================================

Three survivors of the sign-off's mutant draw (lane 99 and 101, top 98) hold a slot or array clock gate
open more often, and record func-02 left them undecided. The whole-lane miter did not finish its
induction step, and the piece for the evaluator array and stage 8 did not build, so the chain of pieces
behind the gates was not closed. This record closes that chain and shares the miters' two-gate harness.
The RTL, the testbenches and the draw are unchanged.

The stage 8 piece failed when sby wrote the AIG model for abc pdr::

    aig: Warning: Treating a total of 3586 undriven bits in array_gate_miter like $anyseq.
    aig: ERROR: Design contains 'x' or 'z' bits. Use 'setundef' to replace those constants.

The undefined bits come from the 64 ``$shiftx`` cells of the evaluators' lookup
``rel_vector[REL_BITS*syndrome_next +: REL_BITS]`` in the two copies. Once mapped to gates, a shift gives
undefined bits for an index past the end of the vector. No syndrome gets there, because the highest index
is 3 x 127 + 2 = 383 of 384 bits. The SMT model keeps the shift as one operation, and k-induction
(smtbmc with yices, depth 2) proves the piece at full size (``TEST_PATTERNS`` = 32) without any change to
the script. abc pdr also proved it in 82 s once the shifts were mapped and their undefined bits made free
inputs by hand. The runner keeps the k-induction form, which was faster.

Two checks on the lane now tie the pieces to it. ``terms_*`` cuts the pipeline modules out of a lane
copy, leaving their valid and busy outputs free, and shows that each gate's latch enable is set whenever
the valid terms of a module it clocks are set. It runs on the lane as written and on the copies with
mutant 98, 99 or 101, and replaces the reading of the RTL that func-02 relied on. ``slot_order`` shows on
the lane as written that no stage of slot B is valid without the same stage of slot A, which the symbol
gearbox piece assumes. Every new proof has a control that the runner must see refuted.

==========================  ===============================================  ==========================
Proof or control            What it holds                                    Verdict (final run)
==========================  ===============================================  ==========================
``array_gate``              stage 8 as written, two gated copies             PASS, 143 s (69 s alone)
``slot_order``              slot B's valid flags behind slot A's             PASS, 22 s
``terms_lane``              gate enables, lane as written                    PASS, 3 s
``terms_m98``               gate enables, copy with mutant 98                PASS, 2 s
``terms_m99``               gate enables, copy with mutant 99                PASS, 2 s
``terms_m101``              gate enables, copy with mutant 101               PASS, 2 s
``sort_gate`` (named)       least-reliable sort, two gated copies            PASS, 327 s (258 s alone)
``control_array_valid``     stage 8 whose valid stays set                    FAIL (refuted), 119 s
``control_slot_order``      slot A's word dropped in the beat ending B's     FAIL (refuted), 29 s
``control_terms_array``     array gate without ``valid_7``                   FAIL (refuted), 3 s
==========================  ===============================================  ==========================

The pieces compose along the pipeline because each guarantee is the next piece's assumption. That
composition, the wiring of each module to its gate, and the step from an arbitrary power-up state to the
all-zero start of the pieces are argued in the specification (Verification, Mutants that no test
reaches), not checked by a tool.

=======  ============================================  ============================  ==============================
Mutant   Change                                        Before (func-02)              After
=======  ============================================  ============================  ==============================
98       ``out_valid`` tied high in lane 1's slot B    not decided (20 min)          proved in pieces
         ``slot_busy``
99       slot B gate's ``~rst_n`` term tied high       not decided (25 min)          proved in pieces
101      array gate's ``rst_n`` inverted in slot A     not decided (25 min)          proved in pieces
=======  ============================================  ============================  ==============================

Harness
-------

The six gate pieces (syndrome, sort, patterns, stage 8, selector, correction) repeated the proof clock,
two kit clock gates, two hand-written instances of the module and one assumption and assertion per port.
``tests/proofs/lane/gate_pair.sv`` now holds the clock and both gates, each piece instantiates its module
once in a two-copy generate loop, and ``gate_pair.svh`` gives the macros for the input assumptions and
the kept and equal assertions. The sby file and the shared reading of the sources moved into
``tests/proofs/common.sh`` for both runners. The sby files of the old runner's 13 default lane proofs and
controls differ at most by the two added harness files, the top's are the same, and the AIG models of
the gate pieces have the same counts of every cell type. A count of duplicated code (pairs of places that
share six or more lines) gave:

=================================================  ==========  ==========
Scope                                              Before      After
=================================================  ==========  ==========
``tests/proofs``, all pairs                        30          24
``tests/proofs``, pairs not marked boilerplate     25          11
whole repository, pairs with a side in the proofs  40          33
=================================================  ==========  ==========

The count after includes the new ``lane_check.sv``. Most of the 13 boilerplate pairs left are the
harness instance and the copy loop, which every piece has in the same shape.

Runs
----

``make mutant-proofs`` into an empty build directory passed (exit 0) in 13 min 33 s, at a load average
of 5 to 9 from other work on the machine. Every proof gave PASS and every control FAIL, and the times in
the table above come from that run, except for the sort piece, which ran when named beside an earlier
whole run. The old runner on a clean copy of commit cfe6c7a took 5 min 4 s at a load of about 5, with the
same verdicts for the proofs both runners hold. The new proofs and controls add about 5.5 minutes under
that load, most of it the stage 8 piece and its control. The shared harness was seen failing once, with
its gates opened by the free enable alone::

    correct_gate: FAIL in 4 s
    select_gate: FAIL in 3 s
    correct_gate: FAIL, expected PASS
    select_gate: FAIL, expected PASS

The runner exited 1, and the harness was put back.

The sort piece stays out of the default set because it takes 4 to 6 minutes, so CI does not run the
whole chain. The whole-lane miter of 99 was only built again and stopped by a 150 s limit in its base
case, and that of 101 only written out, so both remain undecided. The composition of the pieces, the
modules' clock wiring and the power-up argument are not checked by a tool. The mutant copies are text
changes to the RTL that model the sign-off's mutants, and the mutated netlists themselves were not read.
