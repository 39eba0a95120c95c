Runs
====

One row for each run that decided something. Figures at placement use ideal clocks and estimated
wires at SS with 5% derates and the specification's uncertainty; overflow and DRC are not measured
before routing. Each run has its own record beside this table.

=========  ==========================================  ==========  ==========  ==========  ============  ========  ==========  =================
Run        What                                        Stage       WNS (ps)    TNS (ps)    Hold (ps)     Overflow  DRC         Area (um2)
=========  ==========================================  ==========  ==========  ==========  ============  ========  ==========  =================
lane-01    first placement                             placed      -63.7       -8138       +15.7         n/a       n/a         12,396
lane-02    M6 tracks in step, repair may remap logic   placed      +20.3       0           +14.6         n/a       n/a         12,711
lane-03    floorplan check on a damaged DEF            check       n/a         n/a         n/a           n/a       n/a         n/a
top-01     mirrored lanes and pin tracks               floorplan   n/a         n/a         n/a           n/a       n/a         n/a
top-02     top logic placed in the spine               placed      +18.7       0           +12.6         n/a       n/a         1,677 (cells)
top-03     constraints against the early check         early       n/a         n/a         n/a           n/a       n/a         n/a
top-04     clock column over the lanes' clock pins     floorplan   n/a         n/a         n/a           n/a       n/a         n/a
=========  ==========================================  ==========  ==========  ==========  ============  ========  ==========  =================

The rows above were made before the RTL was committed, on earlier versions of the lane RTL (71,312
synthesized cells at ``TEST_PATTERNS`` = 32). The lane's RTL at its first commit synthesizes larger
(about 80,800 cells in a trial synthesis), so these figures are superseded by the next runs of the
flow on the committed RTL.
