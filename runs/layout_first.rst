First layout through global route
=================================

The first netlist of the whole block (77,342 cells at a prefetch depth of 2,
from the RTL before commit 787b9b1) went through floorplan, placement, clock
tree and global route with the flow of commit 483b75c. No stage failed.

.. list-table:: Stage figures, slow corner setup and fast corner hold
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - Runtime at 4 threads
   * - Clock tree
     - +26 ps
     - +5.7 ps
     -
     - 90 s
   * - Global route
     - +32.6 ps
     - +8.0 ps
     - 0
     - 44 s

The clock tree was the weak part. The clock gates, gathered at the root
before the tree was built, still ended up four levels down a tree of six or
seven. Insertion ran from 300 to 470 ps and the reported skew from 170 to
210 ps, and the tree step inserted 4,804 hold buffers, with 1,496 more at
global route. The plan wants the gates directly below the root buffers for
the idle power target, so the tree was rebuilt in the next run
(``layout_clock_tree.rst``).

The early sign-off run on the placed DEF passed taps, SDC and exceptions and
failed ``constrained``: the functional SDC gave ``scan_in`` and ``scan_out`` no
delay, and once the chains were stitched those ports drove and took logic.
Commit aae2eea gives them zero delays in the functional mode, with
the reason written in the SDC; their 3 ns budgets stay in the shift mode.
