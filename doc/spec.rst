..
   ============================================================================
   spec.rst
   Specification of the hash-grid feature encoder
   ============================================================================

=======================
EATON-HGE specification
=======================

1. Design
=========

EATON-HGE is the hash-grid feature encoder that feeds one MLP engine of a
mobile neural-rendering accelerator. It accepts samples from the ray marcher,
sorts each batch of 256 samples by coarse voxel, looks up sixteen levels of a
multiresolution hash grid through per-lane corner-line caches that are refilled
over an AXI4 read master, interpolates each level trilinearly and sends 32
signed Q7.8 features per sample to the MLP engine in eight 64-bit beats. The
accelerator carries eight encoders.

The block is implemented flat as one level, ``hge``, with top module
``hge_top``, in ASAP7 with OpenROAD-flow-scripts. Ports and registers are
specified in the interface specification, and the bit-exact reference model is
the module ``hge_model`` of the repository.

The main figures are given in the following table.

=================================  ===============================================================
Item                               Value
=================================  ===============================================================
Core clock ``clk``                 1.125 GHz (0.889 ns) at SS, 0.63 V, 100 C, hold also at FF
Configuration clock ``cfg_clk``    250 MHz (4.0 ns), asynchronous to ``clk``
Scan shift                         100 MHz on both clocks
Levels                             16, two features each
Lanes (``LANES``)                  2 (1 and 4 are allowed by the parameters)
Throughput at full hit rate        one sample per 8 ``clk`` cycles (1.125 G samples/s for 8 blocks)
Hit latency                        15 ``clk`` cycles planned, 16 at most
Batch                              256 samples, 64 coarse voxels
Table                              2\ :sup:`18` entries of 16 bits per level
Cells                              108,665 after synthesis at ``LANES`` = 2 (run record R07), plus
                                   six SRAM macros. The statement of work estimated 50,000 placed
                                   cells, and two lanes are the fewest that give one sample per 8
                                   cycles.
Outline                            die 276.048 x 140.400 um, core 271.728 x 136.080 um, fixed at
                                   RTL freeze (run record R07), 54.2% starting utilization
Signal layers                      M1 to M7, with M8 and M9 for the supply grid only
=================================  ===============================================================

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The block has two clocks, ``clk`` for everything except the configuration side
of the register bridge, and ``cfg_clk`` for that side alone. They are
asynchronous. The only signals that cross between them are the two resets'
effects on the bridge and the bridge's own request, acknowledge and held data.

Two modes are timed. In mode ``func`` the clocks run at 0.889 ns and 4.0 ns.
In mode ``shift`` ``scan_en`` is 1 and both clocks run at 10 ns. No scan chain
mixes the two clocks, so the chains need no lockup latch.

2.2 Resets
----------

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``, asynchronous at the pin. Each passes a
two-flop synchronizer in its own domain and is then applied synchronously
through two registered distribution stages. No flop has an asynchronous reset,
because the ASAP7 scan flops have none. Only control state is reset (valid
bits, state machines, counters, pointers, credits and the cache's valid bits).
Data registers and SRAM contents are not reset and are ignored while their
valid bit is low.

The handshake outputs ``smp_ready``, ``ftr_valid``, ``axi_arvalid`` and
``axi_rready`` are cleared straight from the synchronizer output, so they are
low from the third ``clk`` edge after ``rst_n`` falls, or from the fourth when
the fall lies inside the synchronizer's capture window. In the same way
``cfg_ack`` is low from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls,
or from the fourth when the fall lies inside the synchronizer's capture
window. The core leaves reset at the fifth ``clk`` edge after ``rst_n`` rises,
or at the sixth when the rise falls inside the synchronizer's capture window.

2.3 Minimum reset length
------------------------

Each reset must be held long enough for its synchronizer and distribution
stages, and for the deepest pipeline or handshake that it must clear. Every
valid bit of the core pipelines is reset directly at the same edge, so no
pipeline adds to the length. The coarse clock gates do, because their enable
register must see the reset before the gated registers can load their reset
values. The deepest handshake is the register bridge. An acknowledge that the
core raised just before it saw the reset can still be in the configuration
side's synchronizer, and the configuration side must see the core's
``core_ready`` flag fall. Both take up to three ``cfg_clk`` periods and one
``clk`` period of phase (12.9 ns).

The minimum length of ``rst_n`` is derived in the following table.

=====================================================================  ===========
Stage                                                                  clk cycles
=====================================================================  ===========
Asynchronous capture and two-flop synchronizer                         3
Two distribution stages                                                2
Coarse gate enable register, then the gated edge that loads the reset  2
Bridge acknowledge and ``core_ready`` reach the ``cfg_clk`` side       15
Sum                                                                    22
Margin for the AXI interconnect port, which is reset by ``rst_n``      10
Minimum length of ``rst_n``                                            **32**
=====================================================================  ===========

Because the reset outlasts the acknowledge's crossing, an acknowledge raised
before the core reset either reaches ``cfg_ack`` while the core is still in
reset or is cleared before it gets there. A ``cfg_ack`` that rises after the
core has left reset therefore belongs to an access that the core performed
after its reset.

The minimum length of ``cfg_rst_n`` is derived in the following table. The
handshake term covers the core side seeing the request fall and dropping its
acknowledge (four ``clk`` cycles, 3.6 ns, inside one ``cfg_clk`` period), and
the configuration side seeing the acknowledge low through its synchronizer.

===========================================================  ===============
Stage                                                        cfg_clk cycles
===========================================================  ===============
Asynchronous capture and two-flop synchronizer               3
Two distribution stages (request cleared)                    2
Core side sees the request low and drops the acknowledge     1
Configuration side sees the acknowledge low                  2
Minimum length of ``cfg_rst_n``                              **8**
===========================================================  ===============

After ``cfg_rst_n`` of this length both sides of the bridge are idle, so the
first access after the reset starts without waiting for the core.

2.4 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone has the effect given in the following table. The outcome of a
reset in each cycle of a register transfer is tabulated in the interface
specification.

=================  ================================================================================
Reset alone        Effect
=================  ================================================================================
``rst_n``          Every register returns to its reset value, the caches are invalid, both binner
                   banks are empty and every queue, fill slot, credit and counter is cleared.
                   Samples, lookups and beats in flight are lost. ``CTRL.ENABLE`` is 0 after the
                   reset, so ``smp_ready`` stays low until software enables the block again. The
                   AXI interconnect port of this master must be reset with ``rst_n``. An R beat
                   whose ID is not outstanding after the reset is accepted, dropped and flagged in
                   ``STATUS.AXI_STRAY`` (``STATUS.AXI_ERROR`` up to release 2.0). The
                   configuration side keeps a ``cfg_ack`` that has already risen until
                   ``cfg_req`` falls and never repeats that access. An access not yet
                   acknowledged is performed after the core leaves reset, possibly a second
                   time, which is harmless because no register has a side effect beyond its
                   value.
``cfg_rst_n``      The configuration side of the bridge is cleared, ``cfg_ack`` and the internal
                   request fall. A write in flight may or may not take effect. Core state,
                   traffic and the registers are not affected. After the reset the configuration
                   side starts a transfer only when it sees the core side idle and out of reset.
=================  ================================================================================

3. Units and pipeline
=====================

3.1 Units
---------

One module is written per file. SRAMs, clock gates and synchronizers stand
behind wrappers (``hge_sram_sort``, ``hge_sram_tag``, ``hge_sram_line``,
``hge_clock_gate`` and ``hge_sync``), and ``hge_reset`` holds the reset
synchronizer and distribution of a domain. The units are listed in the
following table.

======================  ==========================================================================
Unit                    Function
======================  ==========================================================================
``hge_binner``          Two-entry input skid, two sort banks, per-bank voxel lists, batch close and
                        stable counting-sort release
``hge_issue``           Reads one sample per issue from the sort bank, broadcasts eight level steps
                        to the lanes against registered credits, leaves out a step for each owed
                        tag write
``hge_lane``            One lookup lane (``LANES`` copies). Lane *l* owns levels *l*, *l* + 2,
                        and so on up to *l* + 14
``hge_scale``           Three 16 x 11 products per level in two stages, cell and fraction per axis
``hge_tag_check``       Tag SRAM read, 25-bit compare, line valid bits, tag write buffer
``hge_lookup_queue``    In-order queue of lookups between the compare and the line read
``hge_refill``          Eight corner indices and byte addresses per miss, miss FIFO, two fill slots
``hge_line_read``       Line SRAM read for hits, fill write for misses
``hge_interp``          Seven lerps per feature, two features, rounded to signed Q7.8
``hge_axi_read``        Round robin of the lanes' reads onto AR through an output register and
                        skid, R input register, routing by ID, stray beats (Section 13.1)
``hge_out``             Result FIFOs, pairing of two levels into a beat, output skid
``hge_regs``            Register file, miss counters, error flag, idle computation
``hge_cfg_bridge``      Four-phase port on ``cfg_clk`` and the level handshake into ``clk``
======================  ==========================================================================

3.2 Throughput and credits
--------------------------

Each lane handles one level step per cycle, and a sample has
``STEPS`` = 16 / ``LANES`` = 8 steps, so at full hit rate a sample leaves
every 8 cycles, which matches the eight output beats. The issue stage starts a
sample no sooner than max(16 / ``LANES``, 8) cycles after the previous one,
so at ``LANES`` = 4 the lanes do not run ahead of the output port.

No hit or miss result and no ready signal reaches a multiplier pipeline
combinationally. The issue stage broadcasts a step only when every lane has a
queue credit and a tag credit, and each lane's line read pops the queue only
against a result credit of the output unit. The credit depths are derived
from their loops in the following table, in ``clk`` cycles at full hit rate.

======================  =======  ==============================================================
Credit                  Depth    Loop
======================  =======  ==============================================================
Queue (per lane)        16       Broadcast at edge 1 to queue pop at edge 7, registered return
                                 to the issue stage by edge 9, 8 cycles in flight
Tag buffer (per lane)   8        Broadcast at edge 1 to compare at edge 6, registered return by
                                 edge 8, 7 steps in flight, so 8 entries never stop the issue
Result (per lane)       16       Line read at edge 7 to the result FIFO at edge 15, pop and
                                 registered return by edge 17, 10 cycles in flight
======================  =======  ==============================================================

Each miss costs one step cycle, which frees the tag SRAM for the new tag
(Section 4). At full hit rate nothing is left out.

3.3 Hit latency
---------------

The hit latency is counted from the ``clk`` edge that reads the sample from the
sort SRAM (edge 0) to the edge at which ``ftr_valid`` of its first beat is high.
It is budgeted in the following table.

=====  =========================================================  =======
Edge   Step                                                       Cycles
=====  =========================================================  =======
0      Sort SRAM read                                             1
1      Issue register, step 0 broadcast                           1
2      Lane input register                                        1
3, 4   Scale products, two stages                                 2
5      Cell and fraction, tag SRAM read                           1
6      Tag compare registered (hit or miss)                       1
7      Queue bypass, line SRAM read                               1
8      Line data registered                                       1
9-14   Lerps in x, y and z, two stages each                       6
15     Output register, ``ftr_valid`` of beat 0 high              1
0-15   Total                                                      15
=====  =========================================================  =======

The statement of work allows 16 cycles (section Implementation targets), so
one cycle is held in reserve. At the ports the latency is measured on a lone
sample (interface specification, section Hit latency at the ports).

4. Cache protocol
=================

4.1 Lines and tags
------------------

Each lane caches, per level, 32 lines of one cell each. A line holds the eight
corners of the cell, 16 bits per corner, corner *c* in bits 16\ *c* + 15 to
16\ *c*. The line SRAM and the tag SRAM are addressed by {level step [2:0],
line index}. The line index is {cz[0], cy[1:0], cx[1:0]} and the 25-bit tag is
{cz[9:1], cy[9:2], cx[9:2]}, where cx, cy and cz are the 10-bit cell
coordinates. The line valid bits (256 per lane) are flops. An invalidate
clears all of them in one cycle.

4.2 Ordering rules
------------------

Lookups of one lane stay in order from the compare to the line read, and the
cache is invisible at the ports. Every feature equals the reference model's,
whatever the hit and miss pattern. The following rules achieve this.

1. The compare takes the line's current tag, which is the tag write buffer's
   entry for that line if there is one, otherwise the tag SRAM word. The
   buffer keeps at most one entry per line, the newest, which replaces an
   older entry in place.
2. A miss sets the line valid and its new tag at once. The tag goes into the
   buffer, a fill request goes into the miss FIFO, the lookup enters the queue
   marked as a miss with fill slot *k* mod 2 (*k* counts the lane's misses),
   the issue stage is asked for one tag write cycle, and the level's miss
   counter is incremented.
3. Later lookups of the new tag hit and wait behind the miss in the queue.
4. Fill slots are granted strictly in miss order. A slot sends its eight reads
   in corner order 0 to 7 and collects the R beats in any order. A read is
   outstanding from its AR handshake on the port until its beat, and only a
   beat of an outstanding read is written into a slot. Any other beat is a
   stray, which is dropped and flagged (Section 13.1). A third miss
   waits in the miss FIFO without stopping the queue. The miss at the head of
   the queue therefore always holds a slot, which removes the deadlock of two
   younger misses holding both slots.
5. At the queue head a hit reads the line SRAM. A miss waits until its slot
   holds all eight corners, then writes the fill into the line SRAM, holding
   the port for that cycle, passes the fill data to the interpolator as its
   line, and frees the slot. Older lookups have therefore read the old line and
   younger ones read the new line.
6. The tag SRAM is written only in a cycle without a lookup read. The oldest
   buffer entry is then written and freed. The issue stage's skipped step
   guarantees such a cycle within a few cycles of each miss, and the buffer is
   deep enough for every lookup in flight between the issue register and the
   compare.
7. A fill with an error response is still written, with each errored corner
   as 0, for the lookups already queued. The line's valid bit is then cleared
   unless a younger miss to the same line is in the queue or at the compare, so
   the next lookup of that cell fetches again.
8. A disabled level makes no tag read, compare effect or memory access. It
   passes through the queue as a hit with a zero line.

4.3 Model checking
------------------

The rules above are checked in two Murphi models before the lane RTL is
written. The message model (``murphi/messages.m``) has one lane's fill slots
and miss FIFO and an interconnect that returns R beats in any order, with
errors and stray beats. A message that a state does not expect is an error.
The pipeline model (``murphi/pipeline.m``) steps the tag check pipeline cycle
by cycle, with its valid bits, tags, tag buffer, queue and fill slots, and only
the stalls and bypasses stated above. Both check
ownership of the slots and lines, the data that each lookup reads, the order
of lookups and the absence of deadlock, at the smallest size at which two
misses meet on one line and on one slot. Each counterexample becomes a bench
case. What the models leave out is stated in their file headers.

The message model issues a read and marks it outstanding in one step. It
therefore leaves out the AXI read unit's AR output register and skid, in
which a read has left its lane but has not yet had its AR handshake, and it
cannot show a beat that arrives for such a read. The formal proof of
section 13.2 covers the AXI read unit for these cases.

5. Arithmetic
=============

The arithmetic is bit-exact, and the reference model and the testbench use
exactly the following rules.

5.1 Scale, cell and fraction
----------------------------

For each axis the 16-bit UQ0.16 coordinate is multiplied by the level's
resolution *R* (11 bits, 1 to 1,024, held to that range on write from
release 1.2 on). The 27-bit product *p* gives the cell, *p* >> 16
(0 to *R* - 1), and the fraction, *p*\ [15:8] (0 to 255, meaning
fraction / 256). Corner *c* = {dz, dy, dx} = {c[2], c[1], c[0]} has the vertex
(cx + dx, cy + dy, cz + dz). Vertex coordinates run from 0 to *R*, so they are
11 bits wide at *R* = 1,024.

5.2 Table index and address
---------------------------

A level is indexed directly when its ``DIRECT`` bit is set and
(*R* + 1)\ :sup:`3` is at most 2\ :sup:`18`, that is for *R* up to 63. The
index is then x + y (*R* + 1) + z (*R* + 1)\ :sup:`2`, at most 262,143 at
*R* = 63. Every other enabled level is hashed. The index is then
(x * 1) XOR (y * 2,654,435,761) XOR (z * 805,459,861), each product taken in
32 bits, and the low 18 bits are kept. No index leaves its level's table.

The byte address is (``LEVEL_BASE`` with bit 0 cleared) + 2 x index, modulo
2\ :sup:`32`. The entry is read with one AXI read of 2 bytes, and lies in
``axi_rdata`` bits 8 a + 15 to 8 a, where a is address bits [2:0]. Feature 0
is entry bits [7:0] and feature 1 is entry bits [15:8], both signed INT8. An
errored read gives the entry 0.

5.3 Interpolation
-----------------

A corner value *v* enters as the signed Q7.8 value 256 *v*. One lerp of
signed Q7.8 values *a* and *b* with fraction *t* (0 to 255) forms the exact
product *P* = 256 *a* + (*b* - *a*) *t* and rounds *P* / 256 to the nearest
integer, ties to even. The result lies between *a* and *b*, so it never
saturates.

Each feature takes seven lerps. Four lerps in x give e(dy, dz) from the corners
(0, dy, dz) and (1, dy, dz) with the x fraction. Two lerps in y give g(dz) from
e(0, dz) and e(1, dz) with the y fraction. One lerp in z gives the feature from
g(0) and g(1) with the z fraction. The x lerps are exact, because their inputs
are multiples of 256, so rounding occurs only in y and z. The result differs
from exact trilinear interpolation by at most 1 LSB. A disabled level gives
both features 0.

5.4 Beats
---------

Beat *g* (0 to 7) of a sample carries level 2\ *g* in bits [31:0] and level
2\ *g* + 1 in bits [63:32]. Each level's 32 bits are {feature 1, feature 0}.
At ``LANES`` = 2 these are the results of lane 0 and lane 1 at step *g*. In
general beat *g* takes lane 2\ *g* mod ``LANES`` and lane (2\ *g* + 1) mod
``LANES``.

6. Memories
===========

The six SRAM macros at ``LANES`` = 2 are listed in the following table. All
are the kit's single-port fakeram models, with pins on the M4 left edge in
orientation N (MY puts them on the right), and M1 to M4 blocked over them.

=====================  ===================  ==============  =====  ============================
Instance               Master               Size (um)       Count  Use
=====================  ===================  ==============  =====  ============================
Sort bank              ``fakeram_256x64``   16.72 x 42.0    2      ping-pong sample batches
Tag SRAM               ``fakeram7_256x32``  8.36 x 42.0     2      25-bit tags, one per lane
Line SRAM              ``fakeram_256x128``  16.72 x 84.0    2      corner lines, one per lane
=====================  ===================  ==============  =====  ============================

The macro area is 2 x 702.2 + 2 x 351.1 + 2 x 1,404.5 = 4,915 um\ :sup:`2`.
The SRAMs have only a typical Liberty view (218 ps clock to output, 50 ps
setup), so every figure that rests on them is an estimate. With the 10% derate
the clock to output is 240 ps, so no SRAM output feeds more than a compare, a
multiplexer or a register in its cycle. A read output is used only in the cycle
after the read, because the kit's model drives unknown data when the SRAM is
not enabled.

7. Floorplan
============

7.1 Outline
-----------

The outline was fixed at RTL freeze (run record R07, commit ``b2bdd2a``) and
is held as committed numbers in the flow settings. Its figures are given in
the following table.

=====================  ==================================================
Figure                 Value
=====================  ==================================================
Die                    276.048 x 140.400 um (38,757.1 um\ :sup:`2`)
Core                   271.728 x 136.080 um (36,976.7 um\ :sup:`2`)
Core margin            2.16 um on each side
Starting utilization   54.2% with taps (run record R07)
=====================  ==================================================

The numbers were derived once, from the synthesis of the frozen RTL at
``LANES`` = 2 (108,665 cells and 16,702 flops). The core area is the
synthesized cell area, with each flop counted at the size of the scan flop
that replaces it, plus the 4,915 um\ :sup:`2` of macros, divided by 0.54.
At an aspect ratio of 2:1 the width is the square root of twice that area,
rounded to a multiple of 0.432 um, and the height is the area divided by the
width, rounded to a multiple of 2.16 um, so that a macro flush with any edge
sits on the site grid and keeps its M4 pins on track. This gave a core of
629 x 0.432 = 271.728 um by 63 x 2.16 = 136.080 um, and the die adds the
2.16 um margin on each side.

The floorplan check fails when the die or the core differs from these
figures, and sign-off holds the die area between 38,757.0 and
38,757.3 um\ :sup:`2`. A later synthesis therefore changes the utilization,
not the outline.

The plan expected about 14,000 flops and 9,300 um\ :sup:`2` of cells, which
at 54% and 2:1 gives a core near 230 x 115 um. The first synthesis (run
record R02) gave 16,674 flops, 440 integrated clock gates and
14,898 um\ :sup:`2` of standard cells after placement. Flat synthesis keeps
hierarchical names on registers only, so the flops per unit are recorded in
the following table and the cell area for the block alone. The binner's lists
are 5,760 flops because the tail pointers are shared by both banks. The table
is that of the first synthesis. The pointer-write change after freeze (design
review row SP-17) adds 18 flops to the binner.

============================  ======  ===============================================
Unit                          Flops   Content
============================  ======  ===============================================
``hge_binner``                5,948   lists, skid, batch control, release
``hge_issue``                 106     step sequencer, credits
``hge_scale`` x 2             496     coordinates, partial products
``hge_tag_check`` x 2         1,486   valid bits, tag write buffer, compare
``hge_lookup_queue`` x 2      1,436   queue, miss FIFO
``hge_refill`` x 2            2,220   index generation, fill slots
``hge_line_read`` x 2         400     line register, credits
``hge_interp`` x 2            1,474   lerp stages
``hge_axi_read``              148     AR skid, R register
``hge_out``                   1,523   result FIFOs, output skid
``hge_regs``                  1,252   configuration, miss counters
``hge_cfg_bridge``            165     handshake crossing
Other                         20      reset, gate enables
Total                         16,674  14,898 um\ :sup:`2` of standard cells
============================  ======  ===============================================

7.2 Columns
-----------

The floorplan follows the west-to-east data flow in columns, listed in the
following table.

=========================  ====================================================================
Column from west           Content
=========================  ====================================================================
West edge                  Sort banks flush with the west edge in the north-west and south-west
                           corners, pins facing east. ``smp_`` pins and input registers in the
                           52 um gap between them.
Binner                     Lists, batch control, release and issue.
Lane front ends            Lane 0 in the north half, lane 1 in the south half (scale, tag check,
                           refill). Tag SRAMs flush north (lane 0) and south (lane 1), pins
                           facing west. AXI AR logic under the north edge. Register file and
                           bridge above the ``cfg_`` pins on the south edge.
Line SRAM of lane 1        Flush south, pins facing east. Lane 0 traffic passes through the
                           52 um above it, and lane 1 traffic crosses it on M5 to M7.
Back-end channel           45 um wide. Both lanes' queues, fill slots, line reads and
                           interpolators, with AXI R data arriving from the ``axi_`` pins above.
Line SRAM of lane 0        Flush north, pins facing west into the channel. Lane results pass
                           through the 52 um below it.
East edge                  Output FIFOs, beat assembly and skid, ``ftr_`` pins.
=========================  ====================================================================

Both line SRAMs face one channel, which keeps each SRAM-to-lerp path short and
the wide R data near both fill slots. The channel holds about 2,270
um\ :sup:`2` of cells. At 50% density that needs 4,540 um\ :sup:`2`, or
39.5 um over the full core height, and 45 um leaves room for the clock tree and
hold repair. The line SRAM is 84 um tall, more than half the core height, so
the lanes cannot be stacked as north and south bands that each own a line SRAM.

Every macro stands flush with a core edge or abuts another macro. Every gap
between a macro and anything else is either zero or at least 14 um, so every
row reaches a tap (the ASAP7 rule is one tap within 30 um). Stacked sort banks
therefore need a core at least 42 + 14 + 42 = 98 um high. A smaller core, as at
``LANES`` = 1, abuts the sort banks and puts a hard placement blockage on any
strip under 14 um. The floorplan script finds macros and ports by query and
derives every position from the core size.

The pins follow the edges of the statement of work: ``smp_`` on the west,
``ftr_`` on the east, ``axi_`` on the north, and ``cfg_``, ``scan_``, clocks
and resets on the south. Signals use M1 to M7.

8. Power, clock and scan
========================

8.1 Supply grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps at the chip grid's pitch, which are the block's supply pins. The macros
are joined by M5 straps over their M4 pins. The static IR drop is at most 2%
per rail, with each line SRAM taken as 1.2 mW and each other SRAM as 0.6 mW
(4.8 mW of macros in all). This 2% is the block's share, and the chip grid's
own drop above M8 is counted at the chip level.

8.2 Clock tree and gating
-------------------------

``clk`` enters at the middle of the south edge. The tree is built on the two
clock roots alone, with clock wires estimated on M5, BUFx24 buffers in the
trunk and BUFx12f leaf buffers, and each leaf buffer takes up to 12 gate
clock pins within 40 um. No balancing dummies hang on the tree, since every
trunk load runs in every idle cycle. Below the tree
every register is reached through exactly one clock gate, which drives its
registers without buffers. The gates are formed in two steps before the tree
is built.

1. Each fine gate is clocked from its coarse gate's own clock, and its enable
   becomes the AND of the coarse and fine enables. Both latches of the RTL's
   nested pair sample in the same low phase, so the merged gate passes
   exactly the same clock pulses, in scan shift too, since every gate's test
   enable is ``scan_en``.
2. Each gate is cloned once per cluster of at most 32 of its registers within
   32 um of width plus height, and each clone is placed at its cluster. A
   clone with more than 20 registers is an ICGx8DC, one with more than 8 an
   ICGx4, a smaller one an ICGx2. Each SRAM clock pin gets a clone of its own
   (ICGx8DC, for the pin's 25 fF).
3. The gates' test enables are taken off the register scan enable network and
   given a tree of their own from the ``scan_en`` port buffer: one BUFx4 per
   cluster of at most 16 gates within 30 um, and one BUFx12f per cluster of
   at most 16 of those within 100 um. Release 1.4 then joins both
   networks into one tree (section 9.2).

A gate therefore leads its registers by its own delay, 20 to 60 ps at SS,
instead of by a subtree, and the balancing delay lies in the trunk ahead of
the gates. The insertion delay follows from the die. The farthest gate lies
about 138 um east or west and 136 um north of the entry, and the H-tree that
reaches about 120 leaf clusters of gates needs six buffer levels, about 40 ps
each at SS with their M5 wire, so about 250 ps. The entry adds about 70 ps
(the port's BUFx2 drive into the root buffer) and the gate 20 to 60 ps. The
targets are given in the following table, with the trees of run records R11
and R13 (placement estimate, scene slow).

=====================================================  ==============  ===============  ===============
Figure at SS                                           Target          R11 tree         R13 tree
=====================================================  ==============  ===============  ===============
Insertion delay to registers                           at most 480 ps  360 to 474 ps    356 to 456 ps
Registers within 60 ps of each other                   at least 90%    94% (380 to      95.8%
                                                                       440 ps)
Skew over all registers of ``clk``                     at most 120 ps  114 ps           101 ps
Gate clocked ahead of its enable's launching flops     at most 110 ps  106 ps           111 ps, missed
=====================================================  ==============  ===============  ===============

In R13 the largest lead, 110.7 ps, is at an ICGx4 clone of 17 registers,
whose enable keeps 37.8 ps of setup slack (design review row SP-24). The
routed and extracted tree of R14, the same tree, meets every target: its
registers lie at 302.8 to 372.3 ps at SS, sign-off's skew is 63.4 ps, and
the largest lead is 72.3 ps at that same gate (routed clock report).

The first routed pass (R09) had 490 to 610 ps of insertion, with up to nine
balancing buffers between a gate and its registers, and gates clocked up to
385 ps ahead of their enables' launching flops. The tree is measured per
corner by ``make clock-report``, which lists each gate's arrival against its
enable's launching flops and each SRAM's against its registers.

After the tree each SRAM clock is taken from further up the trunk, one buffer
at a time, while hold at its inputs is under 10 ps and its input setup keeps
60 ps, so that hold at the SRAM inputs is met by the tree where setup allows.
``cfg_clk`` has its own small tree. Each scan chain then keeps its ends and
orders its flops by clock arrival in 10 ps steps, latest first, so that a
shift hop stays on one cluster or steps to an earlier clock.

After the routed ECO a flavour step takes each endpoint still below the
ECO's 10 ps setup margin at SS. Its capture flop is tried in SLVT, which
needs less setup time, and its clock gate in RVT, which clocks the gate's
registers later. The flavours share footprint and pins, so the routed wires
stand, and a swap is kept only where the worst setup slack rises and hold
stays at its margin. In run R14 the step put three flops in SLVT and one
ICGx4 clone of 19 registers in RVT, which lifted the last endpoint, a miss
counter's carry chain captured 70 ps early, from -1.8 to +10.1 ps on the
ECO's extraction. That clone's delay was 60.3 ps at SS, 0.3 ps over the
range above, and its two incoming scan hops now step to a later clock
(design review rows SP-25 to SP-28). Release 1.3 (run R17) brings it to
59.6 ps by putting the trunk buffer on its clock pin in SLVT.

In the RTL, clock gating has two levels. A coarse gate heads each unit branch (binner fill,
binner release with issue, each lane's front end and back end, output, and
registers), enabled by a registered busy signal, wake signal or reset in
progress. Fine gates below it hold each register group by its valid bit or
write enable, and are inferred from load enables in synthesis. Only the input
skid, the synchronizers, the reset distribution, the batch timer, the coarse
gate enable registers and the R input register run ungated. These were planned
at about 260 flops, under 2% of the block, against the 15% that the
statement of work allows ungated; the placed database of run record R07 has
55 flops outside every gate (16,647 of 16,702 gated, 99.7%, measured by
``scripts/shares.tcl``). The issue and lane gates open when a batch closes, so no cycle
is added after the sort-buffer read. Every integrated clock gate (``ICGx*``)
has ``scan_en`` as its test enable.

8.3 Power budget
----------------

The statement of work bounds standard-cell power at idle (inputs quiet, caches
warm) to 15% and at quarter load (one sample per 32 cycles) to 40% of full
load. At quarter load with the default batch timeout, a batch fills to 256
samples over 8,192 cycles and is then released at full rate in 2,048 cycles,
so the lanes run about 25% of the time. The budget per group is given in the
following table, as a share of each group's own full-load power, and the sums
meet both bounds. A gated branch that runs 25% of the time at full power and
idles otherwise reaches 25% + 0.75 x 10% = 32.5%, inside its 35%. The block
figures measured so far come from the bench's runs on the placed netlist of
run record R07 with estimated wires and ideal clocks, so they leave out the
clock tree, and gave 1.5% and 30.1%. The routed final netlist of run R11,
whose tree runs ungated up to every gate clone, gave 19.87% at idle, over
the bound, and 38.84% at quarter load (design review row SP-19). With
clones per cluster of up to 32 registers, BUFx12f leaves and no dummies,
release 1.0 (run R13) gives 13.55% and 33.96%, and release 1.1 (run R14)
13.55% and 33.95%.

The per-group figures come from the bench's runs on the routed final
netlist with extracted parasitics at TT (``scripts/power_breakdown.sh``),
for release 1.2 (run R15) and release 1.3 (runs R16 and R17), idle then
quarter load. A unit holds its gate clones, its gated registers and the
logic that feeds them, and the trunk is every buffer from a clock port to
the gates. The budget and the measured shares are given in the following
table.

=======================================  ===========  ============  =================  =================  =================
Group                                    Idle         Quarter load  R15                R16                R17
=======================================  ===========  ============  =================  =================  =================
Binner                                   10%          35%           8.1%, 20.0%        7.6%, 19.4%        7.6%, 19.4%
Issue                                    10%          35%           3.4%, 28.0%        3.1%, 27.8%        3.1%, 27.8%
Lane 0                                   10%          35%           2.2%, 27.2%        2.0%, 27.1%        2.0%, 27.1%
Lane 1                                   10%          35%           1.8%, 26.8%        1.5%, 26.7%        1.5%, 26.7%
Output                                   10%          35%           9.9%, 32.9%        10.0%, 33.0%       9.9%, 32.9%
Register file                            10%          35%           2.2%, 27.3%        1.9%, 27.0%        1.9%, 27.0%
AXI read (ungated R input register)      10%          35%           98.6%, 99.1%       98.6%, 99.1%       98.6%, 99.1%
Ungated flops                            3% of block  3% of block   0.15%, 0.16%       0.15%, 0.16%       0.15%, 0.16%
Clock trunk up to the gates              2% of block  2% of block   10.12%, 10.12%     10.51%, 10.51%     10.42%, 10.42%
Block                                    15%          40%           13.55%, 33.96%     13.69%, 34.07%     13.59%, 34.00%
=======================================  ===========  ============  =================  =================  =================

The clock trunk runs in every cycle and takes 4.26 to 4.31 mW, five times its
share of the budget, while every gated unit but the AXI read unit stays
inside its own. The AXI read unit, 0.17 mW, holds the R input register,
which runs ungated, so its idle share is near its full load. The block
meets both bounds, since the units idle far below their 10%.

LVT is the primary threshold flavour. SLVT is used on critical paths only and
stays under 32% of cells, and RVT may replace LVT where slack allows. After
the routed ECO a capture flop may be SLVT and its clock gate RVT, as a
closing measure (section 8.2).

8.4 Scan
--------

The block has full scan with 16 core chains on ``clk`` of 1,039 or 1,040
flops and one configuration chain of 89 flops on ``cfg_clk`` (R11). Scan
flops are swapped in by a database script after floorplan and stitched after
global placement, each scan input through a port buffer at its pin. ASAP7
scan flops have only a QN output, so each flop inverts the shifted bit,
and a chain of *n* flops delivers its input inverted when *n* is odd. No chain
ends on the first stage of a synchronizer. ``scan_out`` is driven 0 in the RTL,
and ``scan_in`` is unused there.

8.5 Engineering change of release 1.2
-------------------------------------

Release 1.2 holds ``LEVEL_RES`` to 1 to 1,024 on write (interface
specification, section 6.3). It is built as an ECO on release 1.1's final
database, whose RTL and scripts stay unchanged, so that the release 1.1
build is repeated exactly. The change is a patch to a copy of the RTL, the
bench and the reference model. The copy is synthesized with release 1.1's
script and settings.

The registers whose next state changes are the 176 ``LEVEL_RES`` bits.
Their fan-in cones are carried from the patched netlist into the routed
database down to registers and ports. Gate and net names differ between the
two syntheses, so each net of both netlists is known by a structural
signature, its cell type and the signatures of its inputs, with buffers
transparent. A gate of the patched cone is copied unless the released
netlist has a net with its signature whose gate still stands in the routed
database with the same function, in which case that net is used. An input
whose signal the database carries through a buffer tree takes the copy whose
driver is nearest. The released gates that then drive nothing are removed.

The new cells are placed at the weighted centre of their neighbours and
legalized with every other cell locked, and only the nets whose pins
changed, with those of the cells beside new cells, are routed again. Setup,
hold and slew repair then run in two rounds on extracted parasitics, with
release 1.1's margins, and the final stage writes the GDS. Sign-off of
release 1.2 compares the result with release 1.1's database: pins, pin
order, outline, clock tree and placement must be unchanged except for the
removed cells, which are listed.

8.6 Power recovery of release 1.3
----------------------------------

Release 1.3 recovers standard-cell power from release 1.2's final database
in scripted stages, with the RTL, the bench and release 1.2's patch
unchanged. A threshold flavour stage puts LVT and SLVT cells in RVT, and
SLVT cells that RVT cannot take in LVT, in batches from the largest slack
down. A size stage tries each logic cell and buffer one allowed size down.
A clock stage removes the two reset delay buffers ahead of the reset
synchronizer, brings gates outside 20 to 60 ps back into that range where
it can, and tries ICGx8DC clones as ICGx4, gate clones in RVT and trunk
buffers in RVT and one size down, one level of the trunk at a time.
After the repair round a touch-up stage puts the cells on the worst
paths of endpoints below 10 ps one flavour faster, and brings a gate
still outside 20 to 60 ps back into the range by its flavour, by the
flavour of the trunk buffer on its clock pin, or by its size. The
SRAMs and their clock gates are left as they are, and so are the
synchronizer stages, whose resolution time the kit does not give.

Each change is kept only where no setup endpoint falls below the lower of
its slack before and the recovery margin of 15 ps, and no hold endpoint
below the lower of its slack before and the hold margin of 5 ps, at SS and
FF on the stage's own extraction. Pins near the 320 ps slew limit may not
rise, gates may not leave 20 to 60 ps, register clock pins may not pass
the larger of their slew before and 60 ps, and trunk changes may not widen
the spread of register clock arrivals. A change of size keeps the cell's
place, and only its nets and those of its neighbours are routed again.
One repair round with release 1.2's margins, the touch-up and the final
stage follow. Sign-off compares the result with release 1.2's database.

9. Timing budgets
=================

9.1 Clocks and derates
----------------------

Setup uncertainty is 27 ps on ``clk`` and 120 ps on ``cfg_clk``, and hold
uncertainty is 8 ps on both. Setup is checked at SS, 0.63 V, 100 C and hold at
SS and FF, with extracted parasitics. The on-chip variation derate is 5% early
and late on cells and nets, and 10% on the SRAMs, whose Liberty is
typical-only.

9.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers. Every
port is registered at the boundary, so no path runs from an input to an output.
Ports are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 4 fF. The block's
share is the period less the external delay and the setup uncertainty, as
derived in the following table.

==========================  ========  ===========  ================  ==============
Ports                       Clock     Period (ps)  External (ps)     Block (ps)
==========================  ========  ===========  ================  ==============
``smp_*``                   clk       889          355               507
``ftr_*``                   clk       889          400               462
``axi_*``                   clk       889          490               372
``cfg_*``                   cfg_clk   4,000        2,000             1,880
``scan_*``, chains 0-15     clk       889          267 (30%)         595
``scan_*``, chain 16        cfg_clk   4,000        1,200 (30%)       2,680
Every port in ``shift``     either    10,000       3,000 (30%)       6,973 or 6,880
==========================  ========  ===========  ================  ==============

``scan_en`` reaches every clock gate's test enable, and its tree must fit the
595 ps of a ``clk`` scan port in mode ``func``. Sign-off holds ``scan_en``
constant in both modes, so ``make scan-enable`` times the tree, with the
functional constraints and ``scan_en`` free, at SS and at FF.

In release 1.4 a step after the clock tree stage rebuilds the whole network,
register and gate enables alike, as one balanced tree below the port buffer:
a BUFx6f leaf for about 32 pins, then BUFx12f levels of 16 and 6 leaves,
five levels in all, with the leaves at most 25 um from their pins. The
93 enables of the ``cfg_clk`` domain then move to a branch of their own,
two BUFx12f from the port buffer along the south edge, since the
functional constraints bound every path from ``clk`` into ``cfg_clk`` to
one ``clk`` period and ``scan_en`` is an input on ``clk``. Releases 2.0
to 2.2 keep the string of repair buffers that placement left on the
register enables, which misses the 533 ps budget of section 11.1
(2,041.3 ps at SS in releases 2.1 and 2.2, run records R25 and R27).
Releases 1.1 to 1.3 keep the same kind of string; it was not measured
against the budget, since their databases were not built again on this
machine. The port registers stand within 30 ps of the mean clock
arrival.

9.3 Internal paths
------------------

The tightest internal paths are budgeted against the 862 ps that remain of the
period after uncertainty. A tag SRAM read leaves 862 - 240 = 622 ps for the
multiplexer with the tag buffer's entry, the 25-bit compare and the register
setup. The buffer's own compare runs in parallel with the SRAM read. A line
read leaves the same 622 ps for the line data register. Paths into an SRAM
must arrive 55 ps before its clock, which is the 50 ps setup with the 10%
derate, and must hold 55 ps after it, while a register's clock to output
is about 25 ps at FF.

Each SRAM is clocked through a gate clone of its own, which the tree
balances with the registers' gates (section 8.2), so an SRAM input path has
862 - 55 = 807 ps and holds only by its own delay. Where an input path has
60 ps to spare, the SRAM clock is taken from further up the trunk, which
moves that spare to hold and adds it to the read paths. In run R11 the sort
banks moved one and two buffers up, and input hold at the tree rose from
8.4 to 19.0 ps and from 2.7 to 46.3 ps. The lane SRAMs stayed, since their
write data came within 60 ps of setup (line SRAMs -28.8 and -28.6 ps at the
tree, before repair), so hold at their inputs is met by delay cells placed
before global routing. Each lerp stage
holds either the 17-bit difference with the 8-bit product or the sum with the
rounding, and no stall enable reaches it.

9.4 Crossings
-------------

The only crossings are the two resets and the register bridge. The resets
enter two-flop synchronizers. The bridge's address, write data and direction
are held in ``cfg_clk`` registers while the internal request is high and are
sampled in ``clk`` only after the synchronized request. The read data are held
in a ``clk`` register while the acknowledge is high and are captured into a
``cfg_clk`` register only after the synchronized acknowledge, so that
``cfg_rdata`` and ``cfg_ack`` leave from ``cfg_clk`` registers. Each crossing
path is bounded by a maximum delay of one ``clk`` period (889 ps), which is
shorter than the two-edge synchronizer latency that precedes the sampling.

10. Verification plan
=====================

10.1 Reference model
--------------------

The module ``hge_model`` is the bit-exact reference. It models the
configuration, batches as cut by the caller (at 256 samples or where a timeout
closed them), the release order, scale, indices, addresses with wrap, the table
as a function of the byte address, errored corners as 0, the seven lerps and
the beat packing, and the miss counters of runs without error responses. It
writes the golden vectors in the test cases folder and checks its own
hand-worked cases, among them rounding ties in both directions and negative
values.

10.2 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
interface specification, independently of the RTL. It checks
every beat against the model and every port against its protocol. Its runs
are given in the following table.

======================  ======================================================================
Run                     Content
======================  ======================================================================
``test=workload``       Full load at one sample per 8 cycles with warm caches. Prints
                        ``FIGURE hit_cycles_per_sample`` over its hit-only window and gives
                        the activity for power.
``test=quarter``        One sample per 32 cycles, for the quarter-load power ratio.
``test=idle``           Inputs quiet with warm caches, for the idle power ratio.
``test=latency``        Lone samples in timed-out batches. Prints
                        ``FIGURE hit_latency_cycles``.
``test=misses``         Dense misses after an invalidate, misses on every level of
                        consecutive samples, two cells of one line index alternating, random
                        AXI latency and response order, and a line looked up with another tag
                        while its tag write is still in the buffer.
``test=errors``         SLVERR and DECERR responses on fixed addresses, stray R beats. From
                        releases 1.4 and 2.2, beats for reads held on AR (Section 13.2).
``test=backpressure``   Random ``ftr_ready`` and ``axi_arready``.
``test=bursts``         Bursty input with pauses longer than the batch timeout, measuring the
                        sample rate.
``test=extremes``       Resolutions 1, 63, 64 and 1,024, coordinates 0 and 0xFFFF, table
                        bases that wrap and odd bases. From release 1.2, ten ``LEVEL_RES``
                        writes from 0 to 0xFFFF_FFFF read back against the held values, and
                        samples on five levels written out of range.
``test=registers``      Every register, counter write against increment, ``ENABLE`` cleared
                        in mid-traffic and ``IDLE`` polled, accesses in the first cycle after
                        each reset.
``test=resets``         Each reset alone and both together, at the minimum length, in
                        mid-traffic and in each cycle of a register transfer, a stray R beat
                        after reset.
======================  ======================================================================

The main testbench is frozen. A second testbench, ``hge_edge_tb``, drives
the ports directly for two cases that need exact edges. Every level stays
disabled, so no read leaves and each sample gives eight zero beats. Its
runs are given in the following table.

==========================  ==================================================================
Run                         Content
==========================  ==================================================================
``test=stray_waiting``      A sample waits in the binner (``BATCH_TIMEOUT`` 3,000) when a
                            stray R beat arrives. The lanes are idle and ``STATUS.IDLE`` is
                            already 0, so only the response event opens the register unit's
                            clock. ``STATUS`` must show the stray flag (``AXI_ERROR``, or
                            ``AXI_STRAY`` from release 2.1) until a write of 1 clears it,
                            and disabling then releases the sample.
``test=reset_sort_read``    A lone sample (``BATCH_TIMEOUT`` 20) leaves undisturbed. Then the
                            core reset falls at each edge from eight before to two after a
                            lone sample's sort read, and no beat may leave after the reset.
==========================  ==================================================================

Sign-off runs the second testbench in its coverage and mutants checks,
but not at a release run. Its faults check plants two faults in the RTL
(``tests/faults``), and each must make one of these runs fail: the
response event taken out of the register clock's enable, and the sort
read's valid bit left without its reset. The main testbench passes all
twelve runs on release 1.2's copy with either fault.

10.3 Surviving mutants
----------------------

In the whole sign-off run of R09, with sign-off's default draw, the bench
catches 27 of 30 mutants over all modules and 18 of 20 in control logic. Each survivor changes only
what the specification leaves open, or acts only on an input that it
excludes, as the following table says.

=========================================  ==============================================
Mutant                                     Why no specified check sees it
=========================================  ==============================================
``u_cfg_bridge.access_pending`` stuck at   ``cfg_ack`` rises one ``cfg_clk`` edge sooner;
1 in the register clock enable             the interface leaves the edge counts open
``u_issue.first_step`` stuck at 0          At two lanes the next sample never reaches the
                                           broadcast before the spacing rule is met, so
                                           the rule never holds a broadcast back
Release clock enable stuck at 1, and       A batch may close one cycle earlier when
``u_issue.idle`` stuck at 0 in its enable  ``ENABLE`` falls in mid-traffic; which batch
                                           the last sample joins is left open
``u_reset.reset_stage`` stuck at 0 in      Needs an ``rst_n`` pulse of one cycle, shorter
the AXI port reset                         than the 32-cycle minimum
Release 2.0: a bit of the refill's Booth   The register loads in ``CONFIG`` and is read
digit register ``cell_y_digits``           only in ``PRODUCT``, two edges later. The
inverted                                   inverted output also feeds the register's hold
                                           path, so the bit flips back on the one edge in
                                           between and the reader sees the loaded value
=========================================  ==============================================

Release 2.0's draw in run R18 catches 26 of 30 mutants and 18 of 20 in
control logic. Its survivors are the first three rows and the digit
register over all modules, and the third and fourth rows in control
logic. The surviving mutant inverts bit 11 of ``cell_y_digits``, the sign
of Booth digit 3, at the register's output. ``make refill-digit-proof``
(``tests/refill_digit_proof.sh``), run in CI, proves it equivalent. It
builds the mutant from the released RTL by an exact patch, compares a
copy of the refill module with the mutation against the unmutated one
(ports and every other register, each cycle, with inputs and reset free
and both copies from zero), and proves the miter unbounded by PDR in
about 30 s. A control mutant one token away, whose hold path reads the
stored bit, must fail the same proof with a counterexample, and it does
so at step 5. The proof covers that one bit. The same argument for the
other bits of ``cell_y_digits`` and ``cell_z_digits`` is not proved, and
the proof starts both copies from zero, not from a random power-up
state.

10.4 Sign-off
-------------

Sign-off is the installed ``signoff`` command on the level ``hge`` in both
modes at SS and FF. It covers the bench on RTL and netlists, coverage and
mutants, equivalence, crossings, timing with extracted parasitics, port budgets,
electrical limits, placement, routing, the grid, static IR drop, DRC and LVS.
The project's own scripts measure the starting utilization, the SLVT share,
the gated share of flops, the idle and quarter-load power ratios, the scan
shift through every chain, the ``scan_en`` tree against its budget of
section 9.2, and a four-state reset simulation in which no control output is
unknown after reset. Figures that rest on the
typical-only SRAM views are marked as estimates in the run records.

11. Speed grade, release 2.0
============================

11.1 Clocks and budgets
-----------------------

Release 2.0 runs ``clk`` at 800 ps (1.25 GHz) at SS, 0.63 V, 100 C, with
hold checked at SS and FF in both modes. ``cfg_clk`` stays at 4 ns, the
shift mode at 10 ns, and the uncertainties, derates and port delays in
ns are those of section 9. The functional constraints take the period
from ``HGE_CLK_PERIOD`` (``constraints/hge_fast_func.sdc``), which the
flow and the sign-off configuration ``signoff/hge_fast.toml`` set to 800.
The block's share of each port path follows in the following table.

==========================  ========  ===========  ================  ==============
Ports                       Clock     Period (ps)  External (ps)     Block (ps)
==========================  ========  ===========  ================  ==============
``smp_*``                   clk       800          355               418
``ftr_*``                   clk       800          400               373
``axi_*``                   clk       800          490               283
``cfg_*``                   cfg_clk   4,000        2,000             1,880
``scan_*``, chains 0-15     clk       800          240 (30%)         533
==========================  ========  ===========  ================  ==============

The register bridge's crossings are bounded by one ``clk`` period, now
800 ps, which the two-edge synchronizers still precede. A ``cfg_clk``
period holds five ``clk`` periods. The bridge's acknowledge and
``core_ready`` take up to 12.8 ns to reach the ``cfg_clk`` side, which is
16 ``clk`` cycles, so the derivation of section 2.3 sums to 23 cycles and
the 32-cycle minimum of ``rst_n`` leaves 9 cycles for the AXI port. The
8-cycle minimum of ``cfg_rst_n`` stands.

11.2 Logic
----------

The function, the throughput of one sample per 8 cycles and the hit
latency of 15 cycles are those of release 1.2. The speed grade's RTL is
release 1.2's with one patch (``fast/speed_grade.patch``). Each miss
counter is held as two 16-bit halves and a flag that marks the low half
all ones, so the high half steps in the cycle of the low half's wrap, no
carry is ever pending and every read and counter write is exact as in
section 6 of the interface specification. The lookup queue keeps its
oldest entry in a head register and its non-empty state in a stored
flag, the binner selects a bank's list entry before the bank, and the
refill address is a 19-bit sum with its upper 13 bits selected between
the base and its increment. The multipliers take Booth digits of their
multiplier operand encoded and registered a stage earlier, and the y, z
and scale products and the refill terms are registered as two partial
sums that the next stage adds with its base. Run record R18 gives each
change with its reason.

Registers that load on a port handshake in the cycle of the handshake
(the output register and skid of ``ftr_*``, the AXI request register
and skid, the binner's head and spare sample registers and the batch
timer) keep their enable as a multiplexer. A clock gate's clock arrives
about 100 ps ahead of its registers', and its enable setup is 57 to
101 ps, so those port paths missed their budget by 40 to 65 ps through a
gate.

11.3 Power budget
-----------------

Standard-cell power at full load is bounded by release 1.2's energy per
sample, 42.605 mW x 1.25 / 1.125 = 47.3 mW at TT with the bench's
workload at 800 ps. The idle and quarter-load bounds of 15% and 40%,
the SLVT share of at most 32% and the gated share of at least 85% of
section 8.3 stand. LVT is the primary flavour. SLVT is left to repair on
critical paths, and a flavour stage after the routed ECO puts cells in
RVT, and SLVT cells in LVT, where every endpoint keeps 15 ps of setup
and 5 ps of hold at both corners.

11.4 Floorplan and clock tree
-----------------------------

The outline, pin edges, macro columns and power grid are those of
section 7, and the clock tree and gate clones are built as in section
8.2. At 800 ps the SRAMs' read data keep more than 90 ps at the tree,
the lanes' interpolators lie within 35 um of their line SRAMs, the
output FIFOs sit at the east edge next to the ``ftr_*`` pins, and the
AXI read unit lies under the middle of the north edge, so no macro
moved. Four steps of release 2.0 serve its port paths and clock
arrivals.

- After global placement, the buffer of each core clock input stands at
  its pin, so that it drives the wire to its loads, and ``ftr_ready``
  trades pins with ``ftr_data[36]``: ``ftr_ready`` enters the east edge at
  y 60.588 um, level with the output registers that it selects
  (``fast/port_buffers.tcl``).
- After the tree, a register that captures a core clock input path below
  10 ps and leads the mean clock arrival of all registers by more than
  5 ps at SS is clocked one buffer later, where every path that it
  launches keeps 45 ps of setup and its data pin 25 ps of hold. An input
  budget counts from the reference register's late arrival and the
  capture from the register's own early one, so a register's lead comes
  off its input paths' setup (the AXI request registers).
- Then each register on a core clock port path that leads the
  mean clock arrival of all registers by more than 20 ps at SS is put
  behind a buffer at its leaf, and a gate clone or leaf buffer whose
  registers are all port registers lagging the mean by more than 20 ps
  is clocked one tree buffer earlier. Sign-off allows 40 ps, 5% of the
  period.
- Then a register that captures a path below -25 ps is clocked one
  buffer later, where every path that it launches keeps 45 ps of setup
  and its data pin 35 ps of hold. This is useful skew, and sign-off
  judges hold at FF in both modes.

Each of these buffers drives at most 12 clock pins, is ``dont_touch`` so
that the flavour stages keep it in LVT, and stands below a gate clone or
a leaf buffer, so the gate clone delays of section 8.2 are measured to
the buffer's input (``fast/post_cts.tcl``). The constraints are read
again before the input capture step and after the steps, so that the
port budgets' reference register is one of the current tree's. Run
records R19 and R20 give the steps' effect.

The routed ECO of release 2.0 (``fast/eco.tcl``) runs release 1.x's two
rounds with three changes: setup repair keeps every net (sizing,
flavours and pin swaps, no new buffer or clone), since the repair session
counts no wire on a net that it makes; a net whose loads see more than
300 ps of slew is split into groups of at most 24 loads, each behind a
buffer at its centre, since ``repair_design`` judges a net at its driver;
and the constraints are read again on the routed parasitics, as sign-off
reads them.

11.5 Spare cells
----------------

Spare cells for metal-only changes are placed after global placement
(``fast/spare_cells.tcl``) in clusters of 12 on a regular grid over the
standard-cell area, clear of the SRAMs and the core edge. A cluster
holds the cells that the likely changes need, as given in the following
table; a 2:1 multiplexer is built from the AOI22 and the two inverters,
since the library has no MUX2 cell.

=========================  ===========  =============================================
Cell                       Per cluster  Use
=========================  ===========  =============================================
``TIELOx1_ASAP7_75t_L``    1            ties every input of the cluster low
``INVx2_ASAP7_75t_L``      2            inversion, multiplexer select and output
``BUFx2_ASAP7_75t_L``      1            delay and fanout
``NAND2x1_ASAP7_75t_L``    1            logic
``NOR2x1_ASAP7_75t_L``     1            logic
``AOI21x1_ASAP7_75t_L``    1            logic
``OAI21x1_ASAP7_75t_L``    1            logic
``AOI22x1_ASAP7_75t_L``    1            logic, multiplexer
``XOR2x1_ASAP7_75t_L``     1            parity and compare
``XNOR2x1_ASAP7_75t_L``    1            parity and compare
``SDFHx1_ASAP7_75t_L``     1            a register
=========================  ===========  =============================================

The grid is 14 by 7 points at a pitch of about 19.4 um, of which 18 lie
on an SRAM or the edge, so 80 clusters and 960 cells are placed, 1.0% of
the standard cells at global placement. Every input of a spare,
the flop's clock, scan enable and scan input included, is on its
cluster's tie-low cell, and every output is open. The combinational
spares and the tie cells are ``dont_touch``, so repair and the tree
builder leave them. The flops are not, since the tree builder stops on a
``dont_touch`` flop, but with their clock tied low they are no clock
sinks. No chain reaches a spare flop, whose scan input is tied, so the
scan checks count them apart. Equivalence compares the synthesized
netlist with the final one, in which the spares have no load. They add
leakage only. Their names are ``spare_NNN_CELL``, and their table
(``doc/spare_cells.rst``) is generated from the final database by
``fast/spare_table.py``. A metal-only change clears ``dont_touch`` on
the spare that it uses before connecting it.

12. Metal-only change, release 2.1
==================================

12.1 Change
-----------

Release 2.1 adds ``STATUS.AXI_STRAY`` (interface specification, section
6.4) to release 2.0 as a metal-only change. The RTL change is one patch
on release 2.0's copy (``meco/axi_stray_rtl.patch``). The AXI read unit
registers a second event beside its response event, set by a beat whose
ID is not outstanding, and the register unit keeps ``AXI_ERROR`` for the
response events that are not stray and a new sticky bit for the stray
ones. A read of ``STATUS`` returns the bit in position 2. The register
unit's clock gate opens on every response event of release 2.0, and
every stray beat is one of them, so the gate is open at the edge that
samples the new event and needs no change.

The layout is release 2.0's final database with the change wired by
hand onto its spare cells (section 11.5) by ``meco/spare_eco.tcl``. No
cell is added, removed, moved, resized or changed in flavour. The fill,
the grid, M6 to M9 and the vias above M5 are release 2.0's.

12.2 Mapping
------------

Each gate of the change is taken from the free spares of the cluster
nearest the release 2.0 cell that it joins, as given in the following
table. The two gates on release 2.0's read path, which kept 42.7 ps at
SS, are taken first, so that they lie beside the read buffer, and that
path enters its NAND2 on the faster input. The flops have only an inverted output, so the new events are
stored in true polarity and read through ``QN``.

=====================  =========  ==============================================  ===========================
Function               Spare      Inputs                                          Cluster beside
=====================  =========  ==============================================  ===========================
stray blocked          NAND2      not outstanding, not reset                      response event's gate
stray next             NOR2       beat valid (inverted), stray blocked            response event's gate
stray event            SDFHx1     stray next; clock ``clk`` leaf                  response event's gate
stray, far end         BUFx2      stray event (inverted)                          response event's gate
error kept             NOR2       ``axi_error`` (inverted), its clear             ``axi_error``
error next             OAI21,     stray (inverted), error kept, release 2.0's     ``axi_error``
                       INV        next state
status word            NAND2      word decode, low and high halves                ``axi_error``
write of bit 2         NAND2      write, write data bit 2                         ``axi_error``
sticky hold            INV,       sticky (inverted), status word, write of bit 2  ``axi_error``
                       OAI21
sticky next            AOI21      stray (inverted), sticky hold, reset            ``axi_error``
sticky bit             SDFHx1     sticky next; ``axi_error``'s gated clock        ``axi_error``
new read term          INV,       status word (inverted), sticky                  ``axi_error``
                       NAND2
read of bit 2          INV,       release 2.0's read data bit 2, new read term    read data buffer of bit 2
                       NAND2      (inverted)
=====================  =========  ==============================================  ===========================

The stray flop takes the ungated ``clk`` leaf nearest the AXI read unit
whose wires stay below M6 (``clknet_leaf_71_clk``), since the response
event's own leaf (``clknet_4_3__leaf_clk_regs``) has M6 wires. The
sticky flop joins ``axi_error``'s gated clock net
(``u_gate_regs.u_icg_clone_22_clock``). The leaf of the stray flop
drives clock gates only, so its clock arrives one gate's delay ahead of
the gated flops and about 65 ps at FF ahead of the register tree of
the response event flop. The stray flop therefore enters a scan chain
between the nearest two chain neighbours that are both gated from its
own leaf, and the sticky flop follows ``axi_error`` in its chain. Each
of two chains grows by one flop, and the scan shift check takes the
lengths from the chain report that the stage writes.

12.3 Routing
------------

The stage removes the wires of every net that it touches and routes them
with the incremental global router on M2 to M5 (clock nets M4 to M5).
Every other net is then held fixed, its wire written again with the
fixed wire type and its guides cleared, and the detailed router runs on
M2 to M5, so it can neither move an untouched wire nor reach M6. The
held wires are written back as routed and compared with their start,
token by token. The stage writes the change list (spares used, tie
connections removed, nets made, pins moved, nets whose segments, vias or
patches changed and the layers where they changed) and stops on any
router violation, any changed cell, any held wire that differs, or a
chain that ends without a scan output.

12.4 Verification
-----------------

The bench of release 2.1 is release 2.0's with ``meco/axi_stray_bench.patch``
applied to its copy. The AXI responder can send an R beat at an exact
clock edge, as the answer to a held read or as a stray, with any
response, and both the bench's model and the reference model follow the
new rule. Sign-off allows twelve bench runs and release 2.0 has twelve,
so the tests of the change run inside the runs ``errors``, ``registers``
and ``resets``, with those runs' seeds, as given in the following table.
Each test can also run alone with ``+test=NAME`` and the seed in the
table. Runs alone are made by hand and are not among sign-off's or CI's
runs. Each of them was seen to fail on release 2.0's RTL.

==================  ====  ===============  ==================================================================
Test                Seed  Inside run       Content
==================  ====  ===============  ==================================================================
``stray``           9     ``errors``       Stray beats with each of the four responses while idle and beside
                                           outstanding reads, and second beats for reads already answered.
                                           Features and miss counts do not change.
``error``           10    ``errors``       SLVERR and DECERR to outstanding reads, each cleared alone. OKAY and
                                           EXOKAY set nothing, and an errored stray sets ``AXI_STRAY`` only.
``stray_error``     11    ``errors``       An error beat and a stray beat on adjacent edges in both orders,
                                           each bit cleared alone and both together.
``stray_clear``     12    ``registers``    A clear of bit 2 swept over 24 edges against a stray beat.
``error_clear``     13    ``registers``    A clear of bit 1 swept against an error beat and against strays.
``status_read``     14    ``resets``       A read of ``STATUS`` swept against each kind of event.
``stray_reset``     15    ``resets``       Both bits across core reset, configuration reset alone and both
                                           resets, and a beat with an ID from before the reset.
==================  ====  ===============  ==================================================================

The ports do not show the cycle in which an access is performed, so a
sweep moves the beat over 24 edges around one access and each sweep must
change its outcome exactly once. The first offset at which a read misses
the beat must equal the first at which the bit survives a clear, which
checks that an event wins over a clear of its cycle and that a read in
that cycle returns the old value. A change that delayed both by one
cycle would look like a longer latency and is not seen at the ports.

13. Beats of reads waiting on AR, releases 1.4 and 2.2
======================================================

13.1 Change
-----------

Releases 1.4 and 2.2 count a read as outstanding from its AR handshake on
the port (interface specification, section 6.5). The RTL change is one
patch to ``hge_axi_read`` on each grade's latest copy, release 1.3's for
release 1.4 (``issued/base_rtl.patch``) and release 2.1's for release 2.2
(``issued/fast_rtl.patch``). ``make issued-source`` and ``make
issued-fast-source`` apply them to copies.

Each lane sets a read's outstanding bit when the AXI read unit takes the
read from the lane, before its AR handshake. The AXI read unit therefore
loads one flop with the R input register at the edge that takes a beat. The
flop is set when the beat's ID is in the AR output register with
``axi_arvalid`` high, in the skid with the skid valid, or is the ID that a
lane hands over at that edge. A beat with the flop set is not outstanding,
whatever the lane's bit, and takes the stray path. A beat taken at the edge
of its read's AR handshake still finds the ID in the output register, so it
is a stray as well, since AXI4 allows no answer before the handshake. The
flop stands behind the R input register's clock gate. The three ID compares
lie on the ``axi_rid`` input path ahead of the flop.

Stray beats use the existing event path, so the register unit is unchanged.
Release 1.4 sets ``AXI_ERROR`` for a stray beat, as releases 1.x do, and
release 2.2 sets ``AXI_STRAY`` and leaves ``AXI_ERROR`` clear.

Release 1.4 is laid out anew from its copy by the stages of release 1.x,
with release 2.0's recovery and touch-up stages before the final stage. It
keeps the outline of section 7.1 and the pin placement of releases 1.1 to
1.3. Release 2.2 is an ECO on release 2.1's final database.

13.2 Verification
-----------------

The benches of releases 1.4 and 2.2 are those of releases 1.3 and 2.1 with
``issued/base_bench.patch`` and ``issued/fast_bench.patch`` applied to their
copies. The AXI responder can hold ``axi_arready`` low while a chosen ID is
offered on AR, and send a beat with any ID, data and response. A beat with
the ID of a known table entry carries that entry's word inverted, so a beat
taken as data changes a feature. The two tests run inside the run
``errors``, as given in the following table. Each can also run alone with
``+test=NAME`` and the seed in the table. Every case was seen to fail on the
RTL of releases 1.3 and 2.1.

================  ====  ===============  ====================================================================
Test              Seed  Inside run       Content
================  ====  ===============  ====================================================================
``held_beat``     16    ``errors``       Lane 0, fill slot 0. The reads of corners 0 to 2 are taken, the AR
                                         of ID 0x03 is held and corner 0 is answered. A beat with ID 0x03
                                         follows, with OKAY, EXOKAY, SLVERR and DECERR in four cases, then
                                         the AR is released and every read answered.
``held_slots``    17    ``errors``       Nine cases with one AR held. Beats for the held read and for the
                                         read behind it in the skid, in fill slots 0 and 1 of both lanes,
                                         and, with levels 0 to 3 enabled, a beat for every ID not
                                         outstanding while the AR of 0x03, 0x0D or 0x1A is held.
================  ====  ===============  ====================================================================

Each case checks every feature against the reference model, the miss
counters, the address of the held read and that it stays offered, and
``STATUS`` while the read is held and after every read is answered. Release
1.4 must show ``AXI_ERROR`` set, and release 2.2 ``AXI_STRAY`` set with
``AXI_ERROR`` clear. The bench does not place a beat at the edge at which a
read enters the AR output register from its lane, or at its AR handshake.

Those edges are covered by a formal proof, ``make issued-proof``
(``tests/axi_stray_proof.sh``), which is not run in CI because it takes
about 90 s for each grade. It wraps ``hge_axi_read`` at ``LANES`` = 2 with
the reset unit, the top level's request clock enable and two lanes whose AR
register and outstanding bits follow ``hge_refill``. Its inputs are free,
except that a lane offers a tag only while no read with it is outstanding.
A shadow of the port marks a read as issued at its AR handshake and as
answered by the first beat with its ID at a later edge. The assertions
require that a beat reaches its lane as data exactly when it answers an
issued read, that the response event (and in release 2.2 the stray event)
follows, and that the request clock gate is closed only while no request
register would change. They are proved unbounded by PDR (abc pdr) for
releases 1.4 and 2.2. All 24 covers must be reached, or the check
fails. They reach a data beat one edge after its handshake and strays at the
handshake edge, in the AR output register, in the skid and entering from
the lane, for both lanes and both fill slots. The same target proves
release 2.1's unit wrong, and fails if it finds no counterexample there. The
lanes are a model of ``hge_refill``, so the proof covers the AXI read unit
and not the refill unit.
