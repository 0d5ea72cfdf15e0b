======================
R12 Closing routed ECO
======================

1. Run
======

The closing ECO stage (``make close``, commit ``de0b018``) ran on R11's
repaired routed database, followed by the final stage and the whole
sign-off run. It makes three edits, each from a miss of R11's sign-off:

- two slow buffers (BUFx2, RVT) ahead of the reset synchronizer's first
  stage, for the shift-mode hold from ``rst_n``, which the functional
  constraints leave without a hold edge;
- slew repair to 80% of the limit, on the ECO's extracted parasitics;
- setup repair with a 10 ps margin.

The stage started from setup at -2.2 ps and hold at +5.1 ps (the flow's
own extraction). Its slew repair found 31 nets over 80% of the limit and
inserted 34 buffers; setup repair resized 27 cells and swapped pins on 8
for 9 endpoints. Its router went from 1,458 violations to 0 in six
iterations.

.. code-block:: text

   close: 1 reset synchronizer inputs delayed
   close: 136 nets touched, 100 wires removed
   close: 0 router violations
   close after:
   worst slack max -0.5
   worst slack min 5.0
   u_gate_fill.u_icg_clone_76/SE         320.00  418.34  -98.34 (VIOLATED)

The slew repair did not hold once routed: a scan enable net that it
rebuffered came out at 418 ps, worse than before. Each repair so far has
sized scan enable buffers on estimated wires that the router then made
slower, since these nets fan out to many gate clones spread along a
row.

2. Result
=========

The whole sign-off run on the result was stopped after its timing,
electrical, parasitics and netlist checks had reported, since these had
already decided the run. The following table compares them with R11.

=====================================  ========================  ==========================
Figure                                 R11                       R12
=====================================  ========================  ==========================
Setup WNS, func, SS                    -2.2 ps (1 endpoint)      -0.5 ps (same endpoint)
Hold WNS, shift, SS                    -13.0 ps (rst_n)          met
Pins over the 320 ps slew limit, SS    21, worst 332.8 ps        53, worst 415.1 ps
Nets without parasitics                0                         2
Final netlist read by Yosys            yes                       no
=====================================  ========================  ==========================

The two delay buffers fixed the shift-mode hold, and setup came within
0.5 ps. But the run failed on its own flaw: each delay buffer and its
output net were given the same name, which Yosys cannot read back, so
equivalence, RTL, structure, crossings, power and IR stopped with a read
error, and the parasitics check found the two nets without parasitics.
It is the same clash that R11's first sign-off met in the tree script.
The slew repair made the scan enable slew worse, on more pins.

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 38 s
           error run: yosys exited with 1: .../final.v:467280: ERROR: Cannot add cell `\reset_hold_delay_0_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 319 s
   OPEN  electrical   7 of 13 items passed, 320 s
           fail slew/func/SS: 53 pins over; worst u_gate_fill.u_icg_clone_76/SE 0.4151 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 322 s
           fail setup/func/SS: -0.000458 ns (at least 0)

3. Open
=======

R12 is not the block's result: R11 stays the routed database of record,
with its whole sign-off run, views and layout picture. The closing stage
now names the delay buffers' nets apart from the buffers, and it writes
``5_5_close.odb`` beside the chain, so that the final stage starts from
the routed ECO's database as in R11; neither change has run yet.

The scan enable slew is the class that three repairs have now missed: the
routed ECO's first round (R11, one net to 380 ps), its second round (R11,
to 354.5 ps) and this stage's repair to 80% of the limit (R12, 53 pins,
worst 415 ps). Each sized buffers on estimated wires, and the routed nets
came out slower, since each scan enable net reaches many gate clones
spread along a row. The next attempt should build the scan enable
distribution with a bound on wire length per buffer before the tree, so
that routing cannot stretch it, rather than repair it after routing.
