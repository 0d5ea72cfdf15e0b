======================================================================
R18 Release 2.0: the 1.25 GHz speed grade
======================================================================

1. Run
======

Run R18 moves ``hge`` from 889 ps to 800 ps on ``clk`` at SS (0.63 V,
100 C) as release 2.0, the 1.25 GHz speed grade. The function, outline,
pin edges, SRAMs, lanes, modes, resets and port delays are those of
releases 1.2 and 1.3. The run has three parts: a placed trial of release
1.2's RTL at 800 ps that finds what holds the clock (section 2), RTL
changes for the path classes it names (section 3), and a new layout from
the speed grade's RTL with the flow of release 1.x as its base (sections
4 to 6).

Release 1.x's RTL, the ECO patch and every input of its stages are
unchanged. The speed grade's RTL is release 1.2's patched copy with one
more patch, ``fast/speed_grade.patch``, built into ``build/fast/source``,
and its stages run the same rules of the Makefile with ``GRADE = fast``
in ``build/fast/flow``. Each stage hash of release 1.x is the same string
before and after the change; ``make -q final``, ``make -q eco-final`` and
``make -q pwr-final`` answered "up to date" in the build folder of
releases 1.1 to 1.3 at ``010d8f4`` and at ``942a3b7``, and ``make -n
views-all`` there rebuilds only the manifest, as at ``8390d76``.

2. What holds the clock
=======================

2.1 Trial
---------

The trial took release 1.2's RTL through synthesis, floorplan, global
placement with scan stitching, placement and the flow's placement repair
at 800 ps, with the flow of release 1.x unchanged but for the period
(``constraints/hge_fast_func.sdc``), in a build folder of its own at 8
threads. Clocks are ideal until the tree, scan flops and clock gates are
in, and the derates and uncertainty are sign-off's. The endpoint counts
at each step are given in the following table.

======================================  ==========  ===========  ===========  ===========
Step (trial, SS)                        WNS (ps)    below 0      below -50    below -100
======================================  ==========  ===========  ===========  ===========
Floorplan repair, no wires              -129.3      729          n/a          n/a
Detailed placement                      -183.8      1,196        832          567
Placement repair                        -53.1       489          1            0
Clock tree and its repair               -94.7       663          95           2
======================================  ==========  ===========  ===========  ===========

Release 1.1 at 889 ps left placement repair at -6.9 ps and the tree's
repair at -22.3 ps (run R14's logs), so the same flow at 800 ps starts
about 46 ps further back at placement and 72 ps at the tree.

2.2 Register paths by class
---------------------------

The worst setup paths after placement repair, by endpoint group, are
given in the following table with the depth of the worst path in cells
and its flavours (LVT, SLVT, RVT). The last column gives the same group in
release 1.1's routed database (R14) with real clocks, less the 89 ps of
the shorter period, as ``scripts/path_classes.tcl`` reads it with
R14's extraction.

==========================================  =====  ========  =====  ========  ============
Endpoint group                              Count  WNS (ps)  Depth  L/SL/R    R14 - 89 ps
==========================================  =====  ========  =====  ========  ============
``refill.ar_addr``                          17     -53.1     24     1/23/0    -78.9
``interp.feature.x_product``                30     -46.6     25     12/13/0   -78.9
``u_binner.next_slot``                      4      -38.4     15     14/1/0    -72.4
``scale.product_low``                       21     -37.9     26     11/15/0   -63.2
``interp.feature.y_high``                   37     -37.9     28     13/15/0   -78.0
``refill.index_value``                      3      -37.6     24     9/15/0    -73.6
``scale.scaled_cell``                       14     -37.1     20     15/5/0    -69.8
``interp.feature.z_high``                   13     -35.8     26     13/12/1   -76.3
``scale.product_high``                      6      -33.6     22     21/0/1    -49.7
``refill.term_z0``, ``term_y0``             6      -31.3     25     20/5/0    -34.7
``tag_check.line_valid``                    320    -19.1     24     20/4/0    -77.8
``u_regs.misses``                           8      -17.4     22     1/21/0    -78.1
==========================================  =====  ========  =====  ========  ============

Before placement repair the order was ``tag_check.line_valid`` (512
endpoints, -183.8 ps, from ``lookup_queue.read_pointer`` through a 16:1
head select), ``scale.product_low`` (-169.8), ``interp.feature.y_high``
(-168.5), ``z_high`` (-158.2), ``x_product`` (-148.1) and
``scale.product_high`` (-144.6). In R14's routed database 2,179 endpoints
lie within 89 ps, so they would fail at 800 ps as they are. Its last
endpoint is bit 31 of level 15's miss counter, an 18-gate carry chain all
in SLVT from ``u_regs.misses[481]``, captured 70 ps early by its gate
clone (run record R14, section 3), and 147 counter bits lie within 89 ps.

Each class has its own cause. The miss counter and the refill address
are ripple carries already in SLVT, so sizing has nothing left. The
products spend 100 to 140 ps in the fanout tree of their multiplier
operand and its Booth encoding before the partial products. The line
valid bits, the lookup queue's pointers and the line SRAM's write data
start at the queue's read pointer, whose 16:1 head select feeds the pop,
the valid clear and the SRAM. The binner's list reads carry the bank
select at their leaves, with a fanout tree of 166 loads.

2.3 SRAM paths
--------------

The SRAM paths at 800 ps are given in the following table: the least
slack into each macro's address, data and write enable, and out of its
read data, at the trial's placement repair (ideal clocks) and at its tree
(propagated clocks, placement parasitics).

===================================  ===============  ===============
Path (worst of both lanes or banks)  Placement (ps)   Tree (ps)
===================================  ===============  ===============
Tag SRAM address in                  +1.1             -8.2
Tag SRAM write data in               +9.7             -7.2
Tag SRAM read data out               +166.4           +144.9
Line SRAM address in                 +246.6           +200.7
Line SRAM write data in              +29.5            +14.5
Line SRAM read data out              +429.6           +390.5
Sort bank address in                 +243.3           +110.6
Sort bank read data out              +426.4           +512.9
===================================  ===============  ===============

The tag SRAM's inputs are the tight ones. In R14's routed database its
write data and address had 14.5 and 32.6 ps at 889 ps, from
``tag_check.checked_line`` through 17 to 19 cells, so at 800 ps they are
-74.5 and -56.4 ps unless their paths change. Read data out of every SRAM
keeps more than 100 ps.

2.4 Port paths
--------------

At 800 ps the port delays leave 445 ps inside the block for ``smp_``,
400 ps for ``ftr_`` and 310 ps for ``axi_``, and 418, 373 and 283 ps
once the 27 ps of setup uncertainty are taken off. Every input path that fails
ends at a clock gate's enable: ``smp_valid`` at the binner's input gate,
``ftr_ready`` at the output register's gate and ``axi_arready`` at the
AXI request register's gate. At the trial's tree these read -11.8, -44.0
and -44.8 ps. A gate's clock arrives about 100 ps before its registers'
(307.6 against 405.4 ps at the ``axi_arready`` gate), and its enable
setup is 57 ps for ICGx4 and 101 ps for ICGx8DC, so a port path to a gate
has about 200 ps less than one to a register. The output paths keep
+39.1 ps (``axi_araddr``), +125.0 ps (``ftr_valid``) and +249.6 ps
(``smp_ready``) at the tree. In R14's routed database the same inputs
had +79.3, +73.5 and +23.3 ps at 889 ps, and ``axi_araddr`` +55.7 ps.

2.5 Clock gates and skew
------------------------

The gate clone delays do not depend on the period. Release 1.3 ends with
every register gate clone within 20.3 to 59.8 ps at SS (run record R17),
and the clock skew read by sign-off is 62.7 ps. At the trial's tree the
registers' arrivals at SS lie between 311 and 440 ps, and most gated
branches end within a few ps of their mean.

2.6 Fixes planned
-----------------

Each class got the fix given in the following table, with the gain
expected before it was made.

========================  ===================================================  ================
Class                     Fix                                                  Expected gain
========================  ===================================================  ================
Miss counters             Two 16-bit halves and an all-ones flag of the low    150 ps or more
                          half, so the high half steps in the cycle of the
                          wrap and no carry is pending; exact reads
Lookup queue head         Head entry in its own register, loaded on a pop      150 ps on line
                          from the entry behind it; one 2:1 bypass mux         valid, 50 to
                                                                               100 elsewhere
Binner list reads         Bank select as the last 2:1 mux                      100 ps unrepaired
Refill address            19-bit sum of base and index, the upper 13 bits      about 300 ps
                          selected between the base and its increment          unrepaired
Corner index              The x corner's cell + 1 registered a state earlier   about 120 ps
Products                  Booth digits of the multiplier operand encoded a     60 to 120 ps per
                          stage earlier and registered                         group
Port paths to gates       Registers that load on a port handshake keep their   the gate's early
                          enable as a multiplexer (synthesis)                  clock and setup,
                                                                               100 ps or more
========================  ===================================================  ================

3. RTL changes
==============

3.1 Changes
-----------

The speed grade's patch makes the following changes, each for the class
of section 2 named with it. None adds a stage, a multicycle or a false
path, and the function at the ports is cycle for cycle release 1.2's.

- Miss counters (``u_regs.misses``, section 2.2). Each counter is a low
  and a high 16-bit half and a flag that is 1 exactly when the low half
  is all ones. A counter write loads the flag from the written data, an
  increment from the low half's compare with 0xFFFE. The high half steps
  in the cycle of the low half's wrap, enabled by the flag, so no carry
  runs through more than 16 bits and none is ever pending. The read
  returns both halves as they stand, so every read is exact, and the
  read path into the bridge's read register is unchanged.
- Lookup queue head (``tag_check.line_valid``, the queue's pointers and
  the line SRAM's write data). The oldest entry is kept in a head
  register and the queue's non-empty state in a stored flag. The head
  is loaded on a pop from the entry behind it, which the read pointer
  plus one selects a cycle ahead, or from the checked lookup when the
  queue is empty or holds one entry, so its fields come from flops
  through one 2:1 bypass in place of a 16:1 select on the pointer.
- Binner list reads (``u_binner.next_slot``, ``release_slot``). Each
  bank's entry is selected first and the bank select is the last 2:1
  multiplexer.
- Refill address (``refill.ar_addr``) and corner index
  (``refill.index_value``). The index reaches address bit 18 only, so the
  address is a 19-bit sum of base and index, and its upper 13 bits select
  between the base and its increment, registered a state earlier. The x
  corner's cell plus one is registered a state earlier too.
- Booth digits (``interp.feature.x_product``, ``y_high``, ``z_high``,
  ``scale.product_low``, ``product_high``, ``refill.term_y0``,
  ``term_z0``). Every multiplier operand is known a stage ahead, so its
  radix-4 Booth digits are encoded there and registered in place of the
  operand, and the product stage selects its partial products from the
  registered digits. The line register holds corner 2p and the 9-bit
  difference of corner 2p + 1 from it, computed after the line SRAM
  read, so the x product starts from a register.
- Carry-save products. With the digits alone, synthesis spent the time
  saved on slower final adders, and the products ended placement repair
  at -61 to -70 ps. The y, z and scale products are therefore registered
  as two partial sums, of which only the low 8 bits are added in the
  product stage, and the next stage adds the rest together with its
  base. ``z_difference`` is formed from the partial sums, which is exact
  since every lerp stays within 16 bits. The scale keeps a single 11-bit
  product, and the refill terms and the corner index take the same
  form. This adds about 300 flops per lane.

The gain of each change, as the worst slack and the number of failing
endpoints of its groups at placement (before and after the flow's
placement repair, ideal clocks), is given in the following table. The
first form of the patch (commit ``ed22a4d``) had the Booth digits
without the carry-save products.

=================================  ============  ==============  ============  ==============  ============  ==============
Endpoint group (ps, endpoints)     Trial placed  Trial repaired  First placed  First repaired  Final placed  Final repaired
=================================  ============  ==============  ============  ==============  ============  ==============
``tag_check.line_valid``           -183.8 (512)  -19.1 (320)     -10.0 (63)    -12.6 (113)     met           met
``scale.product_low``              -169.8 (51)   -37.9 (21)      -102.3 (36)   -61.4 (20)      met           met
``interp.feature.y_high``          -168.5 (79)   -37.9 (37)      -134.0 (48)   -69.6 (30)      met           met
``interp.feature.z_high``          -158.2 (38)   -35.8 (13)      -105.0 (21)   -70.2 (10)      met           met
``interp.feature.x_product``       -148.1 (84)   -46.6 (30)      -85.0 (31)    -29.9 (12)      -41.0 (24)    -1.7 (3)
``scale.product_high``             -144.6 (30)   -33.6 (6)       -49.0 (22)    -21.4 (5)       met           met
``refill.term_z0``, ``term_y0``    -128.6 (17)   -31.3 (6)       -47.6 (10)    -22.4 (5)       met           met
``refill.index_value``             -108.5 (10)   -37.6 (3)       -64.1 (9)     -31.4 (8)       -16.4 (1)     met
``scale.scaled_cell``              -86.5 (17)    -37.1 (14)      -50.3 (18)    -17.7 (6)       -28.6 (6)     -0.4 (2)
``refill.ar_addr``                 -85.2 (20)    -53.1 (17)      -38.6 (13)    met             -4.6 (3)      met
``u_binner.next_slot``             -66.1 (8)     -38.4 (4)       met           met             met           met
``u_regs.misses``                  -15.2 (28)    -17.4 (8)       met           met             met           met
``interp.feature.z_difference``    -61.4 (15)    -22.4 (3)       -68.5 (14)    -26.8 (8)       -38.3 (10)    -1.0 (2)
``u_out.ftr_data``, ``skid_beat``  met           met             -5.8 (7)      -6.0 (8)        -48.9 (143)   met
=================================  ============  ==============  ============  ==============  ============  ==============

The whole design moved as given in the following table.

==================================  ==========  ==========  =============================
Placement (SS, ideal clocks)        WNS (ps)    TNS (ps)    Endpoints below 0/-50/-100
==================================  ==========  ==========  =============================
Trial, placed                       -183.8      -108,827    1,196 / 832 / 567
Trial, repaired                     -53.1       -6,010      489 / 1 / 0
First patch, placed                 -134.0      -11,045     364 / 85 / 22
First patch, repaired               -70.2       -3,504      299 / 17 / 0
Final patch, placed                 -48.9       -6,129      223 / 0 / 0
Final patch, repaired               -2.4        -7          10 / 0 / 0
==================================  ==========  ==========  =============================

The final patch's runs used the speed grade's synthesis of section 3.3,
and the trial release 1.x's, so the port groups of ``u_out`` and
``u_axi_read`` move with that step and not with the RTL. The final
placement holds 95,454 cells against the trial's 110,396 after repair,
17,418 flops against 16,720, and 2.1% SLVT cells against 6.4%. The
placed -2.4 ps is within 5% of the period, so no further RTL change was
made before the layout.

The changes were checked beside the bench. An unbounded proof (sby,
``abc pdr``) found the old and new register files equal at every output
from reset with free inputs, a k-induction proof of depth 4 did so for
the old and new lookup queue under the credit rule that keeps it from
overflowing, and the Booth functions matched the product for every
19-bit signed and 11-bit unsigned operand pair. Each proof failed on a
mutated copy. These proofs ran beside the work and are not among the
project's checks.

3.2 Function
------------

The locked bench passes on the speed grade's RTL at 0.8 ns, with 8
cycles per sample at full hit rate and a hit latency of 15 cycles, as
``signoff run signoff/hge_fast.toml --only design,bench`` and CI's
function run of ``signoff/hge_fast.toml`` at ``ed22a4d`` report. That
run reached 99.26% of lines and 98.72% of branches and caught 26 of 30
mutants over all modules and 18 of 20 in control logic, at the bars of
the limits. Three survivors are release 1.2's (specification, section
10.3). The fourth is new: bit 11 of lane 0's
``refill.cell_y_digits`` inverted, a Booth digit register of the speed
grade. No test answers it yet (section 8). The miss counter unit bench
(``tests/miss_counter_tb.sv``, ``make fast-miss-counter``) checks a read
in every cycle around a wrap at every bit, counter writes from four
cycles before to four after a miss and right after a low-half wrap, and
20,000 random cycles; it passes on release 1.2's RTL and on the speed
grade's, and fails on a copy in which an increment wins over a write in
the same cycle.

3.3 Synthesis
-------------

The speed grade has its own synthesis script (``fast/synth.tcl``),
release 1.x's but for one step. Registers that load on a port handshake
in the cycle of the handshake have their enable turned into a
multiplexer (``dffunmap -ce-only``) before the clock gates are inferred,
so a port path ends at a register's data pin instead of a gate's enable.
These are the output register and skid of ``ftr_*``, the AXI request
register and skid, the binner's head and spare sample registers and its
batch timer, 384 flops in all. On release 1.2's RTL this takes the
inferred and instantiated gates from 440 to 434, and the speed grade's
synthesized netlist holds 436. The AXI read unit's R
input register keeps its gate, whose enable comes from ``axi_rvalid``
(design review row SG-03).

4. Layout
=========

4.1 Build
---------

Release 2.0's layout is built by one call, ``make fast-signoff``, from an
empty build folder in a clean clone at commit ``cd2cdbb``, at the pinned
thread counts (8 for synthesis to the tree, 10 for the tree, 12 for
global and detailed routing and the ECO, 8 for the recovery stage). An
earlier call at ``ed22a4d``, with the first form of the patch, was
stopped in detailed routing at 04:35 once the final patch had shown
-2.4 ps at placement against its -70.2 ps. Its figures are given in
section 5.

4.2 Floorplan
-------------

The floorplan was judged at 800 ps against the data flow with the
placed units' flop centroids (``scripts/unit_places.tcl``) and the SRAM
and port paths of section 2, and nothing moved. The sort banks stand at
the west edge beside the binner (centroid x = 65 um), the tag SRAMs at
x = 104 to 113 um between the scale stages (60 and 112 um) and the tag
checks (119 and 146 um), and the line SRAMs between the lanes' line
reads and interpolators (204 to 235 um). Every SRAM's read data keeps
more than 90 ps at the tree, so no macro needs to move towards its
reader. The output FIFOs sit at x = 251 um beside the ``ftr_*`` pins,
and the AXI read unit's flops lie under the middle of the north edge
(x = 152 um, y = 115 um), whose free spans hold the ``axi_*`` pins.
The tag SRAMs' write data and address, the input wire of ``ftr_ready``
(86.5 ps from its pin to the input buffer at the first tree) and the
register clock spread are the floorplan's and tree's share of what
remains (section 6).

4.3 Flavours, clock tree and spares
-----------------------------------

Synthesis maps to LVT, repair may use SLVT on critical paths, and the
recovery stage after the routed ECO puts cells in RVT, and SLVT cells in
LVT, where every endpoint keeps 15 ps of setup and 5 ps of hold at both
corners (release 1.3's flavour stage, ``eco/power_flavour.tcl``). The
clock tree and its gate clones are built as in release 1.x, with no
useful skew. Spare cells are placed after global placement (specification,
section 11.5): 80 clusters, 960 cells, 1.02% of the 94,156 standard
cells at that point, on a 14 by 7 grid at a pitch of 19.41 by 19.44 um,
of which 18 points fell on an SRAM or the core edge.

5. Layout runs
==============

Three calls built release 2.0's layout. Their figures at each stage are
given in the following table, all at SS: placement and the tree with
placement parasitics, global routing with its own, and the routed
database and ECO with extracted parasitics.

==========================  ==============================  ==============================  ==========================
Stage                       First patch (``ed22a4d``)       Final patch (``cd2cdbb``)       One round (``c577d49``)
==========================  ==============================  ==============================  ==========================
Floorplan repair, no wires  -63.8 ps                        -27.6 ps                        kept
Placement repair            -70.2 ps, TNS -3,504            -2.4 ps, TNS -7                 kept
Tree and its repair         -108.5 ps, TNS -7,789           -56.0 ps, TNS -5,738            kept
Global routing, repaired    -128.0 ps, 487 endpoints        -87.7 ps, 311 endpoints         kept
Detailed routing            stopped by hand                 0 violations, 37 minutes        kept
Routed, extracted           not reached                     -28.1 ps, TNS -734, hold -15.4  kept
First repair round          not reached                     -26.6 ps, TNS -422, hold -1.8   repeated
Second repair round         not reached                     RSZ-0074 in all four attempts   not run
==========================  ==============================  ==============================  ==========================

The first call started at 03:25 at ``ed22a4d`` and was stopped in
detailed routing at 04:35, once the final patch had placed at -2.4 ps
against its -70.2. The second started at 04:36 at ``cd2cdbb`` from an
empty build folder in a clean clone. Global routing had no overflow,
and detailed routing ended with no violation. Extraction then read
-28.1 ps, 106 ps better than the global router's estimate before its
repair. The first repair round changed 504 cells, added 157 hold
buffers and routed 2,137 nets again with no violation. Its second round
stopped in the resizer in every attempt, the last without buffering, as
release 1.3's did in run R16.

.. code-block:: text

   eco: setup repair without buffering, after RSZ-0074 in an earlier attempt
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'g_lane\[0\].u_lane.line_read.line_x_digits\[0\]$_DFFE_PP_/QN' and net
     '_010466_' at grid (191805, 100035): found route to 1 pins,
   fast-signoff end Sun Dec 27 06:39:56 UTC 2026 rc=2 seconds=7426

The make call thus ended after 2 hours 4 minutes without a final
database. Release 2.0 now runs one repair round and release 1.3's
touch-up stage after its flavour recovery (commit ``c577d49``), and the
third call resumed in the same build folder at 06:59. Every stage up to
detailed routing has the same hash at ``c577d49`` as at ``cd2cdbb``
(``make -q GRADE=fast route`` answered "up to date"), so only the repair
round and the stages after it ran again.

The third call ran the stages after detailed routing as given in the
following table, each on its own extraction at SS and FF.

===========================  ========  ==========  ========  =============================================
Stage (``c577d49``)          Setup     TNS         Hold      Change
===========================  ========  ==========  ========  =============================================
Repair round, 07:29          -26.6 ps  -421.7 ps   -1.8 ps   504 cells, 157 hold buffers, 2,137 nets routed
Flavour swaps, 07:34         -16.2 ps  -304.6 ps   -1.8 ps   10 capture flops and gates
Flavour recovery, 07:52      -16.2 ps  -304.6 ps   +1.8 ps   62,564 cells: 52,238 to RVT, 220 SLVT to LVT
Touch-up, 07:56              -6.5 ps   -56.8 ps    +1.8 ps   277 cells on the paths of 157 endpoints
Final and GDS, 08:04         n/a       n/a         n/a       fill, GDS
===========================  ========  ==========  ========  =============================================

The recovery stage kept the setup of every endpoint and raised hold from
-1.8 to +1.8 ps, since RVT cells on short paths add delay. Its 15 ps
margin left 22,153 cells in the cones of 225 endpoints as they were. The
touch-up took faster flavours on the paths of the endpoints below 10 ps
in four rounds, until no cell on their paths had a faster flavour left,
and left 91 endpoints below its 10 ps margin. It found no gate clone
outside 20 to 60 ps.

6. Sign-off and own checks
==========================

The sign-off run of the build, ``signoff run signoff/hge_fast.toml -j 8``
within ``make fast-signoff`` at ``c577d49``, ended in the following line.

.. code-block:: text

   SIGNOFF FAIL hge_fast (not signed off): 22 passed; failed: power, ir, slack, clocks, goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Equivalence, the RTL comparison, LVS, routing, DRC (its draw of 84
windows), structure, crossings, electrical limits, placement, the grid,
gate simulation, bench, coverage and the constraint checks passed, the
spare cells in the layout too. The failures are these.

- ``slack``: setup at SS in mode ``func`` reads -13.4 ps, from
  ``ftr_ready`` to ``u_out.ftr_id[9]``; 80 of 36,464 endpoints miss,
  by 430 ps in all. Setup at TT and FF and hold at every corner and mode
  are met.
- ``clocks``: ``g_lane[1].u_lane.line_read.fetch_fraction[13]``, a port
  register, is clocked 51.9 ps before the port registers' mean at SS and
  43.5 ps at TT, where 5% of the period, 40 ps, is allowed; 2 of 496 port
  registers are over.
- ``power`` and ``ir``: stopped before they measured, since the
  configuration named the workload run ``test=workload`` while the bench's
  runs are named with their period (``test=workload,period_ns=0.800``).
  The configuration now names it so (commit ``f71c11b``), and ``signoff
  run signoff/hge_fast.toml --only power,ir`` on the same database then
  passed both: 68.481 mW in all at TT, 25.996 mW of it in the SRAMs, so
  42.485 mW of standard cells against the goal of 47.3, 10.241 mW in the
  clock network, 0.879 mW of leakage (0.106 mW of standard cells beside
  the SRAMs' 0.7734), and a static IR drop of 1.62% (11.35 mV). ``goals``
  listed the missing power figure in the whole run.
- ``goals``: setup at SS, as above.
- ``record``: ``runs/signoff.csv`` holds no row of ``hge_fast``. The row is
  written by a whole run with ``--record``, which waits for a build that
  passes.

``make fast-own-checks`` ended with every own target met but setup, as
given in the following lines of its targets log.

.. code-block:: text

   fast_targets: Full load, standard cells    42.410 mW                    at most 47.3 mW    pass
   fast_targets: Idle / full load             14.47%                       at most 15%        pass
   fast_targets: Quarter / full load          34.64%                       at most 40%        pass
   fast_targets: SLVT share of cells          3.4%                         at most 32%        pass
   fast_targets: Flops behind clock gates     98.5%                        at least 85%       pass
   fast_targets: Setup at SS                  -6.5 ps, TNS -56.8           WNS >= 0           FAIL
   fast_targets: Hold at FF                   +1.79 ps                     >= 0               pass
   fast_targets: Slew                         296.6 ps, 0 over             at most 320 ps     pass
   fast_targets: Gate clone delays at SS      20.7 to 59.0 ps              20 to 60 ps        pass
   fast_targets: Spare cells                  PASS                         as planned         pass

Scan shift passed 18 of 18 (17,338 flops on the chains, the 80 spare
flops counted apart), the four-state reset 8 of 8, and no signal net of
the 100,427 is without wires. The spare check found all 960 spares,
tied, open, outside the chains and kept.

``make fast-views`` built release 2.0's hand-off views from the final
database (sha256 ``058ec3717e4d649f``) and its GDS (``b125dcea2fd82417``)
at commit ``2045113`` and read each back, the three power reports and
their ratios (34.64% and 14.47%) too, in 26 minutes beside three DRC
draws. Three further DRC draws (``signoff run signoff/hge_fast.toml --only
drc --seed N`` for N = 2, 3 and 4) passed with no violation, as the whole
run's draw did. The four draws judged 221 distinct windows of the die's
420 (``scripts/drc_windows.py``), so 199 windows were judged by no draw. The own checks read setup 7 ps
better than sign-off, on their own extraction, and hold 2.6 ps worse.

7. Release 2.0 against release 1.3
==================================

The figures of the two releases' whole sign-off runs are given in the
following table (release 1.3 from run R17, release 2.0 from run R18 at
``c577d49``, generated from both ``report.json`` files; release 2.0's
power and IR drop from its run of those two checks).

==================================  =================  =================
Figure                              Release 1.3 (R17)  Release 2.0 (R18)
==================================  =================  =================
Period of ``clk``                   889 ps             800 ps
Setup, func, SS                     +10.1 ps           -13.4 ps
Setup, func, TT                     +106.4 ps          +75.7 ps
Setup, func, FF                     +154.2 ps          +113.4 ps
Hold, func, SS                      +13.13 ps          +12.55 ps
Hold, func, TT                      +11.17 ps          +10.18 ps
Hold, func, FF                      +5.05 ps           +4.42 ps
Hold, shift, FF                     +5.05 ps           +4.42 ps
Setup, shift, SS                    +6502.5 ps         +6560.4 ps
Standard-cell power (sign-off, TT)  40.936 mW          42.485 mW
Clock power (sign-off)              9.020 mW           10.241 mW
Leakage, all, TT (sign-off)         0.8678 mW          0.8790 mW
Static IR drop                      1.63%              1.62%
Clock skew                          62.7 ps            100.6 ps
Clock latency                       318.0 ps           331.2 ps
Port skew                           26.9 ps            51.9 ps
Placed cells                        108,450            100,669
Registers                           16,720             17,338
Cell area                           15,478.1 um^2      15,046.4 um^2
Utilization                         55.5%              54.4%
Wire length                         599,261 um         553,031 um
Vias                                1,119,488          1,023,013
Router violations                   0                  0
DRC violations (draw)               0                  0
Line / branch coverage              99.23%             99.29%
Mutants caught, all                 90.0%              86.7%
Throughput                          8 cycles/sample    8 cycles/sample
Hit latency                         15 cycles          15 cycles
Die area                            38,757.1 um^2      38,757.1 um^2
==================================  =================  =================

Full-load standard-cell power on the bench's workload is 42.410 mW
against release 1.3's 40.864 mW at 889 ps. At 8 cycles per sample the
standard cells' energy per sample is 271.4 pJ, against 290.6 pJ for
release 1.3 and 303.0 pJ for release 1.2, 6.6% and 10.4% less. Quarter load takes 14.690 mW and idle
6.137 mW. The cells are 3.4% SLVT, and the recovery stage put 52,238
cells in RVT. The clock skew rose from 62.7 to 100.6 ps, and the port
registers' spread from 26.9 to 51.9 ps.

8. Failed and unchecked
=======================

- Setup at SS misses by 13.4 ps on 80 endpoints. The worst are port paths
  from ``ftr_ready`` into the output registers, whose clock arrives 73 ps
  before the mean, and ``refill.index_value`` paths captured 86 ps early
  (section 2.5 and the tree's report): the register arrivals spread over
  about 100 ps at 800 ps, and the tree builder does not balance gated
  branches against each other. Balancing the tree, or useful skew on the
  early branches with hold shown at FF, is the next step.
- Two port registers lie over the 40 ps of the port registers' spread.
- ``make fast-signoff`` from an empty build folder did not end in a final
  database in one call. The call at ``cd2cdbb`` stopped in the second
  repair round (RSZ-0074), and the third call resumed from its routed
  database at ``c577d49`` (section 5). Together the calls took 70 minutes
  (stopped), 124 minutes and 90 minutes.
- Sign-off's power and static IR drop were measured in a run of their
  own after the whole run had stopped on the workload's name, and
  ``record`` has no row (section 6).
- Leakage at SS by flavour was not measured for release 2.0
  (``scripts/power_breakdown.sh`` is not among its own checks). At TT
  the standard cells leak 0.106 mW, against 0.0944 mW in release 1.3 and
  0.2035 mW in release 1.2 (sign-off's figures).
- The release run (``--release``) was not run, since the build fails.
- DRC judged 221 of the die's 420 windows in four draws; 199 were not
  judged.
- The tag SRAMs' write data and address paths, which the patch leaves
  (design review row SG-05), and the AXI read unit's R register, which
  keeps its gate (SG-03), were not changed.
- A new mutant survivor, bit 11 of ``refill.cell_y_digits`` inverted, has
  no test that answers it.
- The formal comparisons of section 3.1 are not among the project's
  checks.
- The gate clone range is held by the touch-up stage's gate step alone,
  which runs last (design review row SG-08). In R18 it found no gate to
  move, and the own check read 20.7 to 59.0 ps.
- The floorplan check's starting utilization for release 2.0, 51.99%, is
  waived in writing, since the outline is release 1.x's.
