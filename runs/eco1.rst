ECO 1: guaranteed minimum on the routed layout
==============================================

The fourth release run (``signoff_release4.rst``) applies the change again,
with the script's search for every copy of the decision, the scan enable
buffers and the repair that keeps cells in place, on the layout of 692466a.
This record is of its first application.

Revision B's first change admits a frame above the threshold while its port
holds fewer descriptors than a 4-bit minimum per port (PORT_CFG bits 27:24)
and more than 32 descriptors stay free. ``make eco1`` applies the patches in
``eco/eco1`` to copies of the sources in ``build/eco1``, synthesizes them for
the equivalence checks, and runs ``flow/eco1.tcl`` on revision A's routed
database (``5_route.odb``, the database that the stock finish reads). The
figures below come from the run of this script on the layout of commit
acf0df0 rebuilt with ``make finish THREADS=8`` (commit 08465f2 of the
script, with the count of moved cells added in the next commit), from
``build/eco1/eco1.log``, ``5_4_eco1_cells.txt``, ``make eco1-slack`` and a
whole ``signoff run signoff/cqm_eco1.toml -j 4`` into
``build/so_eco1_whole``. The figures of the release run are in the README.

What the script does
--------------------

* It finds the threshold decision by query. Synthesis merged the threshold
  compare with the selected port's enable, so the decision is the one net in
  the cone of ``u_admit.free_valid`` whose support is the E1 port, the
  selected occupancy, the free count, alpha and the port enables, and whose
  loads all depend on more (net ``_06251_``, high when the frame is refused).
  The selected port's enable is the net of that cone whose support is the E1
  port and the enables alone (``_06248_``, low when enabled). The Liberty
  functions of the cells give both polarities.
* An AO32 takes the place of the AO21 that drives the decision,
  ``(A1 A2 + B) (disabled + not below the minimum)``, so the admission loop
  gains no stage. The minimum term is the carry of minimum + ~occupancy over
  four bits, run on inverted carries, with the upper occupancy bits clear,
  and the reserve test (more than 32 free).
* The 64 minimum registers are scan flops on leaves of the register file's
  clock gate, ``u_regs.u_unit_gate``, with no other gate between. That gate
  is open during reset and in every cycle of an access, so the registers load
  their reset value and every write. Each joins the leaf and chain of the
  register on that gate nearest to its port's E1 register whose leaf has taken
  fewer than eight new sinks, goes ahead of that register in its chain and is
  placed beside it. They took eight each on eight leaves of ``shift_q``,
  ``credit_q`` and ``enable_q`` registers, and 32 each joined chains 9 and 10.
* The write path decodes the core state, the strobe of byte 3 and the port
  select; the read path replaces the tie cells of ``port_cfg_rd_q[27:24]``.
  The E1 port registers feed the 16-way selection through buffers of their
  own, and selection, compare and reserve test use SLVT cells.
* It repairs setup on the extracted wires where the change left a miss,
  legalizes only the new and resized cells, routes the touched nets again,
  restores the fill that no changed cell overlaps, and counts what changed.

Instance counts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Cells
   * - Added
     - 262
     - 64 scan flops, 68 AOI22 (hold and write multiplexers, read registers'
       next state), 40 OA222, 8 OA211 and 8 AND4 (the two 16-way selections),
       16 OA21 and 16 inverters (each port's write enable with reset), 16
       buffers (copies of the E1 port registers), 5 inverters (true values
       that no inverter gave), and 21 gates of state decode, strobe, data,
       carry, reserve test, enable and the AO32
   * - Removed
     - 5
     - the AO21 that drove the decision (``_09185_``), and the four tie cells
       of ``port_cfg_rd_q[27:24]``
   * - Resized
     - 100
     - by the repair: four E1 port registers, 16 inverters, 12 buffers and
       gates on the admission and list-update paths
   * - Moved
     - 5
     - four of the resized E1 port registers and one resized buffer, moved by
       legalization by less than 1 um
   * - Nets routed again
     - 361 for the change, 630 for the repair
     -
   * - Fill and decap cells
     - 121,520 taken out, 121,129 put back as they were, 234 added
     - not counted as instances

Added and moved together are 267 against the limit of 300, and the
specification's estimate was about 270. The requirement's fallback, one
minimum for all ports, was not needed. The sign-off's ``frozen`` check counts
the same 262 added and 5 removed cells, and the 5 moves.

Timing
------

Slack at the endpoints that the change touches (``make eco1-slack``, which
extracts the final DEF of each revision; setup at the slow corner, hold at the
fast corner):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Admission decision (occupancy, free count, next index, list update),
       232 endpoints
     - 91.9 ps
     - 51.3 ps
     - 31.6 ps
     - 31.5 ps
   * - Refusal registers, 33
     - 351.3 ps
     - 351.2 ps
     - 43.5 ps
     - 43.3 ps
   * - ``port_cfg_rd_q``, 32
     - 342.7 ps
     - 292.5 ps
     - 37.5 ps
     - 38.0 ps
   * - Minimum registers, 64
     -
     - 352.5 ps
     -
     - 40.4 ps
   * - Worst path through the term
     -
     - 39.6 ps
     -
     -

Revision A kept 91.9 ps at the decision for this change (60 ps required);
the change took 40.6 ps of it. The worst path through the term runs from
``u_admit.e1_hot[12]`` through its copy, the selection, the carry chain, the
OR3 and the AO32 into the list update, and ends at a clock gate enable of the
transmit selector.

The whole sign-off run of ECO 1 passed ``slack`` (36 of 36), ``corners``,
``parasitics``, ``electrical``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions``; the README gives the release run's figures.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco1-equiv``: the layout's netlist (scan outputs removed,
       ``scan_en`` 0) against the patched RTL
     - EQUIVALENT
   * - ``make eco1-equiv-case``: the same netlist against revision A's RTL
     - no proof (exit 2), so the case fails as it must
   * - Own checks on ECO 1 (``make own-checks-eco1``): four-state reset on the
       patched RTL, its synthesis and the layout's netlist; scan shift through
       all 16 chains; clock balance
     - pass; chains 9 and 10 hold 1,086 flops, the others 1,053 or 1,054
   * - Idle power on ECO 1
     - 17.15% of full load, against 16%: fails, as on revision A
   * - ECO 1's configuration in the release run (``runs/signoff_release.rst``)
     - PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; ``frozen`` passes with the moved cells listed
   * - First whole sign-off run, ``signoff/cqm_eco1.toml``
     - ``frozen`` failed on the first try with the five moved cells, which
       the first form of the configuration did not list; every other check
       that had ended by then passed (lock, design, size, placement,
       structure, grid, LVS, macros, crossings, electrical, parasitics, slack,
       corners, equiv, routing, exceptions, constrained, clocks, SDC, gatesim)

The directed minimum runs are part of the ``refusals`` run (and a
``+test=minimum`` run of their own). With every completion held the free
count is exact, and on each port in turn the bench checks a minimum of 0 at
36 free with alpha 2^-4 (two frames in, two refused), a minimum of 15 written
in byte 3 alone at 34, 33 and 32 free (in, in, refused), a minimum of 9 at 100
free with a completion of the port in each cycle from three before to two
after the decision, and the minimum written twice while a frame arrives
every other cycle.

What failed on the way
----------------------

On the gated revision A:

* The script stopped at its first query: it found five nets with the
  compare's support instead of one, because synthesis had merged the compare
  with the selected port's enable. The query now looks for the merged
  decision and the enable.
* The first leaf rule, a register on the register file's gate within 15 um of
  the E1 port registers, found none: that gate's leaves lie 20 to 60 um away.
  The rule now takes the nearest leaf with room and places the new register
  beside its partner.
* With the registers beside their leaves, the admission decision missed by
  54.4 ps (the E1 port register's output took 146.6 ps into its new load, and
  the selection sits between the E1 registers and the leaves); the repair
  that follows brought it to +20.4 ps in the script's own extraction by
  resizing 100 cells.
* The sign-off's ``frozen`` check found five cells that the repair resized
  had also moved; the script had counted them as resized only. It now counts
  a resized cell that moved as moved, and the configuration lists them.

On the earlier, ungated revision A (commit 439d7eb), the first trial placed
the registers beside their port's credit register and missed by 213.9 ps; a
second one loaded the E1 registers directly and needed 56 resized cells; the
third, with buffered copies, needed no repair and added 259 cells.

Not run or open
---------------

* ``make eco1-slack`` reads its own extraction; the release run's sign-off
  figures are in the README.
* Chains 9 and 10 are 32 flops longer than the others; the specification
  planned for one chain about 70 flops short, which revision A does not have.
