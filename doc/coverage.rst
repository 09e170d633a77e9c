Coverage
========

The top-level testbench (``tb/cayenne_tb.sv``, with the reference model ``tb/cayenne_ref.sv``) is
judged for line and branch coverage of the RTL by the ``coverage`` check of ``signoff``. The check
builds the bench with Verilator's line coverage, runs the twelve cases listed in the design file,
and counts a line or a branch as covered when any case reaches it. Both arms of every ``if`` and
``?:`` and every case item are branches, and all instances of a module count as one. Each level
must reach 90% of its lines and 90% of its branches.

The top level counts every module of ``designs/cayenne_top.json``, the tile's included. The tile
level runs the same bench and counts the tile's modules as placed at stop 0, which is the bench
instance named in ``designs/cayenne_tile.json``. Both levels are judged in the function steps of
``scripts/ci.sh``, and a single level is run with, for example::

    signoff run signoff/cayenne_top.toml --only coverage -j 4

``coverage/uncovered.txt`` in the run's folder lists every line and branch that no case reached.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 22 26

   * - Level
     - Bench
     - Lines
     - Branches
     - Not reached
   * - Top
     - b99294f
     - 100% (596 of 596)
     - 99.1% (327 of 330)
     - the two ``test_mode`` arms in ``cayenne_reset``, Exit2-DR with TMS low in ``cayenne_tap``
   * - Top
     - 502bf5f
     - 100% (596 of 596)
     - 100% (330 of 330)
     - nothing
   * - Tile
     - b99294f
     - 100% (344 of 344)
     - 100% (171 of 171)
     - nothing
   * - Tile
     - 502bf5f
     - 100% (344 of 344)
     - 100% (171 of 171)
     - nothing

The RTL is the same in both rows. Nothing is excluded, and no coverage pragma is used.

Cases added for the top
-----------------------

The three branches the bench missed at b99294f are now reached by checks written from the
interface document and IEEE 1149.1.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Branch
     - Case
     - Check
   * - ``cayenne_tap.v:69``, Exit2-DR to Shift-DR
     - ``test=tap``
     - An IDCODE scan is paused in Pause-DR after bit 11 and resumed through Exit2-DR. It must
       shift out the whole IDCODE and then the bits shifted in.
   * - ``cayenne_reset.v:45``, core reset in ``test_mode``
     - ``test=reset``
     - A core reset is released once with ``test_mode`` high and once low. Inject ready must rise
       exactly two core cycles sooner in ``test_mode``, because the two-flop synchronizer is
       bypassed. The bench measures 3 and 5 cycles.
   * - ``cayenne_reset.v:46``, APB reset in ``test_mode``
     - ``test=reset``
     - An APB reset is pulsed in ``test_mode`` and ``ID`` is read right after release.

Note that the last case only exercises the APB bypass. An access may follow the release of
``apb_rst_n`` at once in either mode, so the ports give no way to tell the two paths apart.

Both new checks were run once against a copy of the RTL under ``build/`` with a fault planted, and
each failed its case. With Exit2-DR sent to Pause-DR on TMS low, ``test=tap`` reported
``IDCODE scan paused after bit 11 shifted out 000000000001``. With the core bypass removed,
``test=reset`` reported ``core reset to inject ready took 5 cycles in test_mode and 5 without``.

Time in CI
----------

The bench runs in about 31 s, as before. The coverage check rebuilds the bench with coverage and
repeats every case, which takes one to two minutes at either level with 4 threads on a shared
machine. The top's function step runs it beside the mutants, so that step grew by less.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step at 502bf5f, 4 threads
     - Without coverage
     - With coverage
   * - Top, lock, design, bench, mutants
     - 1038 s
     - 1096 s
   * - Tile, lock and design
     - 16 s
     - 74 s

CI itself runs ``signoff`` with 8 threads, and its time was not measured for this change.

Exclusions
----------

An exclusion is a ``[[coverage.exclude]]`` entry in the level's configuration under
``signoff/``, naming the module and the text of the line as ``uncovered.txt`` gives it, with a
written reason. The check fails when an entry matches nothing, and a ``coverage_off`` pragma in
the RTL fails it too. A gap is answered with a case in the bench first.
