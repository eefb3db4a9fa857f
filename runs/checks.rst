Scan chains and the project's own checks: first runs
====================================================

Scan stitching
--------------

``flow/scan.tcl`` stitched the placed database of the place-03 run in about 5 s. It removed
the 237 tie cells that held SI low during placement and added no cell, so no detailed placement
followed. Every SDFH flop is on a chain. The clk flops are cut into eleven strips of equal flop
count from west to east, one per core chain in the order of the ports on the south edge, and
the pclk flops form chain 11. Each chain runs up the west half of its strip and back down the
east half, in bands walked east and west in turn. The five synchronizers (two reset
synchronizers and three handshake synchronizers) keep their first and second stages next to
each other, first stage first, so no first stage feeds anything but its own second stage and no
chain ends on one. Every flop and every clock gate still takes SE from ``scan_en``.

==========  =====  =======  ====================
chains      clock  flops    scan wire (um, each)
==========  =====  =======  ====================
0 to 10     clk    608      1,135 to 2,053
11          pclk   59       170
==========  =====  =======  ====================

The stage writes ``scan_chains.txt`` (chain, order, instance, clock and whether the flop's QN
carries the shifted bit inverted, since SDFH has only QN) and the netlist ``3_scan.v``. The
clock tree stage, which leaves the scan enable free, then found 3,448 hold misses. The worst
was the SI pin of chain 8's first flop, fed straight from ``scan_in[8]``. Hold repair fixed
them all.

Scan shift simulation
---------------------

``scripts/check_scan.py`` simulates shift mode in Icarus with the kit's cell models. Both clocks
run at 10 ns, ``scan_en`` and ``test_mode`` are 1 and the resets are released. Each chain takes
672 bits (the longest chain plus 64): zeros with a walking one at a place of its own, then
alternating bits, then random bits. The script expects every bit at ``scan_out`` exactly
chain-length cycles later, inverted for chains of odd length. It also checks that every SDFH
flop of the netlist is listed once in the chain file.

Flop outputs get 100 ps of delay in a copy of the sequential models. With zero-delay cells, a
flop's new output and the clock edge of a flop deeper in the tree fall in one time step, and
only the simulator's event order would keep the shift right. A run of the clock tree netlist
without the delay gave the same outputs for 1,216 cycles, so the delay is a safeguard that no
run has yet needed.

========================================  ======  ====================================
netlist                                   result  figures
========================================  ======  ====================================
``3_scan.v``                              pass    12 chains, 0 wrong bits, 79 s
netlist of ``4_cts.odb``                  pass    12 chains, 0 wrong bits, with the
                                                  clock tree and hold buffers
``3_scan.v`` with two SI pins swapped     fail    chains 3 and 4
========================================  ======  ====================================

For the failing case a copy of ``3_scan.v`` swapped the SI nets of chain 3's flop 300 and
chain 4's flop 100, so the chains became 808 and 408 flops long::

        3   clk    608    672    344  607
        4   clk    608    672    446  607
    check_scan: FAIL: chains 3 4 do not shift their pattern through

Targets
-------

``scripts/check_targets.py`` calls ``scripts/check_floorplan.py`` for the outline, keep-outs,
pin sides, macro orientation, routing layers and the M7 reservation, prints the figures behind
those verdicts, and checks the SLVT share, the cell count and the clock trees itself. The cell
count takes every standard cell but taps, fill and decaps. The statement of work gives about
45,000 cells, and one fetch queue entry moves the count by only about 1%, so a count within 10%
is taken as met. Insertion is the mean clock arrival at the registers at SS, and skew the spread
of those arrivals. Both are held to 10% over the plan's 300 ps and 40 ps. Before the clock tree
stage the clock figures are reported as not judged. On a final database the check also times
hold at FF on its final extraction, each mode in a session of its own with the FF views alone
and the parasitics read before the constraints, as sign-off does, and misses a worst slack
under the 6 ps that the integration notes keep for flat timing (Hold margin for flat timing).

=================================  ===================  ====================  ==============
target                             ``3_scan.odb``       ``4_cts.odb``         limit
=================================  ===================  ====================  ==============
starting utilization               52.02%               52.02%                52%, 1 point
die aspect                         1.601                1.601                 1.6, 0.01
pins per interface                 on their edges       on their edges        edge per plan
macro orientation                  met                  met                   per group
M7 tracks reserved                 33.2%, no shape      33.2%, no shape       one third
signal layers, supply pins         M2 to M7, M8 and M9  M2 to M7, M8 and M9   M7, M8 and M9
SLVT share                         0.0% (2 cells)       0.0% (12 cells)       25%
placed cells                       40,858 (-9.2%)       45,438 (+1.0%)        45,000, 10%
clk insertion, mean (range)        not judged           431.2 (369.6 to       330 ps
                                                        493.3) ps, miss
clk skew at the registers          not judged           123.7 ps, miss        44 ps
pclk insertion, skew               not judged           87.5 ps, 4.8 ps       330, 44 ps
=================================  ===================  ====================  ==============

The clock figures of ``4_cts.odb`` rest on placement estimates of the wires and are the first
stage's. ``report_clock_skew`` gave 243.2 ps for setup on clk, set by a clock gate's enable
check against a reset synchronizer flop, and 153.5 ps for hold, between a fetch queue entry and
a bundle output register. The clk tree misses both clock targets at this stage.

Two bad databases showed the check failing, and a missing database stops it with exit code 2:

=======================================================  =============================================
input                                                    result
=======================================================  =============================================
``3_scan.odb`` with every third LVT logic cell in SLVT   ``MISS SLVT holds 33.3% of the cells, above 25%``
``3_scan.odb`` with one M8 wire on ``scan_out[0]``       ``MISS net scan_out[0] is routed on M8``
route-10's ``6_final.odb``, hold +5.9 ps in func         ``MISS worst hold slack at FF in func is
                                                         +5.9 ps, under 6 ps at 1 endpoint``
route-10's ``6_final.odb`` without its FF extraction     ``cannot run: no extracted parasitics at
                                                         ...``, exit 2
a hold report with a line of another form                ``cannot run: unparsed line in ...``, exit 2
no database                                              ``cannot run: no database at ...``, exit 2
=======================================================  =============================================

Not checked
-----------

These checks have not yet run on a routed or final database, so the routed layers, the M7
channels under real wiring and the final clock figures with extracted parasitics are still
open. The simulation shifts only, with no capture cycle, and proves no fault coverage.
