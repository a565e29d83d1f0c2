ECO route keeping held nets' rules
==================================

Release 1.6's ECO revision had one place where a new wire ran beside a held net closer than
the net's own rule: ``load_slew27059`` on the next M4 track beside the clock root net
``clknet_0__008594_``, 4.43 um at 24 nm, where CTS_NDR_0 asks for 48 nm. The router keeps the
rule on the nets that it routes, and its log even counts this place, but it does not move wiring
that is fixed. The double spacing that release 1.6 gave new nets beside slowed victims
(eco_spaced) cannot help here, because the rule that matters sits on the held net.

The route step (eco/held_route.tcl) now ends with a spacing pass. It counts the places beside
held ruled wires, removes the routed nets there and routes them again with every other net held
and a strip of obstruction on the track on each side of every ruled wire. The first trial took
the router's own report of that route as the verdict. The router marked two line ends near a
strip (end-of-line and corner spacing on M4), which released 50 neighbours within 0.5 um in a
second round, five clock nets with the rule among them, so that their strips were gone. The
round's verdict is now the check with the strips removed, which was clean, and nets with a rule
are no longer released for lying near a violation. The pass then routed ``load_slew27059``
again, two tracks below the root's wire, and released nothing::

    Ruled spacing pass 1: 1 places beside held ruled wires
    Route round 1 of spacing pass 1: 1 changed and 0 released nets routed, 73149 held, 140 keepouts
    Ruled spacing pass 2: 0 places beside held ruled wires
    Routed 1266 changed nets and 85 released neighbours

The ECO's later respacing of the 20 nets beside slowed victims routes them again from a slightly
different start, so 19 of them came out with other wires than in release 1.6 (``net21657`` came
out as before). Against release 1.6, 20 nets changed, all on the routed lists.

``make eco-check-ndr`` counts the places from the final DEF. We also ran the script without the
lists, which counts every net against every ruled wire:

=========================================== ============= =============
places closer than the rule                 release 1.6   now
=========================================== ============= =============
ECO revision, routed beside held            1 (4.43 um)   0
speed grade, routed beside held             1 (4.43 um)   0
base, every net                             0             0
compact derivative (shipped DEF), every net 0             0 (with spares)
=========================================== ============= =============

So the full router keeps the rule in the base and the compact. The ECO's 20 eco_spaced nets
keep their rule on every ruled wire as well. Counted with their taper wires and vias, which
follow the default rule, they have 85 places in the new ECO revision, which is likely what
release 1.6's figure of 103 places took in. ``make eco-check-ndr-fails`` and
``make grade-check-ndr-fails`` reject the copy with the added M4 wire, 3.120 um at 0.024 um.

The base's pin repair ran again with the new step (4 threads) and wrote its final DEF byte for
byte as before. The ECO revision repeats exactly at 4 threads, as three runs from the same base
showed.

=================================== ====================== ======================
figure                              release 1.6            now
=================================== ====================== ======================
nets rewired against the base       1,301                  1,301
untouched nets that moved           0                      0
nets routed by the spacing pass     none                   1
cells added, resized, moved         627, 6, 1              627, 6, 1
unrouted nets over 1% capacitance   5,879                  5,886
``clknet_0__008594_`` capacitance   over 1% above base     3.758 fF, +0.3%
ECO stage run time, 4 threads       84 s                   93 s
grade swaps, given back             217, 140               216, 141
=================================== ====================== ======================

Sign-off of the ECO revision (``signoff run signoff/asity_pdec_eco.toml``, SIGNOFF PASS, 30
passed), in ps. The setup rows of the new layout are the sign-off's figures by mode and corner
from the release run of the clean checkout, which rebuilt both layouts byte for byte; of
release 1.6 only the SS figure of these two rows is given, since its record took the TT and FF
figures in another way:

================================ ======================= =======================
figure                           release 1.6             now
================================ ======================= =======================
setup func SS TT FF              +103.4 (SS)             +103.5 +253.4 +316.5
setup atspeed SS TT FF           +103.4 (SS)             +103.5 +290.8 +366.1
setup capture SS TT FF           +494.0 +682.4 +785.9    +494.0 +682.4 +785.9
setup shift SS TT FF             +4,622.7 +4,646.9       +4,622.7 +4,646.9
                                 +4,660.4                +4,660.4
hold, every mode, SS TT FF       +21.7 +14.2 +9.4        +22.2 +14.5 +9.7
data transition SS TT FF         110.6 76.3 65.6         110.6 76.3 65.6
IR drop VDD / VSS at SS          1.13% / 1.24%           1.13% / 1.24%
power at SS                      34.99 mW                34.99 mW
nets rerouted (frozen check)     1,301                   1,301
================================ ======================= =======================

The speed grade's script ran unchanged on the new ECO revision and swapped 216 cells to SLVT in
place (217 before), with 141 swaps given back by recovery. Its frozen check against the ECO
revision counted 216 cells resized and 0 nets rerouted. Sign-off at 1 GHz
(``signoff run signoff/asity_pdec_1g.toml``, SIGNOFF PASS, 30 passed), in ps:

================================ ======================= =======================
figure                           release 1.6             now
================================ ======================= =======================
setup func SS TT FF              +31.6 (SS)              +31.7 +147.1 +208.6
setup atspeed SS TT FF           +31.6 (SS)              +31.7 +190.7 +255.1
setup capture SS TT FF           +383.0 +571.4 +674.9    +383.0 +571.4 +674.9
setup shift SS TT FF             +4,622.7 +4,646.9       +4,622.7 +4,646.9
                                 +4,660.4                +4,660.4
hold, every mode, SS TT FF       +21.7 +14.2 +9.4        +22.2 +14.5 +9.7
data transition SS               110.6                   110.6
IR drop VDD / VSS at SS          1.25% / 1.37%           1.25% / 1.37%
================================ ======================= =======================

Our own checks of both revisions passed (``make eco-checks grade-checks``), with the clock-pin
slew at 85.83 / 60.34 / 58.34 ps at SS / TT / FF and the test-mode figures of release 1.6, and
every failing case was rejected (``make eco-checks-fails grade-checks-fails``).

What was not done: the check compares a ruled net's wires only, not its via pads, and it reads
the held nets' rule but not the rule of a released net with one. The release 1.6 ECO DEF was
overwritten by the rebuild, so its column comes from the run record (runs/eco_held_p4.rst) and
from our check run on it before the rebuild. Its extraction of ``clknet_0__008594_`` was not
kept. The sign-off runs above were on the working build at 3 and 6 jobs; the release run of
the clean checkout is in the README.

