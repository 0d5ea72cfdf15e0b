=================================================
R13 Release 1.0: idle trunk and gate scan enables
=================================================

1. Run
======

Run R13 is release 1.0. It was built from a clean clone with an empty
build folder by ``make signoff SIGNOFF_ARGS=--record``, followed by
``signoff run signoff/hge.toml --release`` on the same build. The clone was
made at commit ``15e7a32`` and fast-forwarded while it ran:

- to ``0bf7cd9`` during global routing, which changes the shift-mode
  constraints (design review row SP-22) and documents only. No stage reads
  the shift constraints, and no stage hash changed.
- to ``698bdc4`` and ``25dc8e6`` after the routed ECO had stopped
  (section 4). Only the ECO stage and the stages after it were built again.
- to ``ff32e94``, which runs the ECO in one round, and ``b2ff303``, whose
  report step no longer reads a name that only the repair rounds have
  (it stopped the first try of the report step). The one round of
  ``b2ff303`` is the first round of ``25dc8e6``, the same commands on the
  same database, so the ECO stage was completed by hand from that round's
  database: the report step, the copy to ``5_route.odb`` and the stage
  stamp, as the Makefile's recipe does. The final stage and sign-off then
  ran under ``make``.

Every stage of R13 is therefore the one that a clean clone at ``b2ff303``
builds, with the ECO's round run once instead of again. Synthesis,
floorplan and placement have the stage hashes of R11, so those stages
equal R11's.

The run takes each open class of R11 at its cause, as the following table
shows.

=====================================  ==============================================  ==============================================
Class (R11 figure)                     Cause                                           Change
=====================================  ==============================================  ==============================================
Idle power, 19.87% against 15%         2,085 gate clock pins, 175 BUFx24 leaves and    clones per cluster of up to 32 registers
                                       156 dummies on the ungated trunk                within 32 um, BUFx12f leaves, no dummies
Slew, 21 pins up to 332.8 ps           every clone joined its gate's scan enable net,  the gates' scan enables on a clustered tree
                                       far from that net's buffers                     of their own; slew repaired to 80% of its
                                                                                       limit after the tree
                                       a BUFx2 scan output buffer on a long wire       BUFx4 scan output buffers
Shift hold, -13.0 ps from ``rst_n``    the shift constraints timed an asynchronous     no hold edge from ``rst_n`` in shift
                                       reset against the port budget                   (SP-22); two delay buffers before global
                                                                                       routing
Setup, -2.2 ps                         ECO margin of 5 ps against its own extraction   ECO setup margin 10 ps
=====================================  ==============================================  ==============================================

2. Clock tree
=============

Three trees were built on R11's placed database before the run. The
following table compares them with R11's, from ``make clock-report`` and
the tree stage's log (placement estimate, scene slow unless marked).
R13a is the attempt with unit gate clones (its own record), R13b has
clusters of 32 with the builder's BUFx24 leaves and dummies, and R13 adds
the BUFx12f leaves without dummies. The trunk power is that of the
buffers from the port to the first gate or register, with their nets, at
the clock's activity at TT (an estimate of the ungated trunk's idle
power).

==================================  ===========  ===========  ===========  ===========
Figure                              R11          R13a         R13b         R13
==================================  ===========  ===========  ===========  ===========
Gate clones added                   1,652        1,526        1,003        1,003
Gate clock pins on the trunk        2,085        536          1,438        1,438
Trunk buffers (dummies)             219 (156)    70 (48)      165 (114)    165 (0)
Trunk power estimate                7.22 mW      n/a          5.63 mW      4.38 mW
Insertion at SS                     360-474 ps   329-653 ps   361-462 ps   356-456 ps
Skew at SS / FF                     114 / 109    324 / 248    100 / 91     101 / 83
Setup after repair, WNS             -14.4 ps     -102.5 ps    -25.1 ps     -22.3 ps
Setup after repair, TNS             -0.06 ns     -5.15 ns     -0.25 ns     -0.15 ns
==================================  ===========  ===========  ===========  ===========

The gates' scan enables hang on 187 BUFx4 and 18 BUFx12f of their own.
After the tree the worst slew is 250 ps (R11's tree: 315 ps at a clone
enable), with slew repaired to 80% of its limit.

3. Routing
==========

Global routing had no overflow. Hold repair before it inserted 1,971
buffers (R11: 2,864), and setup after the bounded repair at global route
was -42.6 ps, TNS -0.70 ns (R11: -21.2 ps). Of the 68 failing endpoints,
61 are register paths in the interpolators, the register file and the
refill units, and 7 are gate enables from ports. Detailed routing ended
with no violation after 38 min 28 s, with 596,963 um of wire (R11:
600,855 um) and a peak of 37.3 GB.

4. Routed ECO
=============

On the routed database's extraction, setup was at -10.2 ps, hold at
-15.1 ps, and one pin over the slew limit (349.3 ps).

The first round's repair (213 hold buffers and setup repairs) stopped in
detailed routing twice:

1. With commit ``15e7a32`` the router stopped at 30% of its first
   iteration with DRT-1231 on ``g_lane[1].u_lane.refill.misses[313]``'s
   scan enable pin, a flop that the round had not touched.
2. With commit ``698bdc4``, which also routes again every net of a cell
   beside a changed cell in its row, it stopped on the same pin. Run again
   in the same session after that cell's nets had lost their wires, the
   router passed the pin but left 1,020 violations after 64 iterations
   (439 end-of-line keep-out, 438 shorts), so the round failed.

With ``25dc8e6`` such a pin is listed and the repair step runs again in a
new session, where its cell's nets are routed again. The first round's
second attempt met every router rule after 64 iterations (0 violations).
Its extraction read setup -7.0 ps and hold +4.8 ps, with no slew or
capacitance miss. The second round's setup repair then stopped on
RSZ-0074 (no buffer tree from the global routes of a net) in each of its
three attempts, so the ECO now runs one round (``ff32e94``).

The ECO's report step read the final extraction at setup -7.0 ps (one
endpoint), hold +4.8 ps and the worst slew at 318.0 ps, under the 320 ps
limit. The one setup miss is the register-file path whose rebuffering had
failed (RSZ-0075 and RSZ-0074 on ``u_regs.misses[481]``).

5. Sign-off
===========

The whole sign-off run (``make signoff SIGNOFF_ARGS=--record``) ended in
the following verdict line.

.. code-block:: text

   SIGNOFF FAIL hge (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every slew and capacitance item of ``electrical`` passed; it failed only
because the pending row left from R11 covered nothing ("nothing fails
under the pending row hge:electrical: remove the row"). The row was removed
(``0c3f62f``) before the release run. ``lock`` is not applicable in a clone
outside the project's working folder, which has no lock beside it. The
project's own checks all passed:

.. code-block:: text

   scan_shift: 18 passed, 0 failed
   reset_x: 8 passed, 0 failed
   shares: cells 108480, SLVT 6414 (5.9%, at most 32%)
   shares: flops 16720, behind clock gates 16665 (99.7%, at least 85%)
   power_loads: workload standard cells    42.601 mW, SRAMs  18.932 mW, total    61.534 mW
   power_loads: quarter  standard cells    14.465 mW, SRAMs   9.873 mW, total    24.338 mW
   power_loads: idle     standard cells     5.772 mW, SRAMs   6.825 mW, total    12.598 mW
   power_loads: idle / full load 13.55%, limit 15%, pass
   power_loads: quarter / full load 33.96%, limit 40%, pass

The following table compares R13's figures with R11's, each from its
whole sign-off run or own checks.

======================================  ======================  ======================
Figure                                  R11                     R13
======================================  ======================  ======================
Setup WNS at SS / TT / FF               -2.2 / +113.5 / +153.7  -7.0 / +111.1 / +159.2
Setup endpoints missing at SS           1                       1
Hold WNS, func, SS / TT / FF            +19.7 / +10.6 / +5.1    +13.0 / +10.4 / +4.3
Hold WNS, shift                         -13.0 (``rst_n``)       +13.0 / +10.4 / +4.3
Pins over the slew limit, SS / TT / FF  21 / 28 / 32            0 / 0 / 0
Worst slew                              354.5 ps (FF)           318.0 ps (FF)
Clock arrival mean, SS / TT / FF        321.6 / 244.1 / 200.3   316.8 / 238.0 / 193.4
Clock skew / port skew                  74.9 / 27.8 ps          63.3 / 26.6 ps
IR drop, VDD / VSS                      1.56% / 1.59%           1.17% / 1.65%
Power, ``test=workload`` at TT          70.2 mW                 66.6 mW
Idle / quarter, standard cells          19.87% / 38.84%         13.55% / 33.96%
Cell area                               15,810 um^2             15,543 um^2
Wire length                             600,992 um              597,132 um
Router violations / DRC in 84 windows   0 / 0                   0 / 0
======================================  ======================  ======================

A further DRC draw on R13's GDS (``signoff run signoff/hge.toml --only drc
--seed 3``) judged another 84 windows without a violation; the windows of
the two draws may overlap.

The worst setup path runs from ``u_regs.misses[481]$_SDFFE_PP0P_/QN`` to
``u_regs.misses[511]$_SDFFE_PP0P_/D`` (-7.0 ps, func, SS). The worst hold
is +4.3 ps at FF, from ``cfg_wdata[20]`` to
``u_cfg_bridge.hold_write_data[20]``, in both modes.

The release run on the same build, ``signoff run signoff/hge.toml
--release`` at commit ``0c3f62f`` (pending list only), ended in

.. code-block:: text

   SIGNOFF FAIL hge (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

since a release allows nothing open. Its figures agree with
``runs/signoff.csv``.

6. Stage times
==============

The clone was made at 20:01. The following table gives each stage's
wall time, from the stage stamps and logs (6 threads, 10 for the tree and
12 for routing and the ECO).

=====================================  ==========
Stage                                  Wall time
=====================================  ==========
Synthesis                              3 min
Floorplan, scan flops, grid            2 min
Global placement and scan stitching    6 min
Detailed placement                     6 min
Placement repair                       2 min
Clock tree and repair                  7 min
Global routing with hold repair        12 min
Detailed routing                       39 min
Routed ECO, one round, two attempts    37 min
ECO report                             2 min
Final stage and GDS                    7 min
Sign-off and own checks                31 min
=====================================  ==========

Besides these, the ECO lost 55 minutes to the stops of section 4, and the
second round's three stopped attempts took 20 minutes.

7. Open
=======

- Setup, -7.0 ps at SS on one register-file path. The second ECO round,
  which would have taken it, stopped on RSZ-0074; the ECO script does not
  yet go on without the setup repair when rebuffering fails.
- The two delay buffers ahead of the reset synchronizer serve no check now
  that the shift constraints give ``rst_n`` no hold edge (SP-22).
- The hand-off views were not rebuilt from R13.
- ICGx8DC clones of 21 to 32 registers draw more idle power than ICGx4
  would (SP-23); the idle ratio passes with them.
