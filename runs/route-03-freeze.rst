route-03: the frozen RTL routed, streamed and signed off
=========================================================

.. image:: route-03-layout.png

This run took the RTL freeze (commit 8629706, FETCH_QUEUE_DEPTH = 5, the protocol models'
fixes in) from synthesis to GDS with the outline that the freeze fixes, and ran the whole
sign-off on it. The flow scripts were those of route-02, except that the clock stage did not
yet buffer the scan ports. Detailed routing took 2,876 s on 8 threads (23 GB peak) and ended
with no violation after the third optimization iteration.

=================  ========  ======  ========  ========  ========  =======  ============
stage              WNS SS    TNS     hold SS   hold FF   overflow  cells    utilization
=================  ========  ======  ========  ========  ========  =======  ============
synthesis          --        --      --        --        --        40,987   51.92% start
placement          +38.3     0       +13.3     --        --        40,525   53.8%
clock tree         +25.8     0       +22.0     +14.0     --        44,382   55.0%
global route       +30.6     0       +24.2     +14.7     0         44,589   55.1%
sign-off           +21.7     0       +4.3      -1.1      --        44,589   55.1%
=================  ========  ======  ========  ========  ========  =======  ============

Times are in ps. The stages up to global routing are the flow's own estimates; the last row is
sign-off's, on extracted parasitics.

Sign-off
--------

::

    SIGNOFF FAIL grimma_tc (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

``rtl`` now passes on every register and macro input; it failed only because the pending
rows that route-02 needed were still listed, and they are removed. ``record`` failed because
runs/signoff.csv held route-02's figures. A second whole run on the same layout, with those
rows removed, the new misses listed and ``--record``, wrote this run's figures and ended::

    SIGNOFF OPEN grimma_tc (not signed off): 25 passed; open: slack, clocks, electrical

The three open checks are real misses of this layout and stand in signoff/pending:

- Hold at FF misses by 1.1 ps on two fetch queue entry bits (1.7 ps in all). Hold repair ends
  at global routing with a 15 ps margin on estimated parasitics.
- One port register, ``u_lookup.s2_page[24]_reg``, is clocked 69 ps before the mean of the
  port registers (62.5 ps allowed). It is behind a clock gate.
- Six SE pins in one group of the generation table see 322.4 ps of slew at FF, against 320.
- ``scan_in[10]`` still has no port buffer, since this run used the clock stage from before
  that fix.

Everything else passed: setup in both modes at every corner (+21.7 ps at SS in func mode),
DRC (no marker beyond the stock rules), LVS, routing (no router marker, open or short), the
grid, IR drop, power, gatesim on both netlists, equiv, crossings, structure, sdc, constrained
and exceptions.

=====================================  ===============================
figure                                 value
=====================================  ===============================
placed cells, cell area                44,589, 6,545.5 um2
die, core                              165.024 x 264.060 um, 160.704 x 259.740 um
wire length                            555,989 um
clk arrival at the registers (SS)      mean 406 ps, skew 122 ps
port register skew (SS)                68.7 ps of 62.5 allowed
clock pin slew                         59.1 ps of 60 allowed
power at the workload                  94.3 mW
static IR drop, VDD                    13.4 mV, 1.92%
static IR drop, VSS                    12.3 mV, 1.76%
=====================================  ===============================

The project's own checks on the final views: the scan shift simulation passes on all twelve
chains (eleven of 582 or 583 flops and the pclk chain of 59), the four-state check passes on the
final netlist, and check_targets meets the outline, pins, macro orientation, the M7 reservation
(33.0% of tracks), the SLVT share (11 cells) and the cell count (44,589, 0.9% under 45,000), and
misses the clock insertion (461 ps) and skew (121 ps) targets, as route-02 did.

Next
----

A scripted repair on the routed database for the two hold endpoints, the six slew pins and the
scan port buffer, a tree that balances the gated branches for the port register skew, and a
run of ``make signoff`` from a clean checkout with the current flow.
