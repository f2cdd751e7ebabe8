Extraction: the flow's timing against sign-off's
================================================

Release 1.1.1's ECO stage gave each scan input of the top 8 ps of hold beyond the 5 ps margin,
because sign-off read links between registers under different clock gates up to 7.6 ps worse than
the flow's timer did, for a reason not then found. This record finds it and names the change that
takes the allowance away. Sources: the routed top of release 1.1.1 (``build/rob_top/final.odb``,
``final.spef``), sign-off's timing of its eighth whole top run (``timing/shift/FF/hold.rpt``,
``parasitics/FF.spef``), and probes in the place-and-route tool on that database, one corner
(fast) loaded.

The worst link
--------------

Sign-off's worst scan link at FF (shift mode) was
``u_merge.g_slice[3].g_slot[0].slot_beat[298]`` to ``u_merge.g_slice[1].g_slot[1].slot_beat[318]/SI``:
+6.01 ps. The flow's timer read the same end at +13.53 ps on its own extraction. Both clock paths,
stage by stage, at the fast corner (ps; flow's report with ``-format full_clock_expanded``,
sign-off's from its ``hold.rpt``; each row the arrival at the output named, wire into the stage
included):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - stage
     - flow
     - sign-off
     - difference
   * - launch: ``clkbuf_1_0_0_clk/Y`` (shared)
     - 70.78
     - 73.34
     - +2.56
   * - launch: ``u_merge.g_slice[3].g_slot[0].u_gate.u_icg/GCLK``
     - 191.87
     - 195.48
     - +3.61
   * - launch: ``slot_beat[298]/CLK``
     - 271.30
     - 275.28
     - +3.98
   * - data arrival at ``slot_beat[318]/SI``
     - 322.44
     - 325.18
     - +2.74
   * - capture: ``clkbuf_1_0_0_clk/Y`` (shared)
     - 80.08
     - 82.88
     - +2.80
   * - capture: ``u_merge.g_slice[1].g_slot[1].u_gate.u_icg/GCLK``
     - 213.92
     - 218.37
     - +4.45
   * - capture: wire ``clkbuf_0__27348_/Y`` to ``clkbuf_2_0_0__27348_/A``
     - 13.03
     - 19.42
     - +6.39
   * - capture: ``slot_beat[318]/CLK``
     - 317.74
     - 328.38
     - +10.64
   * - clock reconvergence pessimism credited
     - -19.47
     - -19.85
     - -0.38
   * - library hold time
     - 2.64
     - 2.73
     - +0.09
   * - slack
     - +13.53
     - +6.01
     - -7.52

The two part on wires, not on cells: the clock gate's arc and its derate, the common point
(``clkbuf_1_0_0_clk``) and the pessimism credited back agree within 0.4 ps, and the slews into the
gates within 1 ps. The capturing branch gains 6.4 ps on one net, the 2.2 kohm, 36 fF clock net from
``clkbuf_0__27348_`` to ``clkbuf_2_0_0__27348_``, which runs past the slices; the rest comes in
steps of 0.5 to 2 ps on other long clock nets.

The quantity: the SPEF. Loading sign-off's ``FF.spef`` in the flow's own timer gave +5.92 ps on the
same end (sign-off +6.01 ps), and the flow's ``final.spef`` gave +13.53 ps; timer, libraries and
constraints being the same, the extraction alone makes the difference. The two files carry about
the same resistance and capacitance on that net (2,219 and 2,234 ohm, 35.5 and 36.7 fF), but not
in the same shape: the place-and-route tool splits the net into 52 resistors with the capacitance
spread along them, while sign-off's extraction (OpenROAD's, run by sign-off with the kit's via
resistances set on the cut layers) gives it 18, one of them 920 ohm with 15 fF of coupling
capacitance at its far end. The timer's delay on the second network is the larger one.

Loading one corner alone (release 1.1.1's check) or extracting with every net priced exactly
changed nothing, since both used the tool's own extraction. Neither the tool's ``-lef_res`` nor via
resistances set on the technology's cut layers changed its file (the SPEF came out byte-equal).

The change
----------

The flow now extracts as sign-off does: ``extract_for_timing`` (``flow/lib.tcl``) writes the design
as DEF and runs OpenROAD's extractor on it in a process of its own (``flow/extract.tcl``), with the
via resistances of the kit's RC settings (``setRC.tcl``) on the cut layers, and the stage reads the
SPEF back. On release 1.1.1's routed top this wrote a SPEF byte-equal to sign-off's ``FF.spef``
(date line aside), in 39 s with the design written out, against 6 s for the tool's own extraction;
the timer then read the worst link at +5.92 ps. Every extraction of the flow goes this way: the
top's route, ECO and final stages, the slice's route, ECO and final stages and the slice's views,
which flat timing reads too. The repair on extraction inside the route stages
(``repair_on_extraction``) still extracts with the tool's own engine; the ECO stage after it reads
the sign-off extraction and mends what is left.

With the flow reading what sign-off reads, the ECO stage's scan allowance goes: every register
input, scan inputs included, is mended to the 5 ps hold margin at both levels (``flow/eco.tcl``).

What the two timers still read apart on the same extraction was measured on the first slice of
release 1.2, where sign-off read ``arr_data[349]`` to ``u_queue.input_data[349]`` at +4.89 ps of
hold at FF and the flow +5.01 ps. The reports part in two places. The input delays count from the
register nearest the mean clock arrival, which the constraints choose over both corners at once in
the flow and sign-off at each corner alone: 0.06 ps at the fast corner. The clock port's driving
cell and the first clock buffer then read about 0.1 ps apart along the capturing clock path. The
ECO stage now measures the first (``input_reference_shifts`` in ``flow/lib.tcl``) and adds it to
paths from input ports, and holds every end 0.1 ps past the margin for the second. On the rebuilt
slice sign-off read +5.68 ps at FF, on the top +5.03 ps.
