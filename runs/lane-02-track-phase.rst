Lane 02: M6 tracks in step, and repair that may rebuild logic
=============================================================

The top's floorplan showed that a lane mirrored about x cannot have both its M4 and its M6 pins on the
top's tracks unless the two grids stand 0 or 8 nm apart modulo 16 nm at both levels. The lane's M6 tracks
were moved into step with its M4 tracks (offset 0.051 um, the first M4 track), which moved every M6 pin
by up to 13 nm.

Cause
-----

That small change moved the placement, and the setup repair, which was allowed to size and buffer only,
left the lane 32 ps short::

    wns max -31.7
    tns max -175.5
    g_slot[0].u_lrp_sort.selected[1] -> g_slot[0].u_lrp_sort.lrp_column[24]: 17 gates, 569 ps of logic, 35 um

The worst path is logic alone: 569 ps of gates against about 560 ps that the period leaves after the
flop, setup and uncertainty. Sizing cannot close it, and from draw to draw the result moved by 30 ps.

Fix
---

The repair may now rebuild logic cones (pin swaps and remapping). Registers keep their names, so the
netlist stays comparable with the RTL register by register. Two more draws of the placer (seeds 2 and
3, made with a temporary seed option) showed the spread. The port budgets were then set as in the Port
budgets document (reset and configuration 260 ps, symbols 300 ps), and the whole flow was run again from
a clean build.

==================================  ==========  ==========  ==========  ============  ===========
Run                                 WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)    Util.
==================================  ==========  ==========  ==========  ============  ===========
sizing and buffering only           -31.7       -175.5      16.6        12,671        56%
rebuilding allowed, seed 1          +2.6        0           17.5        12,691        56%
rebuilding allowed, seed 2          -5.1        -12.3       17.3        not read      not read
rebuilding allowed, seed 3          +8.7        0           17.6        not read      not read
final budgets, clean build          +20.3       0           14.6        12,711        56.4%
==================================  ==========  ==========  ==========  ============  ===========

The clean build took 69 s from RTL to the placed lane and its views (synthesis about 35 s), with
1.22 GB of peak memory, at 6 threads. Its synthesis gave 71,312 cells, 13,703 flops, 12.3% SLVT and
11,129 um2 with the SRAMs; the placed lane has 76,754 cells, 13.9% SLVT and 12,711 um2 of cells and taps.

Reading the DEF of that build showed M6 pins of the west edge touching the M6 supply straps: the pin
placement took the straps' offsets for their lower edges, where the grid builder takes them for centre
lines. A soft pin at y = 2.547 um overlapped the ground strap from 2.556 um. The pins now keep clear of
the centre line by half a width and 0.15 um, the floorplan check gained an item for pins on straps, and
the figures in the last row are from the build after that change.

The deepest paths remain in the sort (stages 5 and 6, 14 to 17 gates), stage 7 (``lrp_rel`` to
``pattern_score``, 15 to 17 gates) and stage 8 (``pattern_syndrome`` to the evaluator scores, up to 15
gates), each within 25 ps of the period at placement. Timing here uses ideal clocks and estimated wires.
Not checked: the clock tree, hold at FF, routing, and the top's tracks, which must be put in step too.
