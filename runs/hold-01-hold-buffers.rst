hold-01: hold buffers by the endpoints they serve
=================================================

route-04 went from 40,525 cells after placement to 47,476 after global routing, against
the plan's "about 45,000". The clock tree added about 800 of them and hold repair about
6,300. We counted every hold buffer (the cells that ``repair_timing -hold`` names
``hold*``) by the first kind of endpoint that it serves, following its output through
other hold buffers and up to twelve levels of logic (scripts/hold_buffers.py). The
"before" columns are route-04's flow, rebuilt from the same placement; "after" is the
flow of commit 719217f.

==============================  =========  =========  =========  =========
endpoint served                 clock stage           global routing
------------------------------  --------------------  --------------------
                                before     after      before     after
==============================  =========  =========  =========  =========
scan input (shift paths)        2,031      109        4,635      814
register D through logic        672        566        1,137      750
macro input through logic       289        156        345        282
macro input, direct             104        0          104        5
register D, direct              73         14         99         17
scan input through logic        9          9          12         11
**total**                       **3,178**  **854**    **6,332**  **1,879**
cells                           44,318     42,013     47,476     43,043
==============================  =========  =========  =========  =========

Causes and fixes
----------------

**Scan chains across clock-gate branches.** A shift path is a flop's QN straight into
the next flop's SI, so any skew between the two clock pins beyond the flop's own delay is
a hold miss. At route-04's clock stage 1,638 of the 2,031 scan hold buffers sat on the
1,871 links between flops of different clock gates (or a gated and an ungated flop), and
only 187 on the 2,740 links inside one gate. The chains are stitched before the tree, but
each flop's clock gate is known then: flow/scan.tcl now keeps the flops of one gate
together on a chain, walked by location, and places the group in the chain's walk at its
middle. Scan wire grew from about 19,500 to 26,000 um.

**Macros clocked late.** The fakeram inputs need 50 ps of hold. With each macro's clock
buffer on the leaf's level, the macros were clocked 16 ps after the registers' mean. Each
now hangs one level higher (runs/cts-03), 17 ps ahead.

**Margins where they are not measured.** The clock stage kept 15 ps of hold margin and
global routing 25 ps on estimated parasitics. The eco stage repairs hold on the
extracted parasitics of the routed block with 10 ps, so the earlier margins now are 5 ps
and 15 ps.

Slack at global routing was +30.6 ps of setup at SS and +13.3 ps of hold at FF, against
+32.6 and +13.4 ps before, and global routing took 503 s against 1,832 s (both while
other runs shared the machine). The final counts and the sign-off hold slack are in the
record of the clean-checkout run.
