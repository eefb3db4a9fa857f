eco-01: kit-update ECO on route-05, first stages
=================================================

``make kit-eco`` in the clean checkout of route-05 (after ``git pull`` to commit bf5a6fc),
on route-05's final database. The run was stopped at the end of the session during the
routing of the changes, so this record gives the updated kit, the figures before any repair
and the repair's own estimates. No ECO database was finished and nothing was signed off.

Before the repair
-----------------

The frozen database timed under the updated kit (Liberty with 117 banned cells, M1 to M4
capacitance +10% in the layer RC and the extraction rules), extracted with the updated rules,
with the constraints unchanged (build/grimma_tc_eco/7_0_start.figures.txt):

=======================================  ===================  ====================
figure                                   route-05, old kit    route-05, new kit
=======================================  ===================  ====================
banned instances                         --                   10
worst setup slack, SS, func              +34.2 ps             +8.7 ps
worst hold slack, FF, func               +10.2 ps             +10.5 ps
worst hold slack, FF, shift              +10.2 ps             +12.3 ps
slew violations, FF, func and shift      0                    4
capacitance and fanout violations        0                    0
=======================================  ===================  ====================

The banned instances are all smallest drives left by timing repair: five
``BUFx2_ASAP7_75t_SL``, three ``OR4x1_ASAP7_75t_SL``, one ``AND2x2_ASAP7_75t_SL`` and one
``OA21x2_ASAP7_75t_SL``. The extra capacitance costs 25.5 ps of setup at SS, most of the
30 ps that the frozen design kept for the ECO. The old-kit column is sign-off's.

Repair
------

eco/eco.tcl swapped every banned instance for its LVT twin of the same footprint and then
repaired on the updated extraction (its log, build/grimma_tc_eco/7_1_eco.repair.txt)::

    ECO cells new                                 3
    ECO cells resized                             8
    ECO cells swapped                             9
    ECO nets to route again         1192
    ECO of them for covering wires   1158
    ECO worst setup slack ss (estimate)     33.3 ps
    ECO worst hold slack ff (estimate)     10.5 ps

The three new and eight resized cells need new wires. With the covering-wire rule of the
frozen eco stage, 1,158 more nets were listed, 1,192 in all. route-05's eco stage needed
about 50 minutes for each attempt at routing only 675 such nets, and neither attempt
finished. This routing step is where the ECO was stopped. Still to be run: routing the
changes, the final figures and GDS, the ECO's sign-off, and the check for banned instances
on its final database.

Threshold swaps first (trial on route-05's databases)
-----------------------------------------------------

The next session rewrote the repair of both eco stages (commits 7395b7f and 4ad5611,
flow/eco_repair.tcl): threshold swaps come first, since an L cell and its SL twin have the
same footprint and pins, and buffers or sizes only for what the swaps leave. The trial ran in
a development folder on route-05's databases; it is not a sign-off run.

The first version lost wires. On route-05's routed database the frozen eco stage swapped 7
cells and listed no net to route, yet 19 signal nets came out with no wires at all: the
resizer's parasitics and the end of the incremental global route route the nets of every
changed cell again, swapped cells included, and take their detailed wires off. Extraction
of that database read +42.4 ps of setup, with those nets counted as bare pins. The ECO on
route-05's final database lost 38 nets the same way, and a development sign-off run of it
failed LVS (38 of 45,103 nets open) before it was stopped. Since commit 4ad5611 the repair
session only lists the swaps when they are its only changes, and the routing step applies
them to the routed database in a session without the global router. That step now fails if
any signal net of two or more pins has no wires.

===========================================  ==================  ==================
figure                                       frozen eco stage    kit-update ECO
===========================================  ==================  ==================
start                                        route-05 5_route    route-05 6_final
threshold swaps (setup, slew, banned)        6, 1, --            2, 1, 10
new, resized, moved or removed cells         0                   0
nets routed again                            0                   0
nets without wires afterwards                0                   0
setup slack, SS, func (before, after)        -15.9, +36.9 ps     +8.7, +5.7 ps
hold slack, FF, func (before, after)         +7.0, +7.0 ps       +10.5, +10.5 ps
slew violations, FF (before, after)          7, 0                4, 0
===========================================  ==================  ==================

The kit-update ECO repairs setup to 5 ps only (its margin for the difference between its
extraction and sign-off's), so the two setup swaps serve the path that the four banned-cell
swaps slowed. Each slew violation sat on one net (a weak AND3x1 in the frozen stage, the
scan-enable buffer ``wire9449`` under the updated kit), and the SL twin of its driver cleared
it. The after-figures are fresh extractions of the written databases; they equal the repair
session's estimates.
