============
Port budgets
============

The partition ``ifec_lane`` is hardened once and placed four times, so one set of port budgets serves all
four lanes. Each budget is the time that the top takes outside the partition, as an input or output delay
against ``core_clk``. It is derived from the floorplan (the specification, section Floorplan) for the
longest top path of any lane, and was written before the partition's first route. The constraints file
``constraints/ifec_lane.sdc`` holds the same numbers.

Every budget counts from the mean clock arrival at the partition's registers, as sign-off reads it
(``at_mean_arrival``). The top's tree gives each lane's clock pin the lane's own insertion delay, so the
same mean arrival holds at the top's port and switch registers, and clock latency does not come out of a
budget. Skew between the two levels does, and each output budget carries 30 ps for it, the largest spread
that the sign-off allows between registers on port paths on ASAP7.

Functional mode
---------------

In ``func`` the clock has 678 ps, with 20 ps of setup and 8 ps of hold uncertainty.

======================================================  ======  =========  =========
Ports                                                   Kind    Min (ps)   Max (ps)
======================================================  ======  =========  =========
``soft_data[639:0]``, ``soft_valid``, ``soft_start``    input   0          245
``core_rst_n``, ``cfg_score_limit[5:0]``                input   0          260
``scan_in[7:0]``                                        input   0          260
``sym_data[159:0]``, ``sym_valid``                      output  0          300
``stat_words``, ``stat_bits``, ``stat_uncorr``          output  0          400
``scan_out[7:0]``                                       output  0          300
======================================================  ======  =========  =========

``scan_en`` is held at 0 and has no delay.

Scan shift mode
---------------

In ``shift`` the clock has 5.0 ns. All data ports carry 1,000 ps (a fifth of the period) in both
directions, with a minimum of 0, and so does ``scan_en``, which is a timed input in this mode. Its tree to
every scan flop's SE pin and every clock gate's test pin is therefore checked against the scan budget, with
the functional paths as well, since a free ``scan_en`` selects either input of each scan flop. The paths
that matter are the chains' ends and ``scan_en``, which the top routes from the spine through the channels.

Drivers and loads
-----------------

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_L``, the top's port and repeater buffer.
Every output drives 10 fF, the wire to the top's first repeater (about 50 um on M5, 8.6 fF) and that
repeater's input. The timing views for the top are written without the drivers, since the sign-off
counts a driver on the clock port into every arc of a view.

Derivation
----------

The figures below are estimates at SS from the kit's Liberty and the wire values of its RC file, M5 at
19.3 ohm/um and 0.172 fF/um. A repeated wire on M5 or M7 costs about 26 ps for each 60 um segment
(repeater about 20 ps, wire about 6 ps). A flip-flop's clock-to-output is about 60 ps and the scan flop's
setup up to 42 ps.

Soft bits
    The top's soft inputs carry 240 ps at the top pins, with a minimum of 0. The partitions start 4 um
    inside the west edge, so each soft pin is reached over about 5 um of M4 (0.1 kohm, 1 fF), which
    adds under 2 ps to the top driver's delay. The budget is 240 ps plus 5 ps. The minimum stays 0, so
    the soft inputs need hold buffers at the partition's west end, which is why the input region is
    kept light.

Reset and configuration
    The top registers ``core_rst_n`` and ``cfg_score_limit`` in the spine and sends them to each lane's
    south edge, through the channels for lanes 0 and 3. The longest such net is about 260 um (from the
    spine's west end round lane 1 to lane 0's mid-length): 60 ps of clock-to-output, about 115 ps of
    repeated wire, 9 ps of derate and 30 ps of skew make 214 ps, and the budget of 260 ps leaves the
    top 46 ps. The partition keeps 398 ps from the pin to its registers. The lane uses ``core_rst_n``
    as the synchronous reset of its control registers without a register at the pin, so its tree to
    those registers takes most of that (see Figures).

Symbols
    The longest top path runs from lane 0's east end through the 16 um east margin to the lane switch in
    the spine: about 160 um of repeated wire (70 ps), the 4:1 multiplexer of the switch (two gate levels,
    about 65 ps), the switch register's setup (42 ps), 30 ps of skew and 7 ps of derate, 214 ps in all.
    The budget of 300 ps leaves the top 86 ps. The partition keeps 358 ps for its output register's
    clock-to-output, its port buffer and its own wire to the east pins.

Event counts
    The counts reach the FEC counters at the east end of the spine over the same 160 um (70 ps). The
    counters register each count on arrival and add it in the next cycle (the specification, section FEC
    counters), so the port path ends at that input register: 70 ps of wire, 42 ps of setup, 30 ps of skew
    and 4 ps of derate, 146 ps in all. The budget is 400 ps, and the partition keeps 258 ps for a
    registered output. An earlier version of this derivation put the 48-bit saturating sum (about 200 ps)
    into the port path and found 357 ps. The sum is a path of the top's own, from the count registers
    back to themselves, with the whole period.

Scan ports
    ``scan_in`` and ``scan_out`` carry no function in ``func`` and take the budgets of the reset and of
    the symbols there, so that their paths stay timed and keep their hold checks.

Minimum delays
    Each input's minimum is the top's (0 ps at the pins), since the wire only adds delay. Each output's
    minimum is 0 ps. The shortest top path from a lane output to a switch register (wire and a gate
    level, about 25 ps at FF) exceeds the switch register's hold time, so 0 ps is the tighter bound.

Soft minimum from the top's layout
    Flat timing of the 1.0.1 layout (``top-14`` with ``lane-12``, FF, func, ``make flat-soft-arrivals``)
    puts the earliest soft bit at each lane's pins 8.8 ps (lane 3) to 15.5 ps (lane 1) after the mean
    early clock arrival at that lane's registers. The top's port buffer (about 14 ps) makes most of it,
    and the lanes' own arrivals differ by 6.6 ps. A lane minimum of up to 8 ps could therefore be
    derived. It is not taken, because it removes no hold cell. The soft bits need 11 to 20 ps beyond a
    minimum of 0 at their input registers (p10 to p90, run ``lane-13``), one cell of the library's hold
    family each, and a lane run with a minimum of 8 ps still needed one for each bit (665 against 659).
    The minimum stays 0.

Outline
    The budgets were derived on the 278-row outline. The outline fixed at RTL freeze has 285 rows, 1.89 um
    more height for each lane, which lengthens the longest reset path (round lane 1 to lane 0) and the
    longest symbol path (from lane 0) by under 4 um, under 2 ps of repeated wire. The pins keep their
    edges and order, and the budgets stand as derived.

Figures
-------

Run ``lane-02`` (placed, SS, ideal clock, estimated wires) gives the worst path of each group against
these budgets. They rest on the SRAM's typical-only Liberty and on a placement before the clock tree, so
they are estimates.

======================  =================  ================
Group                   Setup slack (ps)   Hold slack (ps)
======================  =================  ================
soft bits               107.7              18.4
reset, configuration    78.6               22.3
scan_in                 323.3              14.6
symbols                 138.2              129.2
counts                  88.1               119.1
scan_out                97.5               101.2
======================  =================  ================

Flat timing
-----------

Run ``flat-02`` timed the routed lane in all four instances with the routed top, on extracted
parasitics, in both modes at SS and FF. Every path across the partition boundary meets. Soft inputs
reach the input registers with 97 to 110 ps of setup slack at SS and 32 to 33 ps of hold slack at FF.
Symbols leave with 52 ps of setup slack or more at SS, lanes 0 and 3 being the worst as the derivation
expects, and 61 ps of hold slack or more at FF. The lanes' output registers are clocked 8 to 15 ps
after the switch registers at SS and 6 to 14 ps after them at FF, inside the 30 ps that the output
budgets carry for skew. The budgets therefore stand as derived. Note that the top's required port
buffer on each soft input takes part of the 5 ps that the soft budget leaves beyond the top's 240 ps;
the lane's own slack on those paths (above 100 ps at SS) covers it.

Speed grade 1600
----------------

The grade runs ``core_clk`` at 625 ps with the release's uncertainties, corners, outline and pins. Its
constraints (``constraints/ifec_lane_1600.sdc`` and ``constraints/ifec_top_1600.sdc``, which
``scripts/grade_files.py`` writes from the release's) differ from the release's only in the period and
what derives from it.

The top's share of every port path is wire, repeaters and a gate or two, and none of these shrinks with
the period. The soft budget is likewise the specification's 240 ps at the top pins plus 5 ps of wire, and
the grade keeps the 240 ps. Every budget therefore keeps its picoseconds, and the lane's share of each
port path, the period less the budget and the 20 ps of setup uncertainty, loses the whole 53 ps. For an
output the lane's share is what it keeps for its registered output (clock-to-output, port buffer and its
own wire to the pin).

======================================================  ======  =========  =============  =============
Ports                                                   Kind    Top (ps)   Lane at 678    Lane at 625
======================================================  ======  =========  =============  =============
``soft_data[639:0]``, ``soft_valid``, ``soft_start``    input   245        413            360
``core_rst_n``, ``cfg_score_limit[5:0]``                input   260        398            345
``scan_in[7:0]``                                        input   260        398            345
``sym_data[159:0]``, ``sym_valid``                      output  300        358            305
``stat_words``, ``stat_bits``, ``stat_uncorr``          output  400        258            205
``scan_out[7:0]``                                       output  300        358            305
======================================================  ======  =========  =============  =============

Minimum delays stay 0 ps, and hold does not depend on the period, so the hold side of every budget and
the soft minimum are the release's.

The lane keeps the cells and wire of each port path, so the slack of that path falls by exactly 53 ps.
On release 1.2's layout, which release 1.3 keeps, the sign-off read ``stat_bits[1]`` at +105.7 ps and
the worst output port at +104.1 ps (``lane-21``). Against 625 ps the same paths would read +52.7 and
+51.1 ps. The count output spends 159.6 ps from its register's clock pin to the pin there (clock-to-output,
an inverter and the port buffer), which fits in the 205 ps. These two slacks are the release's readings
less 53 ps and not a run at 625 ps.

Event counts
    The count port path ends at the counters' input registers and takes 146 ps at either period, which
    leaves the top 254 ps of its 400 ps. The 48-bit saturating sum behind those registers is a path of the
    top's own with the whole period, and the grade's timing of the top decides it. At 678 ps count bit 4
    to bit 47 was once the top's worst setup path, at +9.0 ps (``flat-01``), so at 625 ps it is one of the
    top's paths to close.

Scan ports
    Scan shift is unchanged. The clock has 5.0 ns, the lane's ports carry 1,000 ps as in the release,
    and the top's scan ports and ``scan_en`` carry a fifth of the shift period, also 1,000 ps. In
    ``func`` the lane's scan ports keep the budgets of the reset and of the symbols (table above). The
    top's own scan ports on ``core_clk`` carry a fifth of the core period at the top pins, in both
    directions (``constraints/ifec_top.sdc``), 135.6 ps at 678 ps and 125 ps at 625 ps. The top's
    ``hclk`` chain (``scan_in[1]``, ``scan_out[1]``) keeps 400 ps, a fifth of the unchanged 2.0 ns.

Apart from the release's readings named above, every figure of this section is an estimate by the method
of the derivation or a release reading less 53 ps. No layout of the grade had been timed when it was
written.
