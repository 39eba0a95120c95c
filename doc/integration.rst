================================
Hunedoara-IFEC integration notes
================================

Hunedoara-IFEC is a hard block of about 320 x 344 um that decodes the four
line lanes of the receive path. The equalizers abut its west edge and drive
the soft bits of one lane each. The corrected symbols leave on the east edge
toward the host-side gearbox, which sits across a channel. The register slave
is AHB-Lite on the 500 MHz fabric clock. Ports, formats and registers are
specified in the interface specification, and the exact pin coordinates are
in the block's LEF view.

Pin map
=======

The four lanes are strips stacked north to south in the order lane 0, lane 1,
spine, lane 2, lane 3. Lanes 2 and 3 are mirrored about the spine, and the
bit order of their pins runs the other way along the edge.

=============================  ============  ====================================================
Pins                           Edge          Placement, north to south
=============================  ============  ====================================================
``soft0_*``                    west          lane 0 strip (y 267 to 342 um), ``soft0_data[639]``
                                             down to ``[320]``, ``soft0_start``, ``soft0_valid``,
                                             then ``[319]`` down to ``[0]``
``soft1_*``                    west          lane 1 strip (y 187 to 262 um), same order as lane 0
AHB, clocks, resets, scan      west          the spine's west end (y 157 to 187 um)
``soft2_*``                    west          lane 2 strip (y 82 to 157 um), ``soft2_data[0]`` up
                                             to ``[319]``, ``soft2_valid``, ``soft2_start``, then
                                             ``[320]`` up to ``[639]``
``soft3_*``                    west          lane 3 strip (y 2 to 77 um), same order as lane 2
``sym0_*`` to ``sym3_*``       east          centred on the spine over about 62 um, port then
                                             bit, ``sym0_data[0]`` to ``[159]``, ``sym0_valid``,
                                             then ports 1, 2 and 3
=============================  ============  ====================================================

The soft and symbol pins are on M4 and M6. The soft pins sit opposite the
lane pins that they feed, 4 um away. Each lane's soft pins therefore face its own equalizer, and the
equalizer's output order must match the reversed order of lanes 2 and 3.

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
within 16 cycles.
The input rate is 236.0 Gb/s against the line's 226.7 Gb/s.

Outputs
=======

Each output port gives one 160-bit beat of 16 RS symbols per cycle with
``sym{k}_valid`` high and has no ready signal. The gearbox side must take
each beat. Data is zero while valid is low. At full input rate a port carries
15 beats in 16 cycles. Port k carries lane LANE_MAP[k], identity after
reset.

Clocks and port timing
======================

``core_clk`` (1.475 GHz) and ``hclk`` (500 MHz) are asynchronous. Both enter
at the spine's west end. In scan shift both run at 200 MHz.

===========================  ==========================  ==================
Ports                        Budget at the block's pins  Clock
===========================  ==========================  ==================
``soft*``                    240 ps input delay          ``core_clk``
``sym*``                     305 ps output delay         ``core_clk``
AHB ports and ``hresetn``    1.1 ns input and output     ``hclk``
===========================  ==========================  ==================

Each budget counts from the mean clock arrival at the block's port registers.
These are the lanes' input registers for ``soft*``, the switch registers for
``sym*`` and the slave's registers for AHB. The block's own clock tree
balances its port registers with each other. The chip's clock tree must
balance them with the equalizers' launch registers and the gearbox's capture
registers, so the block's insertion delay is not taken from the budgets. The
minimum input delay is 0 ps, and hold at the soft inputs is fixed inside the
block.

Resets and bring-up
===================

``core_rst_n`` is asynchronous and active low and is synchronised inside the
block. ``hresetn`` follows AHB-Lite and must be released synchronously to
``hclk``. Both clocks must run at their rates during each reset and for the
rest of bring-up.

1. Assert ``core_rst_n`` for at least 32 ``core_clk`` cycles and ``hresetn``
   for at least 16 ``hclk`` cycles, alone or together.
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

Package
=======

The block is fed on M9 from flip-chip bumps on a 40 um grid for each rail,
each bump fed across its pad. This grid is the block's requirement on the
package. The static drop is shared as 2.0% at the top and 1.0% inside each
lane, within 3% per rail. The estimated power is 55 to 70 mW a lane and 2.1
to 2.7 W/mm2 over the die, about 64 bumps and up to about 7 mA per bump per
rail (estimates until sign-off).

Scan
====

The block has 34 scan chains on ``scan_in[33:0]`` and ``scan_out[33:0]``, at
the spine's west end. Chain 0 is the top's ``core_clk`` chain, chain 1 its
``hclk`` chain, and chain 2 + 8 x lane + c is chain c of that lane. The
longest chain holds about 1,900 flops (estimate). In shift mode ``scan_en``
and ``test_mode`` are both 1 and both clocks run at 200 MHz. ``test_mode``
bypasses the core reset synchroniser, and ``core_rst_n`` then acts directly.
In functional mode both are 0.
