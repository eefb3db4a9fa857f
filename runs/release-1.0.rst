release-1.0: the frozen design and the kit-update ECO from one clean checkout
=============================================================================

``make signoff THREADS=8`` in a fresh clone with an empty build folder, eight threads, frozen
RTL 8629706. The clone was made at commit cb1309c and brought to commit d5e5de0 while the
clock stage ran; that commit changes only the ECO's scripts (the order of reading parasitics
and constraints, and the ECO's figures in one session a mode and corner), which no stage of
the frozen design reads. During global routing make was stopped and started again as ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, so that both sign-off runs record their figures;
make's content stamps kept synthesis to the clock stage, and global routing began again. The
run builds the frozen design, signs it off with the project's own checks, then builds the
kit update and the kit-update ECO and signs that off too.

The frozen design
-----------------

Every stage database came out the same as route-07's (runs/route-07-release.rst), compared
byte for byte: the synthesized netlist, the floorplan, placement, scan, clock, global and
detailed routing databases, and the final database, netlist and DEF. The final SPEF differs
only in its ``*DATE`` line, and the GDS only in the time stamps of its library and of its 100
structures (record types BGNLIB and BGNSTR), with the same length and every other record the
same. Detailed routing took 4,709 s at 23.8 GB.

The sign-off command ran with ``--record`` and ended::

    SIGNOFF PASS grimma_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the same figures as route-07's into ``runs/signoff.csv`` (the file did not change).
The project's checks: check_floorplan met (utilization 51.92%, aspect 1.600, M7 reserved
33.0%); check_scan flushed all 12 chains (11 of 582 or 583 flops and one of 59), 647 bits each;
check_xprop passed; check_targets found 46,710 placed cells (+3.8%) and missed only the clock
tree: clk 393.8 ps mean at SS (371.2 to 440.0 ps), spread 68.8 ps; 245.5 ps and 56.6 ps at FF.

While the ECO was being built, ``signoff run signoff/grimma_tc.toml --release`` ran on the same
final database in the same checkout, with six cores and a folder of its own, and ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS grimma_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The kit-update ECO
------------------

``make kit`` and ``make kit-eco`` followed in the same make. The ECO took the same steps as
eco-03 (runs/eco-03-kit-update.rst), now with the parasitics read before the constraints in
every session:

- Before the repair, under the updated kit: 10 banned instances (5 ``BUFx2``, 2 ``AND2x2``, 2
  ``OR4x1``, 1 ``OA21x2``, all SLVT), setup +6.4 ps at SS, hold +12.0 ps at FF in both modes,
  2 slew violations at SS and 10 at FF, as in eco-03.
- The threshold round (136 s) left 12 pins over a slew limit, so the full repair followed
  (195 s): 10 swaps to LVT twins, 5 buffers, 1 cell sized up, 525 nets listed (487 of them for
  wires over a changed cell or pin). Its database was the same as eco-03's, byte for byte.
- With more than 200 nets listed, every signal net was routed again: 4,551 s at 24.2 GB, with
  the same routed database as eco-03.
- The threshold round on the routed ECO (eco/touchup.tcl, 139 s) made the same 14 swaps for
  setup, and now read +7.8 ps of setup at SS and +10.3 ps of hold at FF, so it left nothing
  (eco-03's round had listed hold at +4.6 ps, under the ECO's 7 ps margin).

The final database, netlist and DEF are eco-03's byte for byte. The final figures on the
ECO's own extraction, one session a mode and corner, now agree with sign-off's: func setup
+7.8 ps at SS, func hold +10.3 ps at FF, no slew, capacitance or fanout violation. In the
shift mode the own figure is +11.3 ps of hold at FF where sign-off reads +10.3 ps in both
modes, on the scan link ``u_fetch_queue`` entry 2 ``entry[234]`` to
``u_tag_array.scrub_set[0]/SI``; that 1.0 ps was not looked into.

The sign-off command ran with ``--record`` and ended::

    SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same figures as eco-03's in ``runs/signoff.csv`` (the file did not change). The
project's checks: check_banned found no banned instance among 568,259 (117 banned cells in the
kit update's list); check_scan flushed all 12 chains; check_xprop passed; check_targets missed
only the clock tree (clk 398.1 ps mean at SS, 371.4 to 454.8 ps, spread 83.5 ps). make ended
with status 2 on that listed miss alone.

While the recording run went on, ``signoff run signoff/grimma_tc_eco.toml --release`` ran on
the same final database with six cores and a folder of its own, and ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS grimma_tc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` in the same checkout built the views of both designs and read them back: 12
arcs within 2.0 ps at SS and at FF for each design, pins agreeing. Every view has the same
checksum as the views built from route-07 and eco-03 in their own checkout, except the GDS
and the SPEF, which carry the time of writing. The early clock-to-output that the models leave
out is 17.0 ps (frozen) and 17.1 ps (ECO) under the late one on ``bundle_data[0]`` at SS.
