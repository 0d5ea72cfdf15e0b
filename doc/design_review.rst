..
   ============================================================================
   design_review.rst
   Review findings against the plan and their coverage
   ============================================================================

=========================
EATON-HGE design review
=========================

1. Findings
===========

The plan was reviewed against the statement of work before design work began.
Each finding is
a concrete case that fails, with its severity, the change that settles it or
the reason for none, and the bench run, Murphi model or flow check that covers
it. Rows DR are from the review of the plan, rows SR from the second review,
and rows SP were found while the specification was written, by the flow's
reports, or by reviews of two flow changes: the clock gate and scan enable
change of run R13 (SP-22 to SP-24) and the flavour swaps after the routed
ECO of run R14 (SP-25 to SP-28). The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - Two misses hold both fill slots of a lane while an older miss waits. Two
       younger misses take the slots as they free, the older miss reaches the
       queue head with no slot, and the lane and then the block stop.
     - high
     - Fill slots are granted strictly in miss order, so the miss at the head
       always holds a slot.
     - murphi/pipeline.m (deadlock), test=misses
   * - DR-02
     - At full load the single-port tag SRAM is read every cycle. A run of
       misses overflows a small tag write buffer, a tag write is lost with the
       valid bit set, and a later lookup of the old tag hits on the new line.
     - high
     - Each miss makes the issue stage leave out one step, which frees a tag
       SRAM cycle. The buffer covers every lookup in flight to the compare, and
       the issue credits count its entries.
     - murphi/pipeline.m (data), test=misses
   * - DR-03
     - The buffer holds tag T1 for a line while the SRAM still holds T0. A
       lookup of T0 matches the SRAM, hits, and reads T1's corners after the
       fill.
     - high
     - A buffer entry replaces the SRAM tag of its line in the compare, and the
       buffer keeps only the newest entry per line.
     - murphi/pipeline.m (data), test=misses
   * - DR-04
     - With fine gates only, the idle gates and the ungated flops give idle
       near 41% and quarter load near 56% of full load, against 15% and 40%.
     - high
     - Two levels of gating, a coarse gate per unit branch on a registered busy
       signal, and a power budget per group.
     - flow check (power ratios with the activity of test=workload,
       test=quarter and test=idle)
   * - DR-05
     - A pause in input closes a partial batch while the other bank still
       releases. Both banks are closed, ``smp_ready`` stays low for hundreds of
       cycles and the rate falls to about one sample per 9.7 cycles.
     - medium
     - The timeout closes the filling bank only once the other bank has
       finished its release.
     - test=bursty (rate at most 8.05 cycles per sample over bursts of 124)
   * - DR-06
     - At ``LANES`` = 4 samples would start every 4 cycles against 8 cycles at
       the output, and the latency grows by 4 cycles per sample.
     - medium
     - A sample starts no sooner than max(16 / ``LANES``, 8) cycles after the
       previous one.
     - test=latency, test=workload (at the built ``LANES`` = 2)
   * - DR-07
     - An errored corner is filled with 0, the line stays valid, and every later
       sample in that cell uses the 0 until software invalidates.
     - medium
     - After an errored fill is written, the line is made invalid unless a
       younger miss to that line is waiting.
     - test=errors, murphi/messages.m
   * - DR-08
     - Direct indexing at *R* = 64 gives index 274,624, outside the table. An
       odd base makes reads unaligned, and a base near the top wraps.
     - medium
     - Direct indexing only where (*R* + 1)\ :sup:`3` is at most
       2\ :sup:`18`. ``LEVEL_BASE`` bit 0 reads 0. Addresses wrap modulo
       2\ :sup:`32`.
     - test=extremes, test=registers
   * - DR-09
     - After ``rst_n`` falls, the synchronizer and distribution stages keep the
       port handshakes live for several cycles, and a fabric port not reset
       with the block can return stale beats whose IDs match new reads.
     - medium
     - Handshake outputs are cleared from the synchronizer output, by the third
       edge. The fabric port is reset with ``rst_n``. A beat whose ID is not
       outstanding is dropped and flagged.
     - test=resets (stray R beat after reset), ``hge_edge_tb``
       test=stray_waiting (stray R beat with the register clock gated),
       murphi/messages.m
   * - DR-10
     - A 35 um back-end channel would hold about 2,270 um\ :sup:`2` of cells at
       67% of its rows before repair and the clock tree.
     - medium
     - The channel is sized at 50% density, 45 um.
     - flow check (density and congestion of the channel at trial placement)
   * - DR-11
     - About 14,000 scan flops take 4,800 to 5,100 um\ :sup:`2`, so a total of
       8,000 um\ :sup:`2` leaves too little for the logic.
     - medium
     - The expected total is 9,300 um\ :sup:`2` and the core about
       230 x 115 um. A per-unit table is filled from the first synthesis.
     - flow check (first synthesis report)
   * - DR-12
     - At ``LANES`` = 1 the core is about 184 x 92 um, and stacked sort banks
       leave 8 um strips without taps.
     - medium
     - Stacked sort banks need a core at least 98 um high. A smaller core
       abuts them and blocks any strip under 14 um.
     - flow check (keep-outs and strip widths)
   * - DR-13
     - Scan ports were budgeted only in mode ``shift``, so in ``func`` each
       chain's last flop drives ``scan_out`` without an output delay.
     - medium
     - Scan ports in ``func`` are budgeted at 30% of their clock's period.
     - flow check (early constraint check and timing in mode ``func``)
   * - DR-14
     - A core reset while ``cfg_req`` is held lets the core perform the same
       access again after reset, or the master's next access.
     - low
     - No register has a side effect beyond its value, and the configuration
       side starts a transfer only when it sees the core side idle and out of
       reset.
     - test=reset_sweep (core reset at each of 56 offsets of a transfer)
   * - SR-01
     - A core reset arrives after the master has seen ``cfg_ack`` but before it
       drops ``cfg_req``. The bridge must neither drop ``cfg_ack`` early nor
       perform the acknowledged access again.
     - medium
     - The configuration side holds ``cfg_ack`` in its own domain until
       ``cfg_req`` falls, through any core reset, and drops its internal
       request as soon as it has captured the acknowledge, so the access is
       never repeated.
     - test=reset_sweep (``cfg_req`` held 0 to 6 cycles after the acknowledge)
   * - SR-02
     - Clearing ``CTRL.ENABLE`` in mid-traffic could drop accepted samples or
       leave a partial batch unreleased, and ``STATUS.IDLE`` could rise while a
       fill or beat remains.
     - medium
     - Clearing ``CTRL.ENABLE`` only holds ``smp_ready`` low and closes any
       partial batch. Every accepted sample drains, and ``STATUS.IDLE`` is 1
       only when no sample, lookup, fill, read, tag write or beat remains.
     - test=backpressure, test=latency (disable, drain, then ``STATUS.IDLE``)
   * - SP-01
     - ``cfg_rdata`` driven from the ``clk``-domain read register is a crossing
       at the port, so its 2.0 ns budget on ``cfg_clk`` cannot be timed.
     - medium
     - The configuration side captures the read data into a ``cfg_clk``
       register after the synchronized acknowledge. ``cfg_ack`` and
       ``cfg_rdata`` leave from ``cfg_clk`` registers.
     - flow check (crossings and port budgets in mode ``func``),
       test=registers
   * - SP-02
     - At *R* = 1,024 a coordinate of 0xFFFF gives cell 1,023 and vertex
       1,024. A 10-bit vertex wraps to 0 and reads the wrong entries.
     - medium
     - Vertex coordinates are 11 bits in the index and hash. The tag stays over
       the 10-bit cell.
     - test=extremes
   * - SP-03
     - A core reset shorter than the bridge's crossing lets an acknowledge
       raised before the reset reach ``cfg_ack`` after the core has left reset,
       so a write lost with the reset looks performed.
     - medium
     - The minimum ``rst_n`` of 32 cycles includes 15 cycles for the
       acknowledge's crossing. A ``cfg_ack`` that rises after ``rst_n`` rises
       belongs to an access performed after the reset.
     - test=resets (resets at the minimum length)
   * - SP-04
     - After an error response a line is fetched again, so the miss counts
       exceed the model's by a number that depends on timing.
     - low
     - None in the design. Miss counts are specified as exact only without
       error responses.
     - test=registers, test=errors
   * - SP-05
     - A fabric that returns an error for a read only once makes the expected
       features depend on which samples the errored fill served.
     - low
     - None in the design. The interface specification gives the outcome for
       errors that repeat on an address and for transient ones, and the bench
       uses the former.
     - test=errors
   * - SP-06
     - Pairing lane 0 with lane 1 into a beat, and a 5-bit AXI ID, fit only
       ``LANES`` = 2. At 1 or 4 lanes beats would pair the wrong levels.
     - low
     - Beat *g* takes lanes 2\ *g* mod ``LANES`` and (2\ *g* + 1) mod
       ``LANES``, and the ID has log2(``LANES``) + 4 bits.
     - test=workload (at the built ``LANES`` = 2 only)
   * - SP-07
     - The plan's 5,760 flops for the binner's lists are below the structure's
       6,272, so the expected cell area is about 190 um\ :sup:`2` low.
     - low
     - The per-unit table carries the structure's count. The outline is set
       from the first synthesis, and the 2% difference fits the derivation.
     - flow check (first synthesis report)
   * - SP-08
     - At full load the issue stage reads the next sample one step early only
       when every lane shows two tag credits. The tag credit loop is seven
       cycles, so with eight credits every second sample slips a cycle and the
       rate is 8.5 cycles per sample.
     - high
     - The tag write buffer and its credit have ten entries.
     - test=workload, test=bursty (8.0 cycles per sample), run record R01
   * - SP-09
     - At two lanes the tag write buffer is written back within a few cycles
       of each miss, so a lookup of the same line with another tag while an
       entry is pending was not reached by the first bench, and a mutant of
       the buffer's compare survived.
     - low
     - None in the design. The bench now sends pairs of samples whose last
       level maps to one line with another tag, each pair its own batch, so
       that the second compare meets the first tag in the buffer.
     - test=misses; murphi/pipeline.m (data)
   * - SP-10
     - The first trial placement missed setup at SS by 158 ps on the scale
       products, behind an 8:1 select of the level's resolution, and by
       146 ps on the y and z lerp products.
     - high
     - The resolution is selected in the broadcast cycle. The lerp products
       are left to timing repair after the clock tree; a split of the
       products was tried and dropped (run record R03).
     - run records R02 and R03; placed timing of each flow run
   * - SP-11
     - From power-up with every flop unknown, ``ftr_valid`` and
       ``axi_arvalid`` stayed unknown at the third ``clk`` edge after
       ``rst_n`` fell. Their coarse gate enables are registers that power up
       unknown, so the gates first opened for the fourth edge.
     - medium
     - The synchronized reset opens the output and AR gates directly.
     - four-state reset simulation of the final netlist (``reset_x.sh``),
       which passed 8 of 8 on R14's final database, both resets alone and
       together
   * - SP-12
     - ``scan_en`` held by case analysis in functional mode stayed one
       unbuffered net of 17,000 scan enable pins, with 153 ns of slew; repair
       skips a net under case analysis.
     - high
     - The placement repair stage lifts the case analysis, buffers the net and
       leaves its setup from the port to the shift mode.
     - placement repair log (run record R07); sign-off electrical check
   * - SP-13
     - The sort banks, on the root clock, were joined after the tree to the
       nearest register leaf of the root, a delayed leaf 200 ps of wire away:
       they were clocked 240 ps after the flops that drive them (hold
       -223 ps at FF).
     - high
     - They join the root's buffer tree where the clock paths of their
       launching flops leave it. Lane SRAMs stay on the nearest leaf of their
       branch, since an earlier clock there costs write setup. From run R11
       on, the SRAM clock pins are sinks of the tree, each lane SRAM behind
       a gate clone of its own, and each SRAM clock is moved up the trunk
       after the tree while its input setup allows (row SP-21).
     - clock tree log (run records R08 and R11); sign-off hold in both modes
   * - SP-14
     - Scan chains stitched by placement hop between clock branches whose
       latencies differ by up to 150 ps, so 1,888 shift hops missed hold.
     - medium
     - Before global routing each chain keeps its ends and orders its flops by
       clock depth, deepest first, then by leaf (252 hops left).
     - run record R08; sign-off hold in shift mode; scan shift simulation
   * - SP-15
     - The AR request group's clock gate takes its enable from
       ``axi_arready`` through two gates. With the 490 ps port budget and the
       gate clocked 140 ps before the port registers, the enable misses setup
       by 30 to 52 ps at SS after repair.
     - medium
     - Closed without an RTL change. With the gate clones of run R11 and
       the repair of the routed ECO, R14's whole sign-off run meets setup
       from ``axi_arready`` to the enable of the AR group's gate clone by
       24.5 ps at SS. At FF it is the worst setup path (+159.3 ps).
     - clock tree repair log (run record R08); setup at SS and FF of R14's
       whole sign-off run
   * - SP-16
     - The refill read address (32-bit add of table base and index) is mapped
       as a ripple carry chain of 20 majority gates and misses setup by
       123 ps at placement.
     - low
     - Setup repair on the placement closes it with faster cells. A
       carry-lookahead mapping of that adder would leave margin.
     - run record R07
   * - SP-17
     - The binner's next-pointer array (2 banks of 256 eight-bit pointers in
       flops) is written through a 64:1 select of the voxel's tail, a compare
       with each of the 512 slots and the enable decode, about 880 ps of
       data path at SS. After the tree its launching input register is
       clocked up to 115 ps after the array, behind a fine clock gate and
       nine delay buffers. At global route it holds 4,248 of the 5,269
       failing setup endpoints and 340 of the 374 ns of TNS.
     - high
     - RTL change after freeze, with this report as its reason: the tail
       and the link condition are registered with the sample's write, and
       the pointer from the old tail to the new slot is written at the next
       fill edge, so the tail select and the slot decode fall in different
       cycles. The head write takes the voxel's own presence bit. The
       release reads a batch's pointers no sooner than four edges after it
       closes, and a write keeps the fill clock on for the next edge. Alone
       in synthesis at SS the path into the array went from +315 to
       +463 ps of ideal-clock slack. At the clock tree of run R10 the
       binner's failing endpoints fell from 3,240 to 196 (TNS -60.6 to
       -2.2 ns); it is not routed yet.
     - test=workload, test=misses and every other run (release order
       against the reference model); setup endpoint groups (run records R09
       and R10)
   * - SP-18
     - A ``BATCH_TIMEOUT`` of 0 written while the batch timer counts down an
       earlier value leaves the release clock gate closed one cycle too long
       for the next sample, which is read at *a* + 5 in place of
       *a* + *T* + 4 (hit latency 16 cycles, within the limit of 16).
     - low
     - The interface specification, section 4.3, states the exception. No
       bench run checks it.
     - none; listed as a weakness of the bench
   * - SP-19
     - In idle every unit gate is closed. At R10's tree the ungated part of
       ``clk`` reached 12 gate clock pins (the unit gates and three fine
       gates of the root) besides its 41 ungated registers and the sort
       banks. The tree script now clocks each fine gate beside its unit gate
       and clones every gate per cluster of its sinks. Applied to a copy of
       R10's placed database with clusters of 48, it moved 426 fine gates
       and added 451 clones, so 889 gate clock pins hung on the ungated
       tree. Run R11 uses clusters of 16 and adds 1,652 clones, so 2,085
       gate clock pins of ``clk`` hang there. At 2.27 fF each in the kit's
       typical Liberty, 889 pins alone are 2.0 pF, about 1.1 mW at 0.7 V
       and 1.125 GHz before the tree's wires and buffers and the closed
       gates' own internal power, and 2,085 pins about 2.6 mW.
       R09's routed idle was 1.64 mW against a limit of 7.9 mW (15% of
       52.5 mW), and at quarter load this part of the tree now runs in every
       cycle, not only while its unit runs.
     - medium
     - Resolved by run R13. Confirmed by R11: idle cell power rose from
       1.64 to 9.17 mW, 19.87% of full load against the 15% bound. Unit gate
       clones ahead of the fine clones (R13a) gave 324 ps of skew at the
       tree and were dropped. Clones per cluster of up to 32 registers,
       BUFx12f tree leaves and no dummies took the trunk to 1,438 gate clock
       pins, and R13's idle cell power to 5.77 mW, 13.55% of full load
       (quarter load 33.96%).
     - own power check on run R13's final netlist (passes)
   * - SP-20
     - Each fine gate's enable now passes an AND2 with its unit gate's
       enable, and its latch closes on the unit gate's own clock instead of
       the unit gate's output, which came a gate delay later. The
       AR request group's enable (row SP-15), which comes from
       ``axi_arready`` and missed setup by 30 to 52 ps, and the output
       group's enables from ``ftr_ready`` take that AND2 inside their port
       budgets. At R10's tree the worse of the two enables driven from ports
       was at -92.7 ps. The AND2 stays where its fine gate stood before the gate
       moved to its cluster, and each unit enable now drives every merged
       gate and clone of its unit (321 loads for ``fill_clock_on`` on R10's
       placed database with the tree script applied).
     - medium
     - Resolved by run R11. With each gate leading its registers by its
       own delay (at most 106 ps at the tree), every gate enable meets
       setup in the whole sign-off run; the one setup miss left is a lerp
       register path.
     - run R11, sign-off setup at SS
   * - SP-21
     - The SRAM clock lead moves an SRAM's clock, or the clock of its gate
       clone, one buffer earlier while hold at the SRAM's inputs is under
       10 ps, and it reads only those inputs. The same lead comes off hold at
       the registers that take the SRAM's read data (tag compare, line data,
       issue stage from the sort banks) and off setup at the clone's enable,
       and the moved pin loads the net above it, which delays that net's
       other sinks. With R09's worst SRAM input hold of -68.8 ps at FF, a
       lead near 80 ps takes 80 of the 196 ps of SRAM clock to output at the
       10% early derate, so no failure is expected. The loop never moves a
       clock later, so an SRAM that the tree clocks early keeps its input
       setup loss.
     - low
     - None in the design. In run R11 the loop moved only the sort banks
       (one and two buffers); the lane SRAMs stayed, their write data being
       within 60 ps of setup, and their input hold is met by delay cells.
       Functional hold passes at every corner (+5.1 ps at FF).
     - run R11 (SRAM lines of the tree log); sign-off hold at FF and setup
       at SS in both modes
   * - SP-22
     - Two BUFx2 (RVT) ahead of the reset synchronizer's first stage add
       49.6 ps at SS but only 22.7 ps at FF. On the tree of 15e7a32 the
       shift-mode hold from ``rst_n`` to ``u_reset.u_sync.meta`` is -29.3 ps
       at SS and -27.6 ps at FF without them, and +20.3 ps and -5.1 ps with
       them. On the tree of eecb328 the same path was at -20.9 and -19.3 ps,
       and +28.7 and +3.2 ps with the buffers. The miss grew by 8.4 ps
       because the mean register arrival that the shift-mode port budget
       counts from fell from 325.3 to 316.9 ps at SS and from 206.9 to
       198.6 ps at FF, while the synchronizer stays at 370.7 and 232.4 ps on
       the ungated branch. The flow never times this hold, and in shift the
       flop takes its scan input, so the check guards no transfer.
     - medium
     - Resolved in the constraints. In shift the synchronizer's scan flops
       select their scan inputs, so the shift constraints give ``rst_n`` no
       hold edge, with that reason, as the functional constraints do. The
       two buffers stay in the flow of release 1.0, where they add under
       50 ps to a path bounded to one period. Release 1.3's clock stage
       removes them (run R17, row PW-06).
     - sign-off hold in mode ``shift`` at FF
   * - SP-23
     - Clones of 21 to 32 registers are ICGx8DC. Its clock pin is 6.17 fF
       against 2.27 fF for ICGx2 and ICGx4, and a closed gate draws 1.33
       against 0.60 fJ of internal energy per cycle (TT Liberty). At 0.7 V
       such a clone costs about 4.35 fJ in each idle cycle instead of
       1.71 fJ. The tree of 15e7a32 has 72 of them besides the four lane
       SRAM clones, which is about 0.21 mW at 1.125 GHz, or 0.46% of R11's
       full load of 46.155 mW. The change still lowers the ungated trunk of
       ``clk`` from 6.98 to 4.97 pF (SS pin and estimated wire capacitance,
       trees of eecb328 and 15e7a32), and R11 missed the idle bound by
       2.25 mW.
     - low
     - None. R13 measured 13.55% at idle with these clones, inside the
       bound. Before that measure the row read: open until the idle figure
       of this change is measured. Clusters
       capped at 20 registers, each on ICGx4 at most, would save about
       75 uW net of the added clones. ICGx4 up to 32 registers would save
       the whole 0.21 mW but adds about 25 ps of gate delay there. Release
       1.3's clock stage tries the 72 clones as ICGx4 under its rule; run
       R17 kept 7, and the other 65 broke the rule.
     - own power check (``scripts/power_loads.sh``, idle ratio)
   * - SP-24
     - The specification states that a gate leads its registers by its own
       delay of 30 to 50 ps at SS, and that no gate is clocked more than
       110 ps ahead of its enable's launching flops. On the tree of 15e7a32
       the delay from a gate's clock pin to its latest register is 20.5 to
       58.5 ps. The slowest are the 352 ICGx4 clones of 17 to 20 registers
       (42.3 to 58.5 ps), slower than the ICGx8DC clones of 21 to 32
       (31.1 to 42.7 ps), against at most 47.8 ps on the tree of eecb328.
       The largest lead is 110.7 ps, at ``_197738_`` (ICGx4, 17 registers),
       whose enable keeps +37.8 ps of setup slack.
     - low
     - None in the tree. ICGx8DC for the 352 clones of 17 to 20 registers
       would add about 1 mW at idle (figures of row SP-23). The
       specification's figures are restated from the routed tree.
     - clock report (``scripts/clock_report.tcl``, sections 2.1 and 2.2),
       which lists both figures but does not fail on them; sign-off setup
       at SS
   * - SP-25
     - The flavour step uses an RVT clock gate as a delay to gain setup,
       and nothing in it bounds the gate's delay, which the specification
       (section 8.2) gives as 20 to 60 ps at SS. On R14's ECO database
       ``u_gate_regs.u_icg_clone_36`` (ICGx4, 19 registers) takes 46.1 ps
       from its clock pin to its latest register in LVT and 60.3 ps in RVT.
       The slowest ICGx4 clone would go from 54.5 to 72.3 ps in RVT. The
       gate's own clock pin does not move, so its lead over its enable's
       launching flops is unchanged, but the RVT latch needs about 16 ps
       more setup at ENA: the enable slack of this gate falls from 547.9 to
       523.1 ps at SS.
     - low
     - Fixed in release 1.3 (run R17). R14 to R16 kept the gate at 60.3
       to 60.4 ps. The touch-up stage of release 1.3 puts the trunk buffer
       on its clock pin in SLVT, which takes it to 59.6 ps under the rule,
       and every gate lies within 20.3 to 59.8 ps in the final report.
     - sign-off setup at SS; clock report (``scripts/clock_report.tcl``),
       which lists gate delays but does not fail on them
   * - SP-26
     - The step keeps a swap only where the worst setup slack of the whole
       design rises, over an endpoint list fixed before the first swap. An
       endpoint behind a worst endpoint that cannot be improved is never
       repaired. On R14's ECO database the SLVT flop alone raises
       ``g_lane[0].u_lane.interp.feature[1].y_high[31]`` from +7.27 to
       +11.76 ps and ``g_lane[0].u_lane.interp.feature[0].x_product[15]``
       from +9.80 to +15.53 ps, but each would be undone while
       ``u_regs.misses[511]`` stays the worst at -1.79 ps. In R14 each kept
       swap happened to move the worst endpoint. Once the worst slack is
       positive, the condition on total negative slack tests nothing.
     - medium
     - Open. In R14 all four endpoints end at or above +10.13 ps on the
       ECO's extraction. The step is to judge each swap at its own
       endpoint: kept when that endpoint rises, no other setup endpoint
       falls below the lower of its slack before and the margin, no hold
       endpoint below the lower of its slack before and the hold margin,
       with the list rebuilt after each kept swap.
     - the step's log; sign-off setup at SS
   * - SP-27
     - The step takes any input pin below the margin as a capture flop. At
       an SRAM input it finds no flavour for the macro and tries the SRAM's
       own clock gate in RVT. With a 40 ps margin on a copy of R14's ECO
       database it tried ``g_lane[0].u_lane.front_gate.u_icg_clone_28``
       (one tag SRAM) ten times, each taking the worst hold from +5.04 to
       +0.47 ps, and undid each. At a gate's ENA pin it would put the gate
       itself in SLVT. The same run kept 18 swaps worth 0.01 to 0.53 ps
       each, and its endpoint list stopped at 100 without saying so.
     - low
     - Open. No such endpoint was below the 10 ps margin in R14. The flop
       swap is to be limited to flops and the gate swap to register
       clones, and the log is to state when the list reaches its count.
     - the step's log
   * - SP-28
     - The specification (section 8.4) orders each chain by clock arrival,
       latest first. With the RVT gate the 19 registers of
       ``u_icg_clone_36`` are clocked 14.15 ps later at SS, 8.45 ps at TT
       and 5.23 ps at FF, and two hops into that cluster now step to a
       later clock (``g_lane[1].u_lane.tag_check.compare_tag[2]`` to
       ``u_regs.misses[475]``, ``u_regs.level_base[121]`` to
       ``u_regs.level_base[506]``). Their scan input hold at FF falls from
       25.95 to 20.60 ps and from 25.77 to 20.23 ps. Each SLVT flop costs
       its chain successor 5.3 to 5.7 ps of hold at FF. The step's hold
       rule sees only the worst hold of the design in mode ``func``.
     - low
     - None in timing: the lowest hold among the 19 registers is 14.64 ps
       at FF and 21.79 ps at TT. The chains are not reordered after the
       step.
     - sign-off hold in both modes at SS, TT and FF; scan shift simulation
       (``scripts/scan_shift.sh``)

2. Review of release 1.2
========================

Release 1.2 holds ``LEVEL_RES`` to 1 to 1,024 on write, as an ECO on release
1.1's routed database (interface specification, section 6.3). The patch was
reviewed against the requirements and the interface specification. Its
cases were worked through the patched RTL, a simulation of the reset, bridge
and register units, and static timing of the placed ECO database with
placement parasitics. Rows that hold give the case and why. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - EC-01
     - A write of 0 to ``LEVEL_RES[5]`` is raised at the ``clk`` edge where
       the core leaves reset. ``core_ready`` rises one edge later and the
       configuration side starts the transfer only once it sees it, so the
       write is performed 17 edges later (edge 268 against 251 in a
       simulation of the reset, bridge and register units).
       ``access_write_data`` and ``access_pending`` load at one edge and the
       register takes the clamped field at the next, with ``reset`` already
       low. It stores 1 and reads back 1.
     - none
     - None needed. The clamp lies only in the write data path of the
       register and does not change when a write is taken.
     - test=resets and test=reset_sweep (accesses after core resets);
       test=extremes (clamped values)
   * - EC-02
     - ``cfg_req`` is high with a write of 0x7FF to ``LEVEL_RES[5]`` in the
       first cycle after the configuration reset ends. The hold registers
       load at the ``cfg_clk`` edge where the cross request rises.
       ``request_seen`` rises two ``clk`` edges later (edge 413), the
       register clock gate opens at 414, the held fields and
       ``access_pending`` load at 415 and the register stores 1,024 at 416.
       It reads back 1,024, and the core is not disturbed.
     - none
     - None needed.
     - test=reset_sweep (a ``LEVEL_RES[1]`` write and read after each
       configuration reset of the sweep)
   * - EC-03
     - A write of 1,025 raised while ``rst_n`` is low waits, because
       ``core_ready_seen`` is low, and is performed 16 edges after the core
       leaves reset. It stores 1,024. A write of 3 whose ``rst_n`` falls
       three ``clk`` cycles after ``cfg_req`` is performed after the reset
       and stores 3. Reset has priority over a write in the RTL and in the
       edited gates (the C input of each OA211 and the B input of each
       AO21), so a write in a reset cycle leaves 1.
     - none
     - None needed. This is phase A of the interface specification,
       section 9.3.
     - test=resets, test=reset_sweep
   * - EC-04
     - Can the clamp act on another transfer's address or data? Its inputs
       are the ``clk``-domain registers ``access_write_data``,
       ``access_address``, ``access_write`` and ``access_valid``. They load
       at the edge where ``access_pending`` rises, from hold registers frozen
       since the cross request rose at least two ``clk`` edges before, and
       they are not loaded again until ``cross_ack`` and ``request_seen``
       have fallen. The write is taken at the next edge from these values
       only.
     - none
     - None needed. Request fields changed before ``cfg_ack`` are outside
       the handshake (interface specification, section 8).
     - test=registers, test=reset_sweep; crossings check of the ECO
       configuration's sign-off run
   * - EC-05
     - Can a read return a stale or unclamped value? The register holds
       only a clamped value or its reset value. A read is a later transfer,
       sampled into ``core_read_data`` in its ``access_pending`` cycle and
       held until ``cfg_rdata`` takes it, and only one transfer runs at a
       time. Writes of 1,025, 0 and 0x7FF read back 1,024, 1 and 1,024 in
       simulation.
     - none
     - None needed.
     - test=extremes (write and read back of ten values)
   * - EC-06
     - ``LEVEL_RES`` written while samples are in the lanes. ``hge_scale``
       samples the level's value once per lookup, in the broadcast cycle, and
       the three axes share it. The refill unit reads it again for each miss
       in its CONFIG state, with ``DIRECT`` and ``LEVEL_BASE``. A miss can
       thus combine cells scaled with the old value with the side R + 1 and
       the indexing mode of the new one, and lines filled before the write
       stay valid. Cells up to 1,023 from R = 1,024 followed by R = 1 with
       ``DIRECT`` give direct indices up to 7,168, still within 18 bits. No
       handshake depends on the value, so nothing can hang and every sample
       leaves with eight beats.
     - none
     - None needed. The interface specification, section 8, leaves features
       and miss counts unspecified here. Timing is as in release 1.1, and the
       clamp narrows the values that can meet to 1 to 1,024.
     - none; no bench run writes a level register during traffic, listed as
       a weakness of the bench
   * - EC-07
     - Scale products at the held values. At R = 1, coordinate 0 gives cell
       0 and fraction 0, and 0xFFFF gives 65,535, so cell 0 and fraction
       255. At R = 1,024, 0xFFFF gives 67,107,840, so cell 1,023 and
       fraction 252, and ``position`` is 262,140, inside its 18 bits. Writes
       of 1,025 to 2,047 now store 1,024 and give the same. Every R from 1
       to 1,024 keeps the cell at most R - 1, so the upper corner is at most
       R. In release 1.1 a stored 2,047 gave cell 2,046, cut to 1,022 in the
       10-bit cell.
     - none
     - None needed.
     - test=extremes (corner coordinates at resolutions 1 and 1,024, and
       levels written 0, 1,025, 2,047, 2,048 and 0xFFFF_FFFF)
   * - EC-08
     - Refill arithmetic and the direct rule at the held values. Direct
       indexing needs ``DIRECT`` and ``resolution[10:6]`` equal to 0, which
       on 1 to 1,024 is exactly (R + 1)^3 at most 2^18. A written 0 stores 1,
       so the side is 2, the square 4 and the largest index 7. R = 63 gives
       262,143. A held 1,024 has ``resolution[10:6]`` of 16 and is hashed
       even with ``DIRECT`` set. Hashed indices are 18-bit XORs, in range
       for any cell.
     - none
     - None needed.
     - test=extremes (level 2 with ``DIRECT`` written 0, levels 4, 12 and
       13 written above 1,024)
   * - EC-09
     - Timing of the new cone. In the patched synthesized netlist the
       longest paths to the ``level_res`` D pins pass 10 cells from
       ``access_address`` (7 gates and 3 buffers, as in release 1.1), 9 from
       ``access_write`` and ``access_valid`` and 7 from
       ``access_write_data`` (5 before). The edits drop the buffers, which
       leaves 7, 6, 6 and 5 cells. At 15 to 25 ps a gate that is 105 to
       175 ps besides clock to output and setup, against 862 ps. With
       placement parasitics at SS on the placed ECO database the address
       path arrives 618 ps after its clock pin, 145 ps of it in one OR3x1
       that drives 22 pins, for +156.7 ps (write +231.8, valid +236.8, data
       +404.7). Release 1.1's cone gives +183.1 ps by the same method. Hold
       at FF is +41.0 ps.
     - none
     - None needed. The cone is far from the +10.1 ps worst setup of
       release 1.1.
     - setup at SS and hold at FF of the ECO configuration's sign-off run
   * - EC-10
     - Which constraint times these paths? They start and end on
       ``regs_clk``, which is ``clk`` through ``u_gate_regs``, so each is a
       single-cycle ``clk`` path at 889 ps with 27 ps uncertainty and the 5%
       derate. The bridge's one-period ``set_max_delay`` covers only
       ``cfg_clk`` to ``clk`` and back. No multicycle path exists. The false
       paths are hold between the clocks and from ``rst_n``, ``cfg_rst_n``
       and ``scan_en``, setup from ``scan_en`` and setup into the scan
       inputs, and none reaches a ``level_res`` D pin. A single cycle is the
       real requirement, since ``access_write_data`` loads at the edge
       before the write.
     - none
     - None needed. No exception hides these paths.
     - sdc, exceptions and setup checks of the ECO configuration's sign-off
       run
   * - EC-11
     - The edits connect the new cones' reset inputs (160 OA211 pins and one
       inverter for the 16 bit-0 registers) straight to
       ``u_reset.reset$_DFF_P_/QN``. This is the root of the core's reset
       tree and had four loads. ``cone_patch.py`` treats buffers as
       transparent, so it takes the first unbuffered net with the reset's
       signature, and it drops the patched netlist's buffers too. On the
       placed ECO database at SS with placement parasitics, that net carries
       105.9 fF against a limit of 46.1 fF and slews in 1,206 ps against
       320 ps, and 184 pins exceed the slew limit. The reset path to
       ``u_binner.next[346]`` falls from +18.0 to -445.6 ps and TNS reaches
       -1,777.5 ns. The ``level_res`` cones fail at -156.3 ps.
     - medium
     - Fixed in the functional step. Each input of a new cell whose signal
       the routed database carries through a buffer tree takes the copy in
       that tree whose driver is nearest, before the old gates are swept.
       On the placed ECO database 197 inputs moved, the reset register
       keeps its four loads, and with placement parasitics no pin exceeds
       the slew or capacitance limit and the worst setup slack at SS equals
       release 1.1's by the same method.
     - electrical and setup checks and the cells_added goal of the ECO
       configuration's sign-off run
   * - EC-12
     - Reset value and clamp. The reset value 1 lies inside the range, and
       the reset branch does not pass through the clamp. A core reset and a
       written 0 therefore both leave 1, and after a core reset every
       ``LEVEL_RES`` reads 1.
     - none
     - None needed.
     - test=registers (reset value of every register); test=resets
       (``LEVEL_RES[2]`` read across a core reset)
   * - EC-13
     - Bits [31:11] of the write data. The clamp reads only bits [10:0] and
       a read returns zeros above bit 10. 0xFFFF_F800 (field 0) and 2,048
       store 1, and 0x8000_0401 (field 1,025) stores 1,024.
     - none
     - None needed.
     - test=extremes
   * - EC-14
     - Would the bench catch a wrong boundary? It writes 0, 1, 2, 1,023,
       1,024, 1,025, 2,047, 2,048, 0xFFFF_F800 and 0x8000_0401 to
       ``LEVEL_RES[3]`` and compares each read with a fixed table and with
       its own model. An upper limit of 1,023 fails at 1,024 and 1,025, a
       threshold above 1,025 fails at 1,025, a missing lower limit fails at
       0 and 2,048 and a clamp of the whole word fails at 2,048. A variant
       that tests bit 10 alone passes, and it is equivalent on an 11-bit
       field. The read back covers level 3 only, but the edits share
       the clamp's value gates among all 16 levels.
     - none
     - None needed.
     - test=extremes; mutants check of the ECO configuration's sign-off run
   * - EC-15
     - The 414 new cells and the reused released gates were evaluated
       against the specified next state of all 176 ``level_res`` bits over
       10,360 vectors. These cover every level and field with the boundary
       values, all 2,048 field values on levels 0, 3 and 15, and random
       reset, valid, write and address values. No vector differs. With the
       reference threshold moved to 1,025, 32 vectors differ.
     - none
     - None needed.
     - equiv, rtl and gatesim (test=extremes on the final netlist) checks of
       the ECO configuration's sign-off run
   * - EC-16
     - The reference model holds ``res`` on every assignment to a level,
       including construction, and ``scale`` applies the same hold again
       without effect. Its direct rule, (R + 1)^3 at most 2^18, selects the
       same levels as the RTL on 1 to 1,024. The golden configuration uses
       only values inside the range, so its vectors do not change.
     - none
     - None needed.
     - the reference model's self-test (37 cases)

3. Review of release 1.3
========================

Release 1.3 recovers standard-cell power from release 1.2's routed database
in scripted stages, without a change to the RTL: threshold flavours, then
sizes, then the clock network, then release 1.2's repair rounds and final
stage (run record R16). The stage scripts, their shared procedures and the
make targets were reviewed against the specification (sections 8.2 to 8.4)
and release 1.2's power breakdown by group. Each case was worked through the
scripts and measured by static timing of a copy of release 1.2's final
database with the parasitics that the stages start from, in sessions set up
as the stages' own (functional constraints with the stages' false paths,
slow and fast corners). The logs of development runs of the flavour stage
were read as well. No stage was run to its end, so no figure below is a
result of release 1.3. Rows PW-14 and PW-15 were found later, in the
build of run R17, not by that review. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - PW-01
     - A flop in RVT that launches one path and captures another.
       ``u_binner.release_voxel[1]$_SDFFCE_PP0P_`` launches and captures
       its own counter path, at +44.95 ps at its D pin and +52.89 ps
       through its output at SS. In RVT its clock to output grows from
       74.3 to 101.9 ps and its setup time from 17.2 to 20.9 ps, so both
       fall to +19.46 ps, while hold at its chain successor's scan input
       rises from 18.72 to 26.86 ps at FF. The rule judges both endpoints
       at both corners. The attribution finds the flop on either path,
       since a path's first point is its launching flop's output and its
       endpoint's cell is the capture flop. The flop enters at the 35 ps
       tier, its worst pin slack, and alone it is kept. No flop of release
       1.2 has both slacks under 40 ps.
     - none
     - None needed.
     - the stage's log; sign-off setup at SS and hold at FF
   * - PW-02
     - A driver on a net already near the 320 ps slew limit. Pins at or
       above 310 ps before a stage (58 in release 1.2) are listed and not
       judged again. ``eco_cell_56`` (OR3x1, +147.2 ps, outside the
       protected cones) drives 22 pins at up to 314.4 ps, and in RVT
       drives them at 384.9 ps. ``eco_cell_78``, the driver of
       ``eco_cell_219/B`` (319.2 ps), gives 392.2 ps in RVT. The near-limit
       guard sees none of these pins. A development run of the flavour
       stage ended its 110 ps tier with 22 slew violations kept, the count
       that ``eco_cell_56`` alone gives, because the batch procedure then
       read its violation counts after applying the batch. The next form
       stopped the stage at that tier. The present form names each new
       violating pin from the timer's report and undoes the changed cells
       that drive it, and on a copy of the database it undid
       ``eco_cell_56``. A listed pin can still rise unreported up to the
       limit.
     - low
     - Fixed before R16. Each listed pin is judged against its own slew
       before the stage, and a change that raises it by more than 0.01 ps
       is undone, as is one that takes any other pin to 310 ps or a pin
       over its Liberty limit. The size stage allows no size below x1, so
       there the case arises only through other cells.
     - the stage's log; slew check of sign-off; own power targets (pins
       over 320 ps, pins at or above 310 ps)
   * - PW-03
     - A trunk buffer downsized ahead of gates of different delay.
       ``clkbuf_leaf_111_clk`` (BUFx12f) feeds 12 gates of 26.4 to
       60.3 ps. As BUFx10 it clocks all 12 later by 8.4 ps at SS, raises
       their clock slew from 41 to 48 ps and their own delays by 0.6 to
       0.9 ps, and by 1.7 ps at the RVT clone ``u_gate_regs.u_icg_clone_36``
       (60.33 to 62.04 ps). The rule found the two hold breaks at FF
       (``u_issue.tag_credits[4]`` scan input from 5.08 to 4.70 ps, a lane 1
       tag SRAM input at 4.93 ps) through the clock cells of their paths.
       The trunk steps try all 172 trunk buffers in one batch, and the skew
       check undoes every changed trunk cell while the skew is above its
       value before. All 172 in RVT raised the larger of the two clocks'
       setup skew figures from 156.3 to 189.3 ps with 205 rule breaks, and
       all one size down to 160.1 ps with 48, so each step undoes itself in
       its first round. The candidates also hold ``clkbuf_3_0_0_clk``, which
       clocks the sort bank ``u_binner.g_bank[1]`` directly, and the buffers
       ahead of the lane SRAM clones, whose inputs have the design's worst
       hold (5.04 to 5.55 ps at FF, on the typical-only SRAM model).
     - medium
     - Fixed in part before R16. The trunk is changed one level at a time
       from the port, each level judged by the rule and by the spread of
       the register clock arrivals on ``clk`` at SS, and a break is put
       down to every load of the clock nets of its registers. Trunk
       buffers that clock an SRAM through its gate stay candidates; the
       rule judges the SRAM inputs' hold at both corners. Run R16 tried
       the trunk in RVT only (``PWR_CLOCK_ROUTED`` = 0). Run R17 ran the
       size step too: 13 trunk buffers of levels 0 to 4 and 8 went from
       BUFx24 to BUFx16f and no leaf buffer changed; the spread of the
       register clock arrivals fell from 70.63 to 67.31 ps and sign-off's
       skew is 62.7 ps.
     - the stage's log; sign-off clock skew goal and hold at FF
   * - PW-04
     - The gate delay range of 20 to 60 ps at SS (section 8.2). Release 1.2
       has two gates outside it, the RVT clone ``u_gate_regs.u_icg_clone_36``
       (ICGx4, 60.33 ps) and ``_197611__clone_15`` (ICGx2 with one register,
       19.4 ps). The flavour stage tries the clone in LVT, where it takes
       46.15 ps, but ``u_regs.misses[511]`` then falls from +10.49 to
       -1.51 ps and three other miss counter bits fall below the margin
       (the lowest to +3.84 ps), so the swap is undone. The clock check
       judges only gates that were inside the range, so a trunk change can
       move either gate further out unseen (62.04 ps in row PW-03). The own
       targets then require that no gate lies outside the range, which no
       stage brings about.
     - medium
     - Fixed in run R17. Before its other steps the clock stage tries
       each gate outside the range in the other flavour, then one size up
       or down. ``_197611__clone_15`` in RVT lands inside. For
       ``u_icg_clone_36`` LVT, ICGx5 in RVT and ICGx5 in LVT each break
       the rule at the miss counter. After the repair round the touch-up
       stage tries each gate outside the range again: in the other
       flavour with the faster path flavours on the endpoints it breaks,
       then with the trunk buffer on its clock pin one flavour faster,
       then one size over (routed), and undoes a try where another gate
       leaves the range or the spread of the register clock arrivals
       rises. ``_197614__clone_12`` (60.2 ps after the clock stage's
       routing) takes LVT, and ``u_icg_clone_36`` (60.9 ps) stays RVT
       behind ``clkbuf_leaf_111_clk`` in SLVT at 59.6 ps (run record R17).
     - own power targets (``scripts/power_targets.py``, gate delays);
       clock report (``scripts/clock_report.tcl``)
   * - PW-05
     - The clock stage's skew figure. ``report_clock_skew -clocks clk``
       stops in the installed OpenROAD with ``can't read "clks": no such
       variable``, with and without ``-scenes``, so the stage fails at its
       first figure, before any change. Without ``-clocks`` the report gives
       each clock in turn, ``cfg_clk`` first (156.3 ps), which the stage's
       pattern would take. The ``clk`` figure is 150.8 ps, with 27 ps of
       uncertainty and -18.7 ps of reconvergence credit, between
       ``u_binner.head_data[59]`` (356.6 ps) and the sort bank clock pin
       (214.1 ps). It is not the 64.2 ps skew of release 1.2 that the
       sign-off configuration of release 1.3 bounds at 64.16 ps.
     - high
     - Fixed before R16. The stage measures the spread of the clock
       arrivals of the 16,631 registers on ``clk`` at SS (70.29 ps on the
       start database), and sign-off's skew is bounded by a goal.
     - the stage's log; sign-off clock skew goal
   * - PW-06
     - Removal of the reset delay buffers. From ``rst_n`` the database has
       the port buffer ``input597`` (BUFx2), the inverter ``_197296_``
       (INVx1), ``reset_hold_delay_0_0`` and ``reset_hold_delay_0_1``
       (BUFx2, RVT) and then the D pin of ``u_reset.u_sync.meta``. The
       stage follows single-load nets through every cell that its kind
       table calls a buffer, and that table counts INV cells as buffers, so
       it removes the inverter with the two buffers. The synchronizer then
       takes ``rst_n`` uninverted and holds the core in reset while
       ``rst_n`` is high. The rule cannot see this, since ``rst_n`` has only
       a one-period maximum delay and no hold edge. The two buffers drive a
       static net, so their removal saves leakage only, under 1 nW at TT
       (release 1.2's RVT cells average 0.28 nW).
     - high
     - Fixed in the script. The stage walks back from the synchronizer's
       D pin through BUF cells with one load and stops at the inverter, so
       it finds ``reset_hold_delay_0_1`` and ``reset_hold_delay_0_0`` and
       nothing else. Run R16 left the step out with the clock stage's
       other routed changes (``PWR_CLOCK_ROUTED`` = 0). In run R17 the
       walk found the two buffers and stopped at the inverter; ``equiv``
       of sign-off and the four-state reset simulation (8 of 8) passed.
     - equivalence check, test=resets on the final netlist and the reset
       four-state simulation (``scripts/reset_x.sh``) of release 1.3
   * - PW-07
     - Scan chain hold at FF beside a hop (row SP-28). The worst scan input
       hold in mode ``func`` is +5.08 ps at FF, at ``u_issue.tag_credits[4]``
       from ``u_regs.level_base[275]``, a hop between two gates whose
       registers are clocked at 178.6 and 182.6 ps. The launch flop in RVT
       raises it to +14.73 ps and the capture flop in RVT to +6.39 ps. The
       other 19 registers of the launch gate in RVT make that gate 0.35 ps
       faster and take the hop to +4.63 ps, and the capture gate in RVT
       takes it to -0.20 ps. The stages time all 16,720 scan inputs for
       hold at FF with the clock arrivals that shift uses, and undo each
       such change. The sibling case has no changed cell on its path and is
       found only through the clock siblings of the cone, which undoes every
       changed sibling of both gates.
     - none
     - None needed. Run R15 gives the same worst hold in both modes.
     - the stage's log; sign-off hold in mode ``shift`` at FF (at least
       +4 ps in the sign-off configuration of release 1.3); scan shift
       simulation (``scripts/scan_shift.sh``)
   * - PW-08
     - The idle ratio when full load falls and idle does not. Release 1.2
       draws 42.608 mW at full load, 14.468 mW at quarter load and 5.773 mW
       at idle at TT (13.55% and 33.96%). The clock trunk draws 4.312 mW in
       every load, 74.7% of idle, and the flavour and size stages leave the
       trunk and the gates as they are, so they lower mostly full load. With
       idle unchanged the idle bound holds down to 38.49 mW of full load, a
       cut of 4.12 mW (9.7%), and the quarter bound down to 36.17 mW
       (15.1%). The 3% goal of 41.40 mW gives 13.94% with idle unchanged.
     - none
     - None needed. Idle falls only through the clock steps (row PW-03).
     - own power check (``scripts/power_loads.sh``, idle and quarter
       ratios)
   * - PW-09
     - Mode ``shift`` at 100 MHz, which the stages never time. A session of
       the stages' kind cannot stand in for it. With the shift constraints
       on release 1.2's database, OpenROAD disables the CLK to GCLK arc of
       every gate under ``scan_en`` = 1 (1,446 lines ``CLK GCLK constant
       SE=1`` from ``report_disabled_edges``), so only the 55 ungated
       registers have a clock and 39 of the 16,720 scan inputs are timed
       for hold. Run R15 reports the same worst hold in both modes, at
       ``u_axi_read.r_data[6]``, a register behind a gate, so sign-off does
       time the gated registers. Shift differs from the functional session
       in three ways. ``cfg_rst_n`` has a hold edge to
       ``u_cfg_reset.u_sync.meta``, which the functional constraints make a
       false path. Port budgets count from the mean arrival that sign-off
       measures, not from the fixed pin ``u_binner.head[554]$_DFFE_PP_/CLK``
       of the stages' constraints. The ``scan_en`` tree is constant in both
       modes, so its buffers have no slack, enter the first tier and are
       judged by the slew guard alone (worst scan enable slew 222.6 ps).
     - low
     - None in the stages. The sign-off report of mode ``shift`` is to be
       read for the number of timed scan inputs as well as for the worst
       hold.
     - sign-off hold in mode ``shift`` at FF
   * - PW-10
     - SLVT cells that cannot take RVT. The flavour stage marks every cell
       tried in pass 1 as done, kept or undone, and pass 2 (SLVT to LVT)
       skips done cells. An SLVT cell undone in RVT is therefore never tried
       in LVT, and pass 2 reaches only SLVT cells that have no RVT form with
       the same pins. The 6,421 SLVT cells of release 1.2 leak 70.2 of the
       203.4 uW of standard cells at TT, 10.9 nW each against 1.34 nW for
       LVT and 0.28 nW for RVT, so one SLVT cell in LVT saves as much as
       nine LVT cells in RVT. The goal of at most 0.1018 mW asks for
       101.7 uW less. All 99,143 LVT cells in RVT would save about 104 uW,
       and the protected cones keep 16,760 cells as they are.
     - medium
     - Fixed before R16. Each pass has its own list of tried cells, and a
       cones stage after the size stage tries the logic cells of the
       protected cones under the same rule, in chunks of 400.
     - the stage's log; sign-off leakage goal
   * - PW-11
     - Changes judged before their wires are routed. The size stage judges each
       batch on the start's parasitics, then legalizes, removes the wires of
       the changed cells' nets and of every cell within 0.3 um, and routes them
       again. The clock stage does the same for its changed gates and buffers
       and the reset net. Neither stage times the routed result, and the next
       stage takes whatever slack its own extraction finds as its floor. The
       recovery margin carries 5 ps for this (run record R16), but the 27
       endpoints that start between +10.13 and +14.74 ps have their own slack
       as floor and no allowance, and the size stage has no protected cones. A
       cell within 0.3 um of such a path's cells can be resized, and the
       path's nets are then routed again. No figure of this loss was
       measured.
     - medium
     - Open. The repair rounds after the stages restore release 1.2's
       margins of 10 ps setup and 5 ps hold on their own extraction, and
       the sign-off configuration of release 1.3 bounds setup at SS and
       hold at FF by goals. In run R17 the clock stage's routing moved
       two gates out of the 20 to 60 ps range unseen (60.4 to 60.9 ps
       and 60.2 ps), which the touch-up stage took back. The own checks
       of release 1.3 compare each endpoint of mode func at the end with
       its slack at the start: in R17 none is below the lower of its
       slack before and sign-off's margins, and 53 setup endpoints are
       below the lower of their slack before and the stages' 15 ps.
     - the stages' logs; sign-off setup at SS and hold at FF; endpoint
       comparison of the own checks (``scripts/endpoint_compare.py``)
   * - PW-12
     - The release's own power targets never run. ``own-checks-pwr``
       expands the own checks' recipe inside its one shell line, and that
       recipe ends with ``exit``. The shell leaves there with the own
       checks' status, before the two breakdowns and
       ``scripts/power_targets.py``, so the target passes whenever the own
       checks pass. A makefile of the same form with a passing inner check
       returned 0 without reaching the line after it.
     - high
     - Fixed before R16. The own checks run as a make call of their own,
       and the target fails unless the targets' log holds
       ``power_targets: PASS``.
     - own checks of release 1.3 (``make own-checks-pwr``)
   * - PW-13
     - Synchronizer flops in RVT. The flavour candidates are all flops
       outside the clock network and the protected cones, so eight
       synchronizer flops of ``u_cfg_reset.u_sync``,
       ``u_cfg_bridge.u_sync_to_core`` and ``u_cfg_bridge.u_sync_to_port``
       (+442 to +3,738 ps) go to RVT in the first tier.
       ``u_reset.u_sync`` stays, as it lies in a protected cone. An RVT
       SDFHx1 takes 27.6 ps longer from clock to output at SS, and a higher
       threshold resolves a metastable state more slowly. The kit gives no
       metastability figures, so the effect cannot be measured.
     - low
     - Fixed before R16. Cells whose names hold ``sync`` keep their
       flavours.
     - crossings check of sign-off (structure only)
   * - PW-14
     - Gate size tries inside incremental global routing. The touch-up
       stage's first form in run R17 opened incremental global routing
       before it tried ``u_icg_clone_36`` as ICGx5; both tries were
       undone, but ending the incremental routing took the wires of the
       four nets that they had touched (the gate's clock, enable, scan
       enable and output nets). The final stage wrote the database with
       the four nets unrouted, and the final slack report read +1.57 ps at
       SS at ``u_regs.misses[511]``.
     - high
     - Fixed in run R17. The size tries run outside incremental routing;
       a kept size is undone, made again inside it and routed.
     - final slack report (``8_9_slack.txt``); sign-off routing and lvs
   * - PW-15
     - Clock cells changed back. The clock stage put ``_197614__clone_12``
       in RVT and the touch-up stage put it back in LVT, so it ends as it
       started. The frozen table's generator took every listed clock cell
       that ends unchanged for a stale list and stopped.
     - low
     - Fixed in run R17. The generator follows each cell through the
       stages' change lists in order, lists only cells whose final master
       differs from the start's, and stops where a cell's final master is
       not its last listed one (seen to stop on such a list).
     - sign-off frozen check

4. Review of release 2.0
========================

Release 2.0 is the 1.25 GHz speed grade of releases 1.2 and 1.3, built
afresh at 800 ps from release 1.2's RTL with the speed grade's patch, its
own synthesis step, spare cells and a flavour recovery stage
(specification, section 11). The patch, the synthesis and spare cell
scripts, the functional constraints, the sign-off configuration and the
changed own checks were reviewed against the specification, the interface
specification and run record R18, sections 1 to 3, and each case was
worked through the patched RTL and the speed grade's synthesized netlist.
The RTL changes were also compared with release 1.2's by k-induction
proofs (SBY with z3), an equivalence run in Yosys, exhaustive simulation
of the products and a side-by-side simulation of the two interpolators,
each of which failed on a mutated copy. These comparisons are not among
the project's checks, and no layout of release 2.0 was timed for this
review, so the timing rows rest on R18's trial and on release 1.x's
routed figures. The patch reviewed is the one that run R18's release
build takes (commit ``cd2cdbb``).

Rows SG-20 to SG-32 review the layout steps that run R19 adds to release
2.0 at commit ``0c4b573``: the input port buffers at their pins and the
trade of the ``ftr_ready`` and ``ftr_data[36]`` pins after global
placement (``fast/port_buffers.tcl``), and port register alignment,
useful skew and a bounded setup repair after the tree
(``fast/post_cts.tcl``), with their wiring in the Makefile and
``fast/config.mk``. They were worked through against the specification,
the integration notes, run records R18 and R19 and sign-off's timing
rules. Buffer and gate delays and slews are read from the kit's Liberty
tables at an input slew of 20 ps (30 ps for the gates), and two
properties of OpenSTA were checked on small netlists with the kit's SS
Liberty. No layout with these steps was timed for the review, so the
rows that need routed figures are covered by run R19's sign-off. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SG-01
     - A miss counter is read in the cycle after its low half wraps, and a
       counter write meets an increment. The high half steps at the same
       edge as the wrap, enabled by the flag, and the flag is loaded from
       the written data on a write and from the compare with 0xFFFE on an
       increment. A read returns both registers as they stand, so
       0x0001_FFFF plus one miss reads 0x0002_0000 from the next edge on,
       and no carry is ever pending. A write wins and the increment of its
       cycle is lost, as the interface specification (section 8) states.
       A written 0x1234_FFFF sets the flag, and the next miss gives
       0x1235_0000. Reset clears both halves and the flag. A level
       belongs to one lane, so both lanes never step one counter, and two
       counters stepping in one cycle are independent. The increment edge
       is the one after ``miss_event`` as in release 1.2, so the register
       gate's wake terms (``miss_valid`` a cycle ahead, ``miss_event``,
       the lanes' busy flags) open exactly the edges that they opened
       before. A k-induction proof found the split counters equal to
       release 1.2's 32-bit counters at every output and counter in every
       cycle from reset, with free inputs, and the unit bench passed with
       seeds 1 and 7 (19,296 and 19,325 reads checked).
     - none
     - None needed. The unit bench failed on three mutated flags (not
       loaded on a write, reset to 1, compared with 0xFFFF).
     - tests/miss_counter_tb.sv (make fast-miss-counter), which clocks
       the register file ungated; test=registers (exact counts through
       the gated register clock, level 15 taken across both halves' wrap
       from 0xFFFF_FFF0)
   * - SG-02
     - The AXI request register drives ``axi_araddr`` with 800 - 490 - 27
       = 283 ps inside the block. Run record R18 (section 2.4) quotes 310,
       400 and 445 ps, which leave out the setup uncertainty that the
       specification (sections 9.2 and 11.1) subtracts. At the trial's
       tree the path keeps +39.1 ps. In R14's routed database the same
       path used 316 ps of its 372 ps (+55.7 ps at 889 ps), so a layout
       like release 1.1's misses by 33 ps. The multiplexer that now feeds
       the register's data pin does not touch the path from its output to
       the port.
     - medium
     - Run record R18 now gives the specification's 418, 373 and 283 ps.
       Placing the request register (``axi_araddr``, ``axi_arid``,
       ``axi_arvalid``) at the north pins before the tree, with its clock
       within 30 ps of the mean arrival, is left to the next layout run.
     - sign-off slack and port budgets (func, SS); not covered before
       routing
   * - SG-03
     - ``axi_rvalid`` still ends at a clock gate's enable. The R input
       register (``r_data``, ``beat_id``, ``beat_error``, 70 flops) loads
       on ``axi_rvalid & axi_rready`` through a fine gate clocked from
       ``clk``, the one gate enable that a port reaches in the speed
       grade's synthesized netlist. Its clusters of more than 20
       registers get ICGx8DC clones, whose enable setup is 101 ps, and a
       clone is clocked 20 to 100 ps ahead of its registers, so the port
       path keeps 80 to 160 ps of its 283 ps for the input buffer, the
       AND and the wire to three clones. R18's trial did not list it
       among the failing inputs but gives no figure. The specification
       (section 8.2) calls this register ungated.
     - low
     - Add the R input register to the synthesis script's list of port
       registers, so that its enable becomes a multiplexer as for the
       other three port handshakes.
     - sign-off slack and port budgets (func, SS)
   * - SG-04
     - ``axi_arready`` now drives multiplexer selects in place of gate
       enables. In the synthesized netlist no gate enable remains in the
       cone of ``smp_valid``, ``ftr_ready`` or ``axi_arready``, which end
       at 149, 169 and 75 flop data pins. ``axi_arready`` reaches the
       request register and skid through ``output_free`` and the
       arbitration's ``request_wake`` term, a data pin of the ungated
       ``request_clock_on`` register. Setup needs two buffer levels, a
       multiplexer and a flop's setup inside 283 ps. Hold at FF is now
       judged at the registers' own clock, 20 to 100 ps later than the
       gate's, with a minimum input delay of 0 from the mean arrival, so
       hold repair may put delay cells on these inputs, which take from
       the 283 ps.
     - low
     - None needed in the RTL. Any hold buffers on the three handshake
       inputs should be read against their setup in the routed figures.
     - sign-off slack (setup at SS, hold at FF) and port budgets
   * - SG-05
     - A tag SRAM write at 800 ps. An SRAM input path has 773 - 55 = 718 ps
       (specification, section 9.3). The tag SRAM's address and write data
       come from ``tag_check.checked_line`` through the write buffer's
       line compare, its priority pick and the 10:1 tag select, 17 to 19
       cells that the patch does not change. They read -8.2 and -7.2 ps
       at the trial's tree, and release 1.1's routed paths less 89 ps give
       -56.4 and -74.5 ps. Taking the SRAM clock from the trunk moves setup
       away from these inputs, and the flow's lead step only moves SRAM
       clocks up. The read data keep +144.9 ps, and the specification
       (section 11.4) leaves these inputs to the next run.
     - high
     - Not settled by the patch. Register the buffer's pick (the oldest
       writable entry's address and tag) a cycle ahead, so that the SRAM
       inputs start at flops through the lookup/write multiplexer, or clock
       the tag SRAM later through a delay below its gate clone, taken from
       the read path's spare, with input hold then repaired at FF.
     - sign-off slack (func, SS); make fast-own-checks (slack)
   * - SG-06
     - An SRAM read at 800 ps with the SRAM's clock taken from the trunk.
       Each buffer moved up (about 40 ps at SS) adds to the read path and
       to input hold and takes from input setup. Read data keep +426.4 and
       +512.9 ps (sort banks), +390.5 ps (line) and +144.9 ps (tag) at the
       trial's tree. At FF an SRAM's clock to output, with its 10% early
       derate, far exceeds a 40 ps lead and a register's hold, so read
       data hold at every capturing register. The lead step stops where
       input setup would fall under 60 ps, so the sort banks (+110.6 ps at
       their address) take one buffer where R11 took one and two. A bank
       then left below the 10 ps hold target gets delay cells from hold
       repair, which its remaining setup pays for. The line and tag SRAMs
       stay at their clones and hold by delay cells, as in release 1.x.
     - none
     - None needed.
     - sign-off slack (setup at SS, hold at FF); the flow's SRAM lead
       lines after the tree
   * - SG-07
     - Hold at FF in shift mode with more SLVT cells beside a chain hop.
       An SLVT launching flop shortens its hop, and an RVT gate clocks its
       cluster later. After the tree the flow times the hops for hold
       beside the functional paths (the case analysis on ``scan_en`` is
       lifted), and the routed ECO, the flavour swap and the recovery
       stage load the routed constraints, in which a scan input is a timed
       data pin for hold. Each swap is therefore judged on its hops at FF
       and undone below the lower of its slack before and the margin. The
       shift mode has the same tree and 8 ps of hold uncertainty, with
       every gate passing the clock through its test enable, so a hop's
       hold in shift equals its functional figure.
     - none
     - None needed.
     - sign-off slack (shift, FF); make fast-own-checks (scan shift, which
       is functional only)
   * - SG-08
     - A gate clone's 20 to 60 ps against 800 ps. An enable path into an
       ICGx8DC clone with 60 ps of lead has 773 - 60 - 101 = 612 ps, and
       into an ICGx4 clone 656 ps, against about 750 ps to a register.
       The speed grade's flow has no step that brings clones into 20 to
       60 ps. Release 1.3's clock stage and touch-up are not among its
       stages, the recovery stage leaves gates alone, the flavour swap
       puts gates in RVT (60.3 ps in R14), and the trial's tree clocked
       the ``axi_arready`` gate 97.8 ps ahead of its registers. The own
       checks judge every clone to 20 to 60 ps, so that target is likely
       to be missed.
     - medium
     - Fixed in run R18 (commit ``c577d49``). Release 1.3's touch-up
       stage, which tries a gate outside the range in the other flavour,
       with its trunk buffer one flavour faster or one size over, now runs
       last in release 2.0's chain. In R18 it found no gate to move, and
       the own check read 20.7 to 59.0 ps over 1,296 gates.
     - make fast-own-checks (targets, gate clone delays); make
       clock-report (gate lead); sign-off slack
   * - SG-09
     - Static IR drop at the higher current. Release 1.3 read 1.63% at
       40.936 mW of standard-cell power and 4.8 mW of macros. At the speed
       grade's bound of 47.3 mW the drop scales to 1.63% x 52.1 / 45.7 =
       1.86%, or 1.88% if only the standard cells' current counts. Release
       1.2 to 1.3 lowered power by 4.1% and the drop by 1.2%, so the
       scaling is an upper bound. The 2% limit is reached at about 50 mW.
     - low
     - None needed while the power goal of the sign-off configuration
       (47.3 mW) holds.
     - sign-off ir; sign-off goal standard_cell_power_mw
   * - SG-10
     - A spare flop in the recovery stage. The spare flops are not
       ``dont_touch``, so the stage takes them as LVT candidates. Every pin
       of a spare flop is constant, so its worst slack is taken as 1e30,
       and the stage puts it in RVT in its first tier and keeps it, since
       no endpoint changes. The spare check counts masters by name against
       the plan, so its 80 flops come out as ``SDFHx1_ASAP7_75t_R``
       against 80 planned ``SDFHx1_ASAP7_75t_L``, and the own checks fail
       at the end of a full build. This follows from the scripts, since no
       recovery stage of release 2.0 has run yet. The silicon is not
       affected.
     - medium
     - Fixed before the release build. The spare check compares cells
       without their flavour and lists the flavours found; it passed on a
       copy with one spare flop in RVT and failed on copies with a spare
       deleted, an output connected or ``dont_touch`` cleared.
     - make fast-own-checks (spare cells), which will report it
   * - SG-11
     - A spare flop beside the tree builder and the scan stitcher. Its
       clock, data, scan enable and scan input are on its cluster's
       tie-low cell. The chains are stitched before the spare step, and
       the restitch walks each chain from its ``scan_in`` port through
       QN to SI, so it never reaches a tied scan input. The gate step
       reconnects only a gate's own clock loads and the tree is built on
       ``clk`` and ``cfg_clk`` alone, so a tied clock pin is no sink. The
       placed check drops only the tied spare clock lines and their count,
       and the scan trace and floorplan check count tied spare flops
       apart. The scan shift simulation follows the stitched chains.
       Equivalence compares the synthesized netlist with the final one, in
       which the spares drive nothing.
     - none
     - None needed.
     - make fast-own-checks (spare cells, scan shift); the placed check of
       CI; sign-off equiv and lvs
   * - SG-12
     - The ``cfg_clk`` crossing at five ``clk`` periods per ``cfg_clk`` period.
       The held address, data and direction launch at the ``cfg_clk`` edge that
       raises the cross request, and the core takes them at the second ``clk``
       edge after the synchronizer's first stage has caught the request, at
       least 1,600 ps later, against a bound of 800 ps and a capture skew of at
       most 120 ps. The read data and ``cross_ack`` launch at one ``clk`` edge,
       and ``cfg_rdata`` loads at least two ``cfg_clk`` edges (8 ns) later. The
       four-phase handshake does not depend on the ratio. The minimum ``rst_n``
       of 32 cycles holds, though the bridge row of the specification's section
       2.3 becomes 16 cycles (12.8 ns at 800 ps) and leaves the AXI port 9
       cycles of margin instead of 10.
     - none
     - None needed in the design. Specification section 11.1 now gives
       the derivation at 800 ps.
     - sign-off crossings; test=resets and test=reset_sweep at 0.8 ns
   * - SG-13
     - The lookup queue's head register and stored flag. The cases are one
       stored entry with a push in its pop cycle (the new head is the
       incoming lookup), a full queue with a pop, the pass-through when
       empty, reset, and the valid clear after an errored fill, which now
       compares ``head_entry``. A k-induction proof found the queue equal
       to release 1.2's at every output under the credit rule, and failed
       on a copy without the bypass and on one that clears the flag at
       every pop.
     - none
     - None needed.
     - test=misses and test=errors (queue filled behind misses); sign-off
       mutants seldom land here, and no formal check of the project
       covers it
   * - SG-14
     - The binner's bank select as the last multiplexer. Each bank's head
       and next entries are selected first, and the registers take the
       bank's entry. Yosys proved all 6,677 equivalence points against
       release 1.2's binner with one SRAM model in both, and reported 8
       unproven on a copy that selects the other bank.
     - none
     - None needed.
     - every bench run (release order against the model)
   * - SG-15
     - The refill address split and carry-save products. A base of
       0xFFFF_FFF0 wraps through ``base_high_next``, which wraps to 0 as
       the 32-bit sum did. ``base_high_next`` loads in the factor state
       from a base loaded in the configuration state, and the base changes
       only after the fill's last request leaves. The Booth digits and the
       x cell plus one load in the configuration state from a cell loaded
       at the grant edge. The terms are now formed in the sum state from
       registered sum and carry rows. For every 10-bit cell and every
       factor that can occur (1 to 64, their squares, both primes) and 2
       million random vertex triples, the terms and the index equal
       release 1.2's.
     - none
     - None needed.
     - test=extremes (wrapping and odd bases); test=misses (addresses and
       features)
   * - SG-16
     - Pre-encoded Booth digits and carry-save products in the scale and
       interpolator stages. The digits load with the same enables as the
       operands that they replace. The scale position equals release 1.2's for
       every coordinate and every 11-bit resolution (134,217,728 cases). The
       Booth product is exact for every pair at the interpolator's widths and
       for every 11-bit multiplier with a stepped 18-bit multiplicand
       (203,952,128 cases). The interpolators ran side by side for 40 million
       cycles, 36 million results with corner-heavy and tie-heavy inputs,
       without a mismatch, and copies with a wrong carry bit and a wrong tie
       parity gave 575,920 and 36,865 mismatches in a million cycles.
     - none
     - None needed.
     - every bench run (bit-exact features, rounding ties both ways);
       sign-off mutants seldom land in the Booth functions
   * - SG-17
     - The line register's difference. The register holds corner 2p and
       the 9-bit difference of corner 2p + 1 from it, which is exact for
       two INT8 values, and the x product modulo 2^16 equals release
       1.2's. Base, difference, digits and fraction load at the same
       ``fetch_valid`` edge from the same choice of memory data, fill data
       or a zero line, so a disabled level still gives 0. The side-by-side
       run of SG-16 formed its inputs as the line read does.
     - none
     - None needed.
     - every bench run; test=extremes (disabled levels)
   * - SG-18
     - Power of the ungated port registers. The binner's head and spare
       sample registers (128 flops) now clock in every cycle. The speed
       grade's netlist has 169 flops on ``clk`` outside every gate, against
       41 in release 1.x's. At about 0.8 µW per flop this adds about 0.1 mW at
       idle, 0.3 points on an idle ratio near 13.6%. The output and
       request registers clock whenever their unit gates are open. The
       gated share is 98.9% (17,155 of 17,338 flops) before the spares.
     - low
     - None needed.
     - make fast-own-checks (power, shares)
   * - SG-19
     - The documents lag the patch. The specification (section 11.2) and
       run record R18 (section 3.1) describe Booth digits but not the
       carry-save product registers, the lookup queue's stored flag or
       the single 11-bit scale product that the patch now holds. R18
       (section 3.3) counts 434 gates where the synthesized netlist has
       436 integrated clock gates against release 1.x's 440.
     - low
     - Fixed. Specification section 11.2 and run record R18, section
       3.1, describe the carry-save products, the stored flag and the
       scale product, and R18 section 3.3 gives the netlist's 436 gates.
     - not covered
   * - SG-20
     - Hold at FF into a register that the useful skew step clocks later.
       A capture register below -25 ps that is not a port register is put
       behind a BUFx2 (up to 4 registers of one clock net) or a BUFx4f
       (more than 4). At FF a BUFx2 takes 16 to 19 ps at 3 to 5 fF and a
       BUFx4f 19 to 28 ps at 12 to 26 fF. Every hold path into the
       register loses that delay, and the step reads no hold slack. The
       hold repair before global routing adds delay at a pin only where
       the pin's setup slack allows it, and these D pins are the ones that
       missed setup by more than 25 ps before the move. A D pin that also
       has a short path from another register, with less hold at FF before
       the move than the buffer's delay and the margin, is therefore left
       below the 5 ps margin, and no later repair can add delay there
       without giving back the setup that the move gained. A register that
       the tree clocked early keeps its hold, since the buffer takes back
       only part of its lead (``refill.index_value`` was captured 86 ps
       early in R18). The alignment delays only registers that lead the
       mean, so hold into them falls back to that of a register at the
       mean, apart from the lag of row SG-23. In mode ``shift`` the hops
       are ordered again before global routing, latest clock first in
       10 ps steps, so the hop into a moved register starts at a register
       clocked at most 10 ps earlier. A scan input is timed for hold alone
       in the flow, so delay cells on a hop cost no setup, and the hop
       into a chain's last flop, which keeps its place and may now be
       clocked later by the alignment, is met the same way. Run record R19
       (section 3.4) gives only the worst hold, at an SRAM input before
       repair, and no count of hold endpoints at the moved registers.
     - medium
     - Changed at ``94dc8a0``. A candidate whose D pin keeps less than
       35 ps of hold at the worse corner is left out, and the step's
       summary line counts them.
     - run R19's sign-off (hold at FF in modes ``func`` and ``shift``);
       the hold repair's report before global routing
   * - SG-21
     - The useful skew step's launch margin. A moved register's launches
       must keep 45 ps of setup, which assumes a buffer of about 20 ps
       (run record R19, section 3.3). The kit's SS tables give 28 to 33 ps
       for a BUFx2 at 3 to 5 fF and 35 to 53 ps for a BUFx4f at 12 to
       26 fF, and a BUFx4f takes any number of registers above 4. The 32
       registers of one gate clone are about 26 fF with their wire, so
       their launches can end 8 ps below 0 before the bounded repair. The
       launch slack is also read as the first path that
       ``find_timing_paths -group_path_count 1`` returns, which is the
       worst path of the first path group, not of every group (one for
       each clock).
     - low
     - Change proposed, not made. In ``fast/post_cts.tcl``, read each
       moved register's worst launch slack over every returned path once
       its buffer is in, and take the buffer out again where that slack
       has fallen below 0, as the SRAM lead step in ``flow/post_cts.tcl``
       undoes a move.
     - run R19's sign-off (setup at SS); the step's summary line
   * - SG-22
     - Port budgets when the steps move the mean. The flow and sign-off
       both take the mean over every register clock pin of ``clk``, with
       clock gates and SRAMs left out (OpenSTA's ``all_registers`` returns
       no ICG, checked on a small netlist). The alignment delays at most
       the 500 port registers, each by at most its lead (72.4 ps at R18's
       tree) and the lag of row SG-23 (33 ps), which moves the mean of
       about 17,250 registers by at most 500 x 105 / 17,250 = 3.0 ps.
       R19's trial read TNS -4,833 ps at R18's tree, so at most 193
       endpoints lay below -25 ps, and one buffer of at most 53 ps on each
       moves the mean by at most 0.6 ps more. The late step moves a few
       drivers earlier, which pulls the mean back. The rounds compute the
       mean again each time, and the step's late arrival at SS differs
       from sign-off's middle of early and late at each corner by the 5%
       derate on a lead, under 4 ps, so the 20 ps limit stands well inside
       sign-off's 40 ps. The flow's own budgets are another matter. Its
       constraints are read once, at the start of ``flow/post_cts.tcl``,
       and their reference pin is the register nearest the mean at that
       moment. The tree's written constraints carry that pin by name
       through global routing, the ECO and the recovery stages. Where the
       reference is one of the useful skew's captures (up to 193 of 17,250
       registers), every port budget of the flow counts from a clock 28 to
       53 ps late, so the flow's repairs see the output paths of row SG-02
       that much better than sign-off, which picks its reference on the
       final layout.
     - low
     - Changed at ``94dc8a0``. The constraints are read again after the
       alignment and the useful skew, before the bounded repair, so that
       the reference register is one of the moved tree's. On R18's tree
       the port paths read 25 ps worse against the new reference than
       against the old one.
     - run R19's sign-off (port budgets, clocks)
   * - SG-23
     - Rows SG-02 to SG-04 against the alignment. A round puts every port
       register that leads the mean by more than 20 ps behind one buffer
       of 28 to 53 ps at SS (row SG-21), so a register that led by just
       over 20 ps ends 8 to 33 ps after the mean, and no later step takes
       a lag back. On an output register the lag comes off the port path,
       so the AXI request register of row SG-02 (``axi_araddr``, +39.1 ps
       at the trial's tree with whatever lead it had there) can lose that
       lead and up to 33 ps more. Run record R19 (section 4.1) lists the
       input paths only. For row SG-03, the R input register's clones are
       no longer taken as port registers, but where most of a clone's
       registers lag, the late step clocks the clone from its leaf
       buffer's input, 21 to 30 ps earlier at SS (BUFx12f at 3 to 25 fF).
       That comes off the ``axi_rvalid`` path to the clone's enable, which
       had 80 to 160 ps for its buffer, AND and wire. For row SG-04, the
       handshake inputs' capture registers led the mean by up to 73 ps at
       sign-off (``ftr_ready``), which gave hold at FF room that the
       alignment now takes away, while the buffer at the pin and the pin
       trade shorten the input path. Hold repair may then put delay cells
       on these inputs, which take from their 418, 373 and 283 ps.
     - medium
     - Change proposed, not made. In ``fast/post_cts.tcl``, take a buffer
       out again where its register then lags the mean by more than the
       limit, and raise an R input register clone only where its enable
       keeps its setup after the move. The output paths and any delay
       cells on ``smp_valid``, ``ftr_ready`` and ``axi_arready`` are to be
       read in run R19's figures.
     - run R19's sign-off (setup at SS, hold at FF, port budgets, clocks)
   * - SG-24
     - The late step moves a whole clock driver. A gate clone or leaf
       buffer whose lagging port registers are at least half of its sinks
       is clocked from the input of the buffer above it, and every sink
       moves with it, port register or not, by that buffer's delay (21 to
       30 ps at SS for a BUFx12f leaf, about 40 ps for a trunk level). The
       count is of pins, so a leaf buffer with six lagging ungated port
       registers and six gate clones would move up to 192 gated registers
       as well. No slack is read before or after the move, whereas the
       SRAM lead step of ``flow/post_cts.tcl`` undoes a move that takes
       setup below its margin, and the rounds that follow move port
       registers only. A raised gate also leads its enable's launching
       flops by that much more, against the 110 ps of the specification
       (section 8.2). Where the driver was the only sink of the buffer
       above it, that buffer stays in the tree without a load and switches
       whenever the clock runs.
     - medium
     - Changed in part at ``94dc8a0``. A driver is raised only where all
       its registers are lagging port registers. Setup before and after a
       move is not compared, and a buffer that a move leaves without load
       is not removed.
     - run R19's sign-off (setup at SS); make clock-report (gate lead)
   * - SG-25
     - Clock-pin slew at TT and the new buffers' loads. Sign-off holds
       every clock pin to 60 ps at TT, which release 1.x's tree met at
       48.7 ps (R14). A new buffer takes the early or skewed registers of
       one clock net, up to the 32 registers of a gate clone, as a BUFx2
       up to 4 and a BUFx4f above, where the specification (section 8.2)
       makes a clone with more than 20 registers an ICGx8DC. 32 SDFHx1
       clock pins are 15.7 fF, and the wire over a cluster of 32 um of
       width plus height adds about 10 fF. At 26 fF the kit's TT tables
       give a BUFx4f 52 ps of output slew in LVT and 61 ps in RVT (row
       SG-26), before the wire's resistance. The flow loads SS and FF
       only, no step after the tree repairs a clock net, and neither step
       reads a slew. A BUFx2 with 4 registers (about 5 fF) stays near
       22 ps, and the late step adds one gate clock pin (2.3 or 6.2 fF) to
       a net driven by a BUFx24 or BUFx12f.
     - medium
     - Changed at ``94dc8a0``. A buffer takes at most 12 clock pins,
       BUFx2 up to 4 and BUFx4f above, the loads split by location. No
       step checks the slew itself; sign-off's clock check does.
     - run R19's sign-off (clocks, clock-pin slew at TT)
   * - SG-26
     - The flavour recovery stage and the new clock buffers.
       ``clock_network`` takes as trunk the buffers reached from a clock
       port before a gate, register or SRAM, so a new buffer on a leaf net
       (ungated port registers) keeps its flavour, but one below a gate
       clone is an ordinary buffer to the stage. OpenSTA gives a clock
       buffer's pins the worst slack of the paths that its registers
       launch and capture (checked on a small netlist), so the stage tiers
       these buffers by their registers' slack and tries them in RVT, 28%
       slower at SS (BUFx2 at 3 fF, 27.9 to 35.6 ps) with 16 to 17% more
       slew at TT. Its rule judges setup and hold at SS and FF and slews
       near 320 ps, and a break is traced to the buffer through the
       capture register's clock pin, but it does not judge the 60 ps
       clock-pin slew at TT (row SG-25) or the port registers' spread. A
       stack of two or three alignment buffers in RVT moves a port
       register 15 to 23 ps later than the step left it. The rules that
       judge clock cells on both, in release 1.3's clock stage and the
       touch-up's gate step, do not reach these buffers, and the
       touch-up's rounds take cells on data paths only.
     - medium
     - Changed at ``94dc8a0`` without touching the shared stages. The new
       buffers are ``dont_touch``, which the flavour, size and cone stages
       already skip, so they keep LVT and their size.
     - run R19's sign-off (clocks); the recovery stage's list of changes
   * - SG-27
     - The gate clone range and its check. ``gate_delay`` measures a gate
       from its clock pin to the latest load of its output net, and the
       own check's gate clone delays, the flavour and touch-up stages and
       the slack report take that as the gate's lead over its registers.
       Where the alignment or useful skew put a buffer on a gate's net,
       that load is the buffer's input, and the registers behind it are
       clocked the gate's delay plus the buffer's, 48 to 113 ps at SS for
       a gate at 20 to 60 ps, which no figure shows. The specification
       (section 8.2) and the integration notes (section 5.2) derive and
       state the range for a gate that drives its registers without
       buffers, which no longer holds. Where every register of an ICGx8DC
       clone goes behind one BUFx4f, the clone drives about 2 fF and takes
       18 to 19 ps at SS, so the check reads it below 20 ps. The
       touch-up's gate step then tries it in RVT (24 to 26 ps), which
       clocks all its registers later under the timing rule and the spread
       of all register arrivals, but not the port registers' spread. An
       ICGx8DC has no other size in that step.
     - medium
     - Change proposed, not made. The alignment and the useful skew should
       never move every register of a clone behind one buffer, the slack
       report (``eco/power_slack.tcl``) should give each gate's latest
       register arrival through buffers beside its own delay, and the
       specification (sections 8.2 and 11.4) should say that release 2.0
       puts buffers below some gates and what the 20 to 60 ps then bound.
     - make fast-own-checks (gate clone delays); run R19's sign-off
   * - SG-28
     - Equivalence, LVS and the scan checks with the new buffers and the
       pin trade. Every new buffer sits on a clock net, and the late step
       moves a clock pin from a buffer's output to its input, so the final
       netlist's function is unchanged and its clock network is still a
       tree of buffers and gates, as equivalence already takes it in
       release 1.x. The pin trade changes positions, not names or
       directions. LVS extracts the buffers as any other cell. The chain
       trace follows QN to SI and ignores clocks, and the chain ends keep
       their places. The scan shift simulation gives each flop output
       50 ps (``scripts/sim_models.py``), so a register behind another
       zero-delay buffer still takes its neighbour's old value.
     - none
     - None needed.
     - run R19's sign-off (equivalence, LVS); make fast-own-checks (scan
       shift); the placed check of CI (pin sides)
   * - SG-29
     - The pin trade against release 1.x's interface. In releases 1.0 to
       1.3 the east pins stand in name order (integration notes, section
       2.2), with ``ftr_ready`` second from the north end. Release 2.0
       puts ``ftr_ready`` at y 60.59 um and ``ftr_data[36]`` at 135.85 um
       (run record R19, section 3.1), so its LEF differs from release
       1.3's at two pins. The integration notes (section 10.3) still say
       that the pins are release 1.x's and that a chip holding release 1.3
       takes release 2.0 in the same place. A chip routed to release 1.3's
       abstract would join the MLP engine's ready to ``ftr_data[36]`` and
       feature bit 36 to ``ftr_ready``, which only the chip's own LVS
       would show. Both pins stay on the east edge, so the statement of
       work's edges and the floorplan check's sides hold. The
       specification (section 11.4) gives release 2.0's pin edges as those
       of section 7 without the trade. No check compares the pin positions
       with release 1.x's, and the trade is made by name, so a later
       change of the east pins keeps trading with ``ftr_data[36]``
       wherever it lies. The script reports the distance from the loads'
       centre but does not judge it.
     - high
     - Changed in the documents. The integration notes (section 10.3) and
       the specification (section 11.4) give the two pins' positions and
       say that the chip routes those two nets to them. The script does
       not check the distance to the loads' centre; it writes it to its
       report (62.2 um on R18's placement, across the FIFOs).
     - make fast-views (LEF); not covered by a check
   * - SG-30
     - Bad inputs to the two steps. ``fast/port_buffers.tcl`` stops on a
       missing traded port or partner, an input without a single buffer
       and a pattern that matches nothing. An input that the pattern
       misses after a rename stays where it is, and any input without a
       load is reported and passed, where only ``axi_rlast`` and
       ``axi_rresp[0]`` are expected unread. ``fast/post_cts.tcl`` stops
       on fewer than 300 port registers and on a register without a clock
       pin in the rounds. It ends its five rounds with a lead or a lag
       over the limit without failing, and a missing buffer master shows
       only as a Tcl error on ``NULL``. Chain 16 is kept out by comparing
       full names with ``scan_in[16]`` and ``scan_out[16]``, so a name
       that did not match would take that chain's end registers, clocked
       by ``cfg_clk``, as port registers against the core clock's mean,
       and ``get_ports`` only warns on a name that matches nothing.
     - low
     - Changed in part at ``94dc8a0``. ``fast/post_cts.tcl`` stops where a
       buffer master is missing, where a buffer is not found after its
       insertion, and where the rounds end with a port register more than
       25 ps ahead of the mean. ``fast/port_buffers.tcl`` still skips a
       renamed input silently.
     - not covered
   * - SG-31
     - Tcl scope and names in the two steps. ``fast/post_cts.tcl`` is
       sourced by the flow's hook inside a procedure, in the same frame as
       ``flow/post_cts.tcl``, so its top-level code shares ``block`` with
       that script, and its own procedures take everything they use as
       arguments. ``fast/port_buffers.tcl`` runs as a script of its own,
       where its ``global`` names are real. Registers are keyed by OpenSTA
       names and turned into database pins by ``sta::sta_to_db_pin``,
       never through a name, so the escaped brackets of database names
       (``g_lane\[0\]``) never pass between the two. ``insert_buffer``
       appends a number to the net name that it is given, the buffer names
       hold the round and a count, and no later step looks either up by
       name.
     - none
     - None needed.
     - not covered
   * - SG-32
     - The documents lag the steps. Run record R19 (section 3.2) does not
       describe the late step of commit ``0c4b573`` or say at which commit
       its figures were taken, and gives no lag. The specification
       (section 11.4) says that the tree is built as in section 8.2, with
       no word of the port buffers, the pin trade, the alignment or the
       useful skew, and section 9.2 keeps 30 ps for the port registers'
       spread, where the flow aims at 20 ps and sign-off allows 40 ps at
       800 ps. The comments on the port step in the Makefile and on the
       tree in ``fast/config.mk`` name the buffers and the alignment only.
     - low
     - Changed. Run record R19 (section 3) and specification section 11.4
       describe the three steps as they stand at ``94dc8a0``. Section 9.2
       is not changed.
     - not covered

Rows SG-33 to SG-38 review the changes that run R20 adds after R19's
record: the input capture step and the new order of the steps after the
tree (``fast/post_cts.tcl`` at ``d09c622``), release 2.0's routed ECO
(``fast/eco.tcl`` at ``e58a6a1``) and their wiring in the Makefile. They
were worked through against run record R19, the specification (section
11.4) and sign-off's port budgets. The release 1.x stage hashes were
printed before and after the changes, and the ECO's repair part was run
on R19's databases after its repair round, as a stand-in for a second
round. Hold repair, routing and the access-point retry of the new ECO
were not run for the review. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SG-33
     - The ECO reads the constraints again on the routed parasitics, so
       it repairs port paths against the reference register that sign-off
       chooses, but the flavour, recovery and touch-up stages load the
       constraints written at global routing. On R19's database the two
       references are registers on different leaves and gate clones
       (``lookup_queue.entries[644]`` and ``interp.result_data[28]``), so
       a later stage can keep a port path that it reads with margin and
       that sign-off fails. The 8 ps of hold of the recovery and touch-up
       rest on R19's shift of 5 ps only.
     - medium
     - Changed at ``76d37fa``. The ECO's report step writes its
       constraints, and the Makefile puts them in place of those of
       global routing for release 2.0's later stages.
     - run R20's stage logs
   * - SG-34
     - The slew split kept clock nets out through the pins' ``is_clock``
       flag, which a clock buffer's input does not carry, and it did not
       look for ``dont_touch`` cells. A leaf net whose registers had all
       moved behind delay buffers, with eight or more loads over 300 ps,
       would have been split inside the tree or stopped on a
       ``dont_touch`` buffer. No such net exists on R19's database.
     - low
     - Changed at ``76d37fa``. A net with a load on a clock, or with a
       ``dont_touch`` load or driver, is left as it is.
     - not covered
   * - SG-35
     - The input capture step reads hold at the data pin only. A register
       whose scan input comes from a near neighbour loses the buffer's
       delay on that hop, which the hold repair of global routing then
       buffers. The useful skew step reads hold the same way.
     - low
     - Not changed. Hold repair follows at global routing and in the
       ECO, and sign-off judges shift hold at FF.
     - sign-off (hold, shift)
   * - SG-36
     - The launch slack of a register to be moved is the first path that
       ``find_timing_paths`` returns from its clock pin, which is ordered
       by path group, not by slack. For a register that also launches a
       bridge crossing (group ``path delay``), the first path need not be
       its worst launch. The useful skew step reads it the same way.
     - low
     - Not changed in run R20, whose tree was built at ``e58a6a1``. The
       later launch paths are timed by the repair after the steps and at
       sign-off.
     - sign-off (slack)
   * - SG-37
     - R18's second ECO round stopped on RSZ-0074 in every attempt,
       since a repair command built a tree from incremental global routes
       that missed a pin. The new ECO's setup repair builds no tree, but
       ``repair_design`` still can, and the Makefile's comment still
       described the old fallback.
     - low
     - Changed at ``76d37fa``. A repair command that stops on RSZ-0074 is
       written down, and the round's next attempt leaves it out. The
       comment is corrected.
     - not covered
   * - SG-38
     - Hold repair in the ECO inserts buffers on new nets that count no
       wire in the repair session, as setup repair did before the change.
     - low
     - None needed. A hold buffer's wire adds delay to a hold path, and
       the report step's extraction judges the round.
     - run R20's stage logs

5. Review of release 2.1
========================

Rows MC-01 to MC-11 review release 2.1, the metal-only change that adds
``STATUS.AXI_STRAY`` on release 2.0's spare cells. The RTL patch
(``meco/axi_stray_rtl.patch``), the bench patch
(``meco/axi_stray_bench.patch``), the mapping and routing stage
(``meco/spare_eco.tcl``), the own checks of the change, the Makefile's
release 2.1 stages and the sign-off configuration at commit ``5b3b48a``
were reviewed against the statement of work, the interface specification
(sections 5, 6 and 8) and the draft of the specification's section 12.
Each case was worked through the patched RTL and through two netlists of
run R22's build, release 2.0's final netlist and the final netlist of
the ECO stage, which routed at its first attempt with no router
violation. The mapped logic was compared with the RTL's next-state
functions over every input combination. Timing was read with OpenSTA on
both final netlists with the flow's extracted parasitics and the kit's
SS and FF Liberty, in mode func. On release 2.0's database this gives
the figures of its sign-off run (+8.1 ps setup at SS, +5.7 ps hold at FF), but it
is not sign-off's own extraction. The bench of release 2.1 was run on
its RTL with ``signoff run signoff/hge_meco.toml --only bench`` in a
clone at ``5b3b48a`` holding R22's source copy, where it passed its
twelve runs in 27 s. ``scripts/changed_windows.py`` was run on R22's DEF
files and sign-off folder. No equivalence, gate-level, DRC or timing
sign-off run was made for the review. The rows cite R22's own checks and
its sign-off run, which had reported every check but mutants, goals and
the verdict when they were written. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - MC-01
     - A stray beat is taken so that ``stray_event`` is high in the cycle
       in which a write of 0x4 to ``STATUS`` is performed. The RTL tests
       the event before the clear. In the netlist the sticky flop's D is
       AOI21(``meco_stray_n_far``, OAI21(``meco_status_word_n``,
       ``meco_write_bit2_n``, ``meco_sticky``), ``reset``). It is high
       when reset is low and either the event is set or the bit is set
       and not cleared, so the event wins and the bit stays 1. A read in
       that cycle takes the flop's ``QN`` before the edge and returns the
       old value. The write reaches the register unit with its gate open,
       because the bridge's busy term opens it a cycle ahead, as for
       ``AXI_ERROR`` in release 2.0.
     - none
     - None needed. The word decode (``net11344``, ``_090208_``), the
       write term (``_072931_``) and write data bit 2 (``net11606``) were
       traced to the bridge's access registers and match the RTL's, and
       the mapped next states equal the RTL's for all 1,024 input
       combinations.
     - test=stray_clear and test=status_read (sweeps of 24 edges, equal
       read and clear boundaries), test=stray_error; sign-off rtl (R22,
       final netlist against the RTL, passed); gatesim (R22, every run
       passed on the final netlist from four starts)
   * - MC-02
     - A stray beat reaches an idle block with the register unit's gate
       closed. The beat taken at edge N makes ``beat_valid`` high in
       cycle N, which sets ``regs_clock_on`` at edge N+1 through
       ``response_active``, so the gate passes edge N+2, which samples
       ``stray_event``. Every stray beat also raises ``error_event``,
       whose cone the change leaves as it was, so the wake terms are
       release 2.0's. The sticky flop joins
       ``u_gate_regs.u_icg_clone_22_clock`` beside ``axi_error``, and the
       clone's enable is ``regs_clock_on``. The stray flop is on an
       ungated leaf.
     - none
     - None needed.
     - test=stray (idle block, each response), test=stray_clear (idle
       sweeps); sign-off rtl (R22, passed); gatesim (R22, final netlist
       passed)
   * - MC-03
     - A stray beat carries SLVERR. ``error_event`` and ``stray_event``
       rise together. The new D of ``axi_error`` is release 2.0's ANDed
       with (no stray, or the flag kept), which equals "kept, or an error
       that is not stray". ``AXI_ERROR`` therefore holds its value, a
       clear of bit 1 in that cycle wins, and ``AXI_STRAY`` is set, as the
       interface specification (sections 5.2 and 6.4) states.
       ``r_valid`` needs an outstanding ID, so no corner takes the beat's
       data.
     - none
     - None needed.
     - test=error (SLVERR and DECERR on stray beats), test=stray (four
       responses), test=stray_error; sign-off rtl (R22, passed); gatesim
       (R22, final netlist passed)
   * - MC-04
     - Hold at FF of the two spare flops. The stray flop
       (``spare_042_SDFHx1``) is clocked from ``clknet_leaf_71_clk``, a
       leaf of the gate tree that drives eleven ICGx2 and a lane 1 gate
       clone, 9 um from its buffer. It arrives at 145.6 ps at FF, about
       38 ps before the register tree (``clk_regs``, behind three delay
       buffers) that clocks the response event flop. As a capture it
       keeps +78.6 ps at D and +34.2 ps at SI. Its launches reach the
       sticky flop's D with +21.8 ps and ``axi_error``'s D with +33.6 ps
       through the BUFx2 and 118 um of new wire. The sticky flop, 10 um
       from clone 22, passes +50.7 ps to its chain successor.
     - none
     - None needed for these paths. The early leaf is the cause of MC-05.
     - sign-off slack, hold (R22, no endpoint of these paths misses);
       meco/endpoints.tcl (new_flops_func.txt)
   * - MC-05
     - The stray flop takes the place after the response event flop in
       its chain, so in shift it launches into the SI of
       ``g_lane[0].u_lane.busy``, 6 um away with no gate. That flop sits
       at the far end of ``clknet_4_3__leaf_clk_regs``, 40 to 77 um from
       the leaf's buffer on M6, and is clocked at 211.3 ps against
       145.6 ps at the stray flop. Hold at its SI reads -39.3 ps at FF and
       -29.6 ps at SS on R22's final database, where the hop from the
       response event flop read +19.1 ps. It is the only endpoint below
       +5.66 ps at FF. Inversion and order are right.
       ``scripts/scan_trace.tcl`` takes each chain's parity from the
       netlist, and neither new flop is the last of its chain, so the
       chain report changes only in the lengths of chains 4 and 10
       (1,079 flops each).
     - high
     - Clock the stray flop from the response event's leaf
       (``clknet_4_3__leaf_clk_regs``), as the RTL's ``clk`` gives both
       registers, or keep it out of the chain with its faults listed.
       The free spares of cluster 42 cannot add 40 ps on the hop. The
       stage at ``4e6edb4`` keeps ``clknet_leaf_71_clk`` and puts the
       stray flop between two flops gated from that leaf, the pair
       nearest to it, so each hop sees one gate's delay of skew. Not yet
       built through sign-off.
     - sign-off slack (R22 FAIL, hold in func and shift at -29.6,
       -35.8 and -39.3 ps at SS, TT and FF); meco/endpoint_compare.py
       (R22 FAIL); scripts/scan_shift.sh for order and inversion (R22,
       passed with chains 4 and 10 at 1,079 flops)
   * - MC-06
     - Equivalence of the final netlist, which holds 78 unused SDFHx1
       spares with ``CLK``, ``D``, ``SI`` and ``SE`` on their cluster's
       tie-low net and no load on ``QN``, and 787 unused gates. Release
       2.0's netlist held 80 such flops and passed equiv (R20), and the
       two used flops (``spare_042_SDFHx1``, ``spare_025_SDFHx1``) have to
       be matched as renamed registers. Sign-off's rtl check did so in
       R22, comparing the final netlist with the RTL of release 2.1 and
       passing (2 of 52,885 points, the refill's ``factor_z[1]``, rest on
       random cycles). Its equiv, against the resynthesised netlist, did
       not run. The layout stage's recipe empties
       ``build/meco/flow/results/asap7/hge/base`` before it copies the
       start database, and meco-synth wrote the resynthesised netlist
       ``1_2_yosys.v`` into that folder, since both stages share one
       WORK_HOME. The synthesis stamp survives, so no later make call
       writes the netlist again. Sign-off's size and equiv ended in ERROR
       ("there is no file build/meco/flow/results/asap7/hge/base/1_2_yosys.v"),
       and so did gatesim's build on that file, while its 48 runs on the
       final netlist passed.
     - high
     - Give the change's synthesis its own WORK_HOME, or let the layout
       stage remove only its own files (5_*, 6_*, 7_*). Done at
       ``4e6edb4``: synthesis writes into ``build/meco/synth``. With the
       netlist synthesized again there, ``signoff run --only
       size,equiv,rtl`` on R22's final database passed equiv (6 of 6,
       the two spare flops matched as renamed registers). The stamp
       still does not check the netlist's presence.
     - sign-off size, equiv and gatesim (R22, each ERROR); sign-off
       equiv on R22's final database in a separate run (passed);
       sign-off rtl (R22, passed)
   * - MC-07
     - The router changed 45 nets, 36 touched and 9 neighbours. The
       neighbours are all clock root and trunk nets (``clk_regs``,
       ``delaynet_0_``, ``delaynet_1_``, ``clknet_0_clk_regs``,
       ``clknet_1_1_0_clk_regs``, ``clknet_1_0_0_clk``,
       ``clknet_1_1_0_clk``, ``cfg_clk``, ``cfg_clk_regs``), and each moved
       only its access at a buffer pin, by up to 0.4 um. The touched nets
       cost slack. At SS 1,093 endpoints lose more than 1 ps. About 100
       pass the not-outstanding NOR2x1 ``_133045_``, whose net
       ``_069433_`` gained the stray NAND2's pin and grew from 0.9 to
       11.3 um. They lose up to 19.6 ps, and the enable checks of gates
       ``_180568_``, ``_180560_``, ``_180566_`` and ``_180570_`` fall from
       +19.7 to +21.7 ps to +1.6 to +4.3 ps. Most of the rest (970) are
       register unit flops behind the write term's NOR2x1 ``_137342_``,
       whose net ``_072931_`` now also reaches cluster 13 and grew from
       26.0 to 34.8 um. They lose up to 16.7 ps and keep at least
       +17.0 ps. At FF 39 endpoints move by more than 1 ps, and none
       outside MC-05 falls below release 2.0's +5.66 ps.
     - low
     - None needed for sign-off, which passes the four checks in R22.
       To win the margin back, the stray term can be taken from
       ``_133045_``'s inputs, which come from x2 gates, through a spare
       of cluster 42, so that the NOR2x1 keeps its release 2.0 load.
     - meco/endpoint_compare.py (R22, 1,093 setup endpoints in func lost
       more than 1 ps); sign-off slack (R22, no further endpoint misses)
   * - MC-08
     - Sign-off's ASAP7 deck judges a fifth of the die's 10 um windows in
       each draw, chosen by its seed, and nothing in release 2.1's build
       chooses or counts the windows that hold the change.
       ``scripts/changed_windows.py``, run by hand on R22's two DEF files
       and its sign-off folder, finds 45 changed nets in 67 tiles of
       10 um. R22's draw passed on 84 windows, 17 of which hold a
       change. The script cannot list the tiles that no draw judged. At
       one chance in five per draw, 13 draws as for release 1.2 would
       judge all 67 tiles with a chance of about 2%.
     - medium
     - Have ``changed_windows.py`` list the 10 um tiles that hold a
       changed wire and that no draw judged, add draws (``signoff run
       --only drc --seed N``, each with its own ``--out``) until the list
       is empty, and give the counts in the run record. The router's own
       check covers the LEF rules on the whole die.
     - sign-off drc (R22, one draw, 17 windows with a change passed);
       otherwise not covered (sign-off routing covers the LEF rules
       die-wide)
   * - MC-09
     - A read of a level register or ``BATCH_TIMEOUT`` at SS. Bit 2 of
       the read data now passes an INVx2 in cluster 13 and an OAI21x1 in
       cluster 24 before ``place10526``, with 79 um of wire where release
       2.0 had 1 um. The gates of cluster 25, 4 um away, went to the
       ``AXI_ERROR`` and sticky paths, which keep +151.0 and +223.0 ps.
       The path from ``access_address[4]`` to ``core_read_data[2]``
       reads -60.7 ps at SS on R22's final database, against +42.7 ps
       before. It is the only failing setup endpoint. With both gates
       beside the buffer it would still read only about +5.6 ps by a
       lumped-load estimate.
     - high
     - Map the read term first and keep it off the level registers'
       term. The last read gate ``_136912_`` (AO32) ANDs
       ``batch_timeout[2]``, the ``BATCH_TIMEOUT`` decode and
       ``word_low`` in its early term. A spare XOR2 can give "that decode
       or ``STATUS``" on A2, and a spare AOI22 with an inverter can
       select ``batch_timeout[2]`` or ``AXI_STRAY`` on A1. The stage at
       ``4e6edb4`` takes the read gates first, beside the read buffer,
       as an inverter and a NAND2 on the old path. By this row's
       estimate that leaves only a few ps, so the early-term mapping is
       the next step if it misses.
     - sign-off slack (R22 FAIL, setup/func/SS -60.7 ps);
       meco/endpoint_compare.py (R22 FAIL)
   * - MC-10
     - The specification's section 12.4 gives seeds 9 to 15 for the seven
       tests run alone, but release 2.1's design.json adds no run, since
       sign-off allows twelve, and CI runs none. The tests run only
       inside the runs errors, registers and resets, with seeds 3, 6 and
       7.
     - low
     - Give the seeds of the runs that hold the tests, or state that the
       runs alone are made by hand. Section 12.4 now says both.
     - specification, section 12.4
   * - MC-11
     - Three new nets leave the change's layers. The stage builds the
       touched nets' global routes on M2 to M5, then widens the layer
       range to M2 to M7 so that the detailed router accepts release
       2.0's guides, which leaves that router free to take new wires up
       to M7. In R22 it took ``meco_stray_n_far``
       (the 118 um run from cluster 42 to cluster 25),
       ``meco_status_word_n`` and ``meco_read_bit2_old_n`` up to M6 with
       eight new V5 vias. The stage counted them ("layer changed M6 nets
       3") and still printed "meco: PASS". Sign-off's frozen check failed
       (layer/V5 and layer/M6, 3 changes each), and the own mask check
       found 11 of 33 drawn layers changed, V5 and M6 among them.
     - high
     - Give the changed nets M5 as their top layer in detailed routing
       too, and let the stage fail when a changed wire or via lies on a
       frozen layer, as the mask check does. The specification's section
       12.1 states that M6 and the vias above M5 are release 2.0's, which
       R22 does not meet. The stage at ``4e6edb4`` holds every other net
       fixed, clears its guides and keeps the detailed router on M2 to
       M5, and it now stops on a changed wire on M6 or above.
     - sign-off frozen and meco/mask_compare.py (R22, both FAIL on V5
       and M6)

Run R23 built the stage at ``bd153cc`` (run record R23). There MC-05 is
met (the hop out of the stray flop keeps +8.1 ps of hold at FF), MC-09
is met (the read path keeps +14.2 ps at SS), MC-11 is met (sign-off's
``frozen`` passed, and 9 of 33 drawn layers changed, M1 to M5 and V1 to
V4), and ``equiv`` passed in the whole run (MC-06). The cost that MC-07
gives for the write term grew: its NAND2 went to cluster 026, 20 um
away, and two level register write paths miss setup at SS by 0.89 and
0.01 ps.
