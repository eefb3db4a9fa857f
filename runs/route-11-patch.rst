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
``u_fetch_queue.g_entry[3].entry[153]_reg/SE``, as such ECOs can; the second routes that net
and the 83 nets within a micron of the pin again as well, 180 nets in all.
