Lakeside-QRX integration notes
==============================

Lakeside-QRX is delivered to the chip top as a hard block, one copy for each
200GbE port, so a chip holds two. Its core is 419.148 x 104.760 um inside a
die of 423.468 x 109.080 um (46,191.9 um2), a 4:1 strip that is placed
between the crypto engine on its north long edge and the transport engine
on its south long edge, with the register port on the west edge and the
test ports on the east edge. The outline was fixed at RTL freeze from the
synthesized cell area, as the Lakeside-QRX specification derives in its
section Floorplan.

The block routes its signals on M1 to M7 and its power on M8 and M9. The
chip top routes no wire of its own over the block on any layer, apart from
the supply straps that join the block's M8 and M9 pins (see Supply pins and
IR drop). The abstract obstructs every other part of the outline on M1 to
M9 and on the vias between them.

The block comes in two speed grades of the same RTL, in the same outline and
with the same pins (Lakeside-QRX specification, section Speed grades). A
chip takes one grade and the whole set of that grade's views. Every figure
in these notes is that of the release grade, whose core clock runs at
943 ps (1.06 GHz), unless it names the fast grade; section Speed grades
below gives what differs in the fast grade (892 ps, 1.12 GHz) and what the
top must do for it.

Speed grades
------------

``make views`` writes the release grade's views into ``build/views`` and
``make views GRADE=fast`` the fast grade's into ``build/fast/views``, with
the same file names, the same read-back and the same comparison with
sign-off. Their abstracts (LEF) are the same outline with the same pins,
so either grade drops into the same place of the chip and the same top
routing. The two sets must not be mixed: each grade's netlist, SPEF,
Liberty and SDC describe its own layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release grade
     - Fast grade
   * - ``clk`` period in func
     - 943 ps (1.06 GHz)
     - 892 ps (1.12 GHz)
   * - mean arrival of ``clk`` at its registers at SS, TT and FF (head of
       each hand-off SDC)
     - 232.4, 170.9 and 136.3 ps (run r43)
     - 231.7, 170.3 and 135.8 ps (run r43)
   * - mean arrival of ``reg_clk`` at SS, TT and FF
     - 121.9, 93.2 and 76.8 ps (run r43)
     - 131.0, 101.5 and 84.2 ps (run r43)
   * - ``clk`` earliest and latest arrival at the sinks, SS, rising edge
       (``min_clock_tree_path`` and ``max_clock_tree_path``, edge of 0 ps)
     - 184.3 and 264.7 ps (run r43)
     - 113.9 and 268.9 ps (run r43)
   * - intentional clock offsets inside the block
     - none
     - the 16 forwarding selects ``issue.*_select`` 106.4 ps ahead of the
       tree's mean at SS (run r43); no port register among them
   * - start of the reset bounds
     - one core period from the mean clock arrival at the registers
     - one core period from the ``rst_n`` and ``reg_rst_n`` pins
   * - worst setup at SS and hold at FF (sign-off)
     - +17.1 and +8.1 ps (run r43)
     - +30.6 and +4.6 ps (run r43)
   * - standard-cell power on the workload at TT (sign-off)
     - 7.67 mW (run r43)
     - 8.05 mW (run r43)

What the top does for each grade:

* Release grade: ``clk`` at 943 ps, the release grade's views, and the
  bound of 943 ps from ``rst_n`` through the reset-to-output arcs (see
  Reset to output and What the top must provide).
* Fast grade: ``clk`` at 892 ps with the same 50 ps edges, the fast grade's
  views, the engines' clocks balanced against the fast grade's mean
  arrival of the corner timed (the figures above, written at the head of
  each of its hand-off SDC files), the port budgets of 425, 380 ps and
  5 ns unchanged, and the bound of 892 ps from ``rst_n`` to the engines'
  registers. The block's own reset bounds in this grade count from the
  pins, so the top's part of the reset path starts at its reset source and
  ends at the block's pin.
* In the fast grade the earliest arrival of ``clk`` in the Liberty view is
  that of the 16 selects, about 70 ps before the earliest register of the
  release grade (run r43). No port is timed from or to them, so the port arcs and
  checks do not change; a top that balances its tree from the view's
  earliest and latest arrivals must allow for the wider range, and a flat
  timing of the chip shows the offset as part of the block's tree.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed layout into
``build/views``. ``VIEW_DEF`` and ``VIEW_GDS`` name another copy of a
finished layout, and ``VIEW_DIR`` another folder. The views are never
committed. The views of release 1.6.1 were built by ``make views`` for
both grades in run r43. They read back within 0.9 ps (release grade) and
1.0 ps (fast grade) at every mode and corner, and read sign-off's figures
within 0.05 ps. The sizes below, the read-back table, the abstract's
obstructions and the read-back's bad cases come from the release grade's
views of run r43; other figures name their run (release 1.6: runs r41 and
r42, release 1.4.1: run r37, release 1.4: run r36, release 1.3: run r34,
release 1.2: run r30, release 1.1: run r19).

.. list-table::
   :header-rows: 1
   :widths: 24 52 12 12

   * - File
     - Content
     - Corner or mode
     - Size
   * - ``qrx.gds``
     - the routed block with the layouts of the standard cells merged in
     -
     - 127 MB
   * - ``qrx.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9,
       obstructions on M1 to M9 and V1 to V8 apart from the pins
     -
     - 119 kB
   * - ``qrx.v``
     - the routed netlist with the scan chains stitched, without taps and
       fillers
     -
     - 5.9 MB
   * - ``qrx_SS.lib``, ``qrx_TT.lib``, ``qrx_FF.lib``
     - timing model of the ports, cell ``qrx`` in the libraries ``qrx_SS``,
       ``qrx_TT`` and ``qrx_FF``
     - func, SS, TT, FF
     - 1.7 MB each
   * - ``qrx_shift_SS.lib``, ``qrx_shift_TT.lib``, ``qrx_shift_FF.lib``
     - timing model of the ports in scan shift, cell ``qrx`` in the
       libraries ``qrx_shift_SS``, ``qrx_shift_TT`` and ``qrx_shift_FF``
     - shift, SS, TT, FF
     - 1.8 MB each
   * - ``qrx_SS.spef``, ``qrx_TT.spef``, ``qrx_FF.spef``
     - extracted parasitics of the signal nets, with the names of ``qrx.v``,
       the same extraction as sign-off's
     - SS, TT, FF
     - 130 MB each
   * - ``qrx_func_SS.sdc`` to ``qrx_shift_FF.sdc``
     - constraints of each mode at each corner, arranged by clock and
       interface
     - func, shift; SS, TT, FF
     - 7 kB each
   * - ``grade.tcl``
     - the grade set-up (derates, transition limits, clock-layer rule),
       which the SDC files source from their own folder
     -
     - 1 kB
   * - ``readback.txt``
     - the read-back of the views described below
     -
     - 8 kB
   * - ``against_signoff.txt``
     - the hand-off netlist, SPEF and SDC timed against sign-off, described
       below
     -
     - 17 kB

``manifest.txt`` holds the SHA-256 of each file.

Every cell that the GDS places must carry its own layout, and the build stops
on an empty one. The SRAM macro (``fakeram_256x128``) is the exception,
because the kit gives it no layout. It stays an empty cell of that name,
which the chip's GDS must fill or leave out of its checks.

The abstract is 423.468 x 109.08 um. Its 661 signal pins lie on their edges
and layers as the table below and the floorplan give them. VDD and VSS are
given on M8 (five east-west straps each) and M9 (20 north-south straps each).
M1 to M7 and the vias V1 to V8 are obstructed over the whole outline, and M8
and M9 over the outline less the supply pin shapes, so that a strap of the
top can land on a pin and nowhere else. Up to release 1.4 the abstract
obstructed M1 to M7 only, and a chip router or grid tool could put wires on
M8 and M9 between the supply pins, over the M7 clock trunks and buses,
which were signed off without them. The contact layer V0 lies inside the
cells' own layouts, below any layer that the top routes, and carries no
obstruction.

The SPEF files hold sign-off's extraction of the layout: the open
extractor of OpenROAD on the final DEF, with the platform's extraction
rules and cut resistances, as the specification gives them (section
Extraction and routed timing). The rules hold one model for every corner,
so the three files are the same. The flow's own timing from detailed
routing on reads the same SPEF.

Up to release 1.3 the SPEF came from the router's own extractor, which read
6.7% more capacitance from the same rules and, with no cut resistance in
the database, guessed via resistances about 1.7 times the platform's. These
notes gave the cause as an extraction without via resistance, which was
wrong. On the layout of release 1.3 the worst setup path at SS read -12.2
ps on that SPEF and +13.4 ps on sign-off's, and over its 875 worst setup
endpoints the old SPEF read up to 25.6 ps and on average 9.5 ps less slack
(run r35). A flat timing of the chip on the SPEF of release 1.3 or earlier
reads the block's paths that much too pessimistically.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session with that corner's libraries alone,
from the SDC of its mode without the ``set_driving_cell`` lines. With several
corners loaded, the fast view would carry the slow corner's delays, and a
driving cell on the clock port would be counted into every arc. The macro has
a typical view only, so the arcs through a macro are estimates.

The model writer works out a few conditional cell arcs apart from the timer.
On the release layout it took the falling arc from B2 of one OA222 on the
path of ``trn_vrd_ready`` 13.5 ps shorter at SS than the timer, and shorter
than any of that cell's arcs in the library, so the view asked 9.5 ps more
hold at that port than the layout needs (run r10). Each view is therefore
written after every delay inside the block is annotated from the timer's own
SDF of that corner. The cells and wires at the ports and all timing checks
are left out of that SDF, so that the arcs still follow the edge at each
input and the load at each output. Against views written without the
annotation, every table of the release views stays within 1.5 ps, except the
hold of ``trn_vrd_ready`` (run r11).

The model writer derates the setup, hold, pulse-width and period checks with
the grade, but writes the delay arcs (clock to output, input to output and
the clock tree paths) with the libraries' own delays. ``make views`` therefore
derates the delay tables itself. Each output's clock-to-output tables are
scaled by the ratio of its arrival from the registers with the grade's
derates to its arrival without them, early and late apart, so that the
cells and the wires of its path each keep their own derate. The
input-to-output and clock tree arcs are scaled by the grade's cell derates,
0.95 for early and 1.092 for late times. Up to release 1.4 every delay arc
took the cell derates, which gave the wires inside a late arc 1.092 in
place of 1.05. That was up to 1.8 ps pessimistic on the functional views
of releases 1.4 and 1.3, and 3.7 ps on the arcs to ``scan_out`` in shift,
whose paths cross the block. The grade must not be applied to the block's
cell again at the top.

Each functional view gives setup and hold to its clock for 341 and 339 inputs
(the two resets have no hold check), clock to output for 233 outputs, the five
reset-to-output arcs below, and the earliest and latest arrival of each clock
at the block's sinks (``min_clock_tree_path`` and ``max_clock_tree_path``).
At SS and an edge of 0 ps these are 184.3 and 264.7 ps for ``clk`` and
102.3 and 131.2 ps for ``reg_clk`` on rising edges, and 193.7 and 275.0 ps
and 110.0 and 140.7 ps on falling edges, on the release grade's layout of
release 1.6.1 (run r43). Release 1.6 gave 184.0, 277.2, 102.9 and 132.8 ps
on the rising edges (run r41), and release 1.4 192, 275, 79 and 104 ps
(run r36). Release
1.3 gave 193, 284, 77 and 101 ps on the rising edges on the router's own
extraction (run r34), and release 1.2 191, 284, 79 and 103 ps (run r30). Some ports carry no arc in func, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Reason
   * - ``test_mode``, ``scan_en``
     - held at 0
   * - ``scan_out[16:0]``
     - held at 0 by the gate with ``test_mode``
   * - ``cry_cmt_data[95:89]``, ``cry_cmt_data[255:232]``,
       ``cry_dec_req_data[47:44]``, ``reg_addr[1:0]``
     - reserved or ignored, read by no register
   * - ``cry_dec_rsp_data[63]``, ``trn_vrd_data[63:36]``
     - reserved, tied to 0

The shift views are written in the same way from the shift constraints,
with ``test_mode`` held at 1 and ``scan_en`` timed. They hold every check
and arc of the functional views and add the following. The same ports as
in func carry no arc, except ``scan_en`` and ``scan_out[16:0]``, and
``test_mode`` is held at 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Checks and arcs in shift
   * - ``scan_en``
     - setup and hold to ``clk`` and to ``reg_clk``, since it reaches the SE
       pins of the registers on both clocks
   * - ``scan_out[15:0]``
     - clock to output from ``clk``
   * - ``scan_out[16]``
     - clock to output from ``reg_clk``
   * - ``rst_n``, ``reg_rst_n``, the five reset-gated readies and valids
     - the same kinds of check and arc as in func, with the figures of
       shift, because ``test_mode`` passes each reset pin straight to the
       registers

The checks at ``scan_in[16:0]`` are those of the functional views. A few
other figures differ by a few picoseconds between the modes, such as the
hold of ``cry_cmt_valid``. The input delay of ``scan_en`` on the falling
edge of ``clk`` is part of the shift SDC only, so a top that times shift on
the abstract must set it.

.. list-table:: Which view serves which timing
   :header-rows: 1
   :widths: 22 26 52

   * - Views
     - Mode and corner
     - Left out
   * - ``qrx_SS.lib``, ``qrx_TT.lib``, ``qrx_FF.lib``
     - func at SS, TT and FF
     - ``scan_en``, ``test_mode`` and ``scan_out`` (held); the paths
       inside the block; the bounds that name ``-through`` or ``-to``
       points (see Reset to output)
   * - ``qrx_shift_SS.lib``, ``qrx_shift_TT.lib``, ``qrx_shift_FF.lib``
     - shift at SS, TT and FF
     - ``test_mode`` (held at 1); the input delay of ``scan_en`` on the
       falling edge; the paths inside the block; the same bounds
   * - ``qrx.v`` with ``qrx_CORNER.spef`` and ``qrx_MODE_CORNER.sdc``
     - every mode and corner, flat
     - nothing of the block; the top's own paths to and from it

Constraints
~~~~~~~~~~~

Each view SDC is the mode's constraint file as sign-off reads it at one
corner, with two changes. The line that sources the sign-off's helper is
left out, and the reference of each port budget is written as the clock pin
of one register of this layout, the one nearest the mean clock arrival at
that corner, which sign-off takes in its session of that corner. The top
reads the SDC of the corner that it times. Up to release 1.3 one file
served all three corners, with the register nearest the mean at every
corner, and read port paths up to 1.1 ps off sign-off's (run r35).

On the layout of release 1.4 the references of ``clk`` are
``commit_queue.slot[10].data[93]$_DFF_P_/CLK`` at SS,
``ack_fold.wb_rx[14]$_DFF_P_/CLK`` at TT and
``modify.fd_ac[14]$_DFF_P_/CLK`` at FF, and that of ``reg_clk`` is
``host_port.rdata[22]$_DFFE_PP_/CLK`` at every corner, in both modes. The
header of each file gives the mean clock arrival of each clock at that
corner, the figure from which the port budgets count (see Port timing). The
shift SDC gives ``scan_en`` its input delay on the falling edge against the
same reference.

A view SDC reads with ``grade.tcl`` beside it and nothing else. It constrains
the block as the top of a timing session, on ``qrx.v`` with its SPEF, with the
driving cells and loads that sign-off uses. The reference pins exist in the
netlist only, so the SDC files do not apply to the Liberty view, whose arcs
count from the clock at the block's pin.

Reading the views in
~~~~~~~~~~~~~~~~~~~~

For the floorplan and routing of the chip, the technology LEF is read before
``qrx.lef``. For timing on the abstract, each corner reads the block's view
of that corner beside the cells of the same corner. The chip's grade is then
set, and the block's cell is taken out of it, because its arcs carry the
grade already::

   read_liberty -corner slow qrx_SS.lib
   read_liberty -corner fast qrx_FF.lib
   source grade.tcl
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */qrx]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */qrx]

Shift timing on the abstract reads ``qrx_shift_SS.lib`` and the other shift
views in their place. The read-back reads the views in this way, one mode and
corner at a time. For the flat check of the chip, ``qrx.v`` is read under the
block's instance with ``read_spef -path`` and the SPEF of the corner, and the
block's own exceptions (the crossings between ``clk`` and ``reg_clk`` and the
reset bounds of the functional SDC) are carried over to that instance. The
block's SDC of that mode and corner gives them, and the comparison below shows
that the netlist, SPEF and SDC of each mode and corner read the block's paths
as sign-off does.

Reset to output
~~~~~~~~~~~~~~~

The five gated readies and valids (see Clocks and resets at the boundary)
fall on the assertion of ``rst_n`` without a clock edge. The Liberty views
give these paths as combinational arcs from ``rst_n``, for a falling input
and a falling output only. The block's SDC bounds each path from the
``rst_n`` pin to an engine's register to 943 ps, the functional period, with
the output's port budget as the engine's part, so the block's part is 518 ps
to ``cry_dec_req_ready``, ``cry_cmt_ready`` and ``cry_dec_rsp_valid`` and
563 ps to ``trn_vrd_valid`` and ``trn_ack_valid``.

The model writer leaves out the exceptions that name ``-through`` or ``-to``
points, and this bound is one of them. The arcs do not change with it, since every
path from ``rst_n`` has a bound of the same 943 ps, but no Liberty file can
carry a bound. The top must therefore set it. From the ``rst_n`` pin through
the block's arc to every engine register that samples one of the five
outputs, the path must stay within 943 ps, with no hold check, for example::

   set_max_delay -ignore_clock_latency 943 -through [get_pins QRX/rst_n] -to ENGINE_REGISTERS
   set_false_path -hold -through [get_pins QRX/rst_n] -to ENGINE_REGISTERS

where ``QRX`` is the block's instance. The top's reset source is a register
on ``clk``, and the path from it to ``rst_n`` is timed by the top as well. In the views of the release layout
the longest arc, at an edge of 0 ps and a load of 4 fF, is 256.9 ps at SS
(``trn_vrd_valid``), 187.9 ps at TT and 149.9 ps at FF (release 1.6.1, run
r43).

In the fast grade the bound is 892 ps and counts from the ``rst_n`` pin, so
the block's part is 467 ps to the crypto links and 512 ps to the transport
links, and the top sets ``set_max_delay -ignore_clock_latency 892`` in the
example above. The fast grade's views give the longest of the five arcs
as 255.2 ps at SS, 183.7 ps at TT and 143.9 ps at FF (run r43).

Read-back
~~~~~~~~~

``make views`` ends with a read-back and fails when a view cannot be read
back. For each mode and corner the ports are timed twice with the same
constraints, first on ``qrx.v`` with the SPEF, the libraries and the grade of
that corner, then on a wrapper that holds the block as one instance of
``qrx.lef`` and the Liberty of that mode and corner, read as above. The
constraints take the clocks, the case analysis, the 4 fF loads and the resets'
hold exceptions from the mode's SDC, and leave out uncertainty and port
budgets, so that each port is timed at zero delay from its clock at the port.
The figures are then those of the Liberty arcs. Only the ports that the mode
holds by case analysis are left out.

The read-back fails when a port of the layout is missing from the LEF or the
Liberty, when a LEF pin lies off its edge or layer, when a supply pin lies on
a signal layer or a routing layer up to the highest supply pin has no
obstruction, when a figure is timed on one side only, and when the two sides differ by more than 3 ps. A figure timed
on neither side also fails, unless the layout gives the reason: an unconnected
port, an output that is constant in the mode, or a reset without a hold check.
Each view SDC is also read on its own, against the netlist, from a folder that
holds only ``grade.tcl``. It fails on a ``source`` of a file outside that
folder, an absolute path, an error or a query that matches nothing. All six
view SDC files read cleanly.

The table gives, for each mode, corner and kind, the worst figure on each
side and the largest difference, view less layout, from ``readback.txt`` of
``make views`` on the release grade's layout of release 1.6.1 (run r43). Times
are in ps; the read-back names the reset rows "input to output". The table
is written by ``scripts/readback_table.py`` from that file (``make
readback-table``).

.. list-table::
   :header-rows: 1
   :widths: 8 8 28 8 12 12 24

   * - Mode
     - Corner
     - Kind
     - Ports
     - Layout
     - View
     - Largest difference
   * - func
     - SS
     - input setup
     - 341
     - 421.1
     - 421.1
     - +0.0 (``reg_addr[12]``)
   * - func
     - SS
     - input hold
     - 339
     - 164.3
     - 164.3
     - +0.0 (``cry_cmt_data[147]``)
   * - func
     - SS
     - clock to output, late
     - 233
     - 468.2
     - 468.5
     - +0.5 (``cry_cmt_ready``)
   * - func
     - SS
     - clock to output, early
     - 233
     - 251.1
     - 251.1
     - -0.3 (``cry_cmt_ready``)
   * - func
     - SS
     - reset to output, late
     - 5
     - 256.1
     - 256.9
     - +0.8 (``trn_vrd_valid``)
   * - func
     - TT
     - input setup
     - 341
     - 289.1
     - 289.1
     - -0.0 (``cry_cmt_data[170]``)
   * - func
     - TT
     - input hold
     - 339
     - 123.2
     - 123.2
     - +0.0 (``cry_cmt_data[150]``)
   * - func
     - TT
     - clock to output, late
     - 233
     - 344.7
     - 344.9
     - +0.3 (``trn_ack_data[23]``)
   * - func
     - TT
     - clock to output, early
     - 233
     - 184.0
     - 184.0
     - -0.2 (``trn_vrd_data[13]``)
   * - func
     - TT
     - reset to output, late
     - 5
     - 187.2
     - 187.9
     - +0.7 (``trn_vrd_valid``)
   * - func
     - FF
     - input setup
     - 341
     - 217.6
     - 217.6
     - -0.0 (``scan_in[16]``)
   * - func
     - FF
     - input hold
     - 339
     - 98.0
     - 98.0
     - -0.0 (``cry_cmt_data[195]``)
   * - func
     - FF
     - clock to output, late
     - 233
     - 275.6
     - 275.7
     - +0.3 (``reg_rdata[19]``)
   * - func
     - FF
     - clock to output, early
     - 233
     - 144.7
     - 144.6
     - -0.1 (``reg_rdata[8]``)
   * - func
     - FF
     - reset to output, late
     - 5
     - 149.2
     - 149.9
     - +0.7 (``trn_vrd_valid``)
   * - shift
     - SS
     - input setup
     - 342
     - 440.7
     - 440.6
     - +0.0 (``trn_ack_ready``)
   * - shift
     - SS
     - input hold
     - 340
     - 164.3
     - 164.3
     - +0.1 (``cry_cmt_valid``)
   * - shift
     - SS
     - clock to output, late
     - 250
     - 730.3
     - 730.4
     - +0.5 (``scan_out[14]``)
   * - shift
     - SS
     - clock to output, early
     - 250
     - 251.1
     - 251.1
     - -0.6 (``scan_out[11]``)
   * - shift
     - SS
     - reset to output, late
     - 5
     - 225.3
     - 226.2
     - +0.9 (``trn_vrd_valid``)
   * - shift
     - TT
     - input setup
     - 342
     - 318.0
     - 318.0
     - -0.0 (``rst_n``)
   * - shift
     - TT
     - input hold
     - 340
     - 123.2
     - 123.2
     - +0.1 (``cry_cmt_valid``)
   * - shift
     - TT
     - clock to output, late
     - 250
     - 526.6
     - 527.0
     - +0.7 (``scan_out[7]``)
   * - shift
     - TT
     - clock to output, early
     - 250
     - 184.0
     - 184.0
     - -0.4 (``scan_out[7]``)
   * - shift
     - TT
     - reset to output, late
     - 5
     - 163.2
     - 164.1
     - +0.9 (``trn_vrd_valid``)
   * - shift
     - FF
     - input setup
     - 342
     - 257.6
     - 257.6
     - -0.0 (``cry_dec_rsp_ready``)
   * - shift
     - FF
     - input hold
     - 340
     - 98.0
     - 98.0
     - +0.0 (``cry_cmt_valid``)
   * - shift
     - FF
     - clock to output, late
     - 250
     - 411.6
     - 412.0
     - +0.4 (``scan_out[7]``)
   * - shift
     - FF
     - clock to output, early
     - 250
     - 144.7
     - 144.6
     - -0.3 (``scan_out[8]``)
   * - shift
     - FF
     - reset to output, late
     - 5
     - 127.6
     - 128.5
     - +0.9 (``trn_vrd_valid``)

Setup and hold agree within 0.1 ps, the late clock-to-output arcs within
0.7 ps, the reset arcs within 0.9 ps and the early arcs within 0.6 ps. Before
each output's arcs took their own derate, the late arcs were up to 1.8 ps
long in func and 3.7 ps at ``scan_out`` in shift (run r37). The worst input
setup at SS is 421.1 ps in func and 440.7 ps in shift.

The abstract's obstructions are read back as well. On each routing and cut
layer from M1 to M9, the highest layer with a pin, the obstructions and pins
together must cover the whole outline, no obstruction may lie outside it,
and no obstruction may cover a supply pin. The abstract of release 1.6.1
passes on all 17 layers. M8 and M9 are obstructed over 39,540.4 and
39,486.1 um2 of the 46,191.9 um2 outline, and the supply pins take the
rest.

Each build also reads seven bad inputs, and each must fail for its reason. A
Liberty without the pin ``cry_cmt_valid`` fails with ``port cry_cmt_valid is
not in the Liberty``. The model writer's Liberty before its delay arcs are
derated fails on every delay arc (233 outputs early and late, and the five
reset arcs), for example on ``cry_cmt_ready`` at 399.6 ps against 434.7 ps
in the layout at SS (run r43). The LEF without pins fails with ``port
clk has no pin in the LEF`` and the same for every port. The mode's own
constraint file fails because it sources the sign-off's helper by an absolute
path. The layout's figures without the reasons for its untimed ports fail
with ``is timed on neither side`` at each of them. The functional Liberty
view read against the shift timing of the layout must fail at both checks
of ``scan_en`` and at both arcs of every ``scan_out`` bit with ``is timed in
the layout only``, and the build fails if one of them is missing. It also
fails at the resets, the reset-gated ports and ``cry_cmt_valid``, whose
figures differ between the modes by more than 3 ps. The abstract as release
1.4 wrote it, with obstructions on M1 to M7 alone, must fail the obstruction
read-back on V1, M8, V8 and M9, and fails on the ten layers V1 to V8, M8 and
M9 with ``of the outline neither obstructed nor pin``.

The read-back does not cover everything. The Liberty tables are compared at
one input edge (0 ps) and one load (4 fF), and each port at its worst figure
of each kind, so the check of ``scan_en`` to ``reg_clk`` is compared only
where it is the worst. The SPEF enters only through the layout's side; the
comparison below judges it. The GDS is checked for empty cells
only, and no DRC or LVS is run on it.

Against sign-off
~~~~~~~~~~~~~~~~

``make views`` also times the hand-off netlist, SPEF and SDC of each mode
and corner, with the block as the top of one session of the open timer
each, and compares the result with sign-off's run on the same layout
(``VIEW_SIGNOFF_DIR``, by default ``build/signoff/qrx``, so ``make
signoff`` comes first). It fails when the worst setup or hold slack of a
mode and corner, or the slack of any path in sign-off's setup and hold path
reports (from the path's startpoint to its endpoint), differs by more than
1 ps (``VIEW_SIGNOFF_TOLERANCE``), or when sign-off's figures or reports are
missing. At func SS it also times the worst 400 setup endpoints of each
path group on the hand-off SPEF and again on sign-off's own SPEF in the
same session, and fails on a difference over 1 ps. ``against_signoff.txt``
holds every line.

On the layouts of release 1.6.1 every figure agreed (run r43). The worst
setup and hold slack of each mode and corner came within 0.01 ps of
sign-off's, and each path of sign-off's reports within 0.05 ps, which is
the rounding of those reports, over 162 compared figures in each grade.
The worst setup slack at SS is +17.10 ps (release grade) and +30.58 ps
(fast grade) in both. The wider comparison at func SS took 880 and 875
endpoints, with a largest difference of 0.000 ps, since the hand-off SPEF
and sign-off's are the same extraction. These are the SPEF
and SDC to use for a flat timing of the chip.

Its bad case is the SPEF of release 1.3's set-up, the router's own
extractor on the same final DEF, which must fail the comparison at func SS
on the worst setup slack.

A Liberty view leaves out the paths inside the block. The chip's timing must
therefore also be checked flat, with the block's netlist and SPEF read under
its instance, and a few picoseconds of hold margin should be kept inside the
block for the difference.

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
     - 1.06 GHz (0.943 ns) in func (fast grade: 1.12 GHz, 0.892 ns) and
       100 MHz in shift, with edges of
       50 ps or less at the pin
   * - ``reg_clk``
     - west, M4
     - 100 MHz in both modes, asynchronous to ``clk``
   * - ``rst_n``
     - north, M5
     - core reset, active low, asserted from a register on ``clk`` whose
       path the top times (see below), released at any time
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
edge. The block bounds its part of this path with a written exception (see
Reset to output under Hand-off views). The top asserts ``rst_n`` from a
register on ``clk`` and times the path from that register through
``rst_n`` and these outputs to the engines' registers within the bound of
Reset to output, so that an engine does not count a transfer at the edge
at which the block's reset clears the logic behind the port. From any other
source the path would not be a timed one. The release of ``rst_n`` stays
free.

Port timing
-----------

The port budgets count from the mean arrival of each clock at the block's
registers, taken midway between the early and the late arrival as sign-off
takes it at each corner. ``make views`` writes it once, at the head of the
view SDC of each mode and corner (``# mean arrival of clk at its registers,
ps``), and that line is the figure to use. The top must balance the
engines' clocks against the figure of the corner that it times. The
figures of the specification's clock tree table are latest arrivals with
the late derates, over all flops, and are not this mean. The Liberty arcs
count from the clock at the block's pin and include the block's tree.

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
   * - ``test_mode``, ``scan_in``, ``scan_out``
     - east, M4
     - static in func, timed at 100 MHz in shift
     - ``test_mode`` at 0 in func and at 1 in shift
   * - ``scan_en``
     - east, M4
     - 0 in func; in shift, 2.5 ns after the falling edge of ``clk``
     - launched by a register on the falling edge of the shift clock,
       reaching the pin at most 2.5 ns after that edge and not before it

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

The block holds 59 clock gates: the RTL's 44 (``ICGx1``) and 15 that
synthesis inserts on the tail words of its three FIFOs (``ICGx4``). The
clock repair gives a gate whose own net is slow a larger drive: in the
layouts of release 1.6.1, six of the RTL's gates are ``ICGx2`` in the
release grade, and seven are ``ICGx2`` and three of the inserted gates
``ICGx5`` in the fast grade (run r43). The test
enable of every gate is on ``scan_en``, so while the controller holds
``scan_en`` high every gate is open and all 17 chains shift through the
gated flops. With ``scan_en`` low the gates follow their functional
enables, so a capture cycle loads a gated flop only where its enable is
true. No gate has a test enable of its own at the boundary.

The chip's test controller must drive ``scan_en`` from a register clocked
on the falling edge of the shift clock, so that a change between shift and
capture reaches the block's pin within 2.5 ns after that edge and not
before it. The shift constraints of the block state this as an input delay
on the falling edge of ``clk`` (Lakeside-QRX specification, section Scan
enable in shift), and sign-off times every path from the pin to the SE
pins and the gates' test enables at SS and FF against it. In shift,
``reg_clk`` must run at the same 100 MHz as ``clk`` and in phase with it,
since the enables of chain 16 are timed from the same edge. The shift view
SDC carries the input delay with its reference register. On the abstract,
shift is timed with the shift Liberty views, which hold the checks at
``scan_in`` and ``scan_en`` and the arcs to ``scan_out`` with the block's
clock tree in them; the input delay of ``scan_en`` comes from the top's own
constraints.

Supply pins and IR drop
-----------------------

The block's supply pins, VDD and VSS, are its M9 straps, which run north to
south across the block, and the M8 straps of the mesh below them, which run
east to west. The top joins them by continuing or overlapping its own M9
straps on the same tracks. A strap of the top over the block must lie
within a pin shape of its own rail, 1.6 um wide, since the abstract
obstructs M8 and M9 everywhere else over the outline, and the block's M7
clock trunks and buses below were signed off with no other metal above
them. The grid below M9 is described in the Lakeside-QRX specification,
section Power grid.

The static IR-drop limit of the specification is 3% of the supply for
each rail, and it is shared between the block and the chip, because their
drops add. The block takes 2%, measured from its M9 pins with the supply
held ideal there, which is 14 mV at the power corner (TT, 0.7 V), and it
signs off only within that share. The remaining 1% (7 mV at TT) is the
chip's, for its grid from the bumps to each copy's M9 pins, for each of the
two copies. The drop measured on the release grade's layout of release
1.6.1 is 6.2 mV on VDD and 12.2 mV on VSS at TT, 0.89% and 1.74% of 0.7 V,
and on the fast grade's 6.4 and 12.8 mV, 0.91% and 1.83% (run r43), all
within the block's share. The same 12.2 mV is 1.93% of the slow corner's
0.63 V. No drop was measured at the slow corner itself.

The block draws 79.6 mW at TT on the sustained workload of the testbench
(release 1.6.1, release grade, run r43), split by the sign-off as below.
The fast grade draws 82.0 mW, 8.05 mW of it in the standard cells (run
r43). Release 1.6 drew 79.6 mW (run r41), 7.64 mW of it in the standard
cells, release 1.4 79.8 mW (run r36), 7.81 mW of it in the standard cells,
and release 1.1 81.1 mW (run r19), 9.17 mW of it in the standard cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT
   * - Standard cells: sequential, combinational, clock tree
     - 7.67 mW (2.94, 2.55 and 2.18 mW)
   * - Twelve macros, from the macro's typical Liberty view
     - 35.95 mW (3.0 mW each, nearly all internal power that does not follow
       the access rate)
   * - Twelve macros, the specification's estimate added to each
     - 36.0 mW (3 mW each)
   * - Total
     - 79.6 mW

Each macro is counted at its Liberty view plus the estimate, 6.0 mW a
macro, and the IR analysis draws the same 6.0 mW at each macro. Where
either part alone is the macro's true power, the total and the IR drop
above are pessimistic by that part, about 36 mW of the 79.6 mW. The
standard cells' activity comes from a run without cell delays, so glitch
power is left out. Leakage is 1.66 mW of the total, 1.55 mW of it in the
macros' Liberty view. A chip holds two copies.

The registers take most of the standard cells' power, and it depends on
how often their clocks run. On the workload, by register group (``make
register-power``, run r30):

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Flop internal power
     - Leaf clock buffers, shared by sink
   * - behind the RTL's 44 clock gates
     - 8,111
     - 2.08 mW
     - 0.77 mW
   * - behind the 15 gates that synthesis inserts (FIFO tail words)
     - 834
     - 0.02 mW
     - 0.001 mW
   * - on the free clock
     - 559
     - 0.69 mW
     - 0.31 mW

The inserted gates stay closed on nearly every cycle of the workload, since
the tail words load on at most 0.3% of its cycles. A workload that fills
the FIFOs more often draws more, up to about 1.5 mW more in these flops
and their leaves if every word loaded on every cycle (release 1.1 layout,
run r19).

Changes in metal
----------------

The layout carries 281 spare cells in 25 clusters, each cluster with its
own tie cells, so that a small change of logic after tape-out can be made
in the metal and via layers alone (Lakeside-QRX specification, section
Spare cells). Thirteen full clusters stand in the centre region and the
north band, and one smaller cluster at the middle of each macro's pin
channel. ``make spares`` writes the list from the final layout
(``build/flow/reports/spare_cells.txt``): each spare's instance, cell,
place and orientation, its input pins with their tie nets and its output
pins, which are open. A spare is named ``spare_REGION_CLUSTER_CELL_ROW_INDEX``,
a tie ``spare_REGION_CLUSTER_tie_ROW`` with its net
``spare_REGION_CLUSTER_low_ROW``, and the tie-high of a cluster, whose
output is open, ``spare_REGION_CLUSTER_tie_high``. The spare flops are
clocked from the nearest leaf of ``clk``.

A change is made as follows.

1. The fix is written as a patch of the RTL under ``eco/``, which make
   applies to a copy of the frozen RTL. Synthesis of the copy gives the
   changed cones, and the testbench runs on the patched copy.
2. The changed logic is mapped by hand onto the spares of the cluster
   nearest the registers that it touches, within the reach that the
   specification gives for each cell. A 2:1 multiplexer is an ``AO22x2``
   with an ``INVx2`` on its select. A spare flop that takes a register
   bit is joined to a neighbouring chain in the same change, or is listed
   as untested by the scan patterns.
3. A script on the final database of this release, run as a stage of its
   own after the final stage, takes each used input off its tie net and
   joins it to its new net, joins the outputs, moves the changed loads,
   removes the wires of every net whose pins changed and routes them
   again, incrementally. No instance is added, removed, moved, resized or
   swapped, fill cells included, and the spares keep their places.

A change may touch the signal wires on M2 to M7 and the vias V1 to V6
between them. The front-end layers, the cells' own layouts with their M1,
the M1 and M2 rails, the power straps on M5 and M6, the mesh on M8 and M9
with its vias, and the pins stay as they are.

Such a change is signed off with a configuration of its own beside
``signoff/qrx.toml``, which includes the same locked limits, the same modes
and constraints, and a ``[frozen]`` table whose start is the final layout
of this release. The table keeps the base layers (the same cells in the
same places, fill too), the pins, the ports and the outline, and freezes
the layers M1, V7, V8, M8 and M9, each with its reason. ``files.synth`` is
the synthesized netlist of the patched RTL, and the testbench runs on the
patched copy. The change's own targets and its run record come with it.
No change in metal has been built or signed off on this release.

What the top must provide
-------------------------

* The two clocks and two resets as above, with ``clk`` reaching the M7 pin at
  the middle of the north edge.
* The crypto engine to the north and the transport engine to the south,
  with their links inside the port budgets and following the valid/ready
  rules of the Lakeside-QRX interface, section Ports. With its response
  link ready, the crypto engine must allow for a decode response up to 16
  cycles after the request (6 uncontended) and for the request ready low
  for up to five cycles, as section Decode response of the interface
  states.
* A host driver for the register port in the ``reg_rst_n`` domain, which
  follows the four-phase handshake and the command rules of the
  Lakeside-QRX interface, section Register port.
* ``test_mode`` and ``scan_en`` tied low in functional use, the 17 scan
  chains joined to the chip's scan controller, and in shift ``scan_en``
  from a register on the falling edge of the shift clock within 2.5 ns of
  that edge (see Scan).
* The bound of 943 ps from ``rst_n`` through the block's reset-to-output
  arcs to the engines' registers (see Reset to output); 892 ps in the
  fast grade (see Speed grades).
* Supply straps on M9 (or M8) that lie on the block's supply pins, on the
  same tracks and no wider, and no other wire or via over the block on M1
  to M9 (the abstract obstructs the rest).
* A flat timing check of the chip with the block's netlist and parasitics.
