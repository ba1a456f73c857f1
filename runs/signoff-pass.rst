Full pass from a clean checkout
===============================

Run ``signoff-pass`` is ``make signoff`` in a clean clone of commit a5f303e,
with an empty build folder and an empty HOME: synthesis, scan, floorplan,
placement, the clock stages, global and detailed routing, fill and GDS, then
``signoff run signoff/hdr_stitch.toml`` in full and the project's own checks.
The flow ran with 8 threads, for 2 h 33 min, synthesis to global route in
24 minutes.

Verdict::

   SIGNOFF FAIL hdr_stitch (not signed off): 15 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, drc, parasitics, electrical; open: ir,
   slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults

``lock`` is not applicable only because the clone has no ``../shared/lock``
beside it; the working checkout compares it. gatesim, equiv, rtl, structure,
crossings, power, parasitics and electrical failed on one item each, the same
one::

   fail pending/*: nothing fails under the pending row hdr_stitch:equiv: remove the row

Their checks passed. The rows had been written for the first routed
database, whose netlist could not be read, and this pass made them obsolete.
The pending list now holds only the misses below.

.. image:: routed.png

Failures by class
-----------------

Hold, in both modes and at every corner. Setup is met (+3.8 ps at SS)::

   fail hold/func/SS: -0.031164 ns, even_word[0]$_DFF_P_/QN to
        g_lane[6].u_lane.u_sequencer.table_rdata[4]$_DFF_P_/SI; 75 of 32097 endpoints miss
   fail hold/func/FF: -0.042966 ns, same path; 578 of 32097 endpoints miss

The worst paths end on scan inputs and on the column-input registers of
lane 6 (``port_column[22]``, -36.0 ps at FF). Hold is repaired only at the
clock stage, on placement estimates with a 12 ps margin, and the stage ended
with ``RSZ-0064`` on 21.5 ps it could not repair. A scan chain also runs
from the core control into lane 7 and from lane 2 into lane 6, so some shift
paths cross half the die.

DRC. The double-width rule on the clock nets makes their M6 and M7 wires
exactly twice the minimum width, which the deck forbids::

   fail rule/M6.W.3: 667 of 'M6 vertical width may not be an even integer
        multiple of its minimum width'
   fail rule/M7.W.3: 42 of 'M7 horizontal width may not be an even integer
        multiple of its minimum width'

Clocks. Port-register skew passes (28.7 ps from the mean of all sinks at SS,
against 44.45 ps), and six clock pins are slow at TT::

   fail slew/func/TT: 65.077 ps (at most 60), g_lane[4].u_lane.u_stitch.product_yh[4]$_DFF_P_/CLK;
        6 of 15422 pins over

IR drop, now measured for the first time::

   fail drop/VDD: 4.4162 % (at most 2), 27.8 mV at clock_macro_1 (68.688, 131.49)
   fail drop/VSS: 3.936 % (at most 2), 24.8 mV at g_lane[2].u_lane.u_segment.entry[54]$_DFF_P_

Power at SS over the workload run is 106.9 mW (clock 24.0 mW, macros
50.0 mW, leakage 3.6 mW). The grid has not been changed since the floorplan
stage.

Record. No runs/signoff.csv existed yet. It was written afterwards by
``signoff run --record`` on the same database (12 min), with the pending list
rewritten to the misses above. That run's verdict::

   SIGNOFF FAIL hdr_stitch (not signed off): 23 passed; failed: record; open: ir,
   drc, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults

``record`` failed there only on its own pending row, which was still in the
list and has been removed since, so the committed list leaves hold, DRC,
clock-pin slew and IR drop open.

``make signoff`` at commit 63b5bc3, in the same clone after a pull, found
every stage up to date, ran the sign-off and then the own checks, all of
which passed, and ended with status 0 after 20 min 35 s::

   SIGNOFF OPEN hdr_stitch (not signed off): 24 passed; open: ir, drc, slack,
   clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

The recipe of ``make signoff`` stopped when ``signoff run`` failed, so the
own checks did not run inside it. They were run next in the same build with
``make check-floorplan check-insertion check-port-skew check-slvt
check-xprop check-scan``, and the recipe now runs them whatever the verdict.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: 54.0% at the floorplan, channels 50.4% to 51.1% after growth
   * - ``check-insertion``
     - pass: 344.5 ps at SS against 350 ps, 15,087 flops and 8 SRAM clock pins
   * - ``check-port-skew``
     - pass: 546 port registers within 19.9 ps (SS) and 23.0 ps (FF) of
       their mean
   * - ``check-slvt``
     - pass: 13.57% (12,258 cells)
   * - ``check-xprop``
     - pass: no control output unknown after 5 ``clk`` and 1 ``hclk`` edges,
       netlist and RTL
   * - ``check-scan``
     - pass: 22 chains, 15,422 flops, longest 719, each chain shifted through on
       the final netlist with no failing chain

Not run or stopped
------------------

Two earlier clones were stopped in detailed routing to free memory for this
one: ``release0`` (commit 594d4d8, the clock stages of the first routed
database with hold repair) and ``release1`` (commit 452192f, without the
buffers beside the clock gates). Neither reached a verdict.

Detailed routing took 27 iterations and 1 h 49 min (30.7 GB at its peak),
twice as long as on the first routed database. From the 10th iteration on,
the markers left were ``Rect Only`` and spacing markers on M6 and M7 at vias
of clock nets under the double-width rule (156 at the 10th iteration, 144 at
the 14th), which cleared only at the 27th::

   violation type: Rect Only
   	srcs: net:clknet_2_0_0_g_lane\[2\].u_lane.u_curve.g_gate\[1\].u_gate.gated_clk
   	bbox = (96.7320, 34.8000) - (96.7640, 34.8480) on Layer M6

More clock nets fall under the rule than before, since the tap trees now end
on buffers. Keeping the rule to the trunk is the first thing to try for
routing time.
