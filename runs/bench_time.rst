Bench run time
==============

The sign-off asks for the bench's runs to stay under 40 s together, because
the gate-level simulation and the mutation check repeat them. The last CI run
took 34 minutes, 33 of them in the mutation check, against an aim of 20.

Cause
-----

The twelve runs themselves were not the long part. The sign-off's bench check
of commit 8fbfece took 826 s, and its figure ``rtl_simulation_s`` was 11.5 s.
Almost all of the rest was the C++ compile of the bench. Every run was one
branch of a single sequencer process, and the simulator turns a process with
its inlined tasks into one function, here a coroutine of 228,000 lines in a
15 MB file. That file alone took 11 to 13 minutes to compile, once in each of
the bench, coverage, mutant and gate-level builds::

  -rw-r--r-- 1 root root 15054446 Vbench_cqm_tb__1.cpp
  PASS  bench        16 of 16 items passed, 826 s

The runs also spent long stretches waiting: about 15,800 cycles to write the
gate control lists of 16 ports one access at a time, a calendar cycle or more
of idle time before a drain could finish in ``refusals`` and ``same_list``,
29 slots of waiting for a slot alignment in ``review_schedules``, and two
calendar cycles of idle time for R1 in ``review_release``. The watchdogs sat
at up to twice a run's length, which a hung mutant runs out in full.

Fix
---

Commit bacd9fa changes the testbench only, and every case and every check
stays:

* Each run is a process of its own. The largest file is now 6.6 MB, and the
  sign-off's bench check builds and runs in 73 s.
* The gate control list writer sends up to eight writes as one burst, so the
  address and data of the next write wait in the front end's holding
  registers. Sixteen ports are written in about 15,100 cycles instead of
  19,700.
* ``refusals`` and ``same_list`` step the time of day to four slots before
  the latest slot that still holds a frame, a step of at most 100 slots, and
  the port catches up on the passed events before the drain.
* The change of S with owed slots in ``review_schedules`` steps the time of
  day to eight slots before its first owed slot and waits for port 5 to catch
  up, instead of waiting 29 slots.
* During the R1 wait of ``review_release`` the time of day advances by 2 ns a
  cycle, which the interface allows, and the wait ends once port 3 is past
  slot j + 130.
* Each watchdog sits about 30% above its run's length.

The workload's window, the idle power window and the throughput and latency
measurements are unchanged. The workload measured 1.0 enqueue and 1.0
transmit per cycle and a release latency of 7 cycles, as before. The enqueue
rates of the aligned and staggered schedules in ``review_schedules`` moved
from 1.0 and 0.9944 to 0.9978 and 0.9878, because the bursts move the run's
timing, and both stay above the stated 0.5.

Results
-------

Cycles are the runs' ``FIGURE cycles``. Seconds are the best of three runs of
the sign-off's own build, one run at a time, on a machine shared with other
jobs, so they vary by about 0.2 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 8fbfece
     - Cycles, bacd9fa
     - Seconds, 8fbfece
     - Seconds, bacd9fa
   * - workload
     - 29,765
     - 25,925
     - 0.66
     - 0.59
   * - idle
     - 42,963
     - 38,853
     - 0.77
     - 0.89
   * - release_latency
     - 13,207
     - 12,661
     - 0.37
     - 0.24
   * - same_list
     - 27,027
     - 12,981
     - 0.55
     - 0.29
   * - refusals
     - 21,097
     - 9,073
     - 0.40
     - 0.26
   * - axi_gcl
     - 10,953
     - 7,849
     - 0.28
     - 0.14
   * - reset_core
     - 35,071
     - 31,231
     - 0.84
     - 0.67
   * - reset_axi
     - 7,141
     - 6,609
     - 0.19
     - 0.14
   * - review_release
     - 40,911
     - 23,791
     - 0.95
     - 0.50
   * - review_append
     - 27,603
     - 24,471
     - 0.63
     - 0.47
   * - review_schedules
     - 46,603
     - 37,575
     - 1.39
     - 1.13
   * - review_hold
     - 65,017
     - 54,063
     - 1.77
     - 1.17
   * - Total
     - 367,358
     - 285,082
     - 8.80
     - 6.49

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - 8fbfece
     - bacd9fa
   * - ``signoff run --only bench``, wall time
     - 826 s
     - 73 s
   * - ``rtl_simulation_s``
     - 11.5 s
     - 9.0 s (8.4 s in the coverage run)
   * - Lines and branches covered (``--only bench,coverage``)
     - 99.44% and 98.99%
     - 99.44% and 98.99%

The mutation check (``signoff run --only mutants -j 3`` on commit bacd9fa)
passed in 640 s and caught 27 of 30 and 17 of 20, as on commit 46bc661. The
six survivors are the ones listed in ``signoff_full5.rst`` (``cqm_rf_128x64.sv``
line 26, ``cqm_txsel.sv`` lines 532 and 575, ``cqm_gate.sv`` line 311). Its
build of the mutated design and the bench took about two minutes, where the
fifth whole run's took 28::

  PASS  mutants      2 of 2 items passed, 640 s

Not checked
-----------

The gate-level simulation was not run on commit bacd9fa. On the RTL the runs
stay well short of 40 s. In the gate-level logs of the fifth whole run
(``signoff_full5.rst``) the simulator reported about 61 s of processor time
for the twelve runs of one start on the routed netlist, so the guidance was
already missed there before this change. With 22% fewer cycles it is likely
still missed, by an amount that was not measured.
