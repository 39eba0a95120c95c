Top scan: flop swap and two chains by place
===========================================

The top's own flops are swapped for their SDFH twins after the floorplan (``2_2_scan``) and stitched by
place after a first global placement (``3_1_stitch``), one chain per clock. Chain 0 runs on ``core_clk``
from ``scan_in[0]`` to ``scan_out[0]``, chain 1 on ``hclk`` from ``scan_in[1]`` to ``scan_out[1]``.
The run is ``make top-place top-check top-slack`` on the lane's placed views (those of lane-04), with the
flow's later changes of top-07 and top-08 in place.

Cause
-----

The RTL ties ``scan_out[1:0]`` low through one TIELO and two buffers, and the 2,618 flops of the top were
plain. The two flops of the core reset synchroniser stay plain, because ``test_mode`` takes the reset
from the pin past them.

Fix
---

Each flop is rebuilt under its own name as its SDFH twin with SE on ``scan_en``. The clock of each flop
is taken from the timer, so a flop behind a clock gate joins its clock's chain. Both scan ports stand at
the spine's west end, so a chain runs east through the flops north of its median height and back west
through the rest, in columns 3 um wide. The tied buffers and the tie cell go, and the last flop (or an
inverter behind it, since every SDFH stage inverts) drives ``scan_out``. A chain never ends on a
synchroniser's first stage (``*_sync.meta*``): the last other flop is moved to the end.

``scripts/check_top_floorplan.tcl`` now traces both chains through repeaters from ``scan_in`` to
``scan_out``. It was seen to fail on the unstitched ``2_3_pdn.odb``::

    FAIL  chain 0 runs from scan_in[0] to nowhere over 0 flops, 0 scan inputs and 0 ports after 0 flops
    FAIL  0 of 2616 scan flops on the top's two chains
    FAIL  scan_en reaches 2616 of 2616 scan flops, at most 2637 loads a net (64 allowed)

and passes on the placed and the final database::

    ok    chain 0 runs from scan_in[0] to scan_out[0] over 1855 flops
    ok    chain 1 runs from scan_in[1] to scan_out[1] over 761 flops
    ok    2616 of 2616 scan flops on the top's two chains
    ok    scan_en reaches 2616 of 2616 scan flops, at most 46 loads a net (64 allowed)
    check_top_floorplan: 52 of 52 checks pass

==================================  ===============  ===============
Figure                              top-05           Scan stitched
==================================  ===============  ===============
Scan flops (plain)                  0 (2,618)        2,616 (2)
Chain 0, core_clk                   tied low         1,855 flops, inverter at its end
Chain 1, hclk                       tied low         761 flops, inverter at its end
Placed WNS at SS                    +22.6 ps         +19.8 ps
Placed hold at FF (ideal clocks)    +13.7 ps         +11.2 ps
Floorplan check                     41 of 41         52 of 52
==================================  ===============  ===============

Not checked: a shift simulation through the chains, and the chains' order against the scan targets of
the lanes, which have chains of their own.
