Run 19: the release 1.1 layout rebuilt as the start of the ECO
==============================================================

The ECO of release 1.2 starts from the final layout of release 1.1, which ``make`` rebuilds from the release 1.1 RTL and scripts. Both were built at the same time from empty build folders, with eight threads each: the release 1.1 commit 40b28d1 in a fresh clone, and this checkout at 829837e (release 1.1 plus documents), whose RTL and flow scripts are those of 40b28d1.

.. list-table::
   :header-rows: 1

   * - Build
     - ``make final``
     - Placed cells
     - sha256 of ``build/pnr/final.def``
   * - 40b28d1, fresh clone
     - 423 s
     - 55,452
     - ``27345ee8a6ea14dfca4a7e7c9b176ffb2b41f6d474a8a2ed2767e6ebce7119e7``
   * - 829837e
     - 435 s
     - 55,452
     - ``27345ee8a6ea14dfca4a7e7c9b176ffb2b41f6d474a8a2ed2767e6ebce7119e7``

The two DEF files are the same byte for byte, so every cell, placement, wire and pin is the same. The placed count and the cell classes equal those of runs 17 and 18:

::

    final: cells 55452: logic 32462, flip_flops 16892, clock_gates 364, tree_buffers 1324, hold_scan_link 69,
      hold_functional 250, hold_port 552, port_buffers 28, enable_tree 272, repair_buffers 3206, taps 3998, ...

The digest is kept in ``eco/start.sha256``. ``make eco-start`` compares it, and the placed cells (components other than taps, fill, decaps and macros), with the rebuilt DEF, and every ECO stage depends on that check:

::

    start build/pnr/final.def sha256 27345ee8a6ea..., expected 27345ee8a6ea..., placed cells 55452, expected 55452

The check was seen to fail on a bad input. With a digest file that holds another value it stops with ``eco: the start is not the release 1.1 layout``, and so it does with a wrong cell count.

Not checked: the layout was rebuilt on one machine. A tool version other than those in the tools' README may give another DEF, and the ECO then stops at this check.
