eco-08: the kit-update ECO on route-11
======================================

``make kit-eco`` on route-11's final database (runs/route-11-patch.rst) with the code of
commit 653e43d, eight threads, beside route-11's sign-off run in the same checkout. The kit
update, the constraints and the ECO's scripts are those of eco-07.

Repair and routing
------------------

Under the updated kit, route-11 has 11 banned instances and reads setup +5.4 ps at SS and hold
+9.3 ps at FF in func mode (+10.5 ps in shift), with one slew violation at SS in each mode
(``7_0_start.figures.txt``)::

    banned AND2x2_ASAP7_75t_SL   1      banned OR4x1_ASAP7_75t_SL    2
    banned BUFx2_ASAP7_75t_SL    5      banned SDFHx2_ASAP7_75t_SL   1
    banned OA21x2_ASAP7_75t_SL   1      banned TIELOx1_ASAP7_75t_SL  1

The repair (``7_1_eco_1.log``, 168 s, 3.7 GB) swapped the 11 to their LVT twins, found 3 pins
over its slew target (5% under the limit), swapped one driver to its SLVT twin and gave two
wire-set nets a BUFx4f for their far loads (``_06142_``, 2 of 9 loads, and the scan chain start
``scan_chain_start_6``), added no delay cell, and swapped one cell for setup::

    ECO cells new 2, resized 0, swapped 13, moved 0, removed 0, fillers_removed 10
    ECO nets to route 4
    ECO pins over a limit (estimate) 0
    ECO worst setup slack ss (estimate) 5.4 ps, worst hold slack ff (estimate) 10.0 ps

compare_footprints found the 8 swapped families alike in LVT and SLVT. The routing step's
first attempt routed the 4 nets clean by the checker (scratch 172 s at 5.3 GB, splice 88 s)::

    ECO route nets routed              4
    ECO route nets as frozen       45806
    ECO route clock nets as frozen   907 of 907
    ECO route fillers added            4

Its extraction read hold at FF +8.5 ps (func) and +10.5 ps (shift), with no endpoint under
7 ps, so the rounds ended after the first. The threshold round on the routed ECO read no pin
over a limit, setup +5.4 ps at SS and hold +10.0 ps at FF, and listed no swap. The final
figures (``6_final.figures.txt``): 0 banned instances, setup +5.4 ps at SS, hold +8.5 ps at FF
in func mode and +10.5 ps in shift, no slew, capacitance or fanout violation.

Sign-off
--------

``signoff run signoff/grimma_tc_eco.toml --record`` at six threads, beside the frozen design's
release run, ended::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       7 of 7 items passed
    PASS  routing      7 of 7 items passed
    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` items ports, pins, pin order, outline, logic, clock tree and placement read 0
changes each (cells added 2, removed 0, resized 13, moved 0; nets routed again 4). Setup +5.4
ps at SS (``u_page_report.candidate_index[1]`` to ``out_gen[1]``, as in route-11), hold +8.5 ps
at FF in both modes (``fetch_page[5]`` to ``u_lookup.request_page[5]``). The worst slew is
312.9 ps at SS (``place6508/A``) and 290.8 ps at FF (``_71393_/A2``).

The ECO's own checks, run as ``make eco-signoff`` runs them: check_banned found no banned
instance in the final database, check_scan flushed the 12 chains, check_xprop passed, and
check_targets missed only the plan's clock targets (395.1 ps and 67.1 ps at SS, 246.3 ps and
56.2 ps at FF) and read hold at FF of +8.5 ps (func) and +10.5 ps (shift).

Before and after
----------------

==============================================  =====================  =====================  =====================
figure                                          eco-05 (on route-08)   eco-07 (on route-10)   eco-08 (on route-11)
==============================================  =====================  =====================  =====================
sign-off                                        PASS                   PASS                   PASS
banned instances before, after                  11, 0                  11, 0                  11, 0
setup, SS, func                                 +9.3 ps                +8.7 ps                +5.4 ps
hold, FF, func and shift                        +8.2, +8.2 ps          +7.1, +7.1 ps          +8.5, +8.5 ps
cells added, resized, moved; nets routed        1, --, 0; 2            2, 16, 0; 4            2, 13, 0; 4
final cells, cell area                          43,752, 6,463.5 um2    44,045, 6,492.5 um2    43,769, 6,464.8 um2
power at the workload (TT)                      94.39 mW               94.46 mW               94.39 mW
port skew at SS                                 --                     26.5 ps                42.2 ps
clk insertion, spread at SS                     395.8, 68.4 ps         405.0, 76.2 ps         395.1, 67.1 ps
clk insertion, spread at FF                     246.8, 55.9 ps         252.8, 47.5 ps         246.3, 56.2 ps
IR drop, VDD and VSS                            1.77%, 1.62%           1.77%, 1.62%           1.77%, 1.62%
DRC, LVS                                        clean                  clean                  clean
==============================================  =====================  =====================  =====================

eco-05's figures are its record's; its port skew was not recorded there, and its resized count
is given there only as 12 swaps. eco-08's clock tree is no slower or wider than eco-05's
at SS, and its hold at FF keeps the 6 ps of the integration notes. Its setup margin at SS is the
smallest of the three: the updated kit takes route-11's worst path from +32.2 to +5.4 ps, as it
took route-10's from +36.8 to +8.7 ps.
