==========================================
R13a Coarse gate clones, tried at the tree
==========================================

1. Run
======

R11's idle power misses its bound because every fine gate is clocked
beside its unit gate, so the ungated trunk of ``clk`` reaches all 2,085
gate clock pins (design review row SP-19). Run R13a tried to put the unit
gates back ahead of the fine gates without giving up the clones at the
registers (commit ``4dc4af5``, tree stage only, on R11's placed database):

- fine gates keep their enable and stay behind their unit gate, and are
  cloned per cluster of at most 16 registers within 24 um, as in R11;
- each unit gate is then cloned per cluster of at most 24 of its own sinks
  within 36 um (registers and fine clones), so that the trunk ends at the
  unit gate clones;
- the tree builder works on the two clock roots only, as in R11.

The tree stage added 1,022 fine clones and 504 unit clones, and the trunk
of ``clk`` ended at 536 unit clones and the root's own sinks, against
2,085 gate clock pins in R11.

2. Result
=========

The following table compares the tree of R13a with R11's on the same
placed database, from ``make clock-report CLOCK_STAGE=4_cts`` and the tree
stage's log (placement estimate).

=====================================  ==============  ==============
Figure                                 R11             R13a
=====================================  ==============  ==============
Gate clock pins on the ungated trunk   2,085           536
Trunk buffers of ``clk``               219             70
Insertion at SS, min to max            360.0-474.1 ps  329.1-653.0 ps
Skew at SS / FF                        114.2 / 108.5   323.9 / 248.2
Setup after repair, WNS                -14.4 ps        -102.5 ps
Setup after repair, TNS                -0.06 ns        -5.15 ns
=====================================  ==============  ==============

The builder balances the trunk's end pins. Behind each unit clone hang
up to 24 sinks, some registers and some fine clones with their own
registers, so a register behind a fine clone sees one gate delay and one
cluster wire more than a register beside it. Within a single unit
branch the arrivals spread by up to 227 ps at SS. R13a was rejected at
the tree, and run R13 restores R11's gates.

3. Open
=======

- Idle power stays open (design review SP-19). A tree that balances the
  unit clones' loads, or unit clones that drive only fine clones, was not
  tried.
