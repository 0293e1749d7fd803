First synthesis and the prefetch depth
======================================

The first synthesis of the whole block ran on the RTL of commit 787b9b1 with
``PREFETCH_DEPTH`` at its planned value of 2, at the slow corner with RVT, LVT
and SLVT cells. It gave 82,405 cells and 19,786 flops against the plan's
55,000 and 14,500. The depth moves only the transmit selector's prefetch
entries, so the depth was set to 1, the value whose count lies nearest 50,000.
Commit c1fd585 then removed a second segment entry per transmit list that
could never fill.

.. list-table:: Cells by unit (``make synth``; the last columns at commit c1fd585)
   :header-rows: 1

   * - Unit
     - 787b9b1, depth 2
     - 787b9b1, depth 1
     - c1fd585, depth 1
     - Flops, c1fd585
     - Plan, cells
   * - u_txsel
     - 33,680
     - 26,712
     - 23,697
     - 6,727
     - 19,000
   * - u_gate
     - 14,833
     - 14,818
     - 14,740
     - 2,966
     - 11,000
   * - u_link
     - 13,599
     - 13,750
     - 12,844
     - 2,918
     - 5,000
   * - u_alloc
     - 6,780
     - 6,808
     - 6,779
     - 1,299
     - 6,500
   * - u_admit
     - 3,698
     - 3,676
     - 3,710
     - 690
     - 5,000
   * - u_regs
     - 2,258
     - 2,225
     - 2,260
     - 568
     - 4,500
   * - Memory wrappers
     - 5,211
     - 5,189
     - 5,203
     - 1,724
     - 4,000
   * - Top wiring and reset pipes
     - 2,346
     - 2,273
     - 2,575
     - 10
     - 
   * - Total
     - 82,405
     - 75,451
     - 71,808
     - 16,902
     - 55,000

The count stays about 44% above 50,000 at the smallest depth. The cause is
storage that the review's fixes and the plan's own choices add, which the
size table of the plan did not count:

* the in-flight bitmap of 1,024 flops that lets a stale completion be dropped
  (R6), and per-port resume descriptors of about 900 flops;
* the calendar's live bitmap of 1,024 flops (R1, R8) and the per-port staging
  registers of 1,024 flops (R2, R3);
* the gate engine's 64-bit event times and slot starts, 1,920 flops, where
  the plan counted 3,400 flops for the whole engine with its staging;
* one segment queue entry per transmit list (R4), 672 flops;
* synthesis keeps every register under the register policy that freezes the
  outline, about 5% more cells.

No function was cut and nothing was added to reach a figure. Every depth from
1 to 4 keeps one grant per cycle with sixteen active ports (the transmit
selector's own test at each depth); the planned depth of 2 costs about 7,000
cells more.

The synthesis estimate of commit c1fd585 meets the 1,066.6 ps clock with 5 ps
to spare. Its latest path runs from the admission stage's E1 valid flop
through the descriptor store bank steering into the transmit selector's
segment walk. SLVT cells are 4.4% of standard cells.
