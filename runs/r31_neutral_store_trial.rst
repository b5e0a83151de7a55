r31: the neutral delay as indexed storage (trial)
=================================================

A working clone of commit 0686cce with the column sums' neutral delay
stored in 19 indexed entries (the change of commit 0363e1f, without its
comment edits), built from synthesis to the GDS, then the sign-off's
``design`` and ``bench`` checks and ``--only power,slack`` at both grades.

The bench passed all 15 cases. A copy that reads one entry too far back
failed it, so the bench sees this path:

::

  PASS  bench        15 of 15 items passed, 32 s
  (one entry too far back)
  FAIL  bench        4 of 15 items passed, 31 s
          fail run/test=workload: BENCH FAIL 2878 errors, after: ERROR candidate mismatch at edge 58: ...

The floorplan stood at 49.53% (49.33% before) with 9,018 flops (10 more,
the write indexes) and 38 more clock gates, open in 5.4% of cycles.

===========================================  =========  =========
figure                                       r27        r31
===========================================  =========  =========
column sums at 1.0 GHz                       2.385 mW   1.205 mW
register clock pins at 1.0 GHz (estimate)    7.545 mW   6.725 mW
clock tree leaf buffers at 1.0 GHz           3.479 mW   3.020 mW
tree and gates at 1.0 GHz                    5.331 mW   4.776 mW
hold cells in all                            1,074      1,576
``power_mw`` at 1.0 GHz                      72.235 mW  70.551 mW
``power_mw`` at 1.2 GHz                      86.299 mW  84.278 mW
logic power at 1.0 GHz                       26.963 mW  25.280 mW
logic power at 1.2 GHz                       32.364 mW  30.344 mW
setup at SS at 0.833 ns (sign-off)           +30.8 ps   +29.5 ps
hold at FF, ``func`` (sign-off)              +9.8 ps    +7.1 ps
hold at FF, ``shift`` (sign-off)             +9.8 ps    +3.6 ps
===========================================  =========  =========

The change saved 1.68 mW at 1.0 GHz and 2.02 mW at 1.2 GHz, more than the
1.2 mW that the record promised, because 760 flops left the leaf buffers'
loads and 77 leaf buffers went. The logic stands 7.3% under release 3.0
at both grades, still over the goals of 24.5 and 29.5 mW.

Two figures missed. Hold at FF in ``shift`` was +3.6 ps at sign-off on the
head of chain 4 (``scan_in[4]`` to ``columns[0].divider.token[8][2]``),
which the flow's timer had read at +11.7 ps, under the goal of 5 ps, so the
chain heads' margin at the clock tree stage goes from 35 to 45 ps (commit
9c4f4a0). The routed hold stage also put about 190 of its 1,125 cells on
``ft_out`` bits, for output hold that the sign-off reads at +40.7 ps at
FF, so its timer is pessimistic on these outputs; the count stays under
the bar of 2,163.
