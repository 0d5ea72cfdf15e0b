======================================================================
R19 Release 2.0: port paths, port registers and useful skew
======================================================================

1. Run
======

Run R19 closes what run R18 left of release 2.0 at 800 ps: setup at SS
on the ``ftr_ready`` paths and the spread of the port registers' clocks.
It changes the speed grade's layout stages only. The RTL, the
constraints, the sign-off configuration and every input of releases 1.1
to 1.3 are those of R18. ``make -q place`` answered "up to date" in the
build folder of release 1.x after each change, and ``make -q final``,
``make -q eco-final`` and ``make -q pwr-final`` did so in the build
folder of releases 1.1 to 1.3 at ``3a8c01a``. ``make ci`` passed 9 of 9
from a clean clone with an empty ``HOME`` at ``b0c0b65`` (1,534 s) and at
``97d43a4`` (1,136 s).

2. What R18 left
================

R18's sign-off run failed setup at SS by 13.4 ps on 80 endpoints and the
port registers' spread on two registers. The failing endpoints by group
are given in the following table, from the run's own endpoint list.

=====================================  ==========  ============  ===============
Endpoint group                         Endpoints   Worst (ps)    Start
=====================================  ==========  ============  ===============
``u_out.ftr_id``                       16          -13.4         ``ftr_ready``
``u_out.ftr_group``                    3           -13.3         ``ftr_ready``
``u_out.ftr_data``                     30          -12.3         ``ftr_ready``
``u_out.skid_beat``                    26          -7.2          ``ftr_ready``
``g_lane[0].u_lane.interp``            5           -6.5          ``y_product_base``, ``y_weight``
=====================================  ==========  ============  ===============

Three causes stand behind the port paths.

- The input buffer of ``ftr_ready`` stood 96 um from its pin, next to its
  loads, so the outside driver of the budget drove the long wire: 60 ps
  to the buffer's input at a slew of 115 ps, and 86.5 ps to its output.
  ``axi_arready``, ``axi_rvalid`` and ``smp_valid`` had buffers 63 to
  88 um from their pins.
- The pin of ``ftr_ready`` is the second from the north end of the east
  edge (the edge's pins are in name order), while the output registers
  and the FIFOs' pop that it selects lie at the middle of that edge, so
  75 um of wire remain with the buffer at the pin.
- Port budgets count from the registers' mean clock arrival. The capture
  clock of ``u_out.ftr_id[9]`` arrived 73 ps before the reference at
  sign-off. 21 ps of that lie between the late arrivals, and the rest is
  the early derate on the capture clock against the late one on the
  reference.

The two registers over the spread are the first of scan chain 12,
``g_lane[1].u_lane.line_read.fetch_fraction[13]`` (``scan_in[12]`` reaches
its scan input), on a gate clone clocked 57 ps before the mean of the late arrivals
(51.9 ps at sign-off). The
binner's head, spare and timer registers and the ``u_out`` skids, which
synthesis leaves ungated (specification, section 11.2), hang on the
tree's leaves and lead the mean by 30 to 44 ps.

3. Changes
==========

3.1 Input buffers and the ``ftr_ready`` pin
-------------------------------------------

After global placement and the spare cells, ``fast/port_buffers.tcl``
moves the buffer of each core clock input to its pin, so that the
buffer drives the wire to the loads. 138 buffers moved, 9.6 um on
average and 63 to 103 um for ``axi_arready``, ``axi_rvalid``,
``smp_valid`` and ``ftr_ready``. ``axi_rlast`` and ``axi_rresp[0]`` are
not read and have no buffer. The same step trades the places of the
``ftr_ready`` and ``ftr_data[36]`` pins on the east edge, so that
``ftr_ready`` enters at 60.59 um, level with its loads' centre at global
placement, and ``ftr_data[36]`` at 135.85 um with its output buffer. Its
register path to the pin keeps more than 150 ps.

3.2 Port register alignment
---------------------------

After the tree and release 1.x's repair, ``fast/post_cts.tcl`` finds the
registers on the core clock's port paths, 496 with the chain ends and
without the clock gates whose enable a port reaches, and their late
clock arrivals at SS. A gate clone or leaf buffer whose registers are
all port registers that lag the mean arrival of all registers by more
than 20 ps is clocked from the input of the tree buffer ahead of it.
Then a register that leads the mean by more than 20 ps is put behind a
buffer at its leaf, and the rounds run again until none leads by more.
On R18's tree three request register gates were raised, and four rounds
put 86 buffers in and brought the largest lead from 72.8 to 19.9 ps.

The first form of the step (``4d5c6f5``) counted clock gates whose
enable a port reaches as port registers and delayed the gate with all
its registers. In the call at ``01a9719`` (section 4.2) that left the
AXI read data registers 63 ps after the mean at the tree, which
``0c4b573`` corrects.

3.3 Useful skew
---------------

The same step then takes the endpoints below -25 ps that are not port
registers. A capture register is clocked one buffer later (20 to 50 ps
at SS) where every path that it launches keeps 45 ps of setup, since the
buffer's delay comes off those paths, and where its data pin keeps 35 ps
of hold at the worse corner, so that hold repair need not delay its long
path. Sign-off judges hold at FF. Every buffer of sections 3.2 and 3.3
drives at most 12 clock pins and is ``dont_touch``, so that the flavour
stages keep it in LVT. The constraints are then read again, since the
port budgets' reference register may have moved, and a bounded setup
repair of 300 iterations follows.

3.4 Effect at the tree
----------------------

Each form of the steps was run on R18's tree database (``4_cts.odb``)
with placement parasitics, as given in the following table. The last
row reads the constraints again after the steps, which the release form
does before its repair.

================================================  ==========  ==========  ==============
Step on R18's tree (SS, placement)                WNS (ps)    TNS (ps)    Worst hold (ps)
================================================  ==========  ==========  ==============
R18's tree after its repair                       -50.8       -4,833      n/a
Alignment and repair (``4d5c6f5``)                -41.3       -734        -102.6
Alignment, useful skew, repair (``01a9719``)      -23.1       -393        -102.6
Form of ``94dc8a0``, repair, constraints read     -49.3       -5,277      -78.7
================================================  ==========  ==========  ==============

The worst hold is an SRAM input before the hold repair of global
routing, as in R18. The last row shows that the earlier forms were
judged against a reference register that the steps had moved: against
the new reference the port paths read about 25 ps worse. The release
form therefore reads the constraints before its repair.

4. Layout runs
==============

4.1 Trials
----------

Three calls from an empty build folder were stopped before detailed
routing, each once a fault in the steps showed. Their figures are given
in the following table, all at SS.

===========================================  =================  =================  =================
Figure                                       ``4d5c6f5``        ``01a9719``        ``0c4b573``
===========================================  =================  =================  =================
Placement repair                             -2.5 ps            -3.4 ps            not reached
Tree, release 1.x's repair                   -69.3 ps           -27.6 ps           not reached
After the steps and repair                   -64.9 ps           -14.7 ps           not reached
Port registers after the steps               -19.8 to +49.2 ps  -20.0 to +63.4 ps  not reached
Global routing before its repair             -123.6 ps          -90.8 ps           not reached
Stopped                                      global routing     global routing     global placement
===========================================  =================  =================  =================

The call at ``4d5c6f5`` kept a 100 um ``ftr_ready`` wire, 70.6 ps in one
buffer stage, which the pin trade of ``01a9719`` removes. Its path
classes at the tree against R18's, from ``make path-classes
PATHS_STAGE=4_cts`` in both build folders, are given in the following
table.

==========================================  ==============  ==============
Figure at the tree (SS, placement)          R18             ``4d5c6f5``
==========================================  ==============  ==============
Endpoints below 0 ps                        467             266
Endpoints below -50 ps                      62              41
``smp_*`` from inputs                       -33.3 ps        +8.8 ps
``ftr_*`` from inputs                       -72.8 ps        -63.5 ps
``axi_*`` from inputs                       -54.2 ps        -36.9 ps
==========================================  ==============  ==============

The call at ``01a9719`` left the AXI read data registers 63 ps after the
mean (section 3.2), and its figures after the steps were read against
the moved reference (section 3.4). The call at ``0c4b573`` was stopped
in global placement for the changes of ``94dc8a0``, which follow design
review rows SG-20 to SG-32.

4.2 Release build
-----------------

The release build is one call of ``make fast-signoff`` in a clean clone
at ``94dc8a0`` from an empty build folder, started at 11:42. Its stages
ran at 8 threads (12 for global and detailed routing and the repair
round), and their figures are given in the following table, all at SS:
placement and the tree with placement parasitics, global routing with
its own, and the routed stages with extracted parasitics.

===============================  ==========  ==========  ========  =====================================================
Stage (``94dc8a0``), ended       Setup       TNS         Hold      Change
===============================  ==========  ==========  ========  =====================================================
Placement repair, 12:03          -3.4 ps     -13.7 ps    n/a       138 input buffers at their pins, pins traded
Tree, release 1.x's repair       -27.6 ps    -364.8 ps   -87.1 ps  R18: -56.0 ps, TNS -5,738
Steps after the tree, 12:16      -14.0 ps    -149.8 ps   -79.1 ps  24 alignment buffers, 1 useful skew buffer
Global routing, repaired, 12:31  -28.5 ps    -1,925 ps   -7.7 ps   no overflow; R18: -87.7 ps
Detailed routing, 13:16          n/a         n/a         n/a       0 violations, 45 minutes
Routed, extracted                -13.9 ps    -401.4 ps   -13.1 ps  R18: -28.1 ps, TNS -734
Repair round, 13:58              -32.3 ps    -525.5 ps   +4.7 ps   68 cells resized, 159 hold buffers, nets routed again
Flavour swaps, 14:00             -18.9 ps    -476.2 ps   +4.7 ps   capture flops and gates
Flavour recovery, 14:21          -18.9 ps    n/a         +4.7 ps   23,793 cells: 23,203 to RVT, 590 SLVT to LVT
Touch-up, 14:25                  -18.9 ps    n/a         +4.7 ps   none kept
Final and GDS, 14:33             n/a         n/a         n/a       fill, GDS
===============================  ==========  ==========  ========  =====================================================

Every stage up to the routed database ended better than R18's, the
routed one by 14.2 ps. The alignment left the port registers from 20.0
ps before to 27.6 ps after the mean at the tree, and no gate was
raised, since no late driver had only lagging port registers. Useful
skew found one capture register below -25 ps.

The repair round took setup from -13.9 to -32.3 ps. Its worst path, from
``g_lane[1].u_lane.line_read.line_x_digits[0]`` to
``g_lane[1].u_lane.interp.feature[1].x_product[63]``, passes two RVT
buffers that repair had cloned on the Booth digit's fanout (60.5 and
71.3 ps), and the next endpoints are the AXI request registers at -13 ps.
The flavour swaps brought it to -18.9 ps. The recovery stage found 50
pins at 310 ps of slew or more before it started, undid its first tier
of 33,681 cells whole and kept 23,793 changes in all, against 62,564 in
R18. The touch-up then undid each of its batches whole, since 36
pins reached 310 ps of slew with no changed cell near them, so it kept
no change. Two gate clones were left outside 20 to 60 ps:
``_180467_`` at 68.9 ps and ``_180472__clone_5`` at 60.5 ps, both in RVT
since the flavour swaps, where a faster flavour broke the setup of 3 to
8 endpoints.

The call ended at 14:57 after 11,693 s (3 hours 15 minutes) with the
verdicts of section 5, so release 2.0 was built and judged from an
empty build folder in one make call, but not signed off.

5. Sign-off and own checks
==========================

The whole sign-off run within the call, ``signoff run
signoff/hge_fast.toml -j 8`` on the build at ``94dc8a0``, ended in the
following line.

.. code-block:: text

   SIGNOFF FAIL hge_fast (not signed off): 21 passed; failed: grid, ir, slack, clocks, electrical; open: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Equivalence, the RTL comparison, LVS, routing, DRC (its draw of 84
windows), structure, crossings, placement, power, gate simulation,
bench, coverage, mutants and the constraint checks passed. The failures
are these.

- ``clocks``: every item passed. The port registers lie within 21.6 ps
  of the mean (R18: 51.9 ps), so the two pending rows of the spread had
  nothing under them, and the check fails until they are removed, which
  ``signoff/pending`` now does.
- ``slack``: setup at SS reads -18.9 ps on 51 endpoints, from
  ``g_lane[1].u_lane.line_read.line_x_digits[0]`` to
  ``g_lane[1].u_lane.interp.feature[1].x_product[63]`` (section 4.2).
  Hold at FF reads -0.055 ps on two endpoints, ``smp_data[27]`` to
  ``u_binner.spare_data[27]``, in both modes. Setup at TT (+69.5 ps) and
  FF (+108.7 ps) and hold at SS (+9.1 ps) and TT (+8.7 ps) are met. No
  ``ftr_ready`` path is among the failing endpoints.
- ``electrical``: 25 pins at SS, 32 at TT and 36 at FF are over the
  320 ps slew limit, up to 346 ps at SS. They are the loads of one
  select net of 92 loads in the binner, driven by a BUFx24, after the
  repair round's routing. R18 had none over.
- ``grid`` and ``ir``: the 25 buffers of section 3 had their supply pins
  on no net, since ``global_connect`` passes over a ``dont_touch`` cell,
  so the grid check failed and the IR drop could not be counted. The
  step now joins their supplies before it makes them ``dont_touch`` and
  stops on an open supply pin (commit ``25c84bb``, seen to stop on this
  build's final database).
- ``goals``: setup at SS, as above, open under its pending row.
  Standard-cell power is 43.315 mW against the goal of 47.3 mW.
- ``record``: no row of ``hge_fast`` yet, open under its pending row.

``make fast-own-checks`` within the call ended with the following lines
of its targets log.

.. code-block:: text

   fast_targets: Full load, standard cells    43.245 mW                    at most 47.3 mW    pass
   fast_targets: Idle / full load             14.42%                       at most 15%        pass
   fast_targets: Quarter / full load          34.56%                       at most 40%        pass
   fast_targets: SLVT share of cells          3.1%                         at most 32%        pass
   fast_targets: Flops behind clock gates     98.5%                        at least 85%       pass
   fast_targets: Setup at SS                  -18.9 ps, TNS -476.2         WNS >= 0           FAIL
   fast_targets: Hold at FF                   +4.74 ps                     >= 0               pass
   fast_targets: Slew                         387.7 ps, 36 over            at most 320 ps     FAIL
   fast_targets: Gate clone delays at SS      20.2 to 68.9 ps              20 to 60 ps        FAIL
   fast_targets: Spare cells                  PASS                         as planned         pass

Scan shift passed 18 of 18 (17,338 flops on the chains), the four-state
reset 8 of 8, and none of the 99,980 signal nets is without wires. The
power breakdown (``scripts/power_breakdown.sh``, now among release 2.0's
own checks at ``1f89e30`` and run by hand on this build with the same
command) gives the leakage at SS by flavour in section 6.

6. Release 2.0 against release 1.3
==================================

The figures of the whole sign-off runs of release 1.3 (R17), release 2.0
in R18 (``c577d49``) and in R19 (``94dc8a0``) are given in the following
table, from the three ``report.json`` files; R18's power and IR drop
come from its run of those two checks, and the leakage at SS from
``scripts/power_breakdown.sh``.

==================================  =================  =================  =================
Figure                              Release 1.3 (R17)  Release 2.0 (R18)  Release 2.0 (R19)
==================================  =================  =================  =================
Period of ``clk``                   889 ps             800 ps             800 ps
Setup, func, SS                     +10.1 ps           -13.4 ps           -18.9 ps
Setup, func, TT                     +106.4 ps          +75.7 ps           +69.5 ps
Setup, func, FF                     +154.2 ps          +113.4 ps          +108.7 ps
Hold, func, SS                      +13.13 ps          +12.55 ps          +9.12 ps
Hold, func, TT                      +11.17 ps          +10.18 ps          +8.72 ps
Hold, func and shift, FF            +5.05 ps           +4.42 ps           -0.06 ps
Port registers' spread              26.9 ps            51.9 ps            21.6 ps
Clock skew                          62.7 ps            100.6 ps           84.9 ps
Clock latency                       318.0 ps           331.2 ps           311.3 ps
Clock pin slew                      46.8 ps            51.0 ps            56.9 ps
Standard-cell power (sign-off, TT)  40.936 mW          42.485 mW          43.315 mW
Clock power (sign-off)              9.020 mW           10.241 mW          10.308 mW
Leakage, all, TT (sign-off)         0.8678 mW          0.8790 mW          0.9155 mW
Standard-cell leakage, SS           0.709 mW           0.782 mW           1.096 mW
Leakage at SS in uW, L / R / SL     317 / 122 / 270    436 / 101 / 245    865 / 38 / 193
Static IR drop                      1.63%              1.62%              not measured
Placed cells                        108,450            100,669            100,222
Cell area                           15,478.1 um^2      15,046.4 um^2      15,003.7 um^2
Utilization                         55.5%              54.4%              54.3%
Wire length                         599,261 um         553,031 um         551,915 um
Vias                                1,119,488          1,023,013          1,020,124
Slew over 320 ps                    none               none               36 pins at FF
Gate clone delays at SS             20.3 to 59.8 ps    20.7 to 59.0 ps    20.2 to 68.9 ps
Line coverage                       99.23%             99.29%             99.29%
Mutants caught, all                 90.0%              86.7%              86.7%
==================================  =================  =================  =================

Release 1.2's leakage at SS is 1.494 mW (1,097 uW LVT, 6 uW RVT, 390 uW
SLVT, release 1.3's breakdown of it). R19's recovery stage kept 23,793
flavour changes against R18's 62,564, which is why its leakage at SS is
40% above R18's while its full-load power is 2% above.

7. Failed and unchecked
=======================

- Release 2.0 is not signed off. Setup at SS misses by 18.9 ps, hold at
  FF by 0.055 ps on two endpoints, and 36 pins exceed the slew limit.
  R18's database stays the best for setup (-13.4 ps); R19's is the best
  for the port paths and the port registers' spread. Two complete
  builds (R18 and R19) have now missed setup at SS; ``signoff/pending``
  gives R19's figure and R18's best.
- The repair round made setup 18.4 ps worse than the routed database
  (-13.9 to -32.3 ps), on paths through RVT clones that repair had put
  on a Booth digit's fanout.
- The recovery and touch-up stages undo a batch whole when any pin
  reaches 310 ps of slew. With 50 such pins before them, the recovery
  kept 38% of R18's changes and the touch-up kept none, and two gate
  clones stayed outside 20 to 60 ps (68.9 and 60.5 ps).
- The 25 delay buffers had no supply net in the build (fixed at
  ``25c84bb`` for the next build), so the IR drop was not measured.
- R18's new mutant survivor, bit 11 of ``refill.cell_y_digits`` inverted,
  is equivalent: the register loads in ``CONFIG`` and is read only in
  ``PRODUCT`` two edges later, and the inverted output also feeds its
  hold path, so the bit flips back on the edge between. A bench build
  that inverts the bit for its readers alone failed all 12 runs, and the
  mutant as sign-off draws it passed all 12. A k-induction proof at
  depth 4 on a scratch copy of the refill module with the mutation and
  a shadow register showed the multiplier's digits equal to the
  shadow's; it is not among the project's checks. The specification
  (section 10.3) lists the survivor. Mutants stand at 26 of 30 over all
  modules, exactly the bar.
- The whole sign-off run with ``--record`` and the release run were not
  run, since the build fails.
- DRC judged this build's 84-window draw only; no further seeded draw
  was run on it.

8. Next
=======

The next build keeps R19's steps up to the routed database, which ended
14.2 ps better than R18's, and changes what follows: the repair round
without cloning in RVT on the Booth digit registers' fanout, the slew
repair of the routed database before the flavour stages, and the
recovery and touch-up batches split where a slew pin stops them, in a
stage of release 2.0's own so that release 1.3's stages stay as they
are.
