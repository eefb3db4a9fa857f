Protocol models
===============

We check the protection and generation protocol in two Murphi models before its RTL is
trusted. The message model follows what firmware, L2, decode and the block send each other.
The pipeline model follows the store and lookup pipelines cycle by cycle. Both run with rumur
(the Debian package) through ``make model``, which builds the checkers under ``build/model``
with 8 threads and stops each run after five minutes. The target fails when a model finds an
error, leaves a case it is meant to reach unreached, runs out of time, or cannot be built.
It runs outside CI and takes about six minutes.

Both models are at the smallest size at which requests collide, two guest pages and two tag
entries. The two pages have the same page index and differ in the stored protection tag, so
they share one generation, one armed flag and one pending report, and an ARM of one page
replaces the arming of the other. Entry *p* holds the translation of guest PC *p*, which lies
in page *p*. A stored generation is kept as its age, the number of bumps since it was read,
so a state does not repeat eight times over. Every translation also carries a ghost bit that
a bump clears. It differs from "age 0" only after the generation has come round, and that is
how the models see a wrap.

Both models start from the state after a core reset and its tag clear, with no entry valid,
nothing armed and decode holding no translation, but with the scrub-done flag clear, which the
block's reset sets (*grimma_tc ports and registers*, Resets). That changes nothing in the
models, because decode sends no sequential fetch before a lookup has passed its generation
check, and that check clears the flag. Neither model applies a reset after the start, so they
do not cover a core reset while traffic runs, nor the flag's value for a decode that goes on
across such a reset.


Firmware as modelled
--------------------

Firmware and decode are part of both models. They keep the firmware rules of *grimma_tc ports
and registers* (section Firmware rules) with the differences below, and a passing run shows
that the block keeps translations right when they do.

* Firmware reads a page's generation and code only when PAGE_STATUS shows ARMED, no report
  of the index is pending, and its own last ARM of the index was for this page. The models
  also let an ARM replace the other page's arming directly, where the rules retire first, so
  that the block's replacement bump is checked too.
* It writes one line per translation and then sends the INSTALL.
* It reuses bundles only after their page was retired or bumped, which it knows from a
  report it took, a RETIRE it sent, or an ARM of the other page of that index.
* It drops a translation not yet sent to install when it arms or retires that page index or
  takes its report. The firmware rules include this rule (counterexample 5).
* Decode continues only its latest lookup's translation.


Message model
-------------

``model/messages.m`` has firmware, L2, decode and the block as agents, and each exchange is
one atomic rule: store, ARM, INSTALL, CLEAR, line, RETIRE, report, lookup, sequential fetch,
beat and the scrub. L2 presents the oldest firmware operation on its link. The fill unit takes
a transfer on one link only when nothing taken on the other is pending, writes a line only
when no fence is due, and holds an INSTALL or CLEAR until the requests that read the old tag
word have read their bundles. A request goes through the tag read, the generation check and
the bundle read in order. Pages and bundle slots are symmetric, and rumur reduces the states
by that symmetry.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - property
     - what the model checks
   * - ownership
     - In every state, an entry or decode's page and generation that compares equal (and the
       scrub-done flag clear) holds a current translation. Every hit at the generation check
       is on a current translation.
   * - data
     - A translation keeps a ghost bit that any line over its bundles clears. A hit on bundles
       that another line has overwritten is an error, and so is a line written while a hit in
       flight still has to read its bundles.
   * - order
     - A line written before an earlier operation has taken effect, or an operation before an
       earlier line, is an error.
   * - messages
     - A beat that decode did not send for, a done from the protection unit that the fill unit
       did not issue, an INSTALL that firmware did not send and a report of an index that
       firmware never armed are errors.
   * - deadlock
     - From every state, a state with no operation pending, no request in flight and no scrub
       running can be reached (rumur's liveness check).

The model has one fetch request in flight and L2 holds one operation. With two requests in
flight the run took 94 million states and 234 s without the liveness check, and far longer
with it. The model leaves out the generation's wrap, the bump count and its thresholds, which
are in the pipeline model, so a scrub here may start at any time. It also leaves out resets,
the APB registers other than the scrub command and the contents of ``report_gen``.


Pipeline model
--------------

``model/pipeline.m`` steps both pipelines one clock at a time, with their tables: the
generation, the armed flag and stored tag, the bump count and the count of the running scrub,
the scrub's progress and its done flag, the tag entries, the bundle contents as a version per
slot, the port registers, the compare stage and the registered bumps, the fill unit and the
link from L2. Its ``CHECK`` constant selects one of three runs, and ``make model`` runs all
three.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - contents
     - checks
   * - STORE_LOOP
     - Stores presented on both ports, the port registers, the bank taken by the older store
       with ties alternating, ARM and RETIRE taking one bank cycle only when no waiting store
       would then wait more than two cycles, compare with the armed flag tested and cleared,
       the registered bump.
     - A store waits at most two cycles in its port register, and at most four from
       presentation to its bank, so the bump lands by the end of cycle n+7 and a request
       accepted in n+5 reads it in n+8.
   * - GENERATIONS
     - The bump count and the running count, the scrub started at SCRUB_AT or by APB, arms
       and retires held at HOLD_AT, the INSTALL check and write, CLEAR, the ARM's replacement
       decision, RETIRE, decode's page and generation with the scrub-done flag, and one
       lookup followed with its tag word through cycles 1 to 3. A store takes the bank in any
       cycle that an ARM or RETIRE does not.
     - No entry, held tag word or page and generation of decode compares equal after its
       generation has come round. While arms are held, a scrub runs or is due.
   * - BUNDLES
     - Normal and forced line writes, the fence after a bump, the drain after an INSTALL or
       CLEAR, and one request followed from cycle 1 until it leaves cycle 5. A stale
       generation never comes round here, and a scrub may start at any time.
     - The bundles that a hit in flight reads do not change between its cycle 3 and the end
       of its cycle 5.

Where the specification leaves the detail open, the model decides as follows.

* An INSTALL checks the armed flag and the generation in one cycle and writes the tag word in
  the next. A CLEAR writes in one cycle. Each cycle holds the whole lookup pipeline, which
  orders them against requests as the slots of the specification do. No scrub starts between
  an INSTALL's check and its write.
* A drain lasts 4 pipeline advances after the tag write, and a fence 5 advances from the cycle
  it enters.
* A scrub step reads, checks and writes back one set in one held cycle, in any cycle and in
  any order of sets, which covers a sweep of any length.
* Decode has a lookup's page and generation once the lookup passes cycle 3. A completed scrub
  drops them, since every sequential fetch misses until decode's next lookup replaces them.
* A bump applied on the edge that starts a scrub is not in the scrub's own count, and a bump
  on the edge that completes it is.
* An ARM writes tag and line bits in its bank cycle, its old tag comes out in the next, and
  the replacement bump lands at the end of the cycle after that. Its armed flag wins over a
  store's clear in the same cycle. A RETIRE disarms in its bank cycle and its bump lands at
  the end of the next.

The model follows one request at a time through the lookup pipeline. Other requests only pass
cycle 3, where a lookup clears the scrub-done flag and gives decode a page and generation and
a sequential fetch is checked, and they do so only while no request is followed. Requests
change no other shared state, and a hold or an advance applies to all stages at once, so
following one request at a time loses none of the cases that the checks are about. In the GENERATIONS and BUNDLES runs a store
is the bank access itself, since its wait is checked in STORE_LOOP. The 8-cycle limit of a
waiting line and the scrub's slot in every 8 cycles are left free, so a forced line or a scrub
step may come in any cycle. Firmware translates page 0 only, and page 1 is armed and stored to
so that arms replace each other. The model leaves out resets and the reset sweep, the second
bank and other page indices, LOOKUP_EN and REPORT_EN, the report port and the fetch queue,
whose almost-full hold may come in any cycle.


Thresholds
----------

The GENERATIONS run was repeated with other values of SCRUB_AT and HOLD_AT. The times are
from a machine shared with other jobs and vary by about half.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 12 44

   * - SCRUB_AT
     - HOLD_AT
     - states
     - time (s)
     - result
   * - 3
     - 6
     - 14,678,780
     - 137
     - pass
   * - 4
     - 6
     - 19,118,344
     - 189
     - pass
   * - 5
     - 6
     - 22,219,118
     - 224
     - pass
   * - 6
     - 6
     - 25,934,970
     - 250
     - pass
   * - 7
     - 6
     - 1,111,090
     - 7
     - fails, arms held with no scrub due
   * - 3
     - 7
     - 8,316,835
     - 88
     - fails, an entry's generation comes round

HOLD_AT 6 is the largest hold threshold that holds. With 7, a RETIRE starts at a count of 6
in the cycle in which a store hit is compared, and the two bumps take a stale entry from age 6
to age 0 before the running scrub reaches its set. SCRUB_AT may be any value up to HOLD_AT.
Above it, arms can be held at a count that starts no scrub, and nothing lowers the count
again. We keep 3 and 6, so that arms are rarely held.

HOLD_AT 6 holds only with two rules. The hold counts the bumps already registered and not yet
applied (counterexample 2), and an ARM replaces an arming only if no store cleared it in the
same cycle (counterexample 4).


Results
-------

These are the figures of the last ``make model`` run, at commit 46d8965 with
``MODEL_THREADS=6``, which took about 9 minutes in all with the compiles, on a machine shared
with a detailed routing job of eight threads. Every run printed "No error found", with the
same state counts as the earlier run on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - run
     - states
     - time (s)
     - result
   * - messages
     - 10,095,946
     - 236
     - pass, liveness proved
   * - pipeline STORE_LOOP
     - 1,076,808
     - 7
     - pass
   * - pipeline GENERATIONS
     - 14,678,780
     - 223
     - pass
   * - pipeline BUNDLES
     - 4,539,768
     - 67
     - pass


Counterexamples
---------------

Each counterexample below comes from a run without one rule. Counterexamples 1 to 5 were
found while the models were written, against the rules as first drafted, and 6 and 7 show why
two rules of the specification are needed. The models keep every rule named here, the RTL and
firmware must follow them, and each counterexample becomes a testbench test.

1. **A held lookup's tag word comes round** (GENERATIONS). A lookup reads entry E's word in
   cycle 1 when E is already stale, one bump old. The fetch queue then holds the pipeline with
   the lookup in cycle 3. A scrub clears E in the array and completes, and firmware goes on
   arming, retiring and storing until seven more bumps have passed. When the hold ends the
   lookup compares its old word with a generation that has come round, and hits. Rule: a
   completed scrub drops the tag words held in cycles 2 and 3, so those lookups miss.
   The RTL had this fault. No scrub step runs during a hold, but a scrub write-back in the
   cycle in which a lookup leaves cycle 2 can complete the scrub, and cycle 3 then kept the
   old word through the hold. The lookup now marks the word that enters or stays in cycle 3
   on the completing edge, and that lookup misses (*grimma_tc design*, section Scrub and bump
   count, and *grimma_tc ports and registers*, section Scrub). A word held in cycle 2 is read
   again in every held cycle and needs no mark.
2. **The hold misses a registered bump** (GENERATIONS). The count is 5 and a stale entry is
   five bumps old. A store hit on page 1's arming is compared in the cycle in which an ARM of
   page 0 writes, so page 0 is armed and the store's bump is registered. In the next cycle the
   count still shows 5, and an ARM of page 1 starts and replaces page 0's arming. The store's
   bump, the replacement bump and a store hit on page 1's new arming make the entry eight
   bumps old, and it hits again. Rule: arms and retires wait while the count plus the bumps
   registered and not yet applied is 6 or more. The RTL did not have this fault. The fill unit
   starts an ARM or RETIRE at least two cycles after the bump of the one before has been
   applied, so a bump registered at that time can only be a store hit on the arming in place,
   and the new ARM finds the index disarmed. The hold now counts registered bumps all the
   same, so that the RTL keeps the rule that the model checks.
3. **An ARM is done before its bump** (BUNDLES). An ARM of page 0 replaces page 1's arming in
   cycle t, while a lookup of page 0's translation passes cycle 3 and hits. If the ARM is done
   in t, the fill unit takes firmware's next line, which reuses that translation's bundles as
   a replacing ARM allows, and writes it in t+1. The bump only lands at the end of t+2, so no
   fence is due, and the lookup reads the new line. Rule: an ARM that replaces an arming,
   like a RETIRE, is done only when its bump has been applied. The RTL did not have this
   fault. The protection bank registers the done pulse and the bump on the same edge, the bump
   is applied at the end of that cycle, and the fill unit owes a fence before it can take the
   next line. The rule is now in the completion rules of *grimma_tc ports and registers*.
4. **An ARM replaces an arming that a store has just cleared** (GENERATIONS). The count is 5
   and a stale entry is five bumps old. An ARM of page 1 writes in the cycle in which a store
   hit on page 0's arming is compared. The store clears the armed flag, and the ARM, which saw
   it set, bumps as well, so the entry is seven bumps old. A store hit on page 1's new arming
   makes eight, and the entry hits again. Rule: an ARM replaces only an arming still in place
   after a store's clear in the same cycle. The RTL did not have this fault. A bank serves a
   store or an ARM in a cycle, never both, and the ARM decides on the replacement in its
   compare cycle from the armed flag, which an earlier store hit has already cleared. The
   rule is now in the ARM description and the ordering table of *grimma_tc ports and
   registers*.
5. **Firmware installs a translation read eight bumps earlier** (GENERATIONS). Firmware reads
   page 0's generation and holds the translation while it arms pages 0 and 1 in turn and
   stores hit each arming, across two completed scrubs. After eight bumps page 0 is armed
   again at the generation firmware read, the INSTALL passes its check, and the entry holds
   old code. Rule: firmware drops a translation not yet sent to install when it arms or
   retires its page index or takes its report, so at most one bump falls between its read
   and its INSTALL. This fault is in firmware, not in the RTL, and the rule is now firmware
   rule 8 of *grimma_tc ports and registers*.
6. **An ARM or RETIRE that ignores waiting stores** (STORE_LOOP). Both ports hold stores for
   the bank. An ARM takes the bank, the older store goes in the next cycle, and a second ARM
   takes the cycle after, so the other store waits three cycles and its bump is a cycle late.
   Rule: an ARM or RETIRE takes a bank cycle only when no waiting store would then wait more
   than two cycles, and the older store goes first.
7. **Firmware reuses bundles after a CLEAR** (message model). A lookup reads entry E just
   before firmware's CLEAR of E writes, hits, and gives decode E's page and generation. Once
   the CLEAR is done, firmware writes a new line over E's bundles. The page and generation
   are still current, so decode's next sequential fetch returns the new line. Rule
   (firmware): bundles are reused only after their page was retired or bumped.

The message model also passes with the INSTALL and CLEAR drain removed (12,651,856 states).
The fence after every bump, with firmware reusing bundles only after a bump, already keeps
lines away from hits in flight. We keep the drain, since it costs little and still protects
lookups, though not sequential fetches, when firmware reuses bundles after a CLEAR alone.


Runs with a deliberate bug
--------------------------

Each model was run once on a temporary copy with one bug added, to show that its checks
fail. The copies are not kept. With the second copy in place of ``model/messages.m``,
``make model`` stops with an error after the first run.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - model and run
     - bug
     - what the checker reported
   * - messages
     - lines written without waiting for the fence
     - a line overwrites bundles that a hit in flight still reads (293,726 states, 1 s)
   * - messages
     - the fill unit takes a line while an operation is pending
     - a line was written before an earlier operation (5,823 states)
   * - messages
     - the scrub waits for the fill unit, which waits for the scrub
     - the liveness property fails (9,686,523 states, 243 s)
   * - pipeline STORE_LOOP
     - ARM and RETIRE take the bank regardless of waiting stores
     - a store waited more than two cycles for its bank (7,729 states)
   * - pipeline GENERATIONS
     - HOLD_AT 7, and separately SCRUB_AT 7
     - the entry invariant and the hold invariant fail (see Thresholds)
   * - pipeline BUNDLES
     - lines written without waiting for the fence
     - bundles under a hit in flight changed (2,429,310 states, 18 s)
