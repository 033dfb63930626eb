r27 to r30: the routed design of the gated layout
=================================================

Runs r27 to r30 build on the tree of run r26 and were each built to GDS.
Each changed one thing that the routed design of the run before had shown.
The figures are the flow's own, from its final reports, and from ``signoff
run --only slack,electrical`` where named.

.. list-table:: Routed layouts
   :header-rows: 1
   :widths: 8 12 34 46

   * - Run
     - Commit
     - Change
     - Routed design
   * - r27
     - 6d0ad1a
     - setup repair rebuilds no cones of logic
     - 57 nets over 87 ps before the routed-design repair (run r26: 500);
       after six rounds, two clock nets behind RTL gates at 55.1 and
       52.6 ps, over the 50 ps clock limit
   * - r28
     - 9625f52
     - a buffer right behind a clock gate is not enlarged where the gate's
       net would pass its target
     - the buffer behind ``forward.return_rx_gate`` stayed ``BUFx8`` and its
       seven leaf buffers read 53 to 55 ps
   * - r29
     - 1d90d2d
     - ``BUFx12`` added to the clock sizes between ``BUFx8`` and
       ``BUFx12f``
     - clock nets within the limit; one data net at 116 ps on every
       corner and mode (sign-off ``electrical``), setup and hold met
       (sign-off ``slack``, 42 of 42)
   * - r30
     - 022d383
     - the routed-design repair splits a failing 2-pin net that detours
     - no transition, load or timing violation in the flow's final
       reports; the repair converged in five rounds

In run r27 the clock-tree stage had enlarged the buffer behind
``forward.return_rx_gate`` and behind ``decode.word_gate`` to ``BUFx12f``
(2.26 fF input) to sharpen their own nets. The gates are the RTL's
``ICGx1`` cells, which have no larger size and reach 45.6 ps at 2.88 fF at
SS, so their nets then read 55.1 and 52.6 ps on the routed design, where no
repair could reach them. The stage now takes such a step back where the
gate's net would pass the target (run r28), and the sizes that sharpen a
clock net include ``BUFx12``, which drives about as ``BUFx12f`` with half
its input (run r29).

The net of run r29 ran 21 um from a buffer in the channel east of macro 3
of bank 1 to one in the channel west of it. The router drew it over the
macro at y = 57 um, where M6 had room, with 170 um of wire, and no driver
meets 90 ps over that. The repair does not cut routed nets, and its log
named the driver as one whose limit it could not meet. A failing 2-pin net whose wire is more than
four times its half perimeter is now split by a ``BUFx8`` in the column of
each pin at the far side of the detour. In run r30 the rounds split nine
such nets, of 89 to 167 um over 15 to 32 um::

   eco: net86976 of 135.0 um over 28.0 um split at y = 59.3 um
   eco: net80260 of 166.6 um over 30.1 um split at y = 57.6 um
   eco round 1: 374 nets touched
   eco round 2: 110 nets touched
   eco round 3: 14 nets touched
   eco round 4: 21 nets touched
   eco round 5: 2 nets touched

.. list-table:: Flow figures of the routed layouts
   :header-rows: 1

   * - Figure
     - r27
     - r28
     - r29
     - r30
   * - setup WNS at SS (ps)
     - +19.5
     - +7.3
     - +12.1
     - +14.4
   * - hold WNS at FF (ps)
     - +7.8
     - +8.2
     - +4.5
     - +4.5
   * - transition violations after the repair
     - 4
     - 8
     - 1
     - 0
   * - global route overflow (tracks on edges)
     - 433 on 422
     - 482 on 465
     - 160 on 159
     - 160 on 159

Run r30 is the layout of release 1.2, signed off in its own record.
