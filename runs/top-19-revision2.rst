Top 19: revision 2 of the top, a metal-only change on release 1.2
=================================================================

Revision 2 adds the ID version 0x02 and the sticky STATUS bit 3 to the register slave in the top's metal
layers alone (specification, Revision 2). This record covers the runs on the development build of release
1.2, whose top is byte for byte the release's (``top-18``): the spare mapping, the routing of the new
branches, the masks, the sign-off checks of the layout and the checks of the new paths.

Spare mapping
-------------

The patched RTL was synthesised as revision 1 (9,165 cells, 2,619 flops, one more than revision 1). The
flag's next state and the changed read-data bits were then taken from that netlist's cones and mapped by
hand onto the spares of groups 11 to 14 along the spine, with existing nets of revision 1 as inputs where
they carry a needed term. No net of revision 1 carries address 3 or any part of it with the write bit, so
the select is built from the upper address decode (``_03333_``, ``_03334_``) and the lower address bits.
Each trial patch was simulated against the patched synthesis on 10,240 vectors whose addresses are drawn
from 0 to 4 and the counter words, comparing the next state of every read-data bit, the response bits and
the flag; a damaged patch (a wrong decode input, or one address bit twice) shows up there at once. The
proof is the sign-off's ``equiv`` and ``rtl`` below.

Four assignments were routed before the one kept:

====================================================  ===========================================
Assignment                                            Router
====================================================  ===========================================
flag's reset gate and bit 9's term in the AOI21s of   no access point to a pin of the AOI21 of
groups 13 and 14 (as NOR2, A2 tied)                   group 13 (DRT-0073), then end-of-line
                                                      spacing between its A1 and B pins
bit 9 by taking over the inverter's output net        the net's 80 um run on M6 and M7 was cut
                                                      away with its only load
bit 9 ahead of that inverter, NAND2, INV and XOR2     routed clean, kept
in group 14
====================================================  ===========================================

The AOI21's A1 and B pins are 54 nm apart, and the router reaches both only from the same track, so two
different nets on them break the end-of-line rule. Groups 11 and 12 route theirs clean, so only those two
serve as NOR2. Bit 9 is now changed ahead of ``_10316_``, which drives ``response_rdata[9]`` over the
long wire, and that wire stays as it is.

The first whole check of the routed result (``--only timing,layout``) failed on slew alone::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst spare_g13_xor2_0/B 0.3964 ns (at most 0.32),
            spare_g14_nor2_0/B 0.3558 ns (at most 0.32)

The register's own output drove 100 um of new wire to groups 11 and 14, and the NOR2xp33 outputs drove
32 um to the next group. Three spare buffers now carry the register's output to both sides, the reset
gate's output back to the register and the STATUS term to bit 3's XOR2, and the check passes. The kept
patch takes 20 spare cells (``eco/revision2.txt``, specification, Revision 2).

Routing of the new branches
---------------------------

``make eco1-layout`` held every net of revision 1 as special wiring and routed 20 new nets and 17
branches, each branch from its own net's nearest wire on M2 to M5. The first splices showed two faults of
the script, both fixed before the kept run: a dead branch was cut by the overlap of its shapes and not by
the router's connectivity, which left two opens on a tie net, and branches ran along their own net's wire,
which the router's check reads as overlaps. In the kept run::

    eco: 61 pin connections, 20 new nets, 17 nets gain a branch, 10 lose a load (105 wire elements removed)
    eco: 1286 wire elements spliced into 37 nets
    route check: 0 violations in the spliced wiring

The scratch route itself ends with violations between each branch and its own net, which the scratch
layout shows as two nets and the splice makes one. Only the check of the spliced DEF counts.

Masks and the frozen check
--------------------------

``make eco1-masks`` read both GDS files layer by layer:

======================================  ================================================================
Layers                                  Difference from revision 1
======================================  ================================================================
base layers, M1, V0                     none
V1, M2, V2, M3, V3, M4, V4, M5          new branches and the cut-back wires
V5, M6, V6, M7, V7, M8, V8, M9          none (held)
======================================  ================================================================

The sign-off's ``frozen`` check against revision 1's final DEF::

    PASS  frozen       15 of 15 items passed
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=44

Without the ``except`` entry the check names the one change, the flag register's clock now on
``clkbuf_leaf_11_hclk.Y``.

Timing and the new paths
------------------------

=========================================  ===============  ===============
Figure                                     Revision 1       Revision 2
=========================================  ===============  ===============
Setup at SS, both modes (sign-off)         +44.7 ps         +44.7 ps
Hold, both modes (sign-off)                +6.1 ps          +6.1 ps
Slew and capacitance                       met              met (7 pins over before the buffers)
Top power                                  430.17 mW        430.17 mW
Flat timing, func SS setup, FF hold        +11.0, +5.2 ps   +11.0, +5.2 ps
Flat timing, shift SS setup, FF hold       +65.2, +5.2 ps   +64.1, +5.2 ps
Clock arrival, other sinks of the leaf     n/a              within 0.76 ps at SS, 0.50 ps at FF
=========================================  ===============  ===============

The two new chain links hold at FF by 33.3 ps (``response_rdata[3]`` into the flag's scan input) and
23.6 ps (the flag into ``response_rdata[13]``) in the router's reading, and flat timing's worst shift hold
is the 5.2 ps of revision 1's paths. The flag's clock comes from ``hclk`` through buffers alone to
``clkbuf_leaf_11_hclk``, the leaf of ``response_valid``, with no clock gate on the way
(``6_final.revision2.txt``). The leaf keeps its wires, and the new sink moves the others by its load alone.

Other checks
------------

The sign-off's ``equiv`` and ``rtl`` prove the routed netlist against the patched RTL's synthesis and the
patched RTL, and ``structure`` and ``crossings`` pass with revision 1's entries. ``make eco1-equiv``
proves it too, and reports NOT-EQUIVALENT on revision 1's netlist. The scan shift simulation shifts all 34
chains, chain 1 with 762 flops, and fails on revision 1 with "chain 1 holds 761 flops, not 762". The
four-state reset simulation, with the patched reset testbench, reads STATUS as 0x00000004 after reset on
the patched RTL and on the netlist, and a netlist with the flag's reset gate cut reads ``x100``. The
spare check passes with 20 cells taken, and every other cell of the 28 groups tied.
