Lakeside-QRX integration notes
==============================

Lakeside-QRX is delivered to the chip top as a hard block, one copy for each
200GbE port. Its core is planned at 420 x 105 um inside a die of 424 x 109 um,
a 4:1 strip that is placed between the crypto engine on its north long edge
and the transport engine on its south long edge, with the register port on
the west edge and the test ports on the east edge. These sizes follow from
the estimated cell area in the Lakeside-QRX specification, section
Floorplan, and the first synthesis replaces them.

The block routes its signals on M1 to M7 and its power on M8 and M9. The
chip top routes no wire of its own over the block, apart from the supply
straps that join the block's M9 pins.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - Corners
   * - GDS
     - the routed block with the macros' layout merged
     -
   * - LEF abstract
     - outline, signal pins with their layers, supply pins on M9,
       obstructions on M1 to M9
     -
   * - Liberty
     - timing model of the ports, with the clock insertion delay of the
       block's tree in the arcs
     - SS, TT, FF
   * - Verilog netlist
     - the routed netlist with the scan chains stitched
     -
   * - SPEF
     - extracted parasitics of the routed block
     - SS, TT, FF
   * - SDC
     - constraints of the func and shift modes, arranged by clock and
       interface
     -
   * - grade set-up
     - the script that applies the long-life grade (derates, transition
       limits, clock-layer rule) and only tightens the kit
     -

Each Liberty view is written in a session with that corner alone, from an
SDC without driving cells on the clock ports. With several corners loaded
each view would carry the slow clock-to-output, and a driving cell on the
clock port would be counted into each arc. The macro has only a typical
view, and the arcs through a macro are estimates.

A Liberty view leaves out the paths inside the block. The chip's timing must
therefore also be checked flat, with the block's netlist and SPEF read under
its instance, and a few picoseconds of hold margin should be kept inside the
block for the difference.

None of these views has been built yet.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Edge, layer
     - What the top provides
   * - ``clk``
     - north middle, M7
     - 1.06 GHz (0.943 ns) in func and 100 MHz in shift, with edges of
       50 ps or less at the pin
   * - ``reg_clk``
     - west, M4
     - 100 MHz in both modes, asynchronous to ``clk``
   * - ``rst_n``
     - north, M5
     - core reset, active low, asserted asynchronously, released at any time
   * - ``reg_rst_n``
     - west, M4
     - register-port reset, active low, asserted asynchronously, released at
       any time

Neither clock is divided inside the block, and the block drives no clock
out. Each reset is released inside the block through its own synchronizer,
so the top needs no synchronizer of its own and can release it at any
point of the clock. The host's side of the register port must be in the
same reset domain as ``reg_rst_n``, so that ``reg_req`` drops with it.

The readies and valids that the block drives on ``clk`` links
(``cry_dec_req_ready``, ``cry_cmt_ready``, ``cry_dec_rsp_valid``,
``trn_vrd_valid``, ``trn_ack_valid``) fall as soon as ``rst_n`` is asserted,
through the synchronizer's clear and a gate, without waiting for a clock
edge. The block bounds its part of this path with a written exception. The
top must bound the rest, from its reset source to ``rst_n`` and from these
outputs to the engines' registers, so that an engine does not count a
transfer at the edge at which the block's reset clears the logic behind the
port.

Port timing
-----------

The port budgets count from the mean arrival of ``clk`` at the block's port
registers, which the Liberty view gives as the clock insertion delay. The
top must balance the engines' clocks against it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Ports
     - Edge, layer
     - External delay
     - What the top must meet
   * - ``cry_*``
     - north above the centre, M5
     - 425 ps
     - inputs reach the pin within 425 ps of the clock at the block and do
       not change before it (minimum 0), outputs reach the engine's
       registers, with their setup, within 425 ps
   * - ``trn_*``
     - south between banks 1 and 2, M5
     - 380 ps
     - the same with 380 ps
   * - ``reg_*``
     - west, M4
     - 5 ns on ``reg_clk``
     - the same with 5 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east, M4
     - static in func, timed at 100 MHz in shift
     - ``test_mode`` and ``scan_en`` at 0 in func and at 1 in shift

All block inputs are registered at the edge and all outputs come from
registers, except ``cry_dec_rsp_ready``, ``trn_vrd_ready`` and
``trn_ack_ready``. These three go straight to the pop of an output register
and are the tightest inputs of the block. Their timing into the block is
ordinary setup to ``clk`` within the budget above.

Scan
----

The block has 17 chains. Chains 0 to 15 shift on ``clk`` and chain 16 on
``reg_clk``. The chains invert, because the scan flops have only an inverted
output. The top connects ``scan_in[16:0]`` and ``scan_out[16:0]`` to its scan
controller and drives ``test_mode`` and ``scan_en``. In shift mode
``test_mode`` passes each reset pin straight to the block's registers, and the
tester controls both resets.

Supply pins and IR drop
-----------------------

The block's supply pins, VDD and VSS, are its M9 straps, which run north to
south across the block over an M8 mesh. The top joins them by continuing or
overlapping its own M9 straps on the same tracks. The grid below M9 is
described in the Lakeside-QRX specification, section Power grid.

The static IR drop inside the block is held within 3% of the supply for
each rail, measured from its M9 pins (about 19 mV at the slow corner's
0.63 V). The drop of the chip's own grid, from the bumps to these pins,
adds to it. The chip's budget for a rail must therefore leave 3% to each
copy of the block. The block's power is taken as 3 mW for each of the twelve macros
(36 mW) plus the logic's power at the workload's activity, which has not
been measured yet.

What the top must provide
-------------------------

* The two clocks and two resets as above, with ``clk`` reaching the M7 pin at
  the middle of the north edge.
* The crypto engine to the north and the transport engine to the south,
  with their links inside the port budgets and following the valid/ready
  rules of the Lakeside-QRX interface, section Ports.
* A host driver for the register port in the ``reg_rst_n`` domain, which
  follows the four-phase handshake and the command rules of the
  Lakeside-QRX interface, section Register port.
* ``test_mode`` and ``scan_en`` tied low in functional use, and the 17 scan
  chains joined to the chip's scan controller.
* M9 supply straps joined to the block's pins, and no other wire over the
  block.
* A flat timing check of the chip with the block's netlist and parasitics.
