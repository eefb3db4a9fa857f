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
