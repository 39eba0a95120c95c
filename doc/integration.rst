================================
Hunedoara-IFEC integration notes
================================

Hunedoara-IFEC is a hard block that decodes the four line lanes of the receive
path. It measures 320 x 351.56 um (run top-18, the layout of release 1.2).
The equalizers abut the west edge and
drive the soft bits of one lane each. The corrected symbols leave on the east
edge toward the host-side gearbox, which sits across a channel. The register
slave is AHB-Lite on the 500 MHz fabric clock. Ports, formats and registers
are specified in the interface specification.

Pin map
=======

The four lanes are strips stacked north to south in the order lane 0, lane 1,
spine, lane 2, lane 3. Each strip is 300 um long and starts 4 um inside the
west edge. Lanes 0 and 1 are placed R0, and lanes 2 and 3 are placed MX,
mirrored about the spine.

``doc/pin_map.csv`` lists every signal pin with its bus, lane, bit, edge,
layer, place in um and the pitch to the previous pin of its bus along the
edge. ``make pin-map`` writes it from the top's final DEF with
``scripts/pin_map.py`` and prints the table below. Its first line names the
run and the commit that it came from. The supply pins are left out of it and
are described under Supply and package.

Every figure in the following table is from run top-18 (release 1.2). The
pitch column gives the commonest step along the edge and its range.

======================  ====  ====  ======  ================================================  ============================  ==============
Pins                    Lane  Edge  Layers  y (um)                                            Pitch (um)                    Bits ascend
======================  ====  ====  ======  ================================================  ============================  ==============
``soft0_data[639:0]``   0     west  M4 M6   273.036 to 349.452                                0.096 mostly, 0.096 to 0.384  south to north
``soft0_start``         0     west  M4      311.340, between soft0_data[320] and soft0_valid  -                             -
``soft0_valid``         0     west  M6      311.180, between soft0_start and soft0_data[319]  -                             -
``soft1_data[639:0]``   1     west  M4 M6   191.052 to 267.468                                0.096 mostly, 0.096 to 0.384  south to north
``soft1_start``         1     west  M4      229.356, between soft1_data[320] and soft1_valid  -                             -
``soft1_valid``         1     west  M6      229.196, between soft1_start and soft1_data[319]  -                             -
``soft2_data[639:0]``   2     west  M4 M6   84.108 to 160.524                                 0.096 mostly, 0.096 to 0.384  north to south
``soft2_valid``         2     west  M6      122.380, between soft2_data[319] and soft2_start  -                             -
``soft2_start``         2     west  M4      122.220, between soft2_valid and soft2_data[320]  -                             -
``soft3_data[639:0]``   3     west  M4 M6   2.124 to 78.540                                   0.096 mostly, 0.096 to 0.384  north to south
``soft3_valid``         3     west  M6      40.396, between soft3_data[319] and soft3_start   -                             -
``soft3_start``         3     west  M4      40.236, between soft3_valid and soft3_data[320]   -                             -
``sym0_data[159:0]``    -     east  M4 M6   191.372 to 206.652                                0.112 mostly, 0.080 to 0.112  north to south
``sym0_valid``          -     east  M4      191.292, between sym0_data[159] and sym1_data[0]  -                             -
``sym1_data[159:0]``    -     east  M4 M6   175.932 to 191.180                                0.080 mostly, 0.080 to 0.112  north to south
``sym1_valid``          -     east  M6      175.820, between sym1_data[159] and sym2_data[0]  -                             -
``sym2_data[159:0]``    -     east  M4 M6   160.460 to 175.740                                0.112 mostly, 0.080 to 0.112  north to south
``sym2_valid``          -     east  M4      160.380, between sym2_data[159] and sym3_data[0]  -                             -
``sym3_data[159:0]``    -     east  M4 M6   145.020 to 160.268                                0.080 mostly, 0.080 to 0.112  north to south
``sym3_valid``          -     east  M6      144.908, next to sym3_data[159]                   -                             -
other ports (167 pins)  -     west  M4      160.812 to 190.764                                -                             -
======================  ====  ====  ======  ================================================  ============================  ==============

Soft pins
---------

Each soft pin stands at the height and on the layer of the lane pin that it
feeds, 4 um away, so each lane's soft pins face its own equalizer. In its own
frame a lane has ``soft_data[0]`` at its south end and ``soft_data[639]`` at
its north end, with ``soft_start`` and ``soft_valid`` between bits 320 and
319. Lanes 0 and 1 keep that order: from north to south the pins run from
``soft{k}_data[639]`` down to ``[320]``, then ``soft{k}_start``,
``soft{k}_valid`` and ``[319]`` down to ``[0]``.

Mirroring reverses the order along the edge for lanes 2 and 3. From north to
south their pins run from ``soft{k}_data[0]`` up to ``[319]``, then
``soft{k}_valid``, ``soft{k}_start`` and ``[320]`` up to ``[639]``. Bit 0 of
lane 2 is therefore next to the spine, and bit 0 of lane 3 faces the channel
between lanes 2 and 3. The equalizers of lanes 2 and 3 must drive their
outputs in this reversed order.

In run top-18, 396 of the 642 soft pins of a lane are on M4 and 246 on M6,
placed in bit order over the free places of both layers.

Symbol and other pins
---------------------

The symbol pins are on the east edge, centred on the spine, and alternate
between M4 and M6 at a pitch of 0.08 to 0.112 um. From north to south they run from
``sym0_data[0]`` to ``sym0_data[159]`` and ``sym0_valid``, then the same for
ports 1, 2 and 3. They leave the lane switch in the spine, so mirroring does
not affect them. Output port k carries lane LANE_MAP[k], which is the
identity after reset.

The AHB, clock, reset, mode and scan pins are on M4 at the spine's west end,
between 160.812 and 190.764 um. Every layout of the top, at either grade,
takes their layers and places from the pin map, so they stay where the map
has them when the top is laid out again. The floorplan stops on a pin that
the map lacks.

Soft input
==========

Each lane takes one 160-bit beat per cycle with ``soft{k}_valid`` high and
has no ready signal. ``soft{k}_start`` must be high on the first beat of
every five-word group, or at least on the first beat sent after reset. A
start out of phase realigns the lane at the cost of one partial word.

Idle beats (valid low) lengthen the latency only through the longest run of
consecutive idle beats. With a valid beat in each cycle the latency is at
most 16 cycles. A run of k idle beats (k of 1 or more) allows up to 15 + k
cycles. To keep within the latency limit of 18 cycles, the equalizer must
not send more than three idle beats in a row. At the line's 96% duty an idle
beat comes about once in 25 beats, and isolated idle beats keep the latency
within 16 cycles. The input rate is 236.0 Gb/s against the line's
226.7 Gb/s.

Outputs
=======

Each output port gives one 160-bit beat of 16 RS symbols per cycle with
``sym{k}_valid`` high and has no ready signal. The gearbox side must take
each beat. Data is zero while valid is low. At full input rate a port carries
15 beats in 16 cycles.

Clocks and port timing
======================

``core_clk`` and ``hclk`` are asynchronous. Both enter at the spine's west
end. The clock uncertainty is 20 ps for setup and 8 ps for hold on both
clocks in both modes.

============  ====================  ==================  ==============================================
Clock         func                  shift               Logic
============  ====================  ==================  ==============================================
``core_clk``  678 ps (1.475 GHz)    5.0 ns (200 MHz)    lanes, switch, counters, core side of crossings
``hclk``      2.0 ns (500 MHz)      5.0 ns (200 MHz)    slave, ring, register bank, hclk side of crossings
============  ====================  ==================  ==============================================

The budgets below are the delays that the block leaves outside its pins.

==================================  ========  ============================  ============================  =======
Ports                               Clock     Max, func                     Max, shift                    Min
==================================  ========  ============================  ============================  =======
``soft*`` (input)                   core_clk  240 ps                        240 ps                        0 ps
``sym*`` (output)                   core_clk  305 ps                        305 ps                        0 ps
AHB inputs and ``hresetn``          hclk      1.1 ns                        1.1 ns                        0 ps
AHB outputs                         hclk      1.1 ns                        1.1 ns                        0 ps
``scan_in``, ``scan_out`` except 1  core_clk  135.6 ps                      1.0 ns                        0 ps
``scan_in[1]``, ``scan_out[1]``     hclk      400 ps                        1.0 ns                        0 ps
``scan_en`` (input)                 both      held at 0                     1.0 ns against each clock     0 ps
``core_rst_n`` (input)              none      678 ps to the synchroniser    678 ps to the first stage     no hold
==================================  ========  ============================  ============================  =======

The scan budgets are a fifth of the chain's clock period, since the
specification sets none. ``scan_en`` is timed in shift mode against each
clock for that clock's registers, so that its tree to every scan flop and
clock gate is checked. ``test_mode`` is constant within a mode and has no
budget.

Reference edge
--------------

Every budget counts from the mean clock arrival at the block's registers,
which is how the sign-off reads the constraints. The SDC takes as reference
the register whose arrival lies nearest the mean of its clock (by
``at_mean_arrival``), and the block's insertion delay therefore does not come
out of the budgets. The top's tree gives each lane's clock pin the lane's own
insertion delay, so the lanes' input and output registers see the same mean
arrival as the top's switch registers. In run flat-04 the switch registers'
mean arrival was 362.4 ps after the ``core_clk`` pin at SS and 211.9 ps at
FF. The lanes' output registers arrived 7.2 to 8.4 ps later at SS and 8.8 to
14.0 ps later at FF (means, without derates), inside the 30 ps that the lane's
output budgets carry for skew.

What the neighbours must meet
-----------------------------

The chip's clock tree must balance the equalizers' launch registers and the
gearbox's capture registers with that mean arrival. Any skew that remains
comes out of the neighbour's share of the budget.

- An equalizer output must reach its soft pin within 240 ps after the
  reference edge and must not change at the pin before the reference edge.
  The block fixes hold at the soft inputs inside.
- A symbol output is valid at the east pin from 353 ps after the reference
  edge (678 ps less 305 ps and the 20 ps uncertainty), and it does not change
  before the reference edge. The gearbox's wire and setup must fit into
  305 ps, and its hold must be met with data that changes no earlier than
  the reference edge.
- The AHB master sees the slave's registers the same way on ``hclk``, with
  1.1 ns on each side.
- ``core_rst_n`` has no clock outside the block. Only its wire to the reset
  synchroniser is bounded, and it may be asserted and released at any time.

Resets and bring-up
===================

``core_rst_n`` is asynchronous and active low and is synchronised inside the
block. ``hresetn`` follows AHB-Lite. It may be asserted at any time. Its
release must be synchronous to ``hclk`` and within the 1.1 ns input budget.
Both clocks must run at their rates during each reset and for the rest of
bring-up.

==============  ===================================  ============================
Reset           Minimum length                       Clocks during the reset
==============  ===================================  ============================
``core_rst_n``  32 ``core_clk`` cycles (21.7 ns)     both at their rates
``hresetn``     16 ``hclk`` cycles (32 ns)           both at their rates
==============  ===================================  ============================

1. Assert ``core_rst_n`` and ``hresetn`` for at least their minimum lengths,
   alone or together.
2. Release them in either order. After the release of ``hresetn`` the block
   sends its reset configuration to the core by itself.
3. Start soft beats, with ``soft{k}_start`` on the first, from the 64th
   ``core_clk`` cycle after the later of the two releases. Earlier beats may
   be dropped.
4. Write LANE_MAP and SCORE_LIMIT as needed. STATUS[2] reads 1 once the core
   is configured, and STATUS[1] reads 0 once no configuration is in transit.

A core reset alone stops the outputs and keeps the written configuration,
which the block sends again when the reset ends. A register reset alone
returns the configuration to its reset values, while traffic goes on.

Scan
====

The block has 34 scan chains on ``scan_in[33:0]`` and ``scan_out[33:0]`` at
the spine's west end. Two are the top's own, and the other 32 pass through
the top to the lanes' ``scan_in[7:0]`` and ``scan_out[7:0]``. Every chain is
stitched in place order after placement, the lane's chains are ordered again
leaf by leaf once its clock tree is built, and a chain of odd length ends in an
inverter, so that ``scan_out`` repeats ``scan_in`` after as many shift cycles
as the chain holds flops.

=====================  ===================  ==========  ======================  ==================================
Scan bit               Chain                Clock       Flops                   Source
=====================  ===================  ==========  ======================  ==================================
0                      top                  core_clk    1,855                   run top-24
1                      top                  hclk        763                     run top-24
2 + 8 x lane + c       chain c of the lane  core_clk    1,881 or 1,882          run lane-20 (15,053 flops in
                                                                                eighths, 1,881 for c = 0, 2, 5)
=====================  ===================  ==========  ======================  ==================================

The chain lengths follow from the flop counts and the stitching, not from
the outline. The spare registers (32 in each lane, 28 at the top) are on no
chain. The scan shift simulation passed all 8 lane chains and all 34 chains
of the block on the layouts of both grades (runs top-24 and top-25). A full load therefore takes 1,882
shift cycles, 9.41 us at 200 MHz. In shift mode ``scan_en`` and ``test_mode``
are both 1 and both clocks run at 200 MHz. ``test_mode`` bypasses the core reset synchroniser,
and ``core_rst_n`` then acts directly. In functional mode both are 0.

Supply and package
==================

The block is fed on M9 from flip-chip bumps on a 40 um grid for each rail.
Each bump column is a group of three M9 straps 6 um apart that the bump's
16 um pad spans. In the block's frame the VDD bumps stand at
x = 10 + 40i um, y = 22 + 40j um and the VSS bumps at x = 30 + 40i um,
y = 42 + 40j um. On the 320 x 351.56 um die that gives 72 VDD and 64 VSS
bumps. This grid is the block's requirement on the
package. ``signoff/ifec_top.bumps.toml`` holds the feed points of the drop
analysis for that die and is written by ``scripts/bump_sources.py``.

The static drop of 3% per rail is shared between the levels, because their
drops add.

===========  ======================  ==========================  =============
Level        Share                   Static drop                 Run
===========  ======================  ==========================  =============
lane         1.0%                    VDD 0.69%, VSS 0.58%        lane-20
top          2.0%                    VDD 1.40%, VSS 1.62%        top-18
both         3.0%                    VDD 2.09%, VSS 2.20%        lane-20, top-18
===========  ======================  ==========================  =============

Run top-18 gives 430 mW for the block at the typical corner (0.7 V), with
each lane at the 105 mW of its own run, lane-20. That is about 0.61 A on each
rail, or about 9 mA a VDD bump and 10 mA a VSS bump if the bumps share it
evenly.

Hand-off views
==============

``make handoff`` gathers the views of both levels into ``build/handoff`` and
writes ``manifest.txt`` beside them. The manifest gives each file's level,
kind, corner or mode, sha256, size and source, the commit of the checkout
(and whether its tree was dirty) and the run that made the views, which
``HANDOFF_RUN`` names. None of these files is committed.

=============================  ============  ===================================================================
File                           Corner, mode  Contents
=============================  ============  ===================================================================
``ifec_top/ifec_top.gds``      -             the merged top: its own cells and the four lane instances, each
                                             with the lane's GDS
``ifec_top/ifec_top.lef``      -             abstract of the top, with obstructions over every layer that it
                                             uses (M1 to M9)
``ifec_top/ifec_top.v``        -             routed gate netlist, with ``ifec_lane`` as a black box
``ifec_top/ifec_top.*.spef``   slow, fast    parasitics of the top's nets, one extraction written for each
                                             corner
``ifec_top/ifec_top.*.sdc``    func, shift   the top's constraints, one file per mode
``ifec_lane/ifec_lane.gds``    -             the routed lane
``ifec_lane/ifec_lane.lef``    -             abstract of the lane, as the top places it
``ifec_lane/ifec_lane_*.lib``  SS, TT, FF    timing model of the routed lane on its extracted parasitics
                                             (estimates, see below)
``ifec_lane/ifec_lane.v``      -             routed gate netlist
``ifec_lane/ifec_lane.spef``   slow, fast    parasitics of the lane, for each of the four instances
``ifec_lane/ifec_lane.*.sdc``  func, shift   the lane's constraints, one file per mode
``spare_cells.tsv``            -             every spare cell of both levels: level, group, instance, cell and
                                             place in um
=============================  ============  ===================================================================

The spare list is written by ``make lane-spares`` and ``make top-spares``
(``scripts/check_spares.py``) only when every group of the final layout is
complete, no spare has been lost since placement, every spare input is on its
group's tie net with every output open, and every row site lies within 25 um
of every cell of some group. The groups and their mix are described in the
specification (Floorplan, Spare cells). A lane change uses the spares inside
the lane and is seen at the top only through the lane's views.

Each speed grade (specification, Speed grades) has one top, laid out from
the RTL, and both tops carry revision 2 of the register function
(specification, Revision 2), with ID 0x1FEC0220 and STATUS bit 3.
``make handoff`` delivers the 1,475 MHz grade's views, and
``make handoff-1600`` the 1,600 MHz grade's in ``build/handoff_1600``, with
the same files and manifest. Both
tops have the pins of the pin map, and the grade's lane LEF has the 1,475 MHz
lane's pins and outline, so one pin map and one bump map serve both grades.
``make dropin-1600``, which the grade's hand-off runs first, compares the
grade's lane and top abstracts with the 1,475 MHz grade's pin by pin,
obstructions aside, and the pins of both tops with ``doc/pin_map.csv``, and
the hand-off stops if they differ. Every other view differs between the
grades: the GDS, netlists and SPEF of both levels, the lane's Liberty views
and the lane's obstructions, and the SDC of both levels, whose ``core_clk``
period is 625 ps. The chip takes either grade's views without another
change.

The kit has one set of extraction rules, so one extraction serves both
corners at each level. The register files (``fakeregfile_128x64``) have no
layout in the kit and are streamed empty in both GDS files, as the stock flow
leaves them. The netlists leave out fillers and taps.

The lane's Liberty views are estimates. The register file has a typical
Liberty only, which stands in at SS and FF when the views are written, and
the views carry no derate. The lane's own sign-off derates the register
file's delays 10% either way instead. The LEF abstracts hold geometry only
and do not rest on any timing view.

Each SDC is a copy of the committed constraints with ``SIGNOFF_MODE`` set in
its first line. The committed files take the mode from the Tcl variable
``SIGNOFF_MODE``, then from the environment variable of that name, and
default to ``func``. Both source ``/opt/signoff/sdc.tcl`` from the sign-off
installation, whose ``at_mean_arrival`` picks the reference register from the
layout that the constraints are read with. A reader without that file needs
its own way to refer the budgets to the mean arrival.

Before it gathers the views, ``make handoff`` runs two checks of them against
each other. ``make views-check`` (``scripts/check_views.py``) holds the
lane's LEF to the lane's DEF (pin names, layers, sides and places within
5 nm, and the size against the die), the pins and bus bits of each Liberty
view to the LEF pins both ways, the top's LEF to the top's DEF in the same
way, and the ``ifec_lane`` instances in the top GDS to the components of the
top DEF (place, and orientation R0, R0, MX, MX from north to south). Any view
that cannot be read, or a section that is missing, fails the check.
``make views-cases`` writes damaged copies of the same views
(``tests/cases/make_views_cases.py``) and requires the check to fail on each
at the item that was damaged. On the views of release 1.2 (runs lane-20 and top-18, built at
commit a8e6337) every item agreed, and all six damaged copies failed at their
items. ``make views-snippets`` runs the same cases on the small hand-written
views in ``tests/cases/views``.
