eco-02: kit-update ECO on route-06
==================================

``make kit-eco`` in route-06's clean checkout (commit 0b3d515), started by hand once route-06's
final database was written, beside route-06's sign-off (``ECO_THREADS=4``), then
``make eco-signoff SIGNOFF_FLAGS=--record``. The start is route-06's final database, which is
not signed off (runs/route-06-release.rst): its one scan-enable net over the slew limit at FF
comes into the ECO with it.

Before the repair
-----------------

The frozen database timed under the updated kit (Liberty with 117 banned cells, M1 to M4
capacitance +10% in the layer RC and the extraction rules), extracted with the updated rules,
with the constraints unchanged (build/grimma_tc_eco/7_0_start.figures.txt). The old-kit column
is route-06's sign-off.

=======================================  ===================  ====================
figure                                   route-06, old kit    route-06, new kit
=======================================  ===================  ====================
banned instances                         --                   29
worst setup slack, SS, func              +46.6 ps             +32.0 ps
worst hold slack, FF, func               +8.5 ps              +9.5 ps
worst hold slack, FF, shift              +8.5 ps              +12.2 ps
slew violations, SS (each mode)          0                    5
slew violations, FF (each mode)          23                   23
capacitance and fanout violations        0                    0
=======================================  ===================  ====================

The extra capacitance costs 14.6 ps of setup at SS here (25.5 ps on route-05's database).
The slew misses are the scan-enable net of route-06 (342.7 ps at FF under the new kit).
