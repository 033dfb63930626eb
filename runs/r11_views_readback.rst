r11: timing views written from the timer's internal delays
==========================================================

The release run r10 wrote every view but failed the read-back on one port
at every corner::

   FAIL trn_vrd_ready hold is 147.7 ps in the view and 138.2 ps in the layout   (SS)
   FAIL trn_vrd_ready hold is 117.1 ps in the view and 108.1 ps in the layout   (TT)
   FAIL trn_vrd_ready hold is 97.9 ps in the view and 90.1 ps in the layout     (FF)

Diagnosis
---------

The runs below were made on the release layout (r10's DEF, SPEF and model
SDC) at SS, each writing a model after one change in the session. The
view's figure comes from the falling-data hold at
``verdict.verdict_queue.head_valid``, whose worst path runs from the port
through two buffers, the OA222 ``_42787_`` (B2 to Y) and the AO32
``_57725_`` to D. The timer gives that check 134.2 ps without the
uncertainty.

.. list-table::
   :header-rows: 1

   * - Change before the model was written
     - Timer (ps)
     - Model, falling hold (ps)
   * - none
     - 134.2
     - 147.7
   * - the register's hold check set to 0, then to 20 ps
     - 127.4, 147.4
     - 140.9, 160.9
   * - the leaf delay buffer of its clock set to 35 ps
     - 148.4
     - 161.9
   * - the first five arcs of the path set to the timer's delays
     - 137.3
     - 150.8
   * - the OA222's B2 to Y arc alone set to the timer's delay
     - 136.1
     - 138.2 (the next register, ``verdict_popped``)

A delay set so is derated again, which moves the timer by 2 to 3 ps. The
writer follows every change of the check and of the clock exactly, and
its excess goes only when the OA222's arc is fixed, so the writer works that
arc out about 13.5 ps shorter than the timer. The timer's 37.5 ps (39.5 ps
before the 0.95 derate) is the least of the cell's ten conditional falling
arcs from B2 at the pin's 35.7 ps edge and 2.2 fF load, which the library
puts between 39.6 and 42.3 ps. No falling arc of the cell comes near the
writer's figure of about 25 ps at that edge and load. The writer's own
arithmetic was not traced further.

Fix
---

91620fc writes each view after the timer's delays are annotated. The
session writes the timer's SDF of its corner, leaves out the cells and wires
at the ports and every timing check, reads the rest back and then writes
the model. The port stages stay with the writer, so that the arcs still
follow the input edge and the output load. At SS the file held the delays of
53,259 cells and 138,266 wires, and 624 cells were left to the writer.

Before and after
----------------

``make views`` on the release build, then on a clean checkout of 91620fc
with an empty build folder, which rebuilt synthesis and the flow in
10.4 minutes. Its ``final.def`` is byte for byte that of r10, and every
view file equals that of the release build except the GDS, whose
differences are the library and structure dates.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``trn_vrd_ready`` hold, layout
     - View before
     - View after
     - Largest difference of any port after
   * - SS
     - 138.2
     - 147.7
     - 138.2
     - +2.7 (``reg_rdata[17]``, clock to output, late)
   * - TT
     - 108.1
     - 117.1
     - 108.1
     - +2.5 (``reg_rdata[17]``)
   * - FF
     - 90.1
     - 97.9
     - 90.1
     - +2.5 (``reg_rdata[17]``)

The read-back passed at every corner, both view SDC files read back on
their own, and the four bad cases failed for their reasons (for example
``cry_cmt_ready clock_max is 423.5 ps in the view and 460.9 ps in the
layout`` for the Liberty without its derated arcs).

Every table of the new SS, TT and FF views was compared point by point with
the release build's views. The hold of ``trn_vrd_ready`` moved by 7.8 to
10.5 ps, and every other table stayed within 1.5 ps (setup tables at the
largest input edge, where the second stage no longer follows the first
stage's edge). Tables whose index points the writer chose differently (the
reset arcs) were compared at their first point only.

Outside the build, OpenSTA read the three Liberty files of the clean
checkout's views without a message and found the cell ``qrx`` in each, and
OpenROAD read ``qrx.lef`` with the kit's technology LEF. That was done once
by hand.

Not checked: the read-back still compares one input edge (0 ps) and one
load (4 fF). The comparison with the writer's own tables shows only that
the change is small elsewhere, since those tables come from the writer
whose arithmetic is in question.
