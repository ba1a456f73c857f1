Verification
============

The top-level testbench ``tb/hdr_stitch_tb.sv`` (module ``hdr_stitch_tb``)
drives ``hdr_stitch`` at its ports only, with the default parameters, and
checks it against the specification (doc/spec.rst) and the interface
(doc/interface.rst). It acts as the column readout, as the ISP, and as the
AHB-Lite master and bus. It runs in Verilator with ``--binary --timing``, needs
no DPI and writes no files. The lane count is the localparam ``LANES`` in the
testbench, which must equal the design's default. Every run reads the
``LANES`` register first and stops if the two differ.

Each run is chosen by ``+test=NAME`` and, for the random runs, ``+seed=N``.
``+period_ns`` sets the ``clk`` period (0.889 ns). ``hclk`` runs at 4.0 ns, and
a seeded run places its edges at a random phase against ``clk``. Every run
ends with exactly one line, ``BENCH PASS`` or ``BENCH FAIL``, stops after ten
errors, and has a watchdog at 500 us of simulated time.

Reference and scoreboard
------------------------

The testbench holds its own model of the column function and of the ratio
adaptation, written from the formulas of the specification. When a beat is
accepted, the model computes the eight pixels from the table words and the
parameter set that the core holds, and steps the ratios of the columns that lie
in the overlap. The expected beat then waits in order for its pixel beat.

The model keeps a copy of every table word and of the registers. Table writes
update it when they answer OKAY. A table read must return the part of the word
as it stands, or as it stood before a write-back that had not landed when the
read was issued. After a reset, a word whose write-back may or may not have
landed has two candidates, and the testbench reads it whole before any row
uses it again. The read must return one of the two.

The case runs also compare every pixel with ``pixels.hex`` and the model's table
after the rows with ``table_final.hex`` from ``tests/cases/``, so the testbench's
reference is checked against the reference model in the same run.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - interface
     - rule checked
   * - pixel bus
     - Every pixel bit-exact and in order; no pixel beat without a column beat
       in flight; the two top bits of each lane always 0.
   * - latency
     - Each pixel is taken on the edge after the twelfth unfrozen edge that
       follows its column handshake, which is 13 cycles without stalls.
   * - stall
     - No pixel beat on the second edge after ``pix_ready`` was sampled low;
       ``col_ready`` equals ``pix_ready`` of the previous edge once the core
       has been out of reset for seven edges, and is never high one edge after
       a low ``pix_ready``.
   * - core reset
     - ``col_ready`` and ``pix_valid`` low from the sixth edge with ``rst_n``
       low; beats in flight are either delivered correctly before the reset
       acts or dropped; the first beat accepted afterwards is beat 0.
   * - AHB responses
     - Each transfer gets the response its test expects; register writes take
       0 wait states, ``OVL_K`` writes 1 (a refused value may take one more),
       register reads 1 and staging writes 0, except transfers that a reset may
       hold; every ERROR is two cycles; IDLE and BUSY get a zero-wait OKAY.
   * - fabric reset
     - ``hreadyout`` high, ``hresp`` low and ``hrdata`` 0 from the fourth edge
       with ``hresetn`` low.
   * - registers
     - Every register read matches the model, with reserved bits 0.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 10 10

   * - run
     - drives
     - checks
     - review rows
     - figures
   * - ``+test=workload``
     - Loads the workload case's tables over AHB, applies its parameters and
       sends its four rows back to back at full rate with ``pix_ready`` high.
     - Pixels against the case and the reference, the case's final table, one
       word in eight of every lane read back.
     - DR-2
     - ``row_cycles``, ``latency_cycles``, ``traffic_start_ns``,
       ``traffic_end_ns``
   * - ``+test=stalls +seed=1``
     - Random table and parameters, three rows with ``col_valid`` high,
       ``pix_ready`` low in bursts of 1 to 6 cycles, table reads throughout.
     - Stall rules, pixels, reads against the table, read-back.
     - DR-1
     -
   * - ``+test=bubbles +seed=2``
     - Three rows with 30% idle cycles on the column bus, table reads in the
       gaps.
     - Pixels, reads against the table, read-back.
     - DR-1
     -
   * - ``+test=table +seed=3``
     - With ``pix_ready`` held low: a full table load, refused transfers of
       every kind, reserved bits, staging from other addresses and in another
       order, 300 random transfers with IDLE and BUSY between them. Then two
       rows with stalls, gaps, reads and a commit in mid-row.
     - Load and read-back during the stall, each ERROR with nothing changed,
       reset values, a read straight after a write, the commit refused.
     - DR-1, DR-7
     -
   * - ``+test=apply +seed=4``
     - Apply in blanking, during a row, across four back-to-back rows and
       during a stall; parameter writes and APPLY while pending; an APPLY swept
       over 35 cycles around a row's first beat.
     - ``STATUS``, each write while pending refused and unchanged, the rows
       back to back keep the old set, the next row uses the new set, staged
       values stay out until applied, a racing row takes one set whole.
     - SR-1
     -
   * - ``+test=commit +seed=5``
     - A part-3 commit swept over about 40 cycles around the first beat of a
       row in which every column adapts.
     - Each outcome is ERROR with the old word used and kept, or OKAY with the
       new word used by the row; the word read back; both outcomes seen.
     - DR-6
     -
   * - ``+test=adapt_busy``
     - The adapt_all case: three back-to-back rows that adapt every word, with
       a read and a commit in mid-frame and a read late in the frame. Then
       three rows with adaptation off and three with every column below the
       overlap, each with a mid-frame read of every lane.
     - The mid-frame accesses end with ERROR no earlier than 512 core cycles
       and no later than 520 cycles plus the crossing time of a read in
       blanking; the late read served after the frame; pixels and final table.
       Where nothing adapts, every read is served within three ``hclk``
       cycles of a read in blanking, since no write-back takes the free cycles.
     - DR-3
     -
   * - ``+test=reset_core +seed=6``
     - ``rst_n`` alone at 16 cycles: in each cycle of a table read and of a
       commit, mid-row with stalls and gaps, during a stall with ``pix_ready``
       low, in 24 cycles around write-backs, with an apply pending, with a
       beat waiting as it ends, followed after 0 to 7 ``hclk`` cycles by a
       table read and APPLY, a long reset, and in ``test_mode``. Then an
       APPLY swept over the 2nd to 9th ``hclk`` edges after a 16-cycle
       ``rst_n`` falls, with the fall at nine ``hclk`` phases (72 trials), each
       with one set applied and the next written.
     - The next accesses return the right words; a cut row restarts at beat 0;
       after a reset in a stall no pixel leaves and words rewritten during the
       stall keep their values; the dropped apply leaves the parameters at 0;
       table reads, staging writes and APPLY refused in reset; the reset
       reaches ``col_ready`` sooner in ``test_mode``; each APPLY of the sweep
       that answers OKAY is followed by the new set in the next row, each
       ERROR by the set at zero, and both outcomes occur.
     - DR-4, DR-5, DR-8, DR-13
     -
   * - ``+test=reset_fabric +seed=7``
     - ``hresetn`` alone at 4 cycles: in each core cycle of a table read and of
       a commit, before a transfer on the first edge after it rises (eight
       phases, and once more in ``test_mode``), after staging, and four times
       during two rows.
     - The next accesses return the right words, the held transfer served
       correctly and for fewer cycles in ``test_mode``, staging and registers
       at 0, pixels unaffected.
     - DR-5, SR-2
     -
   * - ``+test=reset_both +seed=8``
     - Six times from a random state (row in progress, stalls, gaps, a table
       read, commit, APPLY or parameter write in flight), both resets at
       random offsets, lengths and release phases.
     - ``STATUS`` 0, registers at 0, the words in doubt one of their two
       values, the next row bit-exact.
     - DR-5, DR-13
     -
   * - ``+test=reset_replay +seed=9``
     - An odd number of table requests ending in a commit, a row that moves
       the word on by adaptation, then one reset alone at minimum length (core
       and fabric in turn).
     - The word keeps its adapted value, so the commit was not repeated.
     - SR-3, DR-5
     -
   * - ``+test=corners +seed=10``
     - The corners and corners_k0 cases, with light stalls and gaps.
     - Pixels against the cases and the reference, final tables.
     -
     -

Figures
-------

The workload run prints ``FIGURE row_cycles`` (the longest row, from its first
to its last pixel handshake, plus one) and ``FIGURE latency_cycles`` (the
longest time from a column handshake to the pixel handshake of the same beat).
``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns`` bound the sustained
rows, which are the window for power.

Running
-------

The runs are started by ``signoff run signoff/hdr_stitch.toml --only bench``,
which builds the testbench once and runs it from the project's root for each
entry of ``bench.plusargs`` in ``design.json``.

.. list-table::
   :header-rows: 1

   * - run
     - simulated (us)
     - wall time (s)
     - result
   * - ``+test=workload``
     - 100
     - 1.1
     - pass
   * - ``+test=stalls +seed=1``
     - 101
     - 1.5
     - pass
   * - ``+test=bubbles +seed=2``
     - 101
     - 1.9
     - pass
   * - ``+test=table +seed=3``
     - 180
     - 2.6
     - pass
   * - ``+test=apply +seed=4``
     - 110
     - 1.5
     - pass
   * - ``+test=commit +seed=5``
     - 111
     - 2.0
     - pass
   * - ``+test=adapt_busy``
     - 103
     - 1.8
     - pass
   * - ``+test=reset_core +seed=6``
     - 226
     - 3.9
     - pass
   * - ``+test=reset_fabric +seed=7``
     - 112
     - 1.2
     - pass
   * - ``+test=reset_both +seed=8``
     - 107
     - 1.9
     - pass
   * - ``+test=reset_replay +seed=9``
     - 92
     - 1.1
     - pass
   * - ``+test=corners +seed=10``
     - 162
     - 2.5
     - pass

The twelve runs took 23.0 s of simulation together, against a limit of 40 s.

Loading a full table over AHB takes 74 us of each run, so most of the simulated
time is spent before the first row.

Coverage and mutants
--------------------

With these runs, ``signoff run signoff/hdr_stitch.toml --only
lock,design,bench,coverage,mutants`` (run ``func-1.3`` in runs/) reports 99.6%
of the RTL's lines and 98.7% of its branches reached, and 28 of 30 drawn
mutants and 18 of 20 control mutants caught. The sign-off configuration sets
no mutant keys (no kept module and no extra bench), so the draw is the default
one and the twelve runs above are its only stimulus. The four survivors are
left as they are, because no stimulus at the ports can reach them in a
two-state simulation, and no equivalence proof of them was run or finished.

- ``haddr[14]`` held at 0 in the lane limit compare, which cannot move a lane
  number across 8, so it changes nothing.
- The taken pair's term in ``core_down`` (``~taken_settled`` held at 0). The
  core clears its taken toggle on the edge on which its clear begins, no
  later than the edge on which ``core_in_reset`` falls, and the two cross
  through synchronisers of the same length, so the fabric side never sees
  ``core_in_reset`` low with the taken pair unequal. With a late sample on
  one synchroniser they can part by one ``hclk`` cycle, and an ``APPLY``
  compares the pair only after its first wait state, so the term decides
  nothing there either; it is kept as the guard that the other toggle pairs
  have.
- A lost reset of the sequencer read tag (``read_tag`` in lane 7). In reset
  the ready copy is 0, so no sequencer read is issued and the tag is 0 from
  the second edge of the reset on. The tag feeds only the word capture flag,
  which keeps its own reset, so the mutant cannot act through a reset of two
  cycles or more. Every reset in the testbench lasts at least 16 cycles.
- The AHB request-lane register (``request_lane``) loading in every cycle
  instead of only when a table request is issued. It then follows the lane
  field of the last address phase. While a table access waits for the core,
  the slave holds ``hreadyout`` low, the bus holds ``hready`` low and no new
  address phase is taken, so the register keeps its value until the core has
  captured it.

The runs below are those whose stimulus exercises the two control survivors. Every
lane takes a beat in every accepted cycle, so lane 7 sees the same sequencer
reads as the others. With either mutant in place every run passed, and none
of them changed a port.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - survivor
     - run
     - stimulus
   * - read tag
     - ``+test=reset_core +seed=6``
     - Three core resets mid-row with random stalls and gaps, two after 2 to
       20 cycles of a stall, 24 resets at successive cycle offsets (0 to 23)
       from a point in a full-rate row, so that they fall both on and between
       sequencer reads, and one reset with the next row's beats waiting on
       the column bus as it ends.
   * - read tag
     - ``+test=reset_both +seed=8``
     - Six core resets of 16 to 24 cycles, each with a fabric reset, at random
       offsets into a row with stalls and gaps at random rates.
   * - request lane
     - all twelve runs
     - A full table load in every lane and word (four parts each, posted back
       to back) and a read-back of every lane at the end.
   * - request lane
     - ``+test=stalls +seed=1``, ``+test=bubbles +seed=2``
     - Table reads of random lanes throughout three rows, during stalls in
       the first run and in readout gaps in the second.
   * - request lane
     - ``+test=table +seed=3``
     - The load and read-back with ``pix_ready`` held low, refused transfers
       to lanes 8 to 15, staging from three other lanes before a commit, 300
       random transfers back to back with IDLE and BUSY transfers between
       some of them, then reads during two rows with stalls and gaps and a
       commit refused mid-row.
   * - request lane
     - ``+test=commit +seed=5``, ``+test=adapt_busy``
     - A commit swept over the cycles around a row's first beat, in a new
       lane each time. A mid-frame read and commit that wait 512 core cycles
       for their ERROR, then mid-frame reads of every lane with nothing
       adapting.
   * - request lane
     - ``+test=reset_core +seed=6``, ``+test=reset_fabric +seed=7``
     - A reset of the run's own domain in each cycle of a table read and of a
       commit, the lane moving on with the cycle, each followed by reads of
       that lane. The fabric run also starts table reads and writes in lanes
       0 to 7 on the first edge after ``hresetn`` rises.
   * - request lane
     - ``+test=reset_both +seed=8``, ``+test=reset_replay +seed=9``
     - Both resets with a table read, commit, APPLY or parameter write (drawn
       at random) in flight. An odd number of table requests ending in a
       commit, then a row and one reset alone.

Not covered
-----------

The testbench holds ``scan_en`` low and uses ``test_mode`` only to show the
bypass of the two reset synchronisers, so scan shift is left to the scan
simulation. The relative timing of requests inside the core (for example the
exact cycle in which a commit is decided) is not visible at the ports, so the
races above are swept over every cycle around the event and judged by their
outcome.
