Macro overlap in the path rows
==============================

The first floorplan of the full netlist stopped while placing the north path row:

::

    [ERROR MPL-0041] Couldn't place u_sc_engine.u_path\[3\].u_bank\[0\].u_sram.u_macro.
    Found overlap with other macros: u_sc_engine.u_path\[2\].u_bank\[1\].u_sram.u_macro.

Cause
-----

Each bank's position was rounded down to the site grid (0.054 um) on its own. The bank is
8.36 um wide, which is 154.8 sites, so two banks placed back to back could land up to one
site apart in the wrong direction. Path 2's bank 1 ended at 143.306 um and path 3's bank 0
was asked to start below that.

Fix
---

flow/floorplan.tcl now rounds the bank width, the pin channel and the clock gap up to whole
sites (8.370, 15.012 and 6.048 um) and starts the row on a site. Every bank then lands on a
site and neighbours keep at least 10 nm between them.

============================ ================= =================
figure                       before            after
============================ ================= =================
macros placed                6 of 20           20 of 20
path unit width              31.72 um          31.752 um
macro row width              132.88 um         133.056 um
============================ ================= =================

The floorplan check (``make check-floorplan``) also holds macros apart, so a return of this
fault fails there.
