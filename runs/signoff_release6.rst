Sixth release run: the trees that run in idle sized down again
==============================================================

The fourth and fifth release runs measured idle power at 17.53% (revision
A), 17.52% (ECO 1) and 17.55% (revision B), above the third release run's
figures, after the layouts were laid out anew with renamed clock gates.
Commit bdb7733 sizes the clock trees that run in idle to a wider slew,
sizes the ``axi_clk`` tree with them and spaces their leaf nets
(``idle_power_fourth.rst`` has the cause and the attempts). The change
lays out revision A anew, so ECO 1 and ECO 2 were applied again by their
scripts, and all three configurations were signed off and checked again.

The run
-------

``build/`` is a link to ``/var/cache/cqm-b6`` on this session's machine.
``make signoff-inputs THREADS=8`` first built every input at a62c242 from
an empty ``build/`` (about 16 minutes); that revision A reproduced the fifth
release run's idle figure (17.53%). With the files of bdb7733, ``make
signoff-inputs THREADS=8`` then redid revision A's floorplan, placement,
tree, routing and GDS, the views, and ECO 1's and ECO 2's layouts, in 6
minutes 30 seconds; synthesis was unchanged. ECO 1's and ECO 2's scripts ran
on the new layouts unchanged: no ECO or metal-change script or patch was
retired or changed. ECO 1 adds 268 cells, removes 4 and resizes 6 in
place, none moved (``build/eco1/eco1.log``); ECO 2 adds 180, none removed,
resized or moved (``build/eco2/layout/layout.log``).

Revision A and ECO 1 started at 21:18 side by side with ``signoff run
-j 4 --record``, beside ``make own-checks-b`` and ``make own-checks-eco1``
(``CHECK_THREADS=2``); ``make own-checks-a CHECK_THREADS=2`` followed at
21:31, and revision B's run started when ECO 1's had ended
at 22:11 with ``-j 5``. Revision A's run took 85 minutes, ECO 1's 53 and
revision B's 49. Later commits change documents and run records only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cqm_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote each configuration's figures to ``runs/signoff.csv``.
Against the fifth release run (the sign-off's ``slack``, ``clocks`` and
``placement`` reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
     - Revision B
   * - Setup, SS (fifth run)
     - +35.7 ps (+27.0)
     - +27.1 ps (+26.9)
     - +26.2 ps (+26.9)
   * - Hold, FF (fifth run)
     - +1.3 ps (+6.7)
     - +1.2 ps (+7.0)
     - +2.2 ps (+7.0)
   * - Clock pin slew, TT
     - 46.7 ps of 60
     - 46.7 ps
     - 46.8 ps
   * - ``clk`` port register skew, SS
     - 40.5 ps of 53.3
     - 40.3 ps
     - 40.5 ps
   * - ``clk`` insertion, SS / FF
     - 451.1 / 251.3 ps
     - 451.3 / 251.4 ps
     - 451.5 / 251.5 ps
   * - Standard-cell area, placed cells
     - 13,519.7 um2, 86,831
     - 13,568.7 um2
     - 13,586.4 um2, 87,275
   * - Wire length
     - 755,603 um
     - 760,580 um
     - 767,202 um
   * - Power in the workload window
     - 69.68 mW
     - 69.73 mW
     - 69.73 mW

Hold at the fast corner kept less margin than in the fifth run: the routed
repair's own extraction left revision A at +7.0 ps (``5_4_eco.log``, with
its margin ``CQM_ECO_HOLD_MARGIN`` of 4 ps), and the sign-off's read +1.2
to +2.2 ps on the three layouts. Why the two differ by more than before was
not traced. Static IR drop is 0.62% (4.35 mV) on all
three, coverage 99.47% of lines and 99.03% of branches (revision B 99.48%
and 99.05%), and the mutation check caught 28 of 30 and 17 of 20 in
control logic on each, with the five survivors of
``mutant_survivors.rst``. The layout picture ``doc/layout.png`` was drawn
again from revision B's ``final.def`` by ``make layout-picture``.

Own checks
----------

* Idle power fails on all three against 16%, and meets the figures listed
  for the miss before the relaid layouts (17.16%, 17.15%, 17.17%): 17.05%
  on revision A (idle 2.797 mW, full load 16.405 mW), 17.05% on ECO 1 and
  17.07% on revision B, against 17.53%, 17.52% and 17.55% in the fifth
  release run.
* Clock balance passes on all three: ``axi_clk`` less ``clk`` -4.8 ps at
  SS and +0.3 ps at FF on revision A, -4.4 and +0.5 ps on ECO 1, -4.5 and
  +0.4 ps on revision B. The ``clk`` port registers lie at most 40.5 ps
  (A), 40.3 ps (ECO 1) and 40.4 ps (B) from the clock's mean at SS, against
  42.8 ps in the fifth release run and the budget of 53 ps.
* The admission reserve is 90.4 ps over the 1,678 loads of the admit
  decision on revision A (89.7 ps in the fifth release run), against 60 ps.
  On ECO 1's layout the decision keeps 36.5 ps (``make eco1-slack``), so
  ECO 1 uses 53.9 ps of it.
* Four-state reset on RTL, synthesis and layout, and scan shift through all
  16 chains, pass on all three.
* ECO 2's register check passes on revision B (the flag and port registers
  on a leaf of the gate engine's gate, the registered clear on one of the
  register file's) and fails on ECO 1's layout, its case.
* The team's check proves ECO 1's netlist (``make eco1-equiv``) and revision
  B's (``make eco2-equiv``) EQUIVALENT. It ends both failure cases with no
  answer (exit 2), as in the fifth release run: ``make eco1-equiv-case``
  fails its rule, ``make eco2-equiv-case`` takes the no-answer as its
  failure (777 s). The open tools' check proves both netlists (revision B:
  18,006 register bits paired) and its cases report the differences at
  ``u_regs.port_cfg_rd_q[24]`` to ``[26]`` (ECO 1) and ``u_gate.miss_port_q[3]`` (ECO 2).
* Revision A's failure cases fail as they must.

Every own-check step that failed is listed here: idle power on all three,
and ECO 1's equivalence case with the team's check.

Open
----

* Idle power misses 16% on all three (``idle_power_fourth.rst``,
  ``signoff/pending``).
* Hold at the fast corner keeps +1.2 to +2.2 ps at sign-off, against
  +6.7 to +7.0 ps in the fifth release run; the routed repair's own reading
  of revision A was +7.0 ps. Not traced.
* The team's equivalence check ends both ECO failure cases with no answer,
  as before (``signoff/pending``).

CI
--

``bash .ci/run`` on a fresh clone of 23b8d24, with an empty ``HOME`` and
only the system ``PATH``: 10 passed, 0 failed, in 5 minutes 49 seconds.
