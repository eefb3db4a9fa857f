route-04: make signoff from a clean checkout
============================================

.. image:: route-04-layout.png

This run is ``make signoff`` in a fresh clone with an empty build folder, on the frozen RTL
(commit 8629706) and the flow of commit 5552d5d. The clone was started at commit 1359d87 and
brought up to 5552d5d while it ran; each later commit changed only stages that had not yet
run (global routing, then the eco stage), and the content stamps reran exactly those. It
adds to route-03 the clock stage of cts-02 (ICGx4 gates, local gate clusters, clock port
buffers, latency balancing), the scan port buffers, 25 ps of hold margin and 10% of slew
margin at global routing, and the eco stage on the routed database.

=================  ========  ======  ========  ========  ========  =======  ============
stage              WNS SS    TNS     hold SS   hold FF   overflow  cells    utilization
=================  ========  ======  ========  ========  ========  =======  ============
synthesis          --        --      --        --        --        40,987   51.92% start
placement          +38.3     0       +13.3     --        --        40,525   53.8%
clock tree         +25.9     0       +17.0     +14.9     --        44,318   55.0%
global route       +32.6     0       +36.3     +13.4     0         47,476   55.8%
routed, extracted  -49.0     -91.2   +18.8     +7.7      --        47,476   55.8%
eco, extracted     +30.2     0       +21.3     +10.0     --        47,483   55.8%
sign-off           +35.1     0       --        +10.0     --        47,483   55.8%
=================  ========  ======  ========  ========  ========  =======  ============

Times are in ps. Up to global routing the figures are the flow's estimates; the routed and
eco rows are the flow's own extraction with the platform's rules (flow/extract.tcl), and the
last row is sign-off's.

The eco stage
-------------

Detailed routing took 2,604 s (23.8 GB peak) and ended clean. Extracted, it missed setup by
49 ps on two page report paths (an OR4x1 driving 20 fF of routed wire, and a launch clock
47 ps later than the capture clock), and three nets broke the 320 ps slew limit by under
1 ps. The repair step buffered one net, resized 3 cells, swapped 28 to SLVT in place and
added 6 hold buffers; 10 cells changed, and 1,066 nets were listed to route again.

Routing only those nets over the standing wires stopped five minutes in with DRT-1231 (the
SI pin of ``u_lookup.s2_page_decoded[57]_reg`` left without an access point by the
standing wires), the same failure as in the run before the fallback existed. The stage then
routed every signal net again on the repaired database's guides, which took 2,422 s and
ended clean. Extracted afresh, setup was +30.2 ps at SS and hold +10.0 ps at FF.

Sign-off
--------

The first whole run on this layout ended::

    SIGNOFF FAIL grimma_tc (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item was a pending row with nothing left under it (hold at FF in both modes,
slew at FF in both modes, the scan port buffer, the port register skew) or the record of
route-03's cell area. Setup passed at +35.1 ps, hold at +10.0 ps, and DRC, LVS, routing, IR
drop, power, gatesim, equiv, rtl and crossings passed. The rows were removed and the run was
made again with ``--record``; its verdict is in runs/route-04-signoff.txt.

The project's own checks on the final views: check_floorplan meets every target, check_scan
shifts all twelve chains, check_xprop passes, and check_targets meets everything but the
clock tree's insertion (mean 418.6 ps, at most 330) and skew (52.3 ps, at most 44), on
placement estimates of the final database.
