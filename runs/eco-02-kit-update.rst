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

Repair and routing
------------------

The threshold session swapped the 29 banned instances for their LVT twins (every one had a
twin that the kit allows) and tried the SL twin of each violating net's driver, which left 27
pins over a slew limit, so it wrote the reason and the full repair followed in a session of its
own::

    kit-eco: threshold swaps left: 27 pins over a slew or capacitance limit; the full repair follows

From the frozen database again, the full repair made the same 29 swaps, inserted 4 buffers in
the 6 nets over the slew limit at its 5% margin (the scan-enable net among them), and found
neither setup nor hold under its margins (5 ps and 7 ps; estimates +6.8 ps and +9.5 ps). With
the 4 new cells' nets, the 29 swapped cells' nets and 131 nets whose wires cover them, 252 nets
were listed, above the stage's 200, so every signal net was routed again on the repaired
guides (5,119 s at 22.8 GB, no violation left, every signal net with wires). The repair
sessions took 119 s and 145 s.

After
-----

The final database's fresh extraction with the updated rules
(build/grimma_tc_eco/6_final.figures.txt):

=======================================  ===================  ====================  ==============
figure                                   route-06, old kit    route-06, new kit     ECO
=======================================  ===================  ====================  ==============
banned instances                         --                   29                    0
worst setup slack, SS, func              +46.6 ps             +32.0 ps              +11.9 ps
worst hold slack, FF, func               +8.5 ps              +9.5 ps               +8.8 ps
worst hold slack, FF, shift              +8.5 ps              +12.2 ps              +12.8 ps
slew violations, SS and FF (each mode)   0 and 23             5 and 23              0 and 0
capacitance and fanout violations        0                    0                     0
cells added, swapped, resized, removed   --                   --                    4, 29, 0, 0
nets routed again                        --                   --                    all (252 listed)
=======================================  ===================  ====================  ==============

The worst setup path is the page report's ``candidate_index[2]`` to ``out_gen[0]`` through the
generation select, before and after. The repair session estimated +6.8 ps once the 29 LVT twins
were in, on the start's extraction; the fresh extraction of the rerouted database reads
+11.9 ps. Which of the swapped cells lie on that path was not traced.

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` ran the sign-off command on the ECO's final
database with the updated kit's Liberty and extraction rules::

    PASS  frozen       6 of 6 items passed, 413 s
    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        36 of 36 items passed, 444 s
    PASS  clocks       16 of 16 items passed, 1090 s
    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table found no change of ports, pins, pin order, outline, logic (sizes and
buffers only) or clock tree against route-06's final database. Its figures: 4 cells added,
29 resized, none moved or removed, and 20,187 nets whose wires differ, the count of a full
reroute. eco/check_banned.py found no banned instance among the 576,916 instances of the
final database. The project's checks: check_scan flushed all 12 chains, check_xprop passed, and
check_targets missed only the clock tree (397.7 ps mean insertion at SS, 69.8 ps spread), so
the make target ended with an error for that miss alone.

=========================================  ==================  ==================
sign-off figure                            route-06, old kit   ECO, new kit
=========================================  ==================  ==================
verdict                                    FAIL (electrical)   PASS
banned instances                           (29 under the new)  0
worst setup slack, SS                      +46.6 ps            +11.9 ps
worst hold slack, FF (both modes)          +8.5 ps             +8.8 ps
slew, capacitance and fanout               23 pins over        met
worst clock pin slew, TT                   54.7 ps             59.7 ps
port skew                                  41.0 ps             42.7 ps
static IR drop, VDD and VSS                1.92%, 1.75%        1.76%, 1.62%
power at the workload                      94.32 mW            94.39 mW
cells (final), cell area                   43,072, 6,394.5     43,076, 6,394.7
wire length                                560,113 um          560,019 um
DRC, LVS                                   clean               clean
run time (repair, routing)                 --                  264 s, 5,119 s
=========================================  ==================  ==================

Two figures are close to their limits: the worst clock pin's slew at TT is 59.7 ps against 60
under the heavier M1 to M4 capacitance, and setup keeps 11.9 ps. The IR drop reads lower on
the ECO than on the same power grid in route-06; the ECO's configuration names the technology
LEF under ``[platform]``, and whether the analysis then takes other layer resistances was not
checked. The run's figures were added to ``runs/signoff.csv`` under ``grimma_tc_eco``.

Hand-off views
--------------

``make handoff HANDOFF_DESIGNS=grimma_tc`` (after route-06's sign-off) and
``HANDOFF_DESIGNS=grimma_tc_eco`` (after this one) built both sets of views in the same
checkout. Each abstract has 912 signal pins, three VDD and three VSS straps on M9 and 27 M7
openings over 851 of the 2,579 tracks, and each read-back at SS and FF agreed within 2 ps on
its 12 arcs, with the pins in agreement. The early clock-to-output of ``bundle_data[0]`` is
15 ps under the model's one arc at SS, as the integration notes say.
