==========================================================
R15 Release 1.2: LEVEL_RES held to range, functional ECO
==========================================================

1. Run
======

Run R15 is release 1.2. It changes one register rule: a write to
``LEVEL_RES`` stores its field held to 1 to 1,024 (interface
specification, section 6.3). The change is an ECO on release 1.1's final
database, whose RTL and scripts stay as they are (specification, section
8.5).

R15 was built in a new clone whose build folder was empty. ``make final
NUM_CORES=6`` at ``dd342f6`` built release 1.1 from synthesis to GDS in 146
minutes. Its final database is identical to R14's (same SHA-256, and the
same DEF and netlist), as the flow repeats exactly at fixed thread counts.
The clone then moved to ``6e36201``, at which no input of release 1.1's
stages differs. ``make eco-synth`` ran beside the end of ``make final``,
and ``make signoff SIGNOFF_ARGS=--record`` built the rest of the ECO in 57
minutes and ran both sign-off configurations with the project's own
checks. A single ``make signoff`` from an empty folder at one commit was
not run.

2. Patch and cones
==================

The patch ``eco/level_res_clamp.patch`` changes ``rtl/hge_regs.sv`` (a
held copy of the write data's field, written to ``level_res``), the bench
(``test=extremes`` writes ten values to ``LEVEL_RES[3]`` and reads each
back, then runs its samples with five levels written out of range) and
both reference models. On the patched copy the bench passed 16 of 16
items, coverage 99.2% of lines and 98.7% of branches, and mutants 27 of 30
and 18 of 20 (the four mutants in ``hge_regs`` all caught). With release
1.1's register logic under the new bench, ``test=extremes`` failed with
201 errors, the first of them the following line, and ``test=registers``
failed on its all-ones write.

.. code-block:: text

   ERROR 31056.137 ns: LEVEL_RES[3] written 00000000 reads 0, expected 1 (model 1)

The patched copy was synthesized with release 1.1's script and settings.
``eco/cone_patch.py`` compared it with release 1.1's synthesized netlist
and the routed netlist. Its report follows.

.. code-block:: text

   changed pins      176
   registers         176
   new cells         414
     NAND2x1_ASAP7_75t_L          177
     OA211x2_ASAP7_75t_L          160
     OR3x1_ASAP7_75t_L            20
     OR2x2_ASAP7_75t_L            16
     AO21x1_ASAP7_75t_L           16
     INVx1_ASAP7_75t_L            10
     AND2x2_ASAP7_75t_L           9
     AND4x1_ASAP7_75t_L           4
     NOR2x1_ASAP7_75t_L           1
     OA21x2_ASAP7_75t_L           1

Each of the 176 registers gets a new next-state gate pair, since its data
input is now the held field. The held field and its decode add the rest.
The two syntheses differ far beyond the patch: named with
``u_regs\.level_base``, whose next state the patch leaves alone, the same
script finds 496 register inputs whose structure differs and would copy
1,058 cells. The register expression given to the script is therefore
what decides the patch, and equivalence checks the result.

3. Functional step
==================

``eco/functional_eco.tcl`` read release 1.1's final database, made the
edits, swept the old gates, placed the new cells with every other cell
locked and routed the changed nets again. Its log gives the following
lines.

.. code-block:: text

   eco: 414 cells added, 176 register pins moved to new cones
   eco: 197 new inputs moved to the nearest buffered copy of their signal
   eco: 450 dead cells removed
   eco: 1203 nets to route, 437 of neighbours, 0 of listed pins, 789 wires removed
   [INFO DRT-0199]   Number of violations = 1701.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 router violations
   eco: 0 start cells moved or resized

The 450 removed cells are the old cones' 332 next-state gates (172 NAND2
and 160 OA211), 60 inverters, 26 AO21, 28 gates of their decode and 6
buffers. The new cells went to 13 tiles of 10 um around the register
block, four of them holding 383 cells, and legalization moved none more
than 2.1 um. The step took 22 minutes, most of it in the router at 12
threads.

4. Repair rounds
================

The two rounds of ``flow/eco.tcl`` then ran as in release 1.1, each from
its own extraction, with margins of 10 ps for setup at SS and 5 ps for
hold at FF. The first read setup +9.5 ps, at
``g_lane[0].u_lane.refill.ar_addr[30]``, whose cone reads the level's
resolution, and hold +4.9 ps at a scan input. Its repair lines follow.

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS  | ...
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% |  9.476 | g_lane[0].u_lane.refill.ar_addr[30]
   final|       0 |       0 |        0 |      0 |   1 | +0.0% | 10.134 | g_lane[1].u_lane.interp.feature[1].x_product[15]
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 0 router violations after repair

The second round read setup +10.1 ps and hold +5.0 ps and found nothing
to repair. The rounds took 28 minutes and the final stage 7.

5. Sign-off
===========

``make signoff`` ended in the following two verdict lines, the first for
release 1.1 (``signoff/hge.toml``), the second for release 1.2
(``signoff/hge_eco.toml``).

.. code-block:: text

   SIGNOFF PASS hge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.2's run compares its final database with release 1.1's. Its
frozen check and the ECO's goals gave the following lines.

.. code-block:: text

   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass placement: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: placement: frozen.except allows 450 changes
   cells_added    415 (at most 620)
   cells_removed  450 (at most 620)
   cells_resized  0 (at most 100)
   cells_moved    0 (at most 40)
   nets_rerouted  1569 (at most 2000)

The goals' bounds are multiples of the patch's size, 414 copied cells:
1.5 for cells added and removed, which leaves room for repair buffers and
the sweep, 0.25 for resized and 0.1 for moved cells, which the repair
rounds may touch, and 5 nets rerouted for each cell, since each new cell
brings two to four nets and its neighbours' nets are routed again. The
frozen table ``signoff/hge_eco.frozen.toml`` lists the 450 removed cells,
written by ``eco/frozen_table.py`` from the build. Equivalence with the
patched synthesis and with the patched RTL passed (``equiv`` 6 of 6,
``rtl`` 7 of 7), as did the bench on both netlists (``gatesim`` 24 of 24).

The project's own checks passed on both final databases. Those of release
1.2 follow.

.. code-block:: text

   scan_shift: 18 passed, 0 failed
   reset_x: 8 passed, 0 failed
   shares: cells 108448, SLVT 6421 (5.9%, at most 32%)
   shares: flops 16720, behind clock gates 16665 (99.7%, at least 85%)
   power_loads: workload standard cells    42.605 mW, SRAMs  18.932 mW, total    61.538 mW
   power_loads: quarter  standard cells    14.467 mW, SRAMs   9.873 mW, total    24.340 mW
   power_loads: idle     standard cells     5.773 mW, SRAMs   6.825 mW, total    12.598 mW
   power_loads: idle / full load 13.55%, limit 15%, pass
   power_loads: quarter / full load 33.96%, limit 40%, pass

The following table compares release 1.2 with release 1.1, each from its
whole sign-off run in R15 and its own checks.

======================================  =========================  =========================
Figure                                  Release 1.1                Release 1.2
======================================  =========================  =========================
Setup WNS at SS / TT / FF (ps)          +10.1 / +111.1 / +159.3    +10.1 / +111.4 / +159.0
Hold WNS, both modes, SS / TT / FF      +13.0 / +10.4 / +4.4       +13.0 / +10.4 / +4.2
Worst slew                              318.0 ps (FF)              319.2 ps (SS)
Cells added / removed                   n/a                        415 / 450
Cells resized / moved                   n/a                        0 / 0
Nets rerouted                           n/a                        1,569
Placed cells                            108,483                    108,448
Cell area                               15,543.7 um^2              15,542.9 um^2
Wire length                             597,134 um                 599,509 um
Vias                                    1,119,119                  1,122,239
Power, ``test=workload`` at TT          66.61 mW                   66.62 mW
Standard cells, full / quarter / idle   42.602 / 14.465 /          42.605 / 14.467 /
                                        5.772 mW                   5.773 mW
Idle / quarter ratios                   13.55% / 33.95%            13.55% / 33.96%
IR drop, VDD / VSS                      1.17% / 1.65%              1.17% / 1.65%
Clock arrival mean at SS, skew          316.6 ps, 63.4 ps          316.7 ps, 64.2 ps
Router violations / DRC in 84 windows   0 / 0                      0 / 0
======================================  =========================  =========================

The worst setup path at SS is release 1.1's, from
``g_lane[1].u_lane.line_read.line_data[24]$_DFFE_PP_`` to
``g_lane[1].u_lane.interp.feature[1].x_product[15]$_DFFE_PP_`` (+10.1 ps).
The worst hold is +4.2 ps at FF in both modes, from ``axi_rdata[6]`` to
``u_axi_read.r_data[6]$_DFFE_PP_``, 0.2 ps less than release 1.1 has on the
same path. The worst slew at SS moved to ``eco_cell_219/B``, an
input of a new cell, at 319.2 ps against the 320 ps limit.

6. Release run and DRC
======================

The release run on the same build, ``signoff run signoff/hge_eco.toml
--release`` at ``6e36201``, ended in the following verdict line. Its
record check compared 20 figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   SIGNOFF PASS hge_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The drc check of the whole run judged 84 of the die's 420 windows. Twelve
further draws on the ECO's GDS (``signoff run signoff/hge_eco.toml --only
drc --seed N`` for N = 2 to 13, each with its own ``--out``) passed, each
with 84 windows and no violation. Together the thirteen draws judged 331
distinct windows, as ``scripts/drc_windows.py`` counts them, and 89 have
not been judged. ``scripts/changed_windows.py`` compares the final DEF
with release 1.1's and finds the windows that meet a change. Its lines
follow.

.. code-block:: text

   changed: 415 cells, 874 fill cells, 1129 routed nets, 70233 boxes
   10 um tiles holding a change: 114
   10 um tiles holding a changed cell: 14
   hge_eco: 84 windows, 33 hold a change, 11 a changed cell
   signoff_eco_drc2: 84 windows, 34 hold a change, 5 a changed cell
   signoff_eco_drc3: 84 windows, 32 hold a change, 6 a changed cell
   signoff_eco_drc4: 84 windows, 31 hold a change, 8 a changed cell
   signoff_eco_drc5: 84 windows, 27 hold a change, 6 a changed cell
   signoff_eco_drc6: 84 windows, 37 hold a change, 9 a changed cell
   signoff_eco_drc7: 84 windows, 27 hold a change, 6 a changed cell
   signoff_eco_drc8: 84 windows, 26 hold a change, 3 a changed cell
   signoff_eco_drc9: 84 windows, 31 hold a change, 7 a changed cell
   signoff_eco_drc10: 84 windows, 34 hold a change, 4 a changed cell
   signoff_eco_drc11: 84 windows, 29 hold a change, 5 a changed cell
   signoff_eco_drc12: 84 windows, 31 hold a change, 6 a changed cell
   signoff_eco_drc13: 84 windows, 26 hold a change, 7 a changed cell
   distinct windows judged that hold a change: 115
   distinct windows judged that hold a changed cell: 22

Each of the 22 windows that meet a new cell was judged by one to eight
draws, and the whole run's draw judged 11 of them. After seven draws 18
such windows had been judged, draws 8 to 10 added two and draws 11 to 13
two more. The script
cannot list the windows that no draw chose, so it is not known whether
every window with a new cell was judged. Rerouted wires reach 114 tiles,
and 115 judged windows meet a change of any kind. A window is taken to
hold a change when its layout's extent meets a changed cell's outline or
a changed wire's segment, so the counts lean high. Without a window to
read, ``changed_windows.py`` stops (``no windows in /tmp/drc``).

7. Views
========

``make views`` built every view of release 1.2 from R15's final ECO
database and read each back. The manifest's excerpt follows (commit
``6e36201``, with the run's ``runs/signoff.csv`` and layout picture in the
working tree).

.. code-block:: text

   file                              bytes  built from                   read back
   hge_top.gds                   144138608  6_final.gds d75b202e9f72074d  KLayout, top cell hge_top, 276.048 x 140.400 um, 395 port labels as the RTL, 3 empty SRAM cells
   hge_top.lef                       63033  6_final.odb 5a90a0d2f61ffdcc  OpenROAD, 395 ports as the RTL, supplies VSS and VDD
   hge_top_slow.lib                 309701  6_final.odb 5a90a0d2f61ffdcc  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top_fast.lib                 309028  6_final.odb 5a90a0d2f61ffdcc  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top.v                      13519479  6_final.odb 5a90a0d2f61ffdcc  OpenSTA on the slow libraries, 108454 instances
   hge_top_slow.spef             171276297  6_final.odb 5a90a0d2f61ffdcc  OpenSTA against the netlist
   hge_top_fast.spef             171276297  6_final.odb 5a90a0d2f61ffdcc  OpenSTA against the netlist
   hge_top_func.sdc                 191050  6_final.odb 5a90a0d2f61ffdcc  OpenSTA against the netlist, without warnings
   hge_top_shift.sdc                173422  6_final.odb 5a90a0d2f61ffdcc  OpenSTA against the netlist, without warnings
   hge_top_power_workload.rpt         2291  6_final.odb 5a90a0d2f61ffdcc  a report
   hge_top_power_quarter.rpt          2289  6_final.odb 5a90a0d2f61ffdcc  a report
   hge_top_power_idle.rpt             2278  6_final.odb 5a90a0d2f61ffdcc  a report
   hge_top_power_ratios.txt           1124  6_final.odb 5a90a0d2f61ffdcc  a report

The views' power reports give the same figures as the own checks: 42.605,
14.467 and 5.773 mW of standard-cell power, 33.96% and 13.55%. A first
call of ``make views`` was stopped when free memory fell below 3 GB while
the sign-off run of release 1.2 read its timing. A second call built the
power reports, and the views built by then were kept by their stamps.

8. What failed or went unchecked
================================

The first trial of the functional step, on a copy of R14's database, met
the following faults before R15. Each was fixed in the step.

- The edits named the reset by its unbuffered source, so the new cones'
  161 reset inputs went onto the reset register's output, the root of the
  reset tree (design review row EC-11). With placement parasitics that
  net carried 105.9 fF against 46.1 fF and slewed in 1,206 ps. Each new
  input now takes the nearest buffered copy of its signal, 197 in all.
- The step's own check of moved start cells counted fill: fill cells are
  placed again under new names, and 283 came out in other places. Fill,
  tap and decap cells are now left out of the check. The same run's
  routed database was lost, since the check ran before the database was
  written; it is now written first.
- The first trial of the dead-gate sweep held handles to nets that it had
  destroyed and stopped on a double free. Nets now go by name.

Its routing had met every rule (0 violations after seven iterations, 1,207
nets routed again). Equivalence and the frozen comparison passed on its
placed database before routing (``equiv`` 6 of 6, ``rtl`` 7 of 7,
``frozen`` 6 of 6 with the 450 removed cells listed).

Not checked, or weaker than it could be:

- The changed registers are named by an expression, not found by the
  script: structural differences between the two syntheses are far larger
  than the patch (section 2). Equivalence of the whole netlist with the
  patched synthesis covers a wrong expression.
- Every one of the 176 registers gets a new gate pair, where rewiring the
  data input of the released pair would have served. The patch is larger
  than the change needs.
- No bench run writes a level register while samples are in the lanes
  (design review row EC-06). The interface specification forbids it.
