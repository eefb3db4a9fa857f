route-05: clean-checkout run of the revised clock, scan and eco stages
======================================================================

``make signoff`` in a fresh clone of commit 719217f (frozen RTL 8629706) with an empty build
folder, eight threads. It carries the gate-grouped scan chains and the macro tap of
runs/hold-01 and runs/cts-03, the hold margins of 5 ps (clock stage) and 15 ps (global
routing), and the eco stage that routes only the changed nets and the nets whose wires
cover them.

Stages
------

=====================================  ================  ================
figure                                 route-04          route-05
=====================================  ================  ================
placement: setup SS, cells             +38.3, 40,525     +38.3, 40,525
clock stage: setup SS, hold FF         +25.9, +14.9      +26.0, +5.0
clock stage: cells                     44,318            42,013
global route: setup SS, hold FF        +32.6, +13.4      +30.6, +13.3
global route: cells, overflow          47,476, 0         43,043, 0
global route: hold buffers             6,332             1,879
global route: run time                 897 s             699 s
routed, extracted: setup SS, hold FF   -49.0, +7.7       -15.9, +7.0
detailed route: run time, peak memory  2,604 s, 23.8 GB  5,256 s, 24.2 GB
=====================================  ================  ================

The worst routed paths are the same as in route-04: ``u_page_report.candidate_index[0]``
to ``out_gen[1]`` and ``status_gen[1]`` (-15.9 and -15.2 ps), through the fifth 512-to-1
generation select. The router's own DRC report was empty.

Eco stage
---------

Repair on the extracted parasitics changed 19 cells (new, resized or moved) and swapped 3
in threshold. The nets to route again were the 40 nets on those cells and 635 nets whose
M1 to M3 wires cover a changed cell or a pin of those nets, 675 in all, and guides were
cleared on the other 44,426. The first attempt ran the router's full passes over the
die for 2,946 s (iteration 0 left 1,633 violations, iteration 2 about 500) and then
stopped with::

    [ERROR DRT-1231] Pin u_generation.g_group\[54\].group_generation\[11\]_reg/SE does not have access point

That SE pin is on ``net9432``, a 73-pin branch of the scan-enable tree that was not among
the 675 nets, so a rerouted neighbour took its last access point. The second attempt added
the 87 nets with wires within a micron of that flop (763 nets in all). It passed the point
where the first one stopped, but its violations stalled over the standing wires:

=========  ==========
iteration  violations
=========  ==========
0          3,968
1          576
2          493
3          461
4          460
=========  ==========

The remaining violations lie between listed nets and wires that the router may not move,
so the later iterations, at about four minutes each up to the 30th, could not clear them.
We stopped the attempt in its fifth iteration (after about 50 minutes), and the stage fell
back, as written, to routing every signal net again on the repaired database's guides,
with the reason printed::

    eco route: attempt 2 failed without a blocked pin:
    eco route: the changes could not be routed over the standing wires; every signal net is routed again

Routing a few hundred nets over the standing wires is not quicker here than routing them
all: the router still visits every tile in each pass, and the listed nets include 22 of
more than 30 pins whose pins sit all over the die.

Abstract on the routed block
----------------------------

flow/abstract.py wrote the processor top's abstract from route-05's routed database
(5_route.odb). Its own checks passed: no shape of the block lies in an M7 opening, and each
M9 strap stands under a pad column of its rail. It has 912 signal pins, three VDD and three
VSS straps, and 27 M7 openings over 851 of the 2,579 tracks.

Full reroute and sign-off
-------------------------

The full reroute on the repaired database's guides took 4,748 s at 23.0 GB and ended with
no violation. On its fresh extraction the block had +34.2 ps of setup at SS and +10.1 ps of
hold at FF, with 43,060 cells. The final stage then wrote its own parasitics, and the
sign-off command ended::

    FAIL  clocks       14 of 16 items passed, 992 s
            fail slew/func/TT: 62.031 ps (at most 60), u_counters.event_reg[5]_reg/CLK; 1 of 6464 pins over
            fail slew/shift/TT: 62.031 ps (at most 60), u_counters.event_reg[5]_reg/CLK; 1 of 6464 pins over
    FAIL  record       21 of 22 items passed, 0 s
            fail cell_area_um2: 6393.2, recorded as 6841.1 (within 137)
    SIGNOFF FAIL grimma_tc (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

One register's clock pin has 62.0 ps of slew at TT against sign-off's 60 ps. Its leaf was
not traced in this session. The record check fails because the cell area moved 6.5% from
route-04's recorded figure; a run with ``--record`` renews it, and was not made. Every other
check passed: slack in both modes at every corner, LVS, DRC, routing, IR drop, power,
equivalence and mutants (with the survivor of the plan's Verification section).

=========================================  ==============  ==============
sign-off figure                            route-04        route-05
=========================================  ==============  ==============
worst setup slack, SS                      +35.1 ps        +34.2 ps
worst hold slack, FF (both modes)          +10.0 ps        +10.2 ps
port skew                                  32 ps           46.7 ps
clock latency, clock skew (sign-off)       370 ps, 59 ps   371 ps, 68 ps
static IR drop                             1.92%           1.92%
power at the workload                      94.35 mW        94.30 mW
cells (final)                              47,483          43,060
cell area                                  6,841.1 um2     6,393.2 um2
wire length                                557,221 um      560,073 um
=========================================  ==============  ==============

The project's own checks: check_floorplan passed, check_scan flushed all 12 chains (582 or
583 flops on the clk chains, 59 on the pclk chain), and check_targets missed only the clock
tree. On the final extraction the clk registers average 395.9 ps at SS (372.3 to 445.5 ps,
a spread of 73.2 ps) and 247.4 ps at FF (spread 52.8 ps). The placement estimate at the
clock stage had given 419.8 ps and 69.1 ps at SS, so the extracted mean is 24 ps lower and
the spread 4 ps wider. The four-state check's outcome is in the run's log, which ended
after this record was written.
