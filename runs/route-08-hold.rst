route-08: hold repaired where it is measured
=============================================

route-08 is the frozen layout of the same RTL (8629706), constraints, floorplan, pins, power
grid and clock structure as route-07, with hold repaired where it is measured: global routing
keeps a margin that the estimate-to-extraction study below justifies, and the eco stage adds a
delay cell in the filler nearest each endpoint that the extraction leaves under its 7 ps, with
only those nets routed and every other wire held, by the kit-update ECO's code. The eco stage
also keeps slew 5% under the Liberty limit, and the frozen flow's reports after extraction now
read the parasitics before the constraints.

All runs here are on this machine at eight threads. route-07 was rebuilt from commit c4b61ac
with an empty build folder (folder ``r07`` below); its synthesis, floorplan, placement, scan
and clock-tree databases are the ones that route-08 starts from.

1. Why the estimate and the extraction disagree
-----------------------------------------------

On route-07's global-routing database (``5_1_grt``, global routing's estimate) and on its
routed database with the extraction of the routed wires (``5_route`` and its SPEF, before the
eco stage's two threshold swaps), ``scripts/hold_gap.tcl`` lists every endpoint with hold slack
under 60 ps at FF in each mode, each mode in a session of its own with FF alone loaded and the
constraints read after the parasitics, as sign-off times them; it gives each endpoint's class
(port: the path starts at an input port; output; macro; scan: it ends at a scan input;
register: the rest) and the clock arrivals at its launching and capturing registers (for a port
path, the port budgets' reference register). ``scripts/hold_gap.py`` compares the two tables on
the endpoints under 40 ps in both (extraction less estimate, ps; a negative figure is hold
lost; capture and launch are the mean moves of those clock arrivals)::

    mode   class      count   worst     p10  median     p90    best  capture   launch worst est worst ext
    func   macro        116    -9.0    -3.5    -0.4    +6.7   +17.3    -22.4    -17.7     +22.5     +14.4
    func   output       103   -10.9   -10.2    -9.2    -8.4    -7.6       --    -25.7     +35.1     +26.7
    func   port         133    -5.8    -1.6    -0.3    +1.1   +11.8    -18.9    -17.3     +15.1     +17.9
    func   register    1124   -11.9    -4.7    -0.9    +4.6   +11.6    -24.0    -19.9     +21.4     +15.8
    func   scan        2723   -15.6    -1.6    -0.5    +0.4   +12.0    -17.1    -15.5     +21.8     +11.0
    shift  macro        106    -9.0    -3.6    -1.0    +6.7   +17.3    -22.6    -18.1     +22.5     +14.4
    shift  port         123    -8.4    -4.0    -2.7    -1.5    +1.3    -18.5    -19.7     +20.1     +20.3
    shift  register     153    -5.6    -2.3    -1.2    -0.3    +8.4    -18.9    -16.5     +23.0     +21.5
    shift  scan         753   -12.5    -1.7    -0.6    +0.3   +12.0    -23.5    -21.3     +21.8     +11.0

What it shows:

- Every clock arrives 15 to 26 ps earlier at FF on the extraction than on the estimate. The
  estimate's clock wires are too heavy: over route-07's 907 clock nets, the extraction has 0.80
  of the estimate's wire capacitance and 0.81 of its resistance (per net, medians 0.73 and
  0.78; ``scripts/spef_compare.py`` on the estimate written as SPEF and the extraction). Signal
  nets read 0.93 and 0.85 in total. Global routing's estimate takes each layer's resistance and
  capacitance from the platform's layer table, a correlation made on other designs, for every
  net; the clock nets, with double spacing on their roots and long runs on M4 and M5, are
  lighter than that.
- Hold moves by the difference between the launch and capture moves, plus the data path's own
  change, so the common shift of the clock largely cancels: the medians lie between -2.7 and
  -0.3 ps in every class that binds. The body of the distribution is narrow (p10 at -4.7 ps
  at worst, in func registers), and the tail is thin: of 5,334 endpoints, 284 lose more than
  4 ps, 119 more than 6, 60 more than 8, 18 more than 10 and 3 more than 12 (the worst, a scan
  link, 15.6 ps).
- The class that loses most in the body is the output ports (-9.2 ps median: their launching
  registers' clock arrives 25.7 ps earlier while the reference moves less), which sign-off
  holds at +26.7 ps and which never bind. Among the binding classes, the shift-mode input-port
  paths lose most at the median (-2.7 ps, p10 -4.0 ps), and scan links and registers have the
  longest tails.

Two causes were tried on the same endpoints:

- The clock wires' RC. Scaling the estimate's resistance and capacitance by the clock nets'
  ratios (0.81 and 0.80) on M1 to M7, or on M4 to M7 only, moves the mean arrivals past the
  extraction's (+3 to +12 ps) without narrowing the gap: the worst scan link goes to -17.9 and
  -18.6 ps, func registers' p10 to -2.0 and -2.6 ps, and shift-mode port paths' median to -3.5
  and -4.9 ps. The estimate's clock RC explains the common shift of the arrivals, not the
  hold gap; a correction of the layer table would not let global routing keep less margin, so
  the flow keeps the platform's table.
- The port budgets' reference. Read before the parasitics, as the frozen flow's own reports
  after extraction did until this work, the constraints choose the reference register on wires
  without parasitics: func-mode port paths then lose 2.4 ps at the median (p10 -3.8 ps) against
  0.3 ps (p10 -1.6 ps) when the reference is chosen on the extraction, and shift-mode port
  paths +0.3 against -2.7 ps. That part of the gap is the stage's reading order, not the
  layout, and ``flow/extract.tcl`` and the eco stage now read the extraction before the
  constraints, as sign-off and the kit-update ECO do. route-06's 12.5 ps on its port paths was
  read with the old order; route-06's databases were not rebuilt, so how much of it was the
  reference was not measured.

What is left is each endpoint's own change: the skew between its launching and capturing
branches and its data wire, which no uniform correction of the estimate removes. Hold is
therefore repaired where it is measured: global routing keeps enough margin for the body of the
gap, and the eco stage repairs the tail on the extraction.

2. Margins
----------

Global routing keeps 15 ps of hold at FF: the eco stage's 7 ps plus 8 ps, which covers the
loss of all but 60 of route-07's 5,334 endpoints (1.1%). The clock stage keeps its 5 ps; the
study gives no reason to change it (its buffers serve the macros' inputs, which need 50 ps at
every corner). route-07's 22 ps would cover all but 3 endpoints, at about 3,100 more buffers.

Global routing at 15 ps, judged at global routing on route-07's clock-tree database (the same
database route-08 starts from), against route-07's 22 ps:

=====================================  ================  ================
figure (global routing's estimate)     route-07, 22 ps   route-08, 15 ps
=====================================  ================  ================
setup SS, hold FF                      +18.3, +15.7      +30.9, +11.8
hold buffers, clock stage              803               803
hold buffers, global routing           4,154             1,190
cells, cell area (um2)                 46,710, 6,765.5   43,746, 6,463.0
run time, peak memory                  2,461 s, 2.0 GB   820 s, 1.9 GB
=====================================  ================  ================

Hold buffers are counted by ``scripts/hold_buffers.py`` in each stage's database (global
routing's count less the clock stage's). By the endpoints that they serve, route-08's 1,993
after global routing are 823 on scan inputs, 777 ahead of logic to register inputs, 375 ahead
of logic to macro inputs, 11 ahead of logic to scan inputs, 5 on macro inputs and 2 on register
inputs; route-07's 4,957 were 3,662 on scan inputs, 943, 329, 14, 6 and 3. The 3,100 buffers
that the 7 ps between the margins cost went almost all to scan links. The estimate's worst hold
at FF (+11.8 ps, on a bundle macro's write-data input) lies under the 15 ps because the
incremental global route and legalisation after the repair moved it; route-07's read 15.7 ps
under its 22.

The same comparison on route-08's own endpoints (its global-routing estimate against the
extraction of its routed wires, before the eco stage) shows the same gap, as expected with the
same estimate::

    mode   class      count   worst     p10  median     p90    best  capture   launch worst est worst ext
    func   macro        196   -12.0    -3.5    +0.5   +13.1   +22.1    -23.0    -16.7     +11.8     +10.7
    func   output        82    -9.9    -9.4    -8.4    -7.6    -6.4       --    -25.0     +35.6     +27.9
    func   port         339   -11.8    -3.1    -0.6   +10.9   +13.6    -20.5    -17.6     +13.7      +4.9
    func   register    1155   -13.4    -4.7    -0.8    +4.8   +10.9    -23.1    -19.0     +15.1     +14.2
    func   scan        5566   -15.9    -1.4    -0.5    +0.3   +13.9    -19.8    -17.9     +15.0      +8.5
    shift  macro        166   -12.0    -3.7    +0.1   +12.7   +22.1    -23.2    -17.1     +11.8     +10.7
    shift  port         318   -14.0    -5.4    -2.8    +8.6   +11.2    -20.6    -19.9     +16.7     +14.1
    shift  register     133    -6.0    -2.1    -1.2    -0.4   +10.9    -18.1    -16.0     +15.2     +14.8
    shift  scan        1699   -11.9    -1.3    -0.6    +0.2   +11.5    -22.1    -19.9     +15.0     +10.7

On route-08's extraction 4 endpoints were under 7 ps at FF, all func-mode input-port paths
(worst +4.9 ps), and one at SS; the eco stage repaired them (below).

3. The run
----------

``make final`` in this work's build folder at commit 3e203c8's flow (the eco stage of commit
0c1fdb1, the margin of 6e696f5), eight threads. Synthesis, floorplan, placement, scan and the
clock tree were not run again: their stamps (the hashes of every input, which this job does not
change) equal the rebuilt route-07's, and their databases are route-07's, copied. Global routing
ran once in a folder of its own at the committed commands (the comments of
``flow/global_route.tcl`` were written afterwards, and its stamp taken again), and its database
was taken into the build folder; detailed routing and every later stage ran under make. A clean
checkout has not rebuilt route-08; that is release 1.2's run, which is still to come.

==========================================  ==================  ==================
stage                                       route-07 (rebuilt)  route-08
==========================================  ==================  ==================
global routing: run time, peak memory       2,461 s, 2.0 GB     820 s, 1.9 GB
detailed routing: run time, peak memory     5,341 s, 23.7 GB    6,154 s, 23.8 GB
eco stage: repair session                   old flow, 2 swaps   209 s, 3.7 GB
eco stage: routing with held wires          none needed         2 attempts: 119 + 82 s, 158 + 150 s; at most 6.8 GB
==========================================  ==================  ==================

route-08's detailed routing ran beside a CI run and the study's sessions, route-07's beside
global routing trials. The eco stage found on the extraction (``5_3_eco.log``)::

    ECO before setup_ss           26.3 ps
    ECO before hold_ff             4.8 ps
    ECO before hold_ss             5.9 ps
    ECO before electrical         32 pins over 304 ps
    ECO electrical: 32 pins over a limit, 2 drivers swapped to their SLVT twins
    ECO buffer: tie net scan_out_tie_low_0 has a pin over its limit; tie nets are left as routed
    ECO hold u_lookup.request_gen[0]_reg/D     +4.8 ->  +12.2 ps  HB1xp67, 0.30 um away
    ECO hold u_generation.g_group[59].group_generation[8]_reg/SI  +5.9 -> +8.3 ps  HB4xp67, 0.30 um away
    ECO hold u_lookup.request_page[8]_reg/D    +6.0 ->  +14.6 ps  HB1xp67, 0.30 um away
    ECO hold u_lookup.request_pc[0]_reg/D      +6.3 ->  +13.9 ps  HB1xp67, 0.30 um away
    ECO hold u_lookup.request_pc[2]_reg/D      +6.7 ->  +14.7 ps  HB1xp67, 0.30 um away
    ECO threshold round setup_swaps 1, setup_ss 32.2 ps
    ECO cells new 5, resized 0, swapped 3, moved 0, fillers_removed 14; nets to route 10

(lines shortened). The 30 pins left over 304 ps are the 30 tag-macro data inputs of one tie-low
net; the macros' Liberty gives them no limit that they break, sign-off does not count them, and
a trial on route-07 showed that a buffer there, sized on a net that has no wire yet in the
repair session, read 380 ps once routed, so tie nets are left as routed. The routing step's
first attempt routed the 10 nets, and the checker found 2 violations with the held nets
``_14220_`` and ``net7600``; the second attempt, with those two shown as plain wires, routed
clean::

    ECO route nets routed             10
    ECO route nets with new wires     10
    ECO route nets as frozen       45782
    ECO route clock nets as frozen   907 of 907
    ECO route fillers added            5

The stage's own figures on a fresh extraction, each mode and corner in a session of its own:
setup +32.2 ps at SS, hold +7.2 ps (func) and +10.7 ps (shift) at FF, +25.3 ps at SS in both,
no slew, capacitance or fanout violation. The worst setup path is again the page report's
generation select (``u_page_report.status_phase`` to ``out_gen[1]``); the worst hold path at FF
is the input-port path ``fetch_gen[1]`` to ``u_lookup.request_gen[1]``.

Sign-off
--------

``signoff run signoff/grimma_tc.toml --record`` on the final database ended::

    SIGNOFF PASS grimma_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks: check_floorplan passed on the placed database; check_scan flushed all
12 chains (647 bits each; its first run in this folder failed for want of the scan stage's
chain list, which had not been copied with the stage's databases, and passed once it was);
check_xprop passed; check_targets found the clock tree's listed misses only, 394.0 ps mean
insertion and 66.6 ps spread at SS (245.7 ps and 54.6 ps at FF).

Before and after
----------------

route-07's figures are its release record's (runs/route-07-release, reproduced by the rebuild
here: setup +33.0 ps, hold +11.0 ps on its final extraction) and, for the IR drop, a run of the
``power`` and ``ir`` checks on the rebuilt route-07 with the sign-off configuration of this
work; route-08's are this sign-off's, check_targets' and ``scripts/hold_buffers.py``'s.

==============================================  ======================  ======================
figure                                          route-07                route-08
==============================================  ======================  ======================
sign-off                                        PASS                    PASS
hold buffers: clock stage, global routing, eco  803, 4,154, 0           803, 1,190, 5
hold buffers by endpoint (final database)       3,662 scan inputs,      824 scan inputs, 777
                                                943 via logic to        via logic to register
                                                register inputs, 329    inputs, 375 via logic
                                                via logic to macros,    to macros, 11 via
                                                14, 6 macro, 3          logic to scan, 6
                                                register inputs         register, 5 macro
final cells (after placement), cell area        46,710 (41,104),        43,751 (41,104),
                                                6,765.5 um2             6,463.3 um2
setup, SS (func)                                +33.0 ps                +32.2 ps
hold, FF, func and shift                        +11.0, +11.0 ps         +7.2, +7.2 ps
hold, SS, func and shift                        +25.0, +25.0 ps         +25.3, +25.3 ps
worst data slew, SS and FF                      308.5, 316.2 ps         302.3, 298.4 ps
port skew, SS                                   42.4 ps                 40.8 ps
power at the workload (TT)                      94.41 mW                94.31 mW
  cells (power less macros), leakage            7.79 mW, 2.13 mW        7.69 mW, 2.13 mW
wire length                                     565,310 um              563,249 um
clk insertion, spread at SS (check_targets)     393.8, 68.8 ps          394.0, 66.6 ps
clk insertion, spread at FF (check_targets)     245.5, 56.6 ps          245.7, 54.6 ps
IR drop, VDD and VSS (sign-off)                 1.77% (trial, VDD)      1.76%, 1.62%
DRC, LVS, routing                               clean                   clean
LEF abstract (``flow/abstract.py``)             --                      the same file, byte
                                                                        for byte
==============================================  ======================  ======================

route-07's hold buffers by endpoint are those of its global-routing database, where the eco
stage added none. Its 1.92% and 1.76% IR drop in its release record were taken at 0.401 ohm a
square on M8 and M9; with the configuration of this work the rebuilt route-07 reads 1.77% on
VDD (only the worse rail's figure was written). Power and leakage are at TT; the standard
cells' share is the total less the macros' 86.62 mW.

Worst paths: setup at SS is still the page report's generation select
(``u_page_report.status_phase`` to ``out_gen[1]``, +32.2 ps; route-07's started at
``candidate_index[1]``), bound by its five 512-to-1 select levels. Hold at FF moved from
route-07's scan link between the protection banks (+11.0 ps; +25.3 ps at SS in route-08) to
the input-port path ``fetch_gen[1]`` to ``u_lookup.request_gen[1]`` (+7.2 ps): with 15 ps at
global routing, the port paths on the lookup's request registers are the endpoints that the
extraction takes furthest, and the eco stage brought the five under 7 ps up to 7 ps or more.

The LEF abstract that the hand-off writes is the same file for route-07 (rebuilt) and route-08:
outline, pins, pin order, macro places and power grid are unchanged, so the processor top's
integration carries over. Cells, area and wire length fall with the 2,959 hold buffers fewer.

What stays open from this job: release 1.2, the clean-checkout ``make signoff`` with its
release runs and hand-off read-back, has not run; route-08's global routing database was made
by a trial of the committed commands and brought into the build folder, not by make.

