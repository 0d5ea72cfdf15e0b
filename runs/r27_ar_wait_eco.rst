=====================================================================
R27 Release 2.2: beats of reads still on AR, sign-off passed
=====================================================================

1. Run
======

Run R27 builds release 2.2 in R25's clone, whose build folder held
release 2.0's and 2.1's stages from R25 (no input of those stages has
changed since). Release 2.2 is a functional ECO on release 2.1's final
database: the change of the AXI read unit (specification, section 13)
added as new cells beside their pins, every existing cell locked, and
routed incrementally.

The following table gives the calls and their commits.

==========================================================  ===========  ==============  =========================================
Call                                                        Commit       Time            Result
==========================================================  ===========  ==============  =========================================
``make issued-fast-final``                                  ``be20dc3``  05:23 to 06:03  layout stage PASS, final database and GDS
``make issued-fast-signoff SIGNOFF_ARGS=--record``          ``be20dc3``  06:03 to 06:41  sign-off stopped in error (see below)
``signoff run signoff/hge_issued_fast.toml -j 8 --record``  ``411efda``  06:17 to 06:46  SIGNOFF FAIL, ``frozen`` only (section 3)
``make issued-fast-signoff SIGNOFF_ARGS=--record``          ``365ccc3``  15:04 to 15:35  SIGNOFF PASS, own checks passed, exit 0
==========================================================  ===========  ==============  =========================================

In the first sign-off call the own checks' call of ``make
issued-fast-source`` rebuilt the source copy and removed
``design.json`` while the sign-off run read it. Since ``411efda`` the
copy stays while its stamp matches.

The sign-off calls found every stage up to date. The change between
the last two is the sign-off configuration's ``[frozen]`` section alone.

2. Layout stage
===============

The stage (``issued/functional_eco.tcl``) added 58 cells, listed in the
stage's change list (``7_1_changes.txt``), at most 10.1 um from the
places that their pins give. The new flop ``issued_beat_waiting`` sits
at x 179.7, y 136.2 um. The stage's lines follow.

.. code-block:: text

   issued: 58 cells added, at most 10.1 um from their targets
   issued: 77 fill and decap cells removed under the new cells, 3143 put back
   issued: 58 cells added, 89 nets touched
   issued: new flop's D at SS 17.2 ps, its hops at FF 10.4 ps, on placement parasitics
   issued: 136 nets cross the new cells and are routed again, 0 kept for their wires on M6 and above
   issued: 31 wires removed, 136 released nets made again
   issued: every touched net has a global route
   issued: 99919 untouched nets held fixed
   issued: 0 router violations
   issued: 213 nets rerouted, 0 of them untouched neighbours
   issued: wires changed on M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   issued: PASS

The detailed router took 18.5 minutes at 12 threads, with a peak of
42.9 GB. The mask comparison with release 2.1's GDS found M1 to M5, V0
to V4 and the cell layers changed, and V5 to M9 unchanged.

An earlier build of the stage, before ``be20dc3``, left the 136 nets
whose M1 and M2 wires cross a new cell open, since a net whose pins do
not change gets no new global route, and named some new cells and their
nets alike, so that the final netlist could not be read. Its sign-off
run failed ``routing``, ``lvs``, ``parasitics``, ``frozen``, ``equiv``,
``rtl``, ``gatesim`` and ``power``, and its endpoint comparison a hold
endpoint at -0.43 ps. The stage now makes each released net again and
fails where a touched net has no global route; the earlier form of the
loop, run up to global routing, fails that check with "136 touched nets
have no global route".

3. Sign-off
===========

The sign-off run at ``411efda`` passed every check but ``frozen``.

.. code-block:: text

   FAIL  frozen       13 of 14 items passed, 294 s
           fail listed: 2 frozen.except names that match no change: FILLER*, DECAP*

The comparison counts no fill or decap cell, so the exception for them
matched nothing. With it removed at ``365ccc3``, the whole run with
``--record`` ended in the following line.

.. code-block:: text

   SIGNOFF PASS hge_issued_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 19 figures, which ``runs/signoff.csv`` holds
under ``hge_issued_fast``. The release run ``signoff run
signoff/hge_issued_fast.toml -j 4 --release`` at ``7544029`` on the same
build (16:33 to 17:15) ended in the following line, ``record`` comparing
its 21 items with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS hge_issued_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

In the whole run ``frozen`` passed with no change of placement, pins,
pin order, outline or layers V5 to V9, and the goals read 58 cells added (at most 58), none removed, moved or resized, and
213 nets rerouted (at most 300). ``drc`` passed with no violation in the
84 windows of its draw.

The following table gives the slack items of mode func.

======  ============================================  ============================================
Corner  Setup                                         Hold
======  ============================================  ============================================
SS      +4.87 ps, ``line_x_digits[7]`` to             +18.9 ps
        ``feature[1].x_product[47]``
TT      +74.3 ps, ``axi_arready`` to                  +12.1 ps
        ``skid_addr[13]``
FF      +111.2 ps                                     +5.66 ps, ``y_product_step[1]`` to
                                                      ``u_out.skid_beat[14]/SI``
======  ============================================  ============================================

Mode shift reads +6,574.6 ps of setup at SS and the same hold as mode
func.

4. Own checks
=============

``make issued-fast-own-checks`` passed. The follo  wing lines are its
targets.

.. code-block:: text

   fast_targets: Full load, standard cells    42.097 mW                    at most 47.3 mW    pass
   fast_targets: Idle / full load             14.72%                       at most 15%        pass
   fast_targets: Quarter / full load          34.82%                       at most 40%        pass
   fast_targets: SLVT share of cells          3.0%                         at most 32%        pass
   fast_targets: Flops behind clock gates     98.5%                        at least 85%       pass
   fast_targets: Setup at SS                  +4.7 ps, TNS 0.0             WNS >= 0           pass
   fast_targets: Hold at FF                   +5.66 ps                     >= 0               pass
   fast_targets: Slew                         300.6 ps, 0 over             at most 320 ps     pass
   fast_targets: Gate clone delays at SS      20.2 to 58.0 ps              20 to 60 ps        pass
   fast_targets: Spare cells                  PASS                         as planned         pass

Scan shift passed 18 of 18 with 17,341 flops on the chains, the
four-state reset check 8 of 8, and no signal net of 100,144 lacks
wires. The endpoint comparison with release 2.1's final database found
three new endpoints, those of the new flop (hold at FF 28.2 ps and
more, setup at SS 29.6 ps), and the largest setup loss in mode func was
17.5 ps at ``u_axi_read.beat_valid``, which ends at +4.72 ps.

5. Scan enable network
======================

``make issued-fast-scan-enable`` on R27's final d  atabase failed at both
corners against the 533 ps budget, as on release 2.1.

.. code-block:: text

   scan_enable: FAIL slow insertion delay 2041.3 ps at u_binner.head[526]$_DFFE_PP_/SE exceeds the 533.0 ps budget by 1508.3 ps, 15835 pins over
   scan_enable: FAIL fast insertion delay 1423.5 ps at u_binner.next[1849]$_SDFFE_PP1P_/SE exceeds the 533.0 ps budget by 890.5 ps, 14315 pins over

The change keeps release 2.0's network, a string of 21 BUFx24 buffers
that placement repair built. ``signoff/pending`` lists the miss.

6. Picture
==========

``layout_r27.png`` is drawn by ``make picture`` from R27's final
database with the 58 new cells ringed in red (``HGE_MARKED`` set to
their names).

7. Failed or unchecked
======================

- DRC judged 190 of the die's 420 windows: the whole run's draw and
  ``signoff run --only drc --seed 2`` and ``--seed 3`` at ``7544029``,
  all without a violation (``scripts/drc_windows.py`` counted them).
- The hand-off views of release 2.2 were not built.
- The scan enable network misses its budget, as section 5 gives.
- The stage's cone check compares the new cells with the RTL's
  expressions of the change, not with a netlist; ``equiv`` and ``rtl``
  judge the whole netlist.
