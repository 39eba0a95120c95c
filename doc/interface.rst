=======================================
Hunedoara-IFEC interface specification
=======================================

The chip sees ``ifec_top``. It has four soft-bit input ports and four symbol
output ports on ``core_clk``, and an AHB-Lite slave on ``hclk``. The two
clocks are asynchronous. Inside it, ``ifec_lane`` is the hardened partition,
placed four times. Its ports are specified here as well, because the
partition is verified and signed off on its own.

All ``core_clk`` ports are sampled and driven at the rising edge. The datapath
has no backpressure. A valid beat can arrive in each cycle, and an output
beat is not held. The decoding rule, the stage count and the derivations of
the figures below are in the specification.

Top ports
=========

==================  ====  =====  ========  ================================================================================
Port                Dir   Width  Clock     Description
==================  ====  =====  ========  ================================================================================
``soft{k}_data``    in    640    core_clk  soft bits of lane k (k = 0 to 3), format below
``soft{k}_valid``   in    1      core_clk  the beat on ``soft{k}_data`` is valid
``soft{k}_start``   in    1      core_clk  with valid, the beat is the first of a five-word group
``sym{k}_data``     out   160    core_clk  16 symbols of output port k, zero whenever its valid is low
``sym{k}_valid``    out   1      core_clk  the beat on ``sym{k}_data`` is valid
``hsel``            in    1      hclk      slave select
``haddr``           in    12     hclk      byte address in the 4 KB register space
``htrans``          in    2      hclk      IDLE, BUSY, NONSEQ or SEQ
``hwrite``          in    1      hclk      1 for a write
``hsize``           in    3      hclk      transfer size, only 0b010 (word) is accepted
``hburst``          in    3      hclk      ignored
``hprot``           in    4      hclk      ignored
``hwdata``          in    32     hclk      write data
``hready``          in    1      hclk      the previous transfer on the bus is complete
``hreadyout``       out   1      hclk      this slave's transfer is complete
``hresp``           out   1      hclk      0 OKAY, 1 ERROR
``hrdata``          out   32     hclk      read data
``core_clk``        in    1      none      core clock, 1.475 GHz
``hclk``            in    1      none      register clock, 500 MHz, asynchronous to ``core_clk``
``core_rst_n``      in    1      none      core reset, asynchronous, active low
``hresetn``         in    1      hclk      AHB reset, active low, asserted at any time, released synchronously to ``hclk``
``scan_en``         in    1      none      scan shift enable and clock-gate test enable, 0 in func
``test_mode``       in    1      none      1 in shift, bypasses the core reset synchroniser
``scan_in``         in    34     none      scan chain inputs, numbering below
``scan_out``        out   34     none      scan chain outputs, numbering below
==================  ====  =====  ========  ================================================================================

Scan chain 0 is the top's ``core_clk`` chain, chain 1 the top's ``hclk``
chain, and chain 2 + 8 x lane + c is chain c (0 to 7) of that lane. The RTL
leaves ``scan_in`` unread and drives ``scan_out`` low until the chains are
stitched after placement.

Partition ports
===============

====================  ====  =====  ==========================================================
Port                  Dir   Width  Description
====================  ====  =====  ==========================================================
``core_clk``          in    1      core clock
``core_rst_n``        in    1      synchronous reset, active low, synchronised and pipelined by the top
``cfg_score_limit``   in    6      SCORE_LIMIT, static except on a configuration change
``scan_en``           in    1      clock-gate test enable, scan select after the flop swap
``scan_in``           in    8      scan chain inputs, unread in the RTL
``scan_out``          out   8      scan chain outputs, low in the RTL
``soft_data``         in    640    soft bits, format below
``soft_valid``        in    1      the beat on ``soft_data`` is valid
``soft_start``        in    1      with valid, the beat is the first of a five-word group
``sym_data``          out   160    16 symbols, zero whenever ``sym_valid`` is low
``sym_valid``         out   1      the beat on ``sym_data`` is valid
``stat_words``        out   2      corrected words counted this cycle (0 to 2)
``stat_bits``         out   4      corrected bits of those words this cycle (0 to 14)
``stat_uncorr``       out   2      uncorrectable words counted this cycle (0 to 2)
====================  ====  =====  ==========================================================

All partition ports except the clock and the scan wiring are registered
inside the partition. The partition has no ``test_mode`` port, because
nothing in it reads one.

Bus formats
===========

Soft bits
---------

Soft bit b (0 to 159) of a beat is ``soft_data[4b+3:4b]``. Bit 4b is the hard
decision and bits 4b+3 to 4b+1 are the reliability, 0 least reliable and 7
most reliable. Soft bit 0 is the earliest in the stream. The beat with
``soft_start`` is beat 0 of a group, and the five words of a group lie in its
four beats as follows.

=====  =============================  =============================
Word   First part                     Second part
=====  =============================  =============================
0      beat 0, bits 0 to 127          none
1      beat 0, bits 128 to 159        beat 1, bits 0 to 95
2      beat 1, bits 96 to 159         beat 2, bits 0 to 63
3      beat 2, bits 64 to 159         beat 3, bits 0 to 31
4      beat 3, bits 32 to 159         none
=====  =============================  =============================

Within a word the soft bits are positions 0 to 127 in order. Positions 0 to 6
are check bits, 7 to 126 data bits and 127 the overall parity.

Symbols
-------

Symbol m (0 to 15) of a beat is ``sym_data[10m+9:10m]``. RS symbol k (0 to 11)
of a word is its positions 7+10k to 16+10k, with position 7+10k in symbol bit
0. The symbol stream is the 12 symbols of each word in stream order. Beat n of
the symbol gearbox, counted from reset, carries stream symbols 16n to 16n+15.
Output beat n carries in symbol m the symbol m of symbol-gearbox beat n - 40(m
mod 4), or zero while n < 40(m mod 4). At the top, output port k carries the
beats of lane LANE_MAP[k].

Event counts
------------

``stat_words`` counts the words whose result differs from their hard
decisions, and ``stat_bits`` the positions in which they differ.
``stat_uncorr`` counts the words whose least score is above SCORE_LIMIT.
Those words leave as their hard decisions and are not counted as corrected.

Interface timing
================

Soft input
----------

A beat is taken at the rising edge of ``core_clk`` when ``soft_valid`` is
high. ``soft_data`` and ``soft_start`` are ignored while ``soft_valid`` is
low. A lane decodes nothing until the first valid beat with ``soft_start``
after its reset, and beats before it are dropped.

Outputs and latency
-------------------

``sym_valid`` is high for one cycle per output beat. At full input rate a lane
emits 15 beats in 16 cycles. The latency from the cycle in which the
beat with a word's last soft bit is at the west pins to the cycle in which the
word's last branch 0 symbol is at the east pins is at most 16 cycles at the
top (15 at the partition) with a valid beat in each cycle. It is at most
15 + k cycles at the top when the longest run of idle beats is k (1 or more).
In the first 40b output beats after a reset, the symbols of branch b are zero.

The counts of a word appear on ``stat_*`` in cycle c + 12, where c is the
cycle in which the beat with its last soft bit was at the partition's west
pins. The two words of one beat are counted in the same cycle.

Configuration input of the partition
------------------------------------

``cfg_score_limit`` is registered in the partition. Each word is judged
wholly with one value, and once a word has been judged with a new value all
later words are too. A word whose last soft bit reaches the west pins in or
after the cycle in which the new value is at the pin is judged with it. A word
whose last soft bit reached them 16 or more cycles before that cycle is judged
with the old value. For the words in between, which value applies is free.

AHB-Lite
--------

A transfer is taken at a rising edge of ``hclk`` when ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ). SEQ is handled like NONSEQ, and
each beat of a burst is a single access. Each register access travels the
register ring. ``hreadyout`` goes low in the cycle after the address phase
and returns high in the last cycle of the data phase.

====================================  ==============================================================
Transfer                              Data phase
====================================  ==============================================================
IDLE or BUSY                          no wait states, OKAY, no effect
read or write of a register           2 to 16 hclk cycles with ``hreadyout`` low, then OKAY
SNAPSHOT write                        at most 32 hclk cycles with both clocks at their rates
error (see Access rules)              wait states as a register access, then the two-cycle ERROR
====================================  ==============================================================

The number of wait states of a register access is fixed by the ring and does
not depend on the address. A testbench must wait on ``hreadyout`` rather than
count cycles. The two-cycle ERROR response is one cycle with ``hreadyout``
low and ``hresp`` high, then one with both high. ``hrdata`` is valid in the
last cycle of a read's data phase with OKAY, and its value at other times is
not specified. From the first rising edge of ``hclk`` at which ``hresetn`` is
low until its release, ``hreadyout`` is high and ``hresp`` is low. The 1.1 ns
input budget of ``hresetn`` applies to its release.

Register map
============

The slave decodes all 12 address bits. The counter block of lane l starts at
0x100 + 0x20 x l.

The top is revision 2. The register fields marked revision 2 below, and the
rules that name them, are those in which it differs from revision 1 (release
1.2). Software tells the revisions apart by ID bits 15:8.

=========================  =============  ======  =====================  ========================================================
Offset                     Name           Access  Reset                  Description
=========================  =============  ======  =====================  ========================================================
0x000                      ID             RO      0x1FECvvnn             block identifier, vv = version, nn = ``TEST_PATTERNS``
0x004                      LANE_MAP       RW      0x000000E4             lane that drives each output port
0x008                      SCORE_LIMIT    RW      ``SCORE_LIMIT_RESET``  least score above which a word is uncorrectable
0x00C                      SNAPSHOT       WO      none, reads 0          a write takes a snapshot of all counters
0x010                      STATUS         RO      see fields             core domain state, and in revision 2 a refused SNAPSHOT
0x100 + 0x20 x l + 0x00    CORR_WORDS_LO  RO      0                      corrected words of lane l, bits 31:0
0x100 + 0x20 x l + 0x04    CORR_WORDS_HI  RO      0                      corrected words of lane l, bits 47:32
0x100 + 0x20 x l + 0x08    CORR_BITS_LO   RO      0                      corrected bits of lane l, bits 31:0
0x100 + 0x20 x l + 0x0C    CORR_BITS_HI   RO      0                      corrected bits of lane l, bits 47:32
0x100 + 0x20 x l + 0x10    UNCORR_LO      RO      0                      uncorrectable words of lane l, bits 31:0
0x100 + 0x20 x l + 0x14    UNCORR_HI      RO      0                      uncorrectable words of lane l, bits 47:32
=========================  =============  ======  =====================  ========================================================

``SCORE_LIMIT_RESET`` is a package constant, 8 in both revisions. All other
addresses (0x014 to 0x0FC, 0x118, 0x11C, 0x138, 0x13C, 0x158, 0x15C, 0x178,
0x17C and 0x180 to 0xFFC) are unmapped.

Fields
------

=============  =======  ======  ======================================================================
Register       Bits     Reset   Meaning
=============  =======  ======  ======================================================================
ID             7:0      nn      ``TEST_PATTERNS`` of this build (0x20 for 32)
ID             15:8     vv      version, 0x01 in revision 1 and 0x02 in revision 2
ID             31:16    0x1FEC  block code
LANE_MAP       2k+1:2k  k       lane (0 to 3) that drives output port k, for k = 0 to 3
LANE_MAP       31:8     0       reserved
SCORE_LIMIT    5:0      reset   a word whose least score is above this value is uncorrectable
SCORE_LIMIT    31:6     0       reserved
SNAPSHOT       31:0     none    a write of any value takes a snapshot, reads return 0
STATUS         0        none    the core domain is in reset (synchronised to hclk)
STATUS         1        1       a configuration word is waiting to be sent, or a transfer to the
                                core has not yet finished all four phases. A core reset sets it from
                                the hclk cycle after STATUS[0] turns 1 until the configuration word
                                sent after the reset has finished all four phases.
STATUS         2        none    the core is configured, that is, a configuration word has arrived
                                since the last core reset (synchronised to hclk)
STATUS         3        0       ``snapshot_refused`` (revision 2), read-only. It is set when a write to
                                the SNAPSHOT word (0x00C to 0x00F, of any size) completes with ERROR,
                                whatever the cause. It is cleared when such a write completes with
                                OKAY, and by ``hresetn``. A read leaves it as it is.
STATUS         31:4     0       reserved (31:3 in revision 1)
counters _LO   31:0     0       bits 31:0 of the last snapshot of the counter
counters _HI   15:0     0       bits 47:32 of the last snapshot of the counter
counters _HI   31:16    0       reserved
=============  =======  ======  ======================================================================

Reserved bits read 0 and ignore writes. A lane can drive several ports. The
counters are 48-bit and saturate at 2^48 - 1. The holding registers keep the
last snapshot until the next one, and the _LO and _HI words of a counter
always read from one snapshot. ``hresetn`` clears them to 0.

Access rules
============

Only 32-bit accesses are accepted. A transfer with ``hsize`` other than
0b010, with ``haddr[1:0]`` not zero, or to an unmapped address gets the
two-cycle ERROR response and has no effect, except that in revision 2 such a
write to the SNAPSHOT word sets ``snapshot_refused``. A write to a read-only
register is ignored and gets OKAY. A read of SNAPSHOT returns 0 with OKAY.

A write to LANE_MAP or SCORE_LIMIT sends the configuration word (LANE_MAP and
SCORE_LIMIT) to the core. A write while a transfer is in progress is kept and
sent when that transfer ends. The core applies the last written value and
may skip earlier ones. A written value is in use in the core within 64
``core_clk`` cycles after the write completes, with both clocks at their
rates and the core domain out of reset.

A write to SNAPSHOT copies all twelve counters in one core cycle, and each
counter restarts from that cycle's increment. The sum of all snapshots
therefore equals all events unless ``hresetn`` meets a SNAPSHOT. The write
completes when the copy is in the holding registers. It completes with ERROR,
and the holding registers keep their values, when the core domain is in reset
or not configured (STATUS[0] high or STATUS[2] low) at the time the write is
taken, or when a core reset starts before its request reaches the core. A
snapshot includes each word whose last soft bit reached the west pins 16 or
more ``core_clk`` cycles before the write was taken, and no word whose last
soft bit arrived after the write completed. For the words in between, which
snapshot counts them is free.

Requests that meet
==================

================================================  ==================================================================
Case                                              Outcome
================================================  ==================================================================
AHB accesses back to back                         Taken and completed in bus order. A read after a write to the same
                                                  register returns the written value.
Two configuration writes back to back             Both are taken. The core may skip the first value and apply only the
                                                  second.
Write during a transfer between clocks            Kept and sent when the transfer ends. STATUS[1] stays 1 until then.
SNAPSHOT while another is in progress             Cannot occur on the bus, because the slave stalls until the first
                                                  completes.
SNAPSHOT while a configuration transfer runs      Sent when that transfer ends, with the current configuration.
Counter increment in the SNAPSHOT cycle           The copy holds the count before that cycle, and the counter restarts
                                                  from that cycle's increment.
Saturated counter at SNAPSHOT                     The copy reads 2^48 - 1, and the counter restarts from the increment.
Lane map change in traffic                        All four ports switch in one cycle. Beats that left the east pins
                                                  before the write was taken use the old map, and beats from 64
                                                  ``core_clk`` cycles after the write completed use the new one. Which
                                                  beat in between first uses it is free.
SCORE_LIMIT change in traffic                     Each word is judged wholly with one value, and the change is
                                                  monotonic. Words whose last soft bit reached the west pins 16 or more
                                                  ``core_clk`` cycles before the write was taken use the old value,
                                                  and words whose last soft bit arrives 64 or more cycles after the
                                                  write completed use the new one. Which word in between first uses it
                                                  is free.
``soft_start`` with ``soft_valid`` low            Ignored.
``soft_start`` out of phase                       The partial word (at most one) is discarded, and the beat starts a
                                                  new group at phase 0. The output stream goes on with the next whole
                                                  word.
``soft_start`` missing                            Nothing changes. The lane's own phase count goes on.
Configuration write during a core reset           OKAY. The word is sent when the core reset state falls.
Core reset during a configuration transfer        The core discards the word, and it is sent again when the core
                                                  reset state falls.
Core reset during a SNAPSHOT                      OKAY with a copy taken before the reset, or ERROR with the holding
                                                  registers unchanged, as given in Access rules.
``hresetn`` during a configuration transfer       The core applies the old, the new or the reset configuration, never
                                                  a mixture, and then the reset configuration.
``hresetn`` during a SNAPSHOT                     The transfer is abandoned with the master's reset. The holding
                                                  registers are cleared, and no copy from before the reset is loaded
                                                  after it. If the request has reached the core, the core takes the
                                                  snapshot and restarts its counters, and the events that its copy
                                                  holds are lost.
STATUS read right after a SNAPSHOT write          Revision 2. STATUS[3] (``snapshot_refused``) gives the outcome of
                                                  that write. The flag changes before the write completes on the bus.
``snapshot_refused`` and ``hresetn``              Revision 2. Cleared. A STATUS read in the first cycle after
                                                  ``hresetn`` rises returns it as 0.
``snapshot_refused`` and a core reset alone       Revision 2. Kept as it was, during the reset and after it. A
                                                  SNAPSHOT write during the reset sets it.
``snapshot_refused`` and both resets together     Revision 2. Cleared, as by ``hresetn`` alone.
Several ports mapped to one lane                  Each of those ports carries that lane's beats. A lane mapped to no
                                                  port is dropped at the switch, and its counters still count.
================================================  ==================================================================

Resets
======

No port accepts a transfer while the logic behind it is in reset. Soft beats
are dropped while a lane is in reset, all output valids are held low while the
core domain is in reset, and the slave takes no transfer while ``hresetn`` is
low.

============================  ==================================================  ==========================================
Reset                         Effect alone                                        Minimum length
============================  ==================================================  ==========================================
``core_rst_n``                Clears the lanes, the switch, the live counters     32 ``core_clk`` cycles, both clocks at
                              and the core side of the crossings. Every           their rates
                              ``sym*_valid`` is low from the eighth
                              ``core_clk`` cycle after the fall until beats
                              flow again. AHB accesses are all served, and
                              SNAPSHOT completes with ERROR. LANE_MAP and
                              SCORE_LIMIT keep their written values and are
                              sent again when the reset state falls.
``hresetn``                   Returns LANE_MAP and SCORE_LIMIT to their reset     16 ``hclk`` cycles, both clocks at their
                              values, clears the holding registers, the slave     rates
                              and the hclk side of the crossings. The reset
                              configuration is sent after the release. Traffic
                              goes on with the previous configuration until it
                              arrives, and the live counters keep counting.
                              The reset configuration is in use within 64
                              ``core_clk`` cycles after ``hresetn`` rises, with
                              the core domain out of reset.
both together                 As both. The configuration is sent after            as each alone
                              ``hresetn`` rises.
============================  ==================================================  ==========================================

Each minimum length is longer than one handshake round trip (19.4 ns). A
transfer between the clocks that is in progress when a reset starts therefore
finishes before the reset ends.

After a core reset the lanes stay in reset until the first configuration word
arrives, and the switch holds all ``sym*_valid`` low until then. Soft beats
are accepted from the 64th ``core_clk`` cycle after the rise of
``core_rst_n``, with ``hresetn`` high and both clocks at their rates. When
``hresetn`` rises later, the 64 cycles count from its rise. Beats before that
cycle may be dropped. The partition takes its ``core_rst_n`` pin without a
further register. It accepts a beat at its west pins in any cycle in which
``core_rst_n`` is high at its pin, and its ``sym_valid`` and ``stat_*`` are
low from the cycle after the first cycle in which ``core_rst_n`` is low.

An access in the first cycle after each reset behaves as follows.

================================================  ==================================================================
Access                                            Outcome
================================================  ==================================================================
AHB read or write in the first cycle after        Taken. A read returns the reset value, and a write takes effect.
``hresetn`` rises
AHB access in the first cycle after               Served as usual. SNAPSHOT gets ERROR until STATUS[2] is 1.
``core_rst_n`` rises
Soft beat in the first cycle after                Dropped. The lane takes beats from the acceptance cycle on and
``core_rst_n`` rises                              decodes from the first beat with ``soft_start`` among them.
================================================  ==================================================================
