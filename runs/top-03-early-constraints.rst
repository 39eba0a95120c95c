Top constraints: sign-off's early check
=======================================

The top's constraints were run through the sign-off's early check on the placed DEF, with a trial
configuration that names the synthesised netlist, the placed DEF, the modes func and shift and the
lane's LEF and Liberty views.

Cause
-----

lock, placement, exceptions and constrained passed, and sdc failed::

    fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 29 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: haddr[0], haddr[10], haddr[11] and 25 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: sym0_data[0], sym0_data[100], sym0_data[101] and 641 more: no [[timing.port]] gives output_ns

The specification's port budgets hold for func only and name no scan port, so every delay on a scan
port, and every delay in shift, stood without a budget to be held to.

Fix
---

The configuration lists the scan ports at a fifth of their chain's period (``input_pct`` and
``output_pct`` of [0, 20]) in every mode, and the functional ports in shift with the same budgets as
in func. The constraints were not changed.

=====================  ==========  ==========
Check (placed DEF)     Before      After
=====================  ==========  ==========
sdc                    17 of 21    21 of 21
constrained            19 of 19    19 of 19
exceptions             3 of 3      3 of 3
placement              2 of 2      2 of 2
=====================  ==========  ==========

The same configuration passes on the synthesised netlist (placement not applicable). core_rst_n is
timed by its maximum delay alone, as the check notes. Slack, clocks, electrical and crossings are not
judged early and were not run.
