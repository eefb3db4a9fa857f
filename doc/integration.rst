Integration notes
=================

grimma_tc is the translation fetch and alias cache of one core, and the processor top places
one instance in each of its twelve cores. It is a flat hard block. Its behaviour at the ports
is specified in *grimma_tc ports and registers* and its design in *grimma_tc design*. These
notes give what the processor top needs to place, power, route and connect it.


Outline and pins
----------------

The die is 165.024 um wide and 264.060 um tall, fixed at RTL freeze (1.6:1 at 52% starting
utilization, derived in the specification's section Floorplan). The core lies 2.16 um inside
it on every side. Pin positions come from the floorplan script, and the abstract LEF of the
release is the one to use.
The block's origin is the lower left corner of its die.

=========  =====  ====  ====================================================================
edge       layer  pins  interfaces
=========  =====  ====  ====================================================================
west       M4     347   fetch requests and bundles, toward decode
north      M5     368   L2 lines and firmware operations
east       M4     72    the two store ports, from the load-store unit
south      M5     125   page report, APB, clocks, resets, test and scan
=========  =====  ====  ====================================================================

Each bus is placed along its edge near the logic that registers it. ``clk`` is at the middle of
the south edge.


Routing over the block
----------------------

The block routes its signals on M2 to M7, and M8 and M9 carry only its power. One third of the
M7 tracks is left to the processor top, as vertical channels over the full height of the block.
M7 tracks lie at x = 0.016 + 0.064 n um from the block's origin, and the last 32 tracks of
every 96 form a channel, so channel k holds the tracks at x = 4.112 + 6.144 k to 6.096 + 6.144 k
um. The block keeps every shape, power vias included, out of x = 4.080 + 6.144 k to
6.128 + 6.144 k. Of the 27 channels, 26 are full and the last, at the east edge, has 19 tracks
(x = 163.856 to 165.008 um), so 851 of the 2,579 M7 tracks are reserved.

The abstract LEF blocks the layers as follows.

=======  ==============================================================================
layer    obstruction in the abstract
=======  ==============================================================================
M1-M3    the whole block
M4, M5   the whole block, except the signal pins and one minimum spacing around each
M6       the whole block
M7       the whole block, except x = 4.064 + 6.144 k to 6.144 + 6.144 k over the full height
M8       the whole block
M9       none, the layer holds only the VDD and VSS pins
=======  ==============================================================================

The M7 openings are wider than the block's own keep-out, by 0.016 um on each side, so that a
wire of minimum width on the first and last track of a channel keeps the minimum spacing of
0.032 um to the obstruction. The M7 obstruction is given with a DESIGNRULEWIDTH of 0.032 um,
because the block's shapes beside a channel are minimum-width wires, and the wide-metal spacing
of a 4 um obstruction would take the edge tracks away. The top reaches each signal pin in its own
layer from outside the block's edge.


Power
-----

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide and running over the height
of the core. Its M8 mesh lies under them and is blocked in the abstract. The block is fed only
through the processor's bump pads above it, not along whole straps. It assumes 16 um pads with
each rail's pads 50 um apart, on a grid aligned to the block's origin.

=====  =============================  ================================================
rail   pad centres (um)               M9 straps of the rail
=====  =============================  ================================================
VDD    x = 25 + 50 i, y = 25 + 50 j   one under every VDD pad column, at x = 25 + 50 i
VSS    x = 50 + 50 i, y = 50 + 50 j   one under every VSS pad column, at x = 50 + 50 i
=====  =============================  ================================================

Inside the die this gives VDD straps at x = 25, 75 and 125 um and VSS straps at x = 50, 100 and
150 um. The VSS pads centred on the west and south edges have no strap under them.

The processor top places every instance unrotated and unmirrored, with its origin on a VSS
pad centre, so that the pads fall on these points. The block's IR analysis feeds each pad as points
along the M9 strap under it and holds the static drop below 2.5% of the supply on each rail
from the pads down. The drop above the pads is the top's share, since the drops of the levels
add.

=================  ==========================  ==========================  =================
design             VDD: worst drop             VSS: worst drop             left to the top
=================  ==========================  ==========================  =================
frozen, route-11   1.76% (12.4 mV), at a       1.62% (11.3 mV), at a       0.74% of the
                   protection bank macro       bundle store macro          supply on VDD
                   (151.4, 235.0 um)           (30.8, 48.4 um)
ECO, eco-08        1.77% (12.4 mV)             1.62% (11.4 mV)             0.73% of the
                                                                           supply on VDD
release 1.2:       1.77% (12.4 mV)             1.62% (11.3 mV)             0.73% of the
route-10                                                                   supply on VDD
release 1.2:       1.77% (12.4 mV)             1.62% (11.4 mV)             0.73% of the
eco-07                                                                     supply on VDD
release 1.1:       1.92% (13.5 mV)             1.76% (12.3 mV)             0.58% of the
route-07                                                                   supply on VDD
release 1.1:       1.77% (12.4 mV)             1.63% (11.4 mV)             0.73% of the
eco-04                                                                     supply on VDD
=================  ==========================  ==========================  =================

The figures are sign-off's ``ir`` check on each design's final database, at the workload's
power (94.31 mW at TT in route-11, at the powers that the statement of work gives the macros;
94.39 mW in eco-08). Both sign-off configurations name their extraction rules and LEFs,
so the figures of releases 1.2 and 1.3 stand on the same sheet resistance of M8 and M9, 0.336 and
0.356 ohm a square, on which the pads feed the grid; the frozen configuration of release 1.1
named neither and its check took 0.401 for both, which is why route-07's figure reads 0.15
points higher. The top should budget the figure of the design that it integrates on the
extraction rules' resistance, 1.76% for route-11 or 1.77% for eco-08, since that is the resistance that
the block's timing is extracted with; a top that keeps release 1.1's route-07 budgets 1.92%.


Clocks and resets
-----------------

========================  ============================================================
input                     use
========================  ============================================================
``clk``                   core clock, 800 MHz
``pclk``                  APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``                 core reset, active low, asynchronous at the pin
``presetn``               APB reset, active low, asynchronous at the pin
``scan_en``               scan shift enable, 0 in function
``test_mode``             1 in the scan modes, bypasses the reset synchronizers
========================  ============================================================

Both resets are synchronized inside the block on assertion and on release, so they need no
timing at the pins. Both clocks must keep running through a reset of either domain, because the
synchronizers and the synchronous resets need clock edges, and each reset must stay low for at
least four cycles of its own clock. Either reset may be applied alone while the other side and
the neighbours keep working. No port accepts a transfer while the logic behind it is in reset,
and *grimma_tc ports and registers*, section Resets, gives each port's behaviour in and after a
reset.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The top balances its clocks to the block's registers with these delays, from the ``clk`` and
``pclk`` pins to the registers' clock pins, measured by the project's check_targets on the
block's own final extraction (SPEF at SS and FF). The clock pins other than the registers',
the macros' among them, see 311.3 ps at SS and 199.3 ps at FF at the earliest in route-11
(312.3 and 200.3 ps in eco-08, whose clock wires are route-11's, under the updated kit's
capacitance), since each macro is clocked one buffer level ahead of the registers around it.

================  =====  ==========================  ==========================
design            clock  SS: mean (range)            FF: mean (range)
================  =====  ==========================  ==========================
frozen, route-11  clk    393.3 ps (372.8 to 438.1)   245.2 ps (228.8 to 283.7)
frozen, route-11  pclk   104.5 ps (101.1 to 107.1)   59.6 ps (56.8 to 61.8)
ECO, eco-08       clk    395.1 ps (374.0 to 441.1)   246.3 ps (229.4 to 285.6)
ECO, eco-08       pclk   104.7 ps (101.3 to 107.5)   59.8 ps (56.9 to 62.0)
frozen, route-10  clk    403.0 ps (376.0 to 450.9)   251.7 ps (233.3 to 280.2)
frozen, route-10  pclk   104.2 ps (102.1 to 106.5)   59.3 ps (57.4 to 61.3)
ECO, eco-07       clk    405.0 ps (377.2 to 453.5)   252.8 ps (234.1 to 281.6)
ECO, eco-07       pclk   104.5 ps (102.4 to 106.8)   59.4 ps (57.5 to 61.5)
frozen, route-07  clk    393.8 ps (371.2 to 440.0)   245.5 ps (228.6 to 285.2)
frozen, route-07  pclk   104.5 ps (101.1 to 107.0)   59.6 ps (56.8 to 61.7)
ECO, eco-04       clk    395.6 ps (372.3 to 442.8)   246.6 ps (229.3 to 287.1)
ECO, eco-04       pclk   104.8 ps (101.3 to 107.3)   59.8 ps (56.9 to 61.8)
================  =====  ==========================  ==========================

route-10 and eco-07 are release 1.2's, route-07 and eco-04 release 1.1's. The clk tree misses
the plan's 300 ps and 40 ps (the spread is 65.4 ps at SS and 54.9 ps at FF in route-11,
67.1 and 56.2 ps in eco-08, 74.9 ps and 46.9 ps in route-10, 76.2 and 47.5 ps in eco-07, 68.8 ps and
56.6 ps in route-07, 70.5 ps and 57.8 ps in eco-04, which keeps every clock wire of route-07 and
differs only by the updated kit's capacitance); it
is listed as open in the README. The port budgets count from the mean arrival, so a top that balances its
clock to the mean sees the budgets as given.


Port budgets
------------

Each budget is the external delay that the block allows on every signal of the interface, in
both directions, counted from the mean clock arrival at the block's registers. Every input is
registered near its pin and every output comes from a register there, except that
``bundle_ready`` and ``report_ready`` drive their output registers' load enables directly.

================================  ==============  =====  ======
interface                         signals         clock  budget
================================  ==============  =====  ======
fetch requests                    ``fetch_*``     clk    500 ps
bundles                           ``bundle_*``    clk    560 ps
L2 lines and firmware operations  ``fill_*``      clk    625 ps
stores                            ``store0_*``,   clk    680 ps
                                  ``store1_*``
page report                       ``report_*``    clk    560 ps
APB                               ``apb_*``       pclk   4 ns
================================  ==============  =====  ======


Rules for the neighbours
------------------------

L2 presents a transfer on one fill link only after every earlier transfer on the other link has
been accepted. If it ever presents on both at once, the line is taken first. Decode sends each
sequential fetch with the page and generation of the lookup it continues, and continues only
its latest lookup's translation. Firmware arms a page and sees it armed before it reads the
page's code, installs with the generation it read then, sends a translation's lines before its
install, and reuses bundles only after their page has been retired or bumped. The full rules
are in *grimma_tc ports and registers*, section Firmware rules.


Scan
----

The block has ``SCAN_CHAINS`` = 12 chains with ports ``scan_in[11:0]`` and ``scan_out[11:0]``
on the south edge. Chains 0 to 10 hold the clk flops, 582 or 583 each, and chain 11 the 59 pclk
flops (check_scan on route-11 and eco-08), and every chain shifts 647 bits in check_scan's flush. Each
clock gate's flops sit together on one chain, so that a shift rarely crosses from one branch of
the clock tree into another. The chains are stitched by location
after placement, so the RTL ties ``scan_out`` low and only the hand-off netlist has them
connected. In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
Scan data ports have 40% of the shift period outside the block.


Hold margin for flat timing
---------------------------

The block keeps at least 6 ps of hold slack at FF in both modes, since a flat run at a top
read hold inside a block 4 to 6 ps worse than the block alone. Sign-off's worst hold slack:

=================  ============  ============  ==================================================
design             func, FF      shift, FF     worst path
=================  ============  ============  ==================================================
frozen, route-11   +7.9 ps       +7.9 ps       ``fetch_page[5]`` to
                                               ``u_lookup.request_page[5]``
ECO, eco-08        +8.5 ps       +8.5 ps       ``fetch_page[5]`` to
                                               ``u_lookup.request_page[5]``
frozen, route-10   +5.9 ps       +5.9 ps       ``u_fill.inst_data[22]`` to
                                               ``u_lookup.op_fields_held[37]``
ECO, eco-07        +7.1 ps       +7.1 ps       ``u_fill.inst_data[20]`` to
                                               ``u_lookup.op_fields_held[35]``
frozen, route-07   +11.0 ps      +11.0 ps      scan link ``u_protect`` bank 0 ``armed[136]`` to
                                               bank 1 ``stage_tag[3]/SI``
ECO, eco-04        +12.0 ps      +12.0 ps      the same scan link as route-07's
=================  ============  ============  ==================================================

route-10 and eco-07 are release 1.2's, route-07 and eco-04 release 1.1's. route-10 keeps 5.9
ps, under the 6 ps, so a top that integrates release 1.2's frozen design times hold flat and
allows for that 0.1 ps.

The early clock-to-output that the Liberty models leave out is 15.3 ps under the late one on
``bundle_data[0]`` at SS (436.6 against the model's 451.9 ps in route-11's read-back) and 8.1 ps
at FF, and 15.3 ps and 8.0 ps in eco-08's (439.1 against 454.4 ps at SS), so a top's hold check
on the block's outputs through the models is optimistic by that much; flat timing with the
netlist and SPEF has no such gap.


Hand-off views
--------------

The views below are release 1.3's. ``make handoff`` writes the views of the frozen design
(route-11) to ``build/grimma_tc/handoff/`` and those of the kit-update ECO (eco-08) to
``build/grimma_tc_eco/handoff/``. Both sets were built and read back after the two designs'
sign-off runs (runs/route-11-patch.rst), within 2 ps on every arc compared (12 arcs at SS and at
FF for each). Release 1.2's views, of route-10 and eco-07, are those of runs/release-1.2.rst,
and release 1.1's, of route-07 and eco-04 and the RTL before the repairs, those of
runs/release-1.1.rst. Both sets come from the final routed
database and the final extraction of their design, and the ECO's timing models are written with
the updated kit's Liberty. Until the ECO has finished, ``make handoff HANDOFF_DESIGNS=grimma_tc``
builds the frozen design's views alone. Each folder holds a ``manifest.txt`` with the checksum of
every view.

=========  ==================================================  ===================================
view       contents                                            use at the processor top
=========  ==================================================  ===================================
LEF        abstract of the outline, the signal pins, the       floorplan, placement and routing
           VDD and VSS pins on M9 and the obstructions given   over and up to the block
           above
Liberty    timing model of the ports at the SS corner          the top's timing at SS and FF, and
           (0.63 V, 100 C) and the FF corner (0.77 V, 0 C),    its clock balancing (with the
           each written with only its own corner loaded        insertion delays below)
netlist    Verilog of the routed design, with the scan         the chip netlist, the top's LVS
           chains connected, with and without the cells'       (with supply pins) and flat gate
           supply pins                                         simulation and scan patterns
SPEF       parasitics of the routed design at SS and FF,       flat timing of the top with the
           from its own final extraction                       block's netlist
SDC        the constraints of the func and shift modes, with   the block's own timing in flat
           the port budgets above                              runs, and the budgets' reference
GDS        the layout with the kit's standard cells merged,    the chip's stream-out and DRC
           the fakeram macros as cell references only, since
           the kit ships no layout for them
database   the routed OpenROAD database and its DEF            an ECO on the block, and reading
                                                               the layout in the flow's tools
=========  ==================================================  ===================================

The Liberty models leave out the block's on-chip variation derates, which the top applies to
them as to its own cells. A model has one clock-to-output arc for each output, the late one, so
the early clock-to-output that the top's hold check reads is the late one too.

At the end of ``make handoff`` (or alone, by ``make handoff-check``) the LEF and Liberty of each
corner are read on a stub top that places the block, and the setup and hold arcs of
``fetch_pc[0]`` and ``store0_line[0]`` and the clock-to-output of ``bundle_data[0]`` and
``apb_prdata[0]`` are compared with the block's own timing on its database and SPEF. They must
agree within 2 ps. The abstract itself is written only when no shape of the block lies in an M7
opening and every M9 strap stands under a pad column of its rail. ``make handoff-check-case``
shows both checks failing, on an SS model with one setup arc moved by 50 ps and on a database
with a VDD shape added in the first channel.
