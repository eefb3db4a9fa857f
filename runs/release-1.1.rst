release-1.1: the frozen design and eco-04 from one clean checkout
==================================================================

A clone of the repository at commit c5acf4a, with an empty build folder, ran ``make signoff``
at eight threads. While it was in global routing the clone was brought to commit 6ac1188, which
changes only runs/eco-04-kit-update.rst, ``runs/signoff.csv`` (eco-04's recorded figures) and
the clock-tree row of ``signoff/pending``; no stage reads them, and the sign-off runs read the
second and third. Once the frozen design's final views were written, ``make kit-eco`` was
started in the same checkout beside the frozen sign-off, so that the ECO would be built while
that sign-off ran. The frozen sign-off and the project's checks ended before it did, and
``make signoff``'s own ECO step started while ``make kit-eco`` was in its threshold round on the
routed ECO: from there both makes ran the threshold round, the final views, their extraction and
figures and the GDS in the same folder at once. Both wrote the same database, netlist and DEF
(checked below); the ECO's sign-off ran after both had finished. The release runs ran beside them, each into a folder of
its own, at four threads. An earlier start of this clone at commit 720c606 was stopped in global
routing, and its build folder was emptied before the run recorded here.

The frozen design
-----------------

Every stage ran at this commit: synthesis 80 s, floorplan 7 s, placement 242 s, clock trees
229 s, global routing 1,665 s, detailed routing 2,329 s at 23.9 GB, the eco stage 62 s. The final
database, netlist and DEF are byte for byte those of the checkout in which eco-04 was built
(cloned at 5a7fdba, runs/eco-04-kit-update.rst), and so is the layout picture, which is
runs/route-07-layout.png. The SPEF differs only in its ``*DATE`` line and the GDS only in the
time stamps of its library and of its 100 structures (BGNLIB, BGNSTR; every other record is
the same). The stage's own extraction reads +33.0 ps setup at SS and +11.0 ps hold at FF, as
route-07 did.

::

    SIGNOFF PASS grimma_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

check_scan flushed 12 chains of 647 bits, the four-state check passed, and check_targets missed
only the clock tree (clk 393.8 ps mean at SS, 68.8 ps spread; listed in ``signoff/pending``).

The ECO
-------

``make kit-eco`` took 916 s at 8.4 GB in all: the repair 106 s, the first routing attempt 128 s
in the scratch session and 43 s in the splice, whose checker found 8 violations with 5 held nets
in them, the second 124 s and 52 s, and the threshold round on the routed ECO 84 s::

    eco route: attempt 1: the checker found violations with 5 held nets in them
    eco route: attempt 2 routed the changes with every other wire held
    ECO route nets routed              4
    ECO route nets as frozen       48749
    ECO route clock nets as frozen   907 of 907

The full reroute did not run. The ECO's final database, netlist and DEF are byte for byte
those of eco-04 (runs/eco-04-kit-update.rst); its SPEF differs only in its ``*DATE`` line and its
GDS only in time stamps (BGNLIB and 98 BGNSTR records).

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS grimma_tc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with eco-04's figures (setup +6.43 ps at SS, hold +12.02 ps at FF, 94.49 mW, 565,310 um of
wire; ``frozen``: cells_added 2, cells_removed 0, cells_resized 12, cells_moved 0,
nets_rerouted 4). check_banned found no banned instance, check_scan flushed the 12 chains and
the four-state check passed; check_targets missed only the clock tree (clk 395.6 ps mean at SS,
70.5 ps spread, as route-07 under the updated kit). ``make signoff`` therefore ended with
make's status 2, from check_targets' listed clock miss in both designs and nothing else, as
release 1.0's did.

Release runs and hand-off
-------------------------

::

    build/signoff/grimma_tc_release:      SIGNOFF PASS grimma_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/signoff/grimma_tc_eco_release:  SIGNOFF PASS grimma_tc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` then built and read back the views of both designs::

    check_handoff: grimma_tc at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc at ff: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ss: 12 arcs within 2.0 ps, pins agree
    check_handoff: grimma_tc_eco at ff: 12 arcs within 2.0 ps, pins agree

The ECO's manifest equals the one built in eco-04's checkout but for the GDS and the SPEF,
which carry the time of writing.
