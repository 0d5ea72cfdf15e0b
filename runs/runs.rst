========
Run list
========

1. Runs
=======

Each run that decided something is listed in the following table, failed
ones too. Timing is at SS with ideal clocks until the clock tree is built;
R08's figures are at global route, R09's are extracted from the routed
database, R10's are at the tree before repair, with placement
parasitics, R11's, R13's to R23's and R25's to R28's are the whole
sign-off run's (for R11 hold in mode shift; mode func meets hold), R13a's
are at the tree after repair, and R19a's and R19b's at global routing
before its repair. Overflow is the global router's, DRC the detailed
router's count (for R08 after its first iteration). R15 to R17, R22,
R23, R25, R27 and R28 ended in incremental routing, so they have no
overflow figure.

=====  ========================================  ==================  =========  ===========  =======  ========  ======  ======================
Run    What                                      Stage reached       WNS (ps)   TNS (ps)     Hold     Overflow  DRC     Standard-cell area
=====  ========================================  ==================  =========  ===========  =======  ========  ======  ======================
R01    first bench on the whole RTL              bench               n/a        n/a          n/a      n/a       n/a     n/a
R02    first trial placement                     detailed placement  -157.6     -33,691      -10 ps   not run   n/a     14,898 um^2
R03    split lerp products (interpolator alone)  synthesis estimate  -99        n/a          n/a      n/a       n/a     n/a
R04    Booth products (interpolator alone)       synthesis estimate  +44.5      n/a          n/a      n/a       n/a     1,607 um^2 (interp)
R05    second trial placement                    detailed placement  -88.1      -25,872      -10 ps   not run   n/a     15,046 um^2
R06    clock tree, hold repair unfinished        clock tree          -13.8      -829         -149.9   not run   n/a     21,290 um^2 design
R07    RTL freeze, placement with setup repair   placement repair    -7.2       -53          n/a      not run   n/a     20,261 um^2 design
R08    first full pass, stopped in routing       detailed routing    -132.2     -372,417     -93.5    0         38,455  16,805 um^2 cells
R09    routed pass, whole sign-off run           sign-off            -133.1     -372,089     -68.8    0         0       16,664 um^2 cells
R10    pointer write after freeze (SP-17)        clock tree          -106.6     -8,270       n/a      not run   n/a     n/a
R11    tree rebuilt, routed ECO, sign-off        sign-off            -2.2       -2           -13.0    0         0       15,810 um^2 cells
R12    closing ECO on R11 (failed: names)        sign-off, stopped   -0.5       -0.5         met      n/a       0       n/a
R13a   unit gate clones (rejected at the tree)   clock tree          -102.5     -5,153       n/a      not run   n/a     n/a
R13    release 1.0: idle trunk, gate scan        sign-off            -7.0       -7           +4.3     0         0       15,543 um^2 cells
       enables, whole sign-off run
R14    release 1.1: second ECO round, flavour    sign-off, PASS      +10.1      0            +4.4     0         0       15,544 um^2 cells
       swaps, whole sign-off run
R15    release 1.2: LEVEL_RES held to range,     sign-off, PASS      +10.1      0            +4.2     n/a       0       15,543 um^2 cells
       functional ECO on R14's database
R16    release 1.3: power recovery by             sign-off, PASS      +10.3      0            +5.2     n/a       0       15,482 um^2 cells
       flavour, size and clock stages on R15's
       database
R17    release 1.3: R16 with the clock stage's   sign-off, PASS      +10.1      0            +5.05    n/a       0       15,478 um^2 cells
       routed changes and every gate in range
R18    release 2.0: 800 ps speed grade from new  sign-off, FAIL      -13.4      -430         +4.42    0         0       15,046 um^2 cells
       RTL, spare cells, one repair round,
       recovery and touch-up
R19a   release 2.0: input buffers at pins,       global routing      -123.6     n/a          n/a      n/a       n/a     n/a
       port register alignment (stopped)
R19b   release 2.0: ftr_ready pin trade and      global routing      -90.8      -23,593      -7.8     n/a       n/a     n/a
       useful skew (stopped)
R19    release 2.0: R19b with the alignment      sign-off, FAIL      -18.9      -326         -0.06    0         0       15,004 um^2 cells
       corrected, one make call from empty
R20    release 2.0: input capture registers,     sign-off, PASS      +8.1       0            +5.66    0         0       15,010 um^2 cells
       release 2.0's routed ECO
R21    release 2.0: one make call from empty     sign-off, PASS      +8.1       0            +5.66    0         0       as R20
       at bafad93
R22    release 2.1: STATUS.AXI_STRAY on the      sign-off, FAIL      -60.7      -60.7        -39.3    n/a       0       as R20
       spares, one make call from empty
R23    release 2.1: held routing, chain hop and  sign-off, FAIL      -0.89      -0.90        +5.66    n/a       0       as R20
       read gates beside the read buffer
R25    release 2.1: write gates beside their     sign-off, PASS      +2.77      0            +5.66    n/a       0       as R20
       drivers, one make call from empty
R26    release 1.4: base grade laid out anew     sign-off, FAIL      -3.67      -4.3         +4.82    0         0       15,588 um^2 cells
       from empty, balanced scan enable tree
R27    release 2.2: 58 new cells on release      sign-off, PASS      +4.87      0            +5.66    n/a       0       15,017 um^2 cells
       2.1's database, beats held on AR
R28    release 1.4: closing stage on R26's       sign-off, PASS      +0.047     0            +5.10    n/a       0       15,588 um^2 cells
       build, sizes and cfg_clk enable branch
=====  ========================================  ==================  =========  ===========  =======  ========  ======  ======================

2. Records
==========

Each run has a record under its number: "R01 Full-load rate of the first
bench", "R02 First trial placement" and "R03 Split lerp products, tried and
dropped", "R04 Booth multipliers in synthesis" and "R05 Second trial
placement", "R06 Clock tree and repair, stopped for review", "R07 RTL
freeze and repaired placement", "R08 First full pass", "R09 Routed full
pass", "R10 Pointer write through the tree", "R11 Clock tree rebuilt,
pointer write routed", "R12 Closing routed ECO", "R13a Coarse gate clones,
tried at the tree", "R13 Release 1.0: idle trunk and gate scan enables",
"R14 Release 1.1: second ECO round and flavour swaps", "R15 Release 1.2:
LEVEL_RES held to range, functional ECO", "R16 Release 1.3: power
recovery on release 1.2" and "R17 Release 1.3: clock network changes and
the gate delay range", "R18 Release 2.0: the 1.25 GHz speed grade" and
"R19 Release 2.0: port paths, port registers and useful skew", which
also holds R19a and R19b, "R20 Release 2.0: input capture registers
and release 2.0's routed ECO", which also holds R21, and "R22 Release
2.1: STATUS.AXI_STRAY on release 2.0's spare cells" and "R23 Release
2.1: held routing, the stray flop's chain hop, read path", "R25
Release 2.1: one make call from empty, sign-off passed", "R26 Release 1.4:
the base grade laid out anew", which also holds R28, and "R27 Release
2.2: beats of reads still on AR, sign-off passed".

The layout picture ``layout.png`` is drawn by ``make picture
PICTURE_DATABASE=build/pwr/flow/results/asap7/hge/base/6_final.odb``
from the final database of R17, and ``layout_r18.png`` by the same
target with ``PICTURE_FILE=runs/layout_r18.png`` from release 2.0's
final database of R18, and ``layout_r19.png`` with
``PICTURE_FILE=runs/layout_r19.png`` from that of R19, and
``layout_r20.png`` with ``PICTURE_STAGE=6_final
PICTURE_FILE=runs/layout_r20.png`` and ``GRADE=fast`` from that of R20.
``layout_r22.png`` is drawn by ``make meco-picture
MECO_PICTURE=runs/layout_r22.png`` from release 2.1's final database of
R22, with the spare cells that the change uses ringed in red, and
``layout_r23.png`` and ``layout_r25.png`` by the same target from those
of R23 and R25. ``layout_r27.png`` is drawn by ``make picture`` from
release 2.2's final database of R27 with the 58 new cells ringed
(``HGE_MARKED``), and ``layout_r28.png`` by ``make picture GRADE=issued
PICTURE_STAGE=6_final`` from release 1.4's of R28 with the closing
stage's cells ringed.
``signoff.csv`` is generated: the whole sign-off runs of R15 wrote
the figures of ``hge`` and ``hge_eco`` (``make signoff
SIGNOFF_ARGS=--record``) and R17's whole run of ``signoff/hge_pwr.toml
--record`` those of ``hge_pwr`` (replacing R16's), and R20's whole run
of ``signoff/hge_fast.toml --record`` those of ``hge_fast``, and R25's
whole run of ``signoff/hge_meco.toml --record`` those of ``hge_meco``,
R27's of ``signoff/hge_issued_fast.toml`` those of ``hge_issued_fast``
and R28's of ``signoff/hge_issued.toml`` those of ``hge_issued``; later runs
compare their main figures with it.
