Runs
====

Each row is one run of the flow on the RTL of its time, timed at the slow
corner (SS, 0.63 V, 100 C) in functional mode with the 5% derates and the
clock uncertainty in. Before the clock tree the clocks are ideal, so the
hold column is only a sanity figure. Overflow is global routing's total
overflow on a trial route of the placed block (``make place-congestion``)
where one was run. Cells are standard cells without taps and end caps (8,618
of them in place-04 and place-05); area is their area, and the utilization
counts cells, taps and macros over the core. Figures rest on the
typical-only fakeram views and are estimates.

From the clock tree on, the hold column is the worst hold slack at the fast
corner (FF) and overflow is the stage's own global route. The WNS, TNS and
hold of a routed run are sign-off's, on extracted parasitics, and its DRC
column counts the router's markers and the deck's together. For route-01 the
figures are global routing's estimates, since that run lost its database in
the filler step.

========  ==============  ===================  ========  ===  ======  ========  ===  =======  ===========
run       synthesis       stage reached        WNS (ps)  TNS  hold    overflow  DRC  cells    area
========  ==============  ===================  ========  ===  ======  ========  ===  =======  ===========
place-01  5,885 um2       global placement     --        --   --      --        --   --       --
place-02  41,530 cells    detailed placement   +32.3     0    +17.3   --        --   41,232   6,164 um2
place-03  42,183 cells    detailed placement   +74.5     0    +19.3   0         --   41,037   6,158 um2
place-04  42,183 cells    detailed placement   +13.3     0    +17.1   --        --   41,090   6,161 um2
place-05  42,183 cells    detailed placement   +42.8     0    +17.1   0         --   41,090   6,161 um2
cts-01    42,183 cells    clock tree           +32.1     0    +11.9   --        --   45,438   6,722 um2
route-01  42,183 cells    detailed route       +34.0     0    +6.2    0         0    45,821   6,761 um2
route-02  42,183 cells    routed, streamed     +55.7     0    +2.6    0         0    45,821   6,761 um2
depth-4   41,678 cells    global route         +34.6     0    +14.9   0         --   43,686   --
route-03  40,987 cells    routed, streamed     +21.7     0    -1.1    0         0    44,589   6,546 um2
cts-02    40,987 cells    clock tree           +25.9     0    +14.9   --        --   44,318   6,518 um2
route-04  40,987 cells    routed, streamed     +35.1     0    +10.0   0         0    47,483   6,841 um2
cts-03    40,987 cells    clock tree           +26.0     0    +5.0    --        --   42,013   6,286 um2
hold-01   40,987 cells    global route         +30.6     0    +13.3   0         --   43,043   6,391 um2
route-05  40,987 cells    routed, streamed     +34.2     0    +10.2   0         0    43,060   6,393 um2
route-06  40,987 cells    routed, streamed     +46.6     0    +8.5    0         0    43,072   6,394 um2
eco-02    40,987 cells    ECO, signed off      +11.9     0    +8.8    0         0    43,076   6,395 um2
route-07  40,987 cells    routed, streamed     +33.0     0    +11.0   0         0    46,710   6,766 um2
eco-03    40,987 cells    ECO, signed off      +7.8      0    +10.3   0         0    46,715   6,766 um2
rel-1.0   40,987 cells    both, released       +33.0     0    +11.0   0         0    46,710   6,766 um2
          (ECO)           ECO, released        +7.8      0    +10.3   0         0    46,715   6,766 um2
eco-04    40,987 cells    ECO, signed off      +6.4      0    +12.0   0         0    46,712   6,766 um2
rel-1.1   40,987 cells    both, released       +33.0     0    +11.0   0         0    46,710   6,766 um2
          (ECO)           ECO, released        +6.4      0    +12.0   0         0    46,712   6,766 um2
route-08  40,987 cells    routed, streamed     +32.2     0    +7.2    0         0    43,751   6,463 um2
eco-05    40,987 cells    ECO, signed off      +9.3      0    +8.2    0         0    43,752   6,464 um2
route-09  42,378 cells    routed, streamed     +36.8     0    +5.9    0         4    44,042   6,492 um2
eco-06    42,378 cells    ECO, not signed off  +8.7      0    +7.0    0         4    44,044   6,493 um2
route-10  42,378 cells    routed, streamed     +36.8     0    +5.9    0         0    44,043   6,492 um2
eco-07    42,378 cells    ECO, signed off      +8.7      0    +7.1    0         0    44,045   6,493 um2
rel-1.2   42,378 cells    both, released       +36.8     0    +5.9    0         0    44,043   6,492 um2
          (ECO)           ECO, released        +8.7      0    +7.1    0         0    44,045   6,493 um2
route-11  42,378 cells    routed, streamed     +32.2     0    +7.9    0         0    43,767   6,465 um2
eco-08    42,378 cells    ECO, signed off      +5.4      0    +8.5    0         0    43,769   6,465 um2
rel-1.3   42,378 cells    both, released       +32.2     0    +7.9    0         0    43,767   6,465 um2
          (ECO)           ECO, released        +5.4      0    +8.5    0         0    43,769   6,465 um2
========  ==============  ===================  ========  ===  ======  ========  ===  =======  ===========

Records:

- place-01-legalizer.rst: the channel blockages stopped the legalizer.
- place-02-constraints.rst: unconstrained reset synchronizers and long tie
  nets on the scan inputs.
- place-03-first-pass.rst: the first run through the flow's checks, with the
  congestion estimate.
- place-04-outline.rst: the outline from the landed RTL, the setup margin of
  place-05, and the shift-mode port budgets that sign-off asks for.
- cts-01-hold-and-macro-clocks.rst: the macros' clock buffers, the reset
  bypass kept out of repair, and hold repair with the HB delay cells.
- route-01-fill.rst: the fillers of both threshold flavours, and routing
  split into global and detailed stages.
- route-02-signoff.rst: the first routed and streamed block and its whole
  sign-off run.
- sizing.rst: the cell counts at depths 6 and 4 (the depth-4 row, a
  measurement on a copy with the queue at depth 4) that set the queue depth
  to 5 at the RTL freeze.
- route-03-freeze.rst: the frozen RTL (depth 5) routed, streamed and signed
  off, with its remaining misses.
- cts-02-balance.rst: the clock gates, their clustering and latency balancing.
- route-04-clean.rst: ``make signoff`` from a clean checkout, the eco stage, and SIGNOFF PASS
  (excerpt in route-04-signoff.txt).
- cts-03-clock-structure.rst: three clock structures against the plan's insertion and
  skew, and the macros hung one level higher.
- hold-01-hold-buffers.rst: hold buffers by the endpoints they serve, chains grouped by clock
  gate and lower hold margins.
- route-05-clean.rst: the clean-checkout run of the revised flow, the eco stage's routing
  of the changes and its fallback, and SIGNOFF FAIL on one clock pin's slew and the record.
- eco-01-kit-update.rst: the kit-update ECO on route-05, timed under the updated kit
  before repair, and the repair's estimates (stopped while routing the changes).
- route-06-release.rst: the clean-checkout run that was to be the frozen layout, with the eco
  stage's threshold-first and full repairs, and SIGNOFF FAIL on one scan-enable net's slew
  (layout in route-06-layout.png).
- eco-02-kit-update.rst: the kit-update ECO on route-06's final database, before and after,
  SIGNOFF PASS for grimma_tc_eco with no banned instance, and the hand-off views of both
  designs.
- route-07-release.rst: the frozen layout, signed off from a clean checkout: the scan-enable
  nets split by location, far registers moved to a nearer leaf, 22 ps of hold at global
  routing, and an eco stage that changed thresholds only (layout in route-07-layout.png).
- eco-03-kit-update.rst: the kit-update ECO on route-07's final database, before and after, its
  full reroute and threshold round, SIGNOFF PASS and the release run for grimma_tc_eco, its
  hand-off views, and the cause of the gap between its own hold figure and sign-off's.
- release-1.0.rst: both designs rebuilt by one clean-checkout ``make signoff`` at commit
  d5e5de0, byte for byte the same as route-07 and eco-03, their release runs and hand-off views.
- eco-04-kit-update.rst: the kit-update ECO with no standing cell moved and only its 4 changed
  nets routed, with every other wire held; why release 1.0 listed 525 nets, the before-and-after
  table against eco-03, the IR drop's cause, SIGNOFF PASS and the hand-off views.
- release-1.1.rst: route-07 and eco-04 rebuilt from a clean checkout at commit 6ac1188, byte
  for byte as before, SIGNOFF PASS and release runs for both, and both sets of hand-off views.
- route-08-hold.rst: why global routing's hold estimate and the extraction disagree, on
  route-07's endpoints by class (the clock wires' RC and the port budgets' reference tried as
  causes), the 15 ps margin from that gap, and route-08 with the eco stage's delay cells and
  held-wire routing: SIGNOFF PASS with 1,998 hold buffers (layout in route-08-layout.png).
- eco-05-kit-update.rst: the kit-update ECO on route-08, one buffer and two nets routed with
  every other wire held, SIGNOFF PASS, and the before-and-after table against eco-04.
- route-09-repairs.rst: the RTL repairs (core reset and the scrub-done flag, the APB answer
  in a clk reset, the scrub's slot rate with and without fences, the counters after a one-cycle
  reset) with their tests, laid out again from a fresh checkout; the eco stage's lookup of new
  cells; SIGNOFF FAIL on 4 routing markers that the held-route checker did not see (layout in
  route-09-layout.png).
- eco-06-kit-update.rst: the kit-update ECO on route-09, SIGNOFF FAIL on the same markers and
  on 6 pins of one net over the slew limit at FF under the updated kit.
- route-10-eco-stage.rst: route-09's routed database through the eco stage again, with the
  held-route checker reading escaped net names and a wire-set net buffered instead of its
  driver sized; SIGNOFF PASS, and the hand-off views of route-10 and eco-07 (layout in
  route-10-layout.png).
- eco-07-kit-update.rst: the kit-update ECO on route-10, 11 banned instances swapped, two delay
  cells and four nets routed in one attempt, SIGNOFF PASS, and the before-and-after table
  against eco-06.
- release-1.2.rst: route-10 and eco-07 rebuilt byte for byte from a clean checkout at commit
  a872459, and the release runs of both.
- route-11-patch.rst: route-08's layout rebuilt as the base, the repairs as a functional patch
  proved equal to the repaired synthesis, the patch's routing (neither the held-route step nor
  routing over the standing wires finished it, so the block is routed again on the base's
  guides), the clock trim of one leaf buffer, the eco stage's two rounds, SIGNOFF PASS and the
  hand-off views of route-11 and eco-08 (layout in route-11-layout.png).
- eco-08-kit-update.rst: the kit-update ECO on route-11, 11 banned instances swapped, SIGNOFF
  PASS, and the before-and-after table against eco-05 and eco-07.
- release-1.3.rst: route-11 and eco-08, the runs that made them and their release runs.
