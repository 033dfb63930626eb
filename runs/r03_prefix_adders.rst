r03: prefix adders and a synthesis margin
=========================================

Synthesis was run without the full-adder and majority cells, which leaves
it prefix adders, and with 40 ps of extra setup uncertainty on ``clk`` for
synthesis alone. A trial at 100 ps of margin missed its own target by 57 ps
and raised SLVT to 19.7%, and one at 80 ps raised SLVT to 22.1% with the
ripple chains still in place, so 40 ps without full adders was taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Cells after synthesis
     - 32,471
     - 34,031
   * - SLVT share
     - 15.8%
     - 20.5%
   * - WNS (ps)
     - -80.2
     - -83.3
   * - MD loop slack (ps)
     - -13.1
     - +48.7

The decode bounds and the MD loop now meet. Every remaining miss is a path
from ``cry_dec_rsp_ready`` or ``trn_ack_ready`` into a FIFO head register,
-83 ps at worst. After the 425 ps input delay the ready passed about
fourteen levels of logic, because synthesis had merged the pop into the
head's data mux, and then three buffer levels for the fan-out.

The clock tree, hold, routing and sign-off were not run for this record.
