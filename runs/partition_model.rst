Partition timing model against flat timing
==========================================

The top is signed off with each slice taken as its abstract and one Liberty view for each corner,
written by ``flow/slice_views.tcl`` from the slice's routed database. That sign-off read +19.3 ps of
setup at the slow corner, and flat timing of the same layout read +14.4 ps. The views are hand-off
items, so their error was measured on every path that crosses a slice's boundary.

Runs
----

Every figure below comes from the signed-off layouts, the top of ``eec4bd1`` with the slice of
``f6fe463``. The files were read from copies of that build, named here by their SHA-256. The
Liberty views are those that the top's sign-off report lists.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 12 digits
   * - ``build/rob_top/final_flat.v``
     - ``b063b2e7f27a``
   * - ``build/rob_top/final.spef``
     - ``0096ca35eee7``
   * - ``slice_views/rob_slice.v``
     - ``ec106ffcd1df``
   * - ``slice_views/rob_slice_{slow,typical,fast}.lib``
     - ``b234a767cbe6``, ``8d0f55eae250``, ``9a3a49c77519``
   * - ``slice_views/rob_slice_{slow,typical,fast}.spef``
     - ``87f814645218``, ``781a1afec771``, ``f912fd9fdb5d``

``make boundary-timing`` (``flow/boundary.mk``) runs ``scripts/boundary_timing.tcl`` in the layout
tool once for each view and corner, and ``scripts/boundary_table.py`` compares the results. It ran
as ``make boundary-timing -j 2 THREADS=2`` with ``BOUNDARY_TOP``, ``BOUNDARY_SLICE`` and
``BOUNDARY_VIEWS`` pointed at the copies. A flat session took about 40 s and a hierarchical one
14 s.

Both views read the top netlist without taps and fill (``final_flat.v``, because the fill cells of
``final.v`` have no timing views) and the top's SPEF. The hierarchical view adds the slice's Liberty
view of the corner. The flat view adds the slice netlist and its SPEF on each instance, as
``scripts/flat_timing.tcl`` does. Both read ``constraints/rob_top.sdc`` in mode ``func`` before and
after the SPEF, set 5% OCV on cells and nets and 10% on both SRAM macros, and propagate the clocks.

The classes are found by querying the slices' pins. A class that matches no path stops the run
with an error, and so does a pin that is timed in one view only. A view with the arcs of
``cmt_fwd_in_*`` taken out of the slow Liberty file stopped with
``class pass_commit matches no setup path``. Inside a slice means the slice cell in the
hierarchical view, whose checks sit at its pins, and the slice's own cells in the flat view.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - Arrival bus in
     - through ``arr_*`` inputs of ``u_slice0`` and ``u_slice2``, ending inside the same slice
   * - Pass-through, arrivals
     - through ``arr_fwd_*`` of the west slices into the east slice
   * - Pass-through, commits
     - through ``cmt_fwd_in_*`` of the east slices, from the west slice's ``cmt_*`` to the merge
   * - Pass-through, control
     - through ``rst_n_fwd``, ``bist_start_fwd``, ``test_mode_fwd`` and ``scan_en_fwd`` of the west
       slices
   * - Commit bus out
     - through the ``cmt_*`` outputs of the east slices to the merge
   * - Credits and returns
     - through ``ret_*``, ``cmt_credit`` and ``cmt_credit_fwd`` of every slice
   * - Control, reset and BIST
     - through ``rst_n`` and ``bist_start`` of the west slices, ending inside the same slice
   * - Control, scan
     - through ``scan_in``, ``scan_ret``, ``scan_out`` and ``scan_fwd`` of every slice
   * - Top ports
     - from the top's inputs or to its outputs, for reference
   * - Whole block
     - every path, for reference

Note that a west slice's ``cmt_fwd_in_*`` are tied off, so the commit pass-through enters an east
slice from its west neighbour. ``test_mode`` and ``scan_en`` are held by case analysis in ``func``
and carry no path. The run also writes the worst slack through every signal pin of the four slices,
13,016 pins at each corner.

Flat worst paths
----------------

Flat timing of the same copies (``scripts/flat_timing.tcl`` at each corner, as ``make flat-timing``
runs it) read +14.4 and +6.6 ps at the slow corner, +146.0 and +10.8 ps at the typical one and
+189.0 and +4.0 ps at the fast one, as recorded before. The worst setup path at the slow corner lies
in the top alone::

    Startpoint: u_admit.returned[3]$_SDFF_PP0_
    Endpoint: u_admit.available$_SDFF_PP0_
                     27.49    1.88  501.41 ^ u_admit.returned[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                     13.52    0.05 1233.28 ^ u_admit.available$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
                     21.32    2.10 1277.30 ^ u_admit.available$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
                            -26.00 1251.30   clock uncertainty
                             27.18 1278.48   clock reconvergence pessimism
                            -30.81 1247.67   library setup time
                                     14.39   slack (MET)

The worst hold path at the slow corner starts at a port, whose delay counts from a register inside
``u_slice2``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_ctrl.step[9]$_SDFF_PP0_
                     27.06    1.73  405.54 ^ u_slice2/u_entries.gen_entry[12].fields[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.00  405.54 v input external delay
                     12.83    0.10  525.39 v u_core_ctrl.step[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                     27.52    1.96  502.55 ^ u_core_ctrl.step[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
                              8.00  510.55   clock uncertainty
                              8.27  518.82   library hold time
                                      6.58   slack (MET)

At the typical corner::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_ctrl.core_reset$_SDFF_PP1_
                     23.98    1.94  352.49 ^ u_slice0/u_queue.input_data[504]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            426.50  778.99 v input external delay
                     59.18   16.20  974.19 ^ u_core_ctrl.core_reset$_SDFF_PP1_/D (SDFHx2_ASAP7_75t_L)
                            -22.20 1120.16   library setup time
                                    145.97   slack (MET)

    Startpoint: u_steer.arr_data[228]$_DFF_P_
    Endpoint: u_steer.arr_data[229]$_DFF_P_
                     15.23    0.51  355.05 v u_steer.arr_data[229]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                     24.70    2.88  372.30 ^ u_steer.arr_data[229]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -44.34  335.96   clock reconvergence pessimism
                              8.33  344.29   library hold time
                                     10.76   slack (MET)

At the fast corner::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_merge.packet_owner[2]$_SDFFE_PP0P_
                     19.60    2.37  286.51 ^ u_slice1/u_entries.waits_for[315]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            426.50  713.01 v input external delay
                     26.87    3.65  901.67 v u_merge.packet_owner[2]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_SL)
                            -10.29 1090.63   library setup time
                                    188.96   slack (MET)

    Startpoint: in_last (input port clocked by clk)
    Endpoint: u_ingress.beat_last$_DFF_P_
                     17.24    1.80  247.70 ^ u_slice1/u_entries.waits_for[315]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.00  247.70 v input external delay
                      6.86    0.09  317.64 v u_ingress.beat_last$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                     16.59    2.13  300.19 ^ u_ingress.beat_last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              8.00  308.19   clock uncertainty
                              5.48  313.67   library hold time
                                      3.97   slack (MET)

The hierarchical run of this record reads +14.4 ps on the same worst setup path, so the gap to the
sign-off's +19.3 ps does not come from the views. The sign-off extracts the parasitics afresh, and
with them ``u_admit.available`` is not among the five worst ``clk`` paths of its slow report, the
fifth of which has +26.3 ps.

Results
-------

Worst slack of each class in ps, hierarchical / flat, with the error (hierarchical minus flat) in
brackets. A positive error is optimistic.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Setup, typical
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - Arrival bus in
     - 147.0 / 146.3 (+0.7)
     - 362.8 / 362.3 (+0.5)
     - 161.4 / 159.0 (+2.4)
     - 106.6 / 104.5 (+2.1)
     - 72.5 / 71.0 (+1.5)
   * - Pass-through, arrivals
     - 107.3 / 109.5 (-2.2)
     - 305.2 / 305.4 (-0.2)
     - 276.5 / 273.0 (+3.5)
     - 187.2 / 184.1 (+3.1)
     - 129.5 / 129.3 (+0.2)
   * - Pass-through, commits
     - 77.8 / 79.9 (-2.1)
     - 286.2 / 285.1 (+1.1)
     - 127.1 / 126.5 (+0.6)
     - 87.8 / 87.4 (+0.4)
     - 61.6 / 61.3 (+0.3)
   * - Pass-through, control
     - 122.9 / 128.2 (-5.3)
     - 332.7 / 336.3 (-3.6)
     - 290.8 / 285.6 (+5.2)
     - 200.8 / 195.7 (+5.1)
     - 145.9 / 141.6 (+4.3)
   * - Commit bus out
     - 131.6 / 134.0 (-2.4)
     - 318.7 / 319.0 (-0.3)
     - 58.8 / 58.4 (+0.4)
     - 40.4 / 40.3 (+0.1)
     - 26.5 / 26.7 (-0.2)
   * - Credits and returns
     - 146.6 / 146.0 (+0.6)
     - 320.8 / 320.3 (+0.5)
     - 152.0 / 151.6 (+0.4)
     - 105.3 / 105.1 (+0.2)
     - 73.3 / 73.1 (+0.2)
   * - Control, reset and BIST
     - 294.1 / 295.0 (-0.9)
     - 444.5 / 444.2 (+0.3)
     - 172.4 / 169.6 (+2.8)
     - 119.1 / 116.6 (+2.5)
     - 85.6 / 83.5 (+2.1)
   * - Control, scan
     - 147.1 / 113.6 (+33.5)
     - 312.2 / 281.6 (+30.6)
     - 153.5 / 131.9 (+21.6)
     - 93.0 / 84.0 (+9.0)
     - 58.7 / 53.7 (+5.0)
   * - Top ports
     - 17.3 / 40.2 (-22.9)
     - 128.9 / 146.0 (-17.1)
     - 29.2 / 6.6 (+22.6)
     - 13.8 / 11.1 (+2.7)
     - 6.3 / 4.0 (+2.3)
   * - Whole block
     - 14.4 / 14.4 (0.0)
     - 128.9 / 146.0 (-17.1)
     - 19.9 / 6.6 (+13.3)
     - 10.8 / 10.8 (0.0)
     - 6.3 / 4.0 (+2.3)

The register to register classes agree to within 5.3 ps. Only the scan class, whose paths start or
end at the top's ports, and the top's own port paths differ by more.

Port reference
--------------

The port budgets of ``constraints/rob_top.sdc`` count from the register nearest the mean clock
arrival of the registers on ``clk``. In the hierarchical view those are the top's own registers,
since a slice is one cell, and in the flat view the slices' registers are among them. The reference
therefore moves between the two views, although both read the same constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, hierarchical
     - Mean arrival, flat
     - Difference
   * - slow
     - 463.3 ps
     - 440.5 ps
     - 22.8 ps
   * - typical
     - 344.7 ps
     - 328.7 ps
     - 16.0 ps
   * - fast
     - 279.0 ps
     - 267.1 ps
     - 11.9 ps

The slow hold path from ``rst_n`` to ``u_core_ctrl.step[9]`` shows it. Both views time the same
path, and only the start of the input delay differs. Hierarchical::

             23.4    1.3  428.2 ^ u_merge.g_slice[0].g_slot[3].slot_beat[75]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                     0.0  428.2 v input external delay
             12.8    0.1  548.1 v u_core_ctrl.step[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                           29.2   slack (MET)

Flat::

             27.1    1.7  405.5 ^ u_slice2/u_entries.gen_entry[12].fields[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     0.0  405.5 v input external delay
             12.8    0.1  525.4 v u_core_ctrl.step[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                            6.6   slack (MET)

A later reference makes the hierarchical timing optimistic for input hold and output setup and
pessimistic for input setup and output hold. On the scan class the clock reconvergence pessimism
against the reference also differs (19.3 ps against 8.9 ps on the worst ``scan_out`` paths at the
slow corner), which adds to the 22.8 ps. The sign-off times the top as the hierarchical view does,
so its hold slack on the ``clk`` inputs reads 12 to 23 ps high against flat timing, where the
block's worst hold at the fast corner is +4.0 ps on ``in_last``.

A copy of the constraints that takes one top register as the reference in both views (the one
nearest the flat mean, ``u_ingress.beat_data[383]`` at the slow corner,
``u_buffer.g_slot[1].stored[151]`` at the typical one and ``u_buffer.g_slot[5].stored[245]`` at the
fast one) removed the difference. It was run as above with ``TOP_SDC`` set to that copy.

.. list-table::
   :header-rows: 1

   * - Class, error in ps
     - Setup, slow
     - Setup, typical
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - Control, scan, own reference in each view
     - +33.5
     - +30.6
     - +21.6
     - +9.0
     - +5.0
   * - Control, scan, one reference
     - +0.5
     - +7.4
     - -0.8
     - -0.6
     - -0.4
   * - Top ports and whole block, one reference
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The other classes did not change.

Error of the views
------------------

With one reference, what remains is the views' own error. It comes from two simplifications of a
Liberty view, and it is largest on pins, not on the worst path of a class.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Most optimistic pin, setup (slow / typical / fast)
     - Most optimistic pin, hold (slow / typical / fast)
   * - Arrival bus in
     - 1,298
     - +0.7 / +1.0 / +1.1 ps
     - +14.0 / +11.5 / +9.6 ps
   * - Pass-through, arrivals
     - 2,592
     - +0.4 / +1.0 / +1.1 ps
     - +18.1 / +17.8 / +14.2 ps
   * - Pass-through, commits
     - 3,804
     - +1.4 / +4.0 / +6.1 ps
     - +3.2 / +1.9 / +1.5 ps
   * - Pass-through, control
     - 8
     - -3.7 / -3.4 / -1.7 ps
     - +5.2 / +5.1 / +4.3 ps
   * - Commit bus out
     - 1,268
     - -0.3 / +0.1 / +0.6 ps
     - +1.7 / +0.9 / +0.3 ps
   * - Credits and returns
     - 56
     - +0.6 / +0.5 / +0.7 ps
     - +0.9 / +0.4 / +0.4 ps
   * - Control, reset and BIST
     - 4
     - -3.7 / -3.4 / -1.7 ps
     - +2.8 / +2.5 / +2.1 ps
   * - Control, scan (one reference)
     - 64
     - +3.7 / +7.4 / +7.3 ps
     - +1.3 / +1.0 / +0.7 ps

A view lumps the slice's whole input net at the pin, up to 22.9 fF in the slow view where the port
net runs far inside (``arr_origin[1]``), against a median of 1.4 fF. The top's driver then sees that load
without the resistance of the slice's wire in front of it and switches later than in the flat
timing. The data arrives late on both edges, which reads optimistic for hold and pessimistic for
setup (down to -25.3 ps on ``u_slice2/arr_origin[7]``). On that pin (20.98 fF) at the slow corner the
two drivers in front of it take 33.6 and 46.5 ps hierarchical against 25.6 and 38.1 ps flat
(``report_checks -path_delay min -through u_slice2/arr_origin[7]`` in sessions loaded as by the
script), and hold reads +331.6 against +317.6 ps.

An output's arc stands for the slice's repeater and the wire behind it together, and the top times
that pair as one driver against its own wire. Where a long top wire follows, the pair comes out
faster than the repeater that drives both wires in flat timing. From ``u_slice1/scan_out[3]`` through
``u_slice0`` to the output of ``rebuffer4350`` at the typical corner, with one reference, the path
takes 174.2 ps hierarchical and 182.3 ps flat, so setup to ``scan_out[7]`` reads +290.7 against
+283.3 ps.

Neither can be written into a Liberty view, so ``flow/slice_views.tcl`` is left as it is. The least
hierarchical hold slack through a slice input is +61.6 ps (``u_slice3/cmt_fwd_in_data[162]``, fast),
well above the largest error on such a pin, and the least setup slack through a slice output is
+77.8 ps (slow).

The other causes that a view could carry were checked with views written under
``VIEW_DIR`` outside the signed-off views, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Trial
     - Result
   * - Clock insertion delay
     - View as signed off, 166.8 to 204.2 ps from ``clk`` to the registers
     - Commit bus out, launched inside a slice, and arrival bus in, captured inside one, agree to
       within 2.4 ps
   * - Port delays of ``constraints/rob_slice.sdc``
     - View written with 30% of the period outside instead of half
     - Byte-identical view
   * - Derate
     - View written without the slice's derates
     - Checks change (hold at ``arr_data[5]`` 74.78 to 58.93 ps), arcs do not. The worst paths of
       the classes read up to +24.3 ps setup and +20.9 ps hold, so the checks must keep the slice's
       derate, and the top's derate applies once to the arcs as it does now.
   * - Driving cells dropped from the view's constraints
     - View written with ``set_driving_cell`` kept
     - Byte-identical view

With the installed layout tool the driving cells do not reach the view at all, so the 25 ps named in
Floorplan of the top, section Slice views, was not seen here.

Fix
---

The top's budgets count from the mean clock arrival at the top's own registers, since the top is
signed off with each slice as one cell and the slices' registers belong to the slice level
(Constraints, section Top port budgets). Flat timing now uses the same reference.
``scripts/flat_timing.tcl`` finds, once the parasitics are read, the register nearest the mean
clock arrival (midway between early and late) of the top's own rising-edge registers on ``clk``,
and ``constraints/rob_top.sdc`` takes that register as the reference pin when the script names it
in ``flat_port_reference``. Otherwise the constraints keep ``at_mean_arrival``, so the flow and the
sign-off read them as before. The script runs the same search over every register as well and stops
when it does not land on the arrival that the constraints' own search gives. A copy of the script
that takes the late arrival instead of the midpoint stopped there.

The new layout of the window columns (``runs/window_columns.rst``) showed the difference first. Flat
timing with the old reference read -9.2 ps of hold at the fast corner, from ``cm_ready`` into
``u_merge.out_beat[621]``, with the reference in ``u_slice0`` at 270.4 ps against a mean of the top's
own registers some 16 ps later. With the top's own reference the same layout reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register
     - Mean, top's own / all registers
     - Setup
     - Hold
   * - slow
     - ``u_merge.out_beat[188]``
     - 487.2 / 459.8 ps
     - +5.1 ps
     - +25.1 ps
   * - typical
     - ``u_merge.g_slice[0].g_slot[3].slot_beat[630]``
     - 371.8 / 351.5 ps
     - +126.0 ps
     - +14.2 ps
   * - fast
     - ``u_merge.g_slice[0].g_slot[3].slot_beat[137]``
     - 307.6 / 292.0 ps
     - +172.4 ps
     - +5.2 ps

The means come from ``make flat-timing`` on the routed top of the window-column change, whose
flow reads +2.4 ps of setup and +5.3 ps of hold. With one reference the views' own error is the one
given above, at most +5.3 ps on the worst path of a class. Whether the sign-off's port checks would
accept a reference other than the one that ``at_mean_arrival`` picks was not tried, because the
sign-off and flat timing now agree on it.

Not compared
------------

Modes ``shift`` and ``bist``, pulse width, minimum period, slew and capacitance limits and crosstalk
were not compared. Both views read the flow's SPEF, not the parasitics that the sign-off extracts,
so the sign-off's own figures differ (+19.3 ps on ``cm_ready`` against +17.3 ps here). The abstract
LEF was not compared with the layout. Setup at the fast corner is in the table that the run writes
but not above.
