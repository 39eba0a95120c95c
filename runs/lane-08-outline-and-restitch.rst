Lane 08: the outline at 56%, and the chains stitched again after the tree
=========================================================================

The outline is fixed at RTL freeze from the placed area. On the trial outline of 278 rows the frozen RTL
placed 11,988 um2 of cells and taps and 843 um2 of register files, 57.4% of the 299.97 x 74.52 um of rows.
At 56% the rows must hold 22,913 um2, which 283 rows of 299.97 um give, and with the two empty edge rows
the strip has 285 rows: 300 x 76.95 um, 23,085 um2 of die, inside the 22,700 to 23,150 um2 that the
limits allow. The length stays 300 um, so the data flow and the top's pin alignment do not change.

The floorplan check now holds the placed figure to 56% within half a point, over the rows as the target
check reads them, and the target check reports the routed figure beside it. Both fail on the trial
outline's placed DEF, as they must::

    FAIL  outline 300.000 x 75.060 um (target 300.0 x 76.95)
    FAIL  utilisation 57.40% (11988 um2 of cells and taps and 843 um2 of macros over the rows' 299.97 x 74.52 um; target 56.0 +- 0.5)
    FLOORPLAN CHECK FAIL: 2 failed

and pass on the new one (``make lane-check``)::

    pass  outline 300.000 x 76.950 um (target 300.0 x 76.95)
    pass  utilisation 56.22% (12043 um2 of cells and taps and 843 um2 of macros over the rows' 299.97 x 76.41 um; target 56.0 +- 0.5)
    pass  region 0 to 30 um (input registers and gearbox): density 43.3% (limit 70%)
    pass  region 100 to 235 um (evaluator arrays): density 57.7% (limit 70%)

Judged at placement and global route, the new outline met setup and hold at placement (+3.5 and
+13.6 ps) and routed globally with no overflow (-5.6 ps setup, +5.0 ps hold on the router's reading,
the worst path being ``core_rst_n`` into the enable of a slot clock gate). The first route of it read
-22.6 ps in the router, where the sign-off's slack check on the same layout passed its 36 items.

Hold buffers by class
---------------------

``make lane-hold-classes`` (``scripts/hold_buffers.tcl``) counts the buffers that hold repair inserts
and puts each in one class by the path it serves, at FF on the final extraction, with the part of the
path's clock skew that the tree makes (early arrivals alone) and the part that the 5% derate makes on
the branches that launch and capture do not share. It fails when a buffer fits no class, which was seen
by leaving the SRAM class out (687 buffers unclassified, exit 2).

On the first route of the new outline, 3,199 of the 8,767 hold buffers sat on scan shift paths. The
chains had been ordered by place before the tree, so 2,665 of 2,823 scan neighbours hung on different
leaf buffers: their unshared clock paths, derated, needed 21.8 ps of hold at the median, where flops on
one leaf needed under 1 ps. The chains are now stitched again in the tree step (``flow/scan_chains.tcl``,
``restitch_by_leaf``), before hold repair: each chain keeps its flops and ends and takes them leaf by
leaf, leaves in the order of their flops' mean place in the old chain. 6,670 of the 15,053 scan inputs
moved.

=====================  ==================  ==================  ==============================================
Class                  Before (buffers)    After (buffers)     Cause
=====================  ==================  ==================  ==============================================
SRAM inputs            687                 685                 the register file's 50 ps hold against 25 to 37 ps of clock-to-output; not skew
scan shift paths       3,199               821                 neighbours on different leaves; fixed
port registers         2,527               2,647               soft inputs with a minimum delay of 0 at the reference arrival; 2,431 would miss with no skew
functional paths       2,354               2,701               launch and capture behind different clock gates, split near the root
total                  8,767               6,854
=====================  ==================  ==================  ==============================================

The routed utilisation fell from 61.1% to 60.1% (the target check on the final DEF). The functional class
is the one that skew still makes (914 buffers put down to tree or derate): its registers hang behind
four clock gates whose branches part at the root, and cloning the gates over clusters gave no copies in
this flow. It is left as it is. The port and SRAM classes come from the budgets and from the register
file's model, not from the tree.

After the change the lane's router reading is -2.5 ps setup and +4.0 ps hold, again on ``core_rst_n``
into the slot clock gate's enable, whose clock arrives 39 ps after the pin. The sign-off reads +18.6 ps on
that path: the router counts coupling and stacked cells over again and reads the path's four gates at
121 ps, where the sign-off reads 73 ps. The router's figure stands in ``signoff/pending`` as
``ifec_lane-routed-setup``; the sign-off's own slack, clock and electrical checks pass on this layout.
