grimma_tc ports and registers
=============================

This document specifies what decode, L2, the load-store unit, the core and APB see of
grimma_tc, fully enough to verify the block from. The design behind it, the set hash and the
fields of a store line address are in *grimma_tc design*, section Memories.


Parameters
----------

=====================  =====  ================================================================
parameter              value  effect
=====================  =====  ================================================================
``FETCH_QUEUE_DEPTH``  5      fetch queue entries, 4 to 7, set at the first placement. Only
                              the timing of ``fetch_ready`` while decode stalls depends on it.
``SCAN_CHAINS``        12     width of ``scan_in`` and ``scan_out``
=====================  =====  ================================================================


Ports
-----

Each budget is the external delay of every signal of its interface, inputs and outputs alike,
counted from the mean clock arrival at the block's registers.

=============================================  ===  =====  ==================  ============  =====
port                                           dir  width  clock               budget        edge
=============================================  ===  =====  ==================  ============  =====
``clk``                                        in   1      1.25 ns                           south
``rst_n``                                      in   1      asynchronous                      south
``pclk``                                       in   1      10 ns                             south
``presetn``                                    in   1      asynchronous                      south
``scan_en``, ``test_mode``                     in   1      static in func                    south
``scan_in``                                    in   12     clk, pclk (bit 11)  40% in shift  south
``scan_out``                                   out  12     clk, pclk (bit 11)  40% in shift  south
``fetch_valid``, ``fetch_seq``                 in   1      clk                 500 ps        west
``fetch_ready``                                out  1      clk                 500 ps        west
``fetch_pc``                                   in   40     clk                 500 ps        west
``fetch_ctx``                                  in   8      clk                 500 ps        west
``fetch_page``                                 in   9      clk                 500 ps        west
``fetch_gen``                                  in   3      clk                 500 ps        west
``bundle_valid``, ``bundle_hit``               out  1      clk                 560 ps        west
``bundle_ready``                               in   1      clk                 560 ps        west
``bundle_data``                                out  256    clk                 560 ps        west
``bundle_addr``                                out  13     clk                 560 ps        west
``bundle_page``                                out  9      clk                 560 ps        west
``bundle_gen``                                 out  3      clk                 560 ps        west
``fill_line_valid``                            in   1      clk                 625 ps        north
``fill_line_ready``                            out  1      clk                 625 ps        north
``fill_line_addr``                             in   10     clk                 625 ps        north
``fill_line_data``                             in   256    clk                 625 ps        north
``fill_inst_valid``                            in   1      clk                 625 ps        north
``fill_inst_ready``                            out  1      clk                 625 ps        north
``fill_inst_op``                               in   2      clk                 625 ps        north
``fill_inst_data``                             in   96     clk                 625 ps        north
``store0_valid``, ``store1_valid``             in   1      clk                 680 ps        east
``store0_ready``, ``store1_ready``             out  1      clk                 680 ps        east
``store0_line``, ``store1_line``               in   34     clk                 680 ps        east
``report_valid``                               out  1      clk                 560 ps        south
``report_ready``                               in   1      clk                 560 ps        south
``report_page``                                out  9      clk                 560 ps        south
``report_gen``                                 out  3      clk                 560 ps        south
``apb_psel``, ``apb_penable``, ``apb_pwrite``  in   1      pclk                4 ns          south
``apb_paddr``                                  in   12     pclk                4 ns          south
``apb_pwdata``                                 in   32     pclk                4 ns          south
``apb_prdata``                                 out  32     pclk                4 ns          south
``apb_pready``, ``apb_pslverr``                out  1      pclk                4 ns          south
=============================================  ===  =====  ==================  ============  =====

In the func mode ``scan_en`` and ``test_mode`` are 0. In the shift mode both are 1, both clocks
run at 10 ns and ``test_mode`` bypasses the reset synchronizers. The scan ports of chains 0 to
10 are on clk and those of chain 11 on pclk, with 40% of the shift period outside the block.
``scan_out`` is tied low in the RTL, and the chains are stitched after placement.


Transfers
---------

Every clk interface is a valid/ready link. A transfer happens on a rising edge of ``clk`` at
which valid and ready are both high, and a transfer in cycle c is the one at the edge that ends
cycle c. Every cycle count in this document counts that way, such as the latency of 8 cycles and
the store loop's n+5. A sender that raises valid keeps it high, with its data stable, until the
transfer. This holds for the block's own ``bundle_valid`` and ``report_valid`` too, except that
a reset of the clk domain drops them and that clearing CTRL.REPORT_EN withdraws a report. A
ready may rise and fall in any cycle, and every ready of the block is low in every cycle in
which its domain is in reset.


Fetch requests and beats
------------------------

A native slot address has 13 bits and names one of 8,192 slots of 32 bits. Bits 12:2 are the
bundle (2,048 bundles of 128 bits) and bits 1:0 the slot in it, and bits 32k+31:32k of a bundle
hold its slot k.

Lookups
~~~~~~~

A request with ``fetch_seq`` low is a lookup of (``fetch_pc``, ``fetch_ctx``). ``fetch_page``
and ``fetch_gen`` are ignored. It hits when all of these hold for a way of the set of
(``fetch_pc``, ``fetch_ctx``):

* the entry is valid, and its context and PC bits 39:8 equal the request's,
* the current generation of the entry's page index equals the entry's generation,
* CTRL.LOOKUP_EN is 1,
* no scrub completed while the lookup's tag word was on its way to the generation check (see
  Scrub).

If several ways meet every condition, which firmware should never allow, the lowest-numbered
way wins. A hit beat has ``bundle_hit`` high, ``bundle_addr`` = {bundle pointer, 2'b00}, the
entry's page index and generation on ``bundle_page`` and ``bundle_gen``, and on ``bundle_data``
the eight slots that start at ``bundle_addr``.

Sequential fetches
~~~~~~~~~~~~~~~~~~

A request with ``fetch_seq`` high is a sequential fetch at slot address ``fetch_pc[12:0]``. It
continues a translation that decode entered with a lookup, at any slot. ``fetch_pc[39:13]`` and
``fetch_ctx`` are ignored, and decode sends the ``bundle_page`` and ``bundle_gen`` of that
lookup's beat on ``fetch_page`` and ``fetch_gen``. It hits when all of these hold:

* the current generation of ``fetch_page`` equals ``fetch_gen``,
* CTRL.LOOKUP_EN is 1,
* the scrub-done flag is clear (see Scrub).

A hit beat has ``bundle_hit`` high, ``bundle_addr`` = ``fetch_pc[12:0]``, ``bundle_page`` and
``bundle_gen`` equal to ``fetch_page`` and ``fetch_gen``, and the eight slots that start at
``bundle_addr`` on ``bundle_data``. Decode continues only the translation of its latest lookup,
and after a miss it starts again with a lookup.

Beats
~~~~~

Slot j of ``bundle_data`` (bits 32j+31:32j) is native slot (``bundle_addr`` + j) mod 8192, so a
beat wraps from slot 8191 to slot 0. A miss beat has ``bundle_hit`` low and zero on
``bundle_data``, ``bundle_addr``, ``bundle_page`` and ``bundle_gen``.

Each accepted request gives exactly one beat, in request order. A request accepted in cycle 0
gives ``bundle_valid`` in cycle 8 when nothing holds the pipeline, and the latency stays within
9 cycles whenever decode takes every beat and no fill or scrub traffic runs. ``bundle_ready``
loads the output register directly, so decode can take a beat in every cycle.

With ``bundle_ready`` high and no fill or scrub traffic, ``fetch_ready`` is high in every cycle
and the block returns one 256-bit beat a cycle. ``fetch_ready`` is low only:

* while the clk domain is in reset, and during the tag clear of 256 cycles that follows,
* in the cycle after the fetch queue has filled, counting the beat written in it, and for as
  long as it stays full (the whole pipeline then holds),
* in a cycle that the block takes for a slot, which is two cycles for an INSTALL, one for a
  CLEAR, one for a fence, one or two for each set of a scrub and one for a line that has
  waited 8 cycles.

A slot can fall in a cycle in which decode sends no request, and then costs decode nothing, but
which cycles the slots use is free within the costs listed above.


Fill links
----------

Both links come from L2 and carry firmware's lines and operations in firmware's order.

Lines
~~~~~

A line transfer writes 256 bits at line address ``fill_line_addr`` = a, which is bundles 2a
(bits 127:0) and 2a+1 (bits 255:128). The line is written to row a div 4 of bundle macros 2(a
mod 4) and 2(a mod 4)+1. Fetch reads have priority over a line write to the same macros. The
line is written in the first cycle in which the fetch read leaves its two macros free, and
after 8 cycles of waiting it takes a slot. A line accepted after a generation bump is written
only after a fence (see Order and completion).

Operations
~~~~~~~~~~

``fill_inst_op`` selects the operation and ``fill_inst_data`` carries its fields. Bits not
listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - operation
     - fields of ``fill_inst_data``
   * - INSTALL (0)
     - [39:0] guest PC, [47:40] context, [58:48] bundle pointer, [67:59] page index, [70:68]
       generation, [72:71] way
   * - CLEAR (1)
     - [39:0] guest PC, [47:40] context (together they give the set), [72:71] way
   * - ARM (2)
     - [27:0] page number (line address bits 33:6), [91:28] line mask (bit k for line k of
       the page)
   * - RETIRE (3)
     - [8:0] page index

**INSTALL** is performed only if the page index is armed and its current generation equals
the install's generation, both read in the cycle of the install's check. A performed install
writes the whole tag word of its way in the set of (guest PC, context) with the valid bit set.
Any other install is dropped and changes nothing. Both outcomes are counted.

**CLEAR** writes the way's word in the set with the valid bit clear. It is always performed.

**ARM** protects a page. If the index is armed with a different page, that page's generation
is bumped first, with no report, and the bump is counted for the scrub. The page's tag and
mask are then written, replacing any earlier mask, and the index is armed. Arming the page that
is already armed at the index replaces the mask with no bump. The ARM replaces the other page
only if that arming is still in place when the ARM is checked. A store hit checked before the
ARM has already bumped and disarmed the index, and the ARM then arms its page with no second
bump. When an ARM replaces another page, PAGE_STATUS.ARMED may read 1 for one cycle before
PAGE_STATUS.GEN shows the bump.

**RETIRE** bumps the generation of the index and disarms it, with no report, whether or not
the index was armed.

Order and completion
~~~~~~~~~~~~~~~~~~~~

The fill unit holds one transfer at a time. ``fill_line_ready`` and ``fill_inst_ready`` are
high together when it holds nothing, and both are low from the cycle after a transfer on either
link until that transfer is complete. ``fill_inst_ready`` is also low during the tag clear
after a reset. If both links transfer in the same cycle, the line is taken first. Transfers are
performed in the order of acceptance.

* A line is complete when it has been written.
* An INSTALL or CLEAR is complete when every request that read the tag array before its write
  has read its bundles. An INSTALL that fails its check is complete at once.
* An ARM is complete when its tag and mask are written and the index is armed. An ARM that
  replaces another page is complete only when its bump has also been applied.
* A RETIRE is complete when its bump has been applied.

The first cycle after a transfer in which either fill ready is high again therefore follows its
completion, and the order rules below use that cycle as the visible end of an operation.

After every generation bump (a store hit, an ARM that replaces a page, or a RETIRE) the fill
unit owes a fence. A line that finds a fence owed waits until the fence has passed the fetch
pipeline, which means that every request accepted before the fence entered has read its
bundles. INSTALL and CLEAR wait while a scrub runs. ARM and RETIRE wait while the bump count,
counting also the bumps that are applied at the end of the current cycle, is 6 or more. Lines
behind a waiting operation wait too.


Stores
------

Either store port takes any store, and ``storeN_line`` is guest address bits 39:6. Each port
registers its store at the east edge, and the store goes from there to the bank given by its
line bit 6. A bank serves one access a cycle. Of two stores waiting for one bank the older goes
first, and between stores of equal age the bank's turn decides. Each bank keeps its own turn,
which goes to the port that lost after every cycle in which stores of both ports want that bank
and one of them goes, whether age or the turn decided it. An ARM or RETIRE takes one cycle of
its bank, and only when no waiting store would then wait more than two cycles. A store
therefore waits at most two cycles in its port register. ``storeN_ready`` is low while the port
register holds a store that does not leave in that cycle, and in reset, so it is low at most
two cycles in a row when the clk domain runs.

A store hits when its page index is armed, the stored protection tag equals line bits 33:15,
and the mask bit of line bits 5:0 is set. On a hit the index is disarmed at the end of the
compare cycle, and its generation is bumped and its pending report flag set at the end of the
next cycle. A second store to the page then finds it disarmed, so a page is bumped at most once
for each arming. A store that misses has no effect.

The store loop is bounded as follows. For a store presented in cycle n, every lookup or
sequential fetch accepted in cycle n+5 or later misses the store's page (its generation check
reads the bumped generation). Counted from the store's acceptance in cycle s, the bump is
applied by the edge that ends cycle s+5, and a request accepted in s+3 or later misses. A
request accepted earlier may hit or miss.


Page reports
------------

``report_valid`` is high while a report is presented. A report is loaded when a pending flag is
set and CTRL.REPORT_EN is 1, choosing the index after the last one presented in rotating order
(wrapping from 511 to 0). After a core reset, when none has been presented, the search starts at
index 0. ``report_page`` is the page index and ``report_gen`` its generation, read in the cycle
before the report is first presented. Both stay stable until the report is accepted. Acceptance
clears the flag, unless a store hit on that page was applied in any cycle from the read to the
acceptance. The flag then stays set and a second report with the newer generation follows.

A report is presented within 4 cycles of the edge that sets its flag when no other report is
presented or pending and no PAGE_STATUS read is in progress. ``report_ready`` loads the output
register directly. Clearing CTRL.REPORT_EN drops ``report_valid`` in the next cycle, leaving
the flag set, and the flags keep collecting while it is clear. A report withdrawn this way
still counts as the last one presented, so its page comes round again after the other
pending pages.


Scrub
-----

The block counts generation bumps, saturating at 7, from the start of the last completed scrub
(STATUS.BUMP_COUNT). A scrub starts when the count is 3 or more and none runs, or when
CMD.SCRUB is written with 1. It waits for an INSTALL or CLEAR in progress. An INSTALL or CLEAR
accepted while a scrub runs waits for it and does not hold off the next scrub, so while store
hits keep the count at 3 or more it can wait through several scrubs in a row. A scrub reads every
set and clears each valid entry whose generation differs from its page's current one, which
changes no beat, since those entries miss anyway. It takes a slot at least once every 8 cycles,
counted from its last one, also while fences wait for slots, so it completes within about 4,100
cycles even while decode streams.

When a scrub completes, the bumps counted since its start become the new count, and the
scrub-done flag is set. A core reset sets the flag too (see Resets). The flag is cleared when
the next lookup passes its generation check, and while it is set every sequential fetch misses.
STATUS.SCRUB_BUSY is set from the request for a scrub to its completion, and
STATUS.SCRUB_DONE_FLAG shows the flag.

A completion also makes at most one lookup miss, whether or not its entry is current. If the
pipeline moves in the completion cycle, it is the lookup accepted two cycles before, if any,
whose tag word then goes to its generation check. If the pipeline holds in that cycle, it is
the lookup waiting at its generation check, if any. Its tag word was read before the scrub's
last write-back, and a long hold could otherwise bring the generation of a stale word round to
it again. Other lookups and sequential fetches are not affected by this rule.


APB
---

The APB slave follows the AMBA 3 APB protocol with ``apb_pready`` and ``apb_pslverr``, on
``pclk``. ``apb_pready`` comes from a register, so every access has at least one wait state. ID
and unmapped addresses are answered in the pclk domain with one wait state. Every other register
lives in the clk domain and is reached through a four-phase request and acknowledge with held
address and data. Such an access has at least two wait states and, while the clk domain runs,
ends within 12 pclk cycles of its setup phase. An access to a clk register that the APB side
refuses, because it already sees the clk domain in reset, is answered in the pclk domain with
``apb_pslverr`` after one wait state. An access of any kind whose setup phase is the first or
second pclk cycle after the end of an access that went through the handshake has two or one wait
states more, because the pclk side is still closing that handshake. ``apb_prdata`` is valid in
the cycle in which ``apb_pready`` is high, and is zero for writes and errors.

An access ends with ``apb_pslverr`` high when:

* its address is not in the register table, including any address with bits 1:0 not zero,
* it is to a clk register and the clk domain is in reset when it starts, or at any time from
  when its request reaches the clk side until the clk side has answered it, which takes two clk
  cycles (five for PAGE_STATUS).

The APB side sees the clk domain's reset through a synchronizer, two pclk edges late, so an
access that starts within that time after ``rst_n`` rises also ends with ``apb_pslverr``. An
access that ends with ``apb_pslverr`` has no effect. A write to a read-only register is ignored
and ends without error. Unused register bits read as zero and are ignored on writes.

==========  ===========  ======  ===========  ==============================================
offset      name         access  reset        fields
==========  ===========  ======  ===========  ==============================================
0x000       ID           ro      0x4754_4301  identity, held in the pclk domain
0x004       CTRL         rw      0x3          [0] LOOKUP_EN, taken by each request at its
                                              generation check, [1] REPORT_EN
0x008       STATUS       ro      0x21         [0] CLEAR_BUSY, [1] SCRUB_BUSY, [4:2] BUMP_COUNT,
                                              [5] SCRUB_DONE_FLAG
0x00C       CMD          wo      0x0          [0] SCRUB, writing 1 starts a scrub unless one
                                              runs, reads as 0
0x010       PAGE_SEL     rw      0x000        [8:0] page index for PAGE_STATUS
0x014       PAGE_STATUS  ro      0x00         [2:0] GEN, [3] ARMED, [4] PENDING, of the page
                                              in PAGE_SEL, read during the access
0x040 + 4k  COUNT_k      rw      0x0          32-bit event count of counter k (0 to 7),
                                              wraps, any write sets it to 0
==========  ===========  ======  ===========  ==============================================

STATUS reads 0x21 right after a core reset, because the tag clear is running and the reset sets
the scrub-done flag. Once the clear has finished it reads 0x20 until a lookup passes its
generation check. The counters count these events.

=======  ==============================================
counter  event
=======  ==============================================
0        lookup accepted
1        lookup hit
2        sequential fetch accepted
3        sequential fetch missed, for any reason
4        INSTALL performed
5        INSTALL dropped
6        store hit, two in a cycle when both banks hit
7        line written
=======  ==============================================

An event is in the count at most 3 cycles after it happens, so a read returns the count of one
cycle during the access and may leave out the events of the three cycles before it. A request's
event happens at its acceptance, a hit or sequential-fetch miss at its generation check, a
performed INSTALL at its tag write, a dropped INSTALL in the cycle after its check, a store hit
in the cycle at whose end its bump is applied, and a line when it is written. No event from
before a core reset is counted after it.


Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is asynchronous at its
pin, is synchronized on assertion and release by two flops of its own clock, and must stay
asserted for at least four cycles of that clock. Both clocks keep running through a reset.

Call E1, E2 and E3 the first three rising clk edges at which ``rst_n`` is sampled low, and F1,
F2 and F3 the first three at which it is sampled high again. The ready outputs fall just after
E2, so the last transfer into the block can happen at E2. ``bundle_valid`` and ``report_valid``
are low from E3 on at the latest, and a beat or report taken at E3 or earlier is complete and
correct. The logic leaves reset just after F2.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - port
     - clk domain in reset
     - after F2
   * - ``fetch_ready``
     - low
     - low during the tag clear, high by the 260th rising edge after F1 when nothing else
       holds it
   * - ``bundle_valid``
     - low, a beat not yet taken is lost
     - low until the first request's beat
   * - ``fill_line_ready``
     - low
     - rises just after F3 at the latest (just after F1 with ``test_mode``), so the first line
       can be taken at F4, and it is written as usual
   * - ``fill_inst_ready``
     - low
     - low during the tag clear, high by the 261st rising edge after F1
   * - ``store0_ready``, ``store1_ready``
     - low
     - rise just after F3 at the latest (just after F1 with ``test_mode``), so the first store
       can be taken at F4, and stores are checked against the reset state (nothing armed) and
       miss
   * - ``report_valid``
     - low, a report not yet taken is lost with its flag
     - low until a store hit
   * - APB to clk registers
     - ends with ``apb_pslverr``
     - reset values, normal accesses once the APB side has seen the release

A reset of the clk domain alone clears the tag array (by the sweep), every generation to 0,
every armed flag, every pending report, the bump counts, the counters, CTRL, PAGE_SEL and the
fill unit, and it sets the scrub-done flag. Every sequential fetch then misses until the first
lookup after the reset passes its generation check. Without this, a translation continued from
before the reset could match its page's generation again, on a page that no store can bump
because it is not armed. Bundle contents are not reset. L2 and the load-store unit may keep
their valids high through the reset, and the held transfer is then taken after it.

A reset of the pclk domain alone ends an access in progress without a response, leaves
``apb_pready`` and ``apb_pslverr`` low while it lasts, and changes nothing in the clk domain.
The write of an access that it cut may or may not have taken effect. After the release the
handshake is back in step, the first access may have a few more wait states, and it ends
normally.

With ``test_mode`` high both synchronizers are bypassed, so a reset acts at the first clk or
pclk edge that samples it low and may last a single cycle. Every ready output is low in that
cycle, the clk domain then starts its tag clear at the next cycle exactly as after a
synchronized reset, and no beat accepted before the reset leaves the block. The data outputs
(``bundle_data``, ``bundle_hit`` and the other beat fields) are not specified while
``bundle_valid`` is low, and may show an earlier beat through a reset.


Ordering and contention
-----------------------

The table gives the outcome of every case in which requests can meet on one address or
resource, or states that the order is free. *Completion* of an operation is the first cycle
after its transfer in which either fill ready is high. The last column names the finding of
*Design review* that the case answers.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - case
     - outcome
     - finding
   * - A line and an operation on the two fill links
     - They are performed in order of acceptance. L2 presents a transfer on one link only
       after every earlier transfer on the other link has been accepted. If both links
       transfer in one cycle, the line goes first.
     - R4
   * - An INSTALL after the lines of its translation
     - The lines are written before the INSTALL is accepted, so a hit on the new entry
       returns the new code.
     - R4
   * - An INSTALL or CLEAR and requests to its set
     - Requests accepted no later than the cycle of the operation's transfer see the old
       word. Requests accepted after its completion see the new word. In between the order
       is free, but once a request sees the new word every later one does.
     -
   * - A line after an INSTALL or CLEAR that replaced a valid entry
     - No request that read the old word returns bundles of that line, because the line is
       accepted only after the operation's completion.
     - S2
   * - A line and a fetch read of the same bundle macros
     - The fetch read goes first. The line is written in the first cycle that leaves its two
       macros free, and after 8 cycles of waiting it takes a slot. Whether a request reads
       the bundles before or after a line is free, except as the rules of this table fix it.
     -
   * - An INSTALL and a bump of its page
     - The install is checked against the armed flag and generation of one cycle. A bump at
       about that time leaves the install dropped or written with an old generation, which is
       free. Either way no request whose generation check follows the bump hits the entry.
     - S3
   * - An INSTALL held at the port across a core reset
     - It is taken after the reset and dropped, since no page is armed after a reset.
     - S4
   * - An INSTALL or CLEAR during a scrub
     - It waits until the scrub completes, and through the next one too when the count at
       completion starts it at once (see Scrub). A scrub write-back never erases it.
     - M4
   * - Two INSTALLs to one set and way
     - The later one replaces the earlier. Several valid ways with one tag and a current
       generation return the lowest way.
     -
   * - A store on either port, to any bank
     - Each store goes to the bank of its line bit 6 and is checked there. Stores to
       different banks in one cycle are checked together.
     - S6
   * - Two stores for one bank in one cycle
     - The older goes first, and between stores of equal age the bank's turn decides (see
       Stores). Neither waits more than two cycles.
     - S6
   * - A store and an ARM or RETIRE on one bank
     - The operation takes one cycle of the bank, and only when no store would then wait
       more than two cycles. A store accepted no later than the cycle of the operation's
       transfer is checked before it. A store accepted after the operation's completion is
       checked after it. In between the order is free.
     - M7
   * - A store and a RETIRE of its page
     - If the store is checked first and hits, the index is bumped twice and reported once.
       If the RETIRE is first, the store finds the index disarmed, and there is one bump and
       no report.
     -
   * - Two stores to one armed page
     - The first hit disarms the page, and the second misses. There is one bump and one
       report.
     - S3
   * - Two bumps in one cycle
     - They come from different banks, so they name different indexes, and both are applied.
       The bump count rises by two.
     -
   * - A store hit and lookups of its page
     - The store loop bound holds (see Stores).
     - S1
   * - A store hit and sequential fetches of its page
     - The same bound holds, since a sequential fetch is checked against the generation of
       the page it carries.
     - S1
   * - An ARM of an index armed with another page
     - The other page's generation is bumped first (no report, counted for the scrub), and
       its translations miss from then on. The new page is armed after. The ARM is complete
       only when the bump has been applied, so a line accepted after it waits for a fence.
     - R3
   * - A store hit and an ARM of another page at its index
     - If the store is checked first, it disarms the index, bumps it and reports it, and the
       ARM then arms its page with no second bump. If the ARM is first, it bumps the index
       for the replaced page, and the store is checked against the new page. The arming is
       bumped once either way.
     -
   * - An ARM of the page already armed at its index
     - The mask is replaced with no bump. A store checked before the write uses the old mask.
     -
   * - PAGE_STATUS read while an ARM takes effect
     - ARMED reads 1 from the cycle after the ARM's write. After a replacement, GEN moves one
       cycle later than ARMED, and an INSTALL made with the older generation is dropped.
     - R2
   * - ARM or RETIRE while the bump count is 6 or more
     - It waits until a scrub completes and the count falls below 6. The count here includes
       the bumps that are applied at the end of the current cycle. Transfers behind it wait.
     - S3
   * - A scrub start while a scrub runs
     - A CMD.SCRUB write is ignored. A count of 3 or more at completion starts the next scrub
       at once.
     -
   * - A scrub and requests
     - Slots taken by the scrub delay requests. An entry that the scrub clears was stale and
       missed already, so no beat changes, except for the lookup of the next case.
     -
   * - A scrub's completion and lookups
     - The lookup whose tag word is on its way to the generation check in the completion
       cycle misses, even with a current entry (see Scrub). Without a hold that is the
       lookup accepted two cycles before the completion. Other lookups are not affected.
     -
   * - A scrub's completion and sequential fetches
     - From the completion until the next lookup passes its generation check, every
       sequential fetch misses. If both happen in one cycle, the flag ends set. The
       completion cycle shows only in STATUS, so from a scrub's start until the first lookup
       after its completion a sequential fetch may hit or miss.
     - R5
   * - A line after a generation bump
     - The line waits for a fence, so no request that passed its check before the bump
       returns bundles of a line accepted after the bump.
     - R1
   * - Sequential fetches of a translation whose bundles were reused
     - With the firmware rule on reuse, the page was bumped before the new lines, so every
       such sequential fetch misses.
     - R1
   * - A store hit on a page whose report is presented
     - The report's page and generation stay stable. If the hit was applied at or after the
       cycle of the report's generation read, the flag stays set at acceptance and a second
       report with the newer generation follows.
     - S5
   * - A report and a PAGE_STATUS read
     - They share one generation select. The read takes it for one cycle, and a report
       loading in that cycle waits one cycle.
     -
   * - CTRL written while traffic runs
     - A request takes LOOKUP_EN when it passes its generation check, not when it is
       accepted, so a request held in the pipeline across the write sees the new value, in
       either direction. Requests that pass the check and reports that load after the access
       has ended see the new value. Those during the access may see either.
     -
   * - A counter write and an event in one cycle
     - The write wins and the counter ends at 0.
     -
   * - Modes after a reset of one domain
     - CTRL and PAGE_SEL live only in the clk domain. A pclk reset leaves them, and a clk
       reset sets them to their reset values, so APB never reads a mode the core does not
       use.
     - M3
   * - An APB access and a clk reset
     - It ends with ``apb_pslverr`` if the clk domain is in reset when it starts or before the
       clk side has answered its request (see APB), and otherwise completes. Once answered,
       its read data and error stay as they are, also through a reset that follows before
       the access ends. A write that completes takes effect.
     -
   * - Resets at the ready outputs
     - The ready outputs fall just after the second clk edge of the reset, never between
       edges, and no transfer into the block happens after it.
     - R6, M5
   * - Gated flops in reset
     - Clock gates are open while their domain is in reset, so every flop leaves reset at its
       reset value.
     - M6
   * - ``bundle_ready`` and the output register
     - Decode can take a beat every cycle, because ``bundle_ready`` loads the output register
       in the same cycle.
     - M2


Firmware rules
--------------

The block keeps translations right only if firmware and L2 follow these rules.

1. A translation is made from guest code of one page, and its INSTALL names that page's
   index.
2. Firmware arms a page before it reads the page's code. If PAGE_STATUS of the index reads
   ARMED, firmware first sends RETIRE of the index and waits until ARMED reads 0, because
   PAGE_STATUS cannot show an ARM that replaces another arming. It then sends ARM and reads
   PAGE_STATUS until ARMED reads 1. Only then does it read the guest code, and it takes GEN
   from that read for the installs. If ARMED still reads 0 but GEN has moved on, a store has
   already hit the new arming, and firmware arms again.
3. The ARM's mask covers every line that a translation of the page will be made from. To
   widen the mask of an armed page, firmware retires the page and arms it again.
4. Firmware sends a translation's lines before its INSTALL.
5. Firmware reuses the bundles of a translation only after its page has been retired or
   bumped since that translation was installed, either by sending RETIRE before the new
   lines or by seeing GEN change in PAGE_STATUS. A CLEAR alone does not make bundles free,
   because a sequential fetch could still pass its check.
6. L2 presents a transfer on one fill link only after every earlier transfer on the other
   link has been accepted.
7. On a page report firmware retranslates the page if it still needs it, arming it again by
   rule 2, since a store hit leaves the page disarmed.
8. Firmware drops every translation not yet sent to install when it arms or retires that
   translation's page index or takes a report of it, and makes the translation again from a
   new read. At most one bump then falls between its read of GEN and its INSTALL, so an INSTALL
   never passes its check with a generation that has come round.
