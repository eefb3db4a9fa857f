route-11: the repairs as a functional patch of route-08
=======================================================

route-11 is the frozen layout that carries the repaired RTL on route-08's floorplan,
placement, clock tree and wires. route-10, the repaired RTL laid out afresh, had lost two
figures against route-08: hold at FF fell to +5.9 ps, under the 6 ps that the integration notes
keep for flat timing, and its new clock tree read 403.0 ps of mean insertion and 74.9 ps of
spread at SS against route-08's 394.0 and 66.6 ps. The hold loss came from the eco stage, which
sized its delay cells before its own routing and never judged them again; the stage now runs in
rounds and judges hold in each mode after each round's routing (Plan, Timing closure). The clock
loss came with the new placement, so route-11 keeps route-08's instead.

All runs here are on this machine at eight threads.

The base
--------

make lays out the RTL before the repairs in ``build/grimma_tc_base`` (``rtl/`` with
``eco/rtl_repairs.patch`` taken back), through every stage of the flow. The base was run once in
a worktree of commit 902ee55 with the RTL of 8629706, whose flow up to detailed routing is the
committed one (only the synthesis script's RTL folder setting was added later, and the repaired
synthesis came out byte for byte the same with it), and its databases were then taken into the
build folder with their stamps taken again. Every stage repeated route-08's figures:

=====================================  ====================  ====================
stage                                  route-08              base (route-11)
=====================================  ====================  ====================
placement: setup SS, cells             +38.3 ps, 41,104      +38.3 ps, 41,104
clock stage: setup SS, hold FF, cells  +29.1, +2.2, 42,551   +29.1, +2.2, 42,551
global routing: setup SS, hold FF      +30.9, +11.8 ps       +30.9, +11.8 ps
global routing: cells                  43,746                43,746
routed extraction: setup, hold FF      +26.3, +4.8 ps        +26.3, +4.8 ps
detailed routing: run time, memory     6,154 s, 23.8 GB      5,274 s, 23.8 GB
=====================================  ====================  ====================

The patch
---------

``eco/functional_patch.py`` compared the base's routed netlist with the repaired RTL's synthesis
(``5_2_patch_compute.log``, 56 s)::

    functional_patch: attempt 1: 75 endpoints changed, 43 cells added, 29 removed: Networks are equivalent.
    endpoints changed      75
    cells added            43
    pins reconnected       38
    cells removed          29

The 75 endpoints are the four tag macros' addresses (32), enables, write enables and write data
(4 each), the lookup's operation state, cycle-1 kind, steal flag, dropped flag and install event
(9), the scrub's set, state, wait count and bump count (16), the scrub-done flag, the APB error
bit, the counters' eight event registers and their second store hit, and the lookup's cycle-1
clock-gate enable. Most of the work is seventeen substitutions: the slot grants, the scrub's
urgency and the counters' event inputs each move their loads to a net built of up to ten new cells (two to routed nets that already carry the function). The new
cells went on average 0.35 um and at most 3.49 um from the centre of the pins that they join.

Routing the patch
-----------------

The held-route step (eco/route.tcl) routed the 96 nets in its scratch session without a
violation in 486 s, but its checker on the spliced database found 482 violations between
routed nets and 36 held ones, mostly corner spacing on M3, which the scratch router does not
keep against special wires. Three more attempts showed those nets, and those that each attempt
added, to the router as plain wires. The router moved them without guides and left 3, 4 and 6
violations among them in a knot at about x = 47.6 um, y = 249 to 251 um (``_00401_``,
``net6872``, ``net6829``), each attempt taking 1,180 to 1,330 s. A trial that routed the 36 nets
again with the patch's (132 nets) routed clean in the scratch session in 1,022 s, and its
checker then found 322 violations with 28 held nets, one of them a leaf net of the clock tree.

Routing over the standing wires (``eco/patch_route.tcl`` as at commit 3ab06a8) made the edits
inside an incremental global route on the base's database, kept guides for the patch's nets
alone, and let the detailed router see every rule against the other wires. Its first attempt
stopped ten minutes in at a pin without an access point (DRT-1231) on a scan enable,
``u_fetch_queue.g_entry[3].entry[153]_reg/SE``. The second routed that net and the 83 nets within
a micron of the pin again as well, 180 nets in all. Its first pass over the block left 1,523
violations and its second 484, each pass taking about 25 minutes, and it stopped in the third at
another pin without access, the scan input ``u_generation.g_group[23].group_generation[21]_reg/SI``
(3,845 s, 25.6 GB). A third attempt, with 273 nets (175 around the two pins), was stopped by the
end of that session before its first pass::

    patch route: 180 nets to route, 83 of them around blocked pins
    [INFO DRT-0199]   Number of violations = 1523.
    [INFO DRT-0199]   Number of violations = 484.
    [ERROR DRT-1231] Pin u_generation.g_group\[23\].group_generation\[21\]_reg/SI does not have access point

Each pass over the standing wires took as long as a pass of the base's own routing, so the patch
stage now routes the whole block again (commit 0de1e0d): after the edits and the incremental
global route, which gives the patch's 96 nets their guides, every signal and clock wire is taken
out and the detailed router routes every net on the guides that the base's detailed route saved,
with the base's settings. ``make patch`` ran it once (``5_2_patch.log``, eight threads)::

    patch route: 96 patch nets, wires of 45648 nets taken out
    [INFO DRT-0199]   Number of violations = 14884.
    [INFO DRT-0199]   Number of violations = 2423.
    [INFO DRT-0199]   Number of violations = 1651.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    6240.82 s elapsed, 25535236 kB peak
    ECO route patch nets               96
    ECO route patch nets rerouted      96
    ECO route other nets moved      22386
    ECO route nets as in the base   23319
    ECO route clock nets as in the base 366 of 907
    ECO route fillers added           112

The base's own routing went 14,911, 2,249, 1,605, 29 and 0 in 5,274 s. Half the nets, and 541 of
the 907 clock nets, came out with other wires than the base's. The patched extraction read +28.2
ps of setup at SS (the base +26.3), and hold +5.0 ps at FF and +6.2 ps at SS (the base +4.8 and
+6.2).

The clock tree on the patched wires
-----------------------------------

check_targets' reading of the clock at SS, on the base's routed extraction and on the patched
one (both as a final database, ``--stage 6``):

=====================================  ======================  ======================
clk at SS, 6,405 registers             base (route-08's)       patched
=====================================  ======================  ======================
mean insertion                         394.0 ps                393.3 ps
earliest, latest register              371.9, 438.5 ps         371.4, 438.1 ps
spread                                 66.6 ps                 66.7 ps
=====================================  ======================  ======================

The whole tree came 0.5 ps earlier through the root net from the port buffer to the first tree
buffer (``clk_root10042``), which was routed again: ``clkbuf_0_clk`` read 80.41 ps against
80.91. The latest registers, on ``clknet_leaf_127_clk_regs``, whose wires changed too, came 0.4
ps earlier, but the earliest, ``u_fetch_queue.bundle_data[146]_reg``, came 0.6 ps earlier, and
the spread grew by 0.2 ps (66.56 to 66.75 ps unrounded). That register is the only load of
``clkbuf_leaf_15_u_fetch_queue.output_clk`` and is 1.4 ps ahead of the next one (372.8 ps).
Timed on the final extraction of a first run of the eco stage without a trim (below), whose
clock arrivals are the patched extraction's within 0.01 ps, with that buffer given each smaller
drive in turn (``replace_cell`` in one session, the wires as extracted), BUFx8 made it 0.1 ps later; BUFx10,
BUFx5, BUFx2, BUFx3, BUFx4f and BUFx6f made it 1.5 to 7.9 ps earlier; and BUFx4 made it 2.3 ps
later, which leaves the next register as the earliest (spread 65.35 ps). The eco stage
now applies such trims, listed with their reasons in ``eco/clock_trim.txt``, in its first round,
and routes the trimmed buffer's two nets again with its other changes.

The eco stage
-------------

``make final`` then ran the eco stage's rounds from ``5_2_patch`` (``5_3_eco_1.log`` and
``5_3_eco_2.log``, eight threads). Round 1 (167 s, 3.7 GB; lines shortened)::

    ECO before setup_ss 28.2 ps, hold_ff 5.0 ps, hold_ss 6.2 ps, electrical 33
    ECO clock trim clkbuf_leaf_15_u_fetch_queue.output_clk: BUFx12_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
    ECO electrical: 33 pins over a limit, 3 drivers swapped to their SLVT twins
    ECO buffer: tie net scan_out_tie_low_0 has a pin over its limit; tie nets are left as routed
    ECO hold u_lookup.request_gen[0]_reg/D      +5.0 ->  +12.4 ps   HB1xp67
    ECO hold u_lookup.request_page[8]_reg/D     +6.0 ->  +14.6 ps   HB1xp67
    ECO hold u_generation.g_group[59].group_generation[8]_reg/SI   +6.2 -> +8.6 ps   HB4xp67
    ECO hold u_lookup.request_pc[0]_reg/D       +6.5 ->  +14.0 ps   HB1xp67
    ECO hold u_lookup.request_pc[2]_reg/D       +6.9 ->  +14.8 ps   HB1xp67
    ECO threshold round setup_swaps 2, setup_ss 32.2 ps
    ECO cells new 5, resized 1, swapped 5, moved 0, removed 0, fillers_removed 14; nets to route 12

Its routing step's first attempt found one violation with the held net ``net7600``; the second,
with that net shown as a plain wire, routed the 12 nets clean by the checker (scratch sessions
188 and 214 s, splice 131 s at 6.9 GB)::

    ECO route nets routed             12
    ECO route nets as frozen       45794
    ECO route clock nets as frozen   905 of 907
    ECO route fillers added           10

The two clock nets routed again are the trimmed buffer's. On the fresh extraction hold at FF read
+6.5 ps in func and +10.0 ps in shift, with two endpoints under 7 ps, so a second round ran
(183 s): two HB1 delay cells, on ``u_lookup.request_gen[1]`` (+7.2 to +14.8 ps, estimated) and
``request_gen[2]`` (+7.6 to +15.1 ps), routed in one attempt with every clock net as frozen. Its
extraction read hold at FF +7.9 ps (func) and +10.0 ps (shift), no endpoint under 7 ps, so the
stage ended there::

    round 1 from 5_2_patch: 5 delay cells; hold at FF after its routing 6.5 ps (func), 10.0 ps (shift); 2 endpoints under 7 ps
    round 2 from 5_3_eco_1: 2 delay cells; hold at FF after its routing 7.9 ps (func), 10.0 ps (shift); 0 endpoints under 7 ps

A first run of the stage, before the clock trim, had made the same five and two delay cells
and ended at the same hold figures; its final database read 393.3 ps and 66.7 ps of clock at SS
on check_targets, the patched extraction's figures. With the trim, check_targets reads the
earliest register at 372.8 ps (``u_fetch_queue.bundle_data[157]``, as the timing above foresaw),
and ``bundle_data[146]`` at 374.6 ps.

Sign-off
--------

``signoff run signoff/grimma_tc.toml --record`` at six threads, beside ``make kit-eco``, ended::

    PASS  electrical   13 of 13 items passed, 411 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  routing      7 of 7 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1234 s
    SIGNOFF PASS grimma_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +32.2 ps at SS (``u_page_report.candidate_index[1]`` to ``out_gen[1]``), hold +7.9 ps at
FF in both modes (``fetch_page[5]`` to ``u_lookup.request_page[5]``) and +23.5 ps at SS.
Coverage 99.7% of lines and 99.1% of branches; mutants 30 of 30 over all modules and 19 of 20 in
control logic (the survivor is the listed ``s4_hit`` reset). The worst slew is 302.7 ps at SS
(``place6487/A``) and 279.6 ps at FF (``_71393_/A2``); port skew 41.1 ps at SS, the limit being
62.5 ps. The project's own checks: check_floorplan passed on the base's placed database,
check_scan flushed the 12 chains (647 bits each), check_xprop passed, and check_targets missed
only the plan's clock targets (393.3 ps and 65.4 ps at SS, 245.2 ps and 54.9 ps at FF) and read
hold at FF of +7.9 ps (func) and +10.0 ps (shift; sign-off reads +7.9 ps there, on the same port path as in func).

Before and after
----------------

==============================================  ======================  ======================  ======================
figure                                          route-08 (old RTL)      route-10                route-11
==============================================  ======================  ======================  ======================
sign-off                                        PASS                    PASS                    PASS
final cells, cell area                          43,751, 6,463.3 um2     44,043, 6,492.4 um2     43,767, 6,464.6 um2
setup, SS (func)                                +32.2 ps                +36.8 ps                +32.2 ps
hold, FF, func and shift                        +7.2, +7.2 ps           +5.9, +5.9 ps           +7.9, +7.9 ps
hold, SS                                        +25.3 ps                +22.6 ps                +23.5 ps
worst data slew, SS and FF                      302.3, 298.4 ps         300.0, 270.2 ps         302.7, 279.6 ps
port skew, SS                                   40.8 ps                 25.8 ps                 41.1 ps
power at the workload (TT)                      94.31 mW                94.39 mW                94.31 mW
wire length                                     563,249 um              567,509 um              563,675 um
clk insertion, spread at SS (check_targets)     394.0, 66.6 ps          403.0, 74.9 ps          393.3, 65.4 ps
clk insertion, spread at FF (check_targets)     245.7, 54.6 ps          251.7, 46.9 ps          245.2, 54.9 ps
IR drop, VDD and VSS (sign-off)                 1.76%, 1.62%            1.77%, 1.62%            1.76%, 1.62%
DRC, LVS, routing                               clean                   clean                   clean
==============================================  ======================  ======================  ======================

route-11 meets the two figures that route-10 lost: hold at FF is at least 6 ps in both modes
(the eco stage's 7 ps held on the final extraction), and the clock tree is no slower or wider
than route-08's at SS. Its port skew is route-08's tree's (40.8 ps there), under the limit of
62.5 ps; route-10's tree had 25.8 ps.

``make handoff`` then built the views of route-11 and of its kit-update ECO eco-08
(runs/eco-08-kit-update.rst) and read them back::

    check_handoff: grimma_tc at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc at ff: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ff: 12 arcs within 2.0 ps, pins agree

What was not run
----------------

No clean checkout has rebuilt route-11: the base ran in a worktree and was taken into the build
folder (above), and the patch, the eco stage and the final views ran in this checkout from
commits 0de1e0d and 653e43d. The patch stage's routing runs 6,241 s at 25.5 GB, about as long as
the base's own.
