r19: the 1.2 GHz trial, release 2.1's RTL at 833 ps
===================================================

A working clone with the sources of commit 36243ef (release 2.1 folded into
the sources, the constraints at ``CLOCK_PERIOD_PS`` = 833) ran ``make
final`` on the frozen floorplan with scan flops, clock gates, OCV and
uncertainty in, then the sign-off command's timing groups with the grade's
configuration (``--only slack,clocks,corners,parasitics,sdc``) and the
worst-path step on its parasitics. The flow was release 2.1's, unchanged
but for the period. Utilization over the L was 49.33% at the floorplan,
against 48.05% at RTL freeze and the 52% ceiling.

Placement
---------

The placer's timer (ideal clocks, estimated wires) put the worst setup slack
at SS at -1.3 ps, inside the 5% of the period (-42 ps) that the grade allows
before routing. All ten worst paths end in the pair units' squares::

    slack  cells  wires     um  group        start -> end
     -1.3  664.5    2.0   18.3  clk          tiles[9].tile.pairs[0].pair.eta_magnitude[1]$_DFF_P_/QN -> tiles[9].tile.pairs[0].pair.distance2[16]$_DFF_P_/D
      1.8  684.0    1.5   14.5  clk          tiles[1].tile.pairs[1].pair.phi_magnitude[3]$_DFF_P_/QN -> tiles[1].tile.pairs[1].pair.distance2[20]$_DFF_P_/D
      3.6  676.0    1.3   15.1  clk          tiles[2].tile.pairs[1].pair.eta_magnitude[6]$_DFF_P_/QN -> tiles[2].tile.pairs[1].pair.distance2[18]$_DFF_P_/D

Routed, on the sign-off's parasitics
------------------------------------

The flow's own timer read -33.1 ps after the clock tree and its repair,
-18.5 ps after routing and -14.2 ps after the routed hold pass. The sign-off
command's extraction gave::

  FAIL  slack        35 of 36 items passed, 390 s
          fail setup/func/SS: -0.010329 ns (at least 0), clu_valid to cluster_writer.input_gate.gate_cell_copy2/ENA; 3 of 19153 endpoints miss, by 0.01628 ns in all
  PASS  corners      11 of 11 items passed, 390 s

Only five paths lay under +42 ps (``make path-groups``), all from
``clu_valid`` into the copies of the cluster input registers' clock gate.
The worst path of each stage group (``scripts/unit_slack.tcl``, slack in
ps)::

  group                              slack ps  start -> end
  share add loop (accumulator)           63.9  tiles[1].tile.link_delay[21]$_DFF_P_/QN -> tiles[1].tile.accumulator[17]$_DFF_P_/D
  pair unit squares                      59.8  tiles[10].tile.pairs[1].pair.phi_magnitude[2]$_DFF_P_/QN -> tiles[10].tile.pairs[1].pair.distance2[15]$_DFF_P_/D
  column sum                             92.7  columns[0].column_sum.partial_sum[36]$_DFF_P_/QN -> columns[0].column_sum.sum[15]$_DFF_P_/D
  share divider                          60.9  columns[1].divider.divisor[127]$_DFF_P_/QN -> columns[1].divider.remainder[157]$_DFF_P_/D
  candidate assembly                     61.9  assembly.data_result[2]$_DFF_P_/QN -> assembly.product_low[22]$_DFF_P_/D
  sequencer                             122.3  sequencer.load_beat[1]$_DFF_P_/QN -> sequencer.station_track[36]$_DFF_P_/D
  feedthrough, inner stages             392.8  feedthrough.data[257]$_DFF_P_/QN -> feedthrough.data[393]$_DFF_P_/D
  into the SRAMs                        242.8  track_writer.link_write[1]$_SDFF_PP0_/QN -> banks[1].lanes[0].track_link.memory/ce_in
  out of the SRAMs                      233.3  banks[0].lanes[0].track_link.memory/rd_out[48] -> sequencer.station_track[36]$_DFF_P_/D
  trk_* inputs                          103.1  trk_data[14] -> track_writer.beat_data[14]$_DFF_P_/D
  clu_* inputs                          -10.3  clu_valid -> cluster_writer.input_gate.gate_cell_copy2/ENA
  ft_in inputs                          106.5  ft_in[96] -> feedthrough.data[232]$_DFF_P_/D
  cand_* outputs                        146.5  assembly.cand_data[53]$_DFF_P_/QN -> cand_data[53]
  ft_out outputs                        141.4  feedthrough.data[418]$_DFF_P_/QN -> ft_out[10]
  control port                          215.2  ctl_addr[12] -> control_port.ctl_rdata[12]$_DFFE_PP_/D
  whole design                          -10.3  clu_valid -> cluster_writer.input_gate.gate_cell_copy2/ENA

Hold at FF was +5.1 ps in both modes, on ``ft_in[51]``.

Cause of the miss
-----------------

The failing path is the port, an ``HB3xp67`` hold cell at the pin
(82.5 ps), the OR of the gate's enable with its test enable, two
inverters and the gate's enable pin (``ICGx4``, 40.9 ps of setup). The
launch counts from the mean clock arrival (261.9 ps), and the gate's clock
arrives at 152.5 ps, ahead of its registers as every gate's does. The hold
cell is there for the registers that ``clu_valid`` also feeds; the gate's
hold is met without it, since its clock is early. The design plan (section
Speed grade 1.2 GHz) takes the fix into the flow: the cell at an input pin
drives only the loads that miss hold without it, and the others get a port
buffer of their own. No group asked for a new stage or for SLVT.

Not run in this trial: the rest of the sign-off command, the own steps but
the worst-path record, and the hand-off views.
