Slice sign-off
==============

With the pass-through bound corrected, the slice's configuration given the window table's model,
and its IR check fed at the top's M7 crossings, a whole sign-off run of the routed slice
(``signoff run signoff/rob_slice.toml --record``, commit ``e22563a``) ended::

    PASS  slack        54 of 54 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1662 s
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Verdict
     - FAIL (slack, and every function check stopped at the build)
     - PASS
   * - Setup slack, SS
     - -179.8 ps (pass-through outputs)
     - +32.5 ps
   * - Hold slack, FF
     - +5.3 ps
     - +5.3 ps
   * - Static IR drop at 1x peak power
     - not run
     - 0.64% (limit 0.8%)
   * - Power of the workload
     - not run
     - 23.9 mW, of which 14.6 mW the two payload macros' fixed figure
   * - Lines and branches covered
     - not run
     - 99.4%, 99.1%
   * - Mutants caught
     - not run
     - 26 of 30, 19 of 20

The run wrote ``runs/signoff.csv``, which the ``record`` check of later runs compares against. DRC
ran on 36 of the die's 143 windows; the payload macros have no layout in the kit and were taken as
their LEF pins in DRC and LVS. Timing through the macros rests on their typical-only Liberty and is
an estimate.

Second whole run
----------------

After the edge-drive changes (:doc:`slice_edge_drive`), the slice was routed again from commit
``f6fe463`` and run whole with ``--record``, which renewed its rows of ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        54 of 54 items passed, 267 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1203 s
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``e22563a``
     - ``f6fe463``
   * - Setup slack, SS
     - +32.5 ps
     - +25.0 ps
   * - Hold slack
     - +5.3 ps
     - +11.3 ps
   * - Cell area
     - 6,277 um2
     - 6,605 um2
   * - Static IR drop at 1x peak power, VDD / VSS
     - 0.64%
     - 0.57% / 0.58% (limit 0.8%)
   * - Power of the workload
     - 23.9 mW
     - 24.1 mW
   * - Lines and branches covered
     - 99.4%, 99.1%
     - 99.4%, 99.1%
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

DRC again ran on 36 of the 143 windows, and the payload macros were again taken as their LEF pins.

Third whole run
---------------

The top's M7 straps now stand in VDD and VSS pairs, one pair over the middle of each slice column
(commit ``5492f13``, :doc:`top_signoff`). That moves the points where the top feeds the slice, so
``signoff/rob_slice.sources.toml`` was renewed and the unchanged routed slice of ``f6fe463`` was run
whole again with ``--record``. It took 41 minutes with 8 jobs, beside the top's flow::

    PASS  slack        54 of 54 items passed, 801 s
    PASS  drc          3 of 3 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  mutants      2 of 2 items passed, 1595 s
    PASS  clocks       15 of 15 items passed, 2482 s
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Every figure equals the second run's but the drop: VDD 0.555% (3.88 mV at
``u_payload_low.u_macro``) and VSS 0.539% (3.77 mV at ``u_payload_high.u_macro``), against 0.8%,
now with 135 feed points for each net (135 and 120 before).

Runs with the faulty-macro bench
--------------------------------

The same routed slice, rebuilt identical on a new machine, was run whole twice with the bench that
makes macros faulty (``runs/bist_faults.rst``): once in the working build at ``e873ae1`` and once
with the release bars in the clean build of ``fd6fbeb`` (``runs/top_signoff.rst``, section Release
1.0). Both passed, the second in 1,242 s with 8 jobs::

    PASS  gatesim      24 of 24 items passed, 1011 s
    PASS  mutants      2 of 2 items passed, 1118 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure equals the third run's. The mutant check, which runs the top's bench with
the slice's netlist in place, now catches 27 of 30 over all modules and 20 of 20 in control logic,
against 26 and 19 before, and the slice's coverage is 320 of 320 lines and 110 of 110 branches,
against 99.4% and 99.1% before (which lines were missed then was not recorded).

Runs of release 1.2
-------------------

The slice of release 1.2 (``runs/slice_recovery.rst``) was run whole with ``--record`` on its
working build. The first layout of the new flow failed one check::

    FAIL  electrical   18 of 19 items passed, 379 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: arr_data[157]
    SIGNOFF FAIL rob_slice (not signed off): 28 passed; failed: electrical

``u_queue.input_data[157]`` hung on its port's net beside the pass-through buffer, with no delay
cell in front of it, since its hold was met. The same run read hold at +4.89 ps at FF on
``arr_data[349]`` to ``u_queue.input_data[349]``, under the +5 ps target, where the flow had read
+5.01 ps (``flow/eco.tcl``, hold tolerance). Both were fixed in the flow, and the rebuilt slice (the flow of commit ``fa2f36e``; the later ECO
change of the top left the slice's database byte-equal) passed, first at 4 jobs beside a top run,
then again at 12 jobs, with the goals of release 1.2 in its configuration, once its GDS had been
streamed anew (870 s)::

    PASS  slack        54 of 54 items passed, 125 s
    PASS  exceptions   3 of 3 items passed, 866 s
    PASS  sdc          29 of 29 items passed, 870 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The second run's figures went to ``runs/signoff.csv``; both runs' figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2 working build
   * - Setup slack, SS
     - +25.0 ps
     - +41.2 ps
   * - Hold slack, FF / SS / TT
     - +11.3 ps (worst)
     - +5.7 / +14.1 / +9.2 ps
   * - Placed cells, cell area
     - 36,488, 6,604.7 um2
     - 33,393, 6,344.3 um2
   * - Power of the workload, typical corner
     - 24.07 mW
     - 23.77 mW
   * - IR drop, VDD / VSS (limit 0.8%)
     - 0.55% / 0.54%
     - 0.55% / 0.54%
   * - Port-register skew of ``clk``
     -
     - 11.1 ps

The ``sdc`` check held the new minimum input delays to the ``[[timing.port]]`` entries of
``signoff/rob_slice.toml``. The exception proofs took most of the run (866 s of 870 s at 12 jobs), as before.

Runs of release 1.3
-------------------

The slice of release 1.3 carries 69 spare groups (``runs/spares.rst``), budgets only on ``arr_*``
(``runs/slice_input_budgets.rst``, Release 1.3) and a ``scan_en`` tree rebuilt whole at placement.
Its working build (final DEF of 17:39) was run whole with ``--record`` at 8 jobs, beside the flow's
other steps (1,085 s)::

    PASS  slack        54 of 54 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 605 s
    PASS  ir           2 of 2 items passed, 670 s
    PASS  sdc          29 of 29 items passed, 1085 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures went to ``runs/signoff.csv``. The ``placed_cells`` goal is 34,000 plus the 828 spare
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 working build
   * - Setup slack, SS
     - +41.2 ps
     - +34.9 ps
   * - Hold slack, FF / SS / TT
     - +5.7 / +14.1 / +9.2 ps
     - +5.3 / +13.3 / +9.4 ps
   * - Placed cells (spares included), cell area
     - 33,393, 6,344.3 um2
     - 34,211, 6,413.2 um2
   * - Without the 828 spares (94.6 um2)
     -
     - 33,383, 6,318.6 um2
   * - Power of the workload, typical corner
     - 23.77 mW
     - 23.91 mW
   * - IR drop, VDD / VSS (limit 0.8%)
     - 0.55% / 0.54%
     - 0.55% / 0.54%
   * - Port-register skew of ``clk``
     - 11.1 ps
     - 11.6 ps

Without its spares the slice is smaller than release 1.2's. Its power rose by 0.14 mW, which the
spares' leakage (0.26 uW) does not explain; the 69 spare flops are clocked every cycle and the tree
reaches them, which is the likely part, not measured apart.

Port bounds of release 1.3's budgets
------------------------------------

The ``[[timing.port]]`` entries of ``signoff/rob_slice.toml`` bound each input group's minimum
input delay at release 1.3's budget: ``*`` at 1.9% of the period (16.2 ps, the ``arr_*`` budget of
16 ps), and ``rst_n``, ``cmt_credit``, ``bist_start``, ``cmt_fwd_in_*``, ``ret_*_in``, ``scan_*``
and ``test_mode`` at 0. Release 1.3 had left ``*`` at 7.0% (59.7 ps), ``cmt_credit`` at 5.9% and
``bist_start`` at 3.0%. A named entry binds only where it is tighter than ``*``: a first version
with ``*`` at 0 and ``arr_*`` at 1.9% failed ``sdc`` in each mode on
``arr_valid[0]: [0.016, 0.4265] ns against the mean clock arrival at SS (min at most 0, ...)``, so
``*`` carries the one budget above 0 and every other input group has its own entry.

Release 1.3's layout, rebuilt by ``make signoff`` from an empty build on a clean clone of
``338df51`` (the slice's per-layer GDS digest equal to ``runs/layout_digest/rob_slice.txt``), was
checked with ``signoff run signoff/rob_slice.toml --only sdc``::

    PASS  sdc          29 of 29 items passed, 809 s
            pass input_delay/func: holds at 3 corners
            pass input_delay/shift: holds at 3 corners
            pass input_delay/bist: holds at 3 corners
            pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)

The ``signoff-slice`` step of the same ``make signoff`` ran the slice whole under ``--release`` at
11 jobs (1,058 s): ``SIGNOFF PASS rob_slice: 30 passed``, ``sdc`` 29 of 29, ``goals`` 6 of 6,
``record`` 18 of 18, its 16 recorded figures equal to those of ``runs/signoff.csv`` to their
rounding.

That ``make signoff`` (``SIGNOFF_JOBS=11 THREADS=8``, empty environment) had first been started on
the first version of the bounds and was stopped in its ``signoff-slice`` step after building both
layouts (slice to GDS 270 s, top 496 s). Started again on the same build at ``338df51``, it found
the layout steps up to date and passed 20 of 20 steps in 4,289 s.
