route-01: a routed block lost to the filler step
================================================

The first full pass through the clock and routing stages started from the
place-05 database with its scan chains stitched. The clock stage and global
routing met their margins, and detailed routing converged::

    [INFO DRT-0199]   Number of violations = 15395.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 2502.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 1916.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 35.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.        (guides tiles)
    [INFO DRT-0267] cpu time = 05:22:59, elapsed time = 00:45:42, peak = 24331.59 (MB)

The filler step then stopped the stage before its database was written::

    [ERROR DPL-0050] No fillers found for SLVTN.

The filler placer fills the gaps beside an SLVT cell only with SLVT fillers,
and the stage offered it the LVT ones alone. The 43 SLVT cells that setup
repair had used were enough to stop it, and the 46 minutes of detailed
routing were lost with the session.

Fixes: the filler step offers the fillers of both flavours, which a trial on
the globally routed database showed to fill every row (521,427 fillers).
Routing is now two stages, ``make grt`` (global routing and repair, written
to 5_1_grt.odb) and ``make route`` (detailed routing and fill), and the
detailed route is written to 5_2_route.odb before the fill, so that neither
a late step nor a new setting of detailed routing repeats global routing.

=====================================  ==============  ==============
figure (estimates)                     clock stage     global route
=====================================  ==============  ==============
worst setup slack, SS                  +35.9 ps        +34.0 ps
total negative setup slack, SS         0               0
worst hold slack, SS                   +19.6 ps        +24.6 ps
worst hold slack, FF                   +11.9 ps        +6.2 ps
hold buffers added                     3,789           361
cells (without taps and fill)          45,456          45,821
cell area                              6,723.7 um2     6,761.1 um2
utilization                            55.2%           55.3%
SLVT cells                             43 (0.1%)       43 (0.1%)
global route overflow                  --              0
=====================================  ==============  ==============

Global routing used 30% of M2, 45% of M3 and at most 22% of M4 to M7, with
the adjustments of 0.5 on M2, 0.35 on M3 and 0.2 above, so they were kept.
The clock stage took 141 s and global routing with repair about 4 minutes.
