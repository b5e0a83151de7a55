r29: release 3.1, recorded
==========================

A clean clone of commit f13d5b9, with the two goal rows moved from
``signoff/pending`` to ``tb/pending`` in its working tree before the
sign-off began (commit c063a71), built with
``make signoff SIGNOFF_FLAGS=--record`` in 4,671 s. Both configurations
wrote their rows of ``runs/signoff.csv`` and ended SIGNOFF OPEN with only
the logic power goal open, every other check passing:

::

  OPEN  goals        10 of 11 items passed, 0 s
          fail logic_power_mw: 26.963 (at most 24.5) [open: 26.96 mW against 24.5 mW (trial r27), ...]
  SIGNOFF OPEN bolster_pfl (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  OPEN  goals        11 of 12 items passed, 0 s
          fail logic_power_mw: 32.364 (at most 29.5) [open: 32.36 mW against 29.5 mW (trial r27), ...]
  SIGNOFF OPEN bolster_pfl_1200 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff: failed: bus-plan

The layout is run r27's again: the same 8,597 cells took the regular
threshold, and the figures below equal r27's. Of the own steps only the bus
plan failed. Its two buses of top-level logic (``sequencer logic -> top``,
``assembly logic -> top``) are the legs that the layout's repairs put into
the top module, and this layout's repairs put fewer there: the sequencer's
bus carries 2 bits where release 3.0's carried 12, and reaches only the
minimum pT's copy and the station, and the assembly's no longer reaches
``cand_valid``. The plan now lists the sinks that this layout's buses
reach, with the reason, and ``doc/bus_plan.rst`` was regenerated from this
run's final DEF::

  PASS: 35 long buses and 62 planned ones, every one with the planned stations and repeaters and on its planned layers, M7 or below

Worst setup paths at SS at 0.833 ns, by stage group (worst-path record):

::

  share add loop (accumulator)           30.8  tiles[0].tile.link_delay[21]$_DFF_P_/QN -> tiles[0].tile.accumulator[19]$_DFF_P_/D
  pair unit squares                      32.2  tiles[3].tile.pairs[0].pair.phi_magnitude[6]$_DFF_P_/QN -> tiles[3].tile.pairs[0].pair.distance2[19]$_DFF_P_/D
  column sum                             33.3  tiles[1].tile.pairs[0].pair.link$_SDFF_PP0_/QN -> columns[0].column_sum.partial_sum[16]$_DFF_P_/D
  share divider                          31.1  columns[1].divider.divisor[42]$_DFF_P_/QN -> columns[1].divider.remainder[77]$_DFF_P_/D
  candidate assembly                     33.6  assembly.data_result[2]$_DFF_P_/QN -> assembly.product_low[25]$_DFF_P_/D
  sequencer                              32.3  sequencer.load_beat[2]$_DFF_P_/QN -> sequencer.station_track[73]$_DFF_P_/D
  clu_* inputs                           44.5  clu_valid -> cluster_writer.input_gate.gate_cell_copy2/ENA
  request synchronizer                  662.2  control_port.request_sync.meta$_DFF_P_/QN -> control_port.request_sync.q$_DFF_P_/D
  reset synchronizer                    630.2  reset_tree.synchronizer.meta$_DFF_P_/QN -> reset_tree.synchronizer.q$_DFF_P_/D

The threshold recovery brought the deep groups to within 3 ps of each
other, 25 ps over the grade's goal of 15 ps.

==========================================  ==============  ==============
figure                                      r23 (3.0)       r29 (3.1)
==========================================  ==============  ==============
setup at SS, ``func``, 1.0 / 1.2 GHz        +228.4, +61.4   +197.8, +30.8
setup at SS, ``shift``, 1.0 / 1.2 GHz       +413.6, +246.6  +369.0, +202.0
hold at FF, both modes                      +11.2 ps        +9.8 ps
port skew (sign-off)                        29.0 ps         34.5 ps
``power_mw``, 1.0 / 1.2 GHz                 72.5, 86.7 mW   72.2, 86.3 mW
logic power, 1.0 / 1.2 GHz                  27.27, 32.73    26.96, 32.36
clock tree and gates, 1.0 GHz               5.33 mW         5.33 mW
register clock pins, 1.0 GHz (estimate)     7.53 mW         7.55 mW
hold cells (input pins)                     4,326 (377)     1,074 (377)
``leakage_power_mw``                        2.09 mW         2.08 mW
LVT cells in the final netlist              not counted     10,313 (23.4%)
static drop, 1.0 / 1.2 GHz                  1.34%, 1.59%    1.34%, 1.59%
placed cells (sign-off)                     48,448          44,993
utilization, final with repair cells        53.11%          52.06%
wire length                                 283,322 um      286,192 um
synchronizer resolution at SS, 1.2 GHz      +660.2, +658.4  +662.2, +630.2
mutants, all and control                    86.7%, 100%     90.0%, 100%
coverage, lines and branches                100%, 100%      100%, 100%
latency, interval, feedthrough              47, 8, 3        47, 8, 3
==========================================  ==============  ==============

The spare plan held (946 cells in 37 islands, every tie-high loaded, reach
24.0 um), the eight chains kept 1,126 flops each with a true output in the
final scan flush, and the synchronizers' stages stand 0.3 um apart. The
power record took each of the 358,633 instances once at both grades.
