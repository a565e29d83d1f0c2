Closing the base revision
=========================

The last clean-checkout sign-off before this record (00f45e4) ended SIGNOFF OPEN on two
items, 7 scan-enable pins at 193 ps against the 180 ps data transition and 3.11% of drop on
VSS. Reading what had landed found six more faults or gaps. This record follows each class
from its cause to the run that closed it. The closing layout is that of commit 9ba33b1
(``make gds THREADS=8``), and its whole sign-off, ``signoff run signoff/asity_pdec.toml
--record``, ended::

    SIGNOFF PASS asity_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9041.7 wire_length_um=6.8055e+05 power_mw=34.964 setup_slack_ns=0.10194
    hold_slack_ns=0.014807 ...

Clean checkout
--------------

``make signoff`` ran on a fresh clone of commit 269c06f with an empty build folder and an
empty HOME. It rebuilt the base to GDS, ran its own checks (scan shift, four-state, clock
slew, SLVT share, utilisation, integration tables, hand-off views, all passed) and its whole
sign-off, then built the ECO revision from the base's final database, ran the ECO's own
checks (change count, hold-buffer share, clock slew, both proofs, scan shift, four-state, all
passed) and its whole sign-off, in about 38 minutes::

    SIGNOFF PASS asity_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asity_pdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared the figures with runs/signoff.csv and passed, so the clean build
repeated the working tree's layouts. In the same clone's build, ``signoff run --release`` passed on both
configurations (29 and 30 passed), which is release 1.0. ``make signoff`` on a fresh clone of the release commit a83a06d
gave both verdicts again, with every own check passing. Commit 269c06f is the base revision (doc/plan.rst, Base
revision).

Classes
-------

- Macro power. The generated 64x64 view carried 1.345 pJ of clock-pin energy an edge, and the
  sign-off added the specification's 1.2 mW on top, so each bank counted about 5.9 mW. The
  views now carry no power, and the plan derives the grid from the real current
  (power_grid.rst). M7 straps went from 10.8 to 21.6 um.
- Scan-enable slew. The layout tool gives no slew on a net held by case analysis, so every
  repair of the tree stopped short. The tree is now built by location after the last hold
  repair and left alone (scan_enable.rst).
- Hold buffers. 12,374 hold buffers took 10.97% of the cell area, over the ECO revision's 10%
  before it adds any. Two thirds sat on SRAM write-data pins, seven small buffers a pin for the
  macros' 50 ps hold. Hold repair now uses the kit's delay cells HB1 to HB3, which give about
  three times a buffer's delay for each um2 (breakdown_p4.rst).
- Clock slew. The own clock slew check timed the clock pins without their wires: the timer
  sees an extraction only once it is written and read back, so its 79.6 ps was pin load
  alone. Read back, the layout of a9ca7d2 gave 95.3 ps at the inputs of the south path banks'
  clock buffers, which hung on a leaf net up to 124 um away. Relays now split that wire into
  spans of at most 40 um.
- Delay cells elsewhere. Freed for the whole flow, the delay cells also became 120 port
  buffers and 500 repair buffers, and three layouts in a row kept one corner spacing fault on
  M1 at an HB4xp67 input pin, whose shape lies 18 nm from the cell edge. A site of padding
  beside it did not help, since the fault is at the pin itself. Hold repair now frees HB1 to
  HB3 for its own call only.
- Outline. The die and core are fixed numbers, and the floorplan stops on a netlist that moves
  the starting utilisation more than half a point off 46% (``make check-outline-fails``).

Before and after
----------------

The first column is the sign-off of the clean checkout of 00f45e4 unless a row says
otherwise, the second that of the closing layout.

========================================= ======================== ========================
figure                                    before                   after
========================================= ======================== ========================
data pins over 180 ps, any corner, mode   7 at SS (worst 192.7 ps) 0 (worst 160.2 ps, SS)
worst scan-enable pin, SS                 192.7 ps                 under 120 ps
static drop VSS / VDD                     3.11% / 2.46% (TT)       1.24% / 1.13% (SS)
power on the workload                     131.5 mW (TT)            35.0 mW (SS)
of which SRAM macros                      118.4 mW                 23.8 mW (power_grid.rst)
worst clock pin, SS, wires read back      95.3 ps (a9ca7d2)        85.8 ps
hold buffers, cells / um2 / share         12,374 / 1,038 / 10.97%  9,525 / 652 / 7.21%
routed cells, without fill and taps       74,504                   70,580
cell area (LEF sizes)                     9,461 um2 (a9ca7d2)      9,042 um2
router faults after detailed routing      0                        0 (1 with HB4xp67)
setup, func SS                            +58.4 ps                 +101.9 ps
hold, worst (FF)                          +15.9 ps                 +14.8 ps
========================================= ======================== ========================

No scan-enable pin is among the ECO measurement's pins over 120 ps (below), which reads the
closing layout with the case analysis taken off ``scan_en``. The flow's report of the tree
gives 95.0 ps at the leaves on global-route estimates, and scan_enable.rst read 63.6 ps after
extraction on the a9ca7d2 layout, whose tree the same script built. The sign-off's electrical check, which reads every pin, passed in
both modes at SS, TT and FF with its worst at ``rebuffer6175/Y``.

Worst paths
-----------

``make worst-paths`` times the final layout one corner a session on the flow's own SPEF
(the sign-off extracts for itself, so its figures differ by a few ps). Five worst setup and
hold paths of each mode at each corner, by start and end unit:

===== ====== ===== ======== ======= =========================== ============================================== ====================== =================================================
mode  corner check slack ps group   start unit                  startpoint                                     end unit               endpoint
===== ====== ===== ======== ======= =========================== ============================================== ====================== =================================================
func  ss     setup 88.8     clk_dec u_sc_engine.u_pointer_table u_sc_engine.u_pointer_table.select[51]$_DFF_P_ u_sc_engine.u_path[6]  u_sc_engine.u_path[6].wreg[75]$_DFFE_PP_
func  ss     setup 90.3     clk_dec u_sc_engine.u_pointer_table u_sc_engine.u_pointer_table.select[51]$_DFF_P_ u_sc_engine.u_path[6]  u_sc_engine.u_path[6].wreg[43]$_DFFE_PP_
func  ss     setup 90.7     clk_dec u_sc_engine.u_pointer_table u_sc_engine.u_pointer_table.select[51]$_DFF_P_ u_sc_engine.u_path[6]  u_sc_engine.u_path[6].wreg[86]$_DFFE_PP_
func  ss     setup 93.7     clk_dec u_sc_engine.u_pointer_table u_sc_engine.u_pointer_table.select[41]$_DFF_P_ u_sc_engine.u_path[5]  u_sc_engine.u_path[5].wreg[47]$_DFFE_PP_
func  ss     setup 96.5     clk_dec u_sc_engine.u_pointer_table u_sc_engine.u_pointer_table.select[51]$_DFF_P_ u_sc_engine.u_path[6]  u_sc_engine.u_path[6].source_q[70]$_DFFE_PP_
func  ss     hold  25.8     clk_dec u_frozen_set                u_frozen_set.query_bounds[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[7]$_DFFE_PP_
func  ss     hold  26.5     clk_dec u_frozen_set                u_frozen_set.query_limits[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[3]$_DFFE_PP_
func  ss     hold  28.5     clk_dec u_retry_ctrl                u_retry_ctrl.waiting_n[3]$_DFFE_PP_            u_sc_engine.u_schedule u_sc_engine.u_schedule.count[5]$_DFFE_PP_
func  ss     hold  28.9     clk_dec u_retry_ctrl                u_retry_ctrl.pair[18]$_DFF_P_                  u_list_unit            u_list_unit.slot_syndrome[49]$_DFFE_PP_
func  ss     hold  29.3     clk_dec u_retry_ctrl                u_retry_ctrl.waiting_e[4]$_DFFE_PP_            u_sc_engine.u_path[1]  u_sc_engine.u_path[1].wreg[54]$_DFFE_PP_
func  ff     setup 314.4    clk_dec u_reset_sync_dec            u_reset_sync_dec.stage2$_DFF_PN0_              port res_valid         res_valid
func  ff     setup 317.5    clk_dec u_reset_sync_dec            u_reset_sync_dec.stage2$_DFF_PN0_              port llr_ready         llr_ready
func  ff     setup 356.7    clk_dec u_sc_engine.u_path[5]       u_sc_engine.u_path[5].source_q[115]$_DFFE_PP_  port scan_out[4]       scan_out[4]
func  ff     setup 358.3    clk_dec port llr_valid              llr_valid                                      u_rate_recovery        u_rate_recovery.beat_data[38]$_DFFE_PP_
func  ff     setup 358.6    clk_dec port llr_valid              llr_valid                                      u_rate_recovery        u_rate_recovery.beat_data[43]$_DFFE_PP_
func  ff     hold  15.0     clk_dec u_rate_recovery             u_rate_recovery.b_data[4]$_DFF_P_              u_sc_engine.u_path[4]  u_sc_engine.u_path[4].llr_flops[56]$_DFFE_PP_
func  ff     hold  15.0     clk_dec u_retry_ctrl                u_retry_ctrl.best_pair[6]$_DFFE_PP_            u_list_unit            u_list_unit.slot_syndrome[69]$_DFFE_PP_
func  ff     hold  15.2     clk_dec u_frozen_set                u_frozen_set.query_bounds[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[7]$_DFFE_PP_
func  ff     hold  15.6     clk_dec u_frozen_set                u_frozen_set.query_limits[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[3]$_DFFE_PP_
func  ff     hold  16.0     clk_dec u_retry_ctrl                u_retry_ctrl.dec_e[8]$_DFFE_PP_                u_sc_engine.u_path[1]  u_sc_engine.u_path[1].wreg[26]$_DFFE_PP_
shift ss     setup 4616.6   clk_reg u_cfg_cdc                   u_cfg_cdc.hold_threshold[4]$_DFFE_PP_          scan_lockup            scan_lockup
shift ss     setup 4678.6   clk_dec scan_lockup                 scan_lockup                                    u_sc_engine.u_path[4]  u_sc_engine.u_path[4].acc[23]$_DFFE_PP_
shift ss     setup 5267.8   clk_dec port rst_dec_n              rst_dec_n                                      port res_valid         res_valid
shift ss     setup 5270.4   clk_dec port rst_dec_n              rst_dec_n                                      port llr_ready         llr_ready
shift ss     setup 5441.5   clk_reg port rst_reg_n              rst_reg_n                                      port reg_ack           reg_ack
shift ss     hold  25.8     clk_dec u_frozen_set                u_frozen_set.query_bounds[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[7]$_DFFE_PP_
shift ss     hold  26.5     clk_dec u_frozen_set                u_frozen_set.query_limits[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[3]$_DFFE_PP_
shift ss     hold  28.5     clk_dec u_retry_ctrl                u_retry_ctrl.waiting_n[3]$_DFFE_PP_            u_sc_engine.u_schedule u_sc_engine.u_schedule.count[5]$_DFFE_PP_
shift ss     hold  28.9     clk_dec u_retry_ctrl                u_retry_ctrl.pair[18]$_DFF_P_                  u_list_unit            u_list_unit.slot_syndrome[49]$_DFFE_PP_
shift ss     hold  29.3     clk_dec u_retry_ctrl                u_retry_ctrl.waiting_e[4]$_DFFE_PP_            u_sc_engine.u_path[1]  u_sc_engine.u_path[1].wreg[54]$_DFFE_PP_
shift ff     setup 4657.6   clk_reg u_cfg_cdc                   u_cfg_cdc.hold_threshold[4]$_DFFE_PP_          scan_lockup            scan_lockup
shift ff     setup 4700.0   clk_dec scan_lockup                 scan_lockup                                    u_sc_engine.u_path[4]  u_sc_engine.u_path[4].acc[23]$_DFFE_PP_
shift ff     setup 5475.0   clk_dec port rst_dec_n              rst_dec_n                                      port res_valid         res_valid
shift ff     setup 5478.5   clk_dec port rst_dec_n              rst_dec_n                                      port llr_ready         llr_ready
shift ff     setup 5567.2   clk_reg port rst_reg_n              rst_reg_n                                      port reg_ack           reg_ack
shift ff     hold  15.0     clk_dec u_rate_recovery             u_rate_recovery.b_data[4]$_DFF_P_              u_sc_engine.u_path[4]  u_sc_engine.u_path[4].llr_flops[56]$_DFFE_PP_
shift ff     hold  15.0     clk_dec u_retry_ctrl                u_retry_ctrl.best_pair[6]$_DFFE_PP_            u_list_unit            u_list_unit.slot_syndrome[69]$_DFFE_PP_
shift ff     hold  15.2     clk_dec u_frozen_set                u_frozen_set.query_bounds[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[7]$_DFFE_PP_
shift ff     hold  15.6     clk_dec u_frozen_set                u_frozen_set.query_limits[0]$_DFF_P_           u_sc_engine.u_schedule u_sc_engine.u_schedule.fs_query_leaf[3]$_DFFE_PP_
shift ff     hold  16.0     clk_dec u_retry_ctrl                u_retry_ctrl.dec_e[8]$_DFFE_PP_                u_sc_engine.u_path[1]  u_sc_engine.u_path[1].wreg[26]$_DFFE_PP_
===== ====== ===== ======== ======= =========================== ============================================== ====================== =================================================

The table is written by scripts/worst_paths.py. Setup at FF and in the shift mode, whose
clocks are 10 ns, is listed for completeness. The tightest setup paths run from the pointer
table's selects into the path units' write registers, and the closest hold ends are scan
inputs and control flops near their drivers.

Room for the ECO
----------------

``make eco-measure`` (eco/measure.tcl) times the closing layout under the ECO revision's
constraints, 10 ps of hold uncertainty and 120 ps of data transition:

- 279 data pins are over 120 ps at SS and none at FF, worst 162.5 ps. Most hang on delay
  cells and small inverters of hold and slew repair (weak drivers) and on scan flop outputs
  that also feed the next scan input (fixed drivers, since the ECO keeps every flop).
- No hold end is under 0 ps with 10 ps of uncertainty, that is under 5 ps with the base's 5 ps,
  in either mode at SS or FF. The worst is +10.0 ps at FF, so the ECO needs no hold buffer.
- The median free area within 5 um of a slow pin is 11.3 um2 for weak drivers and 48.1 um2 for
  scan flop outputs, so a resized cell or a buffer fits without moving its neighbours.
- Hold buffers are 7.21% of the cell area, 2.8 points under the ECO's limit.

The ECO run on this layout is in eco_p4.rst.

Pictures
--------

final_p4.png shows the routed closing layout with supply straps hidden, macros outlined,
cells coloured by unit and pins marked. congestion_p4.png is the routing congestion map of
the open layout tool's own global route of the closing layout's global-route DEF on the
flow's layers. It is not the flow's router's run, whose overflow after repair was 1 track on
1 gcell edge, so only its shape compares.

Unchecked
---------

- The sign-off's rtl check rests 5 of its 24,877 compare points on random cycles, all in the
  sorter's ranks.
- Power and drop rest on the specification's macro figures and on typical-only macro views.
- The DRC deck ran on 59 of the die's 294 windows, as the sign-off draws them.
