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
   * - Owed releases (R11, R12)
     - 3e6a895
     - Detailed route, GDS
     - +33.9 ps
     - 0
     - +5.2 ps
     - 2
     - 0
     - 91,140, 13,859 um2
     - ``gate_owed.rst``
   * - Timer from the owed count
     - 78b9e14
     - Detailed route, GDS
     - +7.1 ps
     - 0
     - -1.4 ps
     - 3
     - 0
     - 85,604, 12,981 um2
     - ``gate_owed.rst``
   * - Routed timing ECO
     - b7cbee1
     - ECO, GDS
     - +16.1 ps
     - 0
     - +9.6 ps
     - 3
     - 0
     - 85,780, 12,991 um2
     - ``gate_owed.rst``
   * - Inferred clock gates, hub tree (not merged)
     - 74e162f, branch idle-power
     - Detailed route, GDS
     - +30.8 ps
     - 0
     - +0.7 ps
     - 7
     - 0
     - 85,124, 13,408 um2
     - ``clock_gating_trial.rst``
   * - Scan join fixed, empty words not read
     - 5095eca
     - Detailed route, GDS
     - +19.4 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 87,134, 13,205 um2
     - ``gate_owed.rst``
   * - Second whole sign-off
     - d2ebfc7, layout 5095eca
     - Whole run, SIGNOFF FAIL (mutants), recorded
     - +31.0 ps
     - 0
     - +6.3 ps
     - 0
     - 0
     - 87,134, 13,205 um2
     - ``signoff_full2.rst``
   * - Second review: resume without a credit, last credit kept for express
     - e3211b0
     - Detailed route, GDS; ``--only slack,electrical``, electrical FAIL
       (``enq_valid`` unbuffered)
     - +40.2 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - not recorded
     - not recorded
     - 75,850 synthesized
     - ``second_review.rst``
   * - Event offset limit, port buffers after placement
     - 1f4b96a
     - Detailed route, GDS; ``--only slack,electrical`` PASS
     - +30.7 ps (sign-off), 23.0 ps at the eco stage
     - 0
     - +3.2 ps (sign-off), 4.6 ps at the eco stage
     - 0
     - 0
     - 87,438, 13,141 um2
     - ``second_review.rst``
   * - Third whole sign-off
     - da23400, layout 1f4b96a
     - Stopped after 50 minutes: design FAIL (13 bench runs, at most 12)
     -
     -
     -
     -
     -
     -
     - ``second_review.rst``
   * - Fourth whole sign-off
     - 79bcbaf, layout 1f4b96a rebuilt from an empty ``build/``
     - Whole run, SIGNOFF PASS, recorded
     - +30.7 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - 87,438, 13,141 um2
     - ``signoff_full4.rst``
   * - Routed ECO keeps the admission reserve (R9)
     - 439d7eb
     - Detailed route, GDS
     - +22.8 ps at the eco stage; admit decision 93.5 ps
     - 0
     - +4.6 ps at the eco stage
     - 0
     - 0
     - 87,438, 13,141 um2
     - ``signoff_full5.rst``
   * - Fifth whole sign-off
     - 439d7eb
     - Whole run, SIGNOFF PASS, recorded
     - +33.4 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - 87,438, 13,141 um2
     - ``signoff_full5.rst``
   * - Restart case on ports 6 and 12
     - 46bc661, layout 439d7eb
     - ``--only lock,design,bench,coverage,mutants,gatesim``, all pass;
       mutants 27 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     - ``signoff_full5.rst``
   * - Unit clock gates and 16-bit bitmap words
     - b0ee2ea (placed), 8ce5f17 (synthesized)
     - Placement; the clock tree stops (FLW-0951)
     - +3 ps (estimate, 8ce5f17)
     -
     -
     -
     -
     - 67,708, 10,365 um2 synthesized
     - ``clock_gating_rtl.rst``
   * - Tree below nested gates, RTL before the unit gates
     - 8fbfece RTL, flows a68b294 and 5feae6e
     - Detailed route, ECO, GDS
     - +23.8 ps at the eco stage
     - 0
     - +8.6 ps at the eco stage
     - 0
     - 0
     - 87,651, 13,201 um2
     - ``idle_power_third.rst``
   * - Tree for the unit clock gates
     - 9a5b267 (RTL 8ce5f17, flow 5feae6e)
     - Detailed route, ECO, GDS
     - +35.9 ps at the eco stage
     - 0
     - +9.3 ps at the eco stage
     - 86
     - 0
     - 87,481, 13,531 um2
     - ``idle_power_third.rst``
   * - Tree for the unit clock gates, RTL with the R13 realignment
     - f419549 (RTL b4f40c3)
     - Detailed route, ECO, GDS
     - +22.2 ps at the eco stage
     - 0
     - +10.2 ps at the eco stage
     - 7
     - 0
     - 86,015, 13,480 um2
     - ``idle_power_third.rst``
   * - Tree buffers that run in idle sized to 48 ps
     - da62ad7 (RTL b4f40c3)
     - Detailed route, ECO, GDS
     - +19.9 ps at the eco stage
     - 0
     - +9.0 ps at the eco stage
     - 13
     - 0
     - 86,237, 13,482 um2
     - ``idle_power_third.rst``
   * - ECO 1, guaranteed minimum, on the layout of 439d7eb
     - 56e47f6
     - Routed ECO, GDS; ``--only`` runs of lock, design, bench, frozen,
       placement, goals, equiv, rtl, structure, timing but sdc, constrained
       and exceptions, routing, grid, macros, crossings, drc, lvs: all pass
     - +25.9 ps (sign-off), 16.1 ps at the eco stage
     - 0
     - +3.3 ps (sign-off)
     - 0
     - 0
     - 87,692 placed, 13,189 um2; 259 cells added, 5 removed
     - ``eco1.rst``
   * - Launch-miss flag, ECO on the layout of 439d7eb (revision B trial)
     - c39b72c
     - ECO, GDS; frozen, slack, electrical, equiv, rtl, routing, drc, lvs
       and bench pass in ``--only`` runs
     - +33.4 ps
     - 0
     - +3.2 ps
     -
     - 0
     - 211 cells added, none resized or moved
     - ``eco2.rst``
   * - Sixth whole sign-off, ``make signoff`` from a fresh clone
     - 5a63741
     - Whole run, SIGNOFF PASS (lock not applicable); idle power 18.12%,
       missed; the later checks not run
     - +29.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 67,901 synthesized, 13,480 um2
     - ``signoff_full6.rst``
   * - Seventh whole sign-off, ``make signoff`` from a fresh clone
     - acf0df0
     - Whole run, SIGNOFF PASS, recorded; idle power 17.16%, missed; other
       own checks pass
     - +31.3 ps
     - 0
     - +8.4 ps
     - 0
     - 0
     - 67,901 synthesized, 13,482 um2
     - ``signoff_full6.rst``
   * - ECO 1 on the gated revision A, ``make eco1``
     - 08465f2
     - Routed ECO, proved equivalent; whole run of ``cqm_eco1.toml``
       failed ``frozen`` (five moved cells not yet listed) and ``record``
     - +29.0 ps
     - 0
     - +8.3 ps
     -
     - 0
     - 262 added, 5 removed, 100 resized, 5 moved
     - ``eco1.rst``
   * - ECO 2 on ECO 1, ``make eco2-layout``
     - d307e5c
     - Routed ECO; the command's equivalence passes, the project's gives
       no answer
     - +29.7 ps
     - 0
     - +8.1 ps
     -
     - 0
     - 211 added, none removed, resized or moved
     - ``eco2.rst``
   * - Release run, ``make signoff`` from a fresh clone, three
       configurations side by side
     - 47abf46 (revision B's configuration again at d307e5c)
     - Whole runs of three configurations: ECO 1 SIGNOFF PASS; revision A 23 checks and revision B 27 checks passed, none failed, the rest not ended when recorded; idle power missed on all three
     - +31.3 ps
     - 0
     - +8.4 ps
     - 0
     - 0
     - 67,901 synthesized (revision A)
     - ``signoff_release.rst``
   * - Second release run, ``make signoff`` from a fresh clone, two
       configurations at a time
     - a759ac8 (revision B's configuration in the queue of 8845504)
     - Whole runs of three configurations, all SIGNOFF PASS, recorded;
       idle power missed on all three, ECO 2's own equivalence check
       without an answer
     - +31.3 ps (B +29.7 ps)
     - 0
     - +8.4 ps (B +8.1 ps)
     - 0
     - 0
     - 67,901 synthesized (revision A)
     - ``signoff_release2.rst``
   * - Third release run, after the gate event, reset-write, merge check
       and admission reserve repairs
     - b4d967e for the inputs, ebed0fe for revision A's configuration,
       98697ac for ECO 1's and revision B's
     - Whole runs of three configurations, recorded: revision A SIGNOFF
       PASS, ECO 1 SIGNOFF FAIL (one clock gate's name in ``equiv``),
       revision B SIGNOFF PASS; idle power missed on all three
     - +39.0 ps (B +22.6 ps)
     - 0
     - +7.2 ps (B +7.2 ps)
     - 0
     - 0
     - 67,654 synthesized (revision A)
     - ``signoff_release3.rst``
   * - Fourth release run, after the renaming of inferred clock gates
     - 692466a for the layouts and the three configurations, 635c8d9 for
       the own checks of ECO 1 and revision B
     - Whole runs of three configurations, recorded: revision A, ECO 1 and
       revision B SIGNOFF PASS; idle power missed on all three, ECO 1's
       equivalence case and ECO 2's own equivalence check without an answer;
       after the run, at ad72411, the open tools' case of ECO 1 reports the
       difference
     - +27.0 ps (B +26.9 ps)
     - 0
     - +6.7 ps (B +7.0 ps)
     - 0
     - 0
     - 67,654 synthesized (revision A)
     - ``signoff_release4.rst``
   * - Fifth release run, ECO 2's clear register named as synthesis names
       it, every input built again on a new machine
     - 906fd9f for the layouts, the three configurations and the own checks
     - Whole runs of three configurations, recorded: revision A, ECO 1 and
       revision B SIGNOFF PASS; revision A's and ECO 1's recorded figures
       the same as the fourth run's; the team's check proves ECO 2; idle
       power missed on all three, and both ECOs' equivalence cases without
       an answer from the team's check
     - +27.0 ps (B +26.9 ps)
     - 0
     - +6.7 ps (B +7.0 ps)
     - 0
     - 0
     - 67,654 synthesized (revision A)
     - ``signoff_release5.rst``
   * - Trees that run in idle sized to 72 ps, with ``axi_clk``'s, leaf nets
       spaced; seven attempts from a62c242's placement
     - a62c242 and the attempts' settings
     - Detailed route, ECO, GDS, ``make idle-power``; idle power 17.53% before,
       17.05% with the settings taken
     - +31.0 ps at the eco stage (E5b, the settings taken)
     - 0
     - +7.0 ps at the eco stage
     - 8 tracks on 7 gcell edges above the adjusted capacity, all with
       free tracks (E5b)
     - 0
     - 67,654 synthesized (revision A)
     - ``idle_power_fourth.rst``
   * - Sixth release run, revision A laid out anew with those trees
     - bdb7733 for the layouts, the three configurations and the own checks
     - Whole runs of three configurations, recorded: revision A, ECO 1 and
       revision B SIGNOFF PASS; idle power 17.05%, 17.05% and 17.07%,
       missed against 16%; ECO 1's equivalence case without an answer
       from the team's check
     - +35.7 ps (B +26.2 ps)
     - 0
     - +1.3 ps (B +2.2 ps)
     - 8 tracks on 7 gcell edges above the adjusted capacity, all with
       free tracks
     - 0
     - 67,654 synthesized (revision A)
     - ``signoff_release6.rst``

The survivors of the fourth release run's mutation check, the step that now
catches one of them and the reasons why the other five stay are in
``mutant_survivors.rst``. The bench's first runs are in ``bench_first.rst``, and the shortening of its
runs and of its build in ``bench_time.rst``. The run for review finding R13
is recorded in ``review_behind.rst``.
