Design review
=============

The architecture was reviewed before any design work by reviewers who had the statement of work
and the architecture alone. They worked concrete cases through it and reported only faults they
could show. Findings S1 to S7 are serious and M1 to M7 minor. The architecture was then
completed in this specification, and a second review of the completed design found R1 to R6.
Every finding below is fixed in the specification.

The budget review recomputed the floorplan (52.1% starting utilization, aspect 1.605, every
region within its area), the pins per edge, the stage timing at SS (every stage with at least
about 250 ps of slack, cycle 3 about 930 ps of 1,205 ps), the store loop and the hold-buffer
count, and found them within the architecture's figures. CI's flow through global placement, with the function checks beside it, took
10.4 minutes in all on a fresh checkout of commit 97c18b3, within the 20 minutes aimed at.

A row stays *open* until a run that covers it has passed, and its status names that run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 16 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A translation of page P loops on sequential fetches. A store bumps P, yet the
       sequential fetches keep returning P's old bundles for as long as the page report waits.
     - serious
     - A lookup beat returns the entry's page and generation. Decode sends them back with
       every sequential fetch, which cycle 3 checks against the generation table and answers
       with a miss when stale.
     - ``test=store_loop``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - S2
     - A lookup hits entry E in cycle 3. Firmware clears E and sends a line with new code for
       E's bundles, which is written before the lookup's bundle read, and the beat leaves
       with ``bundle_hit`` high and the new code.
     - serious
     - Lines and operations are taken in firmware order. An INSTALL or CLEAR is complete only
       when every request that read the old word has read its bundles, and the next line
       waits for that.
     - ``test=fill_order``, pipeline model (``make model``)
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3), and the
       models named pass in ``make model`` at commit 46d8965 (*Protocol models*, section Results)
   * - S3
     - Eight bumps return a page to an entry's generation and the entry hits again. Two
       stores a cycle apart could also bump twice for one arming, and a stale install landing
       behind a scrub survived it.
     - serious
     - The armed flag is tested and cleared in the compare cycle. Installs are checked
       against the armed flag and current generation. Bumps are counted from the start of
       the last completed scrub, a scrub starts at 3, and arms and retires wait at 6.
     - ``test=wrap``, message and pipeline models (``make model``)
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3), and the
       models named pass in ``make model`` at commit 46d8965 (*Protocol models*, section Results)
   * - S4
     - A core reset alone comes while L2 holds an install. The install is taken after the tag
       clear, when every page is unarmed at generation 0, and becomes a live entry on an
       unprotected page.
     - serious
     - An install is performed only if its page is armed and its generation current, and is
       dropped and counted otherwise.
     - ``test=core_reset``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - S5
     - The pending flag was set a cycle before the bump, so a report taken at once showed the
       old generation and one taken a cycle later the new. Firmware then installed its
       retranslations stale.
     - serious
     - The pending flag is set on the bump's edge, and ``report_gen`` is read with a fifth
       select just before the report is presented. A later hit keeps the flag set for a
       second report.
     - ``test=reports``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - S6
     - A store to odd page 2k+1 comes on port 0, which reads bank 0 set k. It finds page 2k
       with the same tag bits and retires it, and page 2k+1 is never checked.
     - serious
     - Either port takes any store and sends it to the bank of its line bit 6. Older stores
       go first and each bank's turn decides between equal ones, and the store loop still
       closes.
     - ``test=contention``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - S7
     - The memory field draws 42 mW over 0.022 mm2 (1.9 W/mm2). With one feed point per
       50 um pad the static drop is about 3.3% plus 0.2% for the lower grid, against 2.5%.
     - serious
     - Each 16 um pad is fed as points along the M9 strap under it, with a strap of each
       rail under every pad site, on a pad grid aligned to the block's origin and stated in
       the integration notes. The estimate is then 1.9%.
     - ``ir`` check of the whole sign-off run
     - closed: 1.92% on VDD and 1.76% on VSS in the sign-off run of route-03 (commit 8629706)
   * - M1
     - The generation table was budgeted below its contents. Twelve selects of 512 to 1 are
       about 6,100 cells before the bump logic, and the report needs a fifth select.
     - minor
     - ``tc_generation`` is budgeted at 11,000 cells, synthesis at about 35,000 and placement
       at about 47,000. The queue depth is set to come nearest 45,000, and the planned size
       is corrected if it cannot.
     - cell count of the first synthesis, in the runs record (to be filled)
     - closed: tc_generation synthesized to 10,813 cells and the whole block to 42,183 (runs place-04)
   * - M2
     - A registered ``bundle_ready`` lets decode take a beat only every other cycle, which
       halves the bundle rate.
     - minor
     - ``bundle_ready`` and ``report_ready`` drive their output registers' load enables
       directly.
     - ``test=workload`` (throughput figures)
     - closed: 1.0 lookups and 256 bits a cycle in test=workload (CI of commit 97c18b3)
   * - M3
     - Mode registers copied into both domains disagree after a reset of one side.
     - minor
     - The modes live only in the clk domain and APB reads them back through the handshake.
     - ``test=apb_reset``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - M4
     - A scrub's write-back of a stale way erases an install made to the same set and way
       after the scrub read it.
     - minor
     - INSTALL and CLEAR wait while a scrub runs.
     - ``test=wrap``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - M5
     - A ready flop with a synchronous reset accepts a transfer at the edge where the reset
       takes effect.
     - minor
     - Every ready output is gated by its domain's synchronized reset.
     - ``test=core_reset``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - M6
     - A clock gate that is closed during a synchronous reset keeps stale pipeline state
       through it.
     - minor
     - Every clock gate is forced open while its domain is in reset.
     - ``test=core_reset``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - M7
     - An arm's write and a store accepted in the cycle before both need the bank's macros
       in the same cycle.
     - minor
     - An ARM or RETIRE takes one cycle of its bank, and only when no waiting store would
       then wait more than two cycles.
     - ``test=contention``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - R1
     - Firmware clears a translation and lines of another translation overwrite its bundles.
       Decode's next sequential fetch with the old page and generation passes its check and
       returns the new code.
     - serious
     - Firmware reuses bundles only after a retire or bump of their page, and after any bump
       the next line waits for a fence through the fetch pipeline.
     - ``test=fill_order``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - R2
     - Firmware cannot tell when an arm takes effect, so a store that comes between its read
       of the guest code and the arm is missed for good.
     - serious
     - PAGE_STATUS shows ARMED, and firmware reads the code and the generation only after it
       has seen the page armed.
     - ``test=apb``, ``test=reports``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - R3
     - Firmware arms a second page with the same index. The first page's translations stay
       live, and its stores are no longer checked.
     - serious
     - An arm that finds the index armed with another tag bumps it first, with no report,
       and the bump counts toward the scrub.
     - ``test=reports``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - R4
     - An install overtakes the line it depends on, because the two links carry no order once
       both valids are high, and the new entry returns the old bundles.
     - serious
     - L2 presents on one link only after every earlier transfer on the other has been
       accepted, and when both valids are high the line is taken first.
     - ``test=fill_order``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - R5
     - Decode holds a page and generation while the page is bumped eight times. Its next
       sequential fetch passes the check and revives a retired page, which no scrub can
       clear.
     - serious
     - A scrub's completion sets the scrub-done flag, and sequential fetches miss until the
       next lookup clears it.
     - ``test=wrap``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
   * - R6
     - An asynchronously asserted reset drops the ready outputs at an arbitrary time in a
       cycle of a running L2, so a transfer can be seen by one side only.
     - serious
     - Each reset is synchronized on assertion and release, so the ready outputs fall on a
       clock edge from registers.
     - ``test=core_reset``
     - closed: the run passes in the sign-off bench check (CI of commit 97c18b3)
