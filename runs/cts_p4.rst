Clock tree at P = 4
===================

The tree is built on the placed P = 4 netlist (``make cts``) with BUFx12f and BUFx16f
buffers, M5 wire estimates, a 65 ps slew aim and a 40 ps skew bound. The 38 clock pins of
the 20 SRAMs are taken off ``clk_dec`` before the tree is built, because the tree builder
would otherwise give the macros a tree of their own. This record covers how they were put
back.

First try: macro pins on the nearest leaf
-----------------------------------------

Each macro clock pin was connected to the leaf net of the nearest ungated buffer. A leaf
then drove up to four 25 fF macro pins beside its 24 flops, and the macros were clocked
almost half a period late:

::

    Clock clk_dec
     750.98 source latency u_sc_engine.u_path[6].u_bank[0].u_sram.u_macro/rclk ^
    -273.54 target latency u_sc_engine.u_path[6].source_q[30]$_DFFE_PP_/CLK ^

    [INFO RSZ-0046] Found 1711 endpoints with hold violations.
        0 | ... | -428.650 | -234534.933 | u_sc_engine.u_path\[6\].u_bank\[0\].u_sram.u_macro/wdata_in[41]
    final | ... | -299.189 |  -66490.423 | u_sc_engine.u_path\[7\].u_bank\[1\].u_sram.u_macro/wdata_in[24]
    [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 110.774 to 9.498.

Hold repair stopped at its buffer limit and gave away 100 ps of setup.

Fix: a clock buffer for each macro
----------------------------------

flow/cts.tcl now gives each macro a BUFx12f of its own beside its clock pins. The buffer
is fed from the net that feeds the nearest leaf buffer of the ungated tree, so the macro
sits at the same depth as the flops around it and never behind the engine's clock gate.

======================================= ================= =================
figure (SS, func, placement parasitics) leaf hang         own buffer
======================================= ================= =================
worst hold before repair                -428.7 ps         -78.9 ps
hold buffers                            13,305            7,458
area added by hold repair               9.6%              4.8%
worst hold after repair                 -299.2 ps         +10.0 ps
worst setup after repair                +9.5 ps           +116.3 ps
======================================= ================= =================

The remaining 79 ps before repair are the macros' own hold requirement at their data pins
(typical view, 10% derate), which the repair then pads. Most of the 7,458 buffers sit on
scan paths between neighbouring flops (``SI`` pins), which need them in the shift mode as
well.

The tree itself: ``clk_dec`` has 7,300 sinks, 344 buffers, 8 levels, 256 to 267 ps of
insertion and 35 ps of slew at the registers by the builder's estimate. ``clk_reg`` has 78
sinks, 8 buffers and 106 ps of insertion. The engine's clock gate is reached 197 ps before
the last register (CTS-0927), which leaves that time for the gated branch below it.
