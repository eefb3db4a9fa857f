route-07: the frozen layout, signed off from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9234db9 with an empty build
folder, eight threads, frozen RTL 8629706. Every stage of the frozen design and its sign-off
ran at that commit. While the kit-update ECO that follows in the same make was routing, the
clone was brought to commit 311f9a4, which changes only ``runs/signoff.csv`` (this run's
recorded figures) and ``signoff/pending`` (the slew rows of route-06 taken out); no stage
reads either file, and the ECO's sign-off reads the second (runs/eco-03-kit-update.rst).

What changed from route-06, each at a cause that route-06 showed:

- Placement splits the scan-enable and test-mode nets by location. Repair had built each
  tree as a chain of BUFx24 repeaters with 44 to 79 SE pins on each net, and routed on M2 and
  M3 such a net read up to 3.5 times the slew of its placement estimate (route-06's net9420:
  96 ps estimated, 339.0 ps at FF after routing). The end loads of every net with more than
  16 are now halved by location until at most 16 remain, with a BUFx4 at each group's
  centre; the repeaters stay on their nets, so the chain gets no deeper. 101 nets were split
  with 579 buffers.
- The clock stage moves a register more than 40 um from its leaf buffer to the nearest leaf
  buffer of the same tree, when that one is less than half as far. route-06's worst clock
  pin (``u_fetch_queue.bundle_data[255]_reg``, 54.7 ps at TT and 59.7 ps under the updated
  kit) hung on a leaf net 164 um long with five other far registers. 10 registers moved.
- Global routing keeps 22 ps of hold in place of 15 ps, since route-06's port paths lost
  12.5 ps of it to extraction and the eco stage then added buffers and routed every net again.

Stages
------

=====================================  ================  ================
figure                                 route-06          route-07
=====================================  ================  ================
placement: setup SS, cells             +38.3, 40,525     +38.3, 41,104
placement: run time                    370 s             505 s
clock stage: setup SS, hold FF         +26.9, +5.0       +29.1, +2.2
clock stage: cells                     42,017            42,551
global route: setup SS, hold FF        +37.0, +15.0      +18.3, +15.7
global route: cells, overflow          43,062, 0         46,710, 0
global route: hold buffers             1,889             4,957
global route: run time                 597 s             2,151 s
routed, extracted: setup SS, hold FF   -35.0, +2.5       +22.8, +11.0
detailed route: run time, peak memory  5,120 s, 23.5 GB  5,078 s, 23.6 GB
=====================================  ================  ================

The placement run time includes a CI run on the same machine. The hold buffers are those of
the clock stage (847 in route-06, 803 here) and of global routing (1,042 and 4,154), counted by
name in each stage's database. The 22 ps hold margin is the cost of this run: it added about
3,100 buffers more than route-06's 15 ps, took 19 ps of setup at global routing, and lengthened
that stage by 26 minutes. It also left the eco stage with hold to spare (+11.0 ps on the
extraction, against +2.5 ps in route-06), and the routed setup came out 58 ps better than in
route-06, so the eco stage needed no new cell and no new wire. The router's own DRC report
was empty.

Eco stage
---------

The threshold session swapped 2 cells for setup, which took setup from +22.8 to +33.0 ps at
SS, found no pin over a slew or capacitance limit and hold at +11.0 ps at FF, so no full
repair followed and no net was routed again::

    ECO: 0 cells new, resized or moved, 2 swapped in threshold, 0 removed, 0 nets to route again (0 of them only for their wires over a changed cell or pin)

The two swaps were applied to the routed database in the routing step's own session.

Sign-off
--------

The sign-off command ran on the final database with ``--record`` and ended::

    SIGNOFF PASS grimma_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths, by mode and corner:

===================  =========  ============================================================
check                slack      path
===================  =========  ============================================================
setup, func, SS      +33.0 ps   ``u_page_report.candidate_index[1]`` to ``out_gen[1]``
setup, func, TT/FF   +183/+265  the store port ``store1_valid`` to ``u_protect.ready[0]``
output setup, SS     +134 ps    ``u_core_reset.second_stage`` to ``store0_ready``
hold, both modes, FF +11.0 ps   ``u_protect`` bank 0 ``armed[136]`` to bank 1 ``stage_tag[3]/SI``
hold, both modes, SS +25.0 ps   the same scan link
output hold, FF      +26.7 ps   ``u_fetch_queue.bundle_data[209]`` to its port
setup, shift, SS     +5,167 ps  ``apb_paddr[4]`` to ``u_apb.prdata_reg[10]``
===================  =========  ============================================================

The setup path is the page report's generation select (the fifth 512-to-1 select), as in
route-06. The worst hold path in both modes is a scan link between the two protection banks,
which sign-off times in the functional mode too.

Electrical limits are met with little room on data nets: the worst slew is 316.2 ps at FF
against 320 ps, on ``net5663`` (one BUFx10 with 26 loads, 11.7 ps at its output: the wire sets
the slew, as on route-06's scan-enable nets), and 308.5 ps at SS on a scan flop's output net.
The scan-enable pins' worst is now 93.6 ps at FF (``u_aligner.g_pair[0].u_gate.u_icg/SE``),
against 339.0 ps in route-06. The worst clock pin slew is 49.2 ps at TT
(``u_lookup.s2_page_decoded[75]_reg``), against 54.7 ps.

==========================================  ===============  ===============  ===============
sign-off figure                             route-04         route-06         route-07
==========================================  ===============  ===============  ===============
verdict                                     PASS             FAIL (slew)      PASS
worst setup slack, SS                       +35.1 ps         +46.6 ps         +33.0 ps
worst hold slack, FF (both modes)           +10.0 ps         +8.5 ps          +11.0 ps
worst data slew, FF                         --               339.0 ps         316.2 ps
worst clock pin slew, TT                    --               54.7 ps          49.2 ps
port skew, SS                               --               41.0 ps          42.4 ps
static IR drop, VDD and VSS                 1.92%            1.92%, 1.75%     1.92%, 1.76%
power at the workload                       --               94.32 mW         94.41 mW
cells (final), cell area                    47,483           43,072, 6,394.5  46,710, 6,765.5
wire length                                 --               560,113 um       565,310 um
==========================================  ===============  ===============  ===============

A dash is a figure that route-04's record does not give. The IR figures are those of the
``ir`` check: VDD 13.5 mV at a protection bank's macro (151.4, 235.0), VSS 12.3 mV at a bundle
store macro (30.8, 48.4). The mutation run caught 30 of 30 and 19 of 20 control mutants; the
survivor is the reset of ``tc_fetch``'s ``s4_hit``, as before.

Release run
-----------

At commit 9319a0f (the same checkout, after make had rebuilt the eco stage and the final views
byte for byte the same; see the plan, section The frozen layout), ``signoff run
signoff/grimma_tc.toml --release`` ran on the final database with six cores beside the ECO's
routing, into a folder of its own, and ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS grimma_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed as in the recording run. The ``record`` check, which the recording run had
left out since it wrote the figures, found this run's 22 figures within 2% of
``runs/signoff.csv``. Its report.json gives the verdict PASS with ``release`` true.

The project's checks
--------------------

check_floorplan passed on the placed database; check_scan flushed all 12 chains (582 or 583
flops, and 59 on pclk); check_xprop passed. check_targets found 46,710 placed cells (+3.8%
against the planned 45,000, within its 10%) and missed only the clock tree, on the final
extraction: clk insertion 393.8 ps mean at SS over 6,405 registers with a spread of 68.8 ps
(245.5 ps and 56.6 ps at FF), against about 300 ps and 40 ps. That miss stays in
``signoff/pending``.

The figures were written to ``runs/signoff.csv`` by the run's ``--record``. The layout
picture is ``runs/route-07-layout.png``.
