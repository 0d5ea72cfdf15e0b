============================================
R11 Clock tree rebuilt, pointer write routed
============================================

1. Run
======

The RTL of design review row SP-17 (commit ``7802078``) went from synthesis
to a signed-off check of its routed database with the flow of commits
``78fb482`` and ``5ba8f93``. Every stage ran again, from synthesis on, in
the frozen outline of 276.048 x 140.400 um, which the flow now takes as
committed numbers and the floorplan check holds. R10 still computed its
outline from the synthesized area (15,011.9 um2 of cells with scan flops
and 4,915.7 um2 of macros in its floorplan log), which rounds to the same
271.728 x 136.080 um core, so R10 ran at the frozen outline too.

The changes against R09 and R10, each from a report of those runs, are
listed in the following table.

====================================  ==============================================================
Change                                Reason
====================================  ==============================================================
Fine gates clocked beside their       A fine gate sat under its coarse gate's subtree, two gate
coarse gates, enable the AND of both  delays and up to nine buffers below the root
Gates cloned per cluster of at most   A coarse gate at the root of a die-wide subtree was clocked
16 registers, driving them directly   370 to 385 ps before its enable's launching flops (R09, R10)
Trees on the two clock roots only     balancing delay ahead of the gates, not between gate and flops
SRAM clock pins kept as tree sinks,   the SRAMs were joined to a leaf after the tree, neither
each lane SRAM on its own clone       balanced nor sized for (R09 hold -68.8 ps at FF)
Bounded setup repair after the tree   no routed database had had any setup repair after the tree
and after global routing
Routed ECO in repair mode, each       extraction drops the router's patches from the database it
extraction in a session of its own    runs on
Scan order by clock arrival           chains ordered by clock depth stepped to later clocks
Scan input port buffers               ``scan_in[0]`` reached its first flop unbuffered (R09)
Feed-through BUFx2 removed            3,064 of the 11,472 synthesized BUFx2 drove one pin each
====================================  ==============================================================

2. Synthesis and placement
==========================

Synthesis gave 108,738 cells (R07: 108,665). ABC leaves a BUFx2 wherever
one of its outputs equals another signal, mostly a register's data taken
straight from another register, and uses BUFx2 for fanout. At the
floorplan, the 3,064 that drive a single cell pin and no port are
removed, and the 8,408 fanout buffers stay. Starting utilization is 53.5%
with taps (R07: 54.2%). Setup repair of the legal placement ended at WNS
-6.9 ps and TNS -0.05 ns with ideal clocks.

3. Clock tree
=============

The tree script (specification, section 8.2) clocked the 426 fine gates
beside their coarse gates and cloned the 440 gates into 2,092, 2,085 of
them on ``clk``. The tree builder then built trees on ``clk`` and
``cfg_clk`` alone, six levels of BUFx24 to 175 leaf buffers on ``clk``:

.. code-block:: text

   Clock gates: 426 fine gates clocked beside their coarse gates, 0 gates left without registers removed
   Clock gates: 440, 188 cloned into 1652 more
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 2087
   [INFO CTS-0100]  Leaf buffers 175
   [INFO CTS-0102]  Path depth 6 - 6

``make clock-report`` on the tree database, with placement parasitics,
compares it with R10's tree in the following table.

=====================================================  ===============  ===============
Figure, scene slow (fast)                              R10              R11
=====================================================  ===============  ===============
Insertion delay to registers                           520 to 617 ps    360 to 474 ps
                                                                        (225 to 334 ps)
Skew over the registers of ``clk``                     97 ps            114 ps (108 ps)
Registers within 380 to 440 ps                         n/a              94%
Most buffers from the port to a register               17               9
Gate clocked ahead of its enable's launching flops     up to 343 ps     up to 106 ps
=====================================================  ===============  ===============

Two probes on a copy of R10's placed database came first. Cloning alone,
with clusters of 48 and the tree builder's own subtrees below each clone,
left the root tree at six levels and two buffers below every gate, so the
gates still led their registers by about 160 ps and the worst enable
missed by 158 ps. Driving each cluster from its gate without buffers took
the lead to the gate's own delay.

After the tree, the design rules were repaired (48 buffers on 14 nets,
mostly the merged enables) and setup repair ran with a bound of 400
iterations. It ended at WNS -14.4 ps and TNS -0.06 ns (placement
estimate), where R10's tree before repair had -106.6 ps and -8.3 ns. The
SRAM clock lead moved the sort banks one and two buffers up the trunk.
The lane SRAMs stayed, since their input setup was under its 60 ps margin:

.. code-block:: text

   SRAM g_lane\[0\].u_lane.line_read.line_memory.memory: clock up 0 buffers, input hold -16.5 -> -16.5 ps, input setup -28.8 ps
   SRAM g_lane\[0\].u_lane.tag_check.tag_memory.memory: clock up 0 buffers, input hold -39.8 -> -39.8 ps, input setup 68.5 ps
   SRAM u_binner.g_bank\[0\].u_sram.u_ram: clock up 1 buffers, input hold 8.4 -> 19.0 ps, input setup 149.3 ps
   SRAM u_binner.g_bank\[1\].u_sram.u_ram: clock up 2 buffers, input hold 2.7 -> 46.3 ps, input setup 208.7 ps

The scan chains were then ordered by clock arrival. Hold repair before
global routing found 1,358 endpoints under its 5 ps margin (worst
-77.3 ps) and met all of them with 2,864 buffers, inside its bound of 3%
of cells; R09 stopped at that bound with 3,489 buffers and misses left.
A first try, with the chains still ordered by clock depth and shift paths
timed for setup at the functional clock, found 1,684 endpoints under the
margin, and its hold buffers then failed setup at 889 ps on the scan
inputs. On the tree database, 2,090 of the 2,841 endpoints with negative
hold slack were scan inputs. Shift paths are now kept out of setup in the flow (a scan
input is selected only in shift, which sign-off times at 10 ns).

4. Routing
==========

Global routing had no overflow (M2 at 56.7% of its capacity after the
layer adjustments of R09). Setup repair on global-route parasitics took
WNS from -79.8 to -21.2 ps and TNS from -8.45 to -0.30 ns over its 599
failing endpoints, in 4 minutes. With no overflow and setup within about
20 ps, detailed routing started, and it ended without violations in 39
minutes on 12 threads (R09: 1 h 41 min), at a peak of 38.0 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29727.
   [INFO DRT-0199]   Number of violations = 3070.
   [INFO DRT-0199]   Number of violations = 1886.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 600855 um.

The extracted routed database missed setup by 3.6 ps (TNS -5.7 ps) and
hold by 11.3 ps, and one scan enable pin of a gate clone had 426 ps of
slew. The routed ECO repaired it in two rounds, each from a fresh
extraction. The first inserted 7 buffers for slew and 109 for hold,
resized 19 cells and rerouted 278 nets, and its router went from 830
violations to 0 in 7 iterations. That left setup at -3.0 ps and a new slew
of 380 ps on a scan enable net that the round had buffered itself, whose
route came out resistive. The second round inserted 1 buffer for slew
and 2 for hold, resized 2 cells and rerouted 14 nets.

The second round left setup at -2.2 ps on one endpoint and hold at
+5.1 ps, and the slew of that scan enable net at 354.5 ps: its one new
buffer did not bring the net under the limit once routed.

.. code-block:: text

   eco after:
   worst slack max -2.2
   worst slack min 5.1
   tns max -2.2
   _197491__clone_4/SE                   320.00  354.54  -34.54 (VIOLATED)

5. Sign-off
===========

The whole sign-off run (``make signoff SIGNOFF_ARGS=--record`` on commit
``76d4a19`` with the documents of this record uncommitted) ended in

.. code-block:: text

   SIGNOFF OPEN hge (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with both open checks listed in ``signoff/pending``. Its main figures
against R09 are given in the following table; ``runs/signoff.csv`` holds
all 18 that it recorded.

===================================  ======================  ======================
Figure                               R09                     R11
===================================  ======================  ======================
Setup WNS, func, SS                  -133.1 ps               -2.2 ps (1 endpoint)
Setup WNS, func, TT and FF           n/a                     +113.5 and +153.7 ps
Hold WNS, func, SS, TT and FF        -49.2, -59.4, -68.8 ps  +19.7, +10.6, +5.1 ps
Hold WNS, shift, SS                  -68 ps (rst_n)          -13.0 ps (rst_n)
Pins over the 320 ps slew limit, SS  21                      21 (20 scan enables)
Mean clock arrival at SS, TT, FF     n/a                     321.6, 244.1, 200.3 ps
Clock skew / port register skew      n/a / 36.9 ps           74.9 / 27.8 ps
Clock pin slew                       44.6 ps                 46.3 ps
Static IR drop                       1.67% VDD               1.59%
Power, full load at TT (with SRAMs)  76.5 mW                 70.2 mW
Wire length                          601,455 um              600,992 um
Placed cells                         n/a                     109,927
===================================  ======================  ======================

The functional setup miss is one lerp path, from the y fraction register
to the next stage's product register. The shift-mode hold miss is the
path from ``rst_n`` through its port buffer and an inverter to the reset
synchronizer's first stage: the functional constraints take ``rst_n`` as
asynchronous with no hold edge, so the flow never repairs it, while the
shift mode times it as a data input against the port registers' mean clock.
Equivalence, gate-level simulation of the final netlist (8.0 cycles per
sample and 15 cycles of hit latency), LVS, DRC on 84 of the die's 420
windows, structure and crossings pass. Before the renaming step of the
ECO, the equivalence, RTL, structure and crossing checks could not read
the final netlist at all (see section 6).

The project's own checks on the final netlist gave the following.

.. code-block:: text

   scan_shift: 18 passed, 0 failed
   reset_x: 8 passed, 0 failed
   shares: cells 109927, SLVT 6234 (5.7%, at most 32%)
   shares: flops 16720, behind clock gates 16665 (99.7%, at least 85%)
   power_loads: workload standard cells    46.155 mW, SRAMs  18.932 mW, total    65.087 mW
   power_loads: quarter  standard cells    17.925 mW, SRAMs   9.873 mW, total    27.798 mW
   power_loads: idle     standard cells     9.173 mW, SRAMs   6.825 mW, total    15.998 mW
   power_loads: idle / full load 19.87%, limit 15%, FAIL
   power_loads: quarter / full load 38.84%, limit 40%, pass

Full-load cell power fell from 52.5 to 46.2 mW with the shallower tree,
but idle rose from 1.64 to 9.17 mW and quarter load from 13.3 to 17.9 mW.
In idle every unit gate is closed, and in R09 the free-running part of the
tree ended at 12 gate clock pins. With the gates merged and cloned at
their registers, the whole trunk, 175 BUFx24 leaf buffers and 2,085 gate
clock pins, runs in every cycle (design review row SP-19). The idle ratio
now fails its 15% bound.

``make views`` then built the hand-off views from R11's final database in
about 32 minutes, with the power reports at three loads, and read each one
back. An excerpt of its manifest:

.. code-block:: text

   commit      b38124c, with 6 changed tracked files
   database    .../6_final.odb, sha256 33a729211263afcbe12d58d5d57376a26c3070d3fe620f6f7c6f8f56202f80d4
   file                              bytes  sha256            built from                   seconds  read back
   hge_top.gds                   145580944  277f9f101d8189e6  6_final.gds 277f9f101d8189e6       0  KLayout, top cell hge_top, 276.048 x 140.400 um, 1463490 instances, 395 port labels as the RTL, 3 empty SRAM cells
   hge_top.lef                       63033  abf723e5b5a2d0f5  6_final.odb 33a729211263afcb      10  OpenROAD, 395 ports as the RTL, supplies VSS and VDD, 276.048 x 140.400 um
   hge_top_slow.lib                 309379  fb4f79899024f5fc  6_final.odb 33a729211263afcb      72  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top.v                      13683882  a0b56cbdbc99977c  6_final.odb 33a729211263afcb       8  OpenSTA on the slow libraries, 395 ports as the RTL, 109933 instances
   hge_top_slow.spef             173531736  e311d377817044a9  6_final.odb 33a729211263afcb      42  OpenSTA against the netlist, 395 ports as the RTL
   hge_top_func.sdc                 192614  b715434a9dec0e65  6_final.odb 33a729211263afcb      99  OpenSTA against the netlist, without warnings, clocks cfg_clk and clk

The changed tracked files were this record's documents and the Makefile's
new closing stage, which the views do not use; the database is that of the
flow of ``76d4a19``.

6. Unchecked and open
=====================

- Idle power fails its bound (19.87% of full load against 15%), from the
  ungated trunk to every gate clone. The fix is a coarse gate per unit at
  the root of that unit's part of the trunk, ahead of the clones: a coarse
  enable is a register, so the lead of a trunk subtree costs it little,
  while the fine enables keep their clones at the registers.
- Setup misses by 2.2 ps on one lerp path, shift-mode hold by 13.0 ps on
  the reset synchronizer's input, and 21 pins exceed the slew limit by up
  to 34.5 ps (FF), 20 of them scan enable pins of gate clones on one net.
  A closing ECO stage for all three (two slow buffers ahead of the
  synchronizer, slew repaired to 80% of the limit, setup with a 10 ps
  margin) was tried on this database as run R12, which has its own record.
- A flaw of the tree script, found by sign-off: it named each merged
  enable's AND gate like its output net, which Yosys cannot read back, so
  the first sign-off run of R11 failed equivalence, RTL, structure and
  crossings with a read error. The routed ECO now renames such instances
  (426 in R11); the tree script itself still makes the clash.
- The lane SRAMs were not moved up the trunk, since their write data came
  within 60 ps of setup, so their input hold is met by delay cells.
- The SRAM power stays that of typical-only views, an estimate.
- DRC judged 84 of the die's 420 windows in the whole run, and a second
  draw (``signoff run signoff/hge.toml --only drc --seed 2``) another 84
  on the same GDS, both without a violation; the draws may overlap, and a
  third was stopped unfinished when R12's final stage began to write the
  GDS.
- The flow's own timing sees the shift mode only through the functional
  constraints, which is why the reset synchronizer's shift-mode hold was
  found only at sign-off.
