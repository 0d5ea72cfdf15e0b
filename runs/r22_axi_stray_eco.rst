===================================================================
R22 Release 2.1: STATUS.AXI_STRAY on release 2.0's spare cells
===================================================================

1. Run
======

Run R22 builds release 2.1 in one call of ``make meco-signoff`` in a
fresh clone from an empty build folder. The call started at 00:40 at
commit ``ef7ffba``. The clone was brought to ``39060f6`` and then to
``5b3b48a`` while release 2.0's routing ran. Those commits changed the
bench patch, the synthesis hash of release 2.1, the own checks and the
frozen layers of ``signoff/hge_meco.toml``, and no input of release
1.x's or 2.0's stages. The call built release 2.0's stages, release
2.1's source, synthesis, layout and final stages, and ran the whole
sign-off run beside the own checks. It ended after 19,196 s (320
minutes) with exit status 2, since sign-off and the own checks failed.
It shared the machine with two CI runs, the ECO stage's development
runs and their analysis, so the time is longer than R21's 11,790 s for
release 2.0 alone.

``make ci`` passed 13 of 13 from a clean clone with an empty ``HOME``
at ``ef7ffba`` (1,736 s) and at ``5b3b48a`` (1,912 s), both beside this
build at a lower priority.

2. Start database
=================

The start is release 2.0's final database as this build made it from
committed files (sha256 ``a298fd301ae4bcfb`` for the database,
``6080ea8ab9dbdec1`` for its GDS). Sign-off's placement, routing and
slack checks on it (``signoff run signoff/hge_fast.toml --only
placement,routing,slack``) gave R20's figures, shown in the following
table, so it is the database of R20's sign-off run.

==================  ==============  ==============
Figure              R20 (record)    R22's start
==================  ==============  ==============
Setup slack at SS   +8.148 ps       +8.148 ps
Hold slack          +5.66 ps        +5.66 ps
Wire length         552,154 um      552,154.5 um
Cell area           15,010.1 um^2   15,010.1 um^2
Die area            38,757.1 um^2   38,757.1 um^2
==================  ==============  ==============

.. code-block:: text

   figures: die_area_um2=38757 core_area_um2=36977 cell_area_um2=15010 wire_length_um=5.5215e+05 period_ns=0.8 setup_slack_ns=0.008148 hold_slack_ns=0.00566
   SIGNOFF PARTIAL hge_fast (not signed off): 3 passed; not run: lock, design, ...

3. Mapping
==========

``meco/spare_eco.tcl`` found release 2.0's cells by their roles, not by
name alone: the OA211 gate that drives the response event flop's D, the
NOR2 and OA21 of ``axi_error``'s next state, the AND4 of its clear, the
buffered true write data bit 2 behind the access register, and the
buffer that drives the bridge's capture register of read data bit 2.
Each new gate took the free spare of its kind in the cluster nearest the
cell that it joins. The 15 spares used are given in the following table.

=================  ========  ===============  =====================================
Cluster, centre    Spares    Beside           Function
=================  ========  ===============  =====================================
042 (167, 70) um   4         response event   stray event flop and its D gates, the
                                              buffer of the long wire
025 (70, 51) um    8         ``axi_error``    AXI_ERROR's set term, the sticky flop,
                                              its next state and the word decode
013 (71, 31) um    2         ``axi_error``    write of bit 2, the sticky hold term
                                              (cluster 025 has one NAND2 and one
                                              OAI21)
024 (50, 51) um    1         read buffer      the read of bit 2
=================  ========  ===============  =====================================

The change made 15 nets and moved 53 pins. Of these, 34 spare inputs
left their cluster's tie net, 15 spare outputs were joined, and four
pins of release 2.0's cells moved to new nets: ``axi_error``'s D, the
read buffer's input and the scan inputs of the two flops that followed
the new flops' predecessors. The 36 nets touched are the 15 new ones and
21 that existed before, whose wires were removed. The stray flop's clock pin joined
``clknet_leaf_71_clk``, the free-running leaf nearest the AXI read unit
whose wires stay below M6. The sticky flop joined ``axi_error``'s gated
clock ``u_gate_regs.u_icg_clone_22_clock``. Chains 4 and 10 grew from
1,078 to 1,079 flops. The generated tables stand in
``doc/axi_stray_eco.rst`` and ``doc/spare_cells_release21.rst``.

4. Routing
==========

The stage ran once and routed on its first attempt. The incremental
global router took the touched nets on M2 to M5, and the detailed router
ran with the layer range M2 to M7, which the untouched nets' guides
need. It finished in three iterations and 22 minutes at 12 threads with
no violation left.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 224.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   meco: 45 nets rerouted, 9 of them untouched neighbours
   meco: wires changed on M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   meco: PASS

The first iteration's 224 violations were shorts, spacing and end-of-line
markers on M2 to M4 around the new wires. To clear them the router moved
nine untouched nets, all clock nets: ``clk_regs``, ``cfg_clk_regs``,
``cfg_clk``, ``clknet_0_clk_regs``, ``clknet_1_1_0_clk_regs``,
``clknet_1_0_0_clk``, ``clknet_1_1_0_clk`` and the reset delay nets
``delaynet_0_`` and ``delaynet_1_``. A comparison of segments, vias and
patches of the two databases shows that ``cfg_clk`` kept its geometry and
was only written in another path order, that the other eight changed on
M2 to M5 and their vias only, and that the change list's M6 and V5 come
from three new nets, ``meco_stray_n_far``, ``meco_status_word_n`` and
``meco_read_bit2_old_n``, which the detailed router took onto M6 although
their guides lay on M2 to M5. The change therefore does not keep M6 and
V5 as drawn, which ``[frozen]`` requires.

5. Sign-off and own checks
==========================

The whole sign-off run of the call ended in the following line.

.. code-block:: text

   SIGNOFF FAIL hge_meco (not signed off): 22 passed; failed: gatesim, size, equiv, frozen, slack, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Its failures, with the sign-off's own lines, are these. ``goals``
failed on the setup slack at SS, and ``record`` because
``runs/signoff.csv`` has no row of ``hge_meco`` yet.

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/meco/flow/results/asap7/hge/base/1_2_yosys.v
   ERROR equiv        0 of 1 items passed, 57 s
   ERROR gatesim      12 of 13 items passed, 1517 s
           error synth/build: files.synth: there is no file build/meco/flow/results/asap7/hge/base/1_2_yosys.v
   FAIL  frozen       12 of 14 items passed, 301 s
           fail layer/V5: 3 changes: meco_read_bit2_old_n (VIA56 new at 66.588 31.696), meco_status_word_n (VIA56 new at 60.828 50.512), meco_stray_n_far (VIA56 new at 99.516 50.96)
           fail layer/M6: 3 changes: (the same three vias)
   FAIL  slack        29 of 36 items passed, 387 s
           fail setup/func/SS: -0.060714 ns (at least 0), u_cfg_bridge.access_address[4]$_DFFE_PP_/QN to u_cfg_bridge.core_read_data[2]$_SDFFCE_PP0P_/D; 1 of 36471 endpoints miss
           fail hold/func/FF: -0.039292 ns (at least 0), spare_042_SDFHx1/QN to g_lane[0].u_lane.busy$_DFF_P_/SI; 1 of 36423 endpoints miss
           (hold also at SS and TT, -29.6 and -35.8 ps, and the same three in mode shift)

- The synthesized netlist of release 2.1 was missing. The layout stage
  empties the ECO's results folder, and the synthesis stage wrote its
  netlist into that folder before it, so ``size``, ``equiv`` and
  ``gatesim``'s run on the synthesized netlist had no reference.
  Synthesis now has a folder of its own (``build/meco/synth``), and the
  configuration names it. With the netlist synthesized again in the
  clone (at 4 threads, where the stage uses 8), ``signoff run
  signoff/hge_meco.toml --only size,equiv,rtl`` on R22's final database
  passed all three, ``equiv`` with 6 of 6 items: the two spare flops
  were matched to ``stray_event`` and ``axi_stray`` as renamed
  registers.
- The three new nets on M6 and V5 are those of section 4.
- Hold. The stray flop took ``clknet_leaf_71_clk``, a leaf of the
  ``clk`` tree that drives only clock gates. Its clock arrives at
  145.6 ps at FF, while ``g_lane[0].u_lane.busy``, the response event
  flop's chain successor, sits on the register tree, whose delay
  buffers bring it to 211.3 ps. The chain hop into ``busy`` therefore
  missed hold by 39.3 ps in both modes. The response event flop's own
  leaf, on the register tree, has M6 wires, and the other register tree
  leaf near the AXI read unit has too.
- Setup. Release 2.0's read path of ``STATUS`` bit 2 kept 42.7 ps at SS.
  The read gates were taken last, after the error and sticky gates had
  used cluster 025's inverters and OAI21, and lay 17 and 20 um from the
  read buffer, so the path took 103.4 ps more and missed by 60.7 ps.

The own checks (``make meco-own-checks``) gave the results in the
following table.

==========================================  =============================================================
Check                                       Result
==========================================  =============================================================
Scan shift (``scripts/scan_shift.sh``)      18 of 18 chains passed, chains 4 and 10 at 1,079 flops
Four-state reset (``scripts/reset_x.sh``)   8 of 8 passed
Shares (``scripts/shares.tcl``)             SLVT 3.0% (at most 32%), gated flops 98.5% (at least 85%)
Spares (``meco/check_spares.tcl``)          passed, the 15 used spares wired, every other still tied
No net without wires                        0 of 100,084 signal nets
Masks (``meco/mask_compare.py``)            failed, 11 of 33 drawn layers changed: M1, V1, M2, V2, M3,
                                            V3, M4, V4, M5, V5 and M6
Endpoint comparison                         failed on the two endpoints of section 5 (section 6)
Slew, gate clone delays at SS               300.6 ps, none over; 20.2 to 58.0 ps
Power at three loads                        passed: 42.083 mW at full load, idle 14.70%, quarter 34.80%
                                            (R20: 42.077 mW, 14.69%, 34.79%)
==========================================  =============================================================

The mask comparison counts a layer as changed where the XOR of its
drawn shapes in the two GDS files is not empty. V5 changed by 8 vias and
M6 by 12 shapes, 0.16 um^2 in all, those of the three new nets.

6. Endpoint comparison
======================

``meco/endpoint_compare.py`` compared every setup endpoint at SS and
hold endpoint at FF of both modes of the final database with release
2.0's final database, each extracted by the project's extraction, as
given in the following table. It failed on the two misses of section 5
and on nothing else.

======  =====  ========  ===============  ==============  =================  ==============================================
Check   Mode   Compared  Lost over 1 ps   Largest loss    Lowest after (ps)  Endpoint of the largest loss
======  =====  ========  ===============  ==============  =================  ==============================================
hold    func   36,592    22               58.44 ps        -39.29             ``g_lane[0].u_lane.busy/SI``
hold    shift  1,775     2                58.44 ps        -39.29             ``g_lane[0].u_lane.busy/SI``
setup   func   19,302    1,093            103.42 ps       -60.71             ``u_cfg_bridge.core_read_data[2]/D``
setup   shift  1,778     35               11.19 ps        6,569.90           ``_180568_/ENA``
======  =====  ========  ===============  ==============  =================  ==============================================

The new flops' paths are given in the following table, from the
comparison's report of endpoints that release 2.0 does not have.

==========================  ===================  =========  =========
Flop                        Pin                  Setup, SS  Hold, FF
==========================  ===================  =========  =========
``spare_042_SDFHx1``        D (stray next)       213.2 ps   78.6 ps
``spare_042_SDFHx1``        SI (chain hop in)    n/a        34.2 ps
``spare_025_SDFHx1``        D (sticky next)      223.0 ps   21.8 ps
``spare_025_SDFHx1``        SI (chain hop in)    n/a        34.4 ps
==========================  ===================  =========  =========

The stray flop's clock arrives at 145.6 ps at FF and the sticky flop's
with ``axi_error``'s, on the register unit's gated clock. The hop out of
the stray flop into ``busy`` is the -39.3 ps of section 5.

Beyond the two misses, 1,093 setup endpoints of mode func lost more than
1 ps. The losses were not traced endpoint by endpoint. The eight clock
nets that the router moved (section 4) lie ahead of the register unit's
and the configuration bridge's flops, which hold most of them, and the
stage now keeps every such net fixed.

7. Release 2.1 against release 2.0
==================================

Sign-off's figures of R22's final database are given against those of
its start, release 2.0's final database (R20's figures), in the
following table.

===============================  ==============================  ==============================
Figure                           Release 2.0 (R20, R22's start)  Release 2.1 (R22)
===============================  ==============================  ==============================
Setup, func, SS / TT / FF        +8.1 / +79.1 / +116.7 ps        -60.7 / +78.7 / +116.3 ps
Setup, shift, SS                 +6,572.6 ps                     +6,572.7 ps
Hold, both modes, SS / TT / FF   +18.9 / +12.1 / +5.66 ps        -29.6 / -35.8 / -39.3 ps
Clock skew, latency at SS        85.7 ps, 310.4 ps               88.2 ps, 310.5 ps
Port registers' spread           21.5 ps                         21.5 ps
Power at TT, whole / cells       68.149 / 42.147 mW              68.154 / 42.153 mW
IR drop                          1.52%                           1.52%
Wire length                      552,154.5 um                    552,586.6 um (+432.2 um)
Of it on M6                      33,911.4 um                     33,915.9 um
Vias                             1,021,040                       1,021,491
Cells added, removed, moved,     none                            0, 0, 0, 0
resized
Nets rerouted                    none                            45 (9 untouched)
Drawn layers changed             none                            11 of 33
===============================  ==============================  ==============================

8. Failed or unchecked
======================

- Sign-off failed on ``frozen`` (M6 and V5), ``slack`` (one setup and
  one hold endpoint) and, from the Makefile's fault, ``size`` and
  ``equiv``. The own endpoint comparison failed on the same two
  endpoints. No pending row was written: the stage has been changed and
  not yet rerun through sign-off.
- ``equiv`` was not run against release 2.1's synthesized netlist in
  the call. ``rtl`` passed on the final netlist against release 2.1's
  RTL.
- The release run and a run with ``--record`` were not run, since the
  whole run failed.
- DRC. ``scripts/changed_windows.py`` on the two DEF files and the
  sign-off folder finds the 45 changed nets in 67 tiles of 10 um. The
  whole run's draw judged 84 windows, 17 of which hold a change, all
  without a violation. The other 50 tiles with a change were judged by
  no draw.
- The power at the three loads is the own check's (section 5).
- Rows MC-01 to MC-11 of the design review read this run's outputs. Rows
  MC-05, MC-06, MC-09 and MC-11 are its four misses.

9. Changes after R22
====================

The ECO stage was changed at ``4e6edb4`` for each miss, and the change's
synthesis moved to its own folder.

- Routing. Every untouched net is held fixed while the detailed router
  runs. Its wire is written again with the fixed wire type and compared
  token by token, its guides are cleared, and the router stays on M2 to
  M5, so it can move no untouched wire and reach no layer above M5.
  After routing the held wires are written back as routed and compared
  again. The stage stops on a changed wire on M6 or above. Changed wires
  are now compared as segments, vias and patches, since the router
  writes an unchanged wire in another path order (``cfg_clk`` in R22).
- Hold. The stray flop keeps ``clknet_leaf_71_clk`` and enters a chain
  between two flops gated from that leaf, the pair nearest to it, so
  each chain hop sees one gate's delay of skew.
- Setup. The read gates are taken first, beside the read buffer, and
  the read is built as an inverter and a NAND2 on the old path, with the
  new term ``sticky and STATUS word`` from a second NAND2 and inverter.

A first trial of the held routing, outside the make flow on R22's start
database, showed that the detailed router accepts the held nets without
their guides and starts its iterations on M2 to M5. It was stopped by
the machine's memory limit during its first iteration, while R22's
own checks ran beside it, so its outcome is not known. Run R23 built
the changed stage through sign-off in R22's clone at ``bd153cc`` (run
record R23).
