Lane 06: whole sign-off on the denser grid
==========================================

The lane of commit 0656056 (M5 straps every 5.4 um, M6 straps every 5.4 um, the SRAMs' M5 straps every
2.09 um, no cells in the edge rows, high effort, slew and capacitance margins of 10%) took 6 minutes
from RTL to GDS and its views at 6 threads. ``signoff run signoff/ifec_lane.toml -j 4 --record`` took
40 minutes and wrote ``runs/signoff.csv``::

    FAIL  drc    fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' at (278.26, 42.63)
    PASS  ir     2 of 2 items passed
    figures: setup_slack_ns=0.02223 hold_slack_ns=0.009929 power_mw=110.26 ir_drop_pct=0.601
    SIGNOFF FAIL ifec_lane (not signed off): 27 passed; failed: drc

==========================  ============  ============  ==================  ============
Figure                      lane-05       2nd grid      2nd grid, high      this run
==========================  ============  ============  ==================  ============
setup at SS (ps)            +43.9         -4.6          +18.0               +22.2
hold, worst corner (ps)     +9.8          +8.4          +8.0                +9.9
static drop, worst (%)      5.10          1.12          1.12                0.60
slew limits                 met           not run       11 pins 1% over     met
==========================  ============  ============  ==================  ============

The strap pitches on M5, M6 and the SRAMs' M5 were 10.8, 10.8 and 4.18 um in lane-05, 5.4, 10.8 and
4.18 um in the second and third columns, and 5.4, 5.4 and 2.09 um in this run. The second column is the
normal-effort layout on the first denser grid (sign-off ``--only slack,ir``);
the third is the same grid at high effort, whose whole run failed on ir, drc and 11 slew pins; the slew
margins of the repairs took those away.

The drop of 1.12% stood at the SRAMs' supply pins, which draw 8.1 mW each in ``power/instances.tsv``
(above the 4 mW that the specification takes). Halving the pitch of the SRAMs' M5 straps and of the M6
straps that feed them brought the worst rail to 0.60%.

The DRC markers sit on the west edges of the register files, where the sign-off takes the black box as
its LEF pins. The kit's abstract of ``fakeregfile_128x64`` has 24 nm signal pins whose right edges lie
24 nm from its M4 supply bars, under the 40 nm M4.S.2 rule; the wires that the router brings to the pins
end on those edges. The check ran on 48 of the die's 240 windows, so the other pins carry the same
markers. No change of the lane's own layout removes them; the item stands in ``signoff/pending``.

Other figures of the run: power 110.3 mW (74.4 internal, 35.3 switching, 0.6 leakage), clock latency
258 ps at SS with 16 ps of skew and 7.5 ps of port skew, clock slew 35 ps at TT, utilisation 62.0%
(cells, taps and macros over the core, against 57.0% at placement: the tree and about 6,000 hold
buffers take the difference), coverage, mutants, gate simulation, equivalence and crossings pass.
