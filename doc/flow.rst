Physical flow
=============

hdr_stitch is built flat on ASAP7 by OpenROAD-flow-scripts for synthesis and by
the project's own Tcl stages after it. Each stage reads the database of the stage
before it, writes its own under ``build/flow/results/asap7/hdr_stitch/base/`` and
leaves its log under ``build/flow/logs/`` and its reports under
``build/flow/reports/``. Settings are in ``flow/config.mk``, grouped by stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - work
   * - synthesis
     - ORFS ``synth``, ``flow/synth_keep.tcl``
     - ``1_synth.odb``
     - slang front end, no ABC, LVT and SLVT, kept replicated registers
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``2_1_scan_swap.odb``
     - every DFFHQN becomes an SDFH of the same drive
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``2_2_floorplan.odb``
     - 2:1 core at 54% from the scan netlist
   * - macros
     - ``flow/macros.tcl``
     - ``2_3_macros.odb``
     - macro row, bands sized by content, taps
   * - pins
     - ``flow/pins.tcl``
     - ``2_4_pins.odb``
     - lane buses over their channels, handshakes, west edge
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
   * - placement
     - ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``,
       ``flow/detail_place.tcl``
     - ``3_place.odb``
     - timing-driven placement, chains by location, repair
   * - clock trunk
     - ``flow/clock_trunk.tcl``
     - ``4_1_trunk.odb``
     - trunk, taps, pads and branch buffers
   * - clock tree
     - ``flow/cts.tcl``
     - ``4_2_cts.odb``
     - tree builder below the taps, branch balance, macro clock pins
   * - repair
     - ``flow/post_cts.tcl``
     - ``4_cts.odb``
     - setup at SS and hold at FF against the built tree
   * - global route
     - ``flow/global_route.tcl``
     - ``5_1_grt.odb``
     - M2 to M7, upper clock levels on M6 and M7; slew, setup and hold repaired
       again on the global routes
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``5_2_route.odb``
     - TritonRoute, antenna check
   * - finish
     - ``flow/finish.tcl``, ORFS ``do-gds``
     - ``6_final.odb``, ``6_final.gds``
     - filler in every gap, DEF, netlist, GDS with the platform's layer map

``make synth``, ``make floorplan``, ``make place``, ``make cts``,
``make route`` and ``make finish`` stop after the stage named. ``make flow-ci``
runs through placement, its report and the floorplan check. ``make signoff``
brings every stage up to date, runs ``signoff run signoff/hdr_stitch.toml`` and
then the project's own checks.

A stage is run again when the content of its scripts, of the settings up to its
section of ``flow/config.mk`` or of the constraints changes, not when a file's
date changes. Each stage keeps the SHA-256 of those inputs in
``build/flow/stamps/STAGE.hash``, which is rewritten only when the digest
differs, and depends on that file. A fresh checkout therefore reuses the
databases that are still valid.

Floorplan
---------

The core is sized from the netlist after scan replacement: the cell area plus
the macro area over the 54% target gives the core area, and the core is a 2:1
rectangle of whole rows. The die adds four rows (1.08 um) above and below the
core and twice that (2.16 um) at each side.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area after scan
     - 11,827.4 um2
   * - macro area
     - 8 x 1,404.5 um2 = 11,235.8 um2
   * - core
     - 292.140 x 146.070 um
   * - die
     - 296.460 x 148.230 um
   * - macro row
     - lower edge at y = 47.520 um, top edge 16 um below the core edge, on the
       M4 track grid
   * - macro keep-out
     - 2.16 um on every side
   * - west band
     - 17.172 um
   * - channels
     - 35.262 to 35.368 um, sized by their cell content

The free width between the macros is shared out in proportion to what each band
holds, after every band has the 15 um that a row segment needs for its taps
plus its keep-outs. The rounding goes to the east band.

Clock tree
----------

``clk`` enters on M4 at mid-height of the west edge (y = 74.124 um). One
``BUFx24`` next to the pin drives the trunk, a single net that runs east at that
height on M6 and M7 under a rule of twice the width and twice the spacing of
each layer. A ``BUFx16f`` tap stands at the middle of the west band and of each
lane channel. The tap positions come from the macro positions by query, so the
tree follows ``LANES``.

Each tap takes the clock gates and the ungated registers of the lanes in its
channel, and the west tap takes the rest by position. Ungated registers hang on
a branch buffer of their own under the tap, so that they reach the leaves at
the same depth as the gated ones. The tree builder then works below the taps,
with every tap net, every branch net, every clock-gate output net and ``hclk``
listed. The root buffer that it puts behind each of these drivers is removed
in the database, and the driver takes its loads. Branches that still arrive
early get pad buffers behind their gate or branch buffer, in three rounds
aimed at the 85th percentile of the branch arrivals.

Each clock gate has a ``BUFx4`` beside its clock pin. The global router routes
a clock net that reaches a register or clock-gate clock pin as a signal, mostly
on M2 and M3, and only the nets between buffers on M6 and M7. Without these
buffers the tap trees, which end on the gates, ran long on M2 and M3: up to
65 ps at SS on one net where the estimate had assumed M6 (``trial8`` in runs/).

Every cell of the tree is SLVT: the trunk driver, the taps and pads, the
branch buffers, the tree builder's buffers and the clock gates (``ICGx4``).
The clock gate alone takes about 85 ps at SS, so the tree has no level to
spare under the 350 ps budget. The clock cells are about 2% of all cells, well
inside the 32% SLVT share.

The trunk's delay to each tap is computed as an Elmore sum on M6 at the rule's
width, and the nearer taps get pad buffers for their lag behind the farthest
tap. The trunk and every other clock net between two buffers are routed on M6
and M7 under the double-width rule, so the estimates before extraction take
clock wires as M6 at twice its width (about 6 ohm/um) rather than the
platform's 51 ohm/um. Nets into registers and clock gates are estimated as
signal wires.

The SRAM clock pins are left off the tree while it is built. Each then gets a
``BUFx8`` of its own beside its pin, fed from the net of the ungated tree that
leads the registers driving the macro by 60 to 100 ps at FF, which covers the
macro's 55 ps hold time with the derate. Hold repair takes what remains. The
buffer keeps the pin's 25 fF and its wire off the tree net, which also drives
clock gates. Without it, the gates behind that net arrived about 45 ps late
(``trial4a`` against ``trial6`` in runs/).

``hclk`` has its own small tree in the west band.

Power grid
----------

M1 and M2 carry the rails. M5 straps (0.12 um, 10.8 um pitch) also cross each
macro to reach its M4 supply pins, M6 (0.288 um, 10.8 um) and M7 (0.544 um,
21.6 um) are sparse, and M8 and M9 (1.6 um, 21.6 um) form the mesh whose M9
straps are the block's supply pins. The vias between M6 and M7 use a cut pitch
of 0.34 by 0.08 um and those between M8 and M9 one of 0.114 um, because the
default arrays break the V6 spacing and the M8 to M9 via rules. M8 and M9 get a
resistance of 8.4 and 8.9 mOhm a square before any drop analysis, because the
platform gives them none.

Results
-------

``make signoff`` from a clean checkout of commit a5f303e (run
``signoff-pass``) took 2 h 33 min with 8 threads, of which detailed routing
took 1 h 49 min over 27 iterations. Its figures from ``flow/report_timing.tcl``
with OpenRCX parasitics (``timing_6_final.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (17.9% of the M2 to M7 resources used in ``trial10``)
   * - detailed route markers
     - 0 after the 27th iteration
   * - cells
     - 90,362, 13,422.6 um2 (filler and taps apart)
   * - utilization, cells, taps and macros over the core
     - 58.1%
   * - setup at SS and FF
     - WNS -2.8 ps (TNS -2.8 ps) and +136.0 ps
   * - hold at SS and FF
     - WNS -10.1 ps and -21.2 ps (TNS -1,896 ps at FF)
   * - ``clk`` late arrival at SS, from the pin
     - 167.3 to 313.2 ps, mean 273.2 ps, worst ``g_lane[4].u_lane.u_stitch.product_yh[1]``
   * - port registers from their mean at SS and FF
     - up to -31.5 ps (1 register over 30 ps) and -18.0 ps
   * - ``hclk`` arrival and skew at SS
     - 119.8 to 127.4 ps, 7.7 ps
   * - SRAM clock lead at FF
     - 51.8 to 77.3 ps ahead of the registers that drive each macro

The sign-off's own timing (``signoff`` slack, with its own extraction) found
setup +3.8 ps at SS and hold -43.0 ps at FF, the worst on scan inputs and on
column-input registers. Hold is repaired
only in the clock stage, with a 12 ps margin on placement estimates; 9,430
buffers were added there, and 578 endpoints still miss at FF after routing. runs/clock-tree.rst records how the clock stages came to their
present form.
