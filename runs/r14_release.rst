==========================================================
R14 Release 1.1: second ECO round and flavour swaps
==========================================================

1. Run
======

Run R14 is release 1.1, the first build of ``hge`` to pass the sign-off command. It is R13's
clone and build folder, made empty at commit ``15e7a32``, fast-forwarded
to ``56c5964``, ``438dde4`` and ``e9ed88f``. Only the stages whose input
content changed were built again:

- ``56c5964`` runs the routed ECO in two rounds again. A setup repair that
  stops on RSZ-0074 is written down, and the round's next attempt repairs
  setup without buffering. The ECO stage and every stage after it were
  built again. Synthesis to detailed routing kept R13's stage hashes.
- ``438dde4`` adds the flavour stage after the ECO (specification, section
  8.2). The ECO kept its hash, and the flavour stage, the final stage and
  sign-off were built.
- ``e9ed88f`` empties the pending list, which no stage reads.

Every stage of R14 is therefore the one that a clean clone at ``e9ed88f``
builds. The whole sign-off run (``make signoff SIGNOFF_ARGS=--record``)
ran at ``e9ed88f`` and wrote ``runs/signoff.csv``.

2. Routed ECO
=============

The first round is R13's, run again from the same routed database. Its
first attempt stopped on DRT-1231 at the scan enable pin of
``g_lane[1].u_lane.refill.misses[313]``, as in R13, and its second attempt
routed that cell's nets again and met every router rule (334 changed
cells, 1,601 nets rerouted, 0 violations). Its extraction read setup
-7.0 ps at SS, as in R13.

The second round's first attempt stopped on RSZ-0074 in rebuffering, the
error of R13. The second attempt repaired setup without buffering. The
following lines are from its log.

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |   WNS  | ...
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -7.009 | u_regs.misses[511]
     28*|       0 |       8 |        0 |      0 |    10 | +0.0% |  5.796 | u_regs.misses[511]
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 11 changed cells, 27 nets of their neighbours
   eco: 0 router violations after repair

The report step's extraction then read setup -1.8 ps at SS on the same
endpoint, hold +5.0 ps and the worst slew at 318.0 ps.

3. Flavour swaps
================

The last endpoint is bit 31 of level 15's miss counter. Its path is an
18-gate carry chain, all SLVT, from ``u_regs.misses[481]`` to
``u_regs.misses[511]``. The capture clone ``u_gate_regs.u_icg_clone_36``
clocks the endpoint 70 ps before the launch clone
``u_gate_regs.u_icg_clone_27`` clocks the start (290.5 against 360.2 ps at
SS), and the ECO's sizing had nothing faster left. The flavour stage
(``flow/flavor_swap.tcl``) took the four endpoints below the ECO's 10 ps
margin. Its log gives the following swaps.

.. code-block:: text

   flavor before: setup -1.79 ps, tns -1.79 ps, hold 5.04 ps
   u_regs.misses[511]            SDFHx1 L -> SL  setup -1.79 -> 1.42   kept
   u_gate_regs.u_icg_clone_36    ICGx4 L -> R    setup 1.42 -> 7.27    kept
   u_regs.misses[447]            SDFHx1 L -> SL  setup 7.27 -> 7.27    undone
   ...interp.feature[1].y_high[31]   SDFHx1 L -> SL  setup 7.27 -> 9.80   kept
   _197609__clone_1              ICGx4 L -> R    setup 9.80 -> 9.80    undone
   ...interp.feature[0].x_product[15] SDFHx1 L -> SL  setup 9.80 -> 10.13  kept
   _197611__clone_9              ICGx2 L -> R    setup 10.13 -> 10.13  undone
   flavor after: 4 swaps, setup 10.13 ps, tns 0.00 ps, hold 5.04 ps

A review of the step (design review rows SP-25 to SP-28) found that the
RVT clone's delay is 60.3 ps at SS, 0.3 ps over the specification's range,
that its accept rule looks only at the worst slack of the design, that it
would try SRAM clock gates, and that two scan hops now step to a later
clock. None of these fails a check in R14. They stay open for the step's
next change.

4. Sign-off
===========

The whole sign-off run ended in the following verdict line.

.. code-block:: text

   SIGNOFF PASS hge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock beside it. Run
on the working copy at the same commit, ``signoff run signoff/hge.toml
--only lock`` passed (2 of 2 items). The project's own checks all passed:

.. code-block:: text

   scan_shift: 18 passed, 0 failed
   reset_x: 8 passed, 0 failed
   shares: cells 108483, SLVT 6421 (5.9%, at most 32%)
   shares: flops 16720, behind clock gates 16665 (99.7%, at least 85%)
   power_loads: workload standard cells    42.602 mW, SRAMs  18.932 mW, total    61.534 mW
   power_loads: quarter  standard cells    14.465 mW, SRAMs   9.873 mW, total    24.338 mW
   power_loads: idle     standard cells     5.772 mW, SRAMs   6.825 mW, total    12.597 mW
   power_loads: idle / full load 13.55%, limit 15%, pass
   power_loads: quarter / full load 33.95%, limit 40%, pass

The following table compares R14's figures with R13's, each from its whole
sign-off run or own checks.

======================================  ======================  ======================
Figure                                  R13                     R14
======================================  ======================  ======================
Setup WNS at SS / TT / FF               -7.0 / +111.1 / +159.2  +10.1 / +111.1 / +159.3
Setup endpoints missing at SS           1                       0
Hold WNS, both modes, SS / TT / FF      +13.0 / +10.4 / +4.3    +13.0 / +10.4 / +4.4
Worst slew                              318.0 ps (FF)           318.0 ps (FF)
Clock arrival mean, SS / TT / FF        316.8 / 238.0 / 193.4   316.6 / 237.9 / 193.3
Clock skew / port skew                  63.3 / 26.6 ps          63.4 / 26.7 ps
IR drop, VDD / VSS                      1.17% / 1.65%           1.17% / 1.65%
Power, ``test=workload`` at TT          66.6 mW                 66.6 mW
Idle / quarter, standard cells          13.55% / 33.96%         13.55% / 33.95%
Placed cells                            108,480                 108,483
Cell area                               15,543 um^2             15,544 um^2
Wire length                             597,132 um              597,134 um
Router violations / DRC in 84 windows   0 / 0                   0 / 0
======================================  ======================  ======================

The worst setup path at SS runs from
``g_lane[1].u_lane.line_read.line_data[24]$_DFFE_PP_`` to
``g_lane[1].u_lane.interp.feature[1].x_product[15]$_DFFE_PP_`` (+10.1 ps,
func). The worst hold is +4.4 ps at FF, from ``axi_rdata[6]`` to
``u_axi_read.r_data[6]$_DFFE_PP_``, in both modes. At TT it is +10.4 ps
(``u_binner.head[184]`` to ``u_binner.head[203]``) and at SS +13.0 ps.

The release run on the same build, ``signoff run signoff/hge.toml
--release`` at commit ``e9ed88f``, ended in the following verdict line. Its
record check compared 20 figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   SIGNOFF PASS hge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Six further DRC draws on R14's GDS (``signoff run signoff/hge.toml --only
drc --seed N`` for N = 2 to 7, each with its own ``--out``) passed, each
with 84 windows and no violation. With the whole run's draw they judged 280
distinct windows of the die's 420, as ``scripts/drc_windows.py`` counts
them from the windows' layouts.

5. Clock tree, routed
=====================

``make clock-report CLOCK_STAGE=6_final`` with sign-off's SS and FF
parasitics gives the routed tree. Its figures are given in the following
table. The report's skew is the spread of all register arrivals, and
sign-off's (63.4 ps at SS) is the worst over related pairs.

==================================  ===================  ===================
Figure                              SS                   FF
==================================  ===================  ===================
``clk`` registers                   302.8 to 372.3 ps    184.5 to 228.5 ps
``clk`` spread                      69.5 ps              44.0 ps
``cfg_clk`` registers               142.2 to 162.0 ps    80.1 to 93.9 ps
Largest gate lead over its enable   72.3 ps              44.7 ps
SRAM clocks                         244.7 to 341.5 ps    158.6 to 206.3 ps
Worst hold at SRAM inputs           55.8 ps              5.0 ps
==================================  ===================  ===================

6. Views
========

``make views`` built every view from R14's final database and read each
back. The manifest's excerpt follows (commit ``e9ed88f``, with the record
run's ``runs/signoff.csv`` in the working tree).

.. code-block:: text

   file                              bytes  built from                   read back
   hge_top.gds                   143751998  6_final.gds 8a9e82a5f5179f6b  KLayout, top cell hge_top, 276.048 x 140.400 um, 395 port labels as the RTL, 3 empty SRAM cells
   hge_top.lef                       63033  6_final.odb c841b8277af5ce91  OpenROAD, 395 ports as the RTL, supplies VSS and VDD
   hge_top_slow.lib                 309701  6_final.odb c841b8277af5ce91  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top_fast.lib                 309026  6_final.odb c841b8277af5ce91  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top.v                      13515533  6_final.odb c841b8277af5ce91  OpenSTA on the slow libraries, 108489 instances
   hge_top_slow.spef             170722819  6_final.odb c841b8277af5ce91  OpenSTA against the netlist
   hge_top_fast.spef             170722819  6_final.odb c841b8277af5ce91  OpenSTA against the netlist
   hge_top_func.sdc                 191670  6_final.odb c841b8277af5ce91  OpenSTA against the netlist, without warnings
   hge_top_shift.sdc                178382  6_final.odb c841b8277af5ce91  OpenSTA against the netlist, without warnings
   hge_top_power_workload.rpt         2283  6_final.odb c841b8277af5ce91  a report
   hge_top_power_quarter.rpt          2281  6_final.odb c841b8277af5ce91  a report
   hge_top_power_idle.rpt             2270  6_final.odb c841b8277af5ce91  a report
   hge_top_power_ratios.txt           1116  6_final.odb c841b8277af5ce91  a report

The views' power reports give the same figures as the own checks: 42.602,
14.465 and 5.772 mW of standard-cell power, 33.95% and 13.55%.

7. Stage times
==============

The following table gives each stage's wall time in R14, from the logs
(12 threads for the ECO, 6 for the rest). The stages before the ECO are
R13's (run record R13, section 6).

======================================  ==========
Stage                                   Wall time
======================================  ==========
Routed ECO, first round, two attempts   35 min
Routed ECO, second round, two attempts  26 min
ECO report                              2 min
Flavour swaps                           1 min
Final stage and GDS                     7 min
Sign-off and own checks                 23 min
Views                                   26 min
======================================  ==========

8. Picture rebuild
==================

``make picture PICTURE_STAGE=6_final NUM_CORES=2``, run to draw the
layout picture while the release run was in progress, had the placement
stamp as its prerequisite. At 2 threads the stamps of synthesis to
placement have other names, so it built those four stages again (03:15 to
03:32) before drawing the final database. The final database, its GDS and
every later stage were not touched (``6_final.odb`` and ``6_final.gds``
are from 02:26, with the hashes of the views' manifest), and the
synthesized netlist that sign-off also reads came out identical, apart
from the clone's path in its comments, to the one of the 6-thread chain.
The release run therefore judged the same files as the whole sign-off
run. The picture now draws an existing database without building
anything, and fails when it is missing.

9. Open
=======

- The flavour step's rule and bounds (design review rows SP-25 to SP-27).
- The two delay buffers ahead of the reset synchronizer serve no check now
  that the shift constraints give ``rst_n`` no hold edge (SP-22).
- ICGx8DC clones of 21 to 32 registers draw more idle power than ICGx4
  would (SP-23).
