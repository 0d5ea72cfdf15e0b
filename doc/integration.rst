..
   ============================================================================
   integration.rst
   Placement, supply, clocks and views for chip integration
   ============================================================================

==============================
EATON-HGE integration notes
==============================

1. Design
=========

EATON-HGE (``hge_top``) is the hash-grid feature encoder of one MLP engine.
The accelerator places eight of them, each with its own clock and reset
inputs, register port, AXI4 read master and scan chains. Ports, registers
and their behaviour are specified in the interface specification, and the
design in the specification.

The layout figures and the hand-off views are those of run R15, release
1.2, an ECO on the final database of release 1.1 (run R14). Release 1.2
differs from 1.1 only in the write rule of ``LEVEL_RES`` (interface
specification, section 6.3). Its ECO kept release 1.1's pins, outline,
clock tree and the placement of every other cell, as sign-off's frozen
check shows, so figures of those parts marked R14 hold for R15 unchanged.
Release 1.1's RTL differs from the one frozen at run R07 only inside the
binner (design review row SP-17).

The main figures are given in the following table.

======================  ===================================================  ===================
Item                    Value                                                Source
======================  ===================================================  ===================
Outline                 276.048 x 140.400 um, long east-west                 R07, frozen
Core clock ``clk``      1.125 GHz (889 ps) at SS, 0.63 V, 100 C              Specification 2.1
Configuration clock     ``cfg_clk`` at 250 MHz (4.0 ns), asynchronous        Specification 2.1
Scan shift              100 MHz on both clocks, 17 chains                    Specification 8.4
Throughput              one sample per 8 ``clk`` cycles, 8.000 on the final  R15
                        netlist
Hit latency             15 ``clk`` cycles (limit 16), also on the final      R15
                        netlist
Signal pins             395, on M4 (west, east) and M5 (north, south)        R14 (LEF)
Supply pins             VDD and VSS straps on M8 and M9                      R14 (LEF)
Status                  release 1.4 signed off; 1.1 to 1.3 and 2.0 to 2.2    R28; Section 12
                        not signed off (``scan_en``)
======================  ===================================================  ===================

2. Outline and pins
===================

2.1 Outline
-----------

The outline was fixed at the RTL freeze and does not change with a later
synthesis. Its figures are given in the following table, in block
coordinates with the origin at the lower-left corner of the die. The
derivation is in the specification, section 7.1.

=====================  ==============================================  ======
Figure                 Value                                           Source
=====================  ==============================================  ======
Die                    276.048 x 140.400 um (38,757.1 um\ :sup:`2`)    R07
Core                   271.728 x 136.080 um, from (2.16, 2.16) um      R07
Core margin            2.16 um on each side                            R07
Starting utilization   53.5% with taps, 54.2% in R07                   R13
=====================  ==============================================  ======

2.2 Signal pins
---------------

Every signal pin lies on the die edge, 0.24 um deep and 0.024 um wide, on M4
at the west and east edges and on M5 at the north and south edges. Each is
centred on a track at 0.012 um plus a multiple of 0.048 um. The pins of an
interface are spread evenly, in name order, over the parts of their edge
that no macro flush with that edge covers. The pin groups are given in the
following table, with positions along the edge measured from the south-west
corner of the die (R14 LEF). They are the same as in R09.

=====  =====  ==================================================  ====  ==========================
Edge   Layer  Ports                                               Pins  Position (um)
=====  =====  ==================================================  ====  ==========================
West   M4     ``smp_data``, ``smp_ready``, ``smp_valid``          66    y 45.516 to 94.860
East   M4     ``ftr_data``, ``ftr_group``, ``ftr_id``,            85    y 2.940 to 137.436
              ``ftr_ready``, ``ftr_valid``
North  M5     AXI AR channel (``axi_ar*``)                        52    x 20.796 to 122.172
North  M5     AXI R channel (``axi_r*``)                          74    x 123.948 to 272.988
South  M5     ``cfg_clk``, ``cfg_rst_n``                          2     x 20.556 and 21.852
South  M5     ``cfg_ack``, ``cfg_addr``, ``cfg_rdata``,           79    x 23.196 to 136.380
              ``cfg_req``, ``cfg_wdata``, ``cfg_we``
South  M5     ``clk``                                             1     x 138.060
South  M5     ``rst_n``, ``scan_en``                              2     x 140.652 and 143.916
South  M5     ``scan_in``                                         17    x 147.132 to 217.452
South  M5     ``scan_out``                                        17    x 220.668 to 272.268
=====  =====  ==================================================  ====  ==========================

The west pins lie in the gap between the two sort banks, which stand flush
with the west edge. The north edge has no pins between x 102.876 and
115.020 um, where a macro stands flush with it.

2.3 Layers
----------

Signals inside the block use M1 to M7. M8 and M9 carry only the supply grid,
whose straps on those layers are the block's supply pins.

3. Supply
=========

3.1 Supply pins
---------------

VDD and VSS are brought out as the block's M8 and M9 straps, 1.6 um wide at
a pitch of 21.6 um, the chip grid's pitch. The M9 straps run north-south over
the core height and the M8 straps east-west over the core width. They are
listed in the following table, with the left or lower edge of each strap in
block coordinates (R14 LEF, the same as in R09).

=====  ===========  ===  ======  =======  ==========================  ====================
Layer  Direction    Net  Straps  k        Left or lower edge (um)     Extent (um)
=====  ===========  ===  ======  =======  ==========================  ====================
M9     north-south  VDD  13      0 to 12  x = 6.56 + 21.6 k           y 2.151 to 138.249
M9     north-south  VSS  13      0 to 12  x = 3.36 + 21.6 k           y 2.151 to 138.249
M8     east-west    VDD  7       0 to 6   y = 6.56 + 21.6 k           x 2.16 to 273.888
M8     east-west    VSS  7       0 to 6   y = 3.36 + 21.6 k           x 2.16 to 273.888
=====  ===========  ===  ======  =======  ==========================  ====================

Below M8 the grid has M7 straps at a pitch of 10.8 um, M5 and M6 straps at
5.4 um and M1 and M2 rails along the rows. The SRAMs are joined by M5 straps
over their M4 supply pins.

3.2 Meeting the chip grid
-------------------------

The chip grid meets the block on M8 and M9 themselves. The chip's straps on
these layers, at the same 21.6 um pitch, must lie over the block's pins. For
a block in orientation N, a chip VDD strap on M9 then has its left edge at
the block's x origin plus 6.56 um plus a multiple of 21.6 um, and a chip VDD
strap on M8 has its lower edge at the block's y origin plus 6.56 um plus a
multiple of 21.6 um, with each VSS strap 3.2 um to the left or below.
Blocks placed side by side in orientation N therefore stand a multiple of
21.6 um apart in each axis. A mirrored block has other offsets, which follow
from the table above.

The pins stop 2.16 um inside the outline, and the abstract obstructs M8 and
M9 over the rest of the outline (Section 4). How a chip strap is joined
across that margin is open (Section 12).

3.3 IR drop
-----------

The static IR drop inside the block is limited to 2% of the supply on each
rail, from the M9 pins down to the cells. This 2% is the block's share, and
the chip grid's own drop down to the M9 pins is counted at the chip level on
top of it. Sign-off computes the drop at TT (0.7 V, 25 C) from the power of
the bench's full-load run, with each line SRAM taken at 1.2 mW and each other
SRAM at 0.6 mW (4.8 mW in all). The figures are given in the following
table.

=====  =====  ============  ===================================================
Rail   Limit  Drop          Conditions
=====  =====  ============  ===================================================
VDD    2%     1.17% (R15)   TT, ``test=workload`` at 66.6 mW (R15), SRAMs as above
VSS    2%     1.65% (R15)   TT, ``test=workload`` at 66.6 mW (R15), SRAMs as above
=====  =====  ============  ===================================================

4. Halo and keep-outs
=====================

The abstract obstructs M1 to M9 and the threshold-voltage implant layers
over the whole outline (R14 LEF). The chip therefore routes no signal and no
grid across the block, and reaches it only at its pins. The signal pins are
reached from outside the outline on M4 and M5, and the supply pins where they
lie on M8 and M9. The 2.16 um margin between die and core holds no
standard-cell rows.

No halo outside the outline has been specified, and no spacing to a
neighbouring block has been checked.

5. Clocks
=========

5.1 Clock inputs
----------------

The block has two clock inputs on the south edge, both on M5, given in the
following table (pin positions from the R14 LEF).

===========  =========  ========  =========  ================  ==================================
Clock        Pin x      Period    Period     Uncertainty       Tree
             (um)       (func)    (shift)    setup / hold
===========  =========  ========  =========  ================  ==================================
``clk``      138.060    889 ps    10 ns      27 / 8 ps         BUFx24 trunk, BUFx12f leaves,
                                                               one clock gate clone ahead of
                                                               every register cluster, SRAM
                                                               clock pins as sinks
``cfg_clk``  20.556     4.0 ns    10 ns      120 / 8 ps        its own small tree
===========  =========  ========  =========  ================  ==================================

``clk`` enters at the middle of the south edge. The two clocks are
asynchronous, and the register bridge and the two resets are the only
crossings between them (specification, section 9.4). Every integrated clock
gate has ``scan_en`` as its test enable, so every gate is open during scan
shift.

5.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival, which sign-off takes over
all registers of the clock, so the chip balances its clock to that arrival.
Every port register lies within the port skew of it. The Liberty views are
written with the tree propagated, so their arcs from ``clk`` and ``cfg_clk``
include it. The insertion delay and skew at each corner are given in the
following table. The spread over the registers comes from the routed clock
report (``make clock-report`` on the final database with sign-off's
extracted parasitics), which has scenes SS and FF only. The mean arrival and
the port skew come from sign-off, at every corner.

===========  ======  =================  ============  =============  =============================
Clock        Corner  Registers, routed  Spread,       Mean arrival   Port registers about the
                                        routed                       mean
===========  ======  =================  ============  =============  =============================
``clk``      SS      302.8 to 372.3 ps  69.5 ps       316.6 ps       within 26.7 ps, limit 44.5 ps
``clk``      TT      not reported       not reported  237.9 ps       within 19.1 ps, limit 44.5 ps
``clk``      FF      184.5 to 228.5 ps  44.0 ps       193.3 ps       within 16.3 ps, limit 44.5 ps
``cfg_clk``  SS      142.2 to 162.0 ps  19.8 ps       144.6 ps       within 11.6 ps, limit 200 ps
``cfg_clk``  TT      not reported       not reported  105.0 ps       within 9.0 ps, limit 200 ps
``cfg_clk``  FF      80.1 to 93.9 ps    13.8 ps       82.8 ps        within 7.6 ps, limit 200 ps
===========  ======  =================  ============  =============  =============================

All figures in the table are of R14. Sign-off gives the skew over related
registers of ``clk`` at SS as 63.4 ps (R14), against the spread of 69.5 ps
over all of them.

Each gated register is clocked through exactly one clock gate, which drives
it without buffers (specification, section 8.2), and 55 of the 16,720 flops
run ungated (R14). In the routed tree of R14 a gate is clocked at most
72.3 ps at SS, and 44.7 ps at FF, ahead of the latest flop that launches its
enable. The six SRAM clock pins are sinks of the tree and are clocked at
244.7 to 341.5 ps at SS and 158.6 to 206.3 ps at FF, with hold at their
inputs at least 55.8 ps at SS and 5.0 ps at FF (R14, routed). The slew at
the clock pins is 48.7 ps at TT against a limit of 60 ps (R14). One gate
clone, ``u_gate_regs.u_icg_clone_36``, is RVT to clock its 19 registers
later for setup (specification, section 8.2).

6. Resets
=========

6.1 Reset inputs
----------------

Each clock has its own active-low reset, asynchronous at the pin. Each passes
a two-flop synchronizer in its own domain and then acts synchronously, so
its clock must run for the whole minimum length. In mode ``func`` each reset
port is timed with a maximum delay of one ``clk`` period (889 ps) to its
synchronizer and no hold check. The resets are given in the following table
(specification, sections 2.2 and 2.3, and interface specification,
section 9).

=============  ===========  ===================  ================================  ===============================
Reset          Clock        Minimum length       Outputs low                       Leaves reset
=============  ===========  ===================  ================================  ===============================
``rst_n``      ``clk``      32 cycles, 28.4 ns   ``smp_ready``, ``ftr_valid``,     5th or 6th ``clk`` edge after
                            at 889 ps            ``axi_arvalid``, ``axi_rready``   the rise, ``axi_rready`` high
                                                 from the 3rd ``clk`` edge after   by the 8th
                                                 the fall, or from the 4th when
                                                 the fall lies inside the
                                                 synchronizer's capture window
``cfg_rst_n``  ``cfg_clk``  8 cycles, 32 ns at   ``cfg_ack`` from the 3rd          5th or 6th ``cfg_clk`` edge
                            4.0 ns               ``cfg_clk`` edge after the fall,  after the rise
                                                 or from the 4th when the fall
                                                 lies inside the synchronizer's
                                                 capture window
=============  ===========  ===================  ================================  ===============================

6.2 Reset sequence
------------------

At power-up the block is brought out of reset as follows.

1. Start both clocks, hold ``scan_en`` at 0 and hold ``rst_n`` and
   ``cfg_rst_n`` low. The AXI interconnect port of this block is reset with
   the same ``rst_n``, as its ARESETn.
2. Keep ``rst_n`` low for at least 32 ``clk`` cycles and ``cfg_rst_n`` for
   at least 8 ``cfg_clk`` cycles.
3. Release the two resets in either order. A register access that starts
   while the core is still in reset is acknowledged after the core has left
   it.
4. Program the block as in Section 9.1.

Either reset may also be asserted alone at any time. Its effect is given in
the specification, section 2.4, and at the register port in the interface
specification, section 9.3. A core reset returns every register to its reset
value, so the programming of Section 9.1 is repeated after it.

In R14 the bench's reset runs passed at the minimum lengths, each reset alone
and both together, on the RTL and on the final netlist. The four-state
simulation of the final netlist left no handshake output unknown after each
reset, and a register read in the first cycle after each reset passed (8 of
8).

7. Port timing
==============

7.1 Port budgets
----------------

Every port except the clocks and resets is registered at the boundary, and
no path runs from an input to an output. The budgets are the external delays
as timed, against the mean clock arrival at the port registers, with every
input driven by ``BUFx2_ASAP7_75t_L`` and a load of 4 fF on every port. The
minimum external delay is 0 on every port. The block's share is the period
less the external delay and the setup uncertainty. The budgets of mode
``func``, and the one rule of mode ``shift``, are given in the following table
(specification, section 9.2).

====================================  ===========  ====================  ============
Ports                                 Clock        External delay (ps)   Block (ps)
====================================  ===========  ====================  ============
``smp_*``                             ``clk``      355                   507
``ftr_*``                             ``clk``      400                   462
``axi_*``                             ``clk``      490                   372
``cfg_*``                             ``cfg_clk``  2,000                 1,880
``scan_en``, ``scan_in`` and          ``clk``      266.7 (30%)           595
``scan_out`` 0 to 15
``scan_in[16]``, ``scan_out[16]``     ``cfg_clk``  1,200 (30%)           2,680
``rst_n``, ``cfg_rst_n``              none         889 maximum delay,    none
                                                   no hold check
Every port in ``shift``               either       3,000 (30%)           6,973 or 6,880
====================================  ===========  ====================  ============

In mode ``func`` ``scan_en`` is held at 0 by case analysis, so the chip keeps
it at 0 outside scan shift. In the view SDCs each budget names, as its
reference pin, a register clocked at the mean arrival of both corners.

7.2 Timing results
------------------

The figures of the whole sign-off run of R15 (release 1.2) on the routed
and extracted design are given in the following table. Every check is met.

=================================  ======  ===================================================
Check                              Corner  Result
=================================  ======  ===================================================
Setup WNS, ``func``                SS      +10.1 ps, ``g_lane[1].u_lane.line_read.line_data[24]``
                                           to ``...interp.feature[1].x_product[15]``
Setup WNS, ``func``                TT      +111.4 ps, ``axi_arready`` to a gate enable
Setup WNS, ``func``                FF      +159.0 ps, ``axi_arready`` to a gate enable
Output setup WNS, ``func``         SS      +53.9 ps, ``axi_araddr[3]``
Hold WNS, ``func`` and ``shift``   SS      +13.0 ps, at a scan input in the interpolator
Hold WNS, ``func`` and ``shift``   TT      +10.4 ps, at a scan input in the binner
Hold WNS, ``func`` and ``shift``   FF      +4.2 ps, ``axi_rdata[6]`` to ``u_axi_read.r_data[6]``
Output hold WNS                    FF      +37.3 ps, ``ftr_data[36]``
Setup WNS, ``shift``               SS      +6,548.7 ps
Slew, worst pin                    SS      319.2 ps against 320 ps, no pin over, at an
                                           input of a cell that the ECO added
Slew, worst pin                    TT      307.0 ps, no pin over
Slew, worst pin                    FF      318.0 ps, no pin over
Capacitance, worst pin             any     12.15 of 23.04 fF, no pin over
=================================  ======  ===================================================

8. Scan
=======

The block has full scan. Scan flops are inserted in layout, so the RTL drives
``scan_out`` at 0 and does not read ``scan_in``, and the chains exist only in
the netlist view. They are described in the following table.

====================  ====================================================  ===================
Item                  Value                                                 Source
====================  ====================================================  ===================
Chains                17, ``scan_in[15:0]`` to ``scan_out[15:0]`` on        Specification 8.4
                      ``clk`` and ``scan_in[16]`` to ``scan_out[16]`` on
                      ``cfg_clk``
Flops on chains       16,720, every flop of the block                       R14
Length of each chain  1,039 on chains 0, 2, 4, 6, 8, 9, 11, 13 and 15,      R14
                      1,040 on chains 1, 3, 5, 7, 10, 12 and 14, 89 on
                      chain 16
Shift                 100 MHz, both clocks at 10 ns, ``scan_en`` at 1       Specification 2.1
Lockup latches        none, since no chain mixes the two clocks             Specification 2.1
====================  ====================================================  ===================

ASAP7 scan flops have only an inverting output (QN), which drives the next
flop's scan input. A bit is therefore inverted by each flop that it passes.
A chain of *n* flops delivers ``scan_in`` at ``scan_out`` inverted when *n*
is odd and unchanged when *n* is even, and the content of a flop reaches
``scan_out`` inverted once for every flop from it to the end of the chain,
itself included. The pattern generator must model this from the chain order
in the netlist view.

Chains 0 to 15 therefore deliver ``scan_in`` inverted where they hold 1,039
flops and unchanged where they hold 1,040, and chain 16 delivers it inverted
(R14).

In R14 a flush and a random pattern were shifted through every chain of the
final netlist, and each came out after exactly the chain's length (18 of 18
items).

9. Register programming
=======================

The registers live in the ``clk`` domain and are reached through the
four-phase port on ``cfg_clk``. ``cfg_ack`` rises within 16 ``cfg_clk``
cycles of ``cfg_req`` and falls within 4 cycles of ``cfg_req`` falling. The
handshake and the register map are given in the interface specification,
sections 6.1 and 6.2.

9.1 At start
------------

After ``rst_n`` every register holds its reset value, ``CTRL.ENABLE`` is 0
and the caches are invalid. The block is programmed with the writes of the
following table, in that order.

====  ================  ===================  =================================================
Step  Address           Register             Value
====  ================  ===================  =================================================
1     0x008             ``BATCH_TIMEOUT``    idle cycles that close a partial batch, only where
                                             the reset value 0x0100 does not suit
2     0x100 + 16 *L*    ``LEVEL_RES[L]``     resolution *R*, 1 to 1,024
3     0x104 + 16 *L*    ``LEVEL_BASE[L]``    table byte base, bit 0 reads 0
4     0x108 + 16 *L*    ``LEVEL_MODE[L]``    bit 0 ``ENABLE``, bit 1 ``DIRECT``
5     0x000             ``CTRL``             0x1 (``ENABLE``)
====  ================  ===================  =================================================

Steps 2 to 4 are written for each level *L* in use. A level left disabled
makes no lookup and gives features of 0. No invalidate is needed after
``rst_n``, because the caches start invalid.

9.2 On a scene change
---------------------

The level registers may be written only while the block is disabled and idle,
and a change must be followed by an invalidate before the block is enabled
again. A scene change therefore runs as follows.

1. Write ``CTRL`` = 0x0. ``smp_ready`` falls, and a partial batch closes once
   the other bank has finished its release. Every sample already accepted
   still leaves with its eight beats, so the MLP engine must keep taking
   beats and the fabric must keep answering reads.
2. Read ``STATUS`` (0x004) until bit 0 (``IDLE``) is 1. ``IDLE`` may rise one
   cycle after the last beat is taken.
3. Write ``LEVEL_RES``, ``LEVEL_BASE`` and ``LEVEL_MODE`` of the levels that
   change.
4. Write ``CTRL`` = 0x2 (``INVALIDATE``, with ``ENABLE`` still 0).
5. Where counts per scene are wanted, read each ``LEVEL_MISSES`` and write it
   0, and write ``STATUS`` = 0x6 to clear ``AXI_ERROR`` and ``AXI_STRAY``
   (bit 2 is read as 0 and ignored on write up to release 2.0).
6. Write ``CTRL`` = 0x1.

``CTRL.ENABLE``, ``BATCH_TIMEOUT``, ``LEVEL_MISSES``, ``STATUS.AXI_ERROR``
and ``STATUS.AXI_STRAY`` may be written at any time. A ``BATCH_TIMEOUT`` of 0
written while the batch timer runs has one exception, given in the interface
specification, section 4.3.

10. Hand-off views
==================

10.1 Views
----------

``make views`` writes the views from the final database, and ``make power``
writes the three power reports. The views at hand were written from the
final database of R15 and each was read back once. They are listed in the
following table.

=======  ===========================  ==========================  ==============================================
View     File                         Corner or mode              Content
=======  ===========================  ==========================  ==============================================
GDS      ``hge_top.gds``              none                        layout, top cell ``hge_top``, 144.1 MB (R15)
LEF      ``hge_top.lef``              none                        abstract with the pins of Sections 2 and 3,
                                                                  M1 to M9 obstructed
Liberty  ``hge_top_slow.lib``         SS (0.63 V, 100 C), func    timing model, tree propagated, extracted
                                                                  parasitics
Liberty  ``hge_top_fast.lib``         FF (0.77 V, 0 C), func      timing model, tree propagated, extracted
                                                                  parasitics
Netlist  ``hge_top.v``                none                        final netlist with the scan chains, without
                                                                  taps, fill and decap
SPEF     ``hge_top_slow.spef``,       SS and FF                   routed parasitics, the same at both corners
         ``hge_top_fast.spef``
SDC      ``hge_top_func.sdc``         func                        constraints with reference pins resolved,
                                                                  units ps and fF
SDC      ``hge_top_shift.sdc``        shift                       as for ``func``
Power    workload, quarter and idle   TT (0.7 V, 25 C), func      power of each load with extracted parasitics
         reports
=======  ===========================  ==========================  ==============================================

The kit has one extraction rule set, nominal only, so the slow and fast SPEF
carry the same parasitics. The Liberty views model mode ``func`` only, so
mode ``shift`` is timed at the chip on the netlist with the SPEF and the
shift SDC.

10.2 Power
----------

The power of the three loads, from the bench's runs on the final netlist with
its extracted parasitics at TT, is given in the following table. The ratios
are of standard-cell power, as the specification, section 8.3, bounds them.

=======  ======================================  ==============  =============  =============  =====
Load     Bench run                               Standard cells  SRAMs          Ratio to full  Limit
=======  ======================================  ==============  =============  =============  =====
Full     ``test=workload``, one sample per 8     42.6 mW (R15)   18.9 mW (R15)  100%           none
         cycles
Quarter  ``test=quarter``, one sample per 32     14.5 mW (R15)   9.9 mW (R15)   33.96% (R15)   40%
         cycles
Idle     ``test=idle``, inputs quiet, caches     5.77 mW (R15)   6.8 mW (R15)   13.55% (R15)   15%
         warm
=======  ======================================  ==============  =============  =============  =====

Both ratios meet their limits. At idle the clock network takes 5.07 of the
5.77 mW of standard-cell power (R14): the trunk ahead of the gate clones
toggles in every cycle. Of the 6.8 mW of SRAM power at idle, the two sort
bank SRAMs take 3.15 mW each in their typical models and the four lane
SRAMs only their leakage (R14, idle report).

Sign-off's own power figure for the full-load run is 66.6 mW at TT, of which
9.2 mW is in the clock network (R15).

10.3 Release 2.0
----------------

``make fast-views`` writes the same views of release 2.0 into
``build/views_fast`` from its final database, with the speed grade's RTL
and its constraints at 800 ps (``constraints/hge_fast_func.sdc`` with
``HGE_CLK_PERIOD`` = 800), and reads each back. The outline, the supply pins, the pin edges and
the ports' timing are release 1.x's. Two pins of the east edge trade
places: ``ftr_ready`` stands at y 60.588 um, where release 1.x has
``ftr_data[36]``, and ``ftr_data[36]`` at y 135.852 um, where release 1.x
has ``ftr_ready``, so that ``ftr_ready`` enters level with the output
registers that it selects. Every other pin stands where section 2.2
gives it. A chip that holds release 1.3 takes release 2.0 in the same
place once those two nets are routed to their new pins, with ``clk`` at
800 ps. Release 2.0's power at the three loads, from ``make
fast-own-checks`` on the final netlist of run R20, is given in the
following table.

=======  ==============  =============  =============  =====
Load     Standard cells  SRAMs          Ratio to full  Limit
=======  ==============  =============  =============  =====
Full     42.077 mW       20.952 mW      100%           none
Quarter  14.641 mW       10.885 mW      34.79%         40%
Idle     6.181 mW        7.498 mW       14.69%         15%
=======  ==============  =============  =============  =====

Release 2.0 passed the sign-off command on run R20's layout (run record
R20) but is not signed off (Section 12). Its views come from R20's final
database; those of R18, whose layout missed
setup, are not to be used. Its 960 spare cells are listed in
``doc/spare_cells.rst``, with their location and master, for metal-only
changes.

10.4 Release 2.1
----------------

Release 2.1 is release 2.0 with ``STATUS.AXI_STRAY`` (interface
specification, section 6.4). The change is wired in metal on release
2.0's spare cells, so the outline, the LEF, every pin and its place, the
supply grid, the clock inputs and the port budgets are release 2.0's,
and a chip that holds release 2.0 takes release 2.1 without a change of
floorplan or routing. For the integrator the change is in software: a
stray or repeated R beat sets ``STATUS[2]`` and no longer sets
``AXI_ERROR``, and a scene change clears both with ``STATUS`` = 0x6.
Two scan chains are one flop longer, each holding one of the two new
flops, so a tester pattern set of release 2.0 must be generated again
from release 2.1's chain report.

``make meco-views`` writes release 2.1's views into ``build/views_meco``
from its final database, as ``make fast-views`` does for release 2.0,
and reads each back. Release 2.1 passed the sign-off command on run R25
but is not signed off (Section 12), and its views were not written from
R25's database.

10.5 Releases 1.4 and 2.2
-------------------------

Releases 1.4 and 2.2 count a read as outstanding from its AR handshake
(interface specification, section 6.5). An R beat for a read that is not
yet offered on AR, is still offered there or has its AR handshake at the
same edge is dropped as a stray. Release 1.4 flags it in ``AXI_ERROR`` and
release 2.2 in ``AXI_STRAY``. A fabric that answers every read only after
its AR handshake, as AXI4 requires, sees no other change, and the
programming of Section 9 stands.

Release 2.2 is an ECO on release 2.1's final database, so its outline, LEF,
pins and their places are release 2.1's, and a chip that holds release 2.1
takes release 2.2 in the same place.

Release 1.4 is a new layout of the base grade in the same outline. Its
floorplan, macro places and pins come from the same scripts as those of
releases 1.1 to 1.3, so the pin list, the pin order and each pin's place
are those of Section 2.2. Its scan chains are stitched anew, so tester
patterns must be generated from release 1.4's chain report. Release 1.4
is signed off on run R28's build. Release 2.2 passed the sign-off
command on run R27 but is not signed off (Section 12). No views of
either release have been written.

11. Typical-only SRAM models
============================

The three SRAM masters are the kit's fakeram models. Each has one typical
Liberty view (0.7 V, 25 C, 218 ps clock to output, 50 ps setup) and no
layout. The following rest on them:

- Timing at SS and FF of every path into or out of an SRAM, which uses the
  typical arcs with a 10% derate in place of a slow or fast view. This
  includes the SRAM paths in both Liberty views and the hold at the SRAM
  inputs, which R14 meets at every corner.
- The SRAM power in the power reports (18.9, 9.9 and 6.8 mW, R14).
- The IR drop, which takes the SRAMs at 1.2 and 0.6 mW from the
  specification rather than from any model.
- The GDS, in which the three SRAM cells are empty (R14), since the kit has
  no layout for them. Sign-off's DRC and LVS took them as their LEF pins
  alone. Their layout must come with the memories that replace the models.

12. Open items
==============

Release 1.4 is signed off: its whole sign-off run (R28) passed and the
project's own checks passed on its final database, ``scan_en`` included.
The other releases passed the sign-off command on their runs (1.1 on R14
and R15, 1.2 on R15, 1.3 on R17, 2.0 on R20, 2.1 on R25, 2.2 on R27) but are not
signed off, since the ``scan_en`` network is not shown within its budget
(specification, section 9.2). In releases 2.0 to 2.2 it misses the
533 ps budget: 2,041.3 ps at SS on releases 2.1 and 2.2. In releases 1.1
to 1.3 it was not measured. The following items are open for the chip.

1. The DRC deck judges sampled windows of the die. Thirteen draws on
   R15's GDS (the whole run's and seeds 2 to 13) judged 331 distinct
   windows of 420 without a violation, among them 22 that meet a cell that
   the ECO added, and the other 89 have not been judged. Inside the windows,
   markers in rules that stock blocks also break are not judged by
   sign-off.
2. The routed clock report has no TT scene, so the spread over the
   registers at TT is not given (Section 5.2). Sign-off gives the mean
   arrival and the port skew at every corner.
3. The M8 and M9 supply pins stop 2.16 um inside the outline, and the
   abstract obstructs both layers over that margin (R14 LEF). How the chip
   grid is joined to the pins across it has not been tried.
4. No halo or spacing to a neighbouring block has been specified.
5. Every figure at SS and FF that involves an SRAM rests on its
   typical-only model (Section 11).
