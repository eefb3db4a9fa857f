route-09: the RTL repairs laid out
==================================

route-09 is a new frozen layout of the repaired RTL. Five RTL changes go in together, each
with a bench test that fails on the RTL before it (RTL of 8629706) and passes after:

=====================================  =================================  ============================
change (commit)                        test, run                          seen before the change
=====================================  =================================  ============================
a core reset sets the scrub-done       ``seq_across_reset``, core_reset   a sequential fetch that
flag (c0eef6d)                                                            continues a translation
                                                                          across the reset hits
the APB answer stays as it is in a     ``answer_before_core_reset``, apb  the read ends with
clk reset while the acknowledge is                                        ``apb_pslverr`` and 0
high (c0eef6d)
the scrub counts from its last slot,   ``scrub_under_stream``, wrap       no slot for 12 cycles
urgent at 5 (c0eef6d)
an urgent scrub step goes before a     ``scrub_under_fences``, wrap       completion 4,355 cycles after
waiting fence (c6932db)                                                   the start, bound 4,106
the counters' event registers are      ``pulse_after_requests``,          COUNT_0 reads 1 after a
reset (c0eef6d)                        core_reset                         one-cycle test-mode reset
=====================================  =================================  ============================

The fence case came up while the specification was brought to the repaired RTL: with store
hits and lines during a scrub, a fence waiting for a slot was granted ahead of an urgent scrub
step, and in a probe the gap between scrub slots reached 11 cycles (177 of 267 gaps over 8).
With the change the probe's longest gap is 8. From the ports the fence slots hide the scrub's,
so the bench test judges the completion instead, seen as the first miss of a stream of
sequential fetches through the scrub-done flag: over seeds 1 to 10 the repaired RTL completes
in 4,024 to 4,058 cycles from the start store and the RTL before the change in 4,330 to 4,404.

The bench's own expectations follow the repaired reset: every sequential fetch after a core
reset misses until the first lookup, and STATUS reads 0x21 during the reset's tag clear and
0x20 after it. The Python model's core reset sets the flag too; the case files it generates
are unchanged. With the bench of commit d3619fe, the function checks pass with 30 of 30 mutants
caught over all modules and 19 of 20 in control logic; the survivor is the one that the plan
lists (the reset of ``s4_hit`` in ``tc_fetch``).

The run
-------

``make final`` from a fresh checkout with an empty build folder, eight threads, RTL and flow of
commit c6932db. Constraints, floorplan, pins, power grid and clock structure are route-08's.
A first start at commit c0eef6d, without the fence change, was stopped in detailed routing once
that change was made; its global routing had read -0.3 ps of setup at SS, on an input-port path
(``store1_valid``) behind a hold delay cell at the port, where this run read +40.8 ps.

The eco stage stopped once, after its repair (DPL-0033, a cell off its site). It placed eleven
delay cells, and ``eco/repair.tcl`` found each new cell by its name as a prefix; insert_buffer
appends a number, so the eleventh (``hold_eco_11`` and its number) was taken for the first
(``hold_eco_1`` and its number), which was moved again, and the eleventh was left where
insert_buffer put it. route-08 had five delay cells and never met it. Commit 2aa4849 finds a
new cell by its exact name and a number, skipping those found before, and the stage then ran
clean from the routed database.

=====================================  ==============================  ==========================
stage                                  route-08                        route-09
=====================================  ==============================  ==========================
synthesis cells (sign-off's count)     40,971                          41,027
placement: setup at SS                 --                              +38.3 ps
clock tree: setup SS, hold FF          --                              +40.4, +3.3 ps
global routing: setup SS, hold FF      +30.9, +11.8 ps                 +40.8, +14.5 ps
global routing: run time               820 s                           585 s
detailed routing: run time, memory     6,154 s, 23.8 GB                5,759 s, 23.7 GB
routed extraction: setup SS, hold FF   +26.3, +4.8 ps                  +16.5, +1.7 ps
eco stage: delay cells, nets routed    5, 10                           11, 27
eco stage: routing attempts            2                               3 (340, 582, 598 s)
=====================================  ==============================  ==========================

The eco stage found on the extraction (``5_3_eco.log``, lines shortened)::

    ECO before setup_ss           16.5 ps
    ECO before hold_ff             1.7 ps
    ECO electrical: 41 pins over a limit, 4 drivers swapped to their SLVT twins
    ECO size place6996   BUFx6f_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL in place, clears net6996
    ECO buffer: tie net scan_out_tie_low_0 has a pin over its limit; tie nets are left as routed
    ECO hold u_lookup.op_fields_held[34]_reg/D   +1.7 -> +11.0 ps  HB1xp67, 0.57 um away
    ...  (eleven delay cells, nine on u_lookup.op_fields_held, one on a scan input, one on a
         bundle macro's write data)
    ECO threshold round setup_swaps 1, setup_ss 37.3 ps
    ECO cells new 11, resized 1, swapped 4, moved 0, fillers_removed 28; nets to route 24

The routing step's first two attempts routed the 24 nets, and the checker found violations
with held nets (``_03056_`` and ``net6709``, then ``_03052_``); the third attempt, with those
three shown as plain wires, routed clean::

    ECO route nets routed             27
    ECO route nets as frozen       46056
    ECO route clock nets as frozen   969 of 969
    ECO route fillers added            7

The full reroute did not run. The stage's figures on a fresh extraction: setup +36.8 ps at SS,
hold +5.9 ps (func) and +9.4 ps (shift) at FF, +22.6 ps at SS. The worst setup path is still
the page report's generation select (``u_page_report.status_phase`` to ``out_gen[0]``); the
worst hold path at FF is the register path ``u_fill.inst_data[11]`` to
``u_lookup.op_fields_held[26]``. Hold buffers by ``scripts/hold_buffers.py``: 748 at the clock
stage, 1,127 at global routing and the eleven delay cells, 1,886 in all.

Sign-off
--------

``signoff run signoff/grimma_tc.toml --record`` (six threads, beside ``make kit-eco``) on the
final database ended::

    FAIL  routing      6 of 8 items passed, 1313 s
            fail rules/Lef58EolKeepOut/M3: 3 in .../routing/violations.txt: _36250_ and op_pc[9] at 131.580 216.188 um, ...
            fail rules/Lef58SpacingEndOfLine/M3: 1 in .../routing/violations.txt: _36250_ and op_pc[9] at 131.589 216.188 um
    SIGNOFF FAIL grimma_tc (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

``op_pc[9]`` is one of the nets whose load the eco stage moved to a delay cell, routed again
by the held-route step; ``_36250_`` is held. The splice's checker reported "the checker ran
around 27 routed nets and found 0 violations with a routed net", so the step took its third
attempt as clean. Why the checker misses these end-of-line rules where sign-off's routing check
sees them was not found in this run; the markers are listed in ``signoff/pending`` and are not
repaired. Every other check passes, size among them (42,378 synthesized cells against the bar
of 67,500 that the locked 45,000 give), with mutants at 30 of 30 and 19 of 20.

The project's own checks: check_floorplan passed on the placed database; check_scan flushed all
12 chains; check_xprop passed; check_targets found the clock tree's listed misses only, 403.0 ps
mean insertion and 74.9 ps spread at SS (251.7 ps and 46.9 ps at FF).

Before and after
----------------

==============================================  ======================  ======================
figure                                          route-08                route-09
==============================================  ======================  ======================
RTL                                             8629706                 c6932db (repaired)
sign-off                                        PASS                    FAIL, routing (4 markers)
synthesized cells (sign-off's size check)       40,971                  42,378
hold buffers: clock stage, global routing, eco  803, 1,190, 5           748, 1,127, 11
final cells, cell area                          43,751, 6,463.3 um2     44,042, 6,492.4 um2
setup, SS (func)                                +32.2 ps                +36.8 ps
hold, FF, func and shift                        +7.2, +7.2 ps           +5.9, +5.9 ps
hold, SS                                        +25.3 ps                +22.6 ps
worst data slew, SS and FF                      302.3, 298.4 ps         300.0, 313.4 ps
port skew, SS                                   40.8 ps                 25.8 ps
power at the workload (TT)                      94.31 mW                94.39 mW
wire length                                     563,249 um              567,505 um
clk insertion, spread at SS (check_targets)     394.0, 66.6 ps          403.0, 74.9 ps
clk insertion, spread at FF (check_targets)     245.7, 54.6 ps          251.7, 46.9 ps
IR drop, VDD and VSS (sign-off)                 1.76%, 1.62%            1.77%, 1.62%
DRC, LVS                                        clean                   clean
==============================================  ======================  ======================

The worst hold path at FF is ``u_fill.inst_data[22]`` to ``u_lookup.op_fields_held[37]``
(+5.9 ps), next to the nine delay cells on that register: the cells were sized on estimated
wires for 7 ps, and the routed extraction reads less. That is under the 6 ps that the
integration notes keep for flat timing at the top, and is listed in the README. The worst slew
at FF, 313.4 ps, is on the 29 loads of ``net6996``, whose driver the eco stage sized to
BUFx10 (runs/route-10-eco-stage.rst gives why that did not hold); it is within the limit but not within the stage's 5% margin.

What was not done: the routing markers are not repaired, no release runs or hand-off views
were made, and route-09's stages were not rebuilt a second time to show that they repeat.
