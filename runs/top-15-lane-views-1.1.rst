Top 15: the top over the recovered lane
========================================

The top was laid out again over the views of lane run E (``lane-13``, signed off as ``lane-14``). The
lane's LEF abstract is unchanged: its 838 pins have the same shapes as in release 1.0.1. Only the lane's
timing views differ, and through them the top's synthesis (9,156 cells, 9,226 before).

Three changes of the top's flow come with it.

- Its stages follow the content of the lane's views, not their dates. Every top stamp holds the sha256 of
  the lane's LEF and both timing views (the GDS stage that of the lane's GDS), and the views are built
  first as order-only prerequisites. ``make stamps-test`` shows that touched or rebuilt views of the same
  content redo no top stage, that a changed fast view redoes the top from its floorplan and a changed slow
  view from its synthesis; it fails on the makefiles of release 1.0.1.
- The final stage no longer sets a per-cut via resistance on the technology. The router's extraction
  takes none from it: the 1.0.1 top's final database gave byte-identical SPEF files with and without the
  setting (``cmp`` exit 0). Vias count only in the sign-off's own extraction.
- Hold is repaired once more at global route in shift. Release 1.0.1 read +3.0 ps of hold in shift at FF
  on ``scan_en`` into ``lane_reset_n[0]/SE``: the capture register is clocked 30 ps after the register
  that sets the input's reference, and only ``scan_en``'s buffer tree (41 ps) lay on the path. The flow
  times the top in func, where ``scan_en`` is held at 0, so no repair saw the path. The shift repair put
  79 hold buffers on such paths.

Hold buffers by class (``make top-hold-classes``, FF, final extraction)::

    class         buffers chains from reg endpoints    tree  derate reference   short    slow     met
    1.0.1 (top-14)
    scan              188    182      180       182       4      26         4       0       0     154
    port               12     12        0        12       0       0         0       0       0      12
    functional         10     10        0        11       0       0         0       0       0      10
    top-15
    lane               86     86        0        86       0       0         0       0       0      86
    scan              200    198      196       198       4      10         3       0       0     183
    functional         13     13        0        13       0       0         0       0       0      13

Nearly every top hold buffer serves a path that meets without it on the final extraction, in both runs.
The 86 of the lane class sit on soft inputs of lanes 0 and 3, put in by the top's hold repairs against
the lane's fast view. The top keeps its repair margins, since it has no hold target.

Sign-off, checks that carry recorded figures (``--only size,placement,routing,power,slack,constrained,
exceptions,sdc --record``, after the lane's whole run ``lane-14``)::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: synth_cells=9156 ... power_mw=430.81 period_ns=0.678 setup_slack_ns=0.034853 hold_slack_ns=0.008446

======================================  ==============  ==============
Figure                                  1.0.1 (top-14)  top-15
======================================  ==============  ==============
Setup at SS (sign-off)                  +15.7 ps        +34.9 ps
Hold at FF (sign-off, func and shift)   +3.0 ps         +8.4 ps
Power at the bench activity (TT)        453.29 mW       430.81 mW
Router's final reading, setup / hold    +11.9 / +6.8    +27.5 / +8.8
Hold buffers                            210             299
SLVT share (routed netlist)             3.0%            4.8%
Flat timing, SS setup / FF hold         +11.9 / +6.8    +20.1 / +7.4 (``flat-07``)
======================================  ==============  ==============

The worst setup path is now from ``u_lane0/sym_data[130]`` into the lane switch, and the worst hold one a
counter's scan shift (``gen_counter[1].count[5]`` to ``count[4]/SI``), at +8.4 ps at FF in both modes.
The power fell by 22.5 mW, four times the lane's 5.6 mW.

The pin map of this layout moves 68 of the top's own west-edge pins (the AHB bus, ``hclk``, ``hresetn``,
``core_rst_n``, ``scan_en`` and three ``scan_out`` bits) within the spine's range of the west edge
(163.8 to 179.4 um), where the router places them after placement, as in 1.0.1. The soft and
symbol pins keep their places.

Not run here: the top's other sign-off checks (drc, lvs, ir, equiv and the function checks), which the
release runs in full.
