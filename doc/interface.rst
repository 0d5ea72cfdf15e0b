..
   ============================================================================
   interface.rst
   Ports, registers and ordering rules of the encoder
   ============================================================================

=================================
EATON-HGE interface specification
=================================

1. Interfaces
=============

EATON-HGE has four interfaces. Samples enter on a valid/ready stream on the
west edge, features leave on a valid/ready stream on the east edge, table
entries are read over an AXI4 read master on the north edge, and a four-phase
register port on ``cfg_clk`` sits on the south edge with the clocks, resets and
scan ports. Every port except the clocks and resets is registered at the
boundary, every ready and valid output is a register output, and no path runs
from an input port to an output port. The arithmetic and the internal design
are given in the specification, and the reference model gives every expected
feature. This document describes release 2.2. Section 6.3 gives what
release 1.2 changed from release 1.1, section 6.4 what release 2.1
changed from release 2.0, and section 6.5 what releases 1.4 and 2.2
change from releases 1.3 and 2.1. Releases 1.3 and 2.0 have release
1.2's interface. Releases 2.0 to 2.2 run ``clk`` at 800 ps with the same
external budgets.

2. Ports
========

The ports are listed in the following table. The budget is the external delay
against the mean clock arrival at the port registers, in mode ``func``. In mode
``shift`` every port has 30% of the 10 ns period on each side.

=================  =====  ====  ========  =====  =======  ====================================================
Name               Width  Dir   Clock     Edge   Budget   Meaning
=================  =====  ====  ========  =====  =======  ====================================================
``clk``            1      in    clk       south  none     Core clock, 1.125 GHz
``rst_n``          1      in    async     south  none     Core reset, active low
``cfg_clk``        1      in    cfg_clk   south  none     Configuration clock, 250 MHz
``cfg_rst_n``      1      in    async     south  none     Configuration reset, active low
``smp_valid``      1      in    clk       west   355 ps   Sample offered
``smp_ready``      1      out   clk       west   355 ps   Sample accepted at an edge where both are high
``smp_data``       64     in    clk       west   355 ps   {id[63:48], z[47:32], y[31:16], x[15:0]}, coordinates UQ0.16
``ftr_valid``      1      out   clk       east   400 ps   Beat offered
``ftr_ready``      1      in    clk       east   400 ps   Beat taken at an edge where both are high
``ftr_data``       64     out   clk       east   400 ps   Two levels, four signed Q7.8 features (Section 4)
``ftr_id``         16     out   clk       east   400 ps   Sample ID of the beat
``ftr_group``      3      out   clk       east   400 ps   Beat number within the sample, 0 to 7
``axi_arvalid``    1      out   clk       north  490 ps   AR valid
``axi_arready``    1      in    clk       north  490 ps   AR ready
``axi_araddr``     32     out   clk       north  490 ps   Byte address of a 2-byte table entry, always even
``axi_arid``       5      out   clk       north  490 ps   Read ID {lane, fill slot, corner[2:0]}
``axi_arlen``      8      out   clk       north  490 ps   Constant 0 (one beat)
``axi_arsize``     3      out   clk       north  490 ps   Constant 1 (2 bytes)
``axi_arburst``    2      out   clk       north  490 ps   Constant 01 (INCR)
``axi_rvalid``     1      in    clk       north  490 ps   R valid
``axi_rready``     1      out   clk       north  490 ps   R ready, high whenever the core is out of reset
``axi_rdata``      64     in    clk       north  490 ps   Entry in bits 8a + 15 to 8a, a = address bits [2:0]
``axi_rid``        5      in    clk       north  490 ps   ID of the read answered
``axi_rresp``      2      in    clk       north  490 ps   Bit 1 set (SLVERR, DECERR) is an error, OKAY and EXOKAY are not
``axi_rlast``      1      in    clk       north  490 ps   Ignored, every read is one beat
``cfg_req``        1      in    cfg_clk   south  2.0 ns   Access request (Section 6)
``cfg_we``         1      in    cfg_clk   south  2.0 ns   1 for a write, 0 for a read
``cfg_addr``       12     in    cfg_clk   south  2.0 ns   Byte address, bits [1:0] ignored
``cfg_wdata``      32     in    cfg_clk   south  2.0 ns   Write data
``cfg_ack``        1      out   cfg_clk   south  2.0 ns   Access acknowledge
``cfg_rdata``      32     out   cfg_clk   south  2.0 ns   Read data while ``cfg_ack`` is high, 0 after a write
``scan_en``        1      in    both      south  30%      Scan shift enable, also the test enable of every clock gate
``scan_in``        17     in    both      south  30%      Chain inputs, 0 to 15 on ``clk``, 16 on ``cfg_clk``
``scan_out``       17     out   both      south  30%      Chain outputs, driven 0 before scan insertion
=================  =====  ====  ========  =====  =======  ====================================================

The AXI ID width is log2(``LANES``) + 4, which is 5 at the built value
``LANES`` = 2. Outside scan shift ``scan_en`` must be 0.

3. Sample input
===============

A sample is accepted at each ``clk`` edge at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_ready`` is high when ``CTRL.ENABLE`` is 1,
the core is out of reset and the filling bank and input skid have room. The
sender may raise ``smp_valid`` at any time and may lower ``smp_valid`` or change
``smp_data`` while ``smp_ready`` is low.

Accepted samples are written into the filling bank in arrival order. A bank
closes as a batch when it holds 256 samples. It also closes when it holds at
least one sample, no sample has been accepted for ``BATCH_TIMEOUT`` cycles or
``CTRL.ENABLE`` is 0, and the other bank has finished its release. Batches are
released in the order in which they closed. Within a batch, samples are
released by coarse voxel {z[15:14], y[15:14], x[15:14]} in ascending order 0
to 63, and in arrival order within a voxel (a stable counting sort).

4. Feature output
=================

4.1 Beats
---------

Each sample leaves as eight beats with ``ftr_group`` 0 to 7 in order, and
samples leave in release order, not in arrival order. Beats of different
samples never interleave. A beat is taken at each ``clk`` edge at which
``ftr_valid`` and ``ftr_ready`` are both high. Once ``ftr_valid`` is high it
stays high, with ``ftr_data``, ``ftr_id`` and ``ftr_group`` unchanged, until
the beat is taken, except through ``rst_n``. ``ftr_valid`` may be low between
beats of one sample.

Beat *g* carries level 2\ *g* in bits [31:0] and level 2\ *g* + 1 in bits
[63:32], each as {feature 1 in bits [31:16], feature 0 in bits [15:0]}, in
signed Q7.8. A disabled level gives 0 for both features. Every feature equals
the reference model's for the configuration and the table contents, whatever
the order of AXI responses, the back-pressure and the hit and miss pattern.
The error case is given in Section 5.3.

4.2 Throughput
--------------

With warm caches, samples offered at least every 8 cycles and ``ftr_ready``
held high, the block delivers one sample every 8 ``clk`` cycles, sustained
across bank switches. The testbench prints the mean as
``FIGURE hit_cycles_per_sample`` over a window without misses. Each miss may
cost one cycle, and a miss waits for its eight reads.

4.3 Hit latency at the ports
----------------------------

The hit latency is measured on a lone sample. The block is idle, enabled, with
the sample's sixteen lines valid and ``ftr_ready`` high. The sample is accepted
at ``clk`` edge *a*, and ``BATCH_TIMEOUT`` is *T*. The binner then reads it
from the sort bank at edge *a* + *T* + 4 exactly. The hit latency is the edge
at which the output register raises ``ftr_valid`` of its beat 0, less *a* +
*T* + 4. The MLP engine first samples that beat one edge later. The hit
latency is at most 16 cycles, and 15 is planned. The testbench prints it as
``FIGURE hit_latency_cycles``.

A ``BATCH_TIMEOUT`` written while the batch timer still counts down an
earlier value applies from the next accepted sample. When the new value is
0, a sample accepted while more than one cycle of the earlier count is left is
read one edge later, at *a* + 5, since the release clock gate opens ahead only
when the running timer is about to expire; its hit latency is then 16 cycles.

5. AXI4 read master
===================

5.1 Reads
---------

Each miss of a lane reads the eight corner entries of one cell, one read per
corner. Every read is one beat of 2 bytes (ARLEN 0, ARSIZE 1, ARBURST INCR) at
an even address. The read ID is {lane, fill slot, corner}, and a fill slot
sends its next fill's reads only after every beat of its last fill, so no
two reads in flight share an ID. ``axi_arvalid`` stays high with
``axi_araddr`` and ``axi_arid`` unchanged until ``axi_arready`` is high. A
read is outstanding from its AR handshake, the edge at which ``axi_arvalid``
and ``axi_arready`` are both high, until the edge that takes its R beat. At
most 16 reads per lane are outstanding (32 at ``LANES`` = 2), eight for each
of its two fill slots.

Within one lane the reads of a fill leave in corner order 0 to 7, and the fills
leave in the lane's miss order. All eight reads of a fill leave before the next
fill's first. When both lanes have a read waiting, the AR channel grants them
in round robin. The order of reads between the two lanes is free and is not
checked.

5.2 Responses
-------------

``axi_rready`` is high whenever the core is out of reset. R beats may return in
any order and interleaved across lanes and fill slots. Each beat is routed by
``axi_rid`` to its lane, slot and corner, and the entry is taken from
``axi_rdata`` at the byte lane given by the read's address bits [2:0].
``axi_rlast`` is not used.

A beat whose ID is not outstanding (a stray beat) is accepted, dropped and
sets ``STATUS.AXI_STRAY``, whatever its response. It changes no feature.
Stray beats include a second beat for a read already answered, a beat for a
read not yet offered on AR or still offered there, and a beat taken at the
same edge as its read's AR handshake. A read that is not yet outstanding is
not affected by such a beat and takes the first beat with its ID after its
handshake. Releases up to 2.0 set ``STATUS.AXI_ERROR`` for a stray beat
instead (Section 6.4).

5.3 Errors
----------

A beat with ``axi_rresp`` bit 1 set (SLVERR or DECERR) to an outstanding read
gives its corner the entry 0 and sets ``STATUS.AXI_ERROR``. The fill is still used by every lookup
already waiting for it, and the line is then made invalid unless a younger
miss to the same line is waiting, so the next lookup of that cell reads the
table again. Where the fabric answers an address with an error every time, every
feature equals the reference model's with that address giving 0. Where an error
is transient, only the samples served by the errored fill see the 0.

6. Register port
================

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``. Each access runs
as follows.

1. The master drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four unchanged until it sees ``cfg_ack`` high.
2. The block performs the access in the ``clk`` domain and raises ``cfg_ack``
   at a later ``cfg_clk`` edge. For a read, ``cfg_rdata`` holds the register's
   value while ``cfg_ack`` is high. For a write it is 0.
3. The master drops ``cfg_req``.
4. The block drops ``cfg_ack`` at a later ``cfg_clk`` edge.
5. The master may raise ``cfg_req`` for the next access once it sees
   ``cfg_ack`` low.

If ``cfg_ack`` falls while ``cfg_req`` is still high, which only ``cfg_rst_n``
causes, the master keeps ``cfg_req`` and the request fields unchanged until
``cfg_ack`` rises again, because the request is performed again as a new
access.

With both domains out of reset, ``cfg_ack`` rises within 16 ``cfg_clk`` cycles
of ``cfg_req`` and falls within 4 cycles of ``cfg_req`` falling. The exact
counts are not specified. The block never raises ``cfg_ack`` without a
request, except in a ``cfg_rst_n`` reset before ``cfg_ack`` is held low
(Section 9.2). An access that starts while the core is in reset is
acknowledged only after the core has left reset. ``cfg_clk`` may stop while
``cfg_req`` and ``cfg_ack`` are both low. It must run through ``cfg_rst_n``.

6.2 Register map
----------------

The registers live in the ``clk`` domain. Each holds the value last written,
and no read has a side effect. ``cfg_addr`` bits [1:0] are ignored. Unmapped
addresses read 0 and ignore writes, and unlisted bits of a register read 0 and
ignore writes. Level *L* (0 to 15) has its four registers at 0x100 + 16 *L*.
The registers are listed in the following table.

================  =================  =======  ======  =======  ====================================================
Address           Register           Bits     Access  Reset    Meaning
================  =================  =======  ======  =======  ====================================================
0x000             CTRL               [0]      RW      0        ENABLE, 0 holds ``smp_ready`` low (Section 7)
\                 \                  [1]      W1P     0        INVALIDATE, 1 clears every line valid bit, reads 0
0x004             STATUS             [0]      RO      1        IDLE (Section 7)
\                 \                  [1]      W1C     0        AXI_ERROR, sticky, set by an error response to an outstanding read
\                 \                  [2]      W1C     0        AXI_STRAY, sticky, set by an R beat whose ID is not outstanding
0x008             BATCH_TIMEOUT      [15:0]   RW      0x0100   Cycles without an accepted sample that close a partial batch
0x100 + 16 L      LEVEL_RES[L]       [10:0]   RW      1        Resolution R, 1 to 1,024, held to that range on write
0x104 + 16 L      LEVEL_BASE[L]      [31:1]   RW      0        Table byte base, bit 0 reads 0
0x108 + 16 L      LEVEL_MODE[L]      [0]      RW      0        ENABLE of the level
\                 \                  [1]      RW      0        DIRECT, direct indexing where (R + 1)^3 is at most 2^18
0x10C + 16 L      LEVEL_MISSES[L]    [31:0]   RW      0        Miss counter, wraps at 2^32
================  =================  =======  ======  =======  ====================================================

RW is read and write, RO read only, W1P a write-1 pulse and W1C write 1 to
clear. A miss is a tag-check miss of an enabled level, one for each line fill
requested. A disabled level makes no lookup, no miss and no memory access.
A write to ``LEVEL_RES`` stores its field held to the range 1 to 1,024. A
field value of 0 is stored as 1, and a field value of 1,025 to 2,047 is stored
as 1,024. Every other value is stored as written, and a read returns the stored
value. Bits [31:11] of the write data are ignored, as for every register, so a
written 2,048 has the field value 0 and is stored as 1. Every feature is
therefore computed from a supported resolution.

Without error responses the miss counts equal the reference model's, because
lookups of a lane are handled in order and the cache state depends only on that
order. After an error response a line is fetched again, and the count can then
exceed the model's by the number of such fetches, which depends on timing.

6.3 Changes from release 1.1
----------------------------

Release 1.1 stored the ``LEVEL_RES`` field as written. Its values 0 and 1,025
to 2,047 gave unspecified features, although the block never hung and every
accepted sample still left with eight beats. Release 1.2 holds the field to
the range 1 to 1,024 on write, as given in Section 6.2. The reset value, the
other registers, the handshake and every feature for a value of 1 to 1,024
are as in release 1.1.

6.4 Changes from release 2.0
----------------------------

Release 2.1 tells a fabric that answers twice or with a wrong ID from one that
answers with an error. It adds ``STATUS[2]``, ``AXI_STRAY``, which a stray R
beat sets whatever its response, and ``AXI_ERROR`` is then set only by an
error response to an outstanding read. Both bits are sticky and write-1 to
clear, reset to 0 with the core, and a new event wins over a clear in the same
cycle. A read of ``STATUS`` in the cycle that an event arrives returns the bit
as it stood before the event. Features, miss counts, throughput, hit latency,
the handshake and every other register are as in release 2.0. Releases 1.1 to
2.0 read ``STATUS[2]`` as 0 and set ``AXI_ERROR`` for both kinds of event.

6.5 Changes from releases 1.3 and 2.1
-------------------------------------

Releases 1.4 and 2.2 count a read as outstanding from its AR handshake, as
given in Section 5.1. A beat whose read has not had its AR handshake, or
has it at the same edge, is a stray beat (Section 5.2). Release 1.4 sets
``AXI_ERROR`` for it, as for every stray beat of releases 1.x. Release 2.2
sets ``AXI_STRAY`` and leaves ``AXI_ERROR`` clear, whatever the response.
Releases 1.1 to 1.3, 2.0 and 2.1 count a read as outstanding once it enters
the block's AR output register or skid, before its handshake. They take a
beat for such a read as its data, drop the read's own beat later as a stray,
and set ``AXI_ERROR`` when the early beat carries an error. Where every R
beat follows its read's AR handshake, as AXI4 requires, releases 1.4 and
2.2 behave as releases 1.3 and 2.1 in features, miss counts, throughput,
hit latency, registers and handshake.

7. Enable, idle and configuration changes
=========================================

Clearing ``CTRL.ENABLE`` only holds ``smp_ready`` low and closes any partial
batch, once the other bank has finished its release. Every sample already
accepted is still released, looked up and sent as eight beats. Setting
``CTRL.ENABLE`` again lets samples in.

``STATUS.IDLE`` is 1 when no sample, lookup, fill, outstanding AXI read, pending
tag write or output beat remains anywhere in the block. The binner banks and
the input skid are empty, the issue stage is idle, the lanes are empty and the
output unit holds no beat. It is computed in a register, so it may rise a
cycle after the last beat is taken. An R beat counts as activity while it
is taken, so a stray beat reaching an idle block clears ``IDLE`` for one
cycle.

The level registers and ``CTRL.INVALIDATE`` may be written only while
``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. A change of ``LEVEL_RES``,
``LEVEL_BASE`` or ``LEVEL_MODE`` must be followed by an invalidate before the
block is enabled again. ``CTRL.INVALIDATE`` and ``CTRL.ENABLE`` may be set by
one write (``CTRL`` = 0x3) while the block is disabled and idle.
``CTRL.ENABLE``, ``BATCH_TIMEOUT``, ``LEVEL_MISSES``, ``STATUS.AXI_ERROR`` and
``STATUS.AXI_STRAY`` may be written at any time.

8. Where requests meet
======================

Where two requests can meet on one address or resource, the outcome, or that
the order is free, is given in the following table. Cases marked internal are
not visible at the ports except in timing, and the features still equal the
model's.

============================================  ========================================================================
Case                                          Outcome
============================================  ========================================================================
Counter write and increment in one cycle      The written value is kept and the increment of that cycle is lost.
Two increments of one counter                 Cannot meet. Each level belongs to one lane, and a lane reports at most
                                              one miss per cycle.
Counter read and increment                    The read returns the value before or after the increment. The order is
                                              free.
AXI_ERROR clear and a new error in one cycle  The flag stays set.
AXI_STRAY clear and a new stray in one cycle  The flag stays set.
Register read and a change of IDLE            The read returns the value before or after the change. The order is
                                              free.
Two lanes on AR                               Round robin between the lanes that have a read waiting. The order
                                              between lanes is free. Within a lane, corners 0 to 7 of a fill, fills in
                                              miss order.
R beats of outstanding reads                  Any order and any interleave. Each is routed by its ID.
Stray or repeated R beat                      Accepted, dropped, sets AXI_STRAY whatever its response, changes no
                                              feature. Releases up to 2.0 set AXI_ERROR instead. A beat for a read
                                              that has not had its AR handshake, or has it at the same edge, is a
                                              stray (Section 5.2). A repeat that arrives after the AR handshake of
                                              a new read with its ID is taken as the new read's answer.
Error response                                To an outstanding read, the corner is 0, AXI_ERROR is set, the line is
                                              fetched again later (Section 5.3).
Fill write and lookup read on the line SRAM   Internal. The fill write takes the port for one cycle. Lookups ahead of
                                              the miss read the old line, lookups behind it read the new line.
Tag write and tag read on the tag SRAM        Internal. Tag writes happen only in cycles without a lookup read. Until
                                              then the buffer's entry for the line wins in the compare.
Two misses on one line in flight              Internal. Each lookup reads the corners of its own cell.
Batch full and timeout in one cycle           The batch closes once, with 256 samples.
ENABLE cleared and a sample offered           A sample taken before ``smp_ready`` falls is processed. None is taken
                                              after.
Configuration change during traffic           Not allowed while the block is not disabled and idle. The features and
                                              miss counts are then unspecified, but the block never hangs and every
                                              accepted sample leaves with eight beats.
``ftr_ready`` low                             The beat is held unchanged until taken.
``axi_arready`` low                           The read is held unchanged until taken. It is not outstanding before
                                              its AR handshake, so an R beat with its ID until then is a stray.
``cfg_req`` raised while ``cfg_ack`` is high  Not allowed. The outcome is unspecified.
Request fields changed before ``cfg_ack``     Not allowed. The outcome is unspecified.
============================================  ========================================================================

9. Resets at the ports
======================

9.1 Core reset
--------------

``smp_ready``, ``ftr_valid``, ``axi_arvalid`` and ``axi_rready`` are low from
the third ``clk`` edge after ``rst_n`` falls, or from the fourth when the fall
lies inside the synchronizer's capture window. The core leaves reset at the
fifth ``clk`` edge after ``rst_n`` rises, or at the sixth. ``axi_rready`` is
high from the eighth edge at the latest. ``smp_ready`` stays low until
``CTRL.ENABLE`` is written 1, because its reset value is 0. All registers take
their reset values, so the configuration must be written again and the caches
start invalid. The AXI interconnect port must be reset with ``rst_n``. An R beat
offered in the first cycle after the reset is accepted once ``axi_rready`` is
high, and, as no read is outstanding, is dropped and sets
``STATUS.AXI_STRAY`` (``STATUS.AXI_ERROR`` up to release 2.0). ``rst_n`` must be
held low for at least 32 ``clk`` cycles.

9.2 Configuration reset
-----------------------

``cfg_ack`` is low from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls,
or from the fourth when the fall lies inside the synchronizer's capture
window. It stays low until the configuration side has left reset, at the
fifth ``cfg_clk`` edge after ``cfg_rst_n`` rises, or at the sixth when the rise
falls inside the synchronizer's capture window. A ``cfg_req`` that is high at
that edge is performed and acknowledged as a new access. ``cfg_rst_n`` must be
held low for at least 8 ``cfg_clk`` cycles. The core's state and
traffic are not affected.

9.3 Resets during a register transfer
-------------------------------------

A register transfer passes four phases at the port. In phase I neither signal
is high, in phase A ``cfg_req`` is high and ``cfg_ack`` low, in phase B both are
high, and in phase C ``cfg_req`` is low and ``cfg_ack`` high. A reset asserted
in each phase has the outcome given in the following table. Wherever the core is
reset, a write that it performed before its reset is lost, because the reset
returns every register to its reset value. Given the minimum length of
``rst_n``, an access performed before the core reset is acknowledged while
``rst_n`` is still low, if at all. A ``cfg_ack`` that rises after ``rst_n``
rises belongs to an access performed after the core reset.

=====  ==========================================  ==========================================  ==========================================
Phase  ``rst_n`` alone                             ``cfg_rst_n`` alone                         Both together
=====  ==========================================  ==========================================  ==========================================
I      No access is affected. An access started    No access is affected. A request raised     As for each alone. A request still high
       during the reset is acknowledged after the  during the reset is taken when the          after both resets is performed on the
       core leaves reset and acts on the reset     configuration side leaves reset.            reset state.
       state.
A      If ``cfg_ack`` rises while ``rst_n`` is     ``cfg_ack`` stays low, unless it rises      ``cfg_ack`` stays low, unless it rises
       low, the access was performed before the    before it is held low (Section 9.2). The    before it is held low (Section 9.2). The
       reset, so a write is lost and a read        access was then performed, as in phase B.   access was then performed, as in phase B.
       returns the old value. Otherwise the        Otherwise a write may or may not take       The registers are reset. A request still
       access is performed after the core leaves   effect and a read is lost. A request still  high after both resets is held until
       reset, so a write takes effect and a read   high after the reset is held until          ``cfg_ack`` rises and is performed once on
       returns the value after reset.              ``cfg_ack`` rises and is performed again    the reset state (Section 6.1).
                                                   as a new access (Section 6.1).
B      ``cfg_ack`` stays high until ``cfg_req``    ``cfg_ack`` falls. The access was           ``cfg_ack`` falls. A write is lost with
       falls, then falls. The access is never      performed. A request still high after the   the core reset. A request still high after
       repeated. A write is lost with the reset.   reset is held until ``cfg_ack`` rises and   both resets is held until ``cfg_ack``
                                                   is performed again as a new access          rises and is performed on the reset state
                                                   (Section 6.1).                              (Section 6.1).
C      ``cfg_ack`` falls as usual. A write is      ``cfg_ack`` falls. The access was           ``cfg_ack`` falls. A write is lost with
       lost with the reset. The next access waits  performed and a write keeps its effect.     the core reset.
       until the core has left reset.
=====  ==========================================  ==========================================  ==========================================

Under the rule of Section 6.1, repeating an access is harmless, because no
register has a read or write side effect beyond its value.
