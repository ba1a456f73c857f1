Logic checks on the placed database
===================================

Run ``placed-logic`` is ``signoff run`` with ``--only
size,structure,crossings,equiv,rtl,gatesim`` on a scratch copy of
``signoff/hdr_stitch.toml`` whose ``files.odb`` names ``3_place.odb`` (commit
5e99d55). The placed database already holds the scan flops and stitched
chains, so these checks see the netlist that routing will start from::

   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 57 s
   FAIL  crossings    7 of 8 items passed, 68 s
           fail other/rst_n: rst_n, hresetn: matches no crossing that an earlier entry has not taken
   PASS  rtl          6 of 6 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 441 s
   figures: synth_cells=78249

The crossings check searches only ``func``, because ``shift`` only shifts the
chains, so the entry that described the reset pins in ``shift`` matched
nothing. It was removed, and ``--only crossings`` then passed 7 of 7 items.
Equivalence and the RTL comparison hold with ``scan_en`` and ``test_mode`` at
0; the scan outputs are left to the project's scan simulation.
