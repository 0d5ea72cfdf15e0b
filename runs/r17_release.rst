=====================================================================
R17 Release 1.3: clock network changes and the gate delay range
=====================================================================

1. Run
======

Run R17 is release 1.3 as released. It takes run R16's stages up to the
cones stage as they were built, runs the clock stage with its changes of
footprint and netlist (``PWR_CLOCK_ROUTED`` = 1, now the default), and
brings every register gate clone inside the specification's 20 to 60 ps
at SS in the touch-up stage. The RTL, the ECO patch of release 1.2, the
bench, the recovery margins and the flavour, size and cones stages are
R16's (run record R16, sections 2 to 5).

R17 was built in R16's clone. Its build folder held releases 1.1 and 1.2
from R15 and the stages of R16; the stages up to ``pwr-cones`` have the
same hashes at the release commit and were not run again. The later
stages ran at the commits given in the following table; each later
commit changed only inputs of stages not yet run or the frozen table's
generator, so the hashes of the stages built match those of the release
commit.

==================  ==========  ==================================================
Stage               Commit      Started
==================  ==========  ==================================================
``pwr-clock``       432e2de     20:04, with ``PWR_CLOCK_ROUTED`` = 1; 32 minutes,
                                of which 16 in detailed routing at 12 threads
``pwr-repair``      432e2de     20:37, one round; the make was held for six
                                minutes during its extraction, and the round
                                took 20 minutes
``pwr-touchup``     6342637     00:27, 3 minutes with its extraction; three
                                earlier forms are given in section 4
``pwr-final``       6342637     00:30, 8 minutes with GDS, then extraction and
                                slack report
==================  ==========  ==================================================

A single ``make signoff`` from an empty build folder was not run. From
the stage times of R14 to R17 it would take about 146 minutes for
release 1.1, 60 for release 1.2 beside release 1.1's sign-off, about
230 minutes for release 1.3 beside release 1.2's (R16's stages to the
cones stage, then R17's), then 21 for release 1.3's sign-off: about
seven and a half hours.

2. Clock stage
==============

The clock stage (``eco/power_clock.tcl``) works on the cones stage's
database with the size stage's parasitics and the recovery margins of
15 ps (setup) and 5 ps (hold). Its steps and counts are given in the
following table.

==================================  ========  ========  ===========================
Step                                Tried     Kept      Change
==================================  ========  ========  ===========================
Reset delay buffers                 2         2         removed
Gates outside 20 to 60 ps           2         1         ``_197611__clone_15`` in RVT
ICGx8DC register clones as ICGx4    72        7         one size down
Register gate clones in RVT         1,437     136       flavour
Trunk buffers in RVT, by level      172       7         flavour
Trunk buffers one size down         172       13        BUFx24 to BUFx16f
==================================  ========  ========  ===========================

The walk back from the synchronizer's first stage found
``reset_hold_delay_0_1`` and ``reset_hold_delay_0_0`` (BUFx2, RVT) and
stopped at the inverter after the port buffer, so the synchronizer keeps
its polarity (design review row PW-06). 65 of the 72 ICGx8DC clones broke
the rule as ICGx4, which drives their 21 to 32 registers more slowly and
clocks them later. Of the trunk, only levels 0 to 4 and 8 kept a smaller size; no
leaf buffer did. The spread of the register clock arrivals on ``clk`` at
SS fell from 70.63 to 67.31 ps. ``u_gate_regs.u_icg_clone_36`` broke the
rule in LVT, as ICGx5 in RVT and as ICGx5 in LVT, and stayed at 60.4 ps.

157 changed cells were legalized with every other cell locked (none
moved), and the wires of 923 nets, those of the changed cells and of
their neighbours within 0.3 um, were routed again with no router
violation in the first attempt.

3. Repair round
===============

The repair round (``flow/eco.tcl``, release 1.2's margins of 10 ps setup
and 5 ps hold) found setup at +0.3 ps and hold at +4.3 ps on its own
extraction, and two pins over their slew limit. It inserted two buffers
for slew, resized 23 cells (2 up, 21 to a faster flavour), swapped pins
on 2, inserted 2 hold buffers and routed 161 nets again with no router
violation. The clock stage judged its changes on the old wires: on the
repair's extraction ``u_icg_clone_36`` takes 60.9 ps and
``_197614__clone_12``, inside the range in R16, 60.2 ps (design review
row PW-11).

4. Touch-up and the gate delay range
====================================

The touch-up stage (``eco/power_touchup.tcl``) has the repair's margins.
On the repair's database setup at SS read +7.89 ps with three endpoints
below 10 ps; 29 cells on their worst paths went one flavour faster and
were kept. Then each register gate clone outside 20 to 60 ps at SS was
tried as follows.

- ``_197614__clone_12`` in LVT takes 46.3 ps and breaks no endpoint: kept.
- ``u_gate_regs.u_icg_clone_36`` in LVT takes 46.7 ps, and three bits of
  the miss counter fall below 10 ps, the lowest ``u_regs.misses[446]``
  to +5.40 ps. Six cells on their paths went one flavour faster; one
  endpoint stayed below, its path being all SLVT, so the attempt was
  undone.
- The trunk buffer on its clock pin, ``clkbuf_leaf_111_clk`` (BUFx12f),
  in SLVT sharpens the clock slew at the gate from 40.8 to 36.5 ps and
  takes the gate to 59.6 ps. ``u_regs.misses[415]`` fell to +9.57 ps;
  three cells on its path went one flavour faster, and the attempt was
  kept with no endpoint below the rule, no other gate out of range and
  the spread of the register clock arrivals unchanged at 67.69 ps.
- The size step (ICGx5, routed) was not needed.

Setup at SS read +10.09 ps and hold at FF +5.05 ps on the stage's
extraction. Two earlier forms of the stage were run first. The first
tried the gate sizes inside incremental global routing, which took the
wires of the four nets that an undone try had touched; the final slack
report then read +1.57 ps at SS at ``u_regs.misses[511]``, and the four
nets had no wires. The sizes are now tried outside it, and a kept size is
made again inside it and routed. The second form, without the trunk
buffer step, ended with ``u_icg_clone_36`` at 60.9 ps (setup +10.58 ps).
The third (commit 5a7ed82, 21:30) is the stage above but for two
additions of the fourth: its rounds took the worst paths of at most
1,000 endpoints a round without saying when more were below, and it did
not look for nets without wires. The fourth form takes every endpoint
below the margin and stops on a net without wires. Its database is
equal to the third's (sha256 8d181df311c12d2d, the same for the final
database), and its GDS differs from the third's only in the dates of
the library and of its 236 structures. The sign-off runs, the own checks
and the views of sections 5 to 7 ran on the third form's final database
unless said otherwise.

5. Results against the targets
==============================

The final database's figures against release 1.3's targets are given in
the following table, from the whole sign-off run, ``make
own-checks-pwr`` and the final slack report (``8_9_slack.txt``, on the
final stage's extraction), with R16's for comparison.

==================================  ==========================  ==========================  ==========================  ==========================
Figure                              Release 1.2 (R15)           Target                      R16                         Release 1.3 (R17)
==================================  ==========================  ==========================  ==========================  ==========================
Standard cells, full load, TT       42.605 mW                   at most 41.327 mW           40.925 mW (-3.9%)           40.864 mW (-4.1%)
Standard-cell leakage, SS           1.494 mW                    at most 0.747 mW            0.709 mW (-52.6%)           0.709 mW (-52.6%)
Sign-off standard-cell power        42.684 mW                   at most 41.404 mW           40.997 mW                   40.936 mW
Sign-off standard-cell leakage      0.2035 mW                   at most 0.1018 mW           0.0943 mW                   0.0944 mW
Idle, TT                            5.773 mW, 13.55%            not above; at most 15%      5.601 mW, 13.69%            5.554 mW, 13.59%
Quarter load / full load            33.96%                      at most 40%                 34.07%                      34.00%
Setup SS / TT / FF                  +10.1 / +111.4 / +159.0 ps  >= +10.0 / 0 / 0 ps         +10.3 / +107.0 / +154.1 ps  +10.1 / +106.4 / +154.2 ps
Hold at FF, func / shift            +4.2 / +4.2 ps              at least +4.0 ps            +5.2 / +5.2 ps              +5.05 / +5.05 ps
Slew, worst; pins >= 310 ps         319.2 ps; 58                none over 320; <= 58        309.9 ps; 0                 309.7 ps; 0
Clock skew (sign-off)               64.2 ps                     not above 64.2 ps           62.5 ps                     62.7 ps
Gate delays at SS                   19.4 to 60.3 ps             20 to 60 ps                 20.4 to 60.4 ps             20.3 to 59.8 ps
Setup endpoints under 20 ps, SS     66                          reported                    317                         220
IR drop, SLVT, gated                1.65%, 5.9%, 99.7%          2%, 32%, 85%                1.63%, 3.9%, 99.7%          1.63%, 3.9%, 99.7%
==================================  ==========================  ==========================  ==========================  ==========================

Every target is met. The own-check power targets
(``scripts/power_targets.py``) passed. The clock trunk draws 4.259 mW
at every load (R15: 4.312 mW) and the closed gate clones 0.735 mW at
idle (0.754 mW); the clock stage's routed changes saved 0.047 mW at idle
and 0.061 mW at full load against R16. The reset delay buffers drove a
static net, so their removal saves leakage only.

Each endpoint of mode func was compared with its slack at the start
(release 1.2's final database on its extraction) by ``make
own-checks-pwr`` at commits ec56050 and 6342637, with the same lines
(``scripts/endpoint_slacks.tcl`` on
both databases, ``scripts/endpoint_compare.py``). Its lines follow.

.. code-block:: text

   endpoint_compare: setup: 18828 endpoints in both, 17730 lost slack, at most 265.00 ps
   endpoint_compare: hold: 35500 endpoints in both, 4634 lost slack, at most 23.82 ps
   endpoint_compare: setup: 53 below the lower of their slack before and 15 ps (the stages' margin)
   endpoint_compare: hold: 0 below the lower of their slack before and 5 ps (the stages' margin)
   endpoint_compare: 0 endpoints below the lower of their slack before and 10 ps setup or 4 ps hold, 0 not timed after
   endpoint_compare: PASS

No endpoint lies below the lower of its slack before and sign-off's
margins. 53 setup endpoints lie below the lower of their slack before
and the stages' recovery margin of 15 ps: the stages judged each change
against that margin on their own extraction, but the routing of the size
and clock stages and the repair round moved them after. Fed a list with
one endpoint's slack lowered, one endpoint left out and an unreadable
line, the comparison failed each time.

6. Sign-off
===========

The whole sign-off run ``signoff run signoff/hge_pwr.toml -j 8 --record``
in the clone, at commit a03abfb with the generated frozen table in the
working tree, took 21 minutes beside ``make own-checks-pwr`` and ended in

.. code-block:: text

   SIGNOFF PASS hge_pwr: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` compared the layout with release 1.2's final database and
passed with the two reset delay buffers removed, one start cell moved
and 157 clock cells resized listed under ``except``
(``eco/power_frozen_table.py``). The generator follows each clock cell
through the clock stage's and the touch-up's change lists, so
``_197614__clone_12``, put in RVT by the one and back in LVT by the
other, is no exception; fed a change list whose last master differs from
the final layout's, it stopped with an error. ``equiv`` compared the
final netlist with release 1.2's synthesis of its patched RTL and passed,
with the two reset delay buffers gone, and the four-state reset
simulation passed 8 of 8. The ECO's figures were 82,181 cells resized,
4 added, 2 removed, 1 moved and 9,672 nets routed again, against goals
of 105,000, 620, 620, 40 and 20,000. Wire length is 599,261 um and cell
area 15,478 um^2. Hold at SS and TT is +13.1 and +11.2 ps.

The same whole run at commit 6342637, on the fourth form's final
database and GDS, took 26 minutes beside ``make own-checks-pwr`` and
ended in SIGNOFF PASS with 28 passed, with the same figures: its
``--record`` left ``runs/signoff.csv`` unchanged, and the frozen table's
generator wrote the same table.

The release run ``signoff run signoff/hge_pwr.toml -j 8 --release --out
build/signoff/hge_pwr_release`` on the third form's build, at commit 984fe9e, took 25
minutes beside ``make ci`` in a clean clone and ended in

.. code-block:: text

   SIGNOFF PASS hge_pwr: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` comparing its 22 figures with ``runs/signoff.csv``.

The drc check of the whole run judged 84 of the die's 420 windows.
Twelve further draws on the final GDS (``signoff run
signoff/hge_pwr.toml --only drc --seed N`` for N = 2 to 13, each with its
own ``--out``, three to five side by side, 12 to 17 minutes each) passed,
each with 84 windows and no violation. Together the thirteen draws
judged 332 distinct windows, as ``scripts/drc_windows.py`` counts them,
and 88 have not been judged. Release 1.3 changed the flavour of
82,181 cells, and so the threshold implant layers across most of the
die.

7. Views
========

``make views`` built every view of release 1.3 from R17's final database
in 20 minutes (three jobs of four threads) and read each back. The power
reports and the ratios file are read back too
(``flow/views/readback_power.py``, added after that call; a second call
at commit 0f2fc6f ran only the read-back and the manifest). The
manifest's excerpt follows.

.. code-block:: text

   file                              bytes  built from                   read back
   hge_top.gds                   144345590  6_final.gds 50baef28f9396a2a  KLayout, top cell hge_top, 276.048 x 140.400 um, 1448248 instances, 395 port labels as the RTL, 3 empty SRAM cells
   hge_top.lef                       63033  6_final.odb 8d181df311c12d2d  OpenROAD, 395 ports as the RTL, supplies VSS and VDD, 276.048 x 140.400 um
   hge_top_slow.lib                 309660  6_final.odb 8d181df311c12d2d  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top_fast.lib                 308870  6_final.odb 8d181df311c12d2d  OpenSTA, 395 ports as the RTL, 577 timing arc sets
   hge_top.v                      13517759  6_final.odb 8d181df311c12d2d  OpenSTA on the slow libraries, 395 ports as the RTL, 108456 instances
   hge_top_slow.spef             170566047  6_final.odb 8d181df311c12d2d  OpenSTA against the netlist, 395 ports as the RTL, every loaded driver annotated (18 unloaded without)
   hge_top_fast.spef             170566047  6_final.odb 8d181df311c12d2d  OpenSTA against the netlist, 395 ports as the RTL, every loaded driver annotated (18 unloaded without)
   hge_top_func.sdc                 176790  6_final.odb 8d181df311c12d2d  OpenSTA against the netlist, without warnings, clocks cfg_clk and clk
   hge_top_shift.sdc                180206  6_final.odb 8d181df311c12d2d  OpenSTA against the netlist, without warnings, clocks cfg_clk and clk
   hge_top_power_workload.rpt         2291  6_final.odb 8d181df311c12d2d  Python, database and slow SPEF as the views', 402031 pins annotated, groups and six SRAMs add up, standard cells 40.864 mW as the ratios file
   hge_top_power_quarter.rpt          2289  6_final.odb 8d181df311c12d2d  Python, ..., standard cells 13.892 mW as the ratios file
   hge_top_power_idle.rpt             2278  6_final.odb 8d181df311c12d2d  Python, ..., standard cells 5.554 mW as the ratios file
   hge_top_power_ratios.txt           1124  6_final.odb 8d181df311c12d2d  Python, ratios 34.00% and 13.59% follow from the three reports

The views' power reports give the same figures as the own checks:
40.864, 13.892 and 5.554 mW of standard-cell power, 34.00% and 13.59%.
The power read-back failed, as it should, on a report with one group
line changed, on a ratios file with one figure changed, against another
database and with a report missing.

8. What failed or went unchecked
================================

The following failed, was left out or went unchecked.

- The clock stage judged its changes on the old wires, as the size stage
  does (PW-11): after its routing and the repair round two gates had
  moved out of the range (``u_icg_clone_36`` from 60.4 to 60.9 ps,
  ``_197614__clone_12`` to 60.2 ps), which the touch-up brought back.
- ``u_icg_clone_36`` is inside the range by 0.4 ps (59.6 ps in the stage,
  59.8 ps at the most over all gates in the final report). Its 19
  registers lie on the miss counter, whose ripple path
  ``u_regs.misses[481]`` to ``u_regs.misses[511]`` is all SLVT; a later
  change that slows the gate's clock pin again takes it out.
- The touch-up's first form left four nets without wires; the final
  slack report showed it. ``scripts/routed_nets.tcl`` now runs in ``make
  own-checks-pwr``; at commit ec56050 it found 0 of 109,088 signal nets
  without wires, and on a copy with the wire of ``regs_clock_on`` taken
  it failed. The touch-up stage now stops on a net without wires; the
  size and clock stages do not check their own output for it.
- The second repair round is still left out (RSZ-0074 in R16).
- A single ``make signoff`` from an empty build folder was not run
  (section 1).
- 88 of the die's 420 DRC windows were judged by none of the thirteen
  draws (section 6).
