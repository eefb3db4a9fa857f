cts-01: macro clocks, hold buffers and the reset bypass
======================================================

The first runs of the clock stage started from the scanned placement of the
place-03 netlist. Four problems came up in turn, and each was fixed in the
clock stage before the full pass.

The tree builder stopped at once::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

It looks for its dummy load cells in the Liberty of both corners and finds
no master for the second. The tree is now built with
``-dont_use_dummy_load``.

The macros' clock pins are taken off the clock net before the tree is built.
Hung back on the nearest leaf net afterwards, four bundle macros shared one
leaf and were clocked 250 ps after the earliest flops (572 ps against
332 ps at SS). Each macro now gets its own BUFx12 beside its clock pin,
driven from the net above the nearest leaf, so that it is one stage deep like
the flops around it.

With the scan enable and test mode both left free for repair, setup repair
started at -328 ps on ``fill_line_ready``. With test mode free, the reset
bypass puts ``rst_n`` on the core clock's paths, which only the shift mode's
10 ns clocks see. Test mode now stays at 0 during repair, and only the scan
enable is freed, so that the shift paths into SI still get hold repair.

Hold repair then ran out of buffers::

    [INFO RSZ-0032] Inserted 10057 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

At the fast corner, 3,696 of the endpoints within 20 ps of a hold miss were
scan inputs and 980 were D pins. The platform's bar on fractional drives
(``*xp*``) also takes the HB delay cells. Freeing them for repair, with a
hold margin of 15 ps in place of 20, repaired every endpoint.

=====================================  ==============  ==============
figure (after repair, estimates)       before          after
=====================================  ==============  ==============
hold buffers                           10,057, failed  3,789
worst setup slack, SS                  --              +32.1 ps
worst hold slack, FF                   --              +11.9 ps
clk latency at SS, registers           --              324 to 493 ps
macro clock latency at SS              572 ps          with the flops
cells                                  --              45,438
=====================================  ==============  ==============

The latency spread of 170 ps at SS comes from the clock gates: 90% of the
core registers lie between 387 and 427 ps, around a mean of 402 ps, and the
extremes are registers behind clock gates. The target of 40 ps of skew is
not met, and the sign-off clock check judges the port registers against the
mean.

The trial went on to global routing, where an ``at_mean_arrival`` reference
read before repair left -11.5 ps on the store inputs once the constraints
were read again. The route stage now reads the constraints again on the
routed tree before it repairs. Its detailed route was stopped in the first
iteration (6,000 violations at 60%, normal for this size) to start the full
pass from the final placement.
