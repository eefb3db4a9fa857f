eco-07: the kit-update ECO on route-10
======================================

``make kit-eco`` on route-10's final database (runs/route-10-eco-stage.rst) with the code of
commit a872459, eight threads, beside route-10's first sign-off run in the same checkout. The
constraints are unchanged. Against eco-06 the one change that acts here is that the repair sizes
a driver in place only where its own pin is over a limit.

Repair and routing
------------------

Under the updated kit, route-10 has the 11 banned instances that route-09 had, and reads setup
+10.0 ps at SS and hold +6.7 ps at FF in func mode, with no slew, capacitance or fanout
violation in either mode at either corner (``7_0_start.figures.txt``; route-09 had 3 slew
violations at FF, on ``net6996``, whose far loads route-10 drives through a buffer)::

    banned AND3x1_ASAP7_75t_SL   1      banned SDFHx1_ASAP7_75t_SL   1
    banned AO32x1_ASAP7_75t_SL   2      banned SDFHx3_ASAP7_75t_SL   1
    banned BUFx2_ASAP7_75t_SL    4      banned TIELOx1_ASAP7_75t_SL  1
    banned OA21x2_ASAP7_75t_SL   1

The repair (``7_1_eco.log``, 189 s, 3.7 GB) swapped the 11 to their LVT twins, found no pin
over a limit, added two HB1 delay cells for hold (``u_lookup.op_fields_held[37]`` and
``u_lookup.op_install``) and swapped five cells for setup::

    ECO cells new 2, resized 0, swapped 16, moved 0, removed 0, fillers_removed 6
    ECO nets to route 4
    ECO pins over a limit (estimate) 0
    ECO worst setup slack ss (estimate) 8.6 ps, worst hold slack ff (estimate) 7.4 ps

compare_footprints found the 12 swapped families alike in LVT and SLVT. The routing step's
first attempt routed the 4 nets clean by the checker (scratch 157 s at 4.9 GB, splice 90 s)::

    ECO route nets routed              4
    ECO route nets as frozen       46082
    ECO route clock nets as frozen   969 of 969
    ECO route fillers added            3

The threshold round on the routed ECO read no pin over a limit, setup +8.7 ps at SS and hold
+7.1 ps at FF, and listed no swap. The final figures (``6_final.figures.txt``): 0 banned
instances, setup +8.7 ps at SS, hold +7.1 ps at FF in func mode and +9.6 ps in shift, no slew,
capacitance or fanout violation.

Sign-off
--------

``signoff run signoff/grimma_tc_eco.toml --record`` at eight threads (the run of ``make
eco-signoff``, started by hand beside the frozen design's), after ``signoff/pending`` had lost
its rows for the routing markers and the slew at FF, ended::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       7 of 7 items passed
    PASS  routing      7 of 7 items passed
    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run, started before those rows were taken out, was stopped once the frozen design's run
had shown that its rows no longer matched a failure. The ``[frozen]`` items ports, pins, pin
order, outline, logic, clock tree and placement read 0 changes each (cells added 2, removed 0,
resized 16, moved 0; nets routed again 4). The worst slew is 316.5 ps at SS, on a scan input
in ``u_fetch_queue``, and 281.7 ps at FF, on a load of ``net6996`` (326.9 ps in eco-06).

The ECO's own checks, run by hand as ``make eco-signoff`` runs them: check_banned found no
banned instance in the final database, check_scan flushed the 12 chains, check_xprop passed,
and check_targets missed only the listed clock targets (405.0 ps and 76.2 ps at SS, 252.8 ps
and 47.5 ps at FF).

Before and after
----------------

==============================================  =====================  =====================
figure                                          eco-06 (on route-09)   eco-07 (on route-10)
==============================================  =====================  =====================
sign-off                                        FAIL (routing, slew)   PASS
banned instances before, after                  11, 0                  11, 0
setup, SS, func                                 +8.7 ps                +8.7 ps
hold, FF, func and shift                        +7.0, +7.0 ps          +7.1, +7.1 ps
hold, SS                                        +24.0 ps               +24.0 ps
worst data slew, SS and FF                      316.5, 326.9 ps        316.5, 281.7 ps
cells added, resized, moved; nets routed        2, 1, 0; 6             2, 0, 0; 4
final cells, cell area                          44,044, 6,492.5 um2    44,045, 6,492.5 um2
wire length                                     567,510 um             567,515 um
power at the workload (TT)                      94.46 mW               94.46 mW
port skew at SS                                 27 ps                  26.5 ps
clk insertion, spread at SS                     405.0, 76.2 ps         405.0, 76.2 ps
clk insertion, spread at FF                     252.8, 47.5 ps         252.8, 47.5 ps
IR drop, VDD and VSS                            1.77%, 1.62%           1.77%, 1.62%
DRC, LVS                                        clean                  clean
repair session; routing                         179 s; 2 attempts      189 s; 1 attempt
==============================================  =====================  =====================

The worst setup path at SS is the page report's generation select (``status_phase`` to
``out_gen[2]``), as in eco-06; the worst hold path at FF is ``u_fill.inst_data[20]`` to
``u_lookup.op_fields_held[35]`` (+7.1 ps).
