cts-03: clock structure, three attempts at the plan's insertion and skew
========================================================================

route-04's clk tree reached its registers 418.6 ps after the port on average at SS, with
52.3 ps between the first and the last (placement estimates), against the plan's "about
300 ps and 40 ps". cts-02 had found the cause: the tree builder puts the 87 clock gates on
a tree of their own, hangs two or three buffer levels under each gate, and delays the
ungated registers' tree to match, so that most registers sit 12 cells below the port.
Latency balancing only adds delay.

We tried three structures, each on the same scanned placement (chains grouped by clock
gate, see runs/hold-01) and with the same clock stage otherwise: gates resized to ICGx4,
BUFx16f at each clock pin, latency balancing to the 75th percentile, then repair with a 5
ps hold margin. The figures are OpenSTA's at SS on placement estimates with M5 clock
wires, over the 6,405 scan flops of clk, from a trace of every register's clock path.

Attempts
--------

1. **Gates without a tree below them.** Each clock gate with more than 16 registers is
   cloned, one clone to each group of at most 16 registers by location, and the tree
   builder builds only the clock nets (``-clk_nets``), so every gate drives its registers
   directly. The gates still went on a tree of their own, now as the leaves of the
   builder's gate tree.
2. **One leaf level under the builder's tree.** As 1, and the ungated registers get leaf
   buffers (BUFx6f) of 16 the same way, so that clock gates and leaf buffers form one
   level of about 550 drivers, each at the middle of its registers. The builder then
   builds the tree above that level alone, as plain sinks (``-no_insertion_delay``), in
   clusters of ten within 80 um, with buffers up to BUFx24.
3. **A spine from the clock pin.** As 2 with groups of 12, and our own tree above the
   leaf level: four rows of the core, each cut into region buffers of at most 12 drivers,
   a left and a right row buffer, and a spine of BUFx24 that climbs from the south-edge
   pin through one node a row. Balancing then pads the lower rows.

Results at the clock stage
--------------------------

=========================================  ===========  ==========  ==========  ==========
figure (SS, placement estimates)           route-04     attempt 1   attempt 2   attempt 3
=========================================  ===========  ==========  ==========  ==========
register arrival, mean                     418.5 ps     399.9 ps    388.8 ps    392.1 ps
first to last register                     52.4 ps      67.5 ps     71.7 ps     36.1 ps
5th to 95th percentile                     34.0 ps      27.2 ps     50.5 ps     26.5 ps
macros against the registers' mean         +15.9 ps     -4.9 ps     -42.1 ps    -46.2 ps
clock gates and clones                     87           319         319         386
leaf buffers                               --           --          120         159
latency balancing buffers                  80           564         544         1,549
worst setup slack, SS                      +25.9 ps     +12.3 ps    +32.3 ps    +46.1 ps
worst hold slack, FF                       +14.9 ps     +5.0 ps     +4.6 ps     +4.6 ps
hold buffers                               3,178        945         935         1,181
cells                                      44,318       42,406      42,288      43,655
=========================================  ===========  ==========  ==========  ==========

route-04's column comes from its own scan order and a 15 ps hold margin, so its hold
buffers and cells are not comparable with the others; its clock figures are.

What we saw
-----------

At SS each stage of the tree costs 35 to 45 ps on ASAP7's resistive wires, and the first
hop from the south-edge pin to the root in the middle of the core costs 80 ps by itself. A
clock gate driving 16 registers takes about 50 ps, a leaf BUFx6f about 43.

Attempt 1 took 19 ps off the mean, but the gate tree and the register tree were matched
only coarsely again, so balancing added 564 buffers, and setup fell to +12.3 ps (we did
not trace why). Attempt 2 put most registers one or two cells closer to the port: 30 ps
off the mean and 6 ps more setup slack, with the macros clocked 42 ps ahead of the
registers, which helps their 50 ps input hold and their read paths. Its spread is no
better, because the builder's clusters of 80 um give the far leaves long wires (60 to 100
ps on a leaf stage). Attempt 3 has the tightest spread, 36 ps, and the most setup slack,
but the spine reaches the lowest row about 150 ps before the top one, and our balancing
pads at the leaf drivers, not at the rows, so it took 1,549 buffers. Padding at the row
buffers would need about 30; we did not try it.

Global routing
--------------

We took attempt 2 on to global routing, beside route-04's tree with the macro tap of the
flow (below), both with the grouped chains and a 15 ps hold margin there:

=========================================  ======================  ======================
figure (SS and FF, global routing)         route-04's tree, tap    attempt 2
=========================================  ======================  ======================
worst setup slack, SS                      +30.6 ps                +11.8 ps
worst hold slack, FF                       +13.3 ps                +14.5 ps
hold buffers                               1,879                   1,869
cells                                      43,043                  43,236
=========================================  ======================  ======================

Attempt 2's worst path runs from ``store0_valid`` to ``u_protect.ready[0]_reg``, whose
clock arrives 346.1 ps after the port, 56 ps before the registers' mean of 402.4 ps from
which the store budget counts. Its wider spread puts port registers near sign-off's limit
of 62.5 ps from the mean and takes the setup that the ECO needs.

Choice
------

The flow keeps route-04's tree, with each macro's clock buffer one level higher (it hangs
on the net two levels above the leaf nearest the macro's pin, placed beside that leaf's
parent buffer). The macros are then clocked 17 ps ahead of the registers' mean, where
route-04 had them 16 ps after it. None of the three attempts reaches the plan's insertion
of about 300 ps (at most 330) at SS, and only attempt 3's spread is within 44 ps, at 1,549
balancing buffers. The path from the south-edge pin to the far corner of a 165 x 264 um
core is about 340 um, which at the 35 to 45 ps a stage seen here leaves little below 330
ps once a clock gate or leaf buffer is added. The miss stays listed in signoff/pending
with the final run's figures on extracted parasitics. The trial scripts were run outside
the flow and are not kept; attempt 2's clock stage is in the project's history (it ran as
flow/clock.tcl).