place-03: first run through the flow's checks
=============================================

With the reset inputs clocked and the scan inputs tied by place, the flow
through placement passed its own checks for the first time::

    Placed block passes the flow checks: /work/main/build/grimma_tc/3_place.odb

The outline was still the one from the first synthesis (5,878.5 um2 of
cells), while this RTL synthesized to 5,640.0 um2, so the starting
utilization was 51.58%. The worst setup slack was +74.5 ps at the slow corner
with no negative slack, and the worst paths ran from the APB page select
through the fifth 512-to-1 generation select into the page report's
``status_gen`` and ``out_gen`` registers.

A trial global route of the placed block (``make place-congestion``) found no
overflow on any layer, with 20.3% of the derated resources in use. M3 carries
most (40%), and M7 carries 3% of what is left to the block beside the
reserved channels::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              743580        175007           23.54%             0 /  0 /  0
    M3              965922        387087           40.07%             0 /  0 /  0
    M7              466493         14594            3.13%             0 /  0 /  0
    Total          4516146        917259           20.31%             0 /  0 /  0

The global placer's own estimate agreed: its weighted congestion ended at
1.003 (GPL-1005).

An early sign-off run on this database (``signoff run signoff/grimma_tc.toml
--early``) passed lock, placement, exceptions and constrained, and failed
sdc in shift mode only, since no ``[[timing.port]]`` entry gives budgets for
that mode; place-04 has the details.
