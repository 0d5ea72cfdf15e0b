=====================================================================
R26 Release 1.4: the base grade laid out anew
=====================================================================

This record holds R26, release 1.4's build from an empty build folder
to its first sign-off run, and R28, the closing stage that R26's misses
called for, with release 1.4's sign-off.

1. Run R26
==========

Run R26 builds release 1.4 (``GRADE=issued``) in a clean clone,
started at ``19f21c7`` with an empty build folder. The stages ran as
``make issued-grt``, ``make issued-signoff SIGNOFF_ARGS=--record`` and,
after the change named below, the same target again. The clone moved to
``cf8d76c`` before the clock tree stage, which added the scan enable
tree step, and to ``d682f16`` after the first ECO round; neither commit
changed an input of a stage already built.

The following table gives the stages.

==========================  ==============  ===================================================
Stage                       Time            Result
==========================  ==============  ===================================================
Synthesis                   02:17 to 02:21
Floorplan                   02:21 to 02:24  starting utilization 53.6%, check passed
Placement, repair           02:24 to 02:45
Clock tree, scan tree       03:10 to 03:46  612 scan enable buffers in 4 levels
Global route                03:46 to 04:08  no overflow; setup -47.6 ps, hold -8.9 ps
Detailed route              04:08 to 04:45  0 violations; extracted setup -20.8 ps, hold -18.8 ps
ECO round 1                 04:47 to 05:12  setup -10.6 ps, TNS -21.4 ps, hold +4.7 ps
ECO round 2                 05:14 to 05:23  stopped on RSZ-0074 in all four attempts
ECO report step, stamp      05:53 to 05:55  by hand, see below
Flavour, recover, touch-up  05:55 to 06:38  setup -3.67 ps, hold +4.82 ps
Final                       06:38 to 06:49
Sign-off and own checks     06:49 to 07:22  SIGNOFF FAIL (slack); own check ``scan_enable`` failed
==========================  ==============  ===================================================

The second ECO round stopped in the resizer on RSZ-0074 (a net whose
incremental global routes reach two of its five pins) in all four
attempts, buffering or not, as release 1.3's did in R16. Release 1.4
then took one round (``ECO_ROUNDS``, ``d682f16``). The ECO stage's
first round had already written its database, so its report step was
run by hand with the stage's own command and the stage's stamp written
with the hash that ``make`` computes at ``d682f16``; a call of ``make``
would have run round 1 again from the same input at the same thread
count.

The scan enable tree step removed the 544 buffers that repair had left
on the network and built 612 (569 leaves, 36, 6 and 1 above), with an
insertion delay of 256.8 to 393.1 ps at SS on placement parasitics.

2. R26 sign-off and own checks
==============================

The whole sign-off run ended in the following line.

.. code-block:: text

   SIGNOFF FAIL hge_issued (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``slack`` failed on setup at SS only.

.. code-block:: text

   fail setup/func/SS: -0.003668 ns (at least 0), g_lane[1].u_lane.refill.index_value[0]$_DFFE_PP_/QN to g_lane[1].u_lane.refill.ar_addr[29]$_DFFE_PP_/D; 2 of 35406 endpoints miss, by 0.004316 ns in all

The path is the refill unit's address carry chain: the index flop's QN
with four loads (72.8 ps at SS), fourteen MAJx2 cells and the OR tree
ahead of ``ar_addr[29]``, all in SLVT already, so the touch-up stage's
faster flavours had nothing left to take.

The own checks passed but one: ``scan_enable`` failed at SS.

.. code-block:: text

   scan_enable: FAIL slow setup slack -119.2 ps at _198055_/SE (1 failures)
   scan_enable: PASS fast insertion 131.7 to 217.7 ps of 595.0 ps, 18193 pins, setup 183.2 ps, hold 77.5 ps

The tree's insertion delay at SS was 235.9 to 340.0 ps, inside the
595 ps budget. All 93 failing pins are enables of the ``cfg_clk``
domain: the bridge's port side, the configuration reset synchronizer
and their clock gates, along the south edge from x 40 to 120 um. With
``scan_en`` free, the functional constraints bound a path from ``clk``
into ``cfg_clk`` to one ``clk`` period (889 ps); ``scan_en`` arrives at
609 ps (the reference register's clock and the port's 266.7 ps), which
leaves about 190 ps for the network, while the leaves reach these pins
after 294 ps. Misses ran from -80.9 to -119.2 ps.

3. Run R28: the closing stage
=============================

Run R28 adds the closing stage (``issued/closing_eco.tcl``) between the
touch-up and final stages and builds it and the stages after it in
R26's clone, whose stages up to the touch-up stage it keeps.

The stage's first form, at ``6fcb9a0``, tried one drive up on all 37
cells of the worst paths at once; every endpoint that then broke the
rule undid its cells, and all 37 were undone. Its branch for the
``cfg_clk`` enables routed 19 nets without violation, and ``make
scan-enable`` on a copy of that database passed at both corners.

.. code-block:: text

   scan_enable: PASS slow insertion 105.4 to 354.8 ps of 595.0 ps, 18193 pins, setup 45.7 ps, hold 153.4 ps
   scan_enable: PASS fast insertion 56.9 to 226.1 ps of 595.0 ps, 18193 pins, setup 280.0 ps, hold 84.7 ps

The second form, at ``448d67b``, tries each cell alone and keeps it
where the setup debt at SS (the sum of the endpoints' shortfalls below
the 10 ps margin) falls under the rule of the recovery stages; a scan
flop may take the next drive of its own family. A dry run of it on the
touched-up database read +2.22 ps before routing. ``make issued-signoff
SIGNOFF_ARGS=--record`` at ``448d67b`` then ran the stage, the final
stage, the sign-off run and the own checks.

The stage kept eight changes in three rounds, given in the following
table.

================================================  ============  ============  ===============
Cell                                              From          To            Debt after (ps)
================================================  ============  ============  ===============
``g_lane[1].u_lane.refill.index_value[0]``        SDFHx1 SLVT   SDFHx2 SLVT   18.89
``_169435_``, ``_169434_``, ``_169433_``,         OR3x1 SLVT    OR3x2 SLVT    16.81
``_169432_``
``g_lane[1].u_lane.refill.index_value[1]``        SDFHx1 SLVT   SDFHx2 SLVT   13.02
``g_lane[1].u_lane.refill.ar_addr[31]``           SDFHx1 SLVT   SDFHx2 SLVT   12.96
``g_lane[1].u_lane.refill.fill_base[1]``          SDFHx1 SLVT   SDFHx2 SLVT   12.49
================================================  ============  ============  ===============

The debt started at 32.21 ps. It added ``scan_enable_config_0_cell``
(47 enables, x 40.5 to 67.0 um) and ``scan_enable_config_1_cell`` (46
enables, x 67.1 to 120.1 um), both BUFx12f in LVT on the port buffer's
net, took the 93 enables from 11 leaves of the tree, and routed 78 nets
again at its first attempt, with no violation, in 15.4 minutes at 12
threads and a peak of 39.3 GB. Two resized cells moved in legalization;
no other cell moved.

The first form's run also lost its first attempt: the kernel's
out-of-memory killer ended its router beside R27's sign-off run, and
the second attempt routed. R28's stage routed at its first attempt.

4. R28 sign-off
===============

``make issued-signoff SIGNOFF_ARGS=--record`` at ``448d67b`` ran the
closing stage from 15:58 to 16:32, the final stage to 16:41, then the
whole sign-off run, which ended in the following line at 17:07.

.. code-block:: text

   SIGNOFF PASS hge_issued: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 18 figures, which ``runs/signoff.csv`` holds
under ``hge_issued``. The following table gives the slack items of mode
func.

======  ==============================================  ==============================================
Corner  Setup                                           Hold
======  ==============================================  ==============================================
SS      +0.047 ps, ``index_value[0]`` to                +17.4 ps
        ``ar_addr[29]``
TT      +108.4 ps, ``axi_arready`` to a clock gate's    +11.6 ps
        enable (``_198061_/ENA``)
FF      +155.1 ps                                       +5.10 ps, ``slot_data[96]`` to the line
                                                        SRAM's ``wd_in[96]``
======  ==============================================  ==============================================

Setup at SS is met by 0.047 ps, on the path that the closing stage
worked on; its dry run had read +2.22 ps before routing. Mode shift
reads +6,522.8 ps of setup at SS and the same hold as mode func. Slew
peaks at 310.4 ps (limit 320), IR drop at 1.29%, and mutants stand at
27 of 30 and 18 of 20, line coverage at 99.2%.

The release run ``signoff run signoff/hge_issued.toml -j 8 --release``
at ``4c1b10d`` on the same build (17:20 to 17:45) ended in SIGNOFF PASS
with 28 passed, ``record`` comparing its 20 items with
``runs/signoff.csv``.

5. R28 own checks
=================

The call's own checks lost their power step: the netlist simulator's
compiler was ended by the out-of-memory killer while R27's release run
ran beside the sign-off run. ``make issued-own-checks`` alone on the
same build then passed. The following lines are its results.

.. code-block:: text

   scan_shift: 18 passed, 0 failed
   reset_x: 8 passed, 0 failed
   power_loads: workload standard cells    42.013 mW, SRAMs  18.932 mW, total    60.946 mW, 100.00% of pins annotated
   power_loads: idle / full load 13.78%, limit 15%, pass
   power_loads: quarter / full load 34.13%, limit 40%, pass
   shares: cells 109999, SLVT 5753 (5.2%, at most 32%)
   shares: flops 16721, behind clock gates 16666 (99.7%, at least 85%)
   routed_nets: 0 of 110637 signal nets without wires
   scan_enable: PASS slow insertion 105.4 to 354.8 ps of 595.0 ps, 18193 pins, setup 46.7 ps, hold 154.4 ps
   scan_enable: PASS fast insertion 56.9 to 226.1 ps of 595.0 ps, 18193 pins, setup 280.2 ps, hold 84.9 ps

The own slack report reads slew at 310.4 ps at worst (one pin at or
above 310 ps) and gate clone delays at SS of 20.3 to 54.7 ps, none
outside 20 to 60 ps.

6. Picture
==========

``layout_r28.png`` is drawn by ``make picture GRADE=issued
PICTURE_STAGE=6_final`` from R28's final database, with the closing
stage's two branch buffers and eight resized cells ringed in red
(``HGE_MARKED``).

7. Failed or unchecked
======================

- Setup at SS is met by 0.047 ps.
- The ECO stage's report step and stamp of R26 were made by hand after
  its first round, as section 1 gives.
- The closing stage resizes scan flops within their family, which the
  flow's list of cells not to use bars elsewhere.
- The hand-off views of release 1.4 were not built. DRC passed in the
  whole run's draw and in ``signoff run --only drc --seed 2`` and
  ``--seed 3`` at ``4c1b10d``, 84 windows each; ``scripts/drc_windows.py``
  stopped on two windows of seed 2's draw that its naming gives one
  name, so the number of distinct windows is not known.
- The flow's comment change at ``4c293fc`` changes the hashes of the
  placement repair stage and the stages after it, so R28's build is not
  up to date at that commit or later.
