Lane 03: floorplan check on a wrong layout
==========================================

``scripts/check_floorplan.py`` holds the placed lane to the floorplan and scan targets. On the clean build
of lane 02 it passes all 46 of its items. To see it fail, a copy of the placed DEF was damaged under
``build/ifec_lane/check_demo/``: the branch-1 SRAM was turned to S and lowered by 2 um, the pin of
``soft_data[5]`` was moved to M5, the M6 pin of ``soft_data[100]`` was moved onto a ground strap, and
the SI pin of ``u_symbol_gearbox.buffer[71]`` was cut from chain 7. A copy of the layout scripts there
routed signals up to M7::

    FAIL  u_conv_deinterleaver.g_branch[1].u_sram.u_macro orientation S: pins on its west edge, facing the logic
    FAIL  u_conv_deinterleaver.g_branch[1].u_sram.u_macro top edge 73.015 um, flush with the north edge 75.060
    FAIL  75 cells inside the 1.0 um keep-out of an SRAM, such as _071873_ at u_conv_deinterleaver.g_branch[1].u_sram.u_macro
    FAIL  1 pins off their edge or layer: soft_data[5] on the west edge on M5, not west on M4/M6
    FAIL  1 signal pins on a supply strap of 87, such as soft_data[100] on M6 at (0.035, 2.700)
    FAIL  640 soft_data pins in bit order from south to north
    FAIL  5 east pins beside the SRAMs
    FAIL  flow routes signals on M2-M7, top layer M6
    FAIL  chain 7: 1419 flops from scan_in[7] to scan_out[7], a net after 1419 flops leads to 0 scan inputs, 1445 inversions
    FAIL  chain lengths 1419 to 1713
    FAIL  13409 of 13703 scan flops on a chain
    FLOORPLAN CHECK FAIL: 11 failed

It exited with 1. Given a DEF that does not exist, it printed ``cannot check`` and exited with 2.

The synthesis script's SLVT limit was seen to fail the same way: with ``-slvt_max 10`` at medium effort it
stopped with ``SLVT cells are 13.9% of 74921, above the limit of 10%``, exited with 1 and wrote no
netlist.

=================================  ========  ==========
Input                              Failed    Exit code
=================================  ========  ==========
placed lane, lane 02               0 of 46   0
damaged DEF and layer setting      11 of 46  1
missing DEF                        (none)    2
=================================  ========  ==========

Not checked: the tap rule, which the sign-off's early run judges instead.
