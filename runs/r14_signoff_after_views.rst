r14: whole sign-off with the pending list empty
===============================================

``make signoff`` on a clean checkout of 8c9f138, with an empty build
folder, rebuilt synthesis and the flow to GDS, ran the whole sign-off
without the release bars and then the project's own checks, in 50.8 minutes.
Its ``final.def`` is byte for byte that of the release run r10, and
``signoff/pending`` was empty, since r11 cleared the view read-back::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release)
     - r14
   * - setup slack, func, SS
     - +32.7 ps
     - +32.7 ps
   * - hold slack, FF
     - +6.7 ps
     - +6.7 ps
   * - port skew, SS
     - 17.5 ps
     - 17.5 ps
   * - static IR drop, worst rail
     - 2.20%
     - 2.20%
   * - power on the workload
     - 81.5 mW
     - 81.5 mW
   * - cells with a function, cell area
     - 53,881, 8,419.5 um2
     - 53,881, 8,419.5 um2
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Nothing was left out of this run. The release bars were not applied, as
they were in r10 on the same layout.
