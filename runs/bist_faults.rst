Memory BIST with faulty macros
==============================

Cause
-----

Every macro model in ``tb/macros`` returned the word that was last written, so no run of the bench
could set ``BIST_FAIL`` or ``BIST_MAP``. Nothing showed that the twelve March C- engines detect a
faulty cell, that each map bit names its own macro, or that an engine restarts after a completed
run. The sign-off mutant check kept one survivor in the engines, ``rob_march.sv:130`` (window macro
3's engine keeps ``busy`` set when its run ends), which was listed as not observable at the ports.

Fix
---

The RTL is unchanged. The bench and the macro models changed (Verification, section Faulty
macros):

- ``tb/macros/macro_fault_pkg.sv`` holds a fault setting for each of the twelve macros: none, a
  stuck bit at one address, or an address that reads another address's word. Each model finds its
  macro number, which is its bit of ``BIST_MAP``, from its own instance path, in RTL and in the
  netlists, and the bench fails at the first edge unless every number is taken by one model.
- The ``bist`` run, after its clean BIST run and the traffic that follows it, runs BIST eight more
  times. Four sets of faulty macros, each macro in a different combination of sets, run twice with
  the kinds of fault swapped between the rounds, so every macro is seen with each kind. After each
  run ``STATUS`` must hold ``BIST_DONE``, ``BIST_FAIL``, ``CORE_RESET`` and a ``BIST_MAP`` of
  exactly the faulty macros. Window macro 3 first turns faulty in the run after the clean one.
- The sign-off configurations and the gate-level make file compile the package ahead of the
  models.

Results
-------

All figures are from the checkout of this change on the RTL of ``19a55cb`` (unchanged since).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``bist`` run, cycles (Verilator)
     - 27,608 (3.1 s)
     - 208,496 (18.7 s)
   * - Whole bench on the RTL, ``make bench``
     - 12 of 12 pass
     - 12 of 12 pass, 32 s
   * - Faulty BIST runs, ``BIST_MAP`` as expected
     - none run
     - 8 of 8 (44 faults placed, each macro 3 or more times, both kinds on each)
   * - Mutants caught, all modules / control (``--only mutants``, 6 jobs, 383 s)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Line / branch coverage (``--only coverage``)
     - 785 / 267 of 789 / 269
     - 787 / 268 of 789 / 269

The RTL passed every faulty run at the first attempt, so no change after freeze was needed. The
engines' fail flags (``rob_march.sv`` lines 127 and 128) are now reached.

The mutant ``rob_march.sv:130`` still survives, and the mutant run found window macro 3 faulty in
the first faulty run with it in place. The finding's premise does not hold for this design: every
BIST start pulse follows the flush, during which ``rob_core_ctrl`` holds ``unit_rst_n`` low
(state ``BIST_FLUSH``), and the window table's engines take that reset, so ``busy`` is cleared
before each start whatever the engine left in it; the window wrapper leaves the engine's ``busy``
output unconnected. A copy of ``rob_march.sv`` in which the four window engines keep ``busy`` set
at the end of their run (``busy <= (ADDR_BITS == 11)``, run with ``make bench-one TEST=bist
BENCH_SWAP=...``) passes ``bist``, all eight faulty runs included, in 208,496 cycles as the design
does. The same change in every engine, the payload engines included, hangs ``bist`` (watchdog at
240,000 cycles), since the payload wrapper reads ``busy``. The mutant is equivalent at the ports,
and the entry for it in the finding does not hold.

Seen to fail
------------

Each new check failed once on an altered copy, compiled with ``make bench-one``: a payload model
that never applies its fault (``bist`` fails at its first faulty run with ``BIST_MAP 0x008``, only
window macro 3, against ``0x558``), a bench that expects each map one bit higher (``bist`` fails at
its first faulty run), and a fault package that does not know the name ``u_payload_high`` (every
run fails at cycle 0, naming the four high payload models, and the models stop with ``$fatal``).

Netlists, and what is not modelled
----------------------------------

The bench on the synthesized and final netlists (the sign-off's ``gatesim`` check) ran ``bist``
with its faulty runs in the whole sign-off of each level and passed, 24 of 24 items at each
(``runs/top_signoff.rst``, fifth run and Release 1.0, and ``runs/slice_signoff.rst``). The fault
models cover read faults only. A write that lands at a second address, coupling between cells and
retention are not modelled.
