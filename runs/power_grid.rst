Power model and grid
====================

The third whole sign-off (signoff_p4.rst) read 131.5 mW on the workload, 118.4 mW of it in the macros,
and a VSS drop just over the limit:

::

    pass total: 131.5 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 2.4586 % (at most 3), 17.2 mV at u_sc_engine.u_path[5].u_bank[1].u_sram.u_macro (96.682, 16.08)
    fail drop/VSS: 3.1126 % (at most 3), 21.8 mV at u_sc_engine.u_path[1].u_bank[0].u_sram.u_macro (73.3, 115.2)

Both SRAM views carried the kit's clock energy (1.345 pJ an edge on every clock pin), input
energy and 128.9 uW of leakage, and ``power.macro_mw`` added the specification's 1.2 and
1.0 mW on top. A 64x64 bank counted about 5.9 mW. The generated 64x64 view now carries no
internal or leakage power. The 256x32 is read from the kit's view with its power groups
and leakage taken out, which make writes into ``build/kit_views/`` from the same generator
and never commits. The flow keeps the kit's file for the 256x32. Power and drop are now
taken at SS, where the limit was set, instead of the sign-off's default TT.

The timing arcs are unchanged. Apart from the removed groups the new views equal the old
ones line for line, and a timing report of the base layout read the same with either set.
The layout did change, though. With the old views and 4 threads the flow gave the base
layout's timing exactly (+41.83 ps setup, +15.83 ps hold), and with the new views it gave
+57.42 and +13.58 ps. The first timing-driven repair inside global placement already sized
differently, and taking out only the 64x64's leakage line was enough to move it. So the
placement reads the Liberty power, and a change of power alone in a view moves the layout.

Grid
----

With the specification's macro figures each rail carries 55.7 mA at SS, and the old grid
gave 0.99% at worst (``build/so_ir_model_ss``, on the base layout). M7 is the only grid layer
that signals use, so two lighter M7 grids were built and judged:

=========================== ============= ============== ================ ===========================
M7 straps                   M7 resources  drop VDD, VSS  setup, hold (ps) runs in build/
=========================== ============= ============== ================ ===========================
0.544 um every 10.8 um      648,990       0.99%, 0.92%   +57.42, +13.58   flow/p4_view_only_ref
0.288 um every 10.8 um      682,658       1.02%, 1.03%   +58.38, +13.38   flow/trial_b, so_ir_trial_b
0.544 um every 21.6 um      695,062       1.12%, 1.23%   +44.70, +13.82   flow/p4, so_ir
=========================== ============= ============== ================ ===========================

Resources are the global router's M7 count. The drop of the first row was measured on the
base layout. The 0.288 um straps meet 0.288 um M6 straps, where the grid step took the
kit's wide power via with four bar cuts a crossing and warned that the cut pitch was too
small (PDN-9520). We took the 21.6 um pitch. It frees 7.1% of the M7 resources with square
cut arrays as before, and its 1.23% keeps 0.77 points to the 2% aim at SS. The first global
routes were not less crowded (5,746 tracks short on 3,940 gcell edges, against 5,687 on
3,769 with the old grid), so the freed M7 is headroom for later routing, not a cure for the
present crowding. The placement is the same as with the old grid, and the clock tree and
routing differ. The worst setup path moved from ``u_path[5].wreg[25]`` (+57.42 ps) to
``u_schedule.stage[0]`` (+44.70 ps).

Figures
-------

==================== ========================== ========================== ==========================
figure               before                     views fixed                M7 at 21.6 um
==================== ========================== ========================== ==========================
layout, corner       base, TT                   base, SS                   p4, SS
total power          131.5 mW                   35.2 mW                    35.1 mW
macro power          118.4 mW                   23.8 mW                    23.8 mW
current per rail     188 mA                     55.9 mA                    55.7 mA
VDD drop             2.46%, 17.2 mV             0.99%, 6.24 mV             1.12%, 7.08 mV
VDD worst at         ``u_path[5].u_bank[1]``    ``_092999_``               ``clkbuf_macro_5``
                     (96.7, 16.1)               (150.6, 27.8)              (80.9, 127.2)
VSS drop             3.11%, 21.8 mV             0.92%, 5.81 mV             1.23%, 7.75 mV
VSS worst at         ``u_path[1].u_bank[0]``    ``clkbuf_macro_15``        ``clkbuf_macro_5``
                     (73.3, 115.2)              (118.4, 28.1)              (80.9, 126.9)
worst bank, VSS      3.11%                      0.82%                      1.06%
                     ``u_path[1].u_bank[0]``    ``u_path[1].u_bank[0]``    ``u_path[3].u_bank[0]``
flow setup, hold     +41.83, +15.83 ps          +57.42, +13.58 ps          +44.70, +13.82 ps
sign-off folder      build/so_ir_before         build/so_ir_model_ss       build/so_ir
==================== ========================== ========================== ==========================

Every drop figure came from ``signoff run signoff/asity_pdec.toml --only ir,power --out
FOLDER -j 4``. The first column ran at a9ca7d2 on its layout, the second with the new views
and ``corner = "SS"`` on the same layout, the third on the layout of ``make gds THREADS=4``
with the M7 straps at 21.6 um. The views-fixed column's flow timing is that of the rerun
with the new views and the old grid. Current per rail is the total power over the corner's
supply. The worst banks were read from the solver's voltage files (``ir/VSS.voltage.csv``).
The 23.8 mW of macro power holds the specification's 23.6 mW and 0.2 mW of switching on
the nets that the macros drive. At TT on the base layout the new views gave 36.9 mW and
0.94% and 0.87% (``build/so_ir_model_tt``).

The worst cells are now the buffers that drive the SRAM clock pins at the ends of the pin
channels. The four banks with two M5 straps instead of three (bank 0 of paths 1, 3, 5 and
7) read 6.05 mV on VSS on average, against 4.70 mV for the other twelve, and one of them is
the worst bank. The grid, macros and routing checks passed on the new layout
(``--only grid,macros,routing --out build/so_grid``). Slack and electrical on it
(``--only slack,electrical --out build/so_slack``) gave +62.6 ps setup and +14.1 ps hold,
against +58.4 and +15.9 ps at the clean checkout (signoff_p4.rst), and no scan-enable pin
over the slew limit. That slew has changed from layout to layout before, so this says
nothing about the next layout.

Left open:

- The pending rows for ``ir:drop/VSS`` and ``electrical:slew/*/SS`` no longer apply on this
  layout, and the sign-off says so.
- ``runs/signoff.csv`` still records 131.49 mW, so the record check will fail until it is
  renewed with ``--record``.
- The third M5 strap of those four banks was not put back.
- The ECO revision was not rebuilt on the new grid, and DRC, LVS and the whole sign-off were
  not run on it.
