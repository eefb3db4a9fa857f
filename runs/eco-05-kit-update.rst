eco-05: the kit-update ECO on route-08
======================================

``make kit-eco`` on route-08's final database, with eco-04's method: the banned instances go
to their LVT twins, violating drivers to their SLVT twins, drivers are sized in place where the
filler allows, buffers and (new here) delay cells go into the filler sites nearest the loads
or endpoints that they serve, setup is repaired by threshold swaps, and only the changed nets
are routed, with every other wire held. The repair code is now one copy shared with the frozen
flow's eco stage (``eco/repair.tcl``). The constraints are unchanged. Run on this machine at
eight threads, in the build folder of route-08 in this work (not a clean checkout).

Repair and routing
------------------

Under the updated kit, route-08 has 11 banned instances (route-07 had 10; the eleventh is the
tie-low cell that route-08's eco stage swapped to its SLVT twin) and reads setup +10.4 ps at SS
and hold +8.2 ps at FF in func mode (``7_0_start.figures.txt``). The repair (``7_1_eco.log``,
185 s, 3.7 GB) swapped the 11 to their LVT twins, added one ``BUFx4f`` (``eco_buffer_112175``)
for 2 of the 9 loads of net ``_06142_`` (the same net as in eco-04), swapped one cell for
setup, and found no endpoint under its 7 ps of hold, so it added no delay cell::

    ECO cells new 1, resized 0, swapped 12, moved 0, removed 0, fillers_removed 5
    ECO nets to route 2
    ECO worst setup slack ss (estimate) 9.3 ps, worst hold slack ff (estimate) 8.2 ps

The routing step routed both nets with every other wire held in its first attempt (96 s in the
scratch session, 53 s in the splice, at most 4.7 GB), and the checker found no violation::

    ECO route nets routed              2
    ECO route nets as frozen       45791
    ECO route clock nets as frozen   907 of 907
    ECO route fillers added            2

The threshold round on the routed ECO (118 s) found nothing to do.

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the ``[frozen]`` items ports, pins, pin order, outline, logic, clock tree and placement at
0 changes each; check_banned found no banned instance, check_scan flushed the 12 chains and
check_xprop passed; check_targets missed only the listed clock targets (395.8 ps and 68.4 ps at
SS, 246.8 ps and 55.9 ps at FF).

Before and after
----------------

==============================================  =====================  =====================
figure                                          eco-04 (on route-07)   eco-05 (on route-08)
==============================================  =====================  =====================
banned instances before, after                  10, 0                  11, 0
setup, SS, func                                 +6.4 ps                +9.3 ps
hold, FF, func and shift                        +12.0, +12.0 ps        +8.2, +8.2 ps
hold, SS                                        --                     +27.0 ps
worst data slew, SS and FF                      313.1 ps at SS         315.8, 310.7 ps
cells added, moved; nets routed                 2, 0; 4                1, 0; 2
hold buffers (final)                            4,957                  1,998
final cells, cell area                          46,712, 6,765.8 um2    43,752, 6,463.5 um2
wire length                                     565,310 um             563,241 um
power at the workload (TT), leakage             94.49 mW, --           94.39 mW, 2.13 mW
clk insertion, spread at SS                     395.6, 70.5 ps         395.8, 68.4 ps
clk insertion, spread at FF                     246.6, 57.8 ps         246.8, 55.9 ps
IR drop, VDD and VSS                            1.77%, 1.63%           1.77%, 1.62%
DRC, LVS, routing                               clean                  clean
repair session; routing                         89 s; 2 attempts       185 s; 1 attempt
==============================================  =====================  =====================

eco-04's figures are its record's (on another machine; run times are not comparable). The worst
setup path at SS is the page report's generation select (``candidate_index[0]`` to
``out_gen[1]``), as in eco-04; the worst hold path at FF is route-08's input-port path
``fetch_gen[1]`` to ``u_lookup.request_gen[1]`` (+8.2 ps). The worst slew at SS is the input of
route-08's HB4 delay cell ``hold_eco_212171`` (315.8 ps), whose net the updated kit's higher
capacitance slows; it is within the limit, but not within route-08's 5% margin, which the ECO
does not keep (it repairs at the limit).

The two IR figures now stand on the same layer resistances (both configurations name their
rules and LEFs): route-08 1.76% and eco-05 1.77% on VDD.
