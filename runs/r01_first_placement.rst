r01: first placement
====================

The first full-size netlist (commit queue depth 8) was placed on the
designed floorplan at 0.943 ns, with scan flops swapped in after the
floorplan and 17 chains stitched after global placement. The core is
412.0 x 102.9 um, sized for 52% utilization from 5,185 um2 of cells after
the scan swap and 16,854 um2 of macros. Placement ended at 55.7%.

Two placement densities were compared on the same netlist, each with two
seeds, after the first try at 0.60 left a serial chain of seven buffers on
the decode response ready.

.. list-table::
   :header-rows: 1

   * - Density
     - Seed 1 WNS / TNS (ps) / overflow
     - Seed 2 WNS / TNS (ps) / overflow
   * - 0.60
     - -80 / -5,088 / 1,097
     - -166 / -14,527 / 976
   * - 0.75
     - -22 / -207 / 1,582
     - -76 / -2,705 / 1,612

Density 0.75 was kept. Its worst paths all ran from ``trn_ack_ready``
through the pop of the event FIFO into its head register (-21.7 to -9.8
ps). The MD loop had +34.8 ps, from ``modify.fd_sta[0]`` to
``modify.fd_ac[66]``.

The global route's overflow (1,582 tracks on 1,462 gcell edges, 0.03% of
the capacity) lies on M6 over the innermost macros of each side and on M2
and M4 at the south edge of the centre. That is the crowding that finding
R12 predicted, so no M6 strap runs over the macro rows.

The clock tree, hold, routing and sign-off were not run for this record.
