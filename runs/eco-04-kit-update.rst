eco-04: kit-update ECO on the frozen placement and wires
=========================================================

The kit-update ECO of route-07, redone so that no cell of the frozen database moves and only
the nets that must change are routed. Built by ``make kit-eco`` in a checkout that was cloned at
commit 5a7fdba with an empty build folder, where ``make final kit`` first rebuilt route-07 (the
same figures, +33.0 ps setup at SS and +11.0 ps hold at FF, 46,710 cells, and the layout picture
byte for byte the same as runs/route-07-layout.png). The ECO's repair and routing were written in
that checkout and run by make at commit c5acf4a; ``make eco-signoff SIGNOFF_FLAGS=--record``
followed. The kit and the start figures (``make eco-start``) did not change in those commits.

Why 525 nets
------------

Release 1.0's repair (eco/eco.tcl of commit 5a7fdba) was run again on route-07 under the updated
kit, into a folder of its own: it again made 5 buffers, one cell sized up and the 10 swaps of
banned cells, with 525 nets listed (``ECO nets to route again 525``, ``ECO of them for
covering wires 487``). They are:

- 14 nets on its new and resized cells;
- 24 nets on its threshold-swapped cells. These were listed because that repair ran in a
  session with the incremental global router, whose end (and the resizer's own parasitics)
  routes every net of a changed cell again, swapped ones included, and takes off their wires.
  A threshold swap needs no new wire: ``eco/compare_footprints.py`` finds the LVT and SLVT LEF
  macros of all 212 families the same in size, site, symmetry, pins (direction, use, every
  shape) and obstructions on the routing and cut layers; only the implant layers (``LVTN``,
  ``LVTP`` against ``SLVTN``, ``SLVTP``) differ. ``make test-eco-checks`` shows the comparison
  failing on an SLVT LEF with one pin shape of ``BUFx10`` moved;
- 487 nets whose M1 to M3 wires cover a changed cell or a pin of a listed net, listed by the
  rule that release 1.0 took against pins left without an access point (DRT-1231).

To see what the router needs, ``eco/probe_standing.tcl`` gave the 511 nets that had lost their
wires but whose pins are unchanged their frozen wires back (the wire decoder and encoder of
``eco/held.tcl``), leaving only the 14 nets of new and resized cells to route, and the frozen
eco stage's routing step (``flow/eco_route.tcl``, ``ECO_ROUTE=changes``: guides only on the
listed nets, every other wire standing as it is) then routed them (build/eco03_probe, 8
threads). Its report:

::

    ECO route (changes): 14 nets listed, 0 wires taken off, guides cleared on 48742 nets
    [INFO DRT-0199]   Number of violations = 561.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M7
    CutSpcTbl            0      0      0      0      1      0      4      0      0
    EOL                  0      1      0      2      0      0      0      1      0
    Metal Spacing      161    301      0      5      0      0      0      1      0
    Short                0     16      2     31      1      2      0      8      1
    eolKeepOut           0      9      0      9      0      1      0      3      0
    [INFO DRT-0199]   Number of violations = 465.
    [ERROR DRT-1231] Pin u_generation.g_group\[23\].group_generation\[21\]_reg/SI does not have access point

It took 1,587 s at 23.0 GB and stopped in the third pass. The first pass left 561 violations
for 14 nets; most are metal spacing on M1 and M2, and M1 carries no wire of any net (0 um), so
they lie between standing wires and pins as the router reads the standing database afresh
(without the frozen run's guides and access points), not on the 14 nets alone. The router
then rips up standing nets in its passes to clear them, which is how it moves neighbours and
clock trunks, and in doing so it left a pin of a standing register (``SI`` of
``u_generation.g_group[23].group_generation[21]``, on none of the 14 nets) without an access
point. The violation report was not written, since the router stopped before its report step,
so the nets of each violation are not listed here; the layer table above is all that this run
gave.

The classes, by cause: the swapped cells' 24 nets need nothing; the 487 covering nets were a
guard against a stop that comes from the router reworking standing wires, which holding them
removes; of the 14 nets of changed cells, only those of new and resized cells need wires.

The repair that moves no standing cell
--------------------------------------

``eco/eco.tcl`` now repairs in this order, and nothing of the frozen database moves:

- the 10 banned instances to their LVT twins (5 ``BUFx2``, 2 ``AND2x2``, 2 ``OR4x1``, 1
  ``OA21x2``);
- the faster twin of each violating net's driver: ``place5663`` (BUFx10) to SLVT, which alone
  does not clear its net;
- each violating net's driver sized up in place where the larger footprint fits into the
  filler to its right, on the extraction alone. ``place5663`` fits ``BUFx12``, ``BUFx12f``,
  ``BUFx16f`` and ``BUFx24`` in both thresholds, and none clears ``net5663``: its slew is set
  by the wire. The scan register ``u_fetch.align_take0[4]`` (SDFHx2) would clear ``_06142_``
  as SDFHx3, but a register is not sized, since its clock pin moves and its clock leaf net
  would be routed again (a first run did size it and routed
  ``clknet_2_0__leaf_u_fetch.s5_clk`` again);
- a buffer for each net still over a limit, driving the loads at least as far from the
  driver as the nearest one over its limit, put into the filler sites nearest their centre:

  ::

      ECO buffer eco_buffer_115135  BUFx4f_ASAP7_75t_L   on _06142_        2 of   9 loads, 0.17 um from their centre
      ECO buffer eco_buffer_215136  BUFx4f_ASAP7_75t_L   on net5663       12 of  26 loads, 0.04 um from their centre

  The 9 fillers under them were taken out (``build/grimma_tc_eco/7_1_eco.fillers``), and the
  routing step filled the 2 single sites they left with 2 new fillers;
- the resizer's threshold move for setup (one ``BUFx6f`` to SLVT). It runs after the buffers:
  run before them, the resizer's buffering stopped on a stale global route of the swapped
  cell's net (RSZ-0074). The resizer's own buffering is not used, since with the standing
  cells held by ``dont_touch`` it may not reconnect their pins (RSZ-3006).

::

    ECO cells new                                 2
    ECO cells resized                             0
    ECO cells swapped                            12
    ECO cells moved                               0
    ECO cells removed                             0
    ECO cells fillers_removed                     9
    ECO nets to route                  4
    ECO worst setup slack ss (estimate)      6.4 ps
    ECO worst hold slack ff (estimate)     12.0 ps

The session takes 89 s at 3.7 GB. It writes its database with every standing wire: the
incremental global router, which gives the estimates of the changed nets, is started but never
ended.

Routing with the standing wires held
------------------------------------

``eco/route.tcl`` routes in a scratch session read from the repaired database's DEF, in which
every other net's wires are special wires (48,687 nets, 1,007,737 shapes). The router routes
the 4 listed nets there; their wires are read with the wire decoder and encoded on the same
nets of the repaired database, which keeps every other wire as it was. The router's checker
(``drt::check_drc``) then runs around every routed net on the spliced database.

- Attempt 1 (scratch 108 s at 6.1 GB, splice 40 s at 8.4 GB): the router reported no
  violation, but the checker found 8 with a routed net, all corner spacing on M2 and M3
  against 5 held nets (``_01186_``, ``_03606_``, ``_22366_``, ``_24150_``, ``_25119_``); sign-off's
  routing check had named the same 5 on a build without the checker. The router does not apply
  corner spacing against special wires.
- A first form of attempt 2 routed those 5 nets again as well; the checker then found 7 new
  violations with 3 other held nets, and a third attempt 34 with 5 more, so it was dropped.
- Attempt 2 as it stands keeps the 5 nets as plain wires in the scratch session (out of the
  global router's way, and without guides), so that the router sees every rule against them,
  and writes out any of them that it moves. It moved none (scratch 107 s at 6.1 GB, splice
  54 s at 8.4 GB), and the checker found no violation with a routed net.

::

    ECO route nets routed              4
    ECO route nets with new wires      4
    ECO route nets as frozen       48749
    ECO route clock nets as frozen   907 of 907
    ECO route fillers added            2

Every other net, the 907 clock nets among them, has the frozen database's wires shape for
shape; the full reroute did not run. The threshold round on the routed ECO
(``eco/touchup.tcl``, 74 s) found nothing to do (setup +6.4 ps, hold +12.0 ps, no pin over a
limit).

Before and after
----------------

Figures are sign-off's where it gives them (``make eco-signoff``), the stage's own extraction
otherwise (``*.figures.txt``). eco-03's come from its record and release-1.0.

==============================================  =====================  =====================  =====================
figure                                          route-07, updated kit  eco-03                 eco-04
==============================================  =====================  =====================  =====================
banned instances (check_banned)                 10                     0                      0
setup, SS, func (sign-off)                      +6.4 ps (own)          +7.8 ps                +6.4 ps
setup, SS, shift (own)                          +5,162.9 ps            not recorded           +5,162.9 ps
hold, FF, func (sign-off)                       +12.0 ps (own)         +10.3 ps               +12.0 ps
hold, FF, shift (sign-off)                      +12.0 ps (own)         +10.3 ps               +12.0 ps
slew violations, SS and FF                      2 and 10               0 and 0                0 and 0
capacitance violations                          0                      0                      0
cells added, removed (sign-off ``frozen``)      --                     5, 0                   2, 0
cells resized (swaps included), moved           --                     25, not judged         12, 0
nets rerouted                                   --                     every signal net       4
clock nets with the frozen wires                --                     not compared           907 of 907
clk insertion, spread at SS (check_targets)     395.6, 70.5 ps         398.1, 83.5 ps         395.6, 70.5 ps
clk insertion, spread at FF (check_targets)     246.6, 57.8 ps         248.7, 65.3 ps         246.6, 57.8 ps
wire length (sign-off)                          565,310 um (frozen)    566,172 um             565,310 um
power at the workload (sign-off)                94.41 mW (frozen)      94.48 mW               94.49 mW
IR drop, VDD and VSS (sign-off)                 1.92%, 1.76% (frozen)  1.77%, 1.62%           1.77%, 1.63%
DRC, LVS, routing (sign-off)                    clean (frozen)         clean                  clean
repair session                                  --                     two sessions           89 s, 3.7 GB
routing                                         --                     4,551 s, 24.2 GB       2 attempts: 108 + 40 s, 107 + 54 s; at most 8.4 GB
threshold round on the routed ECO               --                     149 s                  74 s
==============================================  =====================  =====================  =====================

route-07's column under the updated kit is the start figures (``7_0_start.figures.txt``) and
check_targets on that database with its extraction; its wire length, power, IR drop and
checks are the frozen release run's at 5a7fdba's files. The clock figures of eco-04 equal those
of route-07 under the updated kit to 0.1 ps at both corners, since every clock wire is the
frozen one. The ECO's own figures agree with sign-off's: setup +6.4 against +6.43 ps at SS,
hold +12.0 against +12.02 ps at FF in both modes. The 1.0 ps gap that release 1.0 left in
shift-mode hold at FF (own +11.3, sign-off +10.3 ps) does not appear here; eco-03's database
was not rebuilt in this work, so its cause was not examined.

Worst setup path
----------------

Before and after the repair the worst setup path at SS is the same, with the same cells and
wires: ``u_page_report.candidate_index[1]`` to ``u_page_report.out_gen[1]``, +6.4 ps
(``7_0_start.func.setup_ss.rpt``, ``6_final.func.setup_ss.rpt``). Its cause: 18 stages of logic
(an OR tree of the candidate compare, ``OR4x1``, ``OR3x1`` and ``OR5x1`` after a fanout of 25),
a launch clock 405.9 ps after the port against 330.3 ps at the capture register (75.6 ps of
the clock spread, 26.1 ps of it given back as reconvergence pessimism), and the updated kit's
extra M1 to M4 capacitance, which took this path from +33.0 ps in route-07 to +6.4 ps. The ECO
does not touch it; one threshold swap for setup (a ``BUFx6f``) lies on another path.

IR drop
-------

eco-03 and eco-04 read about 0.15 points less IR drop than route-07 at the same power. The
``ir`` check's scripts (``build/signoff/*/ir/VDD.tcl``) differ in the sheet resistance that
they give the layers: the ECO's configuration names the extraction rules for its corners,
whose resistances set M8 to 0.336 and M9 to 0.356 ohm a square (M1 to M7 as in the frozen
run to three digits), while the frozen configuration names none and the check takes 0.401 ohm
a square for both. The bump feed and its straps are on M8 and M9, so their lower resistance
gives the lower drop (12.4 mV against 13.5 mV on VDD). The layout of the grid is the same in
both. The frozen figure, on the higher resistance, is the one to budget.

Sign-off and hand-off
---------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` ended::

    PASS  frozen       7 of 7 items passed, 249 s
    PASS  routing      7 of 7 items passed, 540 s
    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the ``[frozen]`` table keeping ``placement`` (cells_added 2, cells_removed 0,
cells_resized 12, cells_moved 0, nets_rerouted 4), worst slew 313.1 ps at SS
(``place6508/A``, limit 320 ps), 0 router violations and 0 deck violations. The placement
check does not count fillers, so the 9 fillers taken out need no ``except`` entry (a run with
them listed failed on ``except names that match no change``). check_banned found no banned
instance, check_scan flushed all 12 chains, the four-state check passed, and check_targets
missed only the clock tree (listed in ``signoff/pending``).

A first build of this ECO, before the checker was added, failed sign-off's ``routing`` (5
corner spacings on M2 and M3) and ``drc`` (one M2.S.6 at 80.07, 241.25 um, ``net5663``
against ``_03606_``) checks; those are the violations that attempt 1's checker now finds.

``make handoff HANDOFF_DESIGNS=grimma_tc_eco`` then built the ECO's views and read them back::

    check_handoff: grimma_tc_eco at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ff: 12 arcs within 2.0 ps, pins agree

The early clock-to-output that the model leaves out is 16.8 ps under the late one on
``bundle_data[0]`` at SS (435.9 against 452.7 ps) and 8.7 ps at FF, as in route-07 (17.0 and
8.9 ps).
