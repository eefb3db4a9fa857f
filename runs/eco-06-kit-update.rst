eco-06: the kit-update ECO on route-09
======================================

``make kit-eco`` on route-09's final database with eco-05's method and code (``eco/repair.tcl``
of commit 2aa4849), eight threads, beside route-09's sign-off in the same fresh checkout. The
constraints are unchanged.

Repair and routing
------------------

Under the updated kit, route-09 has 11 banned instances, and reads setup +10.0 ps at SS and
hold +6.7 ps at FF in func mode, with 3 slew violations at FF (``7_0_start.figures.txt``)::

    banned AND3x1_ASAP7_75t_SL   1      banned SDFHx1_ASAP7_75t_SL   1
    banned AO32x1_ASAP7_75t_SL   2      banned SDFHx3_ASAP7_75t_SL   1
    banned BUFx2_ASAP7_75t_SL    4      banned TIELOx1_ASAP7_75t_SL  1
    banned OA21x2_ASAP7_75t_SL   1

The two flops and the tie cell were swapped to SLVT by route-09's eco stage, which the
original kit allows. The repair (``7_1_eco.log``, 179 s, 3.7 GB) swapped the 11 to their LVT
twins, sized the driver of ``net6996`` from BUFx10 to BUFx12 (both SLVT) in place, which
cleared the net on the repair session's estimate, added two HB1 delay cells for hold and
swapped five cells for setup::

    ECO cells new 2, resized 1, swapped 16, moved 0, removed 0, fillers_removed 7
    ECO nets to route 6
    ECO worst setup slack ss (estimate) 8.6 ps, worst hold slack ff (estimate) 7.4 ps

The routing step's first attempt left a violation with the held net ``net6709``; the second,
with it shown as a plain wire, routed clean by the checker::

    ECO route nets routed              6
    ECO route nets as frozen       46080
    ECO route clock nets as frozen   969 of 969
    ECO route fillers added            3

The threshold round on the routed ECO (157 s) read 6 pins over a limit and found no swap for
them::

    ECO touch-up: left 6 pins over a slew or capacitance limit, hold 7.0 ps at FF, under 7 ps

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` ended::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 6 pins over; worst _52839_/A2 0.3269 ns (at most 0.32), _53694_/A2 0.3268 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; (the same pins)
    FAIL  routing      6 of 8 items passed
            fail rules/Lef58EolKeepOut/M3: 3 ...: _36250_ and op_pc[9] at 131.580 216.188 um, ...
            fail rules/Lef58SpacingEndOfLine/M3: 1 ...: _36250_ and op_pc[9] at 131.589 216.188 um
    SIGNOFF FAIL grimma_tc_eco (not signed off): 27 passed; failed: routing, electrical; not applicable: antenna, rebuilt, levels, faults, record

The routing markers are route-09's (``op_pc[9]`` against ``_36250_``), whose wires the ECO
keeps. The slew misses are the 6 of the 29 loads of ``net6996`` farthest from its driver, at up
to 326.9 ps against 320 ps at FF in both modes (313.4 ps in route-09): the driver is already
the largest buffer at SLVT, so the net needs its loads split by a buffer, which the repair
does only for nets that its estimate reads over the limit. Both are listed in
``signoff/pending``.

The ``[frozen]`` items ports, pins, pin order, outline, logic, clock tree and placement read 0
changes each. check_banned found no banned instance in the final database, check_scan flushed
the 12 chains and check_xprop passed; check_targets missed only the listed clock targets
(405.0 ps and 76.2 ps at SS, 252.8 ps and 47.5 ps at FF).

Before and after
----------------

==============================================  =====================  =====================
figure                                          eco-05 (on route-08)   eco-06 (on route-09)
==============================================  =====================  =====================
sign-off                                        PASS                   FAIL (routing, slew FF)
banned instances before, after                  11, 0                  11, 0
setup, SS, func                                 +9.3 ps                +8.7 ps
hold, FF, func and shift                        +8.2, +8.2 ps          +7.0, +7.0 ps
hold, SS                                        +27.0 ps               +24.0 ps
worst data slew, SS and FF                      315.8, 310.7 ps        316.5, 326.9 ps
cells added, moved; nets routed                 1, 0; 2                2, 0; 6
final cells, cell area                          43,752, 6,463.5 um2    44,044, 6,492.5 um2
wire length                                     563,241 um             567,510 um
power at the workload (TT)                      94.39 mW               94.46 mW
clk insertion, spread at SS                     395.8, 68.4 ps         405.0, 76.2 ps
clk insertion, spread at FF                     246.8, 55.9 ps         252.8, 47.5 ps
IR drop, VDD and VSS                            1.77%, 1.62%           1.77%, 1.62%
DRC, LVS                                        clean                  clean
repair session; routing                         185 s; 1 attempt       179 s; 2 attempts
==============================================  =====================  =====================

The worst setup path at SS is the page report's generation select (``status_phase`` to
``out_gen[2]``), as in eco-05; the worst hold path at FF is ``u_fill.inst_data[20]`` to
``u_lookup.op_fields_held[35]`` (+7.0 ps).
