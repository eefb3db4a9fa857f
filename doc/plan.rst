grimma_tc design
================

grimma_tc is the translation fetch and alias cache of one core of the application processor.
Firmware translates guest code into 128-bit native bundles, and the block keeps those
translations, finds them by guest address and streams them to decode at 256 bits a cycle. It
also watches the core's stores, and a store to guest code that a translation was made from
retires every translation of that page in one step. The block is closed flat on ASAP7 at 800
MHz, with 16 fakeram macros and about 45,000 placed cells, and the processor top places one
instance in each of its twelve cores.

This document describes the design. Everything that can be seen at the ports and registers,
including the order of events that meet on one address or resource, is specified in
*grimma_tc ports and registers*, which the testbench is written from.


What the neighbours see
-----------------------

Decode sends one fetch request a cycle on the west edge. A lookup carries a 40-bit guest PC and
an 8-bit context, and its beat returns a hit flag and, on a hit, eight 32-bit native slots from
the translation's entry, together with the translation's page index and generation. Decode
hands that page and generation back with every sequential fetch that continues the translation,
at any slot, so that a sequential fetch is checked against stores exactly like a lookup. Every
request gives one beat, in order, eight cycles after it was accepted when nothing holds the
pipeline.

Firmware reaches the block through L2. Lines of 256 bits (two bundles) arrive on one link and
four operations arrive on the other. INSTALL and CLEAR write a tag entry, ARM protects a guest
page with a mask of its 64-byte lines, and RETIRE retires a page. Firmware arms a page before
it reads the guest code, and installs each translation with the generation of its page. Over
APB it enables lookups and reports, reads a page's status and the event counters, and can start
a scrub.

L2 sees two valid/ready links on the north edge and keeps firmware's order across them. The
load-store unit presents store line addresses on two ports on the east edge, and either port
takes any store. A store to an armed line bumps its page's generation, which retires every
translation of the page, and the page is reported to the core on the south edge.


Units
-----

Each unit is one module in its own file. The macros, clock gates and synchronizers sit behind
wrappers, and the macros have our own simulation models because the kit's model ORs a write
into the old word.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - lookup
     - ``tc_lookup``
     - request register, hash, tag compare, generation check of lookups, sequential fetches
       and installs, way select, firmware operation sequencing, scrub-done flag
   * - generation table
     - ``tc_generation``
     - 512 generations of 3 bits in flops, four 512-to-1 selects for the ways, a fifth for
       reports and APB, two bump ports
   * - tag array
     - ``tc_tag_array``
     - four way macros, reset clear, scrub sweep, bump count
   * - bundle fetch
     - ``tc_fetch``
     - cycles 4 to 6 of the pipeline, bundle read address, aligner selects, queue write
   * - bundle store
     - ``tc_bundle_store``
     - eight interleaved macros, reads of three consecutive bundles, line writes
   * - aligner
     - ``tc_aligner``
     - slot rotate and shift, first stage in each pair channel, second at the west edge
   * - fetch queue
     - ``tc_fetch_queue``
     - FETCH_QUEUE_DEPTH entries of 256 bits with their beat fields, output register
   * - fill
     - ``tc_fill``
     - both L2 links in firmware order, fences, hand-off to lookup, bundle store and
       protection
   * - protection
     - ``tc_protect``, ``tc_protect_bank``
     - store port registers, bank arbitration, two banks of tag and line-bit macros, armed
       flags, arms and retires, bumps
   * - page report
     - ``tc_page_report``
     - 512 pending flags, rotating search, report port
   * - APB and counters
     - ``tc_apb``, ``tc_counters``
     - APB slave in the pclk domain, handshake to the clk registers, eight event counters
   * - wrappers
     - ``tc_sram_256x128``, ``tc_sram_256x64``, ``tc_sram_256x34``, ``tc_clock_gate``,
       ``tc_sync``, ``tc_reset_sync``
     - macros, clock gating cell, two-flop synchronizer, reset synchronizer


Pipeline
--------

Cycle 0 is the cycle in which a request is accepted.

=====  ==========================================================================
cycle  stage
=====  ==========================================================================
0      request registered at the west edge
1      hash, tag macro address and enable
2      tag words out, compared with the request's context and PC bits 39:8,
       registered
3      generation select (512 to 1 of 3 bits per way), generation compare, hit
       qualification, way select, bundle address registered
4      bundle address down the pair channels to the bundle macros
5      bundles out, first aligner stage in each pair channel, registered
6      second aligner stage at the west edge, fetch queue write
7      queue head to the output register
8      ``bundle_valid`` high
=====  ==========================================================================

A sequential fetch skips the tag read. In cycle 3 it takes way 0's select with the page index
it carries, and its bundle address is its own slot address. The generation select, the compare
and the hit qualification stay together in cycle 3, as the requirements ask, and the review's
estimate for that cycle is about 930 ps of the 1,205 ps left after uncertainty and setup.

The pipeline is elastic and holds as a whole on a registered almost-full flag of the fetch
queue. A held stage keeps its register, and a held macro stage reads the same row again so that
the macro's output still belongs to its beat when the hold ends.

Firmware operations, scrub steps and late line writes use *slots*. A slot is a cycle in which
no request enters, either because decode sent none or because the block held ``fetch_ready``
low to take one. The slot moves down the stages like a request, and the unit that owns it uses
the resources that a request would have used.

* A CLEAR writes its way's tag macro as its slot passes cycle 1.
* An INSTALL needs two slots. The first carries its check to cycle 3, where way 0's select
  gives its page's generation and the protection unit gives the page's armed flag. The second
  writes the tag word as it passes cycle 1, and only if the check passed. One slot cannot do
  both, because a slot meets the tag macros two cycles before it meets the selects.
* After the write, a marker follows the slot to the bundle read. The operation is complete
  when the marker gets there, because every request that read the old tag word has then read
  its bundles.
* A fence is a marker alone.
* A scrub step reads one set with one slot, checks the four words with the four selects in
  cycle 3, and writes back the stale ways with a second slot when it found any.
* A line that has waited 8 cycles for its bundle macros takes a slot and is written when the
  slot passes cycle 4.


Memories
--------

======================  ===============  =============  =====  ==========  ==========
group                   macro            size (um)      count  area (um2)  total (um2)
======================  ===============  =============  =====  ==========  ==========
bundle store            fakeram_256x128  16.72 x 84.00  8      1,404.48    11,235.84
tag ways 0 to 3         fakeram_256x64   16.72 x 42.00  4      702.24      2,808.96
protection line bits    fakeram_256x64   16.72 x 42.00  2      702.24      1,404.48
protection tags         fakeram7_256x34  8.93 x 42.00   2      375.06      750.12
all                                                     16                 16,199.40
======================  ===============  =============  =====  ==========  ==========

Each protection bank has one line-bit macro and one tag macro. Every macro reads in one cycle
(address in cycle t, data in cycle t+1), a write replaces the whole word, and a read in a write
cycle returns the old word. The macros power up with random contents. After each core reset the
tag array is cleared by a sweep of 256 cycles that writes every set of all four ways. The
protection macros need no sweep, because their validity is held in 512 armed flags in flops.

The tag word of each way and set is laid out as follows. Since the context and PC bits 39:8 are
stored and the set gives back PC bits 7:0, a match is exact.

=====  ==============================================================
bits   field
=====  ==============================================================
63     valid
62:55  context
54:23  guest PC bits 39:8
22:12  bundle pointer, the bundle number of the translation's first bundle
11:3   page index
2:0    generation
=====  ==============================================================

The set of a lookup is ``pc[7:0] ^ pc[15:8] ^ pc[23:16] ^ pc[31:24] ^ pc[39:32] ^ ctx``. For
example, PC 0x00_8000_1234 with context 0x05 gives 0x34 ^ 0x12 ^ 0x00 ^ 0x80 ^ 0x00 ^ 0x05,
which is set 0xA3.

Guest physical addresses have 40 bits, lines are 64 bytes and pages 4 KB. A store line address
is address bits 39:6, and the protection unit splits it as follows.

===============  =================  ======================================================
field            line address bits  use
===============  =================  ======================================================
page number      33:6 (28 bits)     the page that ARM names
page index       14:6 (9 bits)      generation, armed flag and pending report of the page
bank             6                  index bit 0, picks one of the two banks
protection set   14:7               row of the bank's two macros
protection tag   33:15 (19 bits)    bits 18:0 of the 256x34 word, bits 33:19 written as 0
line in page     5:0                bit of the bank's 256x64 line-bit word
===============  =================  ======================================================

For example, a store to address 0x12_3456_7890 has line address 0x4_8D15_9E2, page number
0x123_4567, index 0x167 in bank 1 at set 0xB3, tag 0x91A2 and line 34 of its page. Two pages
whose numbers agree in bits 8:0 share an index, and so share a generation and an armed flag.

The bundle store holds 2,048 bundles. Bundle b is in macro b mod 8 at row b div 8, and a native
slot address has 13 bits, the bundle in bits 12:2 and the slot within it in bits 1:0. A beat
reads the bundles that hold its eight slots, which are three consecutive bundles (wrapping from
2047 to 0), and those may lie in both pairs. The first aligner stage picks for each of the
eight output slots the candidate among its pair's four macros, and the second stage at the west
edge chooses between the pairs slot by slot. A line writes one row of two neighbouring macros
of one pair.


Throughput and latency
----------------------

A request takes 8 cycles to its beat, one under the limit of 9. With ``bundle_ready`` high and
no fill or scrub traffic the block accepts one request and returns one 256-bit beat every
cycle. ``bundle_ready`` drives the load enable of the output register directly, because a
registered ready would halve the bundle rate.

The almost-full flag is a register, and it leaves out the beat that decode takes in the same
cycle so that ``bundle_ready`` stays off its path. It is set when the entries in use plus the
beat being written reach FETCH_QUEUE_DEPTH, and the pipeline holds in the next cycle. No beat
is in flight behind the flag, since the whole pipeline holds, so a reserve of no entries is
enough and the queue can fill completely.

The depth is set by the restart after a stall. Suppose the queue is full and the output
register holds a beat that decode does not take. When decode takes it in cycle t, the head
moves to the output register. The flag, computed without that read, still shows a full queue in
cycle t+1 and holds the pipeline again, drops at the end of t+1, and the pipeline writes its
next beat in cycle t+2. The output register has meanwhile reloaded from the queue in t, t+1 and
t+2, and the beat written in t+2 can be read in t+3. A depth of 3 already keeps a beat ready in
every cycle, and any depth within the required 4 to 7 does, so throughput does not depend on
the depth and the depth is set from the cell count (see Sizing).

Slots cost throughput only while firmware or the scrub is busy. An INSTALL takes two cycles, a
CLEAR, fence or forced line write one, and a running scrub at most one cycle in every 8, which
is 12.5% while decode streams.


The store loop
--------------

A store presented at cycle n must keep every lookup and sequential fetch accepted at n+5 or
later from returning a bundle of its page. The table puts every wait of the store at its bound,
and the loop then has no cycle to spare. The fill unit hands over one operation at a time,
several cycles apart, so this full case is rarer in practice, but the bound does not rely on
that.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - cycle
     - store
     - request accepted in n+5
   * - n
     - presented on port 0, ``store0_ready`` low because the port register holds an earlier
       store that waits
     -
   * - n+1
     - ``store0_ready`` still low
     -
   * - n+2
     - the earlier store goes to its bank, the store is accepted
     -
   * - n+3
     - in the east-edge register, its bank busy with an ARM
     -
   * - n+4
     - ties with a store that port 1 took in the same cycle for the same bank, and port 1
       has the turn
     -
   * - n+5
     - address to the bank's tag and line-bit macros
     - accepted
   * - n+6
     - tag word and line bit out, compare, armed flag tested and cleared, bump registered
     - hash, tag read
   * - n+7
     - bump crosses to the generation table, which adds one at the edge that ends the cycle
     - tag compare
   * - n+8
     -
     - generation select reads the new generation, miss

Each bank serves one access a cycle. Of two stores waiting for one bank, the older goes first,
and between stores of equal age the bank's turn decides. Each bank keeps its own turn, which
goes to the port that lost after every cycle in which stores of both ports want that bank and
one of them goes, whether age or the turn decided it. An ARM or RETIRE takes one cycle of its
bank, and only when no waiting store would then wait more than two cycles. So a store waits at
most two cycles in its port register, and a port's ready, which is low only while its register
holds a store that does not leave in that cycle, is low at most two cycles in a row.

Counted from acceptance in cycle s, the bump lands by the end of s+5, as the table shows for
s = n+2. A store that waits nowhere bumps by the end of s+3. The worst case uses the whole
budget, so any register added on the path, or a third cycle of waiting, breaks the requirement.
The bump has a cycle of its own (n+7 above) because it crosses from the protection strip to the
generation table in the lookup band, across most of the block. The testbench runs the loop at
n+4 and n+5 for lookups and for sequential fetches.

The armed flag is tested and cleared in the compare cycle, so a page bumps at most once for
each arming. The pending report flag is set on the same edge as the bump.

A core reset disarms every page and sets every generation to 0, while decode may go on with
sequential fetches of a translation from before it. Such a fetch could match its page's
generation again, and no store can bump a page that is not armed. The reset therefore sets the
scrub-done flag (see Scrub and bump count), and every sequential fetch misses until the first
lookup after the reset passes cycle 3.

An ARM or RETIRE passes the same bank stages. The protection unit registers it, it takes its
bank's cycle two cycles later, and it compares in the next cycle. An ARM writes the tag and line
bits in its bank cycle, and since a read in a write cycle returns the old word, the old tag
comes out for the compare. The ARM replaces an arming, and bumps the index, only if the index is
still armed with another page in its compare cycle. A store checked before it has cleared the
flag by then, and no store compares in the same cycle of that bank, so an arming is bumped once,
by a store hit or by the ARM, never by both. The ARM sets the armed flag at the end of its
compare cycle, and a RETIRE clears it and bumps. The bump of either is registered at that edge
and applied at the end of the next cycle, and the done pulse to the fill unit comes in that same
next cycle. The fill unit therefore owes a fence before it can accept the next line, and the
operation's completion, which firmware sees as the fill ready rising again, follows the bump.


Scrub and bump count
--------------------

Generations have three bits and wrap after 8 bumps. A translation whose page has been bumped 8
times since its install would hit again, and so would a sequential fetch that carries a
generation 8 bumps old. The tag array therefore counts bumps, saturating at 7, from the start
of the last completed scrub. A second counter runs from the start of the current scrub and is
copied into the first when that scrub completes.

* A scrub starts when the count reaches 3 and no scrub runs, or on the APB command, and waits
  for an INSTALL or CLEAR in progress to finish.
* A scrub reads every set and clears each valid entry whose generation differs from its
  page's current one. Its wait count starts at 0 in the cycle after each slot that it is
  granted, and at 5 the step is urgent. The lookup then registers a steal, holds
  ``fetch_ready`` low in the next cycle and gives the scrub the slot in the cycle after, 8
  cycles after its last one. An urgent step goes before a fence or other operation that waits
  for the same slot, which takes the next one. With 256 sets of at most two slots each, a scrub
  completes within about 4,100 cycles.
* INSTALL and CLEAR wait while a scrub runs, so that a write-back never erases a newer entry.
* The fill unit starts no ARM or RETIRE while the count plus the bumps registered and not yet
  applied is 6 or more. The tag array adds the protection unit's registered bump outputs to
  the count for this hold.
* A completed scrub drops the tag word of the lookup that moves into cycle 3, or stays there,
  on the completing edge, and that lookup misses.

The thresholds work as follows. The count includes every bump since the start of the last
completed scrub, so it is never below the bumps of any one index in that time. When the last ARM
or RETIRE was started, the count plus the bumps registered and not yet applied was at most 5.
After that an index can be bumped twice more at most, once for the arming in place or by the
operation itself (a replaced arming or a retire) and once by a store hit on a new arming,
because a store hit disarms its page and nothing arms it again. An ARM replaces only an arming
that no store hit has cleared, so the two never both bump one arming. An index therefore takes
at most 7 bumps before the next scrub completes, and a scrub that starts after an entry went
stale clears it before its page's generation comes round again. The same bound covers sequential
fetches through the scrub-done flag. The flag is set when a scrub completes or the core is reset
and cleared when the next lookup passes cycle 3, and sequential fetches miss while it is set.
Decode continues only its latest lookup's translation, so a sequential fetch with a generation 8
bumps old always meets the flag.

The fill unit starts an ARM or RETIRE at least two cycles after the bump of the one before has
been applied, so a bump that is registered when the hold is tested can only come from a store
hit on the arming in place, which the argument above already allows for. The hold counts it all
the same, so that it is the hold that the pipeline model checks.

The bound covers the entries of the array, which the scrub reads, but not a tag word that a
lookup read before the scrub's last write-back and still carries. No scrub step runs while the
fetch queue holds the pipeline, yet bumps go on, so a stale word held in cycle 3 across a
completion could see its generation come round. The completion therefore sets a flag that marks
the word in cycle 3 after that edge, whether it moved in from cycle 2 or was held there, and the
lookup misses. The flag is a register in the cycle 3 hit qualification and stays off the
generation select and compare. A lookup held in cycle 2 needs no flag, because a held stage
reads its set again in every cycle. This rule, the count of registered bumps in the hold and the
ARM's test of the arming in place were found by the protocol models.

These thresholds are checked by the protocol models, the message model and the pipeline
model that ``make model`` runs. The values they prove, and what the models leave out, are in
*Protocol models*.


Clocks, resets and scan
-----------------------

The core clock ``clk`` runs at 800 MHz (1.25 ns), one eighth of the LPDDR5X-6400 data rate, so
the cluster's memory queues stay synchronous. The APB clock ``pclk`` runs at 100 MHz and is
asynchronous to it. In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift``
mode both are 1 and both clocks run at 10 ns. Setup is timed at SS, 0.63 V, 100 C and hold at
SS and FF, with 35 ps of setup uncertainty on ``clk``, 0.3 ns on ``pclk`` and 8 ps of hold
uncertainty. The frozen design closes with at least 30 ps of setup slack at SS, to leave room
for the kit-update ECO.

All registers but ID live in the clk domain, so APB never reads a mode that the core does not
use. Every APB access to them is a four-phase request and acknowledge with held address and
data. The crossings are these.

=====================================  =============  ==================================
signal                                 direction      synchronizer
=====================================  =============  ==================================
handshake request                      pclk to clk    ``tc_sync``
handshake acknowledge                  clk to pclk    ``tc_sync``
core reset state, for ``apb_pslverr``  clk to pclk    ``tc_sync``
held address, direction, write data    pclk to clk    none, stable while the request is
                                                      high
held read data and error               clk to pclk    none, stable while the acknowledge
                                                      is high, a clk reset included
``rst_n``, ``presetn``                 pin to domain  ``tc_reset_sync``
=====================================  =============  ==================================

The held buses are bounded to one ``clk`` period in the constraints, with no hold check,
because they are sampled only after a synchronized edge of the handshake.

Each reset is synchronized to its own clock on assertion and on release by two flops with no
asynchronous clear (``tc_reset_sync``). The synchronized reset changes only on a clock edge, so
every ready output, which is the AND of its register and the synchronized reset, falls on a
clock edge and never at an arbitrary time into a running L2. ``test_mode`` selects the raw
reset for scan. All other flops take a synchronous reset or none, so every one of them can be
an SDFH scan flop, since ASAP7 has no scan flop with an asynchronous reset. Every clock gate is
forced open while its domain is in reset, so that gated flops take the synchronous reset too. A
reset of the clk domain alone clears the whole core side, sets the scrub-done flag and starts
the tag clear. A reset of the pclk domain alone clears only the APB side, and the modes and
counters keep their values. The handshake comes back in step after either.

Clock gates are ICG cells behind ``tc_clock_gate``, with SE on ``scan_en``. They gate the fetch
queue entries, the counters, the generation table in groups and the pipeline registers. Flops,
latches, clock gates and clock buffers are LVT, and timing repair may use SLVT for no more than
25% of the cells.

There are SCAN_CHAINS = 12 chains. The pclk flops form the last chain and the clk flops the
other eleven, with at most about 700 flops a chain. The flops are mapped to scan flops in
synthesis and the chains are stitched by location after placement, so the RTL ties ``scan_out``
low and the scan ports are listed as inserted in the sign-off configuration.


Floorplan
---------

The outline is 1.6 times as tall as it is wide. The 256-bit bundle bus leaves on the west edge,
and two rows of 84 um bundle macros, a row of tag macros and the lookup band must stand along
it.

The starting utilization is the synthesized cell area plus the macro area over the core area.
With 16,199 um2 of macros and about 4,800 um2 of cells (35,000 cells), 52% needs a core of
(16,199 + 4,800) / 0.52 = 40,383 um2. A width w and height 1.6 w then give w = sqrt(40,383 /
1.6) = 158.9 um and a height of 254.2 um, so the core is about 159 um by 254 um. The die adds a
margin of about 2 um on each side. These were the estimates before any synthesis.

At RTL freeze the synthesized cell area is 5,471.0 um2 at FETCH_QUEUE_DEPTH = 5, so the core
must be (16,199.4 + 5,471.0) / 0.52 = 41,673.8 um2. With a 2.16 um margin and the die at 1.6:1,
the width rounds to the 0.432 um site and M5 pitch and the height to the 0.27 um row, which
fixes the outline:

==========  =====================  ===========
item        size (um)              area (um2)
==========  =====================  ===========
core        160.704 x 259.740      41,741.3
die         165.024 x 264.060      43,576.2
==========  =====================  ===========

The starting utilization is then 51.92% and the die's aspect 1.600.

The first floorplan, measured from the core's lower left corner, is the following.

================  ==========  ===========  ===============================================
region            x (um)      y (um)       contents
================  ==========  ===========  ===============================================
west band         0 to 20     full height  request registers, second aligner stage, fetch
                                           queue, bundle output registers
bundle pair 0     20 to 71    0 to 172     macros 0 and 2 mirrored (pins east) at x 20,
                                           macros 1 and 3 unmirrored (pins west) at x 54,
                                           a 17 um channel between them with the pair's
                                           first aligner stage and the macros' hold buffers
bundle pair 1     71 to 121   0 to 172     macros 4 to 7 in the same way, back to back with
                                           pair 0
tag row           20 to 121   174 to 216   way w on top of bundle column w, in its
                                           orientation, pins into the same channels
lookup band       20 to 121   216 to 254   hash, tag registers and compare, generation
                                           table, line and operation registers under the
                                           north pins
protection strip  121 to 159  40 to 254    the four protection macros a few microns in from
                                           the east edge, pins west, bank 0 from the bottom
                                           and bank 1 from the top, store registers and
                                           logic west of them
south corner      121 to 159  0 to 40      APB, handshake, counters, page report
================  ==========  ===========  ===============================================

The bundle address fans down the channels from the lookup band in cycle 4, and each pair sends
256 bits west on M6 in cycle 5. Bumps cross from the protection strip to the generation table
in their own cycle. The floorplan script finds the macros by master name and places them by
these rules, not by instance names. The floorplan is judged at the first placement by the
congestion map, the gather wire lengths and the slack of cycles 3 and 5, and moved where they
say.


Layers and the M7 reservation
-----------------------------

Signals use M2 to M7. Pins are on M4 on the west and east edges and on M5 on the north and
south edges. M8 and M9 carry only power.

One third of the M7 tracks is reserved for the processor top's routing over the block. M7 is
vertical with a 64 nm pitch, and the last 32 tracks of every 96, counted from the first track
at the block's origin, form a channel. Each channel is 32 x 0.064 = 2.048 um wide and they
repeat every 96 x 0.064 = 6.144 um, so the block's width of about 163 um holds 26 of them. The
channels are routing obstructions over the full height, carry no block shape of any kind (power
vias included), and are left open in the abstract LEF. The long gather wires therefore crowd M5
and M6, which is why the first placement's congestion map is one of the floorplan's judges.


Power grid and IR drop
----------------------

The grid has M1 and M2 followpins, M5 and M6 straps (also over the macros, whose supply pins
are M4 straps), M7 straps and via stacks only between the reserved channels, and M8 and M9
meshes. The M8 and M9 meshes are the block's supply pins.

The processor feeds the block through bump pads above it, 16 um square, with each rail's pads
50 um apart on a grid aligned to the block's origin. VDD pads are centred at x = 25 + 50i, y =
25 + 50j and VSS pads at x = 50 + 50i, y = 50 + 50j (um, for integers i and j). An M9 strap of
each rail runs under every pad column of that rail, and each pad is fed as five points at 4 um
steps along the 16 um of strap under it. The integration notes pass the grid on to the
processor top. The IR check is fed at those points only, not along whole straps.

The limit is 2.5% of the supply on each rail. The IR check runs at the typical corner, so the
limit is 17.5 mV of 0.7 V. The drop above the pads (bumps and package) is the processor top's
share of its own limit, since the drops of the levels add.

The memory field is the tight spot. Its eight bundle macros and four tag macros take 8 x 4.0 +
4 x 2.5 = 42 mW over the 101 um x 216 um of the pairs and the tag row, 0.022 mm2, which is
about 1.9 W/mm2 before the logic in the channels. At 0.7 V that is 2.75 uA per um2. Each pad of
a rail serves 50 x 50 = 2,500 um2, which draws about 6.9 mA, so the grid must hold the
resistance from a pad to the farthest cell it serves to about 2.5 ohm.

With one feed point per pad the design review estimated 3.3% in the upper grid plus 0.2% below
it (review finding S7). The upper-grid drop of a point feed goes with ln(R / r) - 1/2, where
R = 50 / sqrt(pi) = 28.2 um is the radius of a pad's share and r the radius of the feed. A single
via array is about r = 1 um, while a 16 um segment of strap acts like r = 4 um (a quarter of
its length). That lowers the factor from 2.84 to 1.45 and the estimate to about 1.7% plus 0.2%,
which is 1.9% against 2.5%. This is an estimate. The ``ir`` check of the first full sign-off
run measures it at the workload's power, with the macro powers of the statement of work.


Clock tree
----------

The ``clk`` pin is at the middle of the south edge. The tree is built from LVT buffers with the
clock wire RC set to M5. The macros' clock pins are taken off the net before the tree is built
and hung on the register tree after it, so that macros and flops are balanced. The targets are
about 300 ps of insertion delay and 40 ps of skew. The ``pclk`` tree serves only the south
corner. Port budgets count from the mean clock arrival at the block's registers, so the
insertion delay does not eat into them.

The tree builder gives each clock gate's registers a tree of their own and matches the gated
branches to the ungated registers only coarsely. The clock stage therefore resizes the clock
gates to ICGx4, clusters them in tens within 60 um, puts a BUFx16f at each clock pin, and then
balances latency after the tree is built. Each register's balancing point is the clock gate
above it or, without one, the leaf buffer that drives it. A point whose registers arrive early
on average gets buffers ahead of its clock pin until its mean is within 10 ps of the arrival
that three quarters of the clock's registers reach. The runs record *cts-02* gives the trials
behind these settings. Before balancing, a register that the tree builder left on a net that
otherwise drives tree buffers moves to the nearest leaf buffer's net: the one such register in
route-05 hung 44 um from its driver and had 62 ps of clock slew at TT against 60 ps. Then a
register more than 40 um from its leaf buffer moves to the nearest leaf buffer of the same
tree, when that one is less than half as far: sink clustering had left route-06's worst clock
pin on a leaf net 164 um long, up to 88 um from its buffer and 2 to 13 um from another leaf of
the same gate (54.7 ps at TT, 59.7 ps under the updated kit). In route-07 ten registers moved,
and the worst clock pin slew was 49.2 ps at TT.


Timing closure
--------------

Placement repairs slew, capacitance and setup at SS. After its electrical repair, each net of
the scan-enable and test-mode trees with more than 16 end loads is split by location: the
loads are halved across the longer side of their box until at most 16 are left, and each group
gets a BUFx4 at its centre, while the repair's chain of repeaters stays as it is. The repair
had driven 44 to 79 SE pins from one BUFx24, and routed on M2 and M3 such a net read up to 3.5
times the slew of its placement estimate (339.0 ps at FF in route-06, against 320 ps); in
route-07, 101 nets were split with 579 buffers, and the worst SE pin read 93.6 ps at FF.

Timing repair runs after the tree and after global routing, at SS and FF together, with 30 ps
of setup margin, and hold margins of 5 ps after the tree and 15 ps at global routing. The 15 ps come from the
measured gap between global routing's estimate and the extraction on route-07's endpoints at FF
(runs/route-08-hold): the median change lies between -2.7 and -0.3 ps in every class that
binds, and 60 of 5,334 endpoints lose more than 8 ps, so global routing keeps the eco stage's
7 ps plus 8 ps, and the eco stage repairs the tail where it is measured. The estimate's clock
arrivals are 15 to 26 ps late against the extraction (the platform's layer table makes the
clock wires about 25% too heavy), but that shift largely cancels between launch and capture,
and correcting the table did not narrow the gap. route-07 kept 22 ps, at about 3,100 more
hold buffers.

The eco stage then works on the routed database, on the routed wires extracted with the
platform's rules, and reads the extraction before the constraints, so that the port budgets'
reference register is chosen on the extraction, as sign-off does. It repairs with the
kit-update ECO's methods and code, and moves no standing cell:

- slew and capacitance, with slew kept 5% under the Liberty limit (304 of 320 ps): the SL twin
  of each violating net's driver, then the driver sized up where its own pin is over a limit
  and the larger footprint fits into the filler to its right (registers are not sized, since
  their clock net would move), then a buffer for the far loads in the filler sites nearest
  their centre. Where only loads are over, the wire sets their slew: a larger drive lowers it
  by a few percent, and its new footprint has the net routed again, which can take more than
  that back, so such a net gets the buffer;
- hold under 7 ps at FF: a delay cell (HB1 to HB4) in front of each such endpoint, in the
  filler sites nearest it, the smallest that brings it to 7 ps while its setup keeps 32 ps
  or what it had;
- setup under 32 ps at SS: threshold swaps alone, after the new cells.

Before these, the first round gives each clock buffer listed in ``eco/clock_trim.txt`` the drive
listed there, at its own origin; the file gives each trim's reason. It lists one, the leaf
buffer of ``u_fetch_queue.bundle_data[146]``, the only register on its leaf, which the patch's
routing left 1.4 ps ahead of every other register of ``clk``, so that it alone set the low end
of the tree's spread; BUFx4 in place of BUFx12 makes it 3.3 ps later, and the next register
becomes the earliest (runs/route-11-patch). A trimmed buffer's nets are routed again with the
round's other changes.

Only the fillers under new or grown cells are taken out. The repair session never ends its
incremental global route, so its database keeps every standing wire. The nets of new and
resized cells are then routed in a scratch session read from DEF, where every other net is
held as special wires, spliced back with the router's checker run around each routed net,
and compared net by net with the routed database (only the listed nets may differ), as the
kit-update ECO does; where the checker finds a held net in a violation, the next of up to
three attempts shows that net to the router as a plain wire. Only if every attempt fails is
every signal net routed again, and the reason is printed. A fresh extraction gives the
stage's figures, each mode and corner in a session of its own, as sign-off times them. The
final database, GDS and sign-off come from that stage.

The wires that the routing step draws can take back part of the hold that the delay cells
gave. In route-10 the ``op_pc`` nets routed again beside ``u_lookup.op_fields_held[37]`` left
it at +5.9 ps at FF, under the 6 ps that the integration notes keep for flat timing. The stage
therefore runs in up to three rounds. After each round's extraction, the figures of each mode
at FF list every endpoint under 7 ps, and while any is listed, the next round repairs the
routed database that the last one left, on its extraction, with the same rules, and routes and
extracts its changes in the same way. Where a mode reads an endpoint lower than the repair's
session does (a shift path, or a port path whose reference register moved), that endpoint's
target is raised by the difference. The stage fails, listing the endpoints, if any is still
under 6 ps after the last round, and it prints those left between 6 and 7 ps. Each round keeps
its own files (``5_3_eco_1`` to ``5_3_eco_3``), and the stage's database and extraction
(``5_3_eco.odb`` and ``.spef``) are the last round's. The stage starts from ``5_route`` unless
``ECO_STAGE_START`` names another routed database with its extraction. The kit-update ECO
repairs and routes in the same rounds.


Kit-update ECO
--------------

After sign-off the kit is updated by a script that builds a copy under ``build/`` from the
installed ASAP7 files. Every SLVT flip-flop, latch and clock gate (any cell with a flip-flop,
latch or clock-gating group in its Liberty) is banned, and so is the smallest drive of every
other SLVT cell family. The unit capacitance of M1 to M4 rises by 10% in the layer RC, the
technology LEF and the extraction rules. Flops, latches and clock gates are LVT in the frozen
design, so the banned instances should all be smallest-drive SLVT cells left by timing repair.

The ECO script reads the frozen routed database, extracts it with the updated rules and swaps
every banned instance for its nearest allowed cell: its LVT twin where the kit allows one,
which keeps the footprint and pins, or else the next drive of its family. It then repairs
under the new capacitance without moving any cell of the frozen database: threshold swaps
first; then, for a net still over its slew or capacitance limit at its driver's pin, the driver
sized up in place where the larger footprint fits into the filler to its right; then buffers, each put into the
filler sites nearest the centre of the loads that it takes over, with only the fillers under it
taken out. Only the nets of new and resized cells are routed, with every other wire held as it
was signed off (see Routing the changes below), and a new GDS is written. The frozen RTL and
scripts stay as they are, so ``make`` still rebuilds the frozen database. The ECO has its own
sign-off configuration, ``grimma_tc_eco``, with the same limits, the updated platform and
extraction rules and a ``[frozen]`` table that keeps the placement as well as the ports, pins,
outline, logic and clock tree. A project check counts the banned instances, and the run
records give the figures before and after.

A threshold swap needs no new wire because the LVT and SLVT LEF macros of a family are the same
but for their implant layers. ``eco/compare_footprints.py`` compares them: on the installed
platform, all 212 families have the same size, site, symmetry, pins (direction, use and every
shape) and obstructions on the routing and cut layers; only the ``LVTN``/``LVTP`` and
``SLVTN``/``SLVTP`` implant shapes differ. The ECO runs it on the cells of every swap that it makes, and ``make
test-eco-checks`` shows it failing on an SLVT LEF with one pin shape of ``BUFx10`` moved.

Routing the changes
~~~~~~~~~~~~~~~~~~~

OpenROAD's detailed router, given a routed database, also moves wires of nets that it was not
asked to route, clock trunks included, whatever their wire type. The ECO's routing step
(``eco/route.tcl``) therefore routes in a scratch session read from the repaired database's
DEF, in which every net not to be routed has its wires as special wires, which the router keeps
as fixed shapes of their nets. The listed nets are routed there, globally and in detail; their
wires are read out with OpenROAD's wire decoder and encoded again on the same nets of the
repaired database, whose other wires are never taken off. The step then compares every net's
wires with the frozen database's shape for shape and stops if a net that it did not route
changed. The router in the scratch session does not apply corner spacing or the end-of-line
rules against special wires, so the router's checker (``drt::check_drc``) runs around every
routed net on the spliced database. Its report names nets as the database keeps them, with
escaped brackets (``op_pc\[9\]``), and is read as text split at white space, never as a Tcl
list; a line of any other form stops the step. An attempt whose checker or router finds violations with held nets shows those nets
to the router as plain wires in the next attempt (the router may then move them, and those that
it moves are written out too), and one that stops at a pin without an access point (DRT-1231)
routes the nets whose wires lie on that pin as well; after three failed attempts, and only
then, every signal net is routed again, and the step prints why.

The repairs as a functional patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen layout keeps route-08's floorplan, placement, clock tree and wires, which were laid
out from the RTL before the repairs, and carries the repairs as a functional patch of its
routed database. make lays that RTL out in ``build/grimma_tc_base``: it copies ``rtl/``, takes
``eco/rtl_repairs.patch`` back out of the copy, and runs every stage from synthesis to
detailed routing there. The repaired RTL is synthesized in ``build/grimma_tc``, and that
netlist is the one that sign-off holds the layout to.

The patch stage (``make patch``, ``eco/functional_patch.py``) compares the base's routed
netlist with the repaired synthesis endpoint by endpoint. An endpoint is a register's D input,
a clock gate's enable, a macro input or an output port. Registers, clock gates, macros and
ports match by name, and each register, macro output and input port gets the same 16,384
random patterns on both sides; the scan inputs and enables keep their stitching. Where an
endpoint's function differs, the stage first looks for a routed net whose loads can move to a
net with the new function, and makes the move that brings the endpoints nearest their new
functions, counted in differing bits, for as long as one does. The endpoints still wrong then
take the repaired netlist's gates. Each needed function that a routed net already carries is
taken from that net (of several, the one driven nearest the loads), and the gates that no
longer drive anything are removed. ABC's ``cec`` then proves the patched netlist equal to the
repaired synthesis, with registers, clock gates and macros as cut points. A counterexample
goes back into the patterns and the patch is made again, up to 40 times, after which the stage
fails.

``eco/functional_patch.tcl`` removes the dead gates first and puts each new cell on the free
sites nearest the pins that it joins, in the fillers or in the sites of the removed cells, so
no standing cell moves. ``eco/patch_route.tcl`` makes these edits inside an incremental global
route on the base's database, so that only the nets whose pins changed get new global routes,
and every other net keeps the guides that the base's detailed route saved. It then takes every
signal and clock wire out and routes the whole block again in detail on those guides, as the
base was routed, with the same settings. The patch's nets alone are not routed into the
standing wiring: the held-route step's scratch session keeps no corner spacing or end-of-line
rule against held wires (Routing the changes), and the detailed router, routing a few hundred
nets over the standing wires, left scan pins without an access point (DRT-1231). Every net's
wires are compared with the base's, and the nets and clock nets whose wires changed are
counted. The eco stage then repairs the patched
database on its extraction like any routed database.

The kit update as applied
~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit`` writes the updated kit to ``build/kit`` with ``eco/kit_update.py``. The Liberty
copies keep every cell and mark each banned one ``dont_use``, and ``banned_cells.txt`` lists
them for ``make check-banned``. The ban is read from the SLVT Liberty that the flow reads, all
cells included, also those the flow keeps out of use. It is taken at SS, TT and FF apart, and
the script stops unless the three agree.

A family is the cell name without its drive and the ``_ASAP7_75t_SL`` suffix, so ``NAND2xp33``
and ``NAND2x2`` are both ``NAND2``. The drive is read as a number with ``p`` as the decimal
point (``xp33`` is 0.33, ``x1p5`` is 1.5), and a letter variant such as ``BUFx4f`` ranks just
above ``BUFx4``. A cell is a state element when its Liberty has an ``ff``, ``latch`` or
``statetable`` group or the ``clock_gating_integrated_cell`` attribute. Every drive of such a
family is banned, which takes in the ICG clock gates, since each holds a latch. Every other
family loses its smallest drive (``NAND2xp33``, ``AND2x2``, ``BUFx2``), and a family of one cell
(``FAx1``, ``HB1xp67``) loses its only cell. Its LVT twin stays in use. The tap, filler and decap
cells have no Liberty cell and are not banned. They have no function or timing, the flow fills
with the SLVT fillers, and the ``xp5`` of ``FILLERxp5`` is a width, not a drive.

For capacitance, ``set_layer_rc -capacitance`` of M1 to M4 in ``setRC.tcl`` is raised by 10%.
The M1 value there is a placeholder of 1e-10, so estimates on M1 do not change. The
``set_wire_rc`` averages stay as installed, because they belong to no single layer. A row of
the extraction rules gives spacing, coupling, fringe and resistance, and in every OVER, UNDER,
OVER-UNDER and DIAGUNDER table of Metal 1 to 4 the coupling and fringe values are raised.
A table belongs to the layer of the wire it describes, so ``Metal 3 UNDER 5`` (an M3 wire
below M5) is raised and ``Metal 5 OVER 3`` is not. RESOVER tables hold only spacings and
resistance and are left alone. The installed technology LEF has no ``CAPACITANCE`` or
``EDGECAPACITANCE`` on any layer, so it is copied as it is. The script stops on a missing file
or layer, a cell without a drive, a Liberty cell it cannot parse, or a file where nothing
changed, and ``make test-eco-checks`` shows each of these on an input in ``tests/cases``.

The counts below come from ``make kit`` on the installed platform (``build/kit/kit_update.txt``).

================================================  =======
kit update                                        count
================================================  =======
SLVT cells in the Liberty read, at each corner    202
families                                          94
banned flip-flops (DFF, SDF)                      17
banned latches (DHL, DLL)                         6
banned clock gates (ICG)                          10
banned smallest drives                            84
banned cells in all                               117
Liberty cells given ``dont_use``, each corner     117
``setRC.tcl`` capacitances raised                 4
technology LEF capacitances raised                0
extraction rule capacitances raised               1,446
================================================  =======

The 1,446 extraction values are 185 on M1, 331 on M2, 416 on M3 and 514 on M4. Of the 84
smallest drives, 36 are cells that the flow can pick, the rest being fractional or x1p5
drives that it keeps out of use anyway.

``make check-banned BANNED_DB=...`` counts the banned instances of a database or netlist and
fails on any. The table gives them for three databases: the placed database of a checkout at
commit b21f562, the global-route database of a development run at commit 110077d, and the final
database of route-06, the ECO's first start, and that of route-07, the frozen layout. Every banned instance is a smallest-drive SLVT cell that
timing repair chose; in route-06 most come from the eco stage's threshold swaps for setup
(59 of its 65 resized cells changed threshold).

=========================  ======  ============  ========  ========
banned cell                placed  global route  route-06  route-07
=========================  ======  ============  ========  ========
``BUFx2_ASAP7_75t_SL``     2       4             4         5
``OR4x1_ASAP7_75t_SL``     1       2             6         2
``AND2x2_ASAP7_75t_SL``    0       1             2         2
``OA21x2_ASAP7_75t_SL``    0       1             4         1
``AO21x1_ASAP7_75t_SL``    0       0             2         0
``OA22x2_ASAP7_75t_SL``    0       0             2         0
``OR3x1_ASAP7_75t_SL``     0       0             2         0
seven others, one each     0       0             7         0
total                      3       8             29        10
=========================  ======  ============  ========  ========

route-07's eco stage needed two threshold swaps for setup where route-06's needed 65 cells
resized, so it has fewer. The seven others in route-06 are ``AND4x1``, ``AO222x2``, ``AO32x1``, ``AO33x2``, ``OA211x2``,
``OA222x2`` and ``OR5x1``, one instance each.

The frozen layout
~~~~~~~~~~~~~~~~~

Release 1.1's frozen layout is route-07's final database: the frozen RTL of commit 8629706 built by the
flow of commit 9234db9 from a clean checkout, signed off (SIGNOFF PASS, runs/route-07-release).
Commit 9319a0f changed only the fallback of the eco stage's routing step, which route-07 did
not take; make rebuilt the eco stage and the final views at that commit, and the final
database, GDS, netlist, DEF and SPEF came out byte for byte the same. The kit-update ECO starts
from this database, and a checkout of commit 6ac1188 rebuilds it.

Release 1.0 is this frozen design and its kit-update ECO: RTL 8629706 with the flow and the
ECO scripts of commit d5e5de0. Its figures are route-07's and eco-03's, which a clean-checkout
``make signoff`` at that commit rebuilt (runs/release-1.0): the frozen design byte for byte
(the SPEF's date line and the GDS's time stamps apart), and the ECO's final database, netlist and DEF byte for byte as well. Both designs end
SIGNOFF PASS there, and ``signoff run --release`` ends SIGNOFF PASS for both.

Release 1.1 is the same frozen design with the kit-update ECO eco-04 (runs/eco-04-kit-update),
built by the ECO scripts of commit c5acf4a: no cell of the frozen database moves, 2 buffers go
into filler sites, and only their 4 nets are routed, with the wires of every other net, the 907
clock nets among them, kept shape for shape. A clean-checkout ``make signoff`` at commit 6ac1188
rebuilt route-07 and eco-04 byte for byte (the GDS's and SPEF's time stamps apart), both
ended SIGNOFF PASS, ``signoff run --release`` ended SIGNOFF PASS for both, and ``make
handoff`` built and read back both sets of views (runs/release-1.1).

route-11 (runs/route-11-patch) is the frozen layout that the repository now builds, and
eco-08 (runs/eco-08-kit-update) its kit-update ECO; both end SIGNOFF PASS. They carry the
repaired RTL of commit c6932db (a core reset sets the scrub-done flag, the APB answer stays
held through a clk reset, the scrub's slot rate, and the counters' event registers reset) as a
functional patch of route-08 (runs/route-08-hold), the layout of the RTL before the repairs,
whose floorplan, placement and clock tree they keep (The repairs as a functional patch). route-08
replaced route-07's 4,957 hold buffers by 1,998 with 15 ps of hold at global routing and the eco
stage's delay cells. Release 1.3 is route-11 and eco-08 (runs/release-1.3). Release 1.2 is
route-10 and eco-07 (runs/release-1.2): the same repaired RTL laid out afresh by route-08's flow
(route-09, runs/route-09-repairs), whose eco stage left hold at FF at +5.9 ps and whose new
clock tree was slower and wider (403.0 and 74.9 ps at SS); a checkout of a872459 rebuilds it.
Release 1.1 (route-07 and eco-04) has the RTL of 8629706, without the repairs.

route-06 (flow of commit 0b3d515) was the ECO's first start (runs/eco-02); it was not signed
off, on the slew of one scan-enable net.

Sizing
------

The statement of work plans about 45,000 placed cells and lets the fetch queue depth move
within 4 to 7 to reach it. The estimates per unit are synthesized cells before scan.

=====================================  ========  =================
unit                                   estimate  first synthesis
=====================================  ========  =================
``tc_lookup``                          3,500     1,253
``tc_generation``                      11,000    10,813
``tc_tag_array``                       1,000     216
``tc_fetch``                           1,200     153
``tc_bundle_store``                    600       470
``tc_aligner``                         5,500     4,740
``tc_fetch_queue`` at depth 6          3,000     2,905
``tc_fill``                            1,500     1,144
``tc_protect``, ``tc_protect_bank``    2,500     5,646
``tc_page_report``                     2,000     4,514
``tc_apb``, ``tc_counters``            3,000     1,655
total                                  34,800    33,509
=====================================  ========  =================

The first-synthesis column counts each unit synthesized alone and mapped to the LVT cells.
The protection banks and the page report came out larger than estimated, because each of the
512 armed and pending flags needs its own set, clear and select terms, and each bank keeps
three 256-to-1 selects of its armed flags (compare, install check and APB status). The lookup
and the tag array came out smaller, since most of their work is in the macros and the
generation table. The whole block synthesized flat to 36,731 logic cells and 5,435 buffers at
depth 6.

The generation table is the largest unit, because its five 512-to-1 selects of 3 bits and the
bump decode are about 11,000 cells. Placement adds hold buffers on the macro input pins, timing
repair and the clock tree.

One queue entry is 284 flops (256 of data and 28 of beat fields and state). With P6 the placed count
measured at depth 6 and E the placed cells of one entry, the depth is

   FETCH_QUEUE_DEPTH = 6 - round((P6 - 45,000) / E), limited to 4 to 7.

Runs at depths 6 and 4 on the same flow measured P6 = 45,821 cells after global routing and
43,686 at depth 4, so one entry costs E = 1,068 placed cells, more than twice its 438 logic
cells at synthesis because every entry bit also brings hold buffers and clock-gate fanout. The
rule gives 6 - round(0.77) = 5, and FETCH_QUEUE_DEPTH is 5 from the RTL freeze on, for about
44,750 placed cells. The arithmetic and the counts are in the runs record *Sizing*.


Verification
------------

The specification and a Python reference model come before the RTL. The protection and
generation protocol is model-checked in Murphi before its RTL is written, in a message model
and a cycle-by-cycle pipeline model, which ``make model`` runs. The self-checking SystemVerilog
testbench is written from the specification by someone other than the RTL's author. Its
workload run measures one lookup and 256 bits a cycle and a latency of at most 9 cycles, and
gives the activity for power. *Design review* lists each review finding with the run that
covers it.

The mutation run of sign-off leaves one survivor, the reset of ``s4_hit`` in ``tc_fetch``
taken out. ``s4_hit`` is written together with ``s4_valid`` under the same hold condition,
and every read of it that reaches a valid beat is either gated by ``s4_valid`` or written
again before the queue push, so ``bundle_hit``, the counters and the page reports are the
same with and without the reset. The one difference is ``bundle_data`` while ``bundle_valid``
is low after a core reset. The aligner's take registers load during reset, so the mutant shows
an earlier bundle's data there, where the design shows zeros until the first beat. The
interface specification leaves the beat fields undefined while ``bundle_valid`` is low, so
no test written from it can tell the two apart, and the mutant stays listed as a survivor. A
probe run in Verilator with a copy of the testbench that printed ``bundle_data`` while
invalid showed the difference after the mid-traffic reset; that probe is not part of the
checks.
