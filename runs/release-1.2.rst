release-1.2: route-10 and eco-07 rebuilt from a clean checkout
===============================================================

Release 1.2 is the frozen layout route-10 (runs/route-10-eco-stage.rst) and its kit-update ECO
eco-07 (runs/eco-07-kit-update.rst): the repaired RTL of commit c6932db with the flow and ECO
scripts of commit a872459.

The builds
----------

route-10 and eco-07 were built in one checkout: through detailed routing in route-09's run,
from a fresh checkout with an empty build folder at the flow of c6932db, then the eco stage, the
final views, the kit-update ECO and both designs' hand-off views at a872459. The stages up to
detailed routing read the same files at both commits.

To show that a clean checkout rebuilds them, a clone of the repository at commit a872459, with
an empty build folder, ran ``make final`` and then ``make kit-eco`` at eight threads, at the
lowest scheduling priority, beside the sign-off, release and CI runs of the first checkout.
Every stage's database equals the first checkout's byte for byte:

==================================  ============================  ===========================
stage (clean checkout)              time, memory                  against the first checkout
==================================  ============================  ===========================
synthesis                           583 s                         ``1_synth.v`` the same
floorplan                           75 s                          database the same
placement, scan                     1,020 s                       databases the same
clock trees                         261 s                         database the same
global routing                      1,034 s                       database the same
detailed routing                    6,816 s, 23.7 GB              database the same; SPEF
                                                                  the same but its ``*DATE``
eco stage: repair                   241 s                         repaired database and net
                                                                  list the same
eco stage: held-route attempts      3, as in route-10             ``5_3_eco.odb`` the same
final views                         14 s                          database, netlist, DEF and
                                                                  layout picture the same; both
                                                                  SPEF files the same but their
                                                                  ``*DATE``; the GDS the same
                                                                  in every record but the time
                                                                  stamps of BGNLIB and 110
                                                                  BGNSTR
kit update (``make kit``)           10 s                          ``build/kit`` the same
kit-update ECO: repair              141 s, 3.7 GB                 repaired database the same
kit-update ECO: routing             1 attempt (108 s and 59 s)    routed database the same
kit-update ECO: threshold round     115 s                         database the same
kit-update ECO: final views         --                            database, netlist and DEF
                                                                  the same; both SPEF files the
                                                                  same but their ``*DATE``; the
                                                                  GDS the same in every record
                                                                  but the time stamps of BGNLIB
                                                                  and 106 BGNSTR
==================================  ============================  ===========================

The times are longer than route-09's (detailed routing 5,759 s there) since the clone ran at the
lowest priority beside the other runs. The held-route attempts met the same nets in the way as
route-10's (``_03056_``, ``net6709``, ``_36250_``, then ``_03052_``).

Release runs
------------

``signoff run --release`` on the first checkout's final databases, each into a folder of its
own at four threads, beside each other::

    build/signoff/grimma_tc_release:      SIGNOFF PASS grimma_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/signoff/grimma_tc_eco_release:  SIGNOFF PASS grimma_tc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared each run's figures with ``runs/signoff.csv`` and passed. The
sign-off runs without the release bars, the project's own checks and the hand-off views and
their read-back are in route-10's and eco-07's records; check_targets misses only the clock
tree's plan targets, listed in ``signoff/pending``.

What this release was not: no single ``make signoff`` ran from the clean checkout, and the
release runs judged the first checkout's databases, which the clean checkout's equal byte for
byte (above).

The GDS comparison walked both files record by record and skipped only the dates of the BGNLIB
and BGNSTR records; the SPEF comparison dropped only the ``*DATE`` line.
