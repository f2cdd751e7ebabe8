First synthesis of both levels
==============================

The first synthesis of the slice, with 32 parked entries, gave 32,960 cells and 12,661 registers
against the planned 26,000 cells. A copy of the package with ``ENTRIES`` set to 24 gave 27,084
cells and 10,723 registers, which comes nearest the plan, so ``ENTRIES`` was set to 24. The input
queue (about 7,700 cells) and the dependency matrix with its age order (about 1,500 registers) are
the largest parts that do not shrink with the entries' fields.

The first synthesis of the top gave 51,459 logic cells, over the 48,000 that sign-off allows for a
planned 32,000. The merge alone was about 38,700 cells: every one of its 10,800 buffer bits needed
a hold multiplexer. One clock gate per merge slot removes the multiplexers. The same synthesis also
showed that four slots a slice leave one slice at 80% of line rate with two-beat packets, because a
credit returns four cycles after its beat and a two-beat packet needs one credit more, so the depth
went to five.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``rob_slice``
     - 34,025 cells, 12,174 flops (32 entries)
     - 27,901 cells, 10,729 flops, 1.3% SLVT (24 entries)
   * - ``rob_top``
     - 51,583 cells, 16,874 flops (ungated merge, depth 4)
     - 33,846 cells, 19,405 flops, 1.2% SLVT (gated merge, depth 5)

Both synthesized netlists were proved equal to the RTL (12 s and 17 s). Synthesis estimated +2 ps
of setup slack for the slice and +3 ps for the top at 853 ps, with ideal clocks. Not run: anything
after synthesis on these netlists, which the placement records cover.
