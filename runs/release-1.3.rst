release-1.3: route-11 and eco-08
================================

Release 1.3 is the frozen layout route-11 (runs/route-11-patch.rst) and its kit-update ECO
eco-08 (runs/eco-08-kit-update.rst): the repaired RTL of commit c6932db as a functional patch of
route-08's routed database, with the flow and ECO scripts of commit 653e43d.

The builds
----------

Both designs were built in one checkout, at eight threads:

==================================  ============================  ============================
stage                               commit                        time, memory
==================================  ============================  ============================
base: synthesis to detailed         902ee55 (worktree, RTL of     detailed routing 5,274 s,
routing (``build/grimma_tc_base``)  8629706), taken into the      23.8 GB
                                    build folder
repaired synthesis                  ea473d9                       --
functional patch and its routing    0de1e0d                       6,241 s, 25.5 GB
(``make patch``)
eco stage (two rounds), final       653e43d                       round 1: 167 s repair, 2
views (``make final``)                                            routing attempts; round 2:
                                                                  183 s, 1 attempt
kit update, kit-update ECO          653e43d                       1,527 s in all; repair 168 s,
(``make kit-eco``)                                                1 routing attempt
hand-off views (``make handoff``)   653e43d                       both read back within 2 ps
==================================  ============================  ============================

Commits after 653e43d change documents and the recorded figures only.

Sign-off and release runs
-------------------------

``signoff run --record`` on each final database, each into a folder of its own at six
threads, the frozen design's beside ``make kit-eco`` and the ECO's beside the frozen design's
release run::

    build/signoff/grimma_tc:      SIGNOFF PASS grimma_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    build/signoff/grimma_tc_eco:  SIGNOFF PASS grimma_tc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

then ``signoff run --release`` on the same databases, each into a folder of its own, the frozen
design's at six threads and the ECO's at eight::

    build/signoff/grimma_tc_release:      SIGNOFF PASS grimma_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/signoff/grimma_tc_eco_release:  SIGNOFF PASS grimma_tc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check of the release runs compared each run's figures with ``runs/signoff.csv``,
which the record runs had written (22 of 22 items in each). The project's own
checks passed on both designs but check_targets, which misses only the plan's clock targets
(listed in ``signoff/pending``): route-11 393.3 ps and 65.4 ps at SS, eco-08 395.1 ps and
67.1 ps; hold at FF +7.9 ps (func) and +10.0 ps (shift) in route-11, +8.5 ps (func) and
+10.5 ps (shift) in eco-08. check_banned found no banned instance in eco-08.

What this release was not
-------------------------

No clean checkout rebuilt either design, and no single ``make signoff`` ran: the base came from
a worktree at commit 902ee55, each later stage ran once in this checkout at the commit named
above, and the sign-off runs and the project's checks were started by hand with the commands
that ``make signoff`` and ``make eco-signoff`` run. A clean checkout of this commit runs the
base's detailed routing and the patch's routing, each about 90 to 105 minutes at eight threads.
