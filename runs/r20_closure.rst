======================================================================
R20 Release 2.0: input capture registers and release 2.0's routed ECO
======================================================================

1. Run
======

Run R20 closes what run R19 left of release 2.0 at 800 ps: setup at SS
on the AXI request registers and after the repair round, hold at FF on
input paths and slew on the binner's select nets. It changes the speed
grade's stages after the tree only. The RTL, the constraints, the
sign-off configuration and every input of releases 1.1 to 1.3 are those
of R19. ``make -q place`` answered "up to date" in the build folder of
release 1.x after each change, and ``make -q final``, ``make -q
eco-final`` and ``make -q pwr-final`` did so in the build folder of
releases 1.1 to 1.3 at ``76d37fa``. ``make ci`` passed 9 of 9 from a
clean clone with an empty ``HOME`` at ``76d37fa`` (1,548 s) and at
``c997730`` (2,165 s, beside a build and four DRC draws).

2. What R19 left
================

R19's sign-off run failed setup at SS by 18.9 ps, hold at FF by 0.055
ps and the slew limit on 36 pins. Its stage logs give three causes.

- The repair round's session has no parasitics for a net that it makes.
  Its setup repair read -9.0 ps with two cloned buffers on lane 1's
  Booth digit fanout, and the routed round read -32.3 ps through them.
  Without the clones the routed database's x product paths had met
  setup.
- The AXI request registers (``u_axi_read.skid_addr``, ``axi_araddr``,
  ``axi_arid``, ``skid_id``) capture ``axi_arready``'s skid select. An
  input budget counts from the reference register's late arrival and the
  capture from the register's own early one. The request registers lead
  the mean by 14 to 16 ps, inside the alignment's limit of 20 ps. About
  45 of their paths ended short after the repair round, down to -13.4 ps
  in its view and to -9.9 ps at sign-off.
- ``repair_design`` judges a net at its driver. Five nets of 68 to 96
  loads behind BUFx10 to BUFx24 drivers read 300 to 348 ps at their loads
  on the routed database, and the repair round's routing took one of
  them, a binner select net of 92 loads, to 387 ps. The recovery and
  touch-up stages then undid whole batches on the slew guard.

The repair round and the later stages also judged port paths against the
reference register chosen at global routing. On R19's database the
reference that the routed parasitics choose, as sign-off does, is a
register on another leaf, and with it the routed database read setup
3.5 ps better (-10.4 ps) and hold 8.6 ps worse (-21.7 ps).

3. Changes
==========

3.1 Input capture registers
---------------------------

After the tree, ``fast/post_cts.tcl`` reads the constraints again, so
that the reference register is one of the current tree's, and takes the
port registers that capture a core clock input path below 10 ps and lead
the mean by more than 5 ps. Each is clocked one buffer later where every
path that it launches keeps 45 ps and its data pin 25 ps of hold, with
the buffers of the alignment (at most 12 clock pins each, ``dont_touch``).
The alignment rounds follow, so that the registers left on the moved
ones' clock nets, which now arrive earlier, are delayed where they lead
by more than 20 ps. On R19's tree, whose AXI request registers read up
to 7.4 ps short against the tree's own reference, the release form
moved 65 registers behind 11 buffers and added 3 alignment buffers, and
the bounded repair after it ended at -2.9 ps with no AXI path among the
failing endpoints. The first form of the step (``48812e8``) judged
against the reference chosen before the alignment; in the build it
found 14 registers and moved 12. The figures in that commit's message
(-20.0 to -14.0 ps, TNS -764.6 to -62.1 ps) compare a reference chosen
on unestimated wires with one chosen on placement parasitics, and do
not measure the step.

3.2 Release 2.0's routed ECO
----------------------------

``fast/eco.tcl`` is release 1.x's routed ECO with these changes, and
release 2.0 runs its two rounds again.

- Setup repair keeps every net: sizing, flavours and pin swaps, with no
  buffering, cloning or buffer removal.
- A net with a load above 300 ps of slew is split into groups of at most
  24 loads by place, each behind a BUFx6f at its centre, ahead of
  ``repair_design``. A net on the clock network or with a ``dont_touch``
  cell is left as it is.
- The constraints are read again on the routed parasitics, and the report
  step writes them. The Makefile puts them in place of global routing's
  for the flavour, recovery, touch-up and final stages, so that those
  stages judge port paths against the routed reference register.
- A repair command that stops on RSZ-0074 is written down and left out by
  the round's next attempt.

The recovery and touch-up stages keep 8 ps of hold (5 ps before).
Design review rows SG-33 to SG-38 cover these changes.

4. Release build
================

The release build ran in a clean clone from an empty build folder,
started at 15:45 at commit ``2b9ee53``. It was stopped and continued
three times as the changes of section 3 were made, each time before the
stage that they change, so every stage ran once at the inputs of the
release commit. The calls are given in the following table.

==============  ======================================  =======================================
Commit          Stages run                              Stopped
==============  ======================================  =======================================
``2b9ee53``     synthesis to placement repair, 16:01    in the tree, for ``48812e8``
``48812e8``     tree, global routing                    in detailed routing, for ``e58a6a1``
``e58a6a1``     tree, global and detailed routing       after routing, 17:33, for ``76d37fa``
``76d37fa``     ECO rounds to final, sign-off, checks   ended 19:36 (``make fast-signoff``)
==============  ======================================  =======================================

At ``76d37fa`` the clone answered ``make -q GRADE=fast final`` and
``make -q GRADE=fast route`` "up to date", as it did for ``route`` at
``e58a6a1`` and for ``place-repair`` at ``2b9ee53``, so the stages that
ran at the earlier commits have the release commit's hashes. The stages
ran at 8 threads (10 for the tree, 12 for routing, the ECO rounds and the
touch-up). Their figures are given in the following table, all at SS:
placement and the tree with placement parasitics, global routing with its
own, and the routed stages with extracted parasitics against the routed
reference register.

===============================  ==========  ==========  ========  =====================================================
Stage, ended                     Setup       TNS         Hold      Change
===============================  ==========  ==========  ========  =====================================================
Placement repair, 16:01          -3.4 ps     -13.7 ps    n/a       as R19
Tree, release 1.x's repair       -27.6 ps    -364.8 ps   -87.1 ps  as R19
Steps after the tree, 16:50      -14.0 ps    -73.6 ps    -79.1 ps  163 registers behind 22 input capture buffers, 25
                                                                   alignment buffers, 1 useful skew buffer; R19: TNS
                                                                   -149.8 ps
Global routing, repaired, 17:01  -26.3 ps    -773.1 ps   -7.7 ps   no overflow; R19: -28.5 ps, TNS -1,925 ps
Detailed routing, 17:33          n/a         n/a         n/a       0 violations, 31 minutes
Routed, extracted                -16.6 ps    -34.3 ps    -17.7 ps  R19: -13.9 ps, TNS -401.4 ps (reference of global
                                                                   routing)
ECO round 1, 18:20               +2.5 ps     0           +1.7 ps   21 split buffers on 6 nets, 55 cells resized (46 in
                                                                   flavour), 24 pin swaps, 189 hold buffers; three
                                                                   attempts
ECO round 2, 18:45               -0.4 ps     -0.4 ps     +5.0 ps   3 cells resized, 19 pin swaps, 18 hold buffers
Flavour swaps, 18:46             +3.5 ps     0           +5.0 ps   1 capture flop to SLVT
Flavour recovery, 19:07          +3.5 ps     0           +5.7 ps   71,126 of 86,703 changes kept
Touch-up, 19:09                  +8.2 ps     0           +5.7 ps   28 faster flavours
Final and GDS, 19:15             n/a         n/a         n/a       fill, GDS
===============================  ==========  ==========  ========  =====================================================

The input capture step took 209 port registers below 10 ps with more
than 5 ps of lead. It moved 163, and kept 2 for their launch slack and 44
for their hold. The moved registers ended at most 21.4 ps after the mean,
and the port registers from 19.9 ps before to 27.5 ps after it. At the
routed database the AXI request registers no longer led the failing
endpoints. The worst of its 28 failing endpoints was
``u_binner.next_slot[5]``, behind one of the select nets of section 2,
and the first ECO round's sizing and flavour changes repaired all of
them in its own view (+10.1 ps). The split buffers ended the slew over 300 ps. The first
round's router stopped twice on a scan enable pin without access point
(``u_regs.misses_high[214]`` and ``u_out.g_fifo[0].g_tag.entry_tag[142]``),
and the third attempt routed with no violation. The recovery stage met no
pin near the slew limit and kept three times R19's changes. The touch-up
changed no gate clone, since all lay within 20 to 60 ps.

The last call ended at 19:36 after 7,387 s. Its sign-off run failed
only on seven of R19's pending rows, each with nothing left under it,
and left the record open (section 5).

5. Sign-off and own checks
==========================

The sign-off run within the last call, ``signoff run
signoff/hge_fast.toml -j 8`` at ``76d37fa``, ended in the following line.

.. code-block:: text

   SIGNOFF FAIL hge_fast (not signed off): 22 passed; failed: grid, ir, slack, electrical, goals; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each failed check failed only on its pending row from R19, with the
message that nothing failed under the row. ``signoff/pending`` then lost
all of release 2.0's rows (``9343697``), and the whole sign-off run with
``--record`` on the same final database, ``signoff run
signoff/hge_fast.toml -j 8 --record`` at ``9343697``, ended in the
following line and wrote the configuration's 19 figures to
``runs/signoff.csv`` (``bafad93``).

.. code-block:: text

   SIGNOFF PASS hge_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its main figures are these.

- ``slack``: setup at SS +8.1 ps, from
  ``g_lane[0].u_lane.interp.feature[1].z_product_base[1]`` to
  ``g_lane[0].u_lane.interp.result_data[29]``; at TT +79.1 ps and at FF
  +116.7 ps. Hold +5.66 ps at FF in both modes, +18.9 ps at SS and
  +12.1 ps at TT. The worst output path at SS keeps 13.8 ps
  (``axi_araddr[29]``).
- ``electrical``: no pin over 320 ps, 300.6 ps at worst at SS.
- ``clocks``: the port registers lie within 21.5 ps of the mean at SS
  (40 ps allowed), clock skew 85.7 ps, latency 310.4 ps, clock pin slew
  57.2 ps at TT (60 ps allowed).
- ``grid`` and ``ir``: every supply pin on the grid, static IR drop
  1.52% on VSS and 1.31% on VDD (2% allowed).
- ``power``: 42.147 mW standard cells (goal 47.3 mW), 68.149 mW with the
  SRAMs, at TT on the workload.
- ``drc``: the draw's windows passed with no violation, and no wire, via,
  pin or cell of the database is missing from the GDS.
- ``mutants``: 26 of 30 caught (86.7%), as in R19; coverage 99.29% of
  lines and 98.7% of branches.

``lock`` is not applicable in a clone without a lock beside it; in the
project's working copy ``signoff run signoff/hge_fast.toml --only lock``
passed. The release run ``signoff run signoff/hge_fast.toml -j 8
--release`` at ``bafad93``, on the same build, ended in the following
line, ``record`` comparing its figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS hge_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults


``make fast-own-checks`` within the last call ended with the following
lines of its targets log.

.. code-block:: text

   fast_targets: Full load, standard cells    42.077 mW                    at most 47.3 mW    pass
   fast_targets: Idle / full load             14.69%                       at most 15%        pass
   fast_targets: Quarter / full load          34.79%                       at most 40%        pass
   fast_targets: SLVT share of cells          3.0%                         at most 32%        pass
   fast_targets: Flops behind clock gates     98.5%                        at least 85%       pass
   fast_targets: Setup at SS                  +8.2 ps, TNS 0.0             WNS >= 0           pass
   fast_targets: Hold at FF                   +5.66 ps                     >= 0               pass
   fast_targets: Slew                         300.6 ps, 0 over             at most 320 ps     pass
   fast_targets: Gate clone delays at SS      20.2 to 58.0 ps              20 to 60 ps        pass
   fast_targets: Spare cells                  PASS                         as planned         pass

Scan shift passed 18 of 18, the four-state reset 8 of 8, and none of the
100,069 signal nets is without wires. ``make fast-views`` then built the
views from the final database and read each back. The spare cell table
(``doc/spare_cells.rst``) was written again from R20's final database.

6. Release 2.0 against R19 and release 1.3
==========================================

The figures of the whole sign-off runs of release 1.3 (R17) and of
release 2.0 in R19 (``94dc8a0``) and R20 (``76d37fa``) are given in the
following table, from their ``report.json`` files, with the leakage at SS
from ``scripts/power_breakdown.sh``.

==================================  =================  =================  =================
Figure                              Release 1.3 (R17)  Release 2.0 (R19)  Release 2.0 (R20)
==================================  =================  =================  =================
Period of ``clk``                   889 ps             800 ps             800 ps
Setup, func, SS                     +10.1 ps           -18.9 ps           +8.1 ps
Setup, func, TT                     +106.4 ps          +69.5 ps           +79.1 ps
Setup, func, FF                     +154.2 ps          +108.7 ps          +116.7 ps
Hold, func, SS                      +13.13 ps          +9.12 ps           +18.92 ps
Hold, func, TT                      +11.17 ps          +8.72 ps           +12.07 ps
Hold, func and shift, FF            +5.05 ps           -0.06 ps           +5.66 ps
Port registers' spread              26.9 ps            21.6 ps            21.5 ps
Clock skew                          62.7 ps            84.9 ps            85.7 ps
Clock latency                       318.0 ps           311.3 ps           310.4 ps
Clock pin slew                      46.8 ps            56.9 ps            57.2 ps
Standard-cell power (sign-off, TT)  40.936 mW          43.315 mW          42.147 mW
Clock power (sign-off)              9.020 mW           10.308 mW          10.315 mW
Leakage, all, TT (sign-off)         0.8678 mW          0.9155 mW          0.8590 mW
Standard-cell leakage, SS           0.709 mW           1.096 mW           0.649 mW
Leakage at SS in uW, L / R / SL     317 / 122 / 270    865 / 38 / 193     347 / 114 / 189
Static IR drop                      1.63%              not measured       1.52%
Placed cells                        108,450            100,222            100,311
Cell area                           15,478.1 um^2      15,003.7 um^2      15,010.1 um^2
Utilization                         55.5%              54.3%              54.3%
Wire length                         599,261 um         551,915 um         552,154 um
Vias                                1,119,488          1,020,124          1,021,040
Slew over 320 ps                    none               36 pins at FF      none
Gate clone delays at SS             20.3 to 59.8 ps    20.2 to 68.9 ps    20.2 to 58.0 ps
Line coverage                       99.23%             99.29%             99.29%
Mutants caught, all                 90.0%              86.7%              86.7%
==================================  =================  =================  =================

R20's recovery stage kept 71,126 flavour changes, against 23,793 in R19
and 62,564 in R18, which is why its leakage at SS is the lowest of the
three builds.

7. Failed and unchecked
=======================

- The release build ran as four calls of ``make fast-signoff`` and
  ``make fast-route`` in one clone from an empty build folder, at the
  commits of section 4, not as one call at the release commit. Each
  stage ran once, and the clone's ``make -q`` answers show that the
  stages run at earlier commits have the release commit's hashes.
- The first ECO round stopped twice on a scan enable pin without access
  point and routed at its third attempt of four. A fourth stop would have
  ended the build.
- DRC judged 242 distinct windows of the die's 420 in five draws, the
  whole run's and ``signoff run signoff/hge_fast.toml --only drc --seed
  N`` for N = 2 to 5, all of which passed with no violation
  (``scripts/drc_windows.py``); 178 windows were judged by no draw.
- Design review rows SG-35 and SG-36 stay open: the input capture and
  useful skew steps read hold at the data pin only, and read a moved
  register's launch slack from the first path of its search, not the
  worst.
- The ECO's hold buffers count no wire in the repair session (design
  review row SG-38). The round's report step judges them on extracted
  parasitics.
- The input capture step's comment in ``fast/post_cts.tcl`` gives R19's
  AXI paths as 5 to 14 ps short at sign-off, where sign-off read up to
  9.9 ps and the repair round up to 13.4 ps. The comment stays as built,
  since the file is an input of the tree stage's hash.
- The refill Booth digit mutant survivor stays shown equivalent by a
  proof on a scratch copy only (run record R19, section 7), and mutants
  stand at 26 of 30, exactly the bar.

8. One call from empty (R21)
============================

Run R21 is one call of ``make fast-signoff`` in a fresh clone at
``bafad93``, whose stage inputs are those of ``76d37fa``, from an empty
build folder, started at 20:06. It built every stage, ran the whole
sign-off run and the own checks, and ended after 11,790 s (about
196 minutes). Its tree, global routing and routed figures equal
R20's (tree -14.0 ps, TNS -73.6 ps; global routing -26.3 ps, TNS -773.1
ps). Its sign-off run ended in the following line, and the own checks
passed.

.. code-block:: text

   SIGNOFF PASS hge_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run was not run on R21's build.
