Run records
===========

Each row is a run that decided something. Slack is setup at the slow corner
and hold at the fast corner, with 5% OCV and the specification's
uncertainty; area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells, area
     - Record
   * - First synthesis, depth 2
     - 787b9b1
     - Synthesis
     - estimate
     -
     -
     -
     -
     - 82,405
     - ``synthesis_first.rst``
   * - Synthesis, depth 1, one segment entry
     - c1fd585
     - Synthesis
     - +5 ps (estimate)
     -
     -
     -
     -
     - 71,808, 17,935 um2 with macros
     - ``synthesis_first.rst``
   * - First layout
     - 483b75c
     - Global route
     - +32.6 ps
     - 0
     - +8.0 ps
     - 0
     -
     - 77,342 synthesized
     - ``layout_first.rst``
   * - Clock tree below the root
     - 170bf48
     - Placement
     - -4.2 ps (ideal clocks)
     - -6.8 ps
     - -6.1 ps
     -
     -
     - 77,524, 12,161 um2
     - ``layout_clock_tree.rst``
   * - Clock tree below the root
     - 170bf48
     - Detailed route, GDS
     - +33.9 ps
     - 0
     - +9.5 ps
     - 2
     - 0
     - 83,378, 12,766 um2
     - ``layout_clock_tree.rst``
   * - Sign-off subset
     - 170bf48
     - slack, clocks, electrical, placement, routing, grid
     - +39.2 ps
     - 0
     - +9.0 ps
     -
     - 0
     - 83,378, 12,766 um2
     - ``layout_clock_tree.rst``
   * - First whole sign-off
     - a75ba22, layout 170bf48
     - Whole run, SIGNOFF FAIL
     - +39.2 ps
     - 0
     - +9.0 ps
     -
     - 0
     - 83,378, 12,766 um2
     - ``signoff_full1.rst``

The bench's first runs are in ``bench_first.rst``.
