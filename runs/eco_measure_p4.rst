Base layout under the ECO rules
===============================

We timed the base's final layout (commit a9ca7d2, ``make gds THREADS=8``, build/flow/p4) under
the ECO revision's constraints, which differ from the base's only in a hold uncertainty of 10 ps
and a data transition limit of 120 ps. ``make eco-measure`` runs eco/measure.tcl for each
mode and corner in one session on results/final.odb, with results/final.spef, and writes the
lists and the summary to build/flow/p4/eco/measure/base.rpt. Free area is the row area that no cell but fill
takes, within 5 um of the pin in x and y (a square of 100 um2).

Slew
----

The sign-off's electrical check reads the nets that case analysis holds constant, such as the
scan enable tree, while the flow's timer leaves them without a slew. The measurement therefore
takes slew in a third mode, the functional constraints without case analysis. The other pins
read the same in every mode.

1,434 data pins on 216 nets are over 120 ps at SS, the worst at 193.6 ps
(``u_sc_engine.u_path[6].llr_flops[68]$_DFFE_PP_/SE``), and 13 at FF. No data pin is over
the base's 180 ps but the scan enable's.

============== ====== ====== ========== ==================
class          nets   pins   worst (ps) free area (um2)
============== ====== ====== ========== ==================
weak driver    77     292    162.7      45.9
fixed driver   71     417    155.6      60.9
long net       30     157    149.6      75.5
high fanout    38     568    193.6      73.1
============== ====== ====== ========== ==================

The classes are taken in this order:

- fixed driver: the driver is a flop (68 nets, all SDFHx1 outputs that feed logic and the next
  flop's scan input), an input port (3 nets) or a macro. Flops are frozen, so these nets get a
  buffer beside the driver.
- high fanout: more than 12 loads. 33 of the 38 nets belong to the scan enable tree (INVx4,
  BUFx4f and BUFx5 drivers with spans of 44 to 116 um). These get a second buffer for the far
  loads.
- long net: a bounding box over 50 um (half perimeter). These get a stronger driver, or a buffer
  where the strongest size is not enough.
- weak driver: the rest, most on INVx1 and BUFx2 drivers of earlier repairs. These are resized
  in place.

By driver, most pins hang on the scan enable's INVx4 (24 nets, 363 pins), SDFHx1 (68 nets,
411 pins), INVx1 (48 nets, 222 pins) and BUFx2 (39 nets, 224 pins). By span, 120 nets lie
between 25 and 50 um and 64 are longer. The free area is the median over the class's pins.
Around the BUFx4 drivers of long nets it is only 5.6 um2, so a larger cell there will move.

The sign-off agrees. ``signoff run signoff/asity_pdec_eco.toml -D eco=build/trial_base --only
electrical,slack --out build/so_eco_trial_base``, with build/trial_base holding the base's DEF
and the ECO's constraints, gave:

::

    FAIL  electrical   7 of 13 items passed, 283 s
            fail slew/func/SS: 1074 pins over; worst u_sc_engine.u_path[6].llr_flops[68]$_DFFE_PP_/SE
            0.1927 ns (at most 0.12)
            fail slew/func/TT: 44 pins over ...
            fail slew/func/FF: 13 pins over ...
    PASS  slack        45 of 45 items passed, 283 s
    figures: period_ns=1.111 setup_slack_ns=0.058419 hold_slack_ns=0.010899

The shift mode reads the same. So the electrical check judges the constraints' 120 ps, not only
the locked 180 ps, and no own slew check is needed. Of its 1,074 pins at SS, 1,071 are in our
list, and on those the flow's timer reads a median 3.4 ps more (10.3 ps less to 4.4 ps more).

Hold
----

No end is under 0 ps of hold slack with the 10 ps uncertainty, in either mode or corner, so no
end is under 5 ps with the base's 5 ps, and the classes by start unit, end unit and corner are
empty. The worst ends are scan inputs (``u_sc_engine.u_path[5].llr_flops[16]$_DFFE_PP_/SI``
at FF), which both modes time alike. The sign-off read +10.9 ps.

===== ====== ============ ================
mode  corner setup (ps)   worst hold (ps)
===== ====== ============ ================
func  SS     +41.83       +25.77
func  FF     +318.63      +10.83
shift SS     +4,615.63    +25.77
shift FF     +4,657.14    +10.83
===== ====== ============ ================

Hold buffers
------------

The base holds 12,374 cells that hold repair inserted (name prefix ``hold``, 7,712 BUFx2 and
4,662 BUFx4) and no delay cell. The hold-share script gives:

::

    FAIL hold-share: 12374 hold buffers, 1038.0 of 9460.9 um2 of cells, 10.97% (at most 10%)

The share covers the base's hold buffers too, so the base alone is over the ECO revision's 10%
before any fix, and the ECO must take out about 1,500 of them.

Not checked
-----------

The free area counts free sites only and says nothing of the routing room above them. The
measurement was run on the base as built at a9ca7d2, before the changes to its grid and scan
enable tree that are still to come.
