Placement of the full block
===========================

Run ``place-base`` is ``make flow-report`` at commit 033c669, with the settings
in ``flow/config.mk``. It is the first run of the full design, eight lanes and
eight macros, through synthesis, scan replacement, floorplan, macro and pin
placement, power grid, global placement, scan stitching and detailed
placement.

.. image:: placed.png

Synthesis gave 78,251 cells with 15,422 flops and 16.6% SLVT, against the
plan's 50,000 cells. Eight lanes is already the nearest lane count, so
``LANES`` stays at 8 and the specification's planned size was corrected. Scan
replacement took the cell area from 10,703 um2 to 11,827 um2 (+10.5%), and the
outline was sized from the scan netlist at 54%.

From ``reports/asap7/hdr_stitch/base/place_summary.txt``::

   core: 292.140 x 146.070 um (42672.9 um2)
   cells: 78011, 11965.5 um2, SLVT 9376 (12.0%)
   utilization, cells, taps and macros over the core: 54.7%
   channel L0 L1: 35.3 um wide, 43.9%
   south band: 46.4 um high, 39.5%
   WNS: -3.4 ps, TNS: -12.8 ps (func, SS, placement parasitics)
   unconstrained endpoints: 0
     g_lane[*].u_lane.u_curve.yh[*]        28   -3.4  from g_lane[*].u_lane.u_curve.low_product[*]
     g_lane[*].u_lane.u_sequencer.beat[*]  14   -0.8  from col_valid

The worst paths are the second stage of the curve multiply (E6) and the column
valid input into the beat counter. Both are within the 45 ps that was allowed
at placement, so no RTL change followed. A trial global route of this database
had no overflow, 15.6% usage overall and about 31% on M2 and M3, so no
blockages were put at the channel mouths.

Run ``place-abc-area`` repeated the flow with ``ABC_AREA=1``. It met timing at
placement (+2.1 ps) but took 103,879 cells and 14,277 um2, 20% more area and a
306.7 x 153.4 um core. It stays a fallback if routed timing falls short.

``make check-floorplan`` passed every check on ``3_place.odb``, among them 22
scan chains of at most 719 flops with one clock each, and
``make check-floorplan-selftest`` rejected a moved pin and a flipped macro.
``signoff run signoff/hdr_stitch.toml --early`` on ``3_place.odb`` passed lock,
placement, exceptions, constrained and sdc.

Not checked in this run: hold, the clock tree, routing, IR drop and the grid's
DRC.
