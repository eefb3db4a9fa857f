place-04 and place-05: outline from the landed RTL, and the setup margin
========================================================================

place-04 fixed the outline from the synthesis of the RTL as it landed
(5,640.0 um2 of cells and 16,199.4 um2 of macros at 52% starting utilization,
as derived in flow/setup.tcl). Rounding the core height to rows rather than
to 2.16 um kept the die at 1.601 and the utilization at 52.02%:

===========  ===================  ===================  ===========  ======
run          core (um)            die (um)             utilization  aspect
===========  ===================  ===================  ===========  ======
place-03     162.000 x 261.360    166.320 x 265.680    51.58%       1.597
place-04     161.136 x 260.550    165.456 x 264.870    52.02%       1.601
===========  ===================  ===================  ===========  ======

The smaller core moved the placement, and setup repair, aimed at zero slack,
left +13.3 ps on the same page report path. place-05 gave repair_timing a
setup margin of 40 ps, since the clock tree and routing take some slack back
and the kit-update ECO needs 30 ps at sign-off. Repair then took 5 s more,
swapped two cells to SLVT and ended at +42.8 ps:

==========  ========  =======  ============  ======  ===========
run         WNS (ps)  TNS      placed cells  SLVT    utilization
==========  ========  =======  ============  ======  ===========
place-04    +13.3     0        41,090        0       53.9%
place-05    +42.8     0        41,090        2       53.9%
==========  ========  =======  ============  ======  ===========

Worst setup slack per unit in place-05, slow corner (endpoints are the unit's
flops; the macro rows are paths from or to the macros):

==================  =========  ==============================================
unit                slack      worst path
==================  =========  ==============================================
page report         +42.8 ps   APB page select, 512-to-1 select, out_gen
protection          +123.8 ps  store1_valid to the bank plan register
lookup (cycle 3)    +159.6 ps  decoded page to the beat address
fill                +198.4 ps  fill_line_valid to the line register
macro reads         +649.0 ps  tag way to the match register (cycle 2)
bundle reads        +662.2 ps  bundle macro to the first aligner stage (5)
==================  =========  ==============================================

The trial global route again had no overflow (20.6% in use).

Shift-mode budgets. The early sign-off run fails its sdc check in shift mode::

    fail input_delay/shift: apb_paddr[0], ... no [[timing.port]] gives input_ns
    (the SDC has [0, 4] ns as written at SS)

The locked limits give port budgets for functional mode only. Without port
delays in shift mode, the constrained check fails instead (520 inputs and
328 outputs without a delay, tried once), so the SDC keeps the functional
budgets in both modes, and the implementation's sign-off configuration needs
``[[timing.port]]`` entries with ``modes = ["shift"]`` and the same budgets.
A configuration that adds them to signoff/grimma_tc.toml passed all five
early checks (SIGNOFF PARTIAL).
