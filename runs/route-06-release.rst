route-06: the frozen layout, from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, eight
threads, frozen RTL 8629706. The run began at commit 7395b7f. Its eco stage stopped twice on
faults of the new repair, and the checkout was brought to commit 4ad5611 during detailed
routing and to 0b3d515 after the second stop; make then went on from the eco stage. The
stages before it (synthesis to detailed routing) read none of the files that those commits
changed (flow/eco.tcl, flow/eco_route.tcl, eco/, the Makefile's eco rules), so make's content
stamps kept them, and a run from an empty folder at 0b3d515 repeats them.

What changed from route-05: the clock stage moves the one register that the tree builder
left on a branch net to the nearest leaf (``u_counters.event_reg[5]``, 27.7 um from its new
leaf buffer), and the eco stage repairs with threshold swaps first (runs/eco-01, last
section).

Stages
------

=====================================  ================  ================
figure                                 route-05          route-06
=====================================  ================  ================
placement: setup SS, cells             +38.3, 40,525     +38.3, 40,525
clock stage: setup SS, hold FF         +26.0, +5.0       +26.9, +5.0
clock stage: cells                     42,013            42,017
global route: setup SS, hold FF        +30.6, +13.3      +37.0, +15.0
global route: cells, overflow          43,043, 0         43,062, 0
global route: hold buffers             1,879             1,889
global route: run time                 699 s             597 s
routed, extracted: setup SS, hold FF   -15.9, +7.0       -35.0, +2.5
detailed route: run time, peak memory  5,256 s, 24.2 GB  5,120 s, 23.5 GB
=====================================  ================  ================

The hold buffers are those that repair inserted at the clock stage (847) and at global
routing (1,042). Placement is the same database as in route-05; from the clock stage on the
moved register changes the tree, and the runs part. The router's own DRC report was empty.
The worst routed setup paths are again the page report's ``out_gen[1]`` and ``status_gen[1]``
paths through the fifth 512-to-1 generation select, now at -35.0 ps; the worst routed hold
path at FF is the input ``fetch_gen[0]`` into ``u_lookup.request_gen[0]`` (+2.5 ps).

Eco stage
---------

The threshold session (flow/eco.tcl, 162 s) swapped 18 cells for setup and the driver of one
violating net, which took setup from -35.0 to +32.4 ps at SS. It left 6 pins over the slew
limit and hold at +2.5 ps at FF, under its 7 ps, so it wrote the reason and make ran the full
repair in a session of its own (199 s)::

    eco: threshold swaps left: 6 pins over a slew or capacitance limit, hold 2.5 ps at FF, under 7 ps; the full repair follows

On the routed database again, the full repair fixed the one slew net, resized 65 cells for
setup (6 up, 59 in threshold) to +47.4 ps and inserted 10 hold buffers to +7.3 ps at FF::

    ECO: 15 cells new, resized or moved, 56 swapped in threshold, 0 removed, 953 nets to route again (780 of them only for their wires over a changed cell or pin)

With 953 nets listed, above the stage's 200, no attempt was made over the standing wires, and
every signal net was routed again on the repaired database's guides, with the reason
printed::

    eco route: 953 nets listed, more than 200; no attempt over the standing wires
    eco route: the changes could not be routed over the standing wires; every signal net is routed again

The second line is the fallback's general message; here no attempt was made.

The full reroute took 4,902 s at 23.0 GB and ended with no violation, and every signal net had
wires. On its fresh extraction the block had +45.5 ps of setup at SS and +8.5 ps of hold at FF,
with 43,072 cells. The stage's own extraction also listed the slew misses below
(build/grimma_tc/5_3_eco.extracted.electrical.rpt), but the flow reports and does not stop on
them.

Sign-off
--------

The sign-off command ran on the final database with ``--record``::

    FAIL  electrical   9 of 13 items passed, 484 s
            fail slew/func/TT: 2 pins over; worst u_protect.hold_age[0][1]_reg/SE 0.3204 ns (at most 0.32), u_protect.hold_age[0][0]_reg/SE 0.3203 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst u_protect.hold_age[0][1]_reg/SE 0.339 ns (at most 0.32), u_protect.hold_age[0][0]_reg/SE 0.3389 ns (at most 0.32)
            fail slew/shift/TT: 2 pins over; (the same pins)
            fail slew/shift/FF: 23 pins over; (the same pins)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL grimma_tc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock check passed: the worst clock pin has 54.7 ps of slew at TT
(``u_fetch_queue.bundle_data[255]``), against 62.0 ps in route-05 before the register moved.
Every other check passed as well, among them slack in both modes at every corner, LVS, DRC,
routing, IR drop, power, equivalence and mutants.

The failing pins are all loads of one scan-enable net, ``net9420``: a BUFx24 (``wire9432``)
drives 75 SE pins, about 100 fF, from a 238 ps input slew that the BUFx24 above it
(``load_slew9434``, 58 loads) gives. Placement's repair built this part of the scan-enable
tree and left it at about 99% of the 320 ps limit (316.6 ps at SS in this run). The eco
stage's full repair counted the net at its 5% margin but changed nothing on it, and the full
reroute then moved its wires to 339.0 ps at FF. In a trial on the final database the SL twins
of both buffers left 337.5 ps, since the wire and the 75 loads set the slew. The fix is to
split the net with another buffer, and to build the scan-enable tree with a real slew margin
at placement. Either takes another routing pass, which did not fit in this session beside the
kit-update ECO. The misses are listed in ``signoff/pending``.

==================  ==================================================================  =========
mode and corner     worst setup path; worst hold path                                   slack
==================  ==================================================================  =========
func, SS            ``store0_line[6]`` to ``u_protect.ready[0]``                        +46.6 ps
func, SS, hold      ``scan_in[10]`` to ``u_page_report.pending[501]/SI``                +22.1 ps
func, TT            ``store0_line[6]`` to ``u_protect.ready[0]``                        +199.4 ps
func, TT, hold      ``scan_in[10]`` to ``u_page_report.pending[501]/SI``                +17.9 ps
func, FF            ``store0_valid`` to ``u_protect.ready[0]``                          +280.2 ps
func, FF, hold      ``u_fill.inst_data[59]`` to ``u_lookup.op_fields_held[3]/D``        +8.5 ps
shift, SS           ``apb_paddr[4]`` to ``u_apb.prdata_reg[27]``                        +5,247 ps
shift, FF, hold     ``u_fill.inst_data[59]`` to ``u_lookup.op_fields_held[3]/D``        +8.5 ps
==================  ==================================================================  =========

The worst setup path at SS now starts at a store port: the eco stage brought the page
report's generation-select paths from -35.0 ps to past +46 ps, and the store ports' 680 ps
budget into the protection ready flags binds next. The hold paths are a scan input into its
first flop (SS and TT) and a register to register path into the lookup's held operand (FF),
where the stage's hold repair stopped at its 7 ps margin.

=========================================  ==============  ==============  ==============
sign-off figure                            route-04        route-05        route-06
=========================================  ==============  ==============  ==============
verdict                                    PASS            FAIL            FAIL
failing checks                             --              clocks, record  electrical
worst setup slack, SS                      +35.1 ps        +34.2 ps        +46.6 ps
worst hold slack, FF (both modes)          +10.0 ps        +10.2 ps        +8.5 ps
port skew                                  32 ps           46.7 ps         41.0 ps
worst clock pin slew, TT                   --              62.0 ps         54.7 ps
clock latency, clock skew (sign-off)       370 ps, 59 ps   371 ps, 68 ps   371 ps, 61 ps
static IR drop, VDD and VSS                1.92%           1.92%, 1.75%    1.92%, 1.75%
power at the workload                      94.35 mW        94.30 mW        94.32 mW
cells (final)                              47,483          43,060          43,072
cell area                                  6,841.1 um2     6,393.2 um2     6,394.5 um2
wire length                                557,221 um      560,073 um      560,113 um
=========================================  ==============  ==============  ==============

The IR figures are the worst static drop of each rail at the workload's power, from the pads
as point sources on the M9 straps: 13.4 mV on VDD at ``u_protect.g_bank[1].u_bank.u_bits``
and 12.3 mV on VSS at ``u_bundle_store.g_macro[0].u_bundle``. The run's figures renewed
``runs/signoff.csv`` (``--record``).

The make run was stopped after the frozen design's sign-off, before its ECO step, because
the kit-update ECO was already being built from this database in a separate ``make kit-eco``
(runs/eco-02-kit-update.rst). The project's own checks ran alone on the same files:
check_floorplan passed, check_scan flushed all 12 chains (582 or 583 flops on the clk chains,
59 on the pclk chain, 647 bits each), check_xprop passed (9 control outputs known from cycle
48 to 464), and check_targets missed only the clock tree. On the final extraction the clk
registers average 395.9 ps at SS (373.5 to 440.6 ps, a spread of 67.0 ps) and 247.3 ps at FF
(spread 54.0 ps); pclk's 59 registers average 104.6 ps at SS with 6.4 ps of spread.

The layout picture is runs/route-06-layout.png.
