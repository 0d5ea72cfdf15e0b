====================================================
R16 Release 1.3: power recovery on release 1.2
====================================================

1. Run
======

Run R16 is release 1.3. It recovers standard-cell power from release 1.2's
routed database of run R15 by threshold flavour, size and clock
network changes, and gives away no margin of R15's sign-off run. The RTL, the ECO
patch of release 1.2 and the bench are unchanged, so every function
figure of release 1.2 stands.

R16 was built in R15's clone, whose build folder held releases 1.1 and
1.2 as R15 left them. Their stages' inputs are unchanged, so ``make``
built only release 1.3's stages. They ran at the commits given in the
following table; each later commit changed only inputs of stages not yet
run, and the hashes of the stages built match those of the release
commit.

==================  ==========  ==================================================
Stage               Commit      Started
==================  ==========  ==================================================
``pwr-start``       e9cd8c6     14:56, extraction and slack report
``pwr-flavour``     e9cd8c6     14:58, 27 minutes at 4 threads
``pwr-size``        92c3b68     15:27; the first attempt stopped on one pin
                                without access point (DRT-1231) after 38
                                minutes, and the second, with that cell's
                                nets listed, routed clean in 35
``pwr-cones``       fd5a5a7     16:45, 54 minutes at 8 threads
``pwr-clock``       1997f46     17:39, 8 minutes, no routing
``pwr-repair``      1997f46     17:48, first round 23 minutes; the second
                                round stopped (section 5)
``pwr-touchup``     432e2de     18:29, 4 minutes with its extraction
``pwr-final``       432e2de     18:33, 7 minutes with GDS, extraction and slack report
==================  ==========  ==================================================

Run R17 later ran the clock stage again with its routed changes, and the
stages after it; its record gives release 1.3 as released.

A single ``make signoff`` from an empty build folder was not run. At the
pinned thread counts it would take about 146 minutes for release 1.1,
60 for release 1.2 beside release 1.1's sign-off, and about 230 minutes
for release 1.3 beside release 1.2's, then about 30 for release 1.3's
sign-off: over six hours, more than one session.

2. Where the power is
=====================

The breakdown was taken before any change, from release 1.2's final
database (R15's ECO ``6_final.odb``) with its extracted parasitics, on the
bench's own activity of ``test=workload``, ``test=quarter`` and
``test=idle`` at TT (``scripts/power_breakdown.sh``, the activity of R15's
own power check). A combinational cell belongs to the unit of the nearest
register, clock gate or SRAM that it drives, and a gate clone to the unit
of most of its registers. The clock trunk is every buffer reached from a
clock port before a gate, register or SRAM. Standard-cell power at full
load by group is given in the following table, in mW.

======================  =======  ========  =========  ========  ========
Group                   Cells    Internal  Switching  Leakage   Total
======================  =======  ========  =========  ========  ========
Clock trunk                 172     1.407      2.904    0.0008     4.312
Ungated flops                55     0.063      0.000    0.0001     0.063
Binner, gates               463     0.552      1.068    0.0017     1.621
Binner, flops             5,947     4.056      0.005    0.0160     4.077
Binner, logic            26,134     0.226      0.267    0.0239     0.516
Issue, gates                  8     0.015      0.020    0.0000     0.035
Issue, flops                106     0.084      0.015    0.0003     0.099
Issue, logic                375     0.015      0.020    0.0005     0.036
Lane 0, gates               405     0.550      0.804    0.0016     1.355
Lane 0, flops             4,014     3.655      0.577    0.0120     4.244
Lane 0, logic            26,505     4.326      4.457    0.0529     8.836
Lane 1, gates               266     0.362      0.677    0.0011     1.040
Lane 1, flops             3,526     3.348      0.553    0.0106     3.911
Lane 1, logic            25,580     4.284      4.396    0.0543     8.734
AXI read, gates              22     0.011      0.000    0.0001     0.011
AXI read, flops             145     0.021      0.000    0.0004     0.022
AXI read, logic             687     0.084      0.052    0.0008     0.137
Output, gates               204     0.116      0.048    0.0008     0.164
Output, flops             1,523     0.590      0.039    0.0044     0.633
Output, logic             3,444     0.076      0.228    0.0034     0.306
Register file, gates         75     0.137      0.477    0.0003     0.614
Register file, flops      1,404     1.805      0.000    0.0050     1.810
Register file, logic      7,301     0.002      0.005    0.0123     0.019
Other, logic                 87     0.003      0.008    0.0001     0.011
Total                   108,448    25.786     16.619    0.2034    42.608
======================  =======  ========  =========  ========  ========

At idle 4.312 mW of the 5.773 mW is the clock trunk, which runs in every
cycle, and 0.754 mW the closed gate clones. The units' own logic and
registers draw 0.6 mW at idle. The shares of each group at idle and
quarter load are given in the following table, each of its own full load
and of the block's.

======================  ========  ========  ========  ===========  ==============  ===============
Group                   Full mW   Idle mW   Quarter   Idle, own %  Quarter, own %  Idle, block %
======================  ========  ========  ========  ===========  ==============  ===============
Clock trunk                4.312     4.312     4.312        100.0           100.0            10.12
Ungated flops              0.063     0.063     0.068        100.3           108.1             0.15
Binner                     6.214     0.505     1.241          8.1            20.0             1.19
Issue                      0.170     0.006     0.048          3.4            28.0             0.01
Lane 0                    14.436     0.315     3.929          2.2            27.2             0.74
Lane 1                    13.684     0.241     3.669          1.8            26.8             0.57
AXI read                   0.170     0.168     0.169         98.6            99.1             0.39
Output                     1.104     0.109     0.363          9.9            32.9             0.26
Register file              2.443     0.054     0.667          2.2            27.3             0.13
Block                     42.608     5.773    14.468         13.5            34.0            13.55
======================  ========  ========  ========  ===========  ==============  ===============

Leakage is 0.203 mW at TT and 1.494 mW at SS (0.63 V, 100 C), 7.3 times
as much. Leakage and cell count by threshold flavour are given in the
following table.

=======  ======  ==============  ==============
Flavour  Cells   Leakage TT, uW  Leakage SS, uW
=======  ======  ==============  ==============
LVT      99,143  132.4           1,097.5
RVT       2,884    0.8               6.2
SLVT      6,421   70.2             390.3
=======  ======  ==============  ==============

A cell's slack is the worst setup slack over its pins, which is the slow
corner's, on the start's extraction (``eco/power_slack.tcl``, report
``8_0_slack.txt``). The cells whose slack exceeds 30, 60 and 120 ps are
counted by flavour and drive in the following table; drives with fewer
than 100 cells in all are summed under "other".

=======  =======  ========  ========  ========  ========
Flavour  Drive       Cells   > 30 ps   > 60 ps  > 120 ps
=======  =======  ========  ========  ========  ========
LVT      x1         64,601    62,983    58,135    47,155
LVT      x12f          122        90        72        60
LVT      x2         31,627    30,325    26,436    18,145
LVT      x3            774       699       554       392
LVT      x4            757       714       656       525
LVT      x5            548       524       470       399
LVT      x6f           490       395       271       135
LVT      other         194       140       116        91
RVT      x2          2,226     2,206     2,188     2,144
RVT      x24           320       320       320       320
RVT      x4            211       211       209       207
RVT      other         127       124       113       105
SLVT     x1          2,633     1,725       592        70
SLVT     x2          3,436     2,405     1,053       182
SLVT     x3            125        75        21         2
SLVT     x6f           112        62        22         0
SLVT     other         115        64        19         0
=======  =======  ========  ========  ========  ========

The Liberty tables of the kit's TT corner give RVT cells 16% less internal
energy than LVT for the scan flop SDFHx1, 20% for BUFx2, 24% for the clock
gates, 26% for AO21 and XOR2, 39% for NAND2 and 47% for the inverters,
with about a fifth of LVT's leakage at SS. SLVT cells leak about five
times as much as LVT.

3. Expected savings
===================

Before the stages ran, each was expected to save the following at full
load, from the breakdown and the Liberty ratios above.

1. Flavour by slack. The flops draw 13.6 mW of internal power, nearly
   all with slack to spare. With nine in ten in RVT, 16% of that is about
   2.0 mW. About 80% of the 9.0 mW of logic internal power in RVT at about
   30% less is about 2.2 mW. Leakage at SS falls from 1.49 to about
   0.55 mW. In all about 4 mW, or 9% of the standard cells' power.
2. Downsizing. The flow's cell list bars the sizes below x1, and 95% of
   logic cells are x1 or x2, so about 3,000 cells have an allowed smaller
   size, mostly repair buffers. About 0.2 to 0.5 mW.
3. Clock network. The gate clones draw 1.74 mW of internal power and the
   trunk 1.41 mW. In RVT they would save about 0.4 and 0.3 mW, the
   trunk's share at idle too; ICGx8DC clones of 21 to 32 registers as
   ICGx4 about 0.2 mW at idle (design review row SP-23). The two reset
   delay buffers draw nothing of note.

The three together were expected to reach the 3% target with the flavour
step alone, and the leakage target with it.

4. Margins
==========

Each stage keeps a change only where no setup endpoint falls below the
lower of its slack before and the recovery margin, and no hold endpoint
below the lower of its slack before and the hold margin, at the slow and
the fast corner, on the stage's own extraction with the flow's derates
and uncertainty. The margins come from the gap between that extraction
and sign-off's, which the following table gives for the two releases
built so far.

==========================  ============  ============  ============  ============
Figure                      R14 stage     R14 sign-off  R15 stage     R15 sign-off
==========================  ============  ============  ============  ============
Setup at SS, ps             +10.13        +10.1         +10.13        +10.13
Hold at FF, ps              +5.04         +4.4          +5.04         +4.21
==========================  ============  ============  ============  ============

Setup reads the same on both, so the recovery margin is sign-off's target
of 10.0 ps and 5 ps for the nets that the size and clock stages route
again after the change was judged on their old parasitics: 15 ps. Hold at
FF reads up to 0.83 ps better in the stage than in sign-off, so a hold
margin of 5 ps leaves sign-off at least 4.17 ps against its 4.0 ps
target. The repair rounds after the stages keep release 1.2's margins of
10 ps (setup) and 5 ps (hold).

5. Stages
=========

Each stage's report (``build/pwr/flow/reports/asap7/hge/base/8_*.txt``)
gives what it tried, kept and undid. Their counts are given in the
following table.

==============  ===========  ========  ========  ========  ============
Stage           Candidates   Tried     Kept      Undone    Nets routed
==============  ===========  ========  ========  ========  ============
Flavour         87,206       90,842    71,978    18,864    0
Size            3,059        2,975     1,973     1,002     7,907
Cones           20,100       20,898    9,044     11,854    0
Clock           1,611        1,611     144       1,467     0
==============  ===========  ========  ========  ========  ============

The flavour stage left out 16,760 cells in the cones of the 27 setup
endpoint checks below the recovery margin at its start, the clock network
(172 trunk cells, 1,443 gates) and ten synchronizer stages. Of the cells
it kept, 11,989 are flops, 46,363 logic cells and 12,096 buffers in RVT,
and 1,099 SLVT cells went to LVT. Every cell kept in one tier was judged
again with the next tier's batch. The tiers of 35 ps and below kept few
changes for much time: in the 15 ps tier 2,501 changes were tried and 7
kept. The one RVT gate clone, ``u_gate_regs.u_icg_clone_36`` at 60.3 ps,
broke the rule in LVT at the miss counter (``u_regs.misses[511]``) and
was undone.

The size stage found 3,059 cells with an allowed smaller size (the flow's
list bars every size below x1), mostly repair buffers, and kept 1,973.
Its first attempt stopped in detailed routing on one scan input without
an access point (DRT-1231), and the second attempt, which routed that
cell's nets again too, ended with no router violation. Judged on the
start's parasitics, the stage kept every endpoint at its floor. Its own
routing did not: on the new extraction setup at SS read +0.78 ps against
+10.13 ps before, and 70 pins were over their slew limit. The changed
cells' nets and their neighbours' were routed again with new detours, and
the stage judged them on their old wires (design review row PW-11). The
repair rounds take these back to the margins.

The cones stage judged the 20,100 logic cells and buffers of the cones
of the 92 endpoint checks below the margin after the size stage, in
chunks of 400, and kept 9,044.

The clock stage ran without its changes of footprint and netlist
(``PWR_CLOCK_ROUTED`` = 0): each needs a further routing pass, which the
size stage showed to take about 35 minutes a pass and to cost slack, and
R16 had no time left for it. The reset delay buffers stand, the ICGx8DC
clones stay, and the trunk was tried in RVT only. Of the gates outside
20 to 60 ps, ``_197611__clone_15`` (ICGx2, 19.4 ps) went to RVT and takes
26.6 ps. ``u_gate_regs.u_icg_clone_36`` breaks the rule in LVT and stays
at 60.4 ps. 136 of the 1,437 register gate clones and 7 of the 172 trunk
buffers kept RVT; the spread of the register clock arrivals on ``clk`` at
SS fell from 70.63 to 67.31 ps.

The first repair round (``flow/eco.tcl``, release 1.2's margins) found
setup at +1.1 ps and hold at +5.2 ps on its extraction and two nets over
their slew limit. It inserted 2 buffers, resized 28 cells (3 up, 25 to a
faster flavour), swapped pins on 2 and routed 187 nets again with no
router violation, which left setup at +8.7 ps with two endpoints below
the 10 ps margin. The second round stopped in all four attempts, with and
without buffering, on RSZ-0074: the incremental global routes of net
``_010437_`` reach two of its five pins. ``flow/eco.tcl`` is an input of
releases 1.1 and 1.2 and was not changed. The recipe now runs one round,
and a touch-up stage (``eco/power_touchup.tcl``) puts the cells on the
worst paths of the endpoints below 10 ps in the next faster flavour under
the rule, with the repair's margins. The repair stage's stamp was written
by hand after the first round, which make had run, since the second
round's failure had stopped the recipe before its stamp; the stage's hash
is the same for both forms of the recipe.

The touch-up stage found the two endpoints below 10 ps at SS (+8.74 ps
worst) with 22 cells on their paths in RVT or LVT, tried all 22 one
flavour faster and kept 21, which took setup to +10.31 ps with hold at
+5.17 ps on its extraction.

Standard-cell power after the flavour stage alone, and after the
flavour, size and cones stages, was measured on release 1.2's activity
(the netlist's connections are unchanged, so the activity applies), with
the start's and the size stage's parasitics, as given in the following
table. These are development measures of the build, before the clock
stage and the repair rounds.

==========================  ===========  ==========  =====================
Figure                      Release 1.2  Flavour     Flavour, size, cones
==========================  ===========  ==========  =====================
Full load at TT, mW         42.608       41.342      40.951
Quarter load at TT, mW      14.468       14.080      13.968
Idle at TT, mW              5.773        5.646       5.626
Leakage at TT, mW           0.203        0.108       0.094
Leakage at SS, mW           1.494        0.801       0.711
==========================  ===========  ==========  =====================

The flavour stage saved 1.27 mW at full load, not the 4 mW expected. The
flops' internal power fell by 3.8%, not 16%: a flop draws most of its
energy in its clock pin's tables, where RVT saves less than the mean over
all its tables that the estimate used. Leakage at SS fell by 46% there,
and by 52% with the cones stage.

6. Results against the targets
==============================

The final database's figures against release 1.3's targets are given in
the following table, from the whole sign-off run, ``make
own-checks-pwr`` and the final slack report (``8_9_slack.txt``, on the
final stage's extraction).

==================================  ==========================  ==========================  ==========================
Figure                              Release 1.2 (R15)           Target                      Release 1.3 (R16)
==================================  ==========================  ==========================  ==========================
Standard cells, full load, TT       42.605 mW                   at most 41.327 mW           40.925 mW (-3.9%)
Standard-cell leakage, SS           1.494 mW                    at most 0.747 mW            0.709 mW (-52.6%)
Sign-off standard-cell power        42.684 mW                   at most 41.404 mW           40.997 mW
Sign-off standard-cell leakage      0.2035 mW                   at most 0.1018 mW           0.0943 mW
Idle, TT                            5.773 mW, 13.55%            not above; at most 15%      5.601 mW, 13.69%
Quarter load / full load            33.96%                      at most 40%                 34.07%
Setup SS / TT / FF                  +10.1 / +111.4 / +159.0 ps  >= +10.0 / 0 / 0 ps         +10.3 / +107.0 / +154.1 ps
Hold at FF, func / shift            +4.2 / +4.2 ps              at least +4.0 ps            +5.2 / +5.2 ps
Slew, worst; pins >= 310 ps         319.2 ps; 58                none over 320; <= 58        309.9 ps; 0
Clock skew (sign-off)               64.2 ps                     not above 64.2 ps           62.5 ps
Gate delays at SS                   19.4 to 60.3 ps             20 to 60 ps                 20.4 to 60.4 ps
Setup endpoints under 20 ps, SS     66                          reported                    317
IR drop, SLVT, gated                1.65%, 5.9%, 99.7%          2%, 32%, 85%                1.63%, 3.9%, 99.7%
==================================  ==========================  ==========================  ==========================

Every target is met but the gate delay range, which
``u_gate_regs.u_icg_clone_36`` leaves at 60.4 ps (section 8). The
own-check power targets (``scripts/power_targets.py``) list the same one
miss. The trunk still takes 4.303 mW, 10.5% of full load, in every cycle;
the gated units stay within their own 10% and 35% (the output unit at
10.0% idle), and the block within both bounds (specification, section
8.3).

7. Sign-off
===========

The whole sign-off run ``signoff run signoff/hge_pwr.toml -j 8 --record``
in R16's clone, at commit 432e2de with the generated frozen table in the
working tree, took 22 minutes beside ``make own-checks-pwr`` and ended in

.. code-block:: text

   SIGNOFF PASS hge_pwr: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` compared the layout with release 1.2's final database and
passed with 2 start cells moved (resized by the repair round and moved in
legalization) and 144 clock cells in RVT listed under ``except``
(``eco/power_frozen_table.py``). ``equiv`` compared the final netlist
with release 1.2's synthesis of its patched RTL and passed. The ECO's
figures were 82,172 cells resized, 2 added, 0 removed, 2 moved and 7,926
nets routed again, against goals of 105,000, 620, 620, 40 and 20,000.
Wire length is 599,123 um (release 1.2: 599,509 um) and cell area
15,482 um^2 (15,543 um^2). The release run was not made.

8. What failed or went unchecked
================================

The following failed, was left out or went unchecked.

- ``u_gate_regs.u_icg_clone_36`` stays at 60.4 ps at SS, over the 20 to
  60 ps gate delay (design review rows SP-25 and PW-04). In LVT it takes
  ``u_regs.misses[511]`` below zero, which the rule undoes, in stage 1
  and again in the clock stage. In development on release 1.2's database
  ICGx5 in RVT and in LVT broke the rule too; R16 did not try sizes, as
  its clock stage ran without routing. The own target on gate delays
  fails on it.
- The clock stage's changes of footprint and netlist were left out
  (``PWR_CLOCK_ROUTED`` = 0): the reset delay buffers (SP-22), the
  ICGx8DC clones (SP-23) and the trunk sizes. The idle power therefore
  falls only by what the flavours give.
- The size stage judged its changes on the start's wires; its own
  routing cost 9.4 ps of setup and put 70 pins over their slew limit,
  which the repair round and the touch-up took back (PW-11). Its saving
  was not measured apart from the cones stage's.
- The second repair round stopped on RSZ-0074 in all four attempts, and
  the repair stage's stamp was written by hand after its first round.
- 317 setup endpoints lie within 20 ps of zero at SS after the stages,
  against 66 in release 1.2; the slack given away is the recovery's.
- ``make views`` and further DRC draws were not run on release 1.3, and a
  single ``make signoff`` from an empty build folder was not run.
- The flavour stage's tiers of 35 ps and below, and the cones stage's of
  25 ps and below, kept few changes for much of the run time.
