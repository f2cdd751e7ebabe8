Constraints
===========

Each level has one constraint file, ``constraints/rob_top.sdc`` and ``constraints/rob_slice.sdc``,
which is read in every timing mode. Sign-off names the mode in the environment variable
``SIGNOFF_MODE`` (``func``, ``shift`` or ``bist``). Synthesis and layout read the same file without
it, which gives the ``flow`` mode. Times are in ps and loads in fF. The layout reads the file again
once the clock tree is built, and port delays then count from a register whose clock arrival lies
nearest the mean of the level's registers. Before the tree they count from the ideal clock edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``flow``, ``func`` and ``bist``
     - Period in ``shift``
     - Levels
   * - ``clk``
     - ``clk``
     - 853
     - 5,000
     - top and slice
   * - ``reg_clk``
     - ``reg_clk``
     - 1,706
     - 5,000
     - top

``reg_clk`` is ``clk`` divided by two outside the block, with rising edges aligned at the ports. The
two clocks are created on their own ports with the same phase and are timed together, so every path
between them is an ordinary path of one ``clk`` period. No clock group, false path or multicycle
path separates them, and no synchronizer stands between them.

Every clock has an uncertainty of 26 ps for setup and 8 ps for hold. Cells and nets take derates
of 5% early and late. The SRAM macros come with a typical timing view only, so their cell delays
take 10% instead (``fakeram7_2048x39`` at the top and ``fakeram7_64x256`` in the slice).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - BIST select
   * - ``flow``
     - functional
     - free
     - free
     - free
   * - ``func``
     - functional
     - 0
     - 0
     - free
   * - ``shift``
     - 5,000 ps
     - 1
     - 1
     - free
   * - ``bist``
     - functional
     - 0
     - 0
     - 1

The values in the table are set by case analysis on the ports. The BIST select is the register
``bist_active`` of each macro wrapper (the four window table wrappers at the top, the two payload
wrappers in a slice). The flops that synthesis may use have only an inverted output, so the case
analysis holds the register's ``QN`` pin at 0. Because ``func`` leaves the select free, it times the march engines' paths into
the macros as well, and ``bist`` checks them again with the functional paths cut off.

The ``flow`` mode leaves the test controls free so that the layout repairs hold on the shift paths
and buffers ``scan_en`` as a timed net. Sign-off never runs it.

Top port budgets
----------------

Every budget counts from the mean clock arrival at the level's registers, which for the top are
its own registers and not those inside the slices. Flat timing of the block names the register
nearest that mean to the constraints, so that it counts from the same point. The minimum delay of
every port is 0. The functional budgets are those of the specification's limits, and the other
rows are chosen as their notes say.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Note
   * - ``in_*``, ``in_ready`` included
     - ``clk``
     - 341
     - 341
     - specification
   * - ``nack_*``
     - ``clk``
     -
     - 384
     - specification
   * - ``cm_*``, ``cm_ready`` included
     - ``clk``
     - 427
     - 427
     - specification
   * - ``axil_*``
     - ``reg_clk``
     - 768
     - 768
     - specification
   * - ``rst_n``
     - ``clk``
     - half the period
     -
     - The core reset comes from the chip's reset logic, which can stand anywhere on the die, so it
       takes the same half period as the commit stream that crosses the die.
   * - ``reg_rst_n``
     - ``reg_clk``
     - half the period
     -
     - as ``rst_n``
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0
     -
     - Static in operation and held by case analysis in every sign-off mode. Only the ``flow`` mode
       times them, and the whole period goes to their buffer trees.
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - a tenth of the period
     - a tenth of the period
     - The chain ends sit at the south edge beside the test controller. In ``func`` a slice chain
       reaches its port through a west slice's pass-through, which needs most of the period.
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``reg_clk``
     - a tenth of the period
     - a tenth of the period
     - as above

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and every output carries 4 fF. The
sign-off configuration states the rows that the specification leaves open (resets, test controls,
scan chains, and every port in ``shift``) as port limits of its own, so that sign-off holds the file
to them as it holds it to the specification's.

Slice port budgets
------------------

Every slice port leaves half the period to the other side of the boundary (426.5 ps in ``func``
and ``bist``, 2,500 ps in ``shift``), for inputs and outputs alike. The minimum output delay is 0,
and so is the minimum input delay except on the inputs that the top's own registers drive (below).
Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_L``, and every output carries 2 fF. The
slice's timing views are written from a copy of the file without the driving cells, because the
top gives the real drivers. The sign-off configuration of the slice
holds every port to the same half period.

An input takes a minimum input delay above 0 only where the slice needs one, which is where its own
path from the pin would otherwise take hold cells. With 0 on every input, release 1.2's routed slice
had hold slack at the fast corner of -7.1 ps on the arrival inputs, whose queue registers stand
beside the pins, and +14.6 ps or more on every other group (``runs/slice_input_budgets.rst``,
Release 1.3). So ``arr_*`` alone keeps a budget, 16 ps, which also sizes the delay cells of its held
nets, and every other input takes the default of 0.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Driven by
     - Hold slack from the pin with 0, fast (ps)
     - Minimum input delay (ps)
   * - ``arr_*``
     - steering register
     - -7.1
     - 16
   * - ``cmt_credit``
     - merge credit register
     - +17.4
     - 0
   * - ``rst_n``
     - core control
     - +30.6
     - 0
   * - ``bist_start``
     - core control
     - +18.2
     - 0
   * - ``scan_in``
     - top's scan ports, or a chain of the west slice
     - +14.6
     - 0

The top delivers every budget, the default of 0 included, by its own hold repair at the slice pins.
The timing views that the router writes from the slice time each input against the slice's own paths
alone, without its minimum input delay, so the views step raises each input's hold check against
``clk`` to at least its budget past the slice's mean clock arrival at that corner
(``scripts/view_budgets.py``). ``make slice-budgets`` then compares the earliest arrival that flat
timing gives every input of the four placements at every corner with these budgets, and fails on
any input that arrives earlier.

Every output's slew is bounded at 160 ps, half the library's 320 ps. An output net goes on through
the channel into the neighbour's input or into the top, and neither the slice alone nor the top can
see the whole net. The bound leaves the rest of the 320 ps to the channel and the load beyond it
(``runs/slice_edge_drive.rst``).

The half period follows from the pipeline's latency. The top's steering register (edge 4) drives
the slice input register (edge 5) in the next cycle, and an east slice receives the row's arrival
bus through its west neighbour's pass-through within that cycle. The same slice design serves both
columns, so its input budget is the one of the east column.

.. list-table:: Arrival bus, steering register to an east slice's input register
   :header-rows: 1

   * - Part
     - Share of the period
     - ps
   * - steering register at the top and its wire to the west slice's pin
     - 20%
     - 170.6
   * - west slice pass-through
     - 25%
     - 213.3
   * - channel between the slices
     - 5%
     - 42.7
   * - arrival at the east slice's pin, the slice's input delay
     - 50%
     - 426.5
   * - inside the east slice, after 26 ps of uncertainty
     -
     - 400.5

The commit bus mirrors it. The slice commit register (edge 7) drives the merge input register (edge
8), and a west slice's commits cross the east slice's pass-through in that cycle. A slice's
``cmt_*`` outputs therefore leave the same half period outside (channel 5%, pass-through 25%, top
wire and merge register 20%). The returns to the top (``ret_*``) run the other way through a west
slice and the merge's credits (``cmt_credit``) through an east slice, each with the same split. The
reset, test and BIST controls from the top (``rst_n``, ``test_mode``, ``scan_en``, ``bist_start``)
take the arrival bus's path and budget.

A pass-through is a buffered wire with no register, so its own delay is bounded by a maximum path
delay of a quarter of the period (213.25 ps in ``func``). Because a path delay from an input port
counts the input's outside delay and ends at the output's outside delay, the bound written into the
file is the quarter period plus the two outside halves. The setup uncertainty comes off it, which
leaves 187 ps for the wire itself.

Exceptions
----------

No false path, multicycle path, clock group or disabled arc is used at either level. Each exception
below has its reason in a comment above it in the file.

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Modes
     - Reason
   * - both
     - case analysis 0 on ``scan_en`` and ``test_mode``
     - ``func``, ``bist``
     - Scan chains hold their data and clock gates follow their enables in operation.
   * - both
     - case analysis 1 on ``scan_en`` and ``test_mode``
     - ``shift``
     - Every chain shifts and every clock gate stays open while it does.
   * - both
     - case analysis 0 on ``QN`` of every ``bist_active`` register
     - ``bist``
     - Each macro stays on its march engine for the whole BIST run.
   * - slice
     - maximum delay ``arr_*`` to ``arr_fwd_*``
     - all
     - The west slice passes the row's arrivals on within the east slice's input cycle.
   * - slice
     - maximum delay ``cmt_fwd_in_*`` to ``cmt_fwd_out_*``
     - all
     - The east slice carries its west neighbour's commits to the merge within one cycle.
   * - slice
     - maximum delay ``cmt_credit`` to ``cmt_credit_fwd``
     - all
     - The merge's credits for a west slice cross its east neighbour within one cycle.
   * - slice
     - maximum delay ``ret_*_in`` to ``ret_*[1]`` and ``ret_bist_fail[3:2]``
     - all
     - An east slice's returns cross its west neighbour to the top within one cycle.
   * - slice
     - maximum delay from ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_start`` to their
       ``*_fwd`` outputs
     - all
     - The east slice takes these controls through the west slice within one cycle.
   * - slice
     - maximum delay from ``scan_in[7:4]`` and ``scan_ret`` to ``scan_fwd`` and ``scan_out[7:4]``
     - all
     - The east slice's chains enter and leave through the west slice within one shift cycle.

Synthesis
---------

Synthesis reads the ``flow`` mode. Because the port delays count from the registers' mean clock
arrival, synthesis takes every register clock as arriving at the ports' edge and builds no clock
tree into its estimate. At the top the slices are black boxes, and synthesis guesses their pin
timing (outputs valid at 0.4 of the period, inputs due at 0.6). The layout and sign-off time the top
with the slice's own views.
