Top 24 and 25: the handshake's launch under an asynchronous hresetn, and the top laid out anew
==============================================================================================

Cause. The command handshake raised its request and loaded its data register with ``start``, which held the
``hresetn`` pin (``start = src_rst_n && src_send && ...``). AHB-Lite lets ``hresetn`` fall between hclk
edges. Falling a few tens of ps before edge n, it reaches the request flop and each data flop by its own
path, so the request can load 1 while some data bits keep the previous command. The request is then high
for a whole hclk period before the synchronous reset clears it, the core takes it, and the core applies a
mixture of two commands: LANE_MAP 0xEB from 0xE4 and 0x1B, a SCORE_LIMIT that nobody wrote, or a stale
SNAPSHOT bit that copies and restarts the twelve counters. Design review case 5 had cleared the crossing for
an assertion at edge n + 1, which holds only for a synchronous one, and a zero-delay simulation gives every
flop the same value of ``hresetn``.

Fix. ``start`` reads ``running``, a register that follows ``hresetn`` one hclk edge late, so the request and
every data bit see one value at the launching edge, and a request that escapes the reset carries one whole
word. The request keeps its immediate reset from the pin.

First attempt. With only ``start`` changed, the top testbench on the RTL failed in several runs, hreset,
ahb, min_reset and snapshot_flag among them (``signoff run signoff/ifec_top.toml --only lock,design,bench``)::

    fail run/test=hreset: BENCH FAIL, after: ERROR at 2844.708 ns, core cycle 4196: configuration never
    settled, STATUS 0x00000000

The register bank clears its pending flag in the cycle in which it raises ``command_send``, and takes the
word as launched while the handshake is not busy. In the first hclk cycle after a release ``running`` is
still low, so the word was dropped and the reset configuration never sent. The handshake now reads busy
until ``running`` is high (``src_busy = request || acknowledge_sync || !running``), and the bench passed
16 of 16 runs, 235.99 Gb/s at 16 cycles (``bench_latency_duty_cycles`` 17). The first launch after a
release comes one hclk cycle later than before. Counted from the design, the reset configuration is in use
at most 10 ``core_clk`` cycles after ``hresetn`` rises at 678 ps (11 at 625 ps), against the interface
specification's bound of 64; no bench measures that count.

Proof. ``make handshake-proof`` (``tests/proofs/handshake``) reads the RTL of the handshake and its
synchroniser with a data width of 3, writes its next-state logic twice, with the real reset and with the
reset high, and lets each hclk flop bit take either value by a free choice of its own at the edge where an
assertion lands; every other edge, the release included, sees one value. hclk rises every 6 ticks and
``core_clk`` every 2 or 3 (``fixed``) or 1 to 3 (``fast_core``), covering both grades (2.95 and 3.2 times
hclk). A ghost register holds the word at the edge where the request rose, and every take must equal it.

==================  ================================================  ==========================
Proof               Design and model                                  Verdict
==================  ================================================  ==========================
fixed               RTL, skew, core 2 to 3 times hclk                 PASS by induction, 6 s
fast_core           RTL, skew, core 2 to 6 times hclk                 PASS by induction, 3 s
control_pin         launch reading the pin, skew                      FAIL, trace at step 107
pin_without_skew    launch reading the pin, no skew                   PASS
escape_taken        cover: a request raised at the landing edge       reached at step 107
==================  ================================================  ==========================

In the control's trace the assertion lands at the hclk edge at tick 102 with the word 111 on the sender's
side; the request flop takes the old reset value and loads 1, the data bits split, and the core takes 101 at
tick 107. A run with the core at 1 to 2 times hclk (``run_proof.sh OUT slow_core``, not in the default list)
fails on the present RTL: when ``running`` keeps 1 at the landing edge while the request is cleared, the
next hclk edge loads the data again while a slow receiver has yet to take the cleared request. Both grades'
core clocks are about three times hclk, so the core takes a request within four ``core_clk`` cycles of its
rise, before that second edge. The model leaves out metastability of the synchronisers' first stages and
checks no liveness.

Layout. ``rtl/register_bank.sv`` now holds revision 2, and the top is laid out from the RTL at both grades
with the release's top flow; every top floorplan places the spine's 167 pins from the pin map. The machine
had been replaced, so both lanes were rebuilt from the committed inputs first (6 threads); the 1,475 MHz
lane's pictures equal the committed ones byte for byte. The router's readings at SS in func, in ps:

=====================================  ==================  ==================
Top layout                             1,475 MHz (top-24)  1,600 MHz (top-25)
=====================================  ==================  ==================
synthesised cells, flops               9,083, 2,620        the same netlist
placed, setup / hold                   +47.6 / +13.6       +41.7 / +13.4
clock tree stage, setup / hold         +9.0 / +8.4         -9.8 / +8.1
global route stage, setup / hold       +49.2 / +11.9       +13.1 / +11.2
final, setup / hold                    +38.5 / +7.4        +4.8 / +7.1
hold buffers inserted, removed         195, 140            108, 95
router violations                      0                   0
=====================================  ==================  ==================

Sign-off
--------

The machine's whole sign-off ran on each level in turn with ``--record`` (``make`` with 6 threads had built
every layout first)::

    signoff run signoff/ifec_lane.toml -j 4 --record
    SIGNOFF PASS ifec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff run signoff/ifec_top.toml -j 4 --record
    PASS  frozen       7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4179 s
    SIGNOFF PASS ifec_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=9083 cell_area_um2=1987.4 power_mw=430.26 period_ns=0.678
             setup_slack_ns=0.041446 hold_slack_ns=0.006801 timed_endpoints=19826
    signoff run signoff/ifec_lane_1600.toml -j 4 --record
    SIGNOFF PASS ifec_lane_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff run signoff/ifec_top_1600.toml -j 4 --record
    SIGNOFF PASS ifec_top_1600: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=9083 cell_area_um2=1985 power_mw=472.68 period_ns=0.625
             setup_slack_ns=0.010253 hold_slack_ns=0.007024 timed_endpoints=19826

The lanes' figures equal those of their earlier runs: release 1.3's lane (setup +11.3 ps, hold +4.9 ps,
105.49 mW, IR 0.69% and 0.58%) and the 1,600 MHz lane of ``lane-25`` (+12.0 ps, +5.4 ps, 115.95 mW, IR 0.72% and
0.60%, ``make readings-1600`` again -3.6 to +8.1 ps).

=========================================  ==========================  ==========================
Figure                                     Release 1.3, revision 2     1,475 MHz top (top-24)
=========================================  ==========================  ==========================
setup at SS, hold at FF (sign-off)         +44.7 ps, +6.1 ps           +41.4 ps, +6.8 ps
flat, func SS setup / FF hold              +11.0 ps, +5.2 ps           +11.0 ps, +5.2 ps
flat, shift SS setup                       +65.2 ps                    +91.6 ps
synthesised cells                          9,165                       9,083 (2,620 flops)
hold buffers left                          29                          55
SLVT share of the routed top               6.3%                        5.0%
top power, of it the top's own             430.17 mW                   430.26 mW, 8.30 mW
static IR, VDD and VSS                     1.40%, 1.62%                1.40%, 1.62%
spare area                                 1.32%                       1.22% (more cells, same groups)
hclk scan chain                            762 flops                   763 flops
=========================================  ==========================  ==========================

=========================================  ==========================  ==========================
Figure                                     1,600 MHz top of top-23     1,600 MHz top (top-25)
=========================================  ==========================  ==========================
setup at SS, hold at FF (sign-off)         +11.6 ps, +5.6 ps           +10.3 ps, +7.0 ps
flat, func SS setup / FF hold              +8.0 ps, +5.5 ps            +3.4 ps, +6.1 ps
hold buffers left                          35                          13
SLVT share of the routed top               11.2%                       8.0%
top power, leakage                         472.79 mW, 1.93 mW          472.68 mW, 1.92 mW
static IR, VDD and VSS                     1.54%, 1.78%                1.54%, 1.78%
lanes' registers from the switch, SS       -13.2 to +9.6 ps            -12.0 to +18.0 ps
=========================================  ==========================  ==========================

Flat setup at 625 ps fell from +8.0 to +3.4 ps; the worst paths were not traced, and the top's own sign-off
reads +10.3 ps. The project's checks on the 1,475 MHz build: ``make ci-netlists`` (both routed netlists EQUIVALENT, 8 of 8
and 34 of 34 chains shift, the four-state reset on RTL and netlists with STATUS 0x00000004 after reset,
flat timing), ``make targets`` (TARGETS PASS), ``make wells``, ``make handoff`` (17 views) and
``make mutant-proofs``; the pin map written from the new top equals the committed one row for row.

What was not run: a clean checkout of these layouts with the release bars; a metal-only change of the three
delivered tops, which would have taken a spare register on the hclk tree and new wiring of ``start`` in
each, since a new run of the top from RTL serves both grades with one netlist. On the 1,600 MHz build, ``make equiv-1600 scan-sim-1600
xsim-1600 flat-1600 spares-1600 wells-1600 dropin-1600 readings-1600 power-1600 slvt-cones-1600
targets-1600`` and ``make handoff-1600`` passed: both abstracts equal the 1,475 MHz ones pin by pin (838 lane
pins, 3,381 top pins) and both tops give the pin map's 3,379 rows.

A clean clone of the tree (``make ci`` through ``.ci/run``, 24 minutes beside the sign-off runs) rebuilt the
1,475 MHz lane and top byte for byte.
