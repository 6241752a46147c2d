Design review
=============

The plan was reviewed before any design work by engineers who had no part in it. They were given the
requirements and the plan only, and each worked concrete cases through it. This table keeps every finding with
its failing case, the fix that is now part of the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusargs, as listed in the verification note.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - The error pass of slot n+1 read e(n) after its 128 zeros. Uplink sample 128n+256+j overwrites the same
       delay-line word about 34.6(j+1) cycles after slot n+1 starts, so the first errors of every block were
       lost, and more with a late downlink. A longer line is not possible, because 256 samples already take
       8,854 cycles.
     - The error pass runs at the end of slot n, two frames after the inverse pass. E(n) waits in the spectra
       store for slot n+1. The slot is 3,200 cycles at six terms.
     - ``test=lag`` (bit-exact over many blocks with the downlink at the lag limit and uplink samples at the
       fastest accepted spacing of 32 cycles)
   * - R2
     - serious
     - After ``rst_n`` only the weight store and uplink line were cleared. Slot 0 read block -1 from the basis
       window, which held power-up, pre-reset or March data, so Y(0) was unknown in four-state simulation and
       later weights depended on old memory contents.
     - A 256-cycle sweep after ``rst_n`` clears the basis window, weight store, spectra store and uplink delay
       line in parallel. Both inputs stay not ready until it ends.
     - ``test=reset`` (reset in mid-traffic and inside the sweep, then bit-exact comparison), gate-level bench runs from random and
       all-ones starts, the four-state check after reset
   * - R3
     - serious
     - A stall that gated the transform pipeline's clock lost a macro read in flight when a sample-side access
       followed an engine read of the uplink macro in the next cycle. This happened about 11 times a block.
     - The stall works by enables. Macros and the registers that capture their read data stay on the free
       clock, the enable of the capture side lags the address side by the read latency, and a one-word hold
       register sits at each read port that a stall can interrupt. The error former is inside the stalled set.
     - ``test=stall`` (uplink arrivals at every phase of the inverse and error passes with random spacing,
       and sample-side accesses in consecutive cycles of each pass, bit-exact)
   * - R4
     - serious
     - With a toggle start, a core reset alone cleared the core's copy and MBIST restarted at every release,
       and a TAP reset alone started MBIST over live traffic.
     - MBIST starts on the rising edge of a synchronised level bit. While the core is in reset the edge
       register follows the level, and a falling edge starts nothing.
     - ``test=transfer`` (each reset in each cycle of the start transfer, at minimum length) and ``test=tap``
       (each reset alone after a run)
   * - R5
     - serious
     - IR drop did not close. At 2.4 to 3.3 W/mm\ :sup:`2` with alternating VDD and VSS bumps, and with the
       sign-off's macro power added on top of the macros' Liberty power, a scaled estimate gave 4% or more
       against a 2.4% bar.
     - Each macro counts at the larger of its Liberty power and the given figure, idle macro clocks are gated,
       and wide M8 and M9 straps are fed over each bump's footprint. The grid is sized by an IR estimate on
       the placed floorplan against a budget by layer.
     - IR estimate at placement (runs records), sign-off ``ir`` on the routed block
   * - R6
     - minor
     - "e = d - y for the last 128 outputs" read as the last 128 output cycles. Inverse output position p
       carries time bitrev8(p), so the wanted times are on the odd positions.
     - The specification states the odd positions and the delay-line address (128n + bitrev8(p) - 128) mod 256.
       Reads and writes alternate.
     - ``test=workload`` (bit-exact)
   * - R7
     - minor
     - The stream skew had no bounds. A downlink lag of more than about 40 samples ended the slot after its
       errors were overwritten, and a lead of more than two blocks overwrote block n-1 in the basis window
       before the last term pass read it.
     - The lead is limited to two blocks by ``dl_tready``. A slot whose start finds the uplink more than
       LAG_MAX samples ahead is skipped, its samples leave uncancelled and a sticky status bit is set.
     - ``test=lag`` (at the limit, just beyond it, and at the maximum lead)
   * - R8
     - minor
     - MBIST started during traffic still let the stall gate close on uplink conflicts, so March cycles were
       dropped and macros failed falsely.
     - During and after MBIST both inputs are not ready and no stall is raised. Macros are on the free clock.
     - ``test=tap`` (MBIST started in mid-traffic passes, inputs stay not ready until ``rst_n``)
   * - R9
     - serious as reported
     - The cell ceiling of 100,000 lets synthesis reach three times the estimate, where ASAP7 sign-off runs out
       of memory.
     - No change to the ceiling, because synthesis settings alone move the count by half. The plan budgets
       about 60,000 cells after repair, and a count far above the estimate is treated as a design fault.
     - Cell count by unit at the first synthesis (specification, size section), the size check
   * - R10
     - minor
     - At eight terms the north macro row needs about 259 um against an outline about 244 um wide.
     - The floorplan is for six terms. Another size is a derivative with a floorplan of its own.
     - None needed at six terms
   * - R11
     - minor
     - ``tck`` was set to 10 ns in shift, a tester choice that the requirements do not fix.
     - ``tck`` is held to 20 ns in every mode, and the shift constraints run it at 10 ns on ``clk``'s edges, as the
       tester shifts chain 8 through the TAP's data registers.
     - Sign-off ``sdc`` check in shift mode
   * - R12
     - serious
     - The plan named only each port's edge, so the pin placer set the order: ``ul_in_tdata`` in the order of
       its names as strings (bit 0, then 10 to 18, then 1) and ``dl_tdata`` and ``ul_out_tdata`` in none. Each
       of the chip's eight copies would force crossings on its three buses.
     - The specification's "Pin plan" fixes each group's order, layer, pitch and place, and the floorplan script
       places every port from it.
     - Floorplan check in CI, with its self-test on two swapped bits
   * - R13
     - serious
     - Every mode held ``scan_en`` by case analysis, so its tree to 8,866 SE pins and 12 clock-gate test
       enables was never timed, although the scan protocol changes it between the last shift edge and the
       first capture edge.
     - The shift constraints time ``scan_en`` as an input at the shift rate with the south edge's budget, as
       the scan protocol drives it, and the tree is built to meet slew at SS.
     - Sign-off ``slack`` and ``electrical`` in shift mode, ``make port-paths``
   * - R14
     - minor
     - The hand-off had timing models of func mode only, so the chip could time the scan ports and ``scan_en``
       only on the flat netlist.
     - Models of func, shift and capture at SS, TT and FF, each compared with flat timing.
     - ``make handoff-compare``, sign-off ``rebuilt``

Functional ECO of release 1.2
-----------------------------

The plan of the TAP update ECO (the run record "Functional ECO: TAP update edge") was reviewed by an engineer who
had no part in it, given the specification, the interface note and the plan with its RTL patch. The review came
after the RTL patch was written and before the first layout run of the ECO. It worked the cases below on a copy
of the routed netlist of release 1.1 with the change applied, with sign-off parasitics and the project's own
simulations.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R15
     - serious
     - The start bit, now a falling-edge flop behind chain 8's lockup latch, takes the latch's bit at the
       falling edge that opens the latch. Shift hold at FF had +69.9 ps, against about 5 ns for release 1.1's
       latch into a rising-edge flop. With ``tck`` 100 ps behind ``clk``, the scan shift simulation found chain
       8 at 553 cycles. Every other place of the bit in the chain gives 553 at zero skew.
     - Release 1.2: the chip had to bring ``tck`` no later than 50 ps after ``clk`` to the pins in shift, and
       the shift constraints added the 50 ps to the hold uncertainty from ``clk`` to ``tck``, because a fix in
       the design would have added cells and nets beyond the ECO's figures. Revision B: the start bit is cleared
       by ``trst_n`` and leaves the chains, so the latch feeds a rising-edge flop again and the limit and the
       50 ps term are gone.
     - Scan shift check with ``tck`` 100 and 1,000 ps after and before ``clk``; ``make tap-paths`` (hold of
       the lockup latch into ``tck`` in shift at FF of at least 1,000 ps). Both fail on release 1.2's final
       netlist and layout.
   * - R16
     - serious
     - Test-Logic-Reset now clears the start bit at the first falling ``tck`` edge (20 ns in the unknown-output
       check), after ``rst_n`` had released the core at 17.4 ns. The core's start edge register took an
       unknown and held both TREADY unknown until the next ``rst_n`` (20,530 unknown outputs).
     - Release 1.2: the interface note required ``rst_n`` to rise at least 3 ``clk`` periods after
       ``trst_n``, with ``tck`` running. Revision B: ``trst_n`` clears the start bit at once, so ``tck`` may be
       stopped and the resets may be released in either order.
     - Own unknown-output check with ``tck`` stopped and running and the resets released in each order. The
       runs with ``tck`` stopped fail on release 1.2's final netlist.
   * - R17
     - minor
     - The plan gave every new path at least 5 ns in shift, but ``scan_en`` reaches the start bit's SE pin 4 ns
       into the cycle against the falling edge at 5 ns, about 1 ns.
     - The specification gives the path. It passes with margin.
     - Sign-off ``slack`` in shift, ``make port-paths`` on the ECO's layout
   * - R18
     - minor
     - The interface note said that a 1 written to MBIST_CTRL starts MBIST. A 1 written over a 1 after a run
       and ``rst_n`` starts nothing, and a rise less than 4 ``clk`` periods after ``rst_n`` may start a run or not.
     - The note now names a rise from 0 to 1 at least 4 ``clk`` periods after ``rst_n``, and the integration
       notes say that MBIST_STATUS shows whether an earlier rise started a run.
     - ``test=tap`` (``rst_n`` alone after a run: the level stays 1 and nothing starts). A write of 1 over 1 has
       no run of its own.
   * - R19
     - minor
     - The hand-off's scan cell list took a flop's edge from inverters on its clock path only, so it would list
       the falling-edge start bit as rising.
     - The list takes the edge from the cell too (SDFL), and the hand-off's scan check compares every flop's
       clock and edge with the layout's scan description.
     - ``make handoff`` scan check, seen failing on the old list

The review found no fault in the half-cycle paths of func and shift (at least 9.3 ns of setup in func and 4.3 ns
in shift at SS, and 5 ns of hold at FF, but for the instruction register into the start bit's enable, a
full-cycle path with +64.9 ps), in the 5-period TREADY figure (about 125 ps to spare at SS for any phase), in
the asynchronous ``trst_n`` reset of the instruction register, in the crossing entries (``u_tap.start_q*``
matches the new cell), or in the planned figures (5 cells removed, 5 added, none moved, 6 nets rerouted).

Revision B
----------

The plan of revision B (specification, "Revision B: TAP update registers", with the interface note and a plan
of the RTL, scan, constraint and test changes) was reviewed by an engineer who had no part in it, before the RTL
change was written. It worked the cases below on the layout of a trial build from release 1.2's RTL, in which
the start bit already fell out of the chains, with the router's parasitics and its own timing runs. Rows R15 and
R16 above carry the revision's fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R20
     - serious
     - Revision B plan: the 1,000 ps shift hold bar on every path from ``clk`` to ``tck`` would fail every
       layout, because ``bist_fail`` and the MBIST done bit reach ``tck`` D pins with about 107 to 139 ps of
       hold at FF. Those D pins are cut off by ``scan_en`` in shift. Hold buffers of 1 ns would break the paths'
       941 ps bound in func.
     - The bar applies to the lockup latch into the ``tck`` registers only, and the specification says which
       path it is.
     - ``make tap-paths``
   * - R21
     - minor
     - ``scan_out[8]`` is launched by ``tck``. With ``tck`` 1 ns ahead of ``clk``, it changes about 800 ps
       before the end of a window counted from ``clk``, and a late strobe reads chain 8 one flop short.
     - The scan protocol counts ``scan_out[8]``'s window from ``tck``'s edges.
     - Specification and integration notes. The scan shift check strobes in mid-cycle only.
   * - R22
     - minor
     - Power-up with ``rst_n`` released before ``trst_n`` is first asserted leaves the start level unknown when
       the core leaves reset, and both TREADY unknown until the next ``rst_n``.
     - ``trst_n`` must fall at least 10 ns before ``rst_n`` rises at power-up.
     - Own unknown-output check (every scenario asserts both resets together)
   * - R23
     - minor
     - A ``trst_n`` within about two ``clk`` periods after the update edge that writes a 1 now cuts the start
       level short, so the run may or may not start. Release 1.2 always started it.
     - The interface note states the window and that MBIST_STATUS shows the outcome.
     - ``test=transfer`` (accepts either outcome inside the window)
   * - R24
     - minor
     - The specification said that the core sees the start level's fall within three ``clk`` periods. No
       timing check bounds the clear-to-output arc.
     - The figure is removed. The core ignores a fall.
     - None needed
   * - R25
     - minor
     - The crossing reasons still said that the start level is held for the whole run, and covered only the
       release of ``trst_n``.
     - The reasons name the asynchronous fall and the synchroniser that it passes.
     - Sign-off ``crossings``
   * - R26
     - minor
     - The integration notes still gave release 1.2's power-up order, the 50 ps limit, the start bit in chain
       8 and its flop counts.
     - The notes follow revision B, with counts from the new scan description.
     - Hand-off scan check
   * - R27
     - minor
     - The specification implied that a 1 written to MBIST_CTRL before ``rst_n`` starts a run after it. The
       edge register follows the level through reset, so a new write of 0 and then 1 is needed.
     - The specification says so.
     - ``test=tap``

The review found no fault in the recovery and removal of the new clear (in Test-Logic-Reset every cleared
register's next value is its reset value), in the rule that ``tms`` stays high within half a ``tck`` period of
the release, in ``trst_n`` at any phase during a run, before the update edge or during ``rst_n``, in the scan
modes with ``trst_n`` low (the start bit is a constant 0, which costs the synchroniser's D a little fault
coverage), in the chain lengths (15 of 554 and one of 555 on the trial build), in the lockup latch for a lag or
lead of ``tck``, or in the power-up state of every TAP register with both resets asserted together.

Revision C
----------

The plan of revision C (specification, "Revision C: power", with the interface note) was reviewed by an engineer
who had no part in it and read only the documents. It worked the enable timing of each new gate at 941 ps at
SS with the clock insertion below the gate, scan shift and capture through every gate, MBIST with the new
gates, a reset of each domain in mid-block with units gated off, configuration writes and reads while gated,
the crossing entries, the line windows at four, six and eight terms, and the power estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R28
     - minor
     - The plan opened the weight pipeline's gate in reset, but that gate sits under the engine gate, and the
       specification said only that the engine gate is open between slots. With the engine gate closed in
       reset the pipeline's valid bits would stay unknown, and the basis generator's enables would hang on
       result tags that no reset reaches.
     - The engine gate's enable register is set by the reset, so the gate is open from the second cycle of
       ``rst_n``, and the specification says so. The basis generator's valid and tag bits stay on its free
       clock with their reset. Every gate over a register with a synchronous reset has the reset in its
       enable.
     - Four-state power-up check, ``test=reset`` and ``test=tap`` (``rst_n`` after MBIST) on RTL and netlists,
       and the gate assertions
   * - R29
     - minor
     - "Clocks, resets and modes" still said that the gates serve idle power only and that their enables come
       from registers, and "Stalls" that the read captures stay on the free clock, while C2 puts decode in
       front of some enables and gates the captures.
     - Both paragraphs follow revision C: a capture's gate opens in the cycle after every read, stalled or
       not, and never otherwise.
     - ``test=stall`` on RTL and netlists, and the gate assertions
   * - R30
     - minor
     - A mutant that widens a gate's enable changes no value, so the bench cannot catch it, and the
       assertions as planned checked only that a gate is open when a register loads.
     - The assertions also check that each gate is closed where none of its registers load, and each line's
       gate against an independent count of pass words at its stage. Sign-off sets aside a mutant that only
       adds loads that nothing uses.
     - Gate assertions in every bench run; sign-off ``mutants``
   * - R31
     - minor
     - The window figures of C1 were not in the specification, and its claim that the gaps are longer than
       every window was false as worded: the 128-word line is open 392 steps around the inverse frame, and
       the gap after it is 256 steps.
     - The specification gives the window table and states what holds: a run and a gap are each longer than
       the span plus 8 steps, so a word window holds a pass word exactly when one of its ends does.
     - Gate assertions in every bench run. A window five steps narrower on each side still passes the
       bench, and one six or eight steps narrower fails it.
   * - R32
     - minor
     - C4 did not say which registers it gates. STATUS is also set by a skip, so a gate that opened only on
       writes would lose a skip.
     - The specification names CONTROL, STEP, NCO_FREQ, the block settings and the read response. STATUS and
       the counters stay on the free clock.
     - ``test=lag`` (STATUS after a skip)
   * - R33
     - minor
     - The plan rejected gates in the transform engine because its registers take a word in every advancing
       cycle, but each stage carries no pass word for the same stretches as its line, about a quarter of the
       engine's open cycles.
     - The reason is corrected. Stage windows stay the next measure if the power goal is missed.
     - Sign-off ``power`` and ``goals``
   * - R34
     - minor
     - C5 named no port or figure. Every east-edge input path with a single load leaves hold repair no other
       branch for its buffer.
     - The specification names the flow change and the ports it gives margin back to, and the release record
       gives the figures by edge. A port with a single load keeps its buffers on that load.
     - ``make port-paths`` and sign-off port budgets at SS and FF
   * - R35
     - major
     - Revision D: placement's repair gives far loads of a constant tie cells of their own (184 in release 2.1).
       A revision net split so would leave its readers off the pair, and a metal change of the pair would not
       change IDCODE or VERSION.
     - The four bit nets are dont_touch in the layout, and the proof of a metal change runs on the placed and
       final netlists.
     - ``make revision-change-layout`` on the placed netlist (CI) and ``make revision-change-final`` (release)
   * - R36
     - major
     - The scan stitching takes every scan flop and traces its clock, so a spare flop with its clock tied low
       would stop it, or join a chain.
     - The stitching and the scan description leave out the ``spare`` cells by name.
     - Floorplan check (no spare in a chain), own checks ``chains`` and ``scan_shift``
   * - R37
     - major
     - A spare flop set dont_touch stops the clock tree builder where the flop is on a clock net.
     - The spare flops' clock pins are on the tie net, not a clock net. The tree step is run with them in.
     - Layout run of revision D through the clock tree, sign-off ``clocks``
   * - R38
     - major
     - The proof of a metal change covered bit 0 only, on the synthesised netlist, and its negative half took any
       failure, a crash or a time-out too, as a difference.
     - All four bits move at once, the negative half needs a proof of difference, and the netlist writer's
       unconnected pins are handled.
     - ``make revision-change``, seen to fail against the old value
   * - R39
     - major
     - The bench, the model, the netlist bench, a unit test and two own checks still expected revision 1.
     - Each takes the revision D values. A new bench file checks that IDCODE and VERSION follow one source.
     - Bench runs ``test=tap`` and ``test=config``, the revision bench, own checks ``mbist_netlist`` and
       ``xcheck``
   * - R40
     - minor
     - A metal change of a bit can reroute more than V1 and M2 if the router moves neighbouring nets.
     - The specification and the integration notes ask for every other net to be held.
     - Revision E's metal ECO (release 2.3): the change is drawn, not routed, and sign-off's frozen check found no
       change on M3 to M9 and V2 to V8, the goal of one rerouted net held, and the GDS comparison found V1 and M2
       changed inside bit 0's pair only
   * - R41
     - minor
     - The integration notes' ECO steps left out the rerouting of nets that lose a pin, fill, the missing
       tie-high, the scan description of a joined chain, the clock layers and the resynthesised netlist.
     - The steps are written out with each of these.
     - Revision F and ``pimc8`` revision 2 (release 3.1's ECOs): five spares taken on each part, the nets that
       lose a pin routed again, the tie nets routed again with the untaken pins, no scan or clock change since no
       flop is taken, the synthesis netlist edited and proved against the patched RTL; each revision's whole
       sign-off in the working build (``runs/release_3_1.rst``)
   * - R42
     - minor
     - The pin-edge strip could be read from the halo, which would leave no group between the east macro pairs,
       and the reach held by a small margin.
     - The strip is measured from the macro edge. The floorplan check measures the reach exactly and the group
       count per tile.
     - Floorplan check (``spare_reach``, ``spare_count``, ``spare_keep_out``)
   * - R43
     - minor
     - The 25 ps budget covered one leg from an LVT driver. An RVT driver costs 29.9 ps, and a gate inserted at
       full reach 70 to 90 ps.
     - The budget is stated per leg with its driver, and the cost of an inserted gate is given.
     - Arithmetic in the specification's "Reach and pitch"
   * - R44
     - minor
     - Routing layers (M1 to M7), the spares' flavour reason, chain inversion in the interface note and the
       scan flop count did not agree with the design.
     - Each is corrected.
     - Reading against the flow settings and the synthesis report

The review found no fault in the enable timing (at least about 420 ps of slack at SS for the widest enable,
the weight pipeline's, with about 195 ps of insertion below its gate), in scan shift through nested gates (the
test enable opens both), in MBIST (the collars sit outside the new gates, and the line gates keep MBIST's
enable), in configuration writes and reads while gated, in the crossing entries (no new crossing), or in the
window arithmetic at four, six and eight terms with stalls. It recomputed the savings as 5.8 to 6.2 mW, 48.6 to
49.0 mW against the goal of 49.5 mW.

The review of revision D found no fault in the spare gates at the four-state power-up (the tie models drive
from time zero, so every spare gate's output is defined), in the sign-off checks with spares in (an early run
with a spare flop and gate passed ``constrained``), in IR and DRC beside the macros (a group leaks about 21 nW
at TT), in the SLVT share (12.9% to about 12.7%), in the revision numbering, or in the power goal of 46.6 mW.

Revision E
----------

The plan of revision E (specification, "Revision E: metal-only change", with the ECO's sign-off configuration)
was reviewed before the first ECO run by an engineer who had no part in it. The review worked the cases on a copy
of release 2.2's final DEF with the planned change drawn in by hand, and on three variants of it: the connections
swapped with the shapes left on the old pin, a neighbour's M2 lengthened by 0.018 um, and a VSS M2 rail shortened
by 0.144 um. It ran sign-off's frozen, routing and structure checks on them with a scratch configuration, and the
timing tool on release 2.2's database with bit 0 moved.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R45
     - minor
     - The plan said that no timed path changes. The timing tool propagates the tie constants, so in release 2.2
       ``C1`` to ``Y`` of the AO332 into ``u_config.rsp_data[16]`` and ``A1`` to ``Y`` of the AO32 into
       ``u_tap.dr_shift_q[28]`` were disabled (no path through either). With bit 0 at 1 both are live: setup
       +306.2 ps and hold +349.7 ps at SS on the first, hold +269.2 ps at SS on the second.
     - The specification says that the two arcs become live and that the ECO's timing is judged afresh. Both
       endpoints are reported at SS and FF in the record.
     - Sign-off ``slack`` of the ECO in every mode at SS and FF, and the two endpoints' paths in the record
   * - R46
     - minor
     - The plan asked the patched floorplan check to read 5 on the placed layout too. The ECO has no placed
       layout, and release 2.2's still has bit 0 on its tie-low, so the check must fail there.
     - The patched check runs on the ECO's final layout only, and release 2.2's final layout is its negative
       case.
     - ``make metal-eco-check-floorplan`` and ``make metal-eco-check-floorplan-selftest``
   * - R47
     - minor
     - The frozen table leaves out M1, V1 and M2. The variant with a neighbour's M2 lengthened and the one with a
       VSS rail shortened both pass ``frozen`` (21 of 21), and a GDS comparison that only allows V1 and M2 to
       differ accepts both. Only ``nets_rerouted`` (2 against 1) catches them, and the plan did not name it.
     - The specification names the goal of exactly one rerouted net as what holds every other net and the rails
       on M1, V1 and M2. The GDS comparison requires every difference on V1 and M2 to lie inside the pair's
       outline, and M1 to be equal.
     - Sign-off ``goals``, ``make metal-eco-masks`` (seen to fail on two equal files)
   * - R48
     - minor
     - The one fault took release 2.2's DEF as the ECO's, which fails ``equiv`` as intended (the next state of
       ``u_tap.dr_shift_q[28]`` and ``u_config.rsp_data[16]`` differs), but not the mistake a drawn change is
       prone to: the via copied instead of moved. Connections and the rerouted net count are then right. With
       the shapes left on the old pin, ``routing`` fails with an open on bit 0's net and an M1 short at
       (120.015, 8.289) um.
     - A second fault keeps the old V1 via on the tie-low pin beside the new one and must fail ``routing``.
     - Sign-off ``faults`` (``revision_bit0_old_via_kept``)
   * - R49
     - minor
     - The plan named the LEF, pin files, Liberty models and spare list only. The SDC of each mode and the scan
       description go to chip integration too and must not change, and the netlist with supplies and the
       parasitics change.
     - The specification lists every view with its expected state against 2.2, and ``make metal-eco-views``
       compares each with release 2.2's.
     - ``make metal-eco-views``

The review found no fault in the drawn shapes (the new V1 via's M1 pad lies inside the tie-high pin with 110 and
45 nm of enclosure in y, the nearest M2 on the same track ends 0.332 um away, the M2 rail is 0.063 um above, the
nearest V1 is 0.144 um away, and ``routing`` passed on the hand-drawn copy), in fill (the kit's deck has no
density rule and the block has no metal fill), in the netlist writer (the unloaded net stays as a one-pin net, now
on the tie-low, and ``structure`` passed), in antenna (the kit has no antenna rules), in the chain of proofs from
the patched RTL to the final layout, or in the frozen table and goals as written. LVS on a GDS and hold at FF on
the two endpoints were not run in the review.

Eight-term derivative
---------------------

The plan of the eight-term derivative ``pimc8`` was reviewed by an engineer who had no part in it, given the
requirements, the plan and the released design only. Rows D1 to D4 carry its findings, and the fixes stand in the
"Eight-term derivative specification".

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D1
     - serious
     - The part number was a constant in the TAP and the revision value the revision unit's default, so ``pimc``
       at eight terms read IDCODE 0x45043001, the six-term part at revision D, and VERSION 0x00040008. A part
       number of its own edits ``rtl/``, on whose synthesised netlist revision E's layout is drawn, and one changed
       constant had once redrawn that netlist (50,431 to 51,715 cells).
     - ``pimc``, ``pimc_tap`` and ``pimc_revision`` gained parameters whose defaults keep the six-term elaboration,
       and ``pimc8`` sets part number 0x5038 and revision 1. ``make synth`` gives release 2.2's six-term netlist byte
       for byte, so ``rtl/`` changed in place and no patch was needed.
     - CI comparison of the six-term synthesised netlist's hash with release 2.2's, which must be seen to fail
       on a changed netlist; IDCODE 0x15038001 and VERSION 0x00010008 read on the final netlist of ``pimc8``
   * - D2
     - serious
     - The plan's north row of 259 um kept pin channels at the two outer edges, and its hint of a second band
       fails: two 84 um macros in a core about 169 um high leave 1 um against two halos of 2.16 um.
     - One north row with the end macros backed onto the west and east core edges and four shared channels,
       bw0 | bw1 bw2 | bw3 ws0 | ws1 ws2 | ws3, each 28.62 to 28.67 um wide with 534 macro pins, as the six-term
       inner channels carry. The ``dl_*`` and ``ul_*`` pins sit below the end macros.
     - Floorplan check on ``pimc8``; global route overflow and the congestion map at placement
   * - D3
     - minor
     - The bench held the six-term slot (3,200 cycles), an 11-entry fault list sized by the macro count and the
       part number as literals, so at eight terms it failed to elaborate, and with that fixed it predicted slot
       starts 512 cycles early at the lag limit. Once the bench elaborated, the slot constant was seen to reach
       no slot start. At either stream's fastest spacing a block takes at least 4,096 cycles, more than T_SLOT
       at either size, and with T_SLOT left at 3,200 at eight terms all twelve runs passed.
     - The bench's constants are derived from the term count, and the bench runs at six and eight terms.
       ``test=config`` ends with a read of BLOCK_CYCLES 5 cycles after T_SLOT has passed from slot 0's start,
       when slot 0's length must be there.
     - ``test=config``, whose last read fails at both sizes with a slot 512 cycles short; every bench run at
       eight terms, the lag runs at 24 and 25 samples included
   * - D4
     - minor
     - CI for two levels in series takes about 25 minutes against the aim of 20.
     - Each level's CI runs as a parallel make job with the threads split between them.
     - CI time in the derivative's run record

The review found no fault in the slot at eight terms (3,604 cycles and at most 28 stalls within 3,712), the lag
limit of 24 samples, which the error pass clears by three samples, the cleaned-sample delay, the
sequencer's counter widths and decodes, the basis program's 22 products, the weight unit's term loop over four
macros, the register map (NCO_FREQ at 0x10 to 0x17), or the MBIST status width and fail-bit order.

``make synth`` with the new parameters gives release 2.2's six-term netlist byte for byte, and ``make floorplan
LEVEL=pimc8`` places the row of D2 with its 13 macros legal. The other covering runs stand in the derivative's run
records.

Review of the derivative's specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The "Eight-term derivative specification" was reviewed in the same way, against the requirements and the plan,
by an engineer who had no part in it. Rows D5 to D10 carry its findings with what has been done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D5
     - minor
     - The lowest starting utilization that the checks accepted, 52.5%, was set for the six-term block, which
       starts at 53.0% and would start at 52.4% without its cancellation unit. ``pimc8`` starts at 53.92%
       ((8,086 + 77.9 + 14,111.3) / 41,313.9 um\ :sup:`2`). Without its cancellation unit (217.7 um\ :sup:`2`,
       0.53% of the core) it would start at 53.39%, and without its sequencer (436.5 um\ :sup:`2`) at 52.86%.
       52.5% passes both.
     - Each level sets ``UTILIZATION_START_LOWEST`` in ``flow/levels/LEVEL.tcl``, 52.5% for ``pimc`` and 53.5% for
       ``pimc8``. The floorplan check (rule ``utilization_start``) and the own utilization check, to which
       ``scripts/signoff/run_all.sh`` passes it, both read it.
     - ``make check-floorplan LEVEL=pimc8`` (54.0% at the start) and the case of ``make check-floorplan-selftest
       LEVEL=pimc8`` with the weight unit's cells removed (50.9%). No case removes the cancellation unit alone.
   * - D6
     - minor
     - The stitching leaves chain 8's last flop to placement. In ``pimc8``'s first layout the chain ends on
       ``u_core.u_mbist_done_sync.sync_stage_q[1]``, the done synchroniser's second stage, and not on a TAP data
       register as in ``pimc``, so sign-off's ``crossings`` failed on the unlisted path from ``tck`` to
       ``scan_out[8]`` in all three modes.
     - The two crossing entries of ``signoff/pimc8.toml`` for chain 8's end name ``u_core.u_mbist_done_sync.*``.
       The stitching stays as it is, because the second stage is a legal chain end.
     - ``signoff run signoff/pimc8.toml --only crossings`` on the first layout, 14 of 14
   * - D7
     - minor
     - The M2 guard limits only the via's track (y). Each tie cell's output pin has a tab on an open track
       (TIELOx1 at x 0.067 to 0.144 um and y 0.182 to 0.200 um on the 0.189 um track, TIEHIx1 at x 0.067 to
       0.144 um and y 0.070 to 0.088 um on the 0.081 um track). A V1 via on a tab passes a check of its track,
       and moved 0.162 um it lands beside the other pin's bar and not on it.
     - With the guard setting, the floorplan also blocks V1 over each tie pin's M1 beside its bar, so the
       router reaches a pin only on its bar. It does take an open tab: with V1 blocked over the bars instead, a
       trial route put all four vias on their tabs. The floorplan check's rule ``revision_via`` holds on the
       final layout that each bit's V1 via, moved 0.162 um sideways, lies inside the other cell's output pin in
       x and y. It counts every via whose cut touches the pin, because a cut on a tab's track sticks out of the
       tab by 2 nm and lies inside no single shape of the pin.
     - ``make gds LEVEL=pimc8`` with the blockage (no router violation, the four vias on the bars, on the tracks
       at 0.189, 0.153 and 0.117 um), ``make check-floorplan-final LEVEL=pimc8``, and the cases
       ``final_via_track`` and ``final_via_tab`` of ``make check-floorplan-selftest LEVEL=pimc8``, which move
       bit 0's final via to the 0.225 um track and onto its tab with the end of its M2 wire
   * - D8
     - minor
     - Nothing proved that ``pimc8``'s revision can be changed in metal. The revision scripts knew only the
       six-term block's instance names and revision source.
     - ``scripts/revision/move_tie.py`` takes the level's tie prefix, and ``make revision-change`` changes the
       level's revision source (``DERIVATIVE_REVISION`` in ``rtl/pimc8.sv`` for ``pimc8``). CI runs the change
       on ``pimc8``'s placed netlist.
     - ``make revision-change LEVEL=pimc8`` (all four bits moved on the synthesised netlist, proved equal to the
       RTL with the value 14 and different from the RTL with 1); ``make revision-change-placed LEVEL=pimc8``
       (the placed netlist's change equal to the synthesised one's), in CI
   * - D9
     - minor
     - A second revision of ``pimc8`` (1 to 2) moves bit 0 from its tie-high to its tie-low cell and bit 1 the
       other way, but the metal ECO stage (``flow/metal_eco.tcl`` and its make rules) is the six-term block's.
       It finds the pairs by the six-term names, without ``u_core.``, and its rules draw bit 0 alone on release
       2.2's database.
     - The derivative specification states that each bit's move may go either way. The stage must take the
       level's names, bits and base layout before ``pimc8``'s first metal revision.
     - ``make metal-eco LEVEL=pimc8`` (revision 2) takes the revision unit's path from the level's settings, the
       base and bits from the revision's make settings, and the nets and spares by query; it moved bits 0 and 1
       of ``pimc8`` (bit 0 with a joining M2 segment, since its net climbs from the via) and took five spares
       (``runs/release_3_1.rst``)
   * - D10
     - serious for the process, no silicon effect
     - After the level settings moved into ``flow/levels/*.tcl``, the runner of the own checks still read the
       outline from ``flow/settings.tcl``. The six-term utilization check gave no verdict, and ``make signoff``
       would have failed for the released block.
     - ``scripts/signoff/run_all.sh`` reads the outline and the lowest starting utilization from
       ``flow/levels/LEVEL.tcl``. CI does not run the own checks, because they need the final layout.
       ``make signoff`` runs them for every level.
     - ``make ownchecks`` on ``pimc``'s rebuilt layout, 7 of 7 with the figures as before (53.0% at the start,
       54.4% final)

The review also found four slips in the documents, each now corrected. By the specification's own bound,
3,229 < 32 x (128 - L) allows a lag L of up to 27 samples at eight terms, and 2,717 < 32 x (128 - L) up to 43 at
six terms, where the documents said 26 and 42. LAG_MAX therefore keeps three samples of margin at either size. The
stall bound counted at most 12 uplink samples, but 18 and 10 stall cycles at two a sample are 14 samples, 9 in the
inverse window and 5 in the error window. The derivative specification said that macro origins lie on the
0.048 um grid, which the uplink delay at x 233.840 um (217.424 um in ``pimc``) contradicts, and the second macro of
each back-to-back pair stands off that grid as well. The specification and the integration notes ended the
``ul_out`` pin span at y 56.940 um, where both layouts and the hand-off pin list end it at 56.844 um (34 pins at
0.096 um).

The review found no fault in the north row and its channels (28.624 to 28.672 um, 534 macro pins each), the
other macros and the taps, the outline and area, the pins, the first layout's timing in the flow (setup
+25.8 ps, hold +8.4 ps), the schedule (T_SLOT 3,712 cycles, BLOCK_CYCLES 3,604 to 3,632, slots run at a lag of 24
and skipped at 25, the lead limit, a delay of 8,824 cycles), the RTL at eight terms (the 22-step basis program,
counter widths, NCO_FREQ at 0x10 to 0x17, IDCODE, VERSION and the 15-bit MBIST status), test (16 chains of 587
or 588 flops), the spares (60 groups, every row site within 22.4 um) or power (IR estimate 1.13% on VDD and
1.03% on VSS at 74.4 mW).

Revision F and ``pimc8`` revision 2
-----------------------------------

The plan of the peak clear by metal (specification, "Revision F: peak clear by metal", with the query's change
lists for both parts) was reviewed before the ECO's configurations were complete by an engineer who had no part
in it. The review traced the cones of the chosen nets in the six-term and eight-term netlists, tabulated the
decode nets over every input, timed the change with the timing tool on the base layouts and on the first routed
revision F, ran the project's equivalence job on the edited netlist, and compared the routed DEF with revision
E's. It ran no bench, no sign-off and no layout of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R50
     - minor
     - The note did not say at which edge a slot ends, so the collision of a slot end with the clearing write
       was defined only to within one edge at the ports, and the bench checked BLOCK_CYCLES by range and failed
       any read lower than the one before.
     - The note defines the end as edge s + V. The bench runs stall-free slots of known length and places a read
       at e - 1 and clearing writes at a = e, e - 1 (the collision) and e - 2, and its monotonic check restarts at a
       clear.
     - Run ``test=config`` of the patched bench: passes on the patched RTL of both levels and fails on the
       released RTL; 14 hand mutants of the new lines caught at each level
   * - R51
     - none
     - A clearing write during reset or in the first cycle after it.
     - A write can be accepted only before ``rst`` acts or after the clear sweep, when the register is 0.
     - Run ``test=reset``
   * - R52
     - none
     - Writes to 0x05, 0x07, 0x16 and 0x86 and a read of 0x06 must not clear.
     - The two decode nets equal ``!(cfg_valid & cfg_write)`` and ``!(cfg_addr == 0x06)`` over every input, in all
       five netlists traced. The query now proves them on all 1,024 states of their ten registers.
     - Run ``test=config`` (every single-bit neighbour of 0x06 written, and reads of 0x06); the query
   * - R53
     - minor
     - The row "write then read of one register returns the written value" contradicted the peak clear.
     - The row names BLOCK_CYCLES as the exception.
     - Run ``test=config``
   * - R54
     - none
     - A rewired reset input could clear more than the 16 peak bits.
     - ``rst`` is not cut. R, its inverse, the update net and ``slot_end`` load only the peak bits' next-state
       gates in both parts.
     - ``equiv`` and the proof of the ECO's netlist against the patched RTL
   * - R55
     - none
     - Scan shift and capture through the new gates.
     - No flop is taken, so no chain changes. In capture the clear acts as function.
     - Own check ``scan_shift`` on the ECO's final netlist; slack in capture
   * - R56
     - none
     - Four-state values after reset with the beat register unreset.
     - ``cfg_valid`` is reset, so ``peak_clear`` is 0 whatever the beat holds.
     - Own check ``xcheck`` on the ECO's final netlist
   * - R57
     - minor
     - The legs were measured to the groups' tie cells, a group's far end, so a chosen pair could exceed the reach
       by up to 4 um. R's path to the hold select now passes two new gates, which the plan did not count.
     - The query measures every leg cell to cell and chooses on those. The specification gives the cost to the
       comparison path.
     - ``make metal-eco-paths`` (legs and slacks at SS and FF)
   * - R58
     - none
     - The tie cell of a partly taken group.
     - The remaining spares and the AO22's B inputs stay on it. The tie net is routed again.
     - Patched floorplan check and its taken-spare cases
   * - R59
     - none
     - The netlist writer, LVS and the frozen table with taken spares.
     - Nothing in the flow or sign-off treats spare names specially, apart from the floorplan check.
     - Sign-off ``lvs``, ``structure``, ``frozen``
   * - R60
     - serious
     - The edited netlist declared the new nets after their first use and left the AO22's B inputs open, so the
       equivalence checker refused it and four-state simulation read X.
     - The nets are declared with the netlist's wires, and B1 and B2 are tied to 0.
     - ``make metal-eco-equivalence`` and ``make metal-eco-proof`` on both parts
   * - R61
     - serious
     - The proof that the ECO's netlist differs from the base's RTL did not decide within its budget on the peak
       clear alone.
     - The revision value, which changes with the clear, decides it. The peak clear's difference is shown by the
       bench in gate simulation of the base's netlist (fault ``*_base_netlist``).
     - ``make metal-eco-proof`` (NOT-EQUIVALENT against the base's RTL); sign-off faults
   * - R62
     - serious
     - Routed up to M4, the router rerouted 6,469 nets. Routed on M2 to M7, the change reaches M7, so the plan's
       masks and frozen layers did not hold, and a neighbour (``net12``) moved its jog by 0.24 um, a 14th net.
     - The specification now lets M1 to M7 and V1 to V6 change and freezes M8, M9, V7 and V8. The decode nets,
       which only gain a pin, keep their wires and get a branch, and no neighbour moves. The goal of 13 rerouted
       nets stands as planned.
     - Sign-off ``frozen`` and ``goals``; ``make metal-eco-masks``
   * - R63
     - minor
     - The mask comparison, the floorplan self-test, the picture and the bench target held revision E's values.
     - Each takes the revision's settings. The revision arcs stay revision E's own report.
     - ``make signoff-revision`` for both revisions
   * - R64
     - minor
     - The query chose nets on random vectors.
     - The decode nets are proved exhaustively, and their fan-in must hold no other register.
     - The query, which fails on a net that reads any other register
   * - R65
     - none
     - Gating ``slot_end`` rather than the comparison.
     - ``slot_end`` has more slack and does not feed R's comparison side.
     - ``make metal-eco-paths``
   * - R66
     - minor
     - Patches and configurations that the plan named were missing.
     - Written before the first sign-off run.
     - The configurations' own runs
   * - R67
     - minor
     - The interface tables gave only revision E's and release 3.0's IDCODE and VERSION.
     - Both new values are in the register, TAP and derivative tables.
     - Revision bench, ``mbist_netlist``
   * - R68
     - minor
     - No fault undid the clear's priority over an ending slot.
     - Fault ``*_update_ungated`` gives the update gate the ungated slot end again.
     - Sign-off faults (``equiv``)
   * - R69
     - minor
     - The timing target did not say whether it was a floor or a tolerance.
     - The sign-off bars hold the whole block, and the port paths are held within 1 ps of the base.
     - Sign-off ``slack``; ``make metal-eco-port-paths``
   * - R70
     - minor
     - "All of the function of one spare group" misdescribed two groups.
     - Corrected.
     - None needed

Revision G
----------

The change of revision G (specification, "Revision G: output valid in reset", with the interface note's rule and
the RTL) was reviewed by an engineer who had no part in it, on the first routed layout of the working build. The
review worked the resets edge by edge through the RTL, read the constraints, the scan swap and the crossing
entries, ran the bench's reset run at both levels and a small bench of its own for short pulses, and read the
sign-off's timing, crossing and equivalence results on that layout. It ran no layout.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1
     - serious
     - ``rst_n`` falling between two clock edges now drops ``ul_out_tvalid`` at the pin about 0.2 ns later, at any
       phase of ``clk``, on a path that timing left out, since clear arcs are off by default. A receiver clocked
       by ``clk`` could take a changing valid.
     - The receiver takes the same ``rst_n``, as AXI4-Stream has one reset for master and slave, so the fall meets
       a receiver in reset; the interface and integration notes say so. The path is timed with clear arcs on
       against ``rst_n``'s maximum delay less the east output budget (329 ps).
     - ``make port-paths``: 254.7 ps at SS (+74.6 ps), 134.4 ps at FF; the session fails where the arc is off
   * - G2
     - minor
     - A pulse of ``rst_n`` shorter than a period clears the valid and drops the response that it carries, and
       the core, which never sees the reset, does not send it again.
     - Outside the specification's minimum length of 16 cycles. The specification now asks for a glitch-free
       ``rst_n`` and says what a short pulse does.
     - None: no run drives a pulse under the minimum
   * - G3
     - minor
     - Several statements were no longer true: every core register has a synchronous reset, ``rst_n`` meets only
       the synchroniser, the scan flop counts, the crossing entry's reason, a run name that no longer exists.
     - Corrected in the specification, the interface note, the integration notes and the configurations.
     - None needed
   * - G4
     - minor
     - The fault's paragraph said no beat is accepted in the first three edges, where the note says such a beat
       is lost, and gave edge counts that hold only when the first synchroniser stage takes the fall at once.
     - Corrected.
     - None needed
   * - G5
     - minor
     - The one-period maximum delay on ``rst_n`` alone does not bound when the valid falls, so "low from its fall
       on" rested on this layout's short wire.
     - The note gives the bound, 329 ps after the fall at the pin, which the port path report times.
     - ``make port-paths``
   * - G6
     - minor
     - A beat whose valid is high when ``rst_n`` falls is cut short and never transferred, which the rule did not
       say.
     - The note says it.
     - Run ``test=reset``, offset 0 of each kind
   * - G7
     - minor
     - The valid flop is out of scan, so its input gate, the clear's gate and the output buffers are not tested by
       scan, and a part whose clear does not work passes scan, MBIST and IDCODE.
     - The specification and the integration notes name the loss and a functional tester check (``ul_out_tvalid``
       low with ``rst_n`` low).
     - None: capture is not simulated
   * - G8
     - minor
     - The placer put the valid flop beside the reset synchroniser, 108 um from its pin, with a BUFx6f between,
       so the east edge's worst output path is now the valid's.
     - Placement puts every east-edge port register, the valid's flop among them, beside its pin and keeps it
       there, and the note's rule reads as released ("next to its pin with no logic in between").
     - Floorplan check rule ``port_register_reach`` (within 15 um), placed and final layouts; ``make
       port-paths``
