route-02: the first routed block and its sign-off run
=====================================================

.. image:: route-02-layout.png

This run repeated detailed routing on the global route of route-01 with the
filler fix, streamed the GDS and ran the whole sign-off. Its netlist comes
from the synthesis of place-05, with the fetch queue at depth 6. The RTL
gained the lookup's forced miss after a scrub and the arm hold's count of
pending bumps while the run was routing, so the layout is older than the
RTL, and sign-off's ``rtl`` check fails on exactly that.

Detailed routing took 46 minutes on 8 threads (24 GB peak) and ended with no
violation, as in route-01. The fill placed 521,427 fillers. The stages took:

===========================  ========
stage                        time
===========================  ========
clock tree and repair        141 s
global route and repair      about 4 min
detailed route and fill      2,763 s
final views                  12 s
GDS                          about 1 min
sign-off, whole run          17 min
===========================  ========

Sign-off
--------

::

    SIGNOFF FAIL grimma_tc (not signed off): 23 passed; failed: rtl, structure, crossings, electrical, sdc

Every timing check passed on extracted parasitics, as did routing (no
router marker, no open or short), drc (no marker beyond the 16 rules that
stock blocks break), lvs, grid, ir, power, clocks, gatesim and equiv.

=============================  =========  =========  =========  =========
worst slack (ns)               func SS    func FF    shift SS   shift FF
=============================  =========  =========  =========  =========
setup                          +0.056     +0.256     +5.253     +5.461
hold                           +0.014     +0.003     +0.014     +0.003
=============================  =========  =========  =========  =========

The worst paths are these:

=====================  =============================================================
check                  path
=====================  =============================================================
setup, func, SS        ``store0_valid`` to ``u_protect.ready[0]_reg``
setup, func, FF        ``report_ready`` to ``u_page_report.pending[460]_reg``
setup, shift           ``apb_paddr`` to ``u_apb.prdata_reg[16]_reg``
hold, SS, both modes   ``scan_in[10]`` to the SI of ``u_page_report.pending[135]_reg``
hold, FF, both modes   ``u_fetch.queue_addr[7]_reg`` to ``u_fetch_queue.g_entry[0].entry[275]_reg``
=====================  =============================================================

=====================================  ===============================
figure                                 value
=====================================  ===============================
placed cells, cell area                45,821, 6,761 um2
utilization                            55.3%
wire length, vias                      557,900 um, 556,993
clk arrival at the registers (SS)      mean 374 ps, skew 102 ps
port register skew (SS)                54.9 ps of 62.5 allowed
clock pin slew                         58.0 ps of 60 allowed
power at the workload                  94.4 mW (86.6 mW of it macros)
static IR drop, VDD                    13.7 mV, 1.96%
static IR drop, VSS                    12.3 mV, 1.76%
=====================================  ===============================

The IR drop is fed at 75 points a rail, five along the M9 strap under each
pad, and stays under the 2.5% limit. It rests on the fakeram macros' typical
views and the statement's macro powers, so it is an estimate.

Failures and fixes
------------------

``structure`` found 27 unread inputs: ``apb_pwdata[31:9]``, which no
register takes, and ``fill_inst_data[95:92]``, beyond the widest operation.
Both are listed under ``[[allow]]`` with their reasons.

``crossings`` named the handshake's held words as the drafts do
(``u_apb.held_code[*]_reg``), where the configuration had given the RTL's
names. An entry for the shift mode matched nothing, since sign-off does not
search a mode that only shifts, and was dropped.

``sdc`` found port delays on the stitched scan ports with no
``[[timing.port]]`` entry. The configuration now states 40% of each chain's
clock period, which is what the constraints and the integration notes give.

A run of ``structure``, ``crossings`` and ``sdc`` alone on the same layout
then passed all three.

``electrical`` found ``scan_in[10]`` driving its first scan flop with no
buffer. The chains are stitched after placement has buffered the ports, and
hold repair happened to put delay cells on the other eleven inputs. The
clock stage now gives every scan input and output a buffer of its own, which
a trial on the scanned placement showed in place but no routed run has
checked yet.

``rtl`` fails because the layout is older than the RTL, as said above.

The project's own checks: the scan shift simulation passed on the routed
netlist (12 chains of 672 bits), the four-state simulation passed, and the
floorplan check passed. The target check missed the clock tree's insertion
(mean 431 ps at SS on placement estimates, target about 300) and skew (124
ps, target about 40). Each remaining miss stands in signoff/pending.
