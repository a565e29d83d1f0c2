Routing at P = 4
================

The tree-built design was routed globally (``make groute``), judged there, and only then
routed in detail and finished (``make route final gds``). Signals use M2 to M7 and the
clock tree M4 to M7. Each stage takes seconds to a minute on 8 threads, so every fix below
was put in and the flow rerun from the stage that it changed.

Run 1
-----

Global routing ended without overflow (the first routes were 7,902 tracks short on 5,338
gcell edges, the third extra round cleared them), and timing was met with 97 ps to spare,
so detailed routing was started. It left 12 violations:

::

    violation type: Metal Spacing
        srcs: inst:u_sc_engine.u_path\[4\].u_bank\[1\].u_sram.u_macro inst:u_sc_engine.u_path\[5\].u_bank\[0\].u_sram.u_macro
        bbox = (69.3800, 2.1600) - (69.3900, 30.1600) on Layer M1

Each path unit's bank 1 stood 10 nm from the next unit's bank 0, since a bank of 8.36 um
takes a slot of 8.37 um. The macros' obstructions on M1 to M3 then break the spacing rule,
once for each layer at each of the four abutting pairs. The floorplan now keeps two sites
(0.108 um) between neighbouring path units.

Our clock slew check (``make check-clock-slew``) read 91.9 ps at the input of both root
buffers (``clkbuf_0_clk_dec/A``, ``clkbuf_0_clk_reg/A``) at SS in the functional mode,
over the 90 ps limit. The root was a BUFx24 with 2.27 fF of input, driven by the port's
BUFx2 driving cell, which already carries its 10 fF load. The root is now a BUFx4
(0.53 fF).

Hold at the fast corner read -16.2 ps at an SRAM data pin after extraction
(``u_path[3].u_bank[1]`` ``wdata_in[62]``), where global routing had promised +8 ps. Hold at
global routing now keeps 20 ps in hand. The final report also read hold with one
extraction for both corners, which the closing notes warn about, so each corner now reads
the SPEF for itself.

Run 2
-----

============================== ============== ==============
figure                         run 1          run 2
============================== ============== ==============
setup after tree, SS           +116.3 ps      +116.1 ps
hold after tree                +10.0 ps       +10.1 ps
setup at global route          +97.3 ps       +93.6 ps
hold at global route           +8.0 ps        +20.0 ps
overflow at global route       0              0
router violations              12             1
setup, extracted               +175.4 ps      +93.2 ps
hold, extracted                -16.2 ps       +10.4 ps
root buffer input slew, SS     91.9 ps        below 90 ps
detailed route time            43 s           about 45 s
============================== ============== ==============

The extracted figures of run 1 come from one extraction shared by both corners and are
too kind to setup; those of run 2 are read per corner. The one violation left in run 2 is a
corner spacing on M1 (``_050531_`` at 83.79, 83.26 um) that the router gave up on after ten
rounds. The whole sign-off was run on this layout (signoff_p4.rst).

Runs 3 and 4
------------

Run 3 took the fixes of the first sign-off (signoff_p4.rst): the reset bypass gate rebuilt
without its consensus term, the lockup latch kept clear of a synchroniser, scan enable
repair under case analysis, a hold repair in the shift mode at the end of global routing
(the bundle into ``clk_dec`` read -70 ps there before it and +20 ps after), and the wider
M8 and M9 straps. Run 4 added the register side's bypass gate and a second router call
where the first leaves violations. Setup after extraction fell from +93 to +63 and +48 ps
over these runs, with the added hold buffers and the wider straps, and is still met.
