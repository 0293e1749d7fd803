First whole sign-off run
========================

The first whole ``signoff run signoff/cqm.toml`` ran from 02:42 to 03:42 at 12
threads, on the layout of commit 170bf48 (netlist of the RTL of commit
c1fd585), with HEAD at commit a75ba22 and the testbench's working copy that a later
commit records ("Follow the corrected interface in the testbench"). It took 60
minutes; the audit of the clocks, SDC and exceptions checks took 56 of them.
The verdict was SIGNOFF FAIL with 25 checks passed and four failed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed       lines 99.2%, branches 98.7%
   FAIL  mutants      1 of 2 items passed       all: 20 of 30 caught; control: 16 of 20
   PASS  gatesim      24 of 24 items passed
   PASS  equiv, rtl   6 of 6 items passed each  compared only with scan_en = 0
   FAIL  structure    3 of 6 items passed       latch scan_lockup_15_0; constant axi_bresp,
                                                axi_rresp; unread axi_*addr[1:0], cpl_data[10]
   PASS  routing      6 of 6 items passed       router_violations 0
   PASS  drc          3 of 3 items passed       38,778 markers in 12 rules that stock blocks break
   PASS  lvs          7 of 7 items passed
   PASS  power, ir    ir_drop_pct 0.985, power_mw 107.1 (macros 82.9)
   PASS  slack        36 of 36 items passed     setup +39.2 ps (func SS), hold +9.0 ps (FF)
   PASS  clocks       16 of 16 items passed     clock_skew 29.9 ps, port_skew 13.2 ps
   FAIL  sdc          19 of 21 items passed     scan_in, scan_out: no [[timing.port]] gives
                                                input_ns or output_ns in func
   ERROR record       runs/signoff.csv has no row for cqm
   PASS  goals        3 of 3 items passed       enqueue 1.0, transmit 1.0, release 7 cycles

Diagnosis and fixes:

* structure: every item is by design. The lockup latch joins the one chain
  that passes from ``clk`` to ``axi_clk``; every AXI4-Lite response is OKAY;
  registers are 32-bit words, so address bits 1:0 are not decoded; bit 10 of
  ``cpl_data`` is a reserved field. Each is now listed under ``[[allow]]`` with
  its reason.
* sdc: the functional SDC gave the scan ports zero delays so that the last
  flop of each chain stays timed (without them the early run failed
  ``constrained``), and the limits give those ports budgets in shift only. A
  zero budget in the configuration was refused by the early run ("max above
  0"), so in the functional mode the scan ports now take the budgets of the
  other ``clk`` ports, 430 ps in and 530 ps out, in both the SDC and the
  configuration. On the routed layout those paths keep 294 ps of setup slack
  at the slow corner.
* mutants: ten survivors, listed in ``signoff/pending``; the bench needs runs
  that reach them.
* record: the next whole run is recorded.

Not judged by this run: the project's own checks (``make checks``), which
gave idle power at 86.1% of full load against 16% and a clock balance of
42.8 ps against 30 ps on the same layout.
