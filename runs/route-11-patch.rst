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

=====================================  ==================  ==================
stage                                  route-08            base (route-11)
=====================================  ==================  ==================
placement: setup SS, cells             +38.3 ps, 41,104    +38.3 ps, 41,104
clock stage: setup SS, hold FF, cells  +29.1, +2.2, 42,551 +29.1, +2.2, 42,551
global routing: setup SS, hold FF      +30.9, +11.8 ps     +30.9, +11.8 ps
global routing: cells                  43,746              43,746
routed extraction: setup, hold FF      +26.3, +4.8 ps      +26.3, +4.8 ps
detailed routing: run time, memory     6,154 s, 23.8 GB    5,274 s, 23.8 GB
=====================================  ==================  ==================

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

The patch is therefore routed over the standing wires (``eco/patch_route.tcl``): the edits are
made inside an incremental global route on the base's database, only the patch's nets keep
guides, and the detailed router sees every rule against the other wires. Its first attempt
stopped ten minutes in at a pin without an access point (DRT-1231) on a scan enable,
``u_fetch_queue.g_entry[3].entry[153]_reg/SE``, as such ECOs can. The second routed that net
and the 83 nets within a micron of the pin again as well, 180 nets in all. Its first pass over
the block left 1,523 violations and its second 484, each pass taking about 25 minutes, and it
stopped in the third at another pin without access, the scan input
``u_generation.g_group[23].group_generation[21]_reg/SI`` (3,845 s, 25.6 GB). A third attempt,
with 273 nets (175 around the two pins), was started at the end of this work::

    patch route: 180 nets to route, 83 of them around blocked pins
    [INFO DRT-0199]   Number of violations = 1523.
    [INFO DRT-0199]   Number of violations = 484.
    [ERROR DRT-1231] Pin u_generation.g_group\[23\].group_generation\[21\]_reg/SI does not have access point

These attempts ran by hand in a folder of their own, with the committed scripts and the
Makefile's order of attempts, so that make repeats them.

What was not done
-----------------

route-11 has no routed patch yet, so its eco stage, final views, sign-off, kit-update ECO,
check_targets figures and hand-off views have not run, and the README keeps release 1.2 as the
signed-off design. Whether the detailed router, routing a hundred to three hundred nets over the
standing wires, moves any other wire or clock net was not seen, since no attempt finished; the
routing step counts such nets against the base when it does. The eco stage's rounds and the new
hold check of check_targets were run on route-10's databases only (two rounds, hold at FF from
+5.9 to +7.1 ps in func on the final extraction), not on route-11.
