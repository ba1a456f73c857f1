Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row below is a fault that was shown with
a failing case, the fix taken into the specification, and the test or run that
covers it. Bench runs are named by their plusargs (doc/verification.rst lists
them). Rows marked open are not covered yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An AHB read takes the free cycle after an even beat's read, and its
       ``rd_out`` lands in the word register, so the odd beat is corrected with
       another column's entry and its write-back corrupts the word. A stall
       after the read does the same.
     - serious
     - Sequencer reads load the word registers, table reads their own
       read-data register.
     - bench ``+test=table``, ``+test=stalls`` and ``+test=bubbles``: reads in
       readout gaps and during stalls, pixels checked bit-exact, table read
       back
   * - DR-2
     - Counted handshake to handshake, an E0 to E13 pipeline is 14 cycles, so
       the spare cycle did not exist.
     - serious
     - Sum, region select and saturation go straight into the ``pix_data``
       register: 13 registers port to port.
     - bench ``+test=workload``: ``FIGURE latency_cycles``, held to 14 by the
       locked goal
   * - DR-3
     - Back-to-back rows that adapt every word use every free cycle for
       write-back, so a mid-frame ratio read holds the AHB bus for the frame.
     - serious
     - A table access that gets no cycle within 512 core cycles ends with
       ERROR and changes nothing.
     - bench ``+test=adapt_busy``: mid-frame read answers ERROR within the
       bound, read in blanking OKAY
   * - DR-4
     - A core reset during an ISP stall: every gate is closed, the synchronous
       reset never clocks the lane registers, and stale pixels and write-backs
       leave after the stall.
     - serious
     - The synchronised reset opens every gate; the minimum reset length
       includes a ``clk`` edge with the gates open.
     - bench ``+test=reset_core``: reset at minimum length with ``pix_ready``
       low, no pixel or table write from before the reset afterwards
   * - DR-5
     - After a completed table read, ``hresetn`` alone returns the fabric
       toggles to 0 while the core's stay at 1, so the core sees a false
       request; a core reset alone replays the last request.
     - serious
     - Each handshake end is reset by its own reset, the other side's reset
       and the echo of its own; an access in progress ends with ERROR.
     - bench ``+test=reset_core``, ``+test=reset_fabric``,
       ``+test=reset_both`` and ``+test=reset_replay``: a reset in each cycle
       of a table read and write, then the first access checked
   * - DR-6
     - A write accepted in blanking loses the macro to the next row's first
       read and lands after it; the row's write-back then undoes it.
     - serious
     - A write is decided in the cycle in which it would drive the macro and
       is refused while the datapath is busy.
     - bench ``+test=commit``: part-3 commit in each cycle around a row's
       first beat, each outcome ERROR and unchanged or OKAY and seen by the row
   * - DR-7
     - With ``pix_ready`` low at start-up the ready copy holds the SRAM strobe
       low and a table write never completes.
     - serious
     - The freeze holds only sequencer reads and write-backs.
     - bench ``+test=table``: table load and read-back with ``pix_ready`` low
   * - DR-8
     - An asynchronous reset assertion reaches synchronous-reset registers on
       different edges, so a write strobe fires while its address returns to
       reset.
     - serious
     - Both reset edges are synchronised and the synchronised reset is a timed
       path.
     - timing run with no unconstrained endpoint (CI flow check); bench
       ``+test=reset_core`` with a reset around a write-back
   * - DR-9
     - 170 ps of trunk and 150 ps below the tap, derated and with the port
       driver, exceed 350 ps.
     - serious
     - The budget counts derate and driver; a strong trunk driver on
       double-width M6; SLVT clock cells allowed within the cap.
     - ``make check-insertion`` (scripts/clock_insertion.tcl) at SS on the
       routed database, every flop and macro clock pin: 344.5 ps in run
       ``signoff-pass``
   * - DR-10
     - Gated port registers arrive one gate delay after the ungated ones,
       against a 30 ps window.
     - serious
     - Every gate output net is listed for the tree builder; ungated port
       registers get a matched delay.
     - signoff ``clocks`` check (against the mean of all sinks) and
       ``make check-port-skew`` (scripts/port_skew.tcl), which holds the port
       registers to 30 ps of their own mean at SS and FF: 19.9 ps and 23.0 ps
       in run ``signoff-pass``, 28.7 ps from the mean of all sinks in
       ``signoff``
   * - DR-11
     - About 12,000 flops put the cells near 8,200 um2 after scan, and two
       lanes in a 25 um channel reach about 70% before growth.
     - minor
     - Outline sized from the scan netlist at 54%; channels sized from their
       contents, at most 60% after growth.
     - floorplan check in CI and in ``make signoff`` (overall and per-channel
       utilization): 54.0% at the floorplan, channels at most 51.1% after
       growth, 58.1% routed, in run ``signoff-pass``
   * - DR-12
     - A macro clock offset set at SS shrinks at FF and leaves about 8 ps of
       hold margin.
     - minor
     - Offset sized at FF, hold buffers for the rest.
     - flow's macro clock report (offset of each macro ahead of its driving
       registers at FF, 51.8 to 77.3 ps in run ``signoff-pass``) and signoff
       ``slack`` hold at FF, whose worst misses in that run lie on scan inputs
       and column-input registers
   * - DR-13
     - After a core reset the sequencer restarts at column 0, but the column
       bus has no row marker.
     - minor
     - The specification states that the first beat after a core reset is
       column 0 of a row.
     - bench ``+test=reset_core``: reset mid-row, next beats taken as a new row
       and checked bit-exact

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Software writes a new parameter set and requests apply during a frame,
       then starts on another set before blanking; the core copies a mix of
       the two, and a write on the copy edge can be caught mid-change.
     - serious
     - From the apply request until the core acknowledges the copy, parameter
       and apply writes answer ERROR and change nothing; ``STATUS`` shows the
       pending state.
     - bench ``+test=apply``
   * - SR-2
     - ``hresetn`` rises, the master's first address phase falls while the
       slave is still held by its reset synchroniser, and the idle
       ``hreadyout`` completes the transfer with OKAY, losing it.
     - serious
     - A front end outside the synchroniser records the address phase and
       holds ``hreadyout`` low until the slave can serve it.
     - bench ``+test=reset_fabric``
   * - SR-3
     - An odd number of table accesses leaves the request toggle at 1; a core
       reset alone at the planned minimum length ends before the fabric side
       clears the toggle, and the old write is repeated.
     - serious
     - The core's handshake end stays in reset until the echo of its reset
       returns from the fabric side, so both toggles stand at 0 first; the
       minimum length only has to make the reset visible to ``hclk``.
     - bench ``+test=reset_replay``

Change request CR-1
-------------------

CR-1 asked for an ECO that holds the ratio of a column whose corrected
high-gain code is at the curve's saturation (yh = 16,383). It was reviewed
against the requirements and the released specification, RTL, model and run
records, and withdrawn. The function is unchanged. The overlap is bounded by a
programming rule instead, and the plan adds ECO 1, which gives the block
hold margin at FF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1-R1
     - With bp 1,000/2,000/3,000, bases 0/1,000/2,000/3,300, ``t_lo`` 2,600
       and k 12, h = 4,095 and ``off_h`` 100 give yh = 4,295, inside the
       overlap and far below 16,383. CR-1 misses this clip at the ADC's full
       scale, and the ratio is still stepped down on every bright row.
     - serious
     - CR-1 withdrawn. Programming rule: ``t_lo`` + 2^k at most the lowest yh
       of a full-scale code over all columns.
     - the rule with this case in doc/interface.rst (Registers) and
       doc/integration.rst (Programming the overlap); run ``overlap-case``
       (python3 model/overlap_case.py): yh 4,295, overlap 2,600 to 6,695
   * - CR1-R2
     - ``t_lo`` 12,288, k 13, yh clipped at 16,383: lo 100,000 gives a pixel
       of 58,181 and lo 200,000 gives 108,169. The weight stays at 4,095, so
       the output slope above the clip is about 0.5 whatever the ratio does.
     - serious
     - As CR1-R1: every clipped code must lie above the overlap, where the
       pixel is lo.
     - the same rule and notes; run ``overlap-case``: pixels 58,181 and
       108,169, slope 0.49988
   * - CR1-R3
     - ``adapt_en`` 1, ``t_lo`` 15,360, k 11, yh 16,383, lo 12,000. The
       requirement and the model step the ratio up, and CR-1 held it. A
       clipped yh is a lower bound, so lo below yh shows that the ratio is low.
     - serious
     - CR-1 withdrawn, and the requirement stands as written.
     - none needed: the function is unchanged
   * - CR1-R4
     - The post-route ECO's detailed route had never finished on this design
       (``eco-slew``: 1,428 and 1,387 markers, DRT-1231, 2,653 after the
       restart; ``eco-dev1`` to ``eco-dev3`` stopped in their first
       iteration), and the router reworked untouched wires across the die. No
       ECO therefore had a shown path to a pass.
     - serious
     - ECO 1 must first make the ECO route converge, with its cause found,
       before any other ECO.
     - ECO 1 release run: router 0 markers, frozen check passing, route time
       recorded. Its result is recorded in runs/release-1.2.rst and
       runs/eco1.rst.
