place-02: unconstrained reset synchronizers and tied scan inputs
================================================================

The second run placed the block legally with 32.3 ps of setup slack at the
slow corner, but the flow's checks failed::

    Warning: There are 2 unconstrained endpoints.
      u_apb_reset.first_stage_reg/D
      u_core_reset.first_stage_reg/D
    FAIL check_setup reports unclocked or unconstrained points

and the placement report listed 52 slew violations, all on scan inputs::

    u_apb_reset.first_stage_reg/SI        320.00  943.78 -623.78 (VIOLATED)

Reset inputs. rst_n and presetn had only a ``set_max_delay`` from the port.
OpenSTA times the path under that bound, but an endpoint whose data has no
clocked arrival still counts as unconstrained in ``check_setup``. Both ports
now carry an input delay of 0 on their own clock, which only gives the paths
a clock; the maximum delay still replaces the check, and the hold check stays
false.

Scan inputs. Until the chains are stitched, each SDFH flop has SI tied low.
The floorplan tied them 16 flops to a tie cell in name order, and flops of
one register can be placed far apart, so some tie nets spanned most of the
die. ``repair_tie_fanout`` was tried next: it gave every load its own tie cell
(6,789 cells) whatever ``-max_fanout`` said, and left the parasitics state
inconsistent (EST-0104). place.tcl now replaces the floorplan's tie cells,
after global placement, with one tie cell for the flops of each 10 um square,
placed at their middle (233 cells).

==========  ============================  ========================
run         unconstrained endpoints       slew violations
==========  ============================  ========================
place-02    2                             52 (scan inputs)
place-03    0                             0
==========  ============================  ========================
