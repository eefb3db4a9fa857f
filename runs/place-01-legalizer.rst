place-01: legalizer failure in the pair channels
================================================

The first run through placement stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 2602 instances:
    [ERROR DPL-0036] Detailed placement failed.

Global placement and repair had finished, and repair_timing found no setup
violation (``RSZ-0098 No setup violations found``). The floorplan put a
placement blockage of 50% density over each of the two bundle pair channels,
so that general logic leaves room there for the first aligner stage and the
macros' hold buffers. The global placer honours the density, but the
legalizer takes any placement blockage as a full one. The cells that the
global placer had put in the channels then had no legal site within the
legalizer's reach of 100 rows, since the channels are walled in by macros for
their whole height of 210 um.

Fix: place.tcl removes the channel blockages after setup repair and before
detailed placement. They exist only to steer the global placer.

========  ============================  ============================
run       stage reached                 cells failed in legalization
========  ============================  ============================
place-01  global placement and repair   2,602 of 45,682
place-02  detailed placement            0
========  ============================  ============================

Global placement also took about 20 minutes in this run, against about
4 minutes in later runs with the same settings. The RTL changed between the
runs (its synthesized area went from about 5,890 to 5,589 um2), and the cause
of the long run was not investigated.
