Runs
====

One row per run that reached a stage. Timing is setup at the slow corner (SS,
0.63 V, 100 C) in mode ``func`` unless noted. Placement figures are from the
placer's own timer with ideal clocks and estimated wires, before any clock
tree. Every figure rests on the typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 3413a7b
     - global placement
     - +30.4
     - 0
     - not timed
     - 0.0986
     - not run
     - 6,396 placed, 20,324 core
     - ``r01_trial_placement.rst``
   * - r02
     - d6bb849, 278a68c
     - GDS, whole sign-off
     - +40.9
     - 0
     - +7.7
     - 0
     - 0
     - 6,884 placed, 26,532 die
     - ``r02_first_routed_signoff.rst``
   * - r03
     - d6bb849, 278a68c
     - GDS, whole sign-off PASS
     - +43.4
     - 0
     - +6.4
     - 0
     - 0
     - 6,874 placed, 26,532 die
     - ``r03_signoff_pass.rst``
   * - r04
     - 1d3cb93
     - clean ``make signoff``, PASS
     - +43.4
     - 0
     - +6.4
     - 0
     - 0
     - 6,874 placed, 26,532 die
     - ``r04_clean_make_signoff.rst``
   * - r05
     - b515303
     - clean ``make signoff`` at the frozen outline, PASS
     - +43.4
     - 0
     - +6.4
     - 0
     - 0
     - 6,874 placed, 26,532 die
     - ``r05_frozen_outline.rst``
   * - r06
     - 5bcf21e
     - release 1.0, clean ``make signoff`` with ``--release``, PASS
     - +43.4
     - 0
     - +6.4
     - 0
     - 0
     - 6,874 placed, 26,532 die
     - ``r06_release_1_0.rst``
   * - r07
     - 5d7cc1d
     - port registers at their pins, input registers clocked ahead, one delay cell a bit on most inputs; clean ``make signoff`` with ``--record``, PASS
     - +44.4
     - 0
     - +5.9
     - 0
     - 0
     - 6,755 placed, 26,532 die
     - ``r07_port_registers.rst``
   * - r08
     - ceb0d09
     - release 1.1, clean ``make signoff`` with ``--release``, PASS
     - +44.4
     - 0
     - +5.9
     - 0
     - 0
     - 6,755 placed, 26,532 die
     - ``r08_release_1_1.rst``
   * - r09
     - 019c23f
     - supply grid from the currents (M8 over M6, narrow M7 landings, M5 straps over the memories), IR 1.30% and 1.34%; clean ``make signoff`` with ``--record``, PASS
     - +56.6
     - 0
     - +7.1
     - 0
     - 0
     - 6,752 placed, 26,532 die
     - ``r09_power_grid.rst``
   * - r10
     - 91b06ca
     - release 1.2, clean ``make signoff`` with ``--release``, PASS
     - +56.6
     - 0
     - +7.1
     - 0
     - 0
     - 6,752 placed, 26,532 die
     - ``r10_release_1_2.rst``
   * - r11
     - 3641477
     - release 1.3 change on the rebuilt release 1.2 database (272 cells added, 57 removed, none moved); clean ``make signoff`` with ``--record`` for both configurations, PASS
     - +56.6
     - 0
     - +7.5
     - 0
     - 0
     - 6,784 final, 26,532 die
     - ``r11_release_1_3_change.rst``
   * - r12
     - b695c5d
     - release 1.3, clean ``make signoff`` with ``--release``, PASS for release 1.2 and the change
     - +56.6
     - 0
     - +7.5
     - 0
     - 0
     - 6,784 final, 26,532 die
     - ``r12_release_1_3.rst``
   * - r13
     - 0ce7fda
     - release 2.0: the release 1.3 change in the sources, 37 spare cell islands (809 spares, 137 tie cells), repairs aiming at 45 ps; clean ``make signoff`` with ``--record``, PASS
     - +85.5
     - 0
     - +8.5
     - 0
     - 0
     - 6,787 logic and 111 spares final, 26,532 die
     - ``r13_release_2_0.rst``
   * - r14
     - 8e6570a
     - release 2.0, clean ``make signoff`` with ``--release``, PASS, GDS byte for byte that of r13
     - +85.5
     - 0
     - +8.5
     - 0
     - 0
     - 6,787 logic and 111 spares final, 26,532 die
     - ``r14_release_2_0.rst``
   * - r15
     - 65fe704
     - release 2.0 laid out again with the free sites inside the islands blocked until fill, so no clock buffer stands among the spares; clean ``make signoff`` with ``--record``, PASS
     - +74.1
     - 0
     - +3.8
     - 0
     - 0
     - 6,768 logic and 111 spares final, 26,532 die
     - ``r15_release_2_0.rst``
   * - r16
     - 5f6f028
     - release 2.0, clean ``make signoff`` with ``--release``, PASS, GDS byte for byte that of r15
     - +74.1
     - 0
     - +3.8
     - 0
     - 0
     - 6,768 logic and 111 spares final, 26,532 die
     - ``r16_release_2_0.rst``
   * - r17
     - 7bc5fb6 and the fixes up to b240c3f
     - release 2.1, the metal-only change on r16's release 2.0 database in a working clone; the change's sign-off with ``--record``, PASS; every own step passed after the final floorplan check took the change's spare plan
     - +74.1
     - 0
     - +3.4
     - 0
     - 0
     - 6,771 logic with the 19 used spares, and 109 free spares; no cell added
     - ``r17_release_2_1_change.rst``
   * - r18
     - 1199e4e
     - release 2.1, clean ``make signoff`` with ``--release``: release 2.0 rebuilt to its digest and signed off, the change built and signed off, PASS; GDS byte for byte that of r17
     - +74.1
     - 0
     - +3.4
     - 0
     - 0
     - 6,771 logic with the 19 used spares, and 109 free spares; no cell added
     - ``r18_release_2_1.rst``
   * - r19
     - 36243ef
     - the 1.2 GHz trial: release 2.1's RTL at 833 ps to GDS, the grade's timing groups; FAIL on ``clu_valid`` into the cluster input clock gates
     - -10.3 (833 ps)
     - -16.3
     - +5.1
     - 0
     - not run
     - not measured
     - ``r19_trial_1200.rst``
   * - r20
     - 2d9663b
     - the clock gates off the port's hold cell; whole sign-off at 1.2 GHz, FAIL on the ``control`` run at 1 ps precision and on hold
     - +59.7 (833 ps)
     - 0
     - +4.8
     - 0
     - 0
     - 7,316.9 placed
     - ``r20_hold_cell_split.rst``
   * - r21
     - 13af3dc with input cells for 12 ps
     - tie-high loads; the grade's timing groups and the own steps, bus plan FAIL
     - +53.6 (833 ps)
     - 0
     - +6.6
     - 0
     - not run
     - not measured
     - ``r21_tie_high_loads.rst``
   * - r22
     - 3e86e5d, then 9c03724
     - synchronizers together; the grade's timing groups, shift hold +3.8 ps, then +11.2 ps with the routed shift pass
     - +61.4 (833 ps)
     - 0
     - +11.2
     - 0
     - not run
     - not measured
     - ``r22_synchronizers_shift_hold.rst``
   * - r23
     - 9c03724
     - release 3.0, clean ``make signoff`` with ``--record``: PASS at 1.0 GHz and, run again in the same clone after the grade's design file was built, at 1.2 GHz; every own step passed
     - +228.4 (1.0 ns), +61.4 (833 ps)
     - 0
     - +11.2
     - 0
     - 0
     - 7,275.3 placed
     - ``r23_release_3_0.rst``
   * - r24
     - 2d0b550
     - release 3.0, clean ``make signoff`` with ``--release``: PASS at 1.0 and 1.2 GHz, every own step passed; GDS byte for byte that of r23
     - +228.4 (1.0 ns), +61.4 (833 ps)
     - 0
     - +11.2
     - 0
     - 0
     - 7,275.3 placed
     - ``r24_release_3_0.rst``
   * - r25
     - 2d0b550 (run r24's build)
     - power record of release 3.0 at both grades: logic 27.27 and 32.73 mW, 4,326 hold cells, gates open 97% at full rate
     - +228.4 (1.0 ns), +61.4 (833 ps)
     - 0
     - +11.2
     - 0
     - 0
     - 7,275.3 placed
     - ``r25_power_record_3_0.rst``
   * - r26
     - 93ac9f7
     - GDS from r24's placement, sign-off power and slack: scan chains by clock leaf and hold repaired once on routed wires, 1,074 hold cells, logic 27.16 mW
     - +228.6 (1.0 ns), +61.6 (833 ps)
     - 0
     - +9.8
     - 0
     - not run
     - not measured
     - ``r26_hold_at_cause.rst``
   * - r27
     - 809df55
     - r26 with the threshold recovery: 8,597 cells to RVT, logic 26.96 and 32.36 mW
     - +197.8 (1.0 ns), +30.8 (833 ps)
     - 0
     - +9.8
     - 0
     - not run
     - not measured
     - ``r27_threshold_recovery.rst``
   * - r28
     - 809df55 with RVT tree buffers and a 25 ps setup margin
     - GDS from r24's placement, sign-off power and slack: RVT clock tree, 0.18 mW more than r27 and a port register 42.5 ps off, not taken
     - +193.0 (1.0 ns), +26.0 (833 ps)
     - 0
     - +8.7
     - 0
     - not run
     - not measured
     - ``r28_rvt_clock_tree.rst``
   * - r29
     - f13d5b9, with the goal rows in ``tb/pending``
     - release 3.1, clean ``make signoff`` with ``--record``: OPEN at both grades with only the logic power goal open; every own step but the bus plan passed, which passed with its top-level legs updated
     - +197.8 (1.0 ns), +30.8 (833 ps)
     - 0
     - +9.8
     - 0
     - 0
     - 7,062.5 placed
     - ``r29_release_3_1.rst``
   * - r30
     - 0686cce
     - release 3.1, clean ``make signoff``: OPEN at both grades with only the logic power goal open, record 21 of 21, every own step passed; GDS byte for byte that of r29
     - +197.8 (1.0 ns), +30.8 (833 ps)
     - 0
     - +9.8
     - 0
     - 0
     - 7,062.5 placed
     - ``r30_release_3_1.rst``
   * - r31
     - 0686cce with the indexed neutral storage
     - trial, GDS from synthesis, sign-off power and slack: 1.68 and 2.02 mW less (logic 25.28 and 30.34 mW), hold at FF in shift +3.6 ps at a chain head
     - +196.5 (1.0 ns), +29.5 (833 ps)
     - 0
     - +3.6
     - 0
     - not run
     - not measured
     - ``r31_neutral_store_trial.rst``
   * - r32
     - 9c4f4a0
     - candidate with the indexed storage: GDS, then stopped in the hand-off's chip-level trial (two end-of-line keep-out markers on ``trk_data[18]``); not taken
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - ``r32_neutral_store_candidate.rst``
   * - r33
     - dbbee7d, 204f19e
     - pin access at ``trk_data[18]``: r32's abstract passes the chip-level trial without the old clean-up; the pin check fails r30's and r32's DEFs (675 and 705 findings) and passes the first layout with the clear tracks, whose three trial cases pass
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - ``r33_pin_access.rst``
   * - r34
     - 8a7f454
     - port budgets' reference register picked on the wires (DR-52, DR-53): routed hold stage on copies of r32's database, 1,126 to 71 hold cells; back end from r31's placement, sign-off's slack check with hold at FF +7.1 ps in both modes
     - +197.1 (1.0 ns)
     - 0
     - +7.1
     - 0
     - not run
     - not measured
     - ``r34_port_budget_reference.rst``
   * - r35
     - 8a7f454, 0235884
     - release 3.2's candidate: GDS, hand-off with the chip-level trial passing, whole sign-off at both grades with ``--record``: OPEN with only the logic power goal open; every own step passed but the floorplan check (accumulators 27% within reach of their islands)
     - +196.9 (1.0 ns), +29.9 (833 ps)
     - 0
     - +5.5
     - 0
     - 0
     - 7,119.9 placed
     - ``r35_release_3_2_candidate.rst``
   * - r36
     - d933aac
     - clean ``make signoff`` with ``--record``, stopped after the 1.0 GHz sign-off (hold at FF +4.5 ps, under the goal); the routed hold stage again with a 10 ps target on its routed database: hold +8.5 ps at sign-off
     - +194.0 (1.0 ns)
     - 0
     - +8.5
     - 0
     - 0
     - 7,114.6 placed
     - ``r36_hold_target.rst``
   * - r37
     - fc54437
     - release 3.2, clean ``make signoff`` with ``--record``: OPEN at both grades with only the logic power goal open; every own step passed but the bus plan, which passes with its top-level legs updated
     - +194.0 (1.0 ns), +27.0 (833 ps)
     - 0
     - +8.5
     - 0
     - 0
     - 7,119.9 placed
     - ``r37_release_3_2.rst``
   * - r38
     - 006ed07
     - release 3.2, clean ``make signoff`` with ``--release``: FAIL at both grades on the logic power goal alone, record 21 of 21, mutants 90% and 100% by the design's own bench, every own step passed
     - +194.0 (1.0 ns), +27.0 (833 ps)
     - 0
     - +8.5
     - 0
     - 0
     - 7,119.9 placed
     - ``r38_release_3_2_bars.rst``
