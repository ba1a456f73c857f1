Timing constraints
==================

hdr_stitch is timed in two modes. The functional mode ``func`` is the main
one and is also the mode that the flow closes. The scan shift mode ``shift``
runs both clocks at 100 MHz with the scan path selected. The constraints are
in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``func.sdc``
     - functional clocks, case analysis and port budgets
   * - ``shift.sdc``
     - shift clocks, case analysis and port budgets
   * - ``common.sdc``
     - derates, port drivers and loads, resets, clock crossings and the scan
       port lookup, sourced by both mode files

Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files.
``design.json`` and the sign-off configuration keep ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``
     - 889 ps
     - 10,000 ps
     - 27 ps
     - 8 ps
   * - ``hclk``
     - ``hclk``
     - 4,000 ps
     - 10,000 ps
     - 120 ps
     - 8 ps

The two clocks are asynchronous in both modes. They are never placed in clock
groups, because every path between them must keep a bound (see "Exceptions").

Every cell and net delay is derated by 5% early and late, on clock and data
paths alike. ``fakeram_256x128`` has only a typical timing view, so its cell
delays are derated by 10% each way and its setup and hold checks are made 10%
larger. Its 50 ps hold time therefore counts as 55 ps at every corner. Figures
on paths through the macro rest on the typical view and are estimates.

Ports
-----

Every input is driven by ``BUFx2_ASAP7_75t_R`` and both clock inputs by
``BUFx4_ASAP7_75t_R``. Every output carries 5 fF. The flow must read the RVT
``INVBUF`` Liberty file for these driver cells, even though it places no RVT
cell.

Port delays count from the mean clock arrival at the block's registers. The
mode files take the reference from ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``).
Before the clock tree is built (``::clock_tree_built`` unset) this is the ideal
clock edge. With ``::clock_tree_built`` set to 1 the clocks are propagated and
each delay refers to the register clock pin nearest the mean arrival, at every
corner. The flow therefore reads ``func.sdc`` during placement and again after
clock tree synthesis, with the variable set.

The column bus and the pixel bus are budgeted in the frame of the
requirements, where the readout's and the ISP's registers are clocked 350 ps
after their clock pin at SS (requirements, clock insertion delay). This
block's reference register is clocked earlier, so ``func.sdc`` adds
``readout_offset``, 50 ps, to the setup budgets of ``col_valid``,
``col_data`` and ``pix_ready``, and takes it from the hold budgets of
``col_ready``, ``pix_valid`` and ``pix_data``. The offset must be at least
350 ps less the reference register's late arrival at SS, which
``check-port-skew`` measures on the routed database and fails on. On the
final database of run ``release-1.3`` that register is clocked at 309.5 ps
late at SS, so the offset must be at least 40.5 ps. The register that
the mean picks moves with the layout, and the global routes read it earlier
than the extraction does: 283.7 ps against 306.0 ps on release 1.3's routed
database. The budgets use this frame because the requirements balance the
readout and the ISP to 350 ps, and the block's own registers are not at 350
ps. Hold of
the inputs and setup of the outputs stay counted from the mean arrival: the
frame of the requirements would make those checks easier, and the locked
limits admit neither an input ``-min`` above 0 nor an output ``-max`` below
the budget. The same offset stands at TT and FF. There both trees are faster
than at SS, so the difference between them is smaller than at SS, and the
fixed offset leaves output hold on the safe side.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func`` max
     - ``shift`` max
     - min
   * - column bus in
     - ``col_valid``, ``col_data``
     - ``clk``
     - 355 ps + ``readout_offset`` (405 ps) input
     - 4,000 ps
     - 0
   * - column bus ready
     - ``col_ready``
     - ``clk``
     - 400 ps output
     - 4,000 ps
     - 0 - ``readout_offset`` (-50 ps) in ``func``, 0 in ``shift``
   * - pixel bus out
     - ``pix_valid``, ``pix_data``
     - ``clk``
     - 400 ps output
     - 4,000 ps
     - 0 - ``readout_offset`` (-50 ps) in ``func``, 0 in ``shift``
   * - pixel bus ready
     - ``pix_ready``
     - ``clk``
     - 445 ps + ``readout_offset`` (495 ps) input
     - 4,000 ps
     - 0
   * - AHB-Lite inputs
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata``
     - ``hclk``
     - 2,200 ps input
     - 4,000 ps
     - 0
   * - AHB-Lite outputs
     - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 2,200 ps output
     - 4,000 ps
     - 0
   * - test controls
     - ``test_mode``, ``scan_en``
     - ``clk``
     - 444.5 ps input (held at 0)
     - 4,000 ps (held at 1)
     - 0
   * - scan chains
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - half the period (444.5 ps on ``clk``, 2,000 ps on ``hclk``)
     - 4,000 ps
     - 0
   * - resets
     - ``rst_n``, ``hresetn``
     - none
     - 889 ps bound
     - 889 ps bound
     - no hold check

A scan chain never mixes clocks, so each ``scan_in`` and ``scan_out`` bit is
given the clock of the registers that it reaches. The lookup follows the
stitched netlist. Before stitching the scan ports reach no register and stay on
``clk``.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - ``func``
     - Both pins are held low outside test. The reset bypass, the scan muxes
       and the clock gates' test enables are then static.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - ``shift``
     - The tester holds both pins high while it shifts. The scan inputs are
       selected, the reset synchronisers are bypassed and every clock gate is
       open.
   * - ``set_max_delay 889 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n`` and ``hresetn``
     - both
     - The reset pins are asynchronous to both clocks. Outside ``test_mode``
       only the first flop of each ``reset_sync`` samples its pin.
   * - ``set_max_delay 889 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``clk`` and ``hclk``, both ways
     - both
     - Every crossing enters through a ``sync_2ff``, and crossing data is held
       by its sender until the receiver has seen the synchronised toggle.

Each reset pin also has a zero input delay on its own clock. This gives the
pin a launch clock, so that the synchroniser's first flop counts as a
constrained endpoint. The bound then replaces the setup check, and the hold
check is dropped because no clock edge really launches the pin. The minimum
reset lengths (16 ``clk`` cycles and 4 ``hclk`` cycles) are far longer than the
bound, which only keeps the wire from the west edge to the first flop short and
known. In ``test_mode`` the bound also covers the bypassed reset from the pin to
the registers that it resets.

The crossing bound follows from the handshake. A sender launches its data on
or before the edge that launches its toggle, and holds it. The toggle is
sampled by the first stage of the receiver's ``sync_2ff``, and the enable that
takes the data follows from the second stage, so the data is taken at least two
receiver edges after the toggle reaches the first stage. If every crossing path
is shorter than one receiver period, the data is stable before it is taken.
One period of the faster clock, 889 ps, serves both directions, and it is
measured as data path delay alone, because the two clock trees have no common
edge to compare. The hold check is dropped for the same reason. The bound
covers the table request fields, the parameter set on its way to every lane's
copy, the response, and the toggles and levels into each synchroniser.

No path is disabled, and no multicycle path or false path inside one clock is
used.

Modes
-----

The two mode files differ only in the clock periods, the values held by case
analysis and the port budgets. Derates, drivers, loads, the reset bounds and
the crossing bounds come from ``common.sdc`` and are the same in both.

The scan inputs of the ``SDFH`` flops keep their setup and hold checks when
``scan_en`` is held at 0, so the shift paths are timed in ``func`` too, and the
flow can repair their hold from the functional mode alone. The functional data
inputs are likewise still timed in ``shift``, which is why the crossing bounds
are needed there.

Not constrained
---------------

``scan_en`` is constant in both modes, so its path to the scan enable of every
flop and clock gate is timed in neither. Its delay to the farthest flop must
fit in the time that the tester leaves between the last shift edge and the
capture edge. There is no capture mode (``test_mode`` 1 with ``scan_en`` 0),
so the capture cycle at the test clock is not timed.

The constraints set no transition limit on the clock paths, so the Liberty
limits apply there as on data paths. The 60 ps limit on clock-pin slew at TT
belongs to the sign-off (``clocks`` check) and is not repeated here, and the
project has no own clock-slew check for that reason.

Reading the constraints in the flow
-----------------------------------

ORFS takes the synthesis clock period from the first ``-period`` in
``func.sdc``, so the ``clk`` clock must stay the first clock created there.
ORFS also reads copies of ``func.sdc`` from its results folder, where
``common.sdc`` is missing. ``func.sdc`` then looks for ``common.sdc`` beside the
file named by ``SDC_FILE``, and last under ``constraints/`` in the working
folder.
