Sizing: the fetch queue depth
=============================

The statement of work plans about 45,000 placed cells and lets FETCH_QUEUE_DEPTH move within
4 to 7 to reach it. We counted cells at synthesis, at placement and after the clock tree and
global routing at three depths, each on the same flow and the same RTL apart from the
parameter. Cells are standard cells without taps, end caps and fill, as sign-off's
``placed_cells`` counts them.

=====  ===================  ==============  =========  ===========  ==============
depth  synthesis (logic)    synthesis area  placement  clock tree   global routing
=====  ===================  ==============  =========  ===========  ==============
6      36,731               5,640.0 um2     41,090     45,438       45,821
5      36,161               5,471.0 um2     see below  see below    see below
4      35,855               5,423.5 um2     40,170     43,438       43,686
=====  ===================  ==============  =========  ===========  ==============

The depth-6 and depth-4 rows come from the runs place-05 and cts-01 (depth 6, before the
protocol models' fix of the lookup) and from a run at depth 4 on the same commit. The depth-5
row is the RTL freeze and its later figures are in its run record.

Two entries cost 876 logic cells at synthesis and 568 flops (two entries of 284 bits), but
2,135 cells at global routing, since every entry bit also gets its share of hold buffers, clock
gate fanout and repair. One entry is therefore about E = 1,068 placed cells. With the count
P6 = 45,821 at depth 6, the rule of the specification gives

   FETCH_QUEUE_DEPTH = 6 - round((45,821 - 45,000) / 1,068) = 6 - round(0.77) = 5

and an expected placed count of about 45,821 - 1,068 = 44,753, 0.5% under the plan. Depth 6
would be 1.8% over and depth 4 2.9% under. Throughput does not depend on the depth, because
the whole pipeline holds on the registered almost-full flag and the queue needs no reserve
for beats in flight. The bench's workload, backpressure and random runs, built on copies of
the RTL at depths 4, 5 and 7, all passed, and the workload gave 1,024 lookups in 1,024 cycles,
492,544 bundle bits in 1,924 cycles and a latency of 8 cycles at each of them.

The outline follows from the depth-5 synthesis at 52% starting utilization and is fixed at
RTL freeze (``flow/setup.tcl``): core 160.704 x 259.740 um (41,741.3 um2, 51.92%), die
165.024 x 264.060 um, aspect 1.600.
