=====================================================================
R25 Release 2.1: one make call from empty, sign-off passed
=====================================================================

1. Run
======

Run R25 is one call of ``make meco-signoff SIGNOFF_ARGS=--record`` in a
clean clone at commit ``6eb5d18``, with an empty build folder. It built
release 2.0's stages, release 2.1's source copy, synthesis, layout and
final stages, then ran the whole sign-off run with ``--record`` beside
release 2.1's own checks. It started at 18:30 and ended at 23:15, after
17,068 s, with exit status 0. No file was changed by hand during the
call.

The following table gives the stages' times.

=======================================  ==============  ========================================
Stage                                    Time            Note
=======================================  ==============  ========================================
Release 2.0, synthesis to global route   18:30 to 19:18
Release 2.0, detailed route              19:25 to 20:05  12 threads
Release 2.0, ECO rounds                  20:05 to 21:30  two rounds
Release 2.0, recovery, touch-up, final   21:30 to 22:02
Release 2.1, source and synthesis        22:02 to 22:12
Release 2.1, layout (ECO stage)          22:12 to 22:33  router 16 minutes, peak 41.8 GB
Release 2.1, final                       22:33 to 22:42
Sign-off run and own checks              22:42 to 23:15  ``-j 8``
=======================================  ==============  ========================================

2. Mapping and routing
======================

The ECO stage took 17 spares and made 17 nets, as listed in the
generated tables "Release 2.1 change list" and "Release 2.1 spare
cells", which are R25's. The write NAND2 of bit 2 is the spare in
cluster 013, 7 um from the write term's driver, and the word decode
NAND2 is the one in cluster 024.

The stage held 100,047 untouched nets fixed and routed the 39 touched
nets on M2 to M5 at its first attempt.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 224.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   meco: 39 nets rerouted, 0 of them untouched neighbours
   meco: wires changed on M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   meco: PASS

The mask comparison of the two GDS files found 9 of 33 drawn layers
changed, M1 to M5 and V1 to V4. M6 keeps release 2.0's 33,911 um.

3. Sign-off and own checks
==========================

The whole sign-off run ended in the following line.

.. code-block:: text

   SIGNOFF PASS hge_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 19 figures, which ``runs/signoff.csv`` holds
under ``hge_meco``. ``frozen`` passed with no cell added, removed, moved
or resized and 39 nets rerouted. ``drc`` passed with 0 violations.

The following table gives the slack items at each corner.

======  =====  ==============================================  ==============================================
Corner  Mode   Setup                                           Hold
======  =====  ==============================================  ==============================================
SS      func   +2.77 ps, ``u_axi_read.beat_id[4]`` to a clock  +18.9 ps
               gate's enable (``_180560_/ENA``)
TT      func   +77.9 ps, ``axi_arready`` to ``skid_addr[13]``  +12.1 ps
FF      func   +116.0 ps                                       +5.66 ps, ``y_product_step[1]`` to
                                                               ``u_out.skid_beat[14]/SI``
SS      shift  +6,571.9 ps                                     +18.9 ps
======  =====  ==============================================  ==============================================

The own checks passed. The following lines are their targets.

.. code-block:: text

   fast_targets: Full load, standard cells    42.083 mW      at most 47.3 mW    pass
   fast_targets: Idle / full load             14.70%         at most 15%        pass
   fast_targets: Quarter / full load          34.80%         at most 40%        pass
   fast_targets: SLVT share of cells          3.0%           at most 32%        pass
   fast_targets: Flops behind clock gates     98.5%          at least 85%       pass
   fast_targets: Setup at SS                  +2.8 ps, TNS 0.0  WNS >= 0        pass
   fast_targets: Hold at FF                   +5.66 ps       >= 0               pass
   fast_targets: Slew                         300.6 ps, 0 over  at most 320 ps  pass
   fast_targets: Gate clone delays at SS      20.2 to 58.0 ps  20 to 60 ps      pass
   fast_targets: Spare cells                  PASS           as planned         pass

Scan shift passed 18 of 18 with 17,340 flops on the chains, and the
four-state reset check 8 of 8. The endpoint comparison found 8 new
endpoints, those of the two used spare flops, each with slack, and the
largest setup loss of an existing endpoint in mode func was 80.6 ps,
at ``u_regs.axi_error``. No endpoint that lost slack ended below
+2.77 ps.

4. Scan enable network
======================

``make meco-scan-enable`` on R25's final database, run after the call,
failed at both corners against the 533 ps budget.

.. code-block:: text

   scan_enable: FAIL slow insertion delay 2041.3 ps at u_binner.head[526]$_DFFE_PP_/SE exceeds the 533.0 ps budget by 1508.3 ps, 15834 pins over
   scan_enable: FAIL fast insertion delay 1423.5 ps at u_binner.next[1849]$_SDFFE_PP1P_/SE exceeds the 533.0 ps budget by 890.5 ps, 14314 pins over

The network is release 2.0's, a string of 21 BUFx24 buffers from the
port, and no ECO stage of release 2.1 touches it.

5. Failed or unchecked
======================

- No ``--release`` run was made on R25's build, and no further DRC
  draw judged the 10 um tiles that hold a changed wire.
- The hand-off views of release 2.1 were not built from R25.
- The scan enable network misses its budget, as section 4 gives.
