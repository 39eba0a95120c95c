Lane 13: hold buffers, area and power at their causes
=====================================================

Release 1.0.1 (``lane-12``) carried 6,854 hold buffers, 10% of the lane's cells, and a routed utilisation
of 60.1% against 56.2% placed. This record reads each class of hold buffer down to its cause and gives the
runs that tried a fix for each. Every run starts from the same synthesized netlist (69,223 cells, byte
for byte the release's) and the same placement, and goes to an extracted final database at
``THREADS=6``. Figures are the router's final reading unless a sign-off run is named.

Readings of the release
-----------------------

``make lane-hold-classes`` had read the release's final database with the router's aim, which every step
behind the tree kept in the database: a coupling factor that puts late edges off and hastens early ones,
and a share of 1.04 on late data. The sign-off reads the tables alone. Read by the tables on the same
database and extraction, most buffers serve paths that meet the 5 ps margin without them at both corners
(column met):

===========  =======  ===============================  ===============================
Class        Buffers  Met without them, with the aim   Met without them, by the tables
===========  =======  ===============================  ===============================
SRAM         685      2                                50
scan         821      543                              754
port         2,647    184                              190
functional   2,701    1,785                            2,708
===========  =======  ===============================  ===============================

The aim was the cause of most of the scan and functional classes: the repairs behind the tree saw early
edges hastened that the sign-off does not see, and paid for them in buffers. The port and SRAM classes
are short paths that need delay at any skew. A soft bit needs 22 to 28 ps at FF (p10 to p90, by the
tables), which the repair built from three or four ``BUFx2`` to ``BUFx4`` cells, because the library's
hold cells (``HB1xp67`` to ``HB4xp67``) fell under the bar on the smallest cells (``*xp*``).

The same aim set the lane's setup repair at the tree against a reading 60 ps over the sign-off's
(``lane-10``). It ended the tree's repair at -78.2 ps on the reset path into the slot gate's enable, and
upsized and buffered across the lane to get there.

Fixes
-----

- Every step behind the tree reads the layout by the tables (``set_signoff_aim -off`` through the hooks),
  and the setup repairs keep a margin of 10 ps in its place (``LANE_SETUP_MARGIN``, derived in
  ``flow/lane.mk``): at the sign-off's 200 worst endpoints of the routed release the router's reading by
  the tables came out 2.2 ps below the sign-off's on average and at most 5.7 ps above it (``lane-10``), and
  10 ps covers the largest gap with 4 ps to spare.
- Hold repair may take the hold cells, which are freed for the hold repairs alone
  (``lane_repair_hold`` in ``flow/lane/load.tcl``). One cell now does what a chain did.
- Hold in shift is repaired at global route as well, where ``scan_en`` is a timed input. In func it is
  held at 0, so no repair saw its paths. Once the aim was off, run A's sign-off found them: hold in shift
  at FF missed by 0.4 fs on ``scan_en`` into ``u_cw_gearbox.word_b[105]/SE``.
- Every port keeps its own buffer (``set_opt_config -keep_port_buffers``). Without the aim, setup repair
  took the lone buffer behind ``core_rst_n`` out, and run A's sign-off failed its electrical check
  (``port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n``).

Runs
----

==========  ==============================================  =========  ==========  ==========  ========
Run         Change                                          Hold bufs  Setup (ps)  Hold (ps)   Routed
==========  ==============================================  =========  ==========  ==========  ========
``1.0.1``   release (``lane-12``)                           6,854      +24.2       +10.0       60.12%
A           tables and 10 ps margin, hold cells, gate       1,394      +22.0       +8.7        57.31%
            copies
B           A, register files two levels up the tree, no    2,420      +16.6       +5.9        58.05%
            hold repair at the tree
C           B with hold repair to 0 ps at the tree, soft    1,961      +27.8       +6.1        57.82%
            minimum 8 ps
D           A, register files up the tree by measured       stopped    n/a         n/a         n/a
            arrival
E           A without gate copies, with port buffers kept   2,172      +15.5       +7.4        57.52%
            and hold repaired in shift
==========  ==============================================  =========  ==========  ==========  ========

Run E is the layout that the release takes (``lane-14``). By class, against the release read by the tables:

===========  ==============  =======  =======  ====================================================
Class        1.0.1 (tables)  Run A    Run E    Cause and fix
===========  ==============  =======  =======  ====================================================
SRAM         685             180      182      short paths into the register files' 50 ps hold;
                                               one hold cell
scan         821             71       137      the aim's early edges; the rest are stitched
                                               neighbours
port         2,625           659      762      soft bits need 10 to 20 ps beyond a minimum of 0,
                                               one cell each; 8 on ``scan_en`` in shift (run E)
functional   2,723           484      1,091    the aim's early edges; without copies the gated
                                               branches part at the root (tree cause 252 in E)
total        6,854           1,394    2,172
===========  ==============  =======  =======  ====================================================

Of run E's functional class, 836 buffers serve paths that meet without them on the final extraction. They
were put in at the tree (1,289 hold buffers there), on placement estimates.

Run A's whole sign-off ran to its routing check (lock, size, design, structure, crossings, grid, lvs,
placement, equiv, macros, parasitics, corners, rtl, coverage and routing passed) and failed two items,
which the last two fixes above answer::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.000371 ns (at least 0), scan_en to u_cw_gearbox.word_b[105]$_DFF_P_/SE

Clock gates
-----------

The release asked the tree for copies of its clock gates, one per cluster, and got none: the clock-gate
cell was barred from every step (``set_dont_use ICG*``), copies included. Freed for the tree step alone,
it made six copies in run A (two of slot 0's array gate, four of the gearbox gate) and brought the gates
closer to their registers (CTS-0927: 211.2 ps ahead of the last register, 184.1 ps in run A). The project's
equivalence check then left run A's routed netlist undecided::

    ifec_lane 6_final: exit 2 after 518.8 s: INCONCLUSIVE (exit 2): budget-exhausted ...
    diagnosis: 2050 registers have no partner

The registers behind the six copies number 2,161. Three more job settings were tried on the same netlist
(copies of gates allowed, library gates read as enables, and registers paired with copies allowed,
which refused the copies as registers without a partner), and none decided. The release's netlist had
been proved in 22 s. The cell is barred again, so the tree copies no gate, and the gates stay at the root of the
tree (CTS-0927: 220.0 ps in run E). The enable paths still meet with the margin: run E's repair at the
tree ended at +23.1 ps, where the release's had ended at -78.2 ps under the aim, and the routed lane
reads +15.5 ps. Without copies the functional class of run E is 1,091, against 484 in run A.

Register files
--------------

The register files hold their inputs 50 ps, and their launching registers give 25 to 37 ps of
clock-to-output, so the SRAM class needs delay even at zero skew. Their own paths have room for an
earlier clock: in run A the worst setup into a register file is +65.2 ps (``raddr_in[6]`` of branch 1)
and the worst hold out of one +178.4 ps. Two runs moved the register files' clock pins up the tree.

- Run B hung each pin two levels above its leaf (on ``clknet_leaf_4_core_clk``). Once repaired and
  routed, the pins arrived 184 to 192 ps into the tree, 65 ps later than their leaves had, and the long
  net also put the gearbox gate's branch 60 ps late. The SRAM class rose to 739.
- Run D tried each level in turn, timed on the placement's wires, and kept the earliest. Moving one pin
  loaded the upper nets, so the next pins read later than before the move (branch 3's ``rclk`` 330 ps at
  its own leaf). It was stopped at global route.

The pins stay on their own leaves, and the class rests on the hold cells.

Port minimum and tree repair
----------------------------

Run C took a soft minimum of 8 ps, which the top's layout would allow (Port budgets, soft minimum from
the top's layout). The port class came to 665, against 659 in run A with a minimum of 0, because a bit
that needs 13 to 18 ps still takes one cell. The minimum stays 0.

Runs B and C also moved hold repair from the tree to global route (B) or repaired to 0 ps at the tree
(C). Both gave more buffers than run A's repair to 5 ps at both stages (2,414 at global route in B,
1,407 at the tree and 531 at global route in C), so run A's margins stay.

Not done
--------

The flow's hold repairs still buffer paths that meet without the buffers on the final extraction (836 of
run E's functional class): the tree's and global route's estimates of hold are pessimistic against the
extraction, and repairing to 0 ps instead of 5 ps gave more buffers, not fewer. The register files'
clock was not moved by a tree built with their pins left out, which needs a branch of its own near the
macros.
