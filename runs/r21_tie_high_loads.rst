r21: tie-high loads and input cells chosen for 12 ps
====================================================

A working clone of commit 13af3dc (each island's tie-high spare drives
input B of its first NAND2) with the input pin cells chosen for 12 ps
(``PORT_HOLD_MARGIN``), built from synthesis: ``make final``, the
sign-off command's timing groups with the grade's configuration
(``--only slack,clocks,electrical,parasitics,corners``), the worst-path
step, the hand-off views and the own steps that read only the layout.

::

  input hold cells: 377 of the inputs missed the margin, given 375 HB4xp67_ASAP7_75t_R, 1 HB3xp67_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_R
  PASS  slack        36 of 36 items passed, 215 s
  PASS  clocks       10 of 10 items passed, 731 s
  figures: period_ns=0.833 setup_slack_ns=0.053616 hold_slack_ns=0.006608

Setup at SS was +53.6 ps (``clu_valid`` into its register through the pin
cell), hold at FF +10.1 ps in ``func`` (``ft_in``: +11.6 ps) and +6.6 ps in
``shift``, on ``scan_in[4]`` into the first flop of chain 4. The request
synchronizer kept +625.1 ps and the reset synchronizer +633.2 ps at SS,
with their stages 33.5 um and 18.5 um apart.

The bus plan failed on four buses: ``clu_valid`` with two inserted
repeaters (the pin cell and the gates' new port buffer) against a plan of
one, and three that the folded sources' layout brings and the plan did not
hold (``config_regs.neutral_enable``, 25 x 55 um; ``sequencer logic ->
top``; ``assembly logic -> top``, 90 x 10 um). Every other own step passed:
the four-state reset run, the scan flush, the clock tree (port registers
within 41 ps), the hold count, the Vt mix (0% SLVT), both floorplan checks,
the hand-off and chip-trial checks against their bad inputs, the tracks
under the grid (M7 12.1%) and the ``REGIONS`` wrap bench.
