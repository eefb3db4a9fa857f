eco-03: kit-update ECO on route-07, the frozen layout
=====================================================

Built by the same clean checkout as route-07 (runs/route-07-release.rst): ``make kit-eco`` ran
within ``make signoff`` at commit 9234db9 and stopped in its full reroute (see Routing); it was
run again by ``make kit-eco`` at commit 9319a0f, and its threshold round on the routed ECO
(eco/touchup.tcl) was added at commits 10b144f and the one after it, when the rerouted ECO
missed setup. ``make eco-signoff SIGNOFF_FLAGS=--record`` followed. The kit, the start figures
and the repair sessions were not changed by those commits, so make's content stamps kept them.

Before the repair
-----------------

route-07's final database timed under the updated kit with the constraints unchanged
(build/grimma_tc_eco/7_0_start.figures.txt):

=======================================  ===================  ====================
figure                                   route-07, old kit    route-07, new kit
=======================================  ===================  ====================
banned instances                         --                   10
worst setup slack, SS, func              +33.0 ps             +6.4 ps
worst hold slack, FF, func and shift     +11.0 ps             +12.0 ps
slew violations, SS and FF (each mode)   0 and 0              2 and 10
capacitance and fanout violations        0                    0
=======================================  ===================  ====================

The banned instances are 5 ``BUFx2``, 2 ``AND2x2``, 2 ``OR4x1`` and 1 ``OA21x2``, all SLVT. The
extra capacitance costs 26.6 ps of setup at SS. The slew misses are ``net5663`` (one BUFx10
with 26 loads, 328.9 ps at FF) and a scan flop's output net (332.5 ps at SS), both set by their
wires.

Repair and routing
------------------

The threshold session left 12 pins over a slew limit, so the full repair followed: the 10 swaps
to LVT twins, 5 buffers in the 4 slow nets and one cell sized up (estimates +6.6 ps setup,
+12.0 ps hold). With 38 nets on changed cells and 487 whose wires cover them, 525 nets were
listed, above the stage's 200, so every signal net was to be routed again. At commit 9234db9
that reroute wired only 5 nets, because route-07's final database keeps no guides for nets its
eco stage did not route, and the routing step's check stopped on 48,690 nets without wires.
Commit 9319a0f routes every net globally first in that case (37 s); the reroute then took
4,018 s at 24.2 GB and left no violation.

On the fresh extraction the rerouted ECO had -30.7 ps of setup at SS and +4.6 ps of hold at
FF. The threshold round on it (eco/touchup.tcl, 149 s) made 14 threshold swaps for setup, to
+7.8 ps, and left hold at +4.6 ps at FF, under the ECO's 7 ps margin, which threshold swaps
cannot raise; no wire was changed.

After
-----

=======================================  ===================  ====================  ==============
figure                                   route-07, old kit    route-07, new kit     ECO
=======================================  ===================  ====================  ==============
banned instances                         --                   10                    0
worst setup slack, SS, func              +33.0 ps             +6.4 ps               +7.8 ps
worst hold slack, FF, func               +11.0 ps             +12.0 ps              +4.6 ps
slew violations, SS and FF               0 and 0              2 and 10              0 and 0
cells added, swapped                     --                   --                    5, 24 (+1 sized up)
nets routed again                        --                   --                    all (525 listed)
=======================================  ===================  ====================  ==============

The figures are the stage's own extraction (build/grimma_tc_eco/6_final.figures.txt).

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +7.8 ps at SS (``u_page_report.status_phase`` to ``out_gen[1]``), hold +10.3 ps at FF
in both modes (a scan link into ``u_tag_array.scrub_set[0]``), worst data slew 295.6 ps at FF,
worst clock pin slew 40.7 ps at TT, port skew 52.5 ps at SS, IR drop 1.77% (VDD) and 1.62% (VSS),
94.48 mW, 46,715 cells, and the ``[frozen]`` checks passed (5 cells added, 25 resized). Sign-off's
hold at FF (+10.3 ps) is 5.7 ps above the stage's own extraction (+4.6 ps); see Own figures
against sign-off's below. The project's own checks after the sign-off: check_banned found no
banned instance, check_scan flushed all 12 chains, and check_targets missed only the clock
tree (clk 398.1 ps mean at SS, 371.4 to 454.8 ps, spread 83.5 ps; 248.7 ps and 65.3 ps at FF).

Release run and hand-off views
------------------------------

In the same checkout, brought to commit cb1309c (records and documents only; make's content
stamps kept every stage), ``signoff run signoff/grimma_tc_eco.toml --release`` ran on the
ECO's final database into a folder of its own and ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS grimma_tc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff HANDOFF_DESIGNS=grimma_tc_eco`` then built the ECO's views and read them back:
12 arcs within 2.0 ps at SS and at FF, pins agreeing. The early clock-to-output that the model
leaves out is 17.1 ps under the late one on ``bundle_data[0]`` at SS (441.6 against 458.7 ps)
and 9.1 ps at FF.

Own figures against sign-off's
------------------------------

The 5.7 ps gap in hold has one cause, found by timing the final database in sessions that
differ only in the order of reading: the constraints choose the port budgets' reference pin
(``at_mean_arrival``) from the parasitics present when they are read. The ECO's sessions read
the constraints before the extraction, so the pin was chosen on placement estimates, and every
input port path moved with it. Read in that order, the worst hold at FF is +4.6 ps, on
``fill_line_data[253]`` to ``u_fill.line_data[253]``; with the extraction read first, in a
session with only FF loaded, it is +10.30 ps, sign-off's figure, and setup at SS stays +7.77 ps.
With both corners loaded and the extraction first, that port path reads 0.56 ps from the
FF-only session. Commit d5e5de0 reads the extraction first in every ECO session and takes the
ECO's figures in one session a mode and corner. The frozen flow's own extraction reports and
eco stage read in the old order; they stay as they are, since the frozen flow is kept
unchanged, and route-07's worst hold lies on an internal path, where both orders agree.
