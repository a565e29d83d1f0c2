Runs
====

Each row is one run of the flow on the full design. Runs that decided something have a
record of their own beside this file. Timing is at the slow corner in the functional mode,
with ideal clocks until the clock tree is built, so the hold column is only indicative.
Routing has not been run yet, so overflow and DRC counts are open.

=================== ============ ========== ======== =========== ========== ===== ==========================
run                 stage        WNS (ps)   TNS (ps) hold (ps)   overflow   DRC   area (um2)
=================== ============ ========== ======== =========== ========== ===== ==========================
synth_p4            synthesis    met        0        not timed   not run    n/a   11,947 (cells and macros)
synth_p8            synthesis    met        0        not timed   not run    n/a   13,126 (cells and macros)
floorplan_overlap   floorplan    failed     failed   failed      not run    n/a   n/a
place_p8            placement    +116.4     0        -12.2       not run    n/a   10,044 cells, 4,916 macros
=================== ============ ========== ======== =========== ========== ===== ==========================

Records:

- synth_p.rst: synthesis at P = 8 and P = 4, and the choice of P
- floorplan_overlap.rst: macros of one path row overlapped
- place_p8.rst: first placement with scan, and the derived floorplan sizes

place_p8.png is the layout picture of the latest placement.
