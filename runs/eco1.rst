ECO 1: guaranteed minimum on the routed layout
==============================================

Revision B's first change admits a frame above the threshold while its port
holds fewer descriptors than a 4-bit minimum per port (PORT_CFG bits 27:24)
and more than 32 descriptors stay free. It was built with ``make eco1`` on
revision A's routed database of commit 439d7eb (the layout of the fifth whole
run), with ``flow/eco1.tcl`` of commit 56e47f6. The
figures below come from ``build/eco1/eco1.log`` and
``build/eco1/flow/reports/asap7/cqm/base/5_4_eco1_cells.txt``, and from
``signoff run signoff/cqm_eco1.toml --only ...`` runs into
``build/so_eco1_*``.

Instance counts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Script
     - Sign-off ``frozen``
   * - Cells added
     - 259
     - 259
   * - Cells removed
     - 5
     - 5
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets routed again
     - 456 in one round
     - 632
   * - Fill and decap cells taken out, added, replaced
     - 258, 182, 86 of 129,722
     - not counted

The 259 added cells are 64 scan flops (SDFHx1), 68 AOI22 (the flops' hold
and write multiplexers and the four read registers' next state), 40 OA222,
8 OA211 and 8 AND4 (the two 16-way selections of the minimum, one for the PORT_CFG
read and one for admission), 16 OA21 and 16 inverters (the write enable of
each port, with reset), 16 buffers (copies of the E1 port registers), 3
inverters (true occupancy bits that no inverter gave), and 20 gates of state
decode, write strobe, data, compare and reserve test. The 5 removed cells are the
inverter that drove the threshold compare and the four gates that held
``port_cfg_rd_q[27:24]`` at 0. Against the limit of 300 the change adds or
moves 259 instances, and the specification's estimate was about 270. The
requirement's fallback, a single 4-bit minimum for all ports, was not needed.

The new registers joined the leaves and chains of these registers: 17 of
``u_gate.shift``, 15 of ``u_gate.start_hi``, 8 of ``u_regs.shift_q``, 5 of
``u_admit.e1_base``, 4 each of ``u_gate.lane_port`` and ``u_gate.owed``, 3 of
``u_admit.e1_hot``, 2 of ``u_txsel.g_port``, and one each of
``u_admit.e1_shift``, ``u_gate.cand_port``, ``u_gate.init3_port``,
``u_regs.c_port_sel``, ``u_regs.port_status_rd_q`` and ``u_rst_gate.stage_q``.
No leaf took more than 4. The chains grew as follows (``make eco1-checks``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in revision A
     - Flops after the ECO
   * - 0 to 9, 14, 15
     - 1,049 or 1,050
     - unchanged
   * - 10
     - 1,049
     - 1,053
   * - 11
     - 1,049
     - 1,070
   * - 12
     - 1,049
     - 1,085
   * - 13
     - 1,049
     - 1,052

Timing
------

Slack at the touched endpoints, from ``scripts/eco1_slack.tcl`` on the final
DEF of each revision (extracted wires, setup at the slow corner, hold at the
fast corner):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Admission decision (occupancy, free count, next index, list update)
     - 93.5 ps
     - 68.2 ps
     - 37.8 ps
     - 37.8 ps
   * - Refusal registers
     - 161.1 ps
     - 131.8 ps
     - 43.8 ps
     - 43.8 ps
   * - ``port_cfg_rd_q``
     - 275.9 ps
     - 229.0 ps
     - 35.1 ps
     - 35.1 ps
   * - Minimum registers
     -
     - 376.9 ps
     -
     - 57.3 ps
   * - Worst path through the minimum term
     -
     - 40.5 ps
     -
     -

The worst path through the term runs from ``u_regs.minimum_q[36]`` through
the selection (OA222, OA211, AND4), the carry chain (OR2 and three MAJ) and
the OAI21 that took the inverter's place, arriving there at 726.0 ps, and on
to ``u_txsel.g_list[31].ptr_q[1]``, which learns from the decision which
descriptor bank is busy. No repair round was needed, since in the script's
own extraction setup stayed above 15 ps (16.1 ps) and hold above 4 ps
(4.5 ps), the margins of the routed timing ECO. Of the 93.5 ps that
revision A kept at the decision registers, 25.3 ps went to the change; their
worst path after it is still one of revision A's, from
``u_admit.e1_hot[14]`` through the gate state of the E1 port.

Sign-off timing (``--only slack,clocks,electrical,parasitics,corners``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth whole run (revision A)
     - ECO 1
   * - Setup, func, SS / TT / FF
     - +33.4 / +275.9 / +318.3 ps
     - +25.9 / +275.7 / +318.0 ps
   * - Worst setup path at SS
     - ``u_gate.lane_port[8]`` to ``u_gate.entry_start[31]``
     - the same
   * - Hold, func, SS / TT / FF
     - +24.8 / +13.5 / +3.2 ps
     - +24.7 / +13.7 / +3.3 ps
   * - Clock skew, port skew, clock slew
     - 35.1 ps, 16.6 ps, 25.9 ps
     - 34.9 ps, 16.4 ps, 35.4 ps

The worst setup path, which starts at ``u_gate.lane_port[8]``, lost 7.5 ps.
Four of the new registers joined leaves of ``u_gate.lane_port`` registers,
which is the likely cause, though the launch clock was not compared path by
path. The clock slew rose by 9.5 ps where the
new registers load their leaves, and the ``clocks`` check still passes.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco1-equiv``, ECO netlist against the patched RTL, ``scan_en`` 0
     - EQUIVALENT
   * - ``make eco1-equiv-case``, ECO netlist against revision A's RTL
     - fails as it must (no proof, exit 2)
   * - ``make eco1-checks``, scan shift through all 16 chains
     - SCAN PASS; the case with a wrong chain table fails as it must
   * - Sign-off ``lock``, ``design``, ``bench``, ``frozen``, ``placement``,
       ``goals`` (``eco_instances`` = 259 against at most 300)
     - PASS, every bench run among them
   * - Sign-off ``equiv``, ``rtl``, ``structure``
     - PASS
   * - Sign-off ``slack``, ``clocks``, ``electrical``, ``parasitics``,
       ``corners``
     - PASS
   * - Sign-off ``routing``, ``grid``, ``macros``, ``crossings``, ``drc``,
       ``lvs``
     - PASS; ``antenna`` N/A (the kit has no antenna rules)

The directed minimum runs are part of the ``refusals`` run. With every
completion held the free count is exact, and on each port in turn the bench
checks a minimum of 0 at 36 free with alpha 2^-4 (two frames in, two
refused), a minimum of 15 written in byte 3 alone at 34, 33 and 32 free (in,
in, refused), a minimum of 9 at 100 free with a completion of the port in
each cycle from three before to two after the decision, and the minimum
written twice while a frame arrives every other cycle. In the simulator, on
revision A's RTL the same run fails, and three hand-made faults also fail it: 31 in place of
32 for the reserve, ``<=`` in place of ``<`` for the minimum, and the top bit
of the written minimum lost.

What failed on the way
----------------------

The first trial placed each minimum register beside its port's credit
register in the register file, about 40 um from admission, and built the
selection of RVT cells. The minimum path then missed by 213.9 ps:

.. code-block:: text

   u_regs.minimum_q[36]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   170.1  511.9
   eco1_u_admit.minimum_sel_n_0_3/Y (OA222x2_ASAP7_75t_R)       103.3  615.2
   ...
   u_admit.occ[98]$_SDFF_PP0_/D                                        1531.3
                                                              -213.9   slack (VIOLATED)

The repair that followed added 147 cells, which took the count to 391, so
the script stopped. The second trial placed the registers beside the E1
port registers, used SLVT cells, ran the compare's carry chain on inverted
carries and put an OAI21 in place of the compare's inverter. The admission
decision kept 9.4 ps, but the whole design fell to -17.7 ps at
``u_txsel.g_list[31].ptr_q[1]``: the selection loaded ``u_admit.e1_hot[14]``
directly (QN from 1.8 to 4.9 fF, 98 to 130 ps) and the new registers went on
that register's leaf. A repair that resized 56 cells, 51 of them to a faster threshold voltage,
mended it. The third trial
reads the E1 port registers through buffers of their own and joins each new
register to the leaf with the fewest sinks within 15 um, and needs no
repair. It first added five inverters on occupancy bits that the compare
does not read, which the final script no longer makes.

Sign-off's netlist reader stopped on a cell and a net of the same name
(``eco1_u_admit.e1_hot_copy_0``), so new nets take the suffix ``_out``. The
first ``[frozen]`` table also excepted the fill cells, which the check does
not count, and failed on the unused entry.

Not run or open
---------------

* Sign-off ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``,
  ``sdc``, ``constrained``, ``exceptions`` and ``record`` were not run on
  the ECO database in this round, nor was a whole run; they are left to the
  sign-off of revision B (``make eco1-signoff``). ``make signoff`` does not
  build the ECO yet.
* ``review_schedules`` fails in the simulator with a bench fault (port
  5 passed the planned first owed slot) on revision A's unpatched RTL and
  bench as well, so it is not caused by the change; in the sign-off's own
  bench run above it passes.
* The specification planned the new registers on the register file's leaf
  clock gate and a chain left about 70 flops short. Revision A has neither,
  so chain 12 is now 36 flops longer than the others.

Carry-over to the gated revision A
----------------------------------

Revision A changed after this trial: each unit now sits behind its own clock
gate, and the gate engine realigns a port that falls 128 slots behind
(seventh whole run, commit acf0df0). A dry run of the patches on the sources
of commit b736c9d applies the RTL and model patches with line offsets only,
and fails one hunk of the bench patch, whose context the shortening of the
bench's runs changed. The script has not been run on the gated layout. There,
the new registers must sit on a clock that is open in every cycle in which
they are written or set (review finding G5), so the leaf that this trial
chose has to be chosen again.
