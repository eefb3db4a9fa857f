cts-02: clock gates, gate clustering and latency balancing
==========================================================

route-03 missed the sign-off port register skew (one port register 69 ps before the
mean, 62.5 allowed) and the plan's tree targets (461 ps of insertion and 121 ps of
skew at the registers, against about 300 and 40). These runs started from route-03's
scanned placement (the frozen RTL) and ran the clock tree alone, then the whole clock
stage. Figures are OpenSTA's at SS on placement estimates with M5 clock wires, over
the 6,405 scan flops of clk; port registers are the 1,349 flops that capture from an
input port or launch to an output port, other than the clock, reset and test ports.

Where the spread came from
--------------------------

Tracing every register's clock path in route-03's tree showed 12 cells from the port
to most registers: the tree builder put the 87 clock gates on a tree of its own (its
"macro" tree, clustered in fours within 176 um), gave each gate's registers a tree
of two or three levels of their own, and delayed the ungated registers' tree with a
chain of buffers to match. The gated branches were then matched only coarsely. Means
by group of registers (SS, route-03):

==============================================  ==========  =========
registers                                       mean (ps)   count
==============================================  ==========  =========
lookup stage 2 (one clock gate)                 379 to 382  194
fetch queue page and address                    410 to 418  30
lookup stage 1 and request                      420 to 441  150
aligner slots, fetch stage 4, counters          442 to 460  about 800
ungated registers                               448 to 471  about 2,000
generation table groups, fetch queue entries    470 to 471  2,946
lookup operation registers                      482 to 492  74
==============================================  ==========  =========

The spread is between whole branches; inside one gate's branch it is 10 to 20 ps.

Trials
------

====  ==================================================  ==========  =========  ============
run   tree builder settings                               mean (ps)   spread     port regs
====  ==================================================  ==========  =========  ============
e0    as in route-03                                      461         121        --
e1    plus -balance_levels                                461         121        --
e3    clock gates ICGx4 in place of ICGx1                 455         102        --
e4    ICGx4, register clusters of 40 within 60 um         460         108        --
e5    ICGx4, -no_insertion_delay                          445         260        --
e6    ICGx4, gate clusters of 10 within 60 um             419         106        -57 / +48
e7    e6, gated nets of up to 34 registers skipped        419         105        -43 / +38
b2    e6, then latency balancing to the 75th percentile   434         54         -21 / +28
b1    e6, then latency balancing to the 90th percentile   456         90         -21 / +69
====  ==================================================  ==========  =========  ============

``-balance_levels`` changed nothing. ``-no_insertion_delay`` put the gates among the
registers and more than doubled the spread. ICGx1 drove the root of its branch with
about 20 ps of slew; ICGx4 took 19 ps off the spread. Gate clusters of ten within 60 um
took 36 ps off the mean: in fours within 176 um, each cluster hung on a long wire.
The skip list of e7 was not honoured by the tree builder (the tree was the same as
e6's) and is not used.

Latency balancing
-----------------

Each register's balancing point is the clock gate above it or, with no gate, the leaf
buffer that drives it (283 points). A point whose registers arrive early on average
gets a BUFx4 ahead of its clock pin, one round at a time, until its mean is within
10 ps (half a buffer) of the target, taken once per clock before the first round.
With the 90th percentile as the target (b1), the added buffers loaded the nets above
them and pushed the latest registers 60 ps later; the 75th percentile (b2) left the
latest where they were and halved the spread, with 82 buffers.

The clock stage now resizes the gates to ICGx4, clusters them in tens within 60 um,
puts a BUFx16f at each clock pin, and balances to the 75th percentile before timing
repair (flow/clock.tcl).

=====================================  ==============  ==============
figure (clock stage, after repair)     route-03        cts-02
=====================================  ==============  ==============
register clock arrival, mean           461 ps          418 ps
spread at the registers                121 ps          52 ps
port registers against their mean      --              -22 / +28 ps
clk latency, every sink (macros too)   330 to 506 ps   351 to 459 ps
worst setup slack, SS                  +25.8 ps        +25.9 ps
worst hold slack, FF                   +14.0 ps        +14.9 ps
cells                                  44,382          44,318
=====================================  ==============  ==============

The insertion is still above the plan's "about 300 ps": the register tree is matched
to the gates' branches, each two or three buffers deep below its gate.

A further trial (c2) hung each macro's clock buffer two levels above the leaf nearest its pin,
in place of one, and balanced the macros with the registers, since the macros arrive about
40 ps after the registers' mean at SS and their 50 ps input hold time then costs hold
buffers. It saved 224 cells at the clock stage, but the wire from each higher net to its
macro slowed that net's other registers: the spread grew from 52 to 72 ps, the port registers
to -25/+42 ps, and setup fell from +25.9 to +23.3 ps. It is not used; a tap buffer beside the
higher net, driving the macro's own buffer, would keep that wire off the net.
