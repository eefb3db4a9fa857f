route-10: route-09's routed database through the eco stage again
================================================================

route-10 is route-09 (runs/route-09-repairs.rst) from its detailed routing on: the same RTL
(commit c6932db), constraints, floorplan, clock tree and routed database ``5_route.odb``, with
the eco stage, the final views and the GDS made again by ``make final`` at commit a872459,
eight threads. Only the eco stage's inputs changed, so make started there. The two changes of
a872459 are each at the cause of one of route-09's and eco-06's sign-off failures.

The routing markers
-------------------

route-09's sign-off found 4 markers on M3 at (131.59, 216.19) um between ``op_pc[9]``, which
the eco stage's routing step had routed again, and the held net ``_36250_``. The router's own
checker, run on route-09's ``5_3_eco.odb`` in a box of 4 um around that point, reports them
(``drt::check_drc -box``), with the sources written ``net:_36250_ net:op_pc\[9\]``: the name as
the database keeps it, with the brackets escaped. The splice step read the sources as a Tcl
list, which takes the backslashes out, so the routed net read as ``op_pc[9]``, which names no
net: the violation counted as neither one of a routed net nor one with a held net in the way,
and the step passed. The scratch step read its own report the same way.

a872459 reads a violation report in one place (``read_drc_report`` in ``eco/held.tcl``), which
splits the sources at white space and stops on a line of any other form. test-eco-checks reads
a case with escaped names, which must keep their backslashes, and a case with an unparsed line,
which must fail; the second fails, and the first, read as a Tcl list as before, loses the
backslashes.

The slew of ``net6996``
-----------------------

route-09's eco stage sized ``place6996`` from BUFx6f to BUFx10 (SLVT) in place, which cleared
``net6996`` on the wire as routed. A probe on ``5_route.odb`` and its extraction read the
driver's own pin at 119.5 ps and its far loads at up to 315.2 ps (``report_slews``, the larger
of its two figures), so the wire sets the loads' slew, and BUFx10, tried in the same probe, took
the first load in the net's list from 296.1 to 282.0 ps. The new footprint then had the net routed again by the held-route step, which
routed it on 122.95 um with 31.5 um of M2 and 202 vias, where the original route had 117.96
um with 15.6 um of M2 and 163 vias; its loads read 313.4 ps at FF after routing, over the stage's
target of 304 ps, and 326.9 ps under the updated kit in eco-06.

a872459 sizes a driver in place only where its own pin is over a limit; where only loads are,
the net gets a buffer for its far loads (``eco/repair.tcl``, with the plan's Timing closure
section).

The eco stage
-------------

The repair (``5_3_eco.log``, 183 s, 3.7 GB; lines shortened)::

    ECO before setup_ss           16.5 ps
    ECO before hold_ff             1.7 ps
    ECO electrical: 41 pins over a limit, 4 drivers swapped to their SLVT twins
    ECO size place6996   not sized: only loads of net6996 are over a limit, which the wire sets
    ECO buffer eco_buffer_112251  BUFx4f_ASAP7_75t_L  on net6996  6 of 28 loads, 0.40 um from their centre
    ECO buffer: tie net scan_out_tie_low_0 has a pin over its limit; tie nets are left as routed
    ECO hold ...  (the same eleven HB1 delay cells as route-09's)
    ECO threshold round setup_swaps 1, setup_ss 37.3 ps
    ECO cells new 12, resized 0, swapped 5, moved 0, fillers_removed 31; nets to route 24

The routing step took three attempts. Its checker now found violations with held nets in the
first two, ``_03056_``, ``net6709`` and ``_36250_`` (26 violations), then ``_03052_`` (3
violations); route-09's checker had named the same nets but ``_36250_``. The third attempt, with
those four shown as plain wires, routed clean by the checker::

    ECO route nets routed             27
    ECO route nets as frozen       46057
    ECO route clock nets as frozen   969 of 969
    ECO route fillers added            8

The scratch sessions took 308, 440 and 537 s at 6.3 GB at most, the last splice 185 s. The
full reroute did not run. The stage's figures on a fresh extraction: setup +36.8 ps at SS, hold
+5.9 ps (func) and +9.4 ps (shift) at FF, +22.6 ps at SS, no slew, capacitance or fanout
violation in either mode at either corner; 44,043 cells, 6,492.4 um2.

Sign-off
--------

``signoff run signoff/grimma_tc.toml --record`` at six threads, beside ``make kit-eco``, ended
with the routing check clean and failing on one item alone::

    FAIL  routing      7 of 8 items passed
            fail pending/*: nothing fails under the pending row grimma_tc:routing: remove the row
    SIGNOFF FAIL grimma_tc (not signed off): 27 passed; failed: routing; ...

With the rows for route-09's markers and eco-06's slew taken out of ``signoff/pending``, the
same command, again at six threads and beside the ECO's sign-off, ended::

    PASS  electrical   13 of 13 items passed
    PASS  routing      7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS grimma_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage 99.7% of lines and 99.1% of branches; mutants 30 of 30 over all modules and 19 of 20
in control logic (the survivor is the listed ``s4_hit`` reset). The worst slew is 300.0 ps at
SS (``_73844_/A1``) and 270.2 ps at FF (``_65896_/B``); route-09's worst at FF, 313.4 ps on
``net6996``, is gone. The project's own checks: check_floorplan passed on the placed database,
check_scan flushed the 12 chains (647 bits each), check_xprop passed, and check_targets missed
only the listed clock targets (403.0 ps and 74.9 ps at SS, 251.7 ps and 46.9 ps at FF, as in
route-09, whose tree this is).

``make handoff`` then built the views of route-10 and eco-07 and read them back::

    check_handoff: grimma_tc at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc at ff: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ff: 12 arcs within 2.0 ps, pins agree

and ``make handoff-check-case`` saw both checks fail on their bad cases (a setup arc moved by
50 ps, a VDD shape in an M7 channel).

Before and after
----------------

==============================================  ======================  ======================
figure                                          route-09                route-10
==============================================  ======================  ======================
sign-off                                        FAIL, routing (4)       PASS
eco stage: cells new, resized, swapped          11, 1, 4                12, 0, 5
eco stage: nets routed, attempts                27, 3                   27, 3
final cells, cell area                          44,042, 6,492.4 um2     44,043, 6,492.4 um2
setup, SS (func)                                +36.8 ps                +36.8 ps
hold, FF, func and shift                        +5.9, +5.9 ps           +5.9, +5.9 ps
hold, SS                                        +22.6 ps                +22.6 ps
worst data slew, SS and FF                      300.0, 313.4 ps         300.0, 270.2 ps
port skew, SS                                   25.8 ps                 25.8 ps
power at the workload (TT)                      94.39 mW                94.39 mW
wire length                                     567,505 um              567,509 um
clk insertion, spread at SS (check_targets)     403.0, 74.9 ps          403.0, 74.9 ps
IR drop, VDD and VSS (sign-off)                 1.77%, 1.62%            1.77%, 1.62%
DRC, LVS                                        clean                   clean
routing markers (sign-off)                      4 on M3                 0
==============================================  ======================  ======================

The worst setup path is the page report's generation select (``status_phase`` to
``out_gen[2]``), and the worst hold path at FF is ``u_fill.inst_data[22]`` to
``u_lookup.op_fields_held[37]`` (+5.9 ps), both as in route-09. That hold slack is under the 6
ps that the integration notes keep for flat timing, as in route-09, and is listed in the README.
