=====================================================================
R23 Release 2.1: held routing, the stray flop's chain hop, read path
=====================================================================

1. Run
======

Run R23 builds release 2.1 again with the ECO stage changed after R22
(run record R22, section 9). It is one call of ``make meco-signoff`` in
R22's clone, started at 06:02 at commit ``e6ba84e`` and brought to
``bd153cc`` during the change's synthesis, before the layout stage
began. Release 2.0's stages were those that R22 built, and ``make``
found them up to date. The synthesis stamp was removed by hand, so that
synthesis ran again into its own folder (``build/meco/synth``). The
layout, final, sign-off and own check stages then ran in full. A second
whole sign-off run with ``--record`` ran beside the call's own run, in
its own folder.

2. Mapping
==========

The change uses 17 spares, two more than R22, since the read of bit 2
is now an inverter and a NAND2 on release 2.0's read path, with the new
term from a second NAND2 and an inverter. The read gates were taken
first and lie in cluster 025, beside the read buffer, as given in the
following table.

=================  ========  =====================================================
Cluster, centre    Spares    Function
=================  ========  =====================================================
042 (167, 70) um   4         stray event flop and its D gates, the long wire's buffer
025 (70, 51) um    8         read of bit 2 (INV, NAND2), AXI_ERROR's set term (NOR2,
                             OAI21, INV), the sticky flop and its AOI21
013 (71, 31) um    4         STATUS word decode (NAND2, INV), the sticky bit's
                             inverter and hold term (OAI21)
024 (51, 52) um    1         new read term (NAND2)
026 (90, 51) um    1         write of bit 2 (NAND2)
=================  ========  =====================================================

The stray flop keeps ``clknet_leaf_71_clk`` and now stands in chain 11
between ``g_lane[1].u_lane.refill.slot_received[12]`` and
``slot_received[8]``, two flops gated from that leaf. The sticky flop
still follows ``axi_error`` in chain 4. Both chains hold 1,079 flops.
The generated tables in ``doc/axi_stray_eco.rst`` and
``doc/spare_cells_release21.rst`` are R23's.

3. Routing
==========

The stage held 100,047 untouched nets fixed and routed the 39 touched
nets on M2 to M5 at its first attempt, in four iterations and 17 minutes
at 12 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   meco: 39 nets rerouted, 0 of them untouched neighbours
   meco: wires changed on M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   meco: PASS

No untouched wire moved, M6 keeps release 2.0's 33,911 um, and the
change's wires lie on M2 to M5 with their vias V1 to V4.

4. Sign-off and own checks
==========================

The call's whole sign-off run ended in the following line.

.. code-block:: text

   SIGNOFF FAIL hge_meco (not signed off): 26 passed; failed: slack, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

``goals`` failed on the same setup slack, and ``record`` because
``runs/signoff.csv`` has no row of ``hge_meco``. ``frozen`` passed with
all 14 items, so every cell keeps its master and
place and V5 to V9 keep release 2.0's shapes. ``equiv`` passed against
the change's resynthesized netlist (6 of 6) and ``rtl`` against its RTL.
Hold is met at every corner in both modes, at +5.66 ps at FF as in
release 2.0. Setup at SS misses at two endpoints by 0.89 ps and
0.01 ps in all.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 232 s
           fail setup/func/SS: -0.00089 ns (at least 0), u_cfg_bridge.access_valid$_SDFF_PP0_/QN to u_regs.level_res[6]$_SDFFE_PP0P_/D; 2 of 36471 endpoints miss, by 0.000897 ns in all

The failing path runs through ``_137342_`` (NOR2x1), the register
unit's write term, whose net ``_072931_`` now also feeds the write NAND2
of bit 2 in cluster 026, 20 um away. That NAND2 was taken near
``axi_error`` after the read gates had taken cluster 025's NAND2 and the
STATUS word decode cluster 013's, and the added wire cost the level
registers' write paths 26 ps (``level_res[6]`` +25.2 ps before,
-0.89 ps after). In R22 the same NAND2 lay in cluster 013 and cost them
up to 16.7 ps (design review row MC-07).

The read path of ``STATUS`` bit 2 now keeps +14.2 ps (R22: -60.7 ps),
and the chain hops of the stray flop keep +39.6 ps (into it) and
+8.1 ps (out of it, into ``slot_received[8]``, which kept +26.8 ps from
``slot_received[12]`` before) of hold at FF, where R22's hop out read
-39.3 ps.

The own checks (``make meco-own-checks``) gave the results in the
following table.

==========================================  =============================================================
Check                                       Result
==========================================  =============================================================
Scan shift (``scripts/scan_shift.sh``)      18 of 18 chains passed, chains 4 and 11 at 1,079 flops
Four-state reset (``scripts/reset_x.sh``)   8 of 8 passed
Shares (``scripts/shares.tcl``)             SLVT 3.0% (at most 32%), gated flops 98.5% (at least 85%)
Spares (``meco/check_spares.tcl``)          passed, the 17 used spares wired, every other still tied
No net without wires                        0 of 100,086 signal nets
Masks (``meco/mask_compare.py``)            passed, 9 of 33 drawn layers changed: M1, V1, M2, V2, M3,
                                            V3, M4, V4 and M5
Endpoint comparison                         failed on ``level_res[6]`` (-0.89 ps) and ``level_res[9]``
                                            (-0.01 ps), setup at SS
Power at three loads                        passed: 42.082 mW at full load, idle 14.69%, quarter 34.80%
==========================================  =============================================================

The endpoint comparison against release 2.0's final database gave the
following table. No hold endpoint ends below release 2.0's worst.

======  =====  ========  ===============  ==============  =================  ==============================================
Check   Mode   Compared  Lost over 1 ps   Largest loss    Lowest after (ps)  Endpoint of the largest loss
======  =====  ========  ===============  ==============  =================  ==============================================
hold    func   36,592    15               18.71 ps        5.66               ``g_lane[1].u_lane.refill.slot_received[8]/SI``
hold    shift  1,775     1                1.87 ps         1.20               ``g_lane__1__.u_lane.front_gate.u_icg_clone_19/ENA``
setup   func   19,302    1,299            81.33 ps        -0.89              ``u_regs.axi_error/D``
setup   shift  1,778     98               11.63 ps        6,569.28           ``_180571_/ENA``
======  =====  ========  ===============  ==============  =================  ==============================================

The largest setup loss is ``axi_error``'s own new cone, which keeps
+145.2 ps. The new flops keep +213.2 and +249.6 ps of setup and +21.0
to +79.1 ps of hold at FF in mode func. The comparison's report of mode
shift gives no path of the sticky flop, which was not looked into.

DRC. ``scripts/changed_windows.py`` finds the 39 changed nets in 43
tiles of 10 um. The whole run's draw judged 84 windows, 13 of which hold
a change, all without a violation. Three further draws (seeds 2 to 4) were started on the same GDS and
stopped unfinished when a trial of the next change replaced R23's final
files, so the other 30 tiles with a change were judged by no draw.

5. Release 2.1 against release 2.0
==================================

Sign-off's figures of R23's final database are given against release
2.0's (R20, R22's start) and R22's in the following table.

===============================  ==========================  ==========================  ==========================
Figure                           Release 2.0 (R20)           R22                         R23
===============================  ==========================  ==========================  ==========================
Setup, func, SS / TT / FF        +8.1 / +79.1 / +116.7 ps    -60.7 / +78.7 / +116.3 ps   -0.89 / +79.7 / +115.6 ps
Setup, shift, SS                 +6,572.6 ps                 +6,572.7 ps                 +6,571.5 ps
Hold, both modes, SS / TT / FF   +18.9 / +12.1 / +5.66 ps    -29.6 / -35.8 / -39.3 ps    +18.9 / +12.1 / +5.66 ps
Clock skew, latency at SS        85.7 ps, 310.4 ps           88.2 ps, 310.5 ps           88.0 ps, 310.4 ps
Port registers' spread           21.5 ps                     21.5 ps                     21.5 ps
Power at TT, whole / cells       68.149 / 42.147 mW          68.154 / 42.153 mW          68.154 / 42.152 mW
Power, own check, three loads    42.077 mW, 14.69%, 34.79%   42.083 mW, 14.70%, 34.80%   42.082 mW, 14.69%, 34.80%
IR drop                          1.52%                       1.52%                       1.52%
Wire length                      552,154.5 um                552,586.6 um                552,619.3 um
Of it on M6                      33,911.4 um                 33,915.9 um                 33,911.4 um
Vias                             1,021,040                   1,021,491                   1,021,524
Spares used                      none                        15                          17
Nets rerouted (untouched)        none                        45 (9)                      39 (0)
Drawn layers changed             none                        11 of 33                    9 of 33
===============================  ==========================  ==========================  ==========================

6. Failed or unchecked, and next
================================

- Setup at SS misses by 0.89 ps at ``level_res[6]`` and 0.01 ps at
  ``level_res[9]``. The write term's driver ``_137342_`` lies at (69,
  39) um, 7 um from cluster 013, whose NAND2 the STATUS word decode took
  before the write NAND2 was picked. Each gate that taps a release 2.0
  net should be taken nearest that net's driver, the write NAND2 before
  the word decode, so that the write paths keep most of their release
  2.0 margin (R22, with the write NAND2 in cluster 013, kept +17.0 ps at
  ``level_res[6]``). This is the third attempt's change and has not been
  made.
- ``record`` fails until a whole run passes with ``--record``. A
  ``--record`` run beside the call's own run was stopped once the setup
  miss showed. The release run was not run.
- R23 is not a call from an empty build folder: release 2.0's stages are
  R22's, and the synthesis stamp was removed by hand.
- The sticky flop's paths in mode shift were not reported by the
  comparison's flop report (sign-off's hold in mode shift passed).
- The layout picture ``runs/layout_r23.png`` rings R23's 17 used spares.
